Outline at 52%
==============

The locked goal ``die_area_um2`` (at most 7,950,000 um2) failed on the landed
die of 2,400 x 3,360 um, whose core was held to 1,700 um by a round floor. The
floor was derived from the upper ``u_accum`` pair instead (two 784.48 um
macros, two 40 um halos and a 20 um channel for the north pads' signals,
1,669 um) and the die sized from the routed cell area at freeze, 0.782 mm2,
with ``scripts/die_size.tcl``: 2,380 x 3,332 um (7,930,160 um2), core
1,680.00 x 2,627.10 um. In the same runs the supply pads got straps of their
own to the rings, the ECO rewrote the clock trunk at full width, and the
flow's timing reports were brought to sign-off's parasitics.

First run: narrower core, macros as before
------------------------------------------

Placement was clean (worst setup +0.36 ns on ideal clocks, utilization 51.3%
before the tree). Global routing then ended at 709 tracks of overflow, all on
the vertical layers::

    [INFO GRT-9010] 595 gcell edges exceed the adjusted capacity by 687 tracks; all have free tracks.
    Metal2  ...  0 /  2 / 520
    Metal4  ...  0 /  1 / 162
    [INFO GRT-9011] Tightest area (345.6, 1324.8) (374.4, 1353.6) um: 138% of what detailed routing can fill

The overflow lay in two places: the strip west of ``u_bank[0]``, between the
core edge and the pad cells, and the gap between ``u_bank[0]`` and
``u_frame[0]``. Both carry the wires between the transform channel and the
middle band past the upper transform row. At 1,680 um the row's two gaps were
80.6 um wide, against 90.7 um at 1,700 um, and every such wire must pass
them. The detailed router still reached 0 violations on signal nets, but
ended at 504 markers on TopVia2 (128 cut shorts, 376 cut spacings). Those were
the new pad straps: where a strap crossed its ring at a stripe end, its via
array overlapped the array that the grid generator had already put there.

Second run: window SRAM in the upper row
----------------------------------------

No wire crosses the lower transform row, because the south edge holds only
supply pads. ``u_frame[1]`` was moved into the lower row and ``u_window``
(236.8 um wide) into the upper row, which left the upper row's gaps at 170 um
and the lower row with 1,599 um of 1,680 um filled. The pad straps' via arrays
now fill only the room beside the grid's own vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Landed layout (3eb4716)
     - First run
     - Second run
   * - die (um)
     - 2,400 x 3,360
     - 2,380 x 3,332
     - 2,380 x 3,332
   * - utilization, placed / final
     - 50.1% / 50.8%
     - 51.3% / n/a
     - 51.2% / 51.9%
   * - global route overflow (tracks)
     - 3
     - 709
     - 2
   * - detailed route markers
     - 0
     - 504 (TopVia2, pad straps)
     - 0
   * - clock trunk width ratio
     - 1.00 (1.9 um tapered)
     - n/a
     - 2.000
   * - flow hold after the ECO, slow / fast (ns)
     - -0.055 / -0.018
     - n/a
     - +0.253 / +0.127

Flow timing against sign-off
----------------------------

The flow's last report read hold -0.055 ns at the slow corner and -0.018 ns at
the fast one, where sign-off read +0.325 and +0.112. Read back from sign-off's
own SPEF in the flow's session, the same database gave +0.324 and +0.113, so
the cause was the parasitics, not the corners. The router's extraction reaches
its timer only through a SPEF file, and the reports had never read one, so they
timed the layout without wires. Read back in the same session, the SPEF then
carried each pad pin's Liberty capacitance as well (1.6 pF on each of the 41
bond-pad nets), which put 3 ns of extra latency on the ``spi_sck`` tree. The
extraction now runs in a session without Liberty (``flow/extract.tcl``), with
slow and fast copies at 1.12 and 0.88 times the capacitance as sign-off's
extraction corners have, and the ECO and the timing reports read them.

The ECO's repair loop stopped in its third round with an internal index fault
of the router (LPN-0009). Its second round had already been undone for no
gain, so the stage now runs two rounds.
