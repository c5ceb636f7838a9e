Release 1.0.1
=============

Release 1.0.1 is commit ``bb132fb``. Its layout is that of release 1.0 with
two cuts in every via of the ``adc_clk`` trunk, drawn by a metal-only stage
on the routed database (``runs/trunk_vias.rst``). The RTL, the constraints,
the placement and every layout stage up to the ECO are those of release 1.0.
The sign-off's power now takes the workload run's busy stretch, as the
locked limits ask, and the own checks hold the trunk to two cuts a via and
the layout to release 1.0 off the metal layers.

``7f094f2`` was cloned into an empty folder, so that ``build/`` began empty,
and every stage was built from the sources to the GDS and the views, and
release 1.0 again in its own work tree, with ``make eco finish eco-reference``
(24 minutes). Then ``bb132fb``, which adds only the record
``runs/signoff.csv``, was pulled, and ``make signoff`` was run with the plain configuration,
the kit's extra DRC rules included, and after it the release bars on the same
build::

    make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 14'
    signoff run signoff/lacewing.toml --release -j 14

The flow stages were up to date by their content stamps. The record was
written by the whole sign-off of the same layout at ``7f094f2``
(``signoff run signoff/lacewing.toml --record -j 8``, SIGNOFF PASS, 30
passed, 70 minutes), whose figures the release run is held to.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Time
     - Verdict
   * - ``make eco finish eco-reference``, clean clone, ``build/`` empty
     - ``7f094f2``
     - 06:40 UTC, 2026-12-21
     - 24 min
     - built, exit 0
   * - ``make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 14'``, the
       kit's extra DRC rules included
     - ``bb132fb``
     - 07:31 UTC
     - 63 min (sign-off 55 min, own checks 8 min)
     - SIGNOFF PASS, 31 passed, own checks all passed, exit 0
   * - ``signoff run signoff/lacewing.toml --release -j 14``, same build
     - ``bb132fb``
     - 08:34 UTC
     - 36 min
     - SIGNOFF PASS, 31 passed, exit 0

Sign-off report
---------------

From ``make signoff`` (the plain configuration, extra DRC rules included)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  bench        11 of 11 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  corners      12 of 12 items passed, 128 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  crossings    7 of 7 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 182 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  sdc          23 of 23 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  grid         11 of 11 items passed, 254 s
    PASS  frozen       13 of 13 items passed, 289 s
    PASS  mutants      2 of 2 items passed, 662 s
            note: survivor 92 (control): rtl/xform_schedule.v:97: u_core.u_xform.u_schedule.active_restart stuck at 0
    PASS  gatesim      14 of 14 items passed, 721 s
    PASS  power        4 of 4 items passed, 779 s
            note: activity is counted from 491835 to 2.29208e+06 ns of the run's 2.29472e+06
    PASS  macros       19 of 19 items passed, 799 s
    PASS  rtl          7 of 7 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1095 s
    PASS  routing      5 of 5 items passed, 1396 s
    PASS  lvs          27 of 27 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 3259 s
            note: not counted: 990 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=55.884 period_ns=10 setup_slack_ns=0.46658 hold_slack_ns=0.11533 ...
    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults

The DRC ran the kit's main, back-end, density and extra rules, 863 rules in
all, with no marker counted. The frozen check compared the final layout with
``5_route.def``, the ECO's database that the trunk via stage starts from:
ports, netlist, clock tree, placement, base layers, pins, pin order, outline,
and Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, one net
rerouted.

From the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 40 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  frozen       13 of 13 items passed, 304 s
    PASS  gatesim      14 of 14 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  power        4 of 4 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  routing      5 of 5 items passed, 1562 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          27 of 27 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 2135 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=55.884 period_ns=10 setup_slack_ns=0.46658 hold_slack_ns=0.11533 ...
    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults

The other 17 checks passed as in the plain run. Every figure of the three
whole runs (``7f094f2`` with ``--record``, and both at ``bb132fb``) is the
same.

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
    FIGURE supply_em_derated_ratio 0.3808
    supply_em: PASS
    FIGURE clock_trunk_width_ratio 2.000
    FIGURE clock_trunk_min_cuts 2
    FIGURE clock_trunk_rms_ratio 0.2309
    clock_trunk: PASS
    floorplan check: pass
    PASS slow Liberty lacewing_slow.lib: voltage_map VDD 1.08 V, VSS 0.00 V, IOVDD 3.00 V, IOVSS 0.00 V ...
    PASS typ Liberty lacewing_typ.lib: voltage_map VDD 1.20 V, VSS 0.00 V, IOVDD 3.30 V, IOVSS 0.00 V ...
    PASS fast Liberty lacewing_fast.lib: voltage_map VDD 1.32 V, VSS 0.00 V, IOVDD 3.60 V, IOVSS 0.00 V ...
    0 checks failed
    pinout PASS 68 pads, each with one bond pad, agree with the specification and the interface
    eco_compare: 183825 components before, 183825 after, 0 added, 0 removed, 0 with another master, 0 moved
    FIGURE eco_changed_shapes_metal 676
    FIGURE eco_changed_shapes_base 0
    FIGURE eco_changed_instances 0
    eco_compare: PASS

The equivalence check is the final netlist against the RTL in functional
mode. ``make check-views`` passed every check (28 lines, 0 failed). The ECO compare
rebuilt release 1.0 from commit ``80827e5`` in a work tree and found its
final DEF identical in placement and its GDS identical off the metal and
via layers. Its 676 changed polygons are the trunk's vias and landings (22)
and metal fill drawn again within 200 um of them (654), as
``runs/trunk_vias.rst`` lists by layer.

Targets at 1.0 and 1.0.1
------------------------

Release 1.0's figures are those of its release run (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 (``80827e5``)
     - 1.0.1 (``bb132fb``)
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
     - +0.467 / +2.296 / +3.310
   * - setup, shift, slow / typical / fast (ns)
     - at least 0
     - +3.066 / +5.739 / +7.245
     - +3.066 / +5.739 / +7.245
   * - hold, fast / typical / slow (ns)
     - at least 0
     - +0.115 / +0.214 / +0.328
     - +0.115 / +0.214 / +0.328
   * - power of the peak workload
     - (basis of IR and EM)
     - 54.01 mW, whole run
     - 55.88 mW, busy stretch (491,835 to 2,292,075 ns)
   * - static IR drop at 1.25 times, VDD / VSS
     - 2% per rail
     - 0.31% / 0.33%
     - 0.31% / 0.34%
   * - supply EM at 1.25 times, worst
     - under 60% of the LEF limit
     - 0.386 of the derated limit
     - 0.381 of the derated limit
   * - supply EM, pad straps
     - the same
     - 0.043
     - 0.045
   * - clock trunk width
     - at least twice the default
     - 2.000
     - 2.000
   * - clock trunk vias, fewest cuts
     - two, from this release on
     - 1
     - 2
   * - clock trunk RMS current, worst, of the LEF limit
     - under 0.6
     - 0.462 (vias)
     - 0.231 (wires and vias)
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
     - 0 counted (release bars, no extra rules)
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
     - 39,089 / 45,899
   * - equivalence, scan flush, four states
     - pass
     - pass
     - pass
   * - models' IOVDD voltage_map
     - pad supply 3.0 / 3.3 / 3.6 V
     - core voltage
     - 3.00 / 3.30 / 3.60 V, checked

What stays open
---------------

- Mutant 92 is still counted a survivor by sign-off (control 19 of 20, bar
  14). The two assumptions of its proof are now proved on the RTL in
  functional mode (``tests/units/engine``). In scan mode the second one does
  not hold, and no property runs on the netlists, which equivalence covers.
- The timing models leave the 5% derate out of their delay arcs, because
  the model writer does not take it. The integration notes say so and give
  the test that showed it.
- The ECO's repair extracts with the estimate's near-zero via resistance.
  The flow's reports no longer do, and read hold 20 ps above sign-off at the
  slow corner. Changing the ECO's extraction would move repair buffers, which
  a metal-only release must not.
- At the pad end of the trunk, the Metal4 landing of the Via4 pair lies
  0.305 um from net ``_021_``. That meets the LEF's 0.21 um but not the
  0.42 um of the trunk's non-default rule (0.520 um in release 1.0, at the
  Via3 landing). Sign-off holds such nets to the LEF's spacing, and the
  router's check found no marker. It was measured after the release runs from
  the final DEF and the LEF's via shapes, with a script that is not in the
  repository, and left it, because another side for that via would change
  the signed-off layout. The trunk via stage does not check the rule's
  spacing yet.
- NUM_BANDS = 3 elaborates and synthesizes, but the bench is written for
  four bands.
- The power is at the typical corner. The fast corner's figures are given
  as information in the power integrity notes and break no limit.
