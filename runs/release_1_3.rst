Release 1.3
===========

Release 1.3 adds the 125 MHz speed grade ``lacewing_125`` beside the
four-band chip ``lacewing`` and the five-band derivative ``lacewing5``, from
one RTL, and fixes the ECO stage's view of timing. The changes:

- The speed grade is the four-band top at 8 ns with its own design file, flow
  settings, outline (2,390 x 3,346 um), floorplan scripts
  (``flow/lacewing_125/``), sign-off configuration and build folder. The
  constraint files are shared and take the period from
  ``LACEWING_PERIOD_NS``. No RTL changed, and the 100 MHz chips' synthesized
  netlists are byte for byte those of release 1.2.
- The ECO stage repairs on the flow's own fresh extraction and ends with a
  check that the repair's view and a fresh extraction agree within 20 ps
  (``runs/eco_view.rst``). The router's own loop had read the bond pad metal
  onto every port net.
- ``adc_data[8]`` into chain 8's scan input keeps only a bound of one period
  in func mode, because at 8 ns a falling ``spi_sck`` edge follows an
  ``adc_clk`` edge by 4 ns.
- Both changes give the 100 MHz chips new layouts: the four-band chip has 4,006 um2 less
  cell area and setup +0.979 ns where release 1.2 had +0.570 ns, and its
  power is 48.895 mW against 48.955 mW. Their records were written again.
- The speed grade's sign-off bench is the locked bench reading vectors
  written for 8 ns, because the locked vectors time SPI writes for 10 ns
  (``doc/verification.rst``, section The speed grade at 8 ns). An extra bench
  checks band 3's pending restart, which the bench at 8 ns missed.

The locked testbench and its vectors are unchanged, and ``signoff lock``
passes.

Records
-------

Each chip's record was written by a whole sign-off with ``--record`` on a
build of the release sources.

- ``lacewing``: ``signoff run signoff/lacewing.toml --record -j 7`` on the
  build of ``52ed123``, SIGNOFF PASS with 30 passed, recorded in
  ``0c39ade``.
- ``lacewing_125``: ``signoff run signoff/lacewing_125.toml --record -j 7``
  on the build of ``7bc813b``, SIGNOFF PASS with 30 passed, recorded in
  ``6670afe``. A first try had been stopped by the machine's memory
  (three sign-offs side by side).
- ``lacewing5``: written by its clean build's ``make signoff`` with
  ``--record`` (below), after its first record run had been stopped by the
  machine's memory.

Runs
----

Each chip's build was made in a clone of its own with ``build/`` empty, two
at a time, since three whole sign-offs side by side ran the machine out of
memory twice (the first record runs of the derivative and the speed grade
were stopped so). Each clone ran the chip's sign-off target, which builds
every stage from the sources to the GDS and the hand-off views, runs the
whole sign-off with the kit's extra DRC rules and then every own check::

    make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 7'
    make signoff DESIGN=lacewing5 SIGNOFF_CONFIG='signoff/lacewing5.toml --record -j 7'
    make signoff DESIGN=lacewing_125 SIGNOFF_CONFIG='signoff/lacewing_125.toml -j 7'

The release bars followed on each build, with each clone moved to the
release commit first (the commits in between change documents, records and
the views check only)::

    signoff run signoff/lacewing.toml --release -j 7
    signoff run signoff/lacewing5.toml --release -j 7
    signoff run signoff/lacewing_125.toml --release -j 7

Release 1.3 is commit ``96c9590``, which adds the derivative's record. The
four-band build's synthesized netlist is byte for byte release 1.2's, and its
final DEF that of its record build. So are the derivative's synthesized
netlist and its final DEF that of its working build, and the speed grade's
final DEF that of its record build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started (UTC)
     - Time
     - Verdict
   * - ``signoff run signoff/lacewing.toml --record -j 7``, working build
     - ``52ed123``
     - 20:57, 2026-12-21
     - 48 min
     - SIGNOFF PASS, 30 passed, record written
   * - ``signoff run signoff/lacewing_125.toml --record -j 7``, working build
     - ``7bc813b``
     - 21:46
     - 53 min
     - SIGNOFF PASS, 30 passed, record written
   * - ``make signoff``, four-band chip, clean clone
     - ``07bf8af``
     - 22:15
     - 55 min (the flow and views in the first 8 min)
     - SIGNOFF PASS, 31 passed; own checks all passed; exit 0
   * - ``make signoff DESIGN=lacewing5`` with ``--record``, clean clone
     - ``6670afe``
     - 22:40
     - 77 min (flow 8 min, sign-off 67 min, own checks 2 min)
     - SIGNOFF PASS, 30 passed, record written; own checks passed but the
       views check (see below); exit 2
   * - ``make own-checks DESIGN=lacewing5`` on that build
     - ``96c9590``
     - 00:00, 2026-12-22
     - 2 min
     - every own check passed, views 0 checks failed; exit 0
   * - ``make signoff DESIGN=lacewing_125``, clean clone
     - ``3f2bee3``
     - 23:09
     - 74 min
     - SIGNOFF PASS, 31 passed; own checks all passed; exit 0
   * - ``signoff run signoff/lacewing.toml --release -j 7``, four-band build
     - ``96c9590``
     - 23:58
     - 33 min
     - SIGNOFF PASS, 31 passed; ``make own-checks`` after it all passed
   * - ``signoff run signoff/lacewing5.toml --release -j 7``, derivative's build
     - ``96c9590``
     - 00:26, 2026-12-22
     - 45 min
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/lacewing_125.toml --release -j 7``, speed grade's
       build
     - ``96c9590``
     - 00:34
     - 37 min
     - SIGNOFF PASS, 31 passed

At ``6670afe`` the views check still compared sign-off's bounded path from
``adc_data[8]`` to chain 8's scan input with the timing model, which leaves
that path out (0.446 ns at the slow corner on the derivative). Commit
``9116042`` leaves it out of the comparison, as ``rst_n`` and ``irq`` are,
and the derivative's own checks passed on the same build at the release
commit.

Report lines
------------

From the speed grade's release run at ``96c9590`` (``build/signoff/lacewing_125``)::

    PASS  slack        39 of 39 items passed, 158 s
    PASS  power        4 of 4 items passed, 1376 s
    PASS  ir           2 of 2 items passed, 1830 s
    PASS  mutants      2 of 2 items passed, 1833 s
    PASS  lvs          28 of 28 items passed, 2207 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lacewing_125: 31 passed; not applicable: rebuilt, levels, faults

From its record run, the IR and goal items::

    drop/VDD  0.23792 % (at most 1.6), 2.86 mV at u_core.u_front.u_cic._3850_ (1412.16, 2404.57)
    drop/VSS  0.27658 % (at most 1.6), 3.32 mV at hold19849 (1077.67, 1341.68)
    die_area_um2  7.9969e+06 (at most 8.3e+06)
    bench_max_transform_cycles  6182 (at most 7500)
    bench_max_band_service_cycles  14340 (at most 16384)
    bench_max_latency_cycles  24 (at most 32)

From the ECO's closing check of each chip (``logs/5_6_eco_close.log``)::

    lacewing      ECO view setup slow worst: repair +0.877, fresh +0.877, difference +0.000 ns
    lacewing5     ECO view setup slow worst: repair +0.995, fresh +0.995, difference +0.000 ns
    lacewing_125  ECO view setup slow worst: repair +0.163, fresh +0.163, difference +0.000 ns
    (each)        ECO view agrees with the fresh extraction within 20 ps

The speed grade's closure
-------------------------

``runs/lacewing_125_layout.rst`` gives its closure by class from the 100 MHz
layout timed at 8 ns to the final layout, with the worst paths by group at
placement, clock tree, route, ECO and sign-off. The decisions and their
reasons, in short:

- No RTL change: synthesis at 8 ns and the flow's repairs closed every logic
  path, and the 100 MHz chips keep their netlists.
- The SRAM reads take the early macro clock that the 100 MHz chips already
  have (1.0 ns at the slow corner), since a two-cycle read would cost the
  window pass and the butterfly loop cycles and a multicycle proof.
- Band 3's frame buffer moved to the east edge so that the front end can be
  held in open core beside the ADC pads, out of the channels, where its 25%
  more current would have raised the supply EM ratio.
- The front end's region starts 80 um off the west edge, to keep the trunk
  root free for the trunk's second cuts.
- ``adc_data[8]`` into chain 8's scan input is bounded, since at 8 ns no
  relation of ``adc_clk`` and the falling ``spi_sck`` edge can carry the
  bus's 4.5 ns input delay.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - ``lacewing``
     - ``lacewing5``
     - ``lacewing_125``
   * - clock
     - 100 MHz
     - 100 MHz
     - 125 MHz
   * - latency, spread
     - 24 cycles, 0
     - 24 cycles, 0
     - 24 cycles, 0
   * - transform, band service
     - 6,182 and 14,340 cycles
     - 6,182 and 14,340 cycles
     - 6,182 and 14,340 cycles
   * - setup func, slow corner
     - +0.979 ns (CORDIC)
     - +0.961 ns (``cmd_addr[3]`` to ``front_status``)
     - +0.195 ns (``out_data[8]``)
   * - setup func, typical and fast
     - +2.828, +3.745 ns
     - +3.150, +4.005 ns
     - +1.523, +2.259 ns
   * - setup shift, slow (``rst_n`` recovery)
     - +2.630 ns
     - +2.899 ns
     - +1.339 ns
   * - hold, fast, typical, slow, both modes
     - +0.101, +0.197, +0.249 ns
     - +0.099, +0.184, +0.208 ns
     - +0.105, +0.203, +0.154 ns
   * - power of the busy stretch
     - 48.895 mW (goal at most 52.0)
     - 49.789 mW
     - 61.152 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 0.41% and 0.40%
     - 0.28% and 0.24%
     - 0.30% and 0.35%
   * - worst supply EM ratio at 1.25 times
     - 0.528
     - 0.384
     - 0.411
   * - clock trunk: width, cuts, RMS, spacing to the rule
     - 2.000, 2, 0.231, 2.786
     - 2.000, 2, 0.232, 1.286
     - 2.000, 2, 0.259 at 125 MHz, 1.286
   * - die, goal
     - 7,930,160 um2, at most 7,950,000
     - 8,750,000 um2, at most 8,850,000
     - 7,996,940 um2, at most 8,300,000
   * - utilization
     - 51.9%
     - 52.2%
     - 52.0%
   * - DRC, LVS, antennas
     - 0, clean, none
     - 0, clean, none
     - 0, clean, none
   * - equivalence, scan, four-state start
     - EQUIVALENT, 9 chains, no unknown
     - EQUIVALENT, 9 chains, no unknown
     - EQUIVALENT, 9 chains, no unknown
   * - mutants, all and control
     - 30 of 30, 18 of 20 (92, 105)
     - 30 of 30, 19 of 20 (91)
     - 30 of 30, 18 of 20 (92, 105) with the restart bench, 17 of 20 by
       the sign-off bench alone
   * - coverage, lines and branches
     - 98.4%, 98.3%
     - 98.5%, 98.5%
     - 98.4%, 98.3%
   * - ECO view against fresh extraction, slow corner
     - 0 ps apart
     - 0 ps apart
     - 0 ps apart

Setup and hold are sign-off's worst over both modes at each corner, with 5%
on-chip variation and the locked uncertainty. IR drop is sign-off's at the
busy stretch's own power, scaled by 1.25. EM and the trunk come from
``make checks-layout``. The ECO's agreement is its closing check's, on the
slow corner's worst setup and hold and the ten worst endpoints of each.

What stays open
---------------

- The locked bench on its locked vectors fails three of seven runs at 8 ns,
  because the vectors time SPI writes for 10 ns (``signoff/pending``, row
  ``bench-125-locked``). The speed grade's sign-off bench is the locked bench
  reading vectors written for 8 ns.
- Mutants 92 and 105 survive on the four-band chip and the speed grade, and
  91 on the derivative, as in release 1.2.
- The timing models leave the 5% derate out of their delay arcs, and leave
  out the bounded paths of ``rst_n``, ``irq`` and ``adc_data[8]`` into the
  scan input.
- The SRAM power rests on the kit's typical Liberty and is an estimate.
