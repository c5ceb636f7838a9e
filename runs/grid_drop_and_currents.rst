Grid drop and currents, placed and routed
=========================================

The grid of the specification (16 um TopMetal1 and TopMetal2 stripes every
100 um per net, 9 um ring, two-cut stacks to the rails, 6 um Metal5 straps
every 30 um over the SRAMs) was built by the floorplan hook and analysed
twice: once on the placed design, in a scratch session that removed the
earlier grid and ran the hook again, and once with ``make grid-ir`` on the
routed database after the ECO and the fillers.
Each rail is fed at its six supply pads, and the typical Liberty with one
toggle rate on every net gives the 60 mW design value. The supply EM check
then reads the analysis' own current files at 1.25 times that power.

The placed run used the same script and EM check by hand on the scratch
DEF. The routed run is::

    make grid-ir GRID_IR_DEF=build/lacewing/6_final.def GRID_IR_OUT=build/finish/grid_ir_routed

Placed design
-------------

The drop and the EM check failed, both in the row of one clock gate::

    Net              : VSS
    Worstcase IR drop: 2.59e-02 V
    Percentage drop  : 2.16 %
    Metal1     VDD  worst  1.481 of the limit, 0.652 mA in 0.440 um, at (976.03, 1088.64)
    Via1       VDD  worst  0.801 of the limit, 0.640 mA in 2 cuts, at (975.25, 1088.64)
    supply_em: FAIL, worst ratio 1.481 reaches 0.6

Every drop above 5 mV and every wire or via over the limit lies in a row that
holds one of the 24 clock gates. Before the clock tree the engine gate
(``u_core.u_xform.u_engine_gate``) drives its gated clock net of 1,661 pins,
and the Liberty puts that net's switching current into the one cell, which
reaches the grid through a 0.44 um rail and stacks 100 um apart. Outside
these rows the worst drop was 2.2 mV on VDD and 4.2 mV on VSS, and no rail or
stack carried more than 0.10 of its DC limit. Nothing was changed, since
the tree spreads this current over its buffers, and the check was repeated
after routing.

Routed design
-------------

The drop and the EM check pass::

    Net              : VDD
    Percentage drop  : 0.39 %
    Net              : VSS
    Percentage drop  : 0.38 %
    Metal1     VDD  worst  0.162 of the limit, 0.042 mA in 0.260 um, at (790.07, 2078.34)
    FIGURE supply_em_worst_ratio 0.1619
    supply_em: PASS

.. list-table::
   :header-rows: 1

   * - At 60 mW, currents at 1.25 times
     - Placed
     - Routed
     - Limit
   * - worst drop, VDD / VSS
     - 9.9 / 25.9 mV
     - 4.7 / 4.6 mV
     - 19.2 mV
   * - worst supply EM ratio
     - 1.481
     - 0.162
     - 0.6
   * - Metal1 followpin rail, VDD / VSS
     - 1.48 / 1.14
     - 0.17 / 0.11
     - 0.6
   * - two-cut stack, VDD / VSS
     - 0.80 / 0.62
     - 0.11 / 0.11
     - 0.6

On the routed design the worst Metal1 figure sits inside a cell's own supply
pin, where the pin is 0.26 um wide, and the followpin rails themselves reach
0.17 of the limit. Fed instead at the centres of the twelve bond pads on
TopMetal2, so that the current also crosses the pads' own pins, the routed
drop is 5.3 mV on VDD and 5.5 mV on VSS (0.45% and 0.46%). That run used a
scratch copy of the script with only the sources changed.

Open and unchecked
------------------

- The power comes from one toggle rate, not from the workload run. On the
  routed design the clock, flops and SRAMs alone give 60 mW, so the rate
  came out near zero and the real workload will draw more. The drop has a
  margin of four and the currents of more than three, and sign-off's own
  analysis with the workload's activity settles it.
- No VDD pad has a connection of its own to the ring, and only some
  TopMetal2 stripes reach the west and east rings. The specification's
  power grid section gives the counts.
- The analysis feeds each VDD pad at the nearest VDD wire, 43 to 57 um from
  its pin, since the pad ring's bus is not part of the grid model.
