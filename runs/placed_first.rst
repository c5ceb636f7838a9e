First placement
===============

The first synthesis of the full chip gave 39,061 cells with 6,387 registers,
68 pads and 11 SRAMs (``make synth``). After the scan swap and placement
repair the design holds about 44,200 cells. The die is 2400.00 x 3360.00 um
(aspect 1.400), the core 1700.16 x 2653.56 um, and the placed cells and
macros fill 50.1% of it (``make check-floorplan``).

Fenced loop
-----------

The first variant fenced the butterfly and multiplier into the south channel and the
averager into the north channel, as the Lacewing-PNA architecture, section Floorplan, places them. Timing and
congestion both got much worse:

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst setup slack
     - Trial overflow
   * - no fences
     - +0.39 ns
     - 5,681 tracks, 0.4% of the die over capacity
   * - loop south, averager north
     - -0.16 ns
     - about 96,000 tracks
   * - loop south only
     - +0.13 ns
     - 70,503 tracks, 10% of the die over capacity

The cause is that the one complex multiplier also serves the averager, so a
fence around it pulls every averager operand across the upper SRAM row.
Moving the upper macros or centring bank 0 did not help. Placement is
therefore left free, and the plan's statement that the loop stays inside the
channel does not hold for this netlist.

Unfenced placement
------------------

Timing at placement, func mode, slow corner, placement parasitics and ideal
clocks (``make timing-placed``)::

    tns max 0.000
    wns max 0.000
    worst slack max 0.391
    worst slack min -0.486

The worst adc_clk path (+0.57 ns) is the CORDIC's double iteration from
``iteration[4]`` to ``iteration[5].y_out[26]``, about 44 logic levels. The
hold miss of -0.49 ns is on the ``A_DIN`` pins of bank 0 at the fast corner,
which the SRAM clock lead of the clock tree is planned to remove.

A trial global route found 5,681 tracks of overflow, mostly on Metal2, with
the worst spot (123%) at the opening between bank 0 and frame buffer 0.

Not run at this stage: clock tree, routing and any sign-off timing.
