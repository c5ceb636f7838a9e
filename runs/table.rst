Run table
=========

Each row is a layout run that decided something. Slack is setup at the slow
corner in func, hold at the fast corner, both in ns, from the flow's own
timing unless the row says sign-off. Overflow is in global-route tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
   * - ``placed_fenced`` (loop fenced south, averager north)
     - before 9f52e93
     - placement
     - -0.16
     - n/a
     - n/a
     - about 96,000 (trial)
     - not run
     - n/a
   * - ``placed_first`` (unfenced)
     - 9f52e93
     - placement
     - 0.000 (worst +0.39)
     - 0.000
     - -0.49 (SRAM inputs, ideal clocks)
     - 5,681 (trial)
     - not run
     - 0.753
   * - ``clock_tree_route`` (tree, route, ECO)
     - 37a6f93
     - routed, ECO
     - +1.071
     - 0.000
     - -0.055 (slow), -0.018 (fast)
     - 19
     - 0
     - 0.78
   * - ``signoff_first`` (whole sign-off of the run above)
     - 76b942e, finishing e1bb1ab
     - sign-off
     - sign-off +1.058
     - 0.000
     - sign-off +0.112
     - 19
     - density 21, Pad.fR 990; LVS clean
     - 0.78
   * - ``density_fill`` (decaps before detailed routing, own metal fill)
     - 3eb4716
     - routed, ECO, GDS
     - +1.071 (sign-off +1.058)
     - 0.000
     - -0.055 (slow), -0.018 (fast); sign-off +0.112
     - 19
     - 0 (router), density 0; main rules and sign-off pending
     - 0.78 without decaps
   * - ``drc_landed`` (whole DRC deck on the run above)
     - 3eb4716
     - sign-off drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted; 990 Pad.fR noted at the kit's bond pads (5,034 s)
     - 0.78 without decaps
   * - ``outline_52`` first run (core 1,680 um, macros as before, pad straps)
     - e245593 less the macro move
     - routed
     - n/a
     - n/a
     - n/a
     - 709
     - 504 (TopVia2 at the pad straps)
     - 0.75 placed
   * - ``outline_52`` second run (window SRAM in the upper row)
     - c07e295
     - routed, ECO, GDS
     - +0.365 (flow, scan path); adc_clk +1.15
     - 0.000
     - +0.253 (slow), +0.127 (fast)
     - 2
     - 0 (router); 1 Metal4 spacing at the widened trunk in sign-off's check
     - 0.782
   * - ``signoff_final`` (clean clone, ``make signoff``, straps in pieces)
     - a0c1e19
     - sign-off, own checks
     - sign-off +0.437
     - 0.000
     - sign-off +0.117 (flow +0.127)
     - 2
     - 2,287 on the pad straps (grid and one TM2.b); LVS clean
     - 0.782
   * - ``release_1_0`` (clean build, ``make signoff`` with the release bars)
     - 80827e5
     - sign-off, own checks
     - sign-off +0.467
     - 0.000
     - sign-off +0.115
     - 2
     - 0 counted (main, back-end, density); LVS clean; SIGNOFF PASS
     - 0.782
   * - ``hold_flow_signoff`` (flow reports with the LEF's cut resistance)
     - d0dfe6a, on the 80827e5 layout
     - timing reports
     - flow +0.454 (sign-off +0.467)
     - 0.000
     - flow +0.117 fast, +0.348 slow (sign-off +0.115, +0.328)
     - 2
     - not run
     - 0.782
   * - ``trunk_vias`` (two cuts in every trunk via, metal only)
     - 7f094f2
     - sign-off with the extra rules (``--record``)
     - sign-off +0.467
     - 0.000
     - sign-off +0.115
     - 2
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS
     - 0.782
   * - ``release_1_0_1`` (clean build, ``make signoff``, then the release bars)
     - bb132fb
     - sign-off, own checks, release
     - sign-off +0.467
     - 0.000
     - sign-off +0.115
     - 2
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs
     - 0.782
   * - ``power_recovery_1_1`` (gated clocks, laid out anew, ``--record``)
     - c4c782d
     - sign-off with the extra rules (``--record``), own checks
     - sign-off +0.570
     - 0.000
     - sign-off +0.109
     - 1
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS; 48.955 mW
     - 0.785
   * - ``release_1_1`` (clean build, ``make signoff``, then the release bars)
     - 3138bc7
     - sign-off, own checks, release
     - sign-off +0.570
     - 0.000
     - sign-off +0.109
     - 1
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 48.955 mW
     - 0.785
   * - ``lacewing5_region_kept`` (derivative, front-end region through the flow)
     - 7fd5f54 (before)
     - ECO
     - +0.07 (shift -0.011, ``rst_n``)
     - n/a
     - +0.062
     - 218
     - 0 (router)
     - n/a
   * - ``lacewing5_region_released`` (region released after global placement)
     - 7fd5f54
     - final; sign-off timing, logic, placement, routing, grid
     - sign-off +0.368
     - 0.000
     - sign-off +0.115
     - not kept
     - 0 (router)
     - 0.836
   * - ``lacewing5_trunk_root`` (padded host read, soft blockage at the trunk root, ``--record``)
     - efae3ec
     - whole sign-off with the extra rules, own checks
     - sign-off +0.809
     - 0.000
     - sign-off +0.110
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS; 49.809 mW
     - 0.830
   * - ``release_1_2`` four-band chip (clean build, ``make signoff``, then the release bars)
     - 7e54a2a
     - sign-off, own checks, release
     - sign-off +0.570
     - 0.000
     - sign-off +0.109
     - 1
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 48.955 mW
     - 0.785
   * - ``release_1_2`` derivative (clean build, ``make signoff DESIGN=lacewing5``, then the release bars)
     - 7e54a2a
     - sign-off, own checks, release
     - sign-off +0.809
     - 0.000
     - sign-off +0.110
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 49.809 mW
     - 0.830
   * - ``lacewing_125`` trial: the release 1.2 four-band layout timed at 8 ns
       (``runs/lacewing_125_layout.rst``)
     - 5656c42
     - timing of a routed layout
     - -5.444
     - -303.4
     - n/a
     - n/a
     - not run
     - 0.785
   * - ``lacewing_125`` run 1: synthesis at 8 ns, four-band floorplan
     - before 578d9ac
     - ECO (stopped on LPN-0009)
     - route -2.428 (free scan ports)
     - n/a
     - +0.098
     - 0
     - not run
     - 0.798
   * - ``lacewing_125`` run 2: own outline and floorplan, chain 8 bound
     - 578d9ac, ECO of 52ed123
     - trunk vias (FLW-0536)
     - ECO +0.118
     - 0.000
     - +0.088
     - 0
     - not run
     - n/a
   * - ``lacewing_125`` run 3: front end 80 um off the west edge
     - ed76bdd
     - final, views
     - ECO +0.163
     - 0.000
     - +0.104
     - 0
     - see release 1.3
     - 0.814
   * - ECO on fresh parasitics, four-band chip (``runs/eco_view.rst``)
     - 52ed123
     - final, record sign-off
     - sign-off +0.979
     - 0.000
     - sign-off +0.101
     - 0
     - 0 counted, extra rules included; SIGNOFF PASS; 48.895 mW
     - 0.781
   * - ``release_1_3`` four-band chip (clean build, ``make signoff``, then the release bars)
     - 07bf8af, release bars at 96c9590
     - sign-off, own checks, release
     - sign-off +0.979
     - 0.000
     - sign-off +0.101
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 48.895 mW
     - 0.781
   * - ``release_1_3`` derivative (clean build, ``make signoff DESIGN=lacewing5`` with the record, then the release bars)
     - 6670afe, own checks and release bars at 96c9590
     - sign-off, own checks, release
     - sign-off +0.961
     - 0.000
     - sign-off +0.099
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 49.789 mW
     - 0.829
   * - ``release_1_3`` speed grade (clean build, ``make signoff DESIGN=lacewing_125``, then the release bars)
     - 3f2bee3, release bars at 96c9590
     - sign-off, own checks, release
     - sign-off +0.195
     - 0.000
     - sign-off +0.105
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 61.152 mW
     - 0.814
   * - ``release_1_4`` four-band chip (clean build, ``make signoff`` with the record, then the release bars)
     - 3958e3d, release bars at 3a5227d
     - sign-off, own checks, release
     - sign-off +0.942
     - 0.000
     - sign-off +0.098
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 50.320 mW
     - 0.793
   * - ``release_1_4`` derivative (clean build, ``make signoff DESIGN=lacewing5`` with the record, then the release bars)
     - 4fb4106, release bars at 0639b34
     - sign-off, own checks (views check failed), release
     - sign-off +0.577
     - 0.000
     - sign-off +0.098
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 53.792 mW
     - 0.857
   * - ``release_1_4`` speed grade (clean build, ``make signoff DESIGN=lacewing_125`` with the record, then the release bars)
     - 6088d1c, release bars at 3a5227d
     - sign-off, own checks, release
     - sign-off +0.186
     - 0.000
     - sign-off +0.102
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 62.471 mW
     - 0.829
   * - ``release_1_4_1`` four-band chip (clean build of the base and the metal change, ``make signoff`` with the record, then the release bars)
     - a837008, release bars at ac4a968
     - sign-off, own checks, metal checks, release
     - sign-off +0.250
     - 0.000
     - sign-off +0.098
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 50.327 mW
     - 0.793
   * - ``release_1_4_1`` derivative (as above, ``DESIGN=lacewing5``)
     - a837008, release bars at ac4a968
     - sign-off, own checks, metal checks, release
     - sign-off +0.577
     - 0.000
     - sign-off +0.079
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 53.794 mW
     - 0.857
   * - ``release_1_4_1`` speed grade (as above, ``DESIGN=lacewing_125``)
     - a837008, release bars at ac4a968
     - sign-off, own checks, metal checks, release
     - sign-off +0.186
     - 0.000
     - sign-off +0.101
     - 0
     - 0 counted, extra rules included; LVS clean; SIGNOFF PASS in both runs; 62.474 mW
     - 0.829
   * - ``ring_space`` four-band chip (release 1.4.1 with the ring space step; clean build, ``make signoff`` with the record)
     - 35a9d69
     - sign-off, own checks, metal checks
     - sign-off +0.250
     - 0.000
     - sign-off +0.098
     - 0
     - 0 counted, extra rules included; LVS clean; TopMetal2 space check passed; SIGNOFF PASS; 50.327 mW
     - 0.793
   * - ``ring_space`` derivative (as above, ``DESIGN=lacewing5``)
     - 35a9d69
     - sign-off, own checks, metal checks
     - sign-off +0.577
     - 0.000
     - sign-off +0.079
     - 0
     - 0 counted, extra rules included; LVS clean; TopMetal2 space check passed; SIGNOFF PASS; 53.794 mW
     - 0.857
   * - ``ring_space`` speed grade (as above, ``DESIGN=lacewing_125``)
     - 35a9d69
     - sign-off, own checks, metal checks
     - sign-off +0.186
     - 0.000
     - sign-off +0.101
     - 0
     - 0 counted, extra rules included; LVS clean; TopMetal2 space check passed; SIGNOFF PASS; 62.474 mW
     - 0.829
