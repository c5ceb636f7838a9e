Release 1.1
===========

Release 1.1 is commit ``3138bc7``. It brings the power of the peak workload's
busy stretch from 55.88 mW (release 1.0.1, commit ``bb132fb``) to 48.95 mW at
the typical corner, within the goal of at most 52.0 mW, with every target of
the specification held. The RTL has new clock gates behind the
``clock_gate`` wrapper, each taking scan enable (commit ``7386f0d``), and the
chip was laid out anew from it with the same die, pad ring, pinout and
macro places. The trunk via stage keeps the trunk rule's spacing and fails
when it cannot, the ECO and the flow's timing reports extract with the LEF's
cut resistance, and ``make eco-compare`` holds the trunk stage against its own
start. The testbench and its vectors are locked as they stood at release
1.0.1 and were not changed.

Runs
----

The record was written first, by the whole sign-off of the new layout at
commit ``c4c782d``, in a clone of its own that was built with ``make eco``
and ``make finish`` from an empty ``build/``::

    signoff run signoff/lacewing.toml --record -j 14

Then ``3138bc7``, which adds only that record (``runs/signoff.csv``), was
cloned into an empty folder, so that ``build/`` began empty, and ``make
signoff`` built every stage from the sources to the GDS and the views, ran
the whole sign-off with the kit's extra DRC rules and then the own checks.
The release bars followed on the same build::

    make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 14'
    signoff run signoff/lacewing.toml --release -j 14

The final DEF and netlist of the two builds are byte-identical, and every
figure of the two whole runs is the same (the RTL simulation's own time
aside).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Time
     - Verdict
   * - ``make eco``, ``make finish``, clean clone, ``build/`` empty
     - ``c4c782d``
     - 11:21 UTC, 2026-12-21
     - 14 min
     - built, exit 0
   * - ``signoff run signoff/lacewing.toml --record -j 14``
     - ``c4c782d``
     - 11:36 UTC
     - 55 min
     - SIGNOFF PASS, 30 passed, record written, exit 0
   * - ``make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 14'``, clean
       clone, ``build/`` empty, the kit's extra DRC rules included
     - ``3138bc7``
     - 12:31 UTC
     - 64 min (flow 11 min, sign-off 52 min, own checks 2 min)
     - SIGNOFF PASS, 31 passed, own checks all passed, exit 0
   * - ``signoff run signoff/lacewing.toml --release -j 14``, same build
     - ``3138bc7``
     - 13:35 UTC
     - 31 min
     - SIGNOFF PASS, 31 passed, exit 0

Sign-off report
---------------

From ``make signoff`` (the plain configuration, extra DRC rules included)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  bench        11 of 11 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         11 of 11 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  crossings    7 of 7 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        39 of 39 items passed, 148 s
    PASS  corners      12 of 12 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  sdc          23 of 23 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  frozen       13 of 13 items passed, 303 s
    PASS  macros       19 of 19 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 595 s
            note: survivor 92 (control): rtl/xform_schedule.v:97: u_core.u_xform.u_schedule.active_restart stuck at 0
            note: survivor 105 (control): rtl/host_regs.v:255: u_core.u_host.u_regs.g_band[0].scale_write stuck at 1 ...
    PASS  gatesim      14 of 14 items passed, 729 s
    PASS  power        4 of 4 items passed, 762 s
            note: activity is counted from 491835 to 2.29208e+06 ns of the run's 2.29472e+06
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  routing      5 of 5 items passed, 1454 s
    PASS  lvs          27 of 27 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 3097 s
            note: not counted: 990 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=48.955 period_ns=10 setup_slack_ns=0.5705 hold_slack_ns=0.10913 ...
    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults

The DRC ran the kit's main, back-end, density and extra rules, 863 rules in
all, with no marker counted. The goals passed with ``power_mw`` 48.955 (at
most 52), the die 7,930,160 um2, the transform 6,182 cycles, the band service
14,340 cycles and the latency 24 cycles with spread 0. The frozen check
compared the final layout with ``5_route.def``, the ECO's database that the
trunk via stage starts from: ports, netlist, clock tree, placement, base
layers, pins, pin order, outline, and Cont, TopVia1, TopMetal1, TopVia2 and
TopMetal2 unchanged. The record check held 22 figures to ``runs/signoff.csv``.

From the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 52 s
    PASS  slack        39 of 39 items passed, 132 s
    PASS  frozen       13 of 13 items passed, 275 s
    PASS  gatesim      14 of 14 items passed, 624 s
    PASS  mutants      2 of 2 items passed, 647 s
            note: survivor 92 (control): ... active_restart stuck at 0
            note: survivor 105 (control): ... g_band[0].scale_write stuck at 1 ...
    PASS  power        4 of 4 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  ir           2 of 2 items passed, 991 s
    PASS  routing      5 of 5 items passed, 1384 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          27 of 27 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 1847 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=48.955 period_ns=10 setup_slack_ns=0.5705 hold_slack_ns=0.10913 ...
    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults

The other 16 checks passed as in the plain run. Every figure of the three
whole runs (``c4c782d`` with ``--record``, and both at ``3138bc7``) is the
same, the RTL simulation's own time aside.

Own checks
----------

From ``make signoff``::

    [eqcheck] Verdict: EQUIVALENT (exit 0) ...
    FIGURE scan_failed_chains 0
    scan: PASS, 9 chains flushed
    FIGURE xprop_unknown_samples 0
    xprop: PASS
    FIGURE xprop_unknown_samples 0
    xprop: PASS
    FIGURE supply_em_derated_ratio 0.5342
    supply_em: PASS
    FIGURE clock_trunk_width_ratio 2.000
    FIGURE clock_trunk_min_cuts 2
    FIGURE clock_trunk_rms_ratio 0.2308
    FIGURE clock_trunk_spacing_ratio 2.786
    clock_trunk: PASS
    floorplan check: pass
    0 checks failed
    pinout PASS 68 pads, each with one bond pad, agree with the specification and the interface
    eco_compare: 184830 components before, 184830 after, 0 added, 0 removed, 0 remastered, 0 moved, 0 flipped, 0 with other attributes
    eco_compare: 45 pins before, 45 after, 0 changed
    eco_compare: 47176 nets before, 47176 after, 0 with other connections
    FIGURE eco_changed_instances 0
    FIGURE eco_changed_pins 0
    FIGURE eco_changed_shapes_base 0
    FIGURE eco_changed_shapes_metal 50
    eco_compare: PASS

The equivalence check is the final netlist against the RTL in functional
mode. ``make check-views`` passed all its checks (0 failed). The ECO compare
holds ``5_5_trunk.odb`` against ``5_route.odb``, the trunk stage's own start:
no component, pin, connection or shape below Metal1 changed, and the 50
changed shapes are the trunk's vias and landings (Metal1 3 removed and 3
added, Via1 0 and 3, Metal2 5 and 5, Via2 0 and 2, Metal3 5 and 5, Via3 0
and 3, Metal4 5 and 5, Via4 0 and 2, Metal5 2 and 2). Its bad cases
(``make eco-compare-cases``) and the trunk stage's crowded case (``make
trunk-vias-case``, FLW-0536) were run on the ``c4c782d`` build and failed as
they must (``runs/trunk_vias.rst``).

Power before and after
----------------------

By kind, from the power breakdowns of the two layouts (the power integrity
notes, sections Breakdown of release 1.0.1 and Breakdown of release 1.1), in
mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0.1
     - 1.1
     - Change
   * - sequential (data and outputs of flops)
     - 4.296
     - 4.347
     - +0.051
   * - clock pins of flops
     - 14.897
     - 9.604
     - -5.293
   * - combinational
     - 3.617
     - 3.665
     - +0.048
   * - clock tree
     - 8.478
     - 6.734
     - -1.744
   * - SRAMs
     - 6.597
     - 6.597
     - 0.000
   * - pads
     - 17.895
     - 17.903
     - +0.008
   * - leakage
     - 0.105
     - 0.105
     - 0.000
   * - total
     - 55.884
     - 48.955
     - -6.929

By unit, the units that moved by more than 0.05 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0.1
     - 1.1
     - Saving
   * - host registers
     - 1.599
     - 0.139
     - 1.460
   * - averager
     - 1.899
     - 0.376
     - 1.523
   * - read registers (accumulator, window and bank read words)
     - 1.543
     - 0.436
     - 1.107
   * - frame buffers
     - 2.128
     - 1.259
     - 0.869
   * - sequencer and schedule
     - 1.758
     - 1.552
     - 0.206
   * - transform host port
     - 0.171
     - 0.034
     - 0.137
   * - clock tree
     - 8.478
     - 6.735
     - 1.743

Every other unit moved by less than 0.05 mW. The always-on part of the
``adc_clk`` tree went from 2,591 sinks, 707 buffers and 6.603 mW to 1,498
sinks, 688 buffers and 5.194 mW, and the averager's new gate (enable duty
0.132) drives 642 sinks with 115 buffers for 0.114 mW.

Each measure with its measured saving (``scripts/power_measures.py``, the
1.0.1 run against the release run), in mW:

.. include:: ../doc/power_measures.rst
   :start-line: 3

The three largest savings by measure are the clock tree's leaf buffers that
moved below the new gates (1.78 mW), the averager's own gate (1.52 mW) and
the host's write and response clocks (1.46 mW); the accumulator read
registers follow (1.04 mW).

Targets at 1.0.1 and 1.1
------------------------

Release 1.0.1's figures are those of its release runs
(``runs/release_1_0_1.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0.1 (``bb132fb``)
     - 1.1 (``3138bc7``)
   * - power of the peak workload's busy stretch
     - at most 52.0 mW (from 1.1)
     - 55.88 mW (core 37.99)
     - 48.95 mW (core 31.05)
   * - latency, ADC word to band-0 sample
     - constant, at most 32 cycles
     - 24, spread 0
     - 24, spread 0
   * - transform with window and averaging
     - at most 7,500 cycles
     - 6,182
     - 6,182
   * - all bands served between band-0 frames
     - within 16,384 cycles
     - 14,340
     - 14,340
   * - setup, func, slow / typical / fast (ns)
     - at least 0
     - +0.467 / +2.296 / +3.310
     - +0.570 / +2.365 / +3.359
   * - setup, shift, slow / typical / fast (ns)
     - at least 0
     - +3.066 / +5.739 / +7.245
     - +2.553 / +5.442 / +7.078
   * - hold, fast / typical / slow (ns)
     - at least 0
     - +0.115 / +0.214 / +0.328
     - +0.109 / +0.199 / +0.288
   * - static IR drop at 1.25 times, VDD / VSS
     - 2% per rail
     - 0.31% / 0.34%
     - 0.41% / 0.40%
   * - supply EM at 1.25 times, worst
     - under 60% of the LEF limit
     - 0.381 of the derated limit
     - 0.534 of the derated limit
   * - supply EM, pad straps
     - the same
     - 0.045
     - 0.039
   * - clock trunk width
     - at least twice the default
     - 2.000
     - 2.000
   * - clock trunk vias, fewest cuts
     - two
     - 2
     - 2
   * - clock trunk RMS current, worst, of the LEF limit
     - under 0.6
     - 0.231
     - 0.231
   * - clock trunk spacing to another net, against its rule's
     - at least the rule's (0.36 um on Metal1, 0.42 um on Metal2 to Metal5)
     - 0.305 um on Metal4 (0.726 of the rule)
     - 1.170 um on Metal5 (2.786 times the rule)
   * - die area
     - at most 7,950,000 um2
     - 7,930,160 um2
     - 7,930,160 um2
   * - utilization, cells and macros over the core
     - 52% within half a point
     - 51.9%
     - 51.9%
   * - DRC
     - no marker
     - 0 counted, extra rules included
     - 0 counted, extra rules included
   * - LVS
     - clean
     - 27 of 27
     - 27 of 27
   * - antennas, router violations
     - none
     - none, 0
     - none, 0
   * - cells, synthesis / placed
     - about 31,000 planned
     - 39,089 / 45,899
     - 38,879 / 46,595
   * - scan chains
     - nine, flushed
     - 780 or 781 flops on chains 0 to 7, 143 on chain 8; flushed
     - 781 or 782 on chains 0 to 7, 143 on chain 8; flushed
   * - equivalence, four states, pinout, views
     - pass
     - pass
     - pass
   * - mutants, all / control (bars 26 of 30 and 14 of 20)
     - caught
     - 30 of 30 / 19 of 20 (survivor 92)
     - 30 of 30 / 18 of 20 (survivors 92, 105)

The setup at the slow corner in func mode is still the scan input of chain 8
from ``adc_data[8]``. In shift mode the worst path is now ``rst_n``'s recovery
at the front end's registers (+2.553 ns). The IR drop and the worst EM ratio
rose although the power fell, because the new placement put the always-on CIC
decimator around the channel between ``u_frame[0]`` and ``u_window``, which
now holds 291 flops against 136 (the power integrity notes, section Static
IR drop). Both stay well inside their limits. At the fast corner, given for
information, the busy stretch draws 60.57 mW, with 0.42% and 0.41% of drop at
1.25 times and a worst EM ratio of 0.586.

What stays open
---------------

- Mutants 92 and 105 are counted survivors by sign-off (control 18 of 20,
  bar 14). 92 has its proofs in functional mode (``tests/units/engine``);
  in scan mode the second assumption does not hold, and no property runs
  on the netlists, which equivalence covers. 105, and 32 of an earlier
  draw, are caught by the host unit test and its sed cases, which are not a
  bench of sign-off. The locked testbench was not edited.
- The SRAM power is the power check's estimate from the kit's typical
  Liberty, which weighs the macros' state tables by independent pin
  probabilities. Qualifying the SRAMs' read and write enables with the
  memory enable made that estimate fall to 2.04 mW, an undercount, so that
  change was taken back and the SRAMs draw 6.60 mW as before.
- The timing models leave the 5% derate out of their delay arcs, because
  the model writer does not take it. The integration notes say so.
- NUM_BANDS = 3 elaborates and synthesizes, but the bench is written for
  four bands.
- The power and its goal are at the typical corner, as the specification
  sets them. The fast corner's figures are given as information in the
  power integrity notes: its drop and EM break no limit, and its 60.57 mW
  is not judged against the typical corner's goal.
