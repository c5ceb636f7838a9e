Release 1.2
===========

Release 1.2 is commit ``7e54a2a``. It adds the five-band derivative
``lacewing5`` beside the four-band chip ``lacewing`` of release 1.1, from one
RTL, with these changes:

- The RTL accepts 3 to 5 bands. Band 4's frame buffer and accumulator decode
  at 0x5000 and 0x6000, through addr[14] over addr[11:10], in the host and in
  the transform's host port, and at five bands the host port reads words
  padded to eight bands. Both sit in generate branches that four bands leave
  out, so the four-band netlist is byte for byte release 1.1's.
- ``rtl/lacewing5.v`` is the chip top at NUM_BANDS = 5, written from
  ``rtl/lacewing.v`` by ``scripts/derive_top.py``, so both chips share every
  instance name that the constraints and layout scripts use.
- The derivative has its own bench (``tb/lacewing5_tb.sv``), vectors for five
  and three bands from the reference model, design file
  (``designs/lacewing5.json``), sign-off configuration
  (``signoff/lacewing5.toml``, with the parts that both chips share in
  ``signoff/chip.toml``), flow settings (``flow/lacewing5.mk``), floorplan
  scripts (``flow/lacewing5/``) and build folder (``build/lacewing5/``).
  ``DESIGN=lacewing5`` selects it for every make target.

The locked testbench and its vectors are unchanged, and ``signoff lock``
passes.

Runs
----

The derivative's record was written first, by its whole sign-off at commit
``efae3ec`` on the build that ``make finish DESIGN=lacewing5`` had made from
the same sources::

    signoff run signoff/lacewing5.toml --record -j 10

``7e54a2a`` adds only that record (the ``lacewing5`` rows of
``runs/signoff.csv``; the ``lacewing`` rows are unchanged). It was cloned
twice into empty folders, so that ``build/`` began empty in each, and each
clone ran one chip's sign-off target, the two side by side. The release bars
followed on each build::

    make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 7'
    make signoff DESIGN=lacewing5 SIGNOFF_CONFIG='signoff/lacewing5.toml -j 7'
    signoff run signoff/lacewing.toml --release -j 7
    signoff run signoff/lacewing5.toml --release -j 7

The four-band build's synthesized netlist, final DEF and final netlist are
byte for byte those of release 1.1's clean build at ``3138bc7``. The
derivative's final DEF is byte for byte that of the record run's build.

Two release runs that a watcher script started while the plain runs still
held their output folders were refused by the command (``SIGNOFF ERROR:
another run is using ...``) and changed nothing. The release runs below
started once each ``make signoff`` had ended.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Time
     - Verdict
   * - ``signoff run signoff/lacewing5.toml --record -j 10``, on the build of
       ``make finish DESIGN=lacewing5``
     - ``efae3ec``
     - 16:09 UTC, 2026-12-21
     - 69 min
     - SIGNOFF PASS, 30 passed, record written, exit 0
   * - ``make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 7'``, clean
       clone, ``build/`` empty, the kit's extra DRC rules included
     - ``7e54a2a``
     - 17:22 UTC
     - 81 min (flow 12 min, sign-off 66 min, own checks 3 min)
     - SIGNOFF PASS, 31 passed, own checks all passed, exit 0
   * - ``make signoff DESIGN=lacewing5 SIGNOFF_CONFIG='signoff/lacewing5.toml
       -j 7'``, second clean clone, side by side with the first
     - ``7e54a2a``
     - 17:22 UTC
     - 114 min (flow 14 min, sign-off 97 min, own checks 3 min)
     - SIGNOFF PASS, 31 passed, own checks all passed, exit 0
   * - ``signoff run signoff/lacewing.toml --release -j 7``, first build
     - ``7e54a2a``
     - 18:43 UTC
     - 42 min
     - SIGNOFF PASS, 31 passed, exit 0
   * - ``signoff run signoff/lacewing5.toml --release -j 7``, second build
     - ``7e54a2a``
     - 19:16 UTC
     - 55 min
     - SIGNOFF PASS, 31 passed, exit 0

The DRC with the kit's extra rules took 66 min of the four-band run and
97 min of the derivative's, most of it in the extra rules on one core, with
the two runs sharing the machine.

Sign-off reports
----------------

From ``make signoff DESIGN=lacewing5`` (the plain configuration, extra DRC
rules included)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  grid         11 of 11 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  frozen       13 of 13 items passed, 356 s
    PASS  power        4 of 4 items passed, 930 s
    PASS  ir           2 of 2 items passed, 3708 s
    PASS  gatesim      14 of 14 items passed, 3739 s
    PASS  routing      5 of 5 items passed, 3989 s
    PASS  lvs          28 of 28 items passed, 4148 s
    PASS  mutants      2 of 2 items passed, 4280 s
            note: survivor 91 (control): rtl/xform_schedule.v:97: u_core.u_xform.u_schedule.active_restart stuck at 0
    PASS  drc          3 of 3 items passed, 5835 s
            note: not counted: 990 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... die_area_um2=8.75e+06 ... power_mw=49.809 period_ns=10 setup_slack_ns=0.80912 hold_slack_ns=0.11043 ...
    SIGNOFF PASS lacewing5: 31 passed; not applicable: rebuilt, levels, faults

Its own checks then gave::

    [eqcheck] Verdict: EQUIVALENT (exit 0)
    scan: PASS, 9 chains flushed
    xprop: PASS    (RTL)
    xprop: PASS    (final netlist)
    FIGURE supply_em_derated_ratio 0.3839
    FIGURE clock_trunk_width_ratio 2.000
    FIGURE clock_trunk_rms_ratio 0.2319
    floorplan check: pass
    0 checks failed    (views)
    pinout PASS 68 pads, each with one bond pad, agree with the specification and the interface
    eco_compare: PASS

From ``make signoff`` of the four-band chip, which read the same figures as
release 1.1::

    PASS  mutants      2 of 2 items passed, 3228 s
    PASS  drc          3 of 3 items passed, 3941 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=48.955 period_ns=10 setup_slack_ns=0.5705 hold_slack_ns=0.10913 ...
    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults

The derivative's floorplan
--------------------------

The derivative's floorplan was designed again from the data flow for 13
macros (``doc/specification.rst``, section Floorplan of lacewing5; runs in
``runs/lacewing5_layout.rst``).

- Outline. ``scripts/die_size.tcl`` at five bands: 52% of 0.825 mm2 of
  cells (the four-band chip's routed area plus synthesis's 0.033 mm2 for
  band 4) and 1.798 mm2 of macros, die 1.4 to 1, width rounded to the
  nearest 10 um: 2,500 x 3,500 um, under the 8,850,000 um2 goal. The final
  layout has 0.830 mm2 of cells, 52.2%.
- Transform group, south, as on the four-band chip. The banks, three frame
  buffers and the window keep their places around the 450 um channel of the
  butterfly and multiplier loop, which closed at 100 MHz there before.
- ``u_frame[3]`` and ``u_frame[4]`` in a row above the east half of the
  transform group, pins down into a 150 um channel, because the engine's
  reads set their timing and the band decimator writes them once in 131,072
  cycles or less often.
- Averager group, north. The four accumulators of the four-band chip stay
  around the 150 um averager channel, and ``u_accum[4]`` goes below the east
  pair with its pins up into a channel of its own, reached through the 231 um
  gap between the pairs.
- Front end, west. The always-on front end is placed in the open core
  beside the west ADC pads by a region during global placement only, so that
  its supply current lands on the full mesh and not in a channel between
  macros. Kept through the flow, the region kept every later buffer out and
  turned the reset into the front end into a 53-buffer chain (``rst_n``
  -0.011 ns in shift).
- Trunk root. A soft blockage of 60 x 80 um at the ``adc_clk`` pad keeps
  the front end off the trunk's first buffers, so that every trunk via
  gets its second cut at the trunk rule's spacing.

The drop maps (``runs/lacewing5_ir_map_vdd.png``,
``runs/lacewing5_ir_map_vss.png``) put the hot spot of both rails in the
front end's open area, and the worst supply EM ratio fell from the four-band
chip's 0.534 to 0.384.

Targets side by side
--------------------

The four-band chip's figures are release 1.1's (whole sign-off at
``c4c782d``, repeated at ``3138bc7`` and ``7e54a2a``), the derivative's come
from its whole sign-off at ``efae3ec``, repeated at ``7e54a2a``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``lacewing``
     - ``lacewing5``
   * - latency, ADC word to band-0 sample
     - constant, at most 32 cycles
     - 24, spread 0
     - 24, spread 0
   * - transform with window and averaging
     - at most 7,500 cycles
     - 6,182
     - 6,182
   * - band service between band-0 frames
     - within 16,384 cycles
     - 14,340
     - 14,340
   * - setup, func, slow / typical / fast corner
     - at least 0
     - +0.570 / +2.365 / +3.359 ns
     - +0.809 / +2.745 / +3.585 ns
   * - setup and recovery, shift, slow corner
     - at least 0
     - +2.553 ns
     - +2.776 ns
   * - hold, fast / typical / slow corner
     - at least 0
     - +0.109 / +0.199 / +0.288 ns
     - +0.110 / +0.199 / +0.347 ns
   * - power of the busy stretch, typical corner
     - at most 52.0 mW (four-band goal only)
     - 48.955 mW
     - 49.809 mW
   * - IR drop at 1.25 times, VDD / VSS
     - 2% per rail
     - 0.41% / 0.40%
     - 0.28% / 0.24%
   * - supply EM at 1.25 times, worst
     - under 0.6 of the LEF limit (1.0 of the derated)
     - 0.534 of the derated limit
     - 0.384 of the derated limit
   * - clock trunk: width, cuts, RMS current
     - twice the default, under the derated limit
     - 2.000, 2, 0.231
     - 2.000, 2, 0.232
   * - clock trunk: closest other net
     - the trunk rule's spacing
     - 1.170 um (Metal5)
     - 0.540 um (Metal4), rule 0.420 um
   * - die area
     - at most 7,950,000 / 8,850,000 um2
     - 7,930,160 um2
     - 8,750,000 um2
   * - core utilization
     - 52% within half a point
     - 51.9%
     - 52.2%
   * - DRC with the extra rules, LVS, antennas
     - clean
     - clean, LVS 27 of 27
     - clean, LVS 28 of 28
   * - equivalence, scan flush, four-state start
     - pass
     - pass, 9 chains
     - pass, 9 chains
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 30 / 18
     - 30 / 19
   * - cells at synthesis
     - planned at most 62,000 / 66,000
     - 38,879
     - 40,360
