Speed grade layout runs
=======================

The speed grade ``lacewing_125`` is the four-band chip at 8 ns. These runs
took it from the 100 MHz layout, timed at 8 ns, to a routed layout that the
flow reads as closed. Slacks are the flow's own, setup at the slow corner and
hold at the fast one, func mode, in ns. Sign-off's figures are in
``runs/release_1_3.rst``.

Trial: the 100 MHz layout at 8 ns
---------------------------------

We first timed the four-band chip's routed layout of release 1.2 with the
period set to 8 ns and the flow's fresh extraction. Setup failed at 87
registers, worst -5.444 ns, total -303.4 ns. By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Cause
   * - ``adc_data[8]`` into chain 8's scan input
     - -5.444
     - 4 ns between an ``adc_clk`` edge and the falling ``spi_sck`` edge,
       and 5.0 ns of hold buffers that the 10 ns repair had put there
   * - logic of the engine and front end (sequencer, ``u_cmul``,
       ``u_bands``, ``u_cordic``, ``u_cic``, ``u_loop``)
     - -1.33
     - 5 to 7 ns of gates, mapped for 10 ns
   * - stream outputs
     - -0.89
     - 2.1 ns of hold buffers behind ``out_data``
   * - ADC capture
     - -0.45
     - delay cells sized for 10 ns
   * - SRAM address and enable inputs
     - -0.39
     - 1.0 to 3.8 ns of buffers and long wires from the sequencer, with the
       macro clock 1.35 ns early
   * - frame buffer reads
     - -0.34
     - 0.65 ns of buffers between ``DOUT`` and the read register

So the period had to be built in from synthesis on, and the 10 ns hold
fixes had to go.

Run 1: synthesis at 8 ns, the four-band floorplan
-------------------------------------------------

Synthesis at 8 ns gave 40,080 cells (38,917 at 10 ns) and estimated
``adc_clk`` 0.12 ns short. After placement, with ideal clocks, 15 registers
failed.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst at placement
     - After the tree
   * - ``adc_data[8]`` into chain 8
     - -2.234
     - -0.295
   * - stream outputs (no clock latency yet)
     - -1.421
     - met
   * - frame buffer reads (no SRAM lead yet)
     - -0.594
     - met, lead 1.057 ns
   * - accumulator reads
     - -0.307
     - met
   * - CIC, CORDIC
     - -0.158
     - met

At placement each macro's input and read slack added up to 0.4 ns to 2.4 ns
but for ``u_frame[1]`` (-0.19 ns) and ``u_frame[3]`` (+0.01 ns), so the lead
could move slack from the inputs to the reads only once the tree and repairs
had shortened the inputs. After the tree they had (on the final layout the
worst input keeps 0.50 ns, a frame buffer's 1.16 ns), and we kept the early
macro clock.

The chain 8 path cannot meet 8 ns: the bus's input delay alone is 4.5 ns. We
first headed chain 8 with its rising-edge flops, which gives 8 ns. That moved
the chain's tail to a falling-edge flop, whose path into ``out_data[8]`` the
flow's free-scan timing then read at -2.43 ns, and the scan flush bench
expects a chain to start on falling-edge flops. We dropped it. The constraints
keep a bound of one period on the scan input instead, since ``scan_en``
deselects it in func mode.

The router's own ECO loop read setup -3.817 ns where fresh extraction read
-2.428 ns, and then stopped on an index fault in its buffer sites
(``LPN-0009``). The ECO was rewritten to repair on fresh parasitics
(``runs/eco_view.rst``).

Run 2: the speed grade's own floorplan
---------------------------------------

Die 2,390 x 3,346 um, ``u_frame[3]`` at the east edge above the transform
group, and the front end held west of it during global placement. With the
chain 8 bound in the constraints, global placement's timing read -2.28 ns
(ideal clocks, before the stream and SRAM leads), the tree +0.08 ns and
routing -0.022 ns on fresh extraction (``u_accum[3]``'s read and ``u_cmul``).

- The old ECO loop read -1.140 ns and stopped on ``LPN-0009`` again.
- The new ECO with no setup margin closed at +0.007 ns. With the flow's
  0.05 ns margin it closed at +0.118 ns, five cells resized.
- The trunk via stage then failed (``FLW-0536``): a Via1 of the trunk at
  (365.28, 1619.94) um found no room for a second cut, beside a cell of the
  band decimator that legalization had pushed into the trunk root's
  blockage.

Run 3: the front end kept 80 um off the west edge
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - ECO before
     - -0.022
     - +0.086
     - fresh extraction of the routed database
   * - ECO after, closing check
     - +0.163
     - +0.104
     - the repair's view equal to the fresh one
   * - trunk vias, final
     - passed
     -
     - every trunk via two cuts
   * - floorplan check
     - pass
     -
     - 0.814 mm2 of cells, 52.0%

Worst setup slack by path group at the slow corner, func mode, on each
stage of run 3 (``make timing-placed timing-cts timing-route timing-eco
timing-final DESIGN=lacewing_125``; placement on ideal clocks and estimated
wires, the tree on estimated wires, the routed stages on fresh extraction),
and sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``adc_clk``
     - ``out_clk`` (stream pins)
     - ``spi_sck``
     - recovery
   * - placement
     - -0.71, a frame buffer's read register (no SRAM lead yet)
     - -1.62, ``out_data[0]`` (no clock latency yet)
     - +5.06
     - +1.10
   * - clock tree
     - +0.34, the same read register, with the lead
     - +0.17, ``out_data[8]``
     - +3.52
     - +1.96
   * - route
     - +0.23, ``u_cmul.p2[32]``
     - +0.17
     - +3.98
     - +2.01
   * - ECO
     - +0.23
     - +0.17
     - +3.98
     - +2.01
   * - final
     - +0.23
     - +0.17
     - +3.98
     - +2.01
   * - sign-off, record run
     - above +0.195
     - +0.195, ``out_data[8]``
     -
     -

The ECO's own view, with the scan ports free, read -0.022 ns before its
repair, on paths that case analysis of ``scan_en`` removes in the reports
above, and +0.163 ns after. Its five resized cells changed no slack of func
mode.

The clock groups and each SRAM's slacks of this layout are in the
specification, section Speed grade lacewing_125.
