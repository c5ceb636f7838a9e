Release 1.4: spare cells and the revision field
===============================================

Release 1.4 puts spare cell groups and the metal revision field REVISION
into the base layers of all three chips (the specification, section Spare
cells and the revision field). Each chip was laid out again from its
sources. The derivative's outline grew to 2,510 x 3,514 um, because its
spares took the final utilization to 52.7% on the outline of release 1.3.

Runs
----

Every run was made in a clean clone of the repository with an empty
``build/``, on the kit's extra DRC rules, two sign-offs at a time.

.. list-table::
   :header-rows: 1

   * - Chip
     - ``make signoff`` with ``--record``, commit
     - Verdict
     - Own checks
     - ``--release`` on the same build, commit
   * - ``lacewing``
     - ``3958e3d``, 03:19 to 04:31 UTC
     - SIGNOFF PASS, 30 passed
     - all passed, exit 0
     - SIGNOFF PASS, 31 passed, at ``3a5227d``, 04:34 to 05:15 UTC
   * - ``lacewing5``
     - ``4fb4106``, 03:51 to 05:07 UTC
     - SIGNOFF PASS, 30 passed
     - all passed but ``check-views`` (below), exit 2
     - SIGNOFF PASS, 31 passed, at ``0639b34``, 05:39 to 06:33 UTC
   * - ``lacewing_125``
     - ``6088d1c``, 02:42 to 03:53 UTC
     - SIGNOFF PASS, 30 passed
     - all passed, exit 0
     - SIGNOFF PASS, 31 passed, at ``3a5227d``, 05:39 to 06:21 UTC

The plain runs were made at three commits, as the fixes of this release
came in: ``6088d1c`` writes the GDS without timestamps, ``3958e3d`` gives the
ECO a repair round for a cell pin over its capacitance limit (the four-band
chip's first 1.4 layout had one at 308.8 fF against 300), and ``4fb4106``
grows the derivative's outline. The speed grade's final DEF from a layout at
``3958e3d`` is byte for byte that of its run at ``6088d1c``
(md5 ``3ae21626``), since its ECO met the capacitance limits without a
round, and no later commit changes a layout input of the four-band chip or
the speed grade. The records went into ``3a5227d`` (four-band chip, speed
grade) and ``0639b34`` (derivative). The first attempt at the four-band
chip's plain run, at ``71d4a0e``, failed electrical on that 308.8 fF pin and
was stopped; a second at ``3958e3d`` stopped because a killed process of the
first had written into its sign-off folder, and the clone was made again.

Verdict lines of the plain runs and of the release runs::

    SIGNOFF PASS lacewing: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lacewing5: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_125: 30 passed; not applicable: rebuilt, levels, faults, record

    SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lacewing5: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lacewing_125: 31 passed; not applicable: rebuilt, levels, faults

The release runs of the four-band chip and the speed grade ran at
``3a5227d``, which holds their records, and the derivative's at
``0639b34``, which adds only its own record rows to ``runs/signoff.csv``.
A first release run of the speed grade stopped at its ``rtl`` check when the
disk filled (``No space left on device``), and a first of the derivative was
stopped with it; both were run again from an emptied sign-off folder on the
same builds.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Chip
     - Groups
     - Spare cells
     - Share of placed cells
     - Area
     - Farthest register from a group
   * - ``lacewing``
     - 24
     - 840 (672 gates and flops, 168 tie cells)
     - 1.8% of 46,944
     - 10,538 um2
     - 268.9 um
   * - ``lacewing5``
     - 33
     - 1,155 (924 and 231)
     - 2.3% of 50,751
     - 14,490 um2
     - 264.5 um
   * - ``lacewing_125``
     - 34
     - 1,190 (952 and 238)
     - 2.4% of 50,348
     - 14,929 um2
     - 255.4 um

Each group holds 3 ``dfrbp_1``, 4 ``nand2_1``, 3 ``nor2_1``, 4 ``inv_1``,
2 each of ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1`` and
``buf_2``, 1 ``xor2_1``, 1 ``dlygate4sd3_1`` and 7 tie cells. The spare
pictures are ``runs/lacewing_spares_1_4.png``,
``runs/lacewing5_spares_1_4.png`` and ``runs/lacewing_125_spares_1_4.png``.

Figures of 1.3 and 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing`` 1.3, 1.4
     - ``lacewing5`` 1.3, 1.4
     - ``lacewing_125`` 1.3, 1.4
   * - die
     - 7,930,160 um2, same
     - 8,750,000, 8,820,140 um2
     - 7,996,940 um2, same
   * - utilization
     - 51.9%, 52.1%
     - 52.2%, 52.2%
     - 52.0%, 52.3%
   * - synthesized cells, registers
     - 38,917 and 6,396; 38,969 and 6,396
     - 40,400 and 6,874; 40,385 and 6,874
     - 40,080 and 6,396; 40,102 and 6,396
   * - setup func slow
     - +0.979, +0.942 ns
     - +0.961, +0.577 ns
     - +0.195, +0.186 ns
   * - setup func typical, fast
     - +2.828 and +3.745, +2.776 and +3.699 ns
     - +3.150 and +4.005, +2.832 and +3.764 ns
     - +1.523 and +2.259, +1.439 and +2.077 ns
   * - setup shift slow
     - +2.630, +2.852 ns
     - +2.899, +1.212 ns
     - +1.339, +1.389 ns
   * - hold fast, typical, slow
     - +0.101, +0.197, +0.249; +0.098, +0.194, +0.208 ns
     - +0.099, +0.184, +0.208; +0.098, +0.183, +0.190 ns
     - +0.105, +0.203, +0.154; +0.102, +0.187, +0.303 ns
   * - power of the busy stretch
     - 48.895, 50.320 mW (goal at most 52.0)
     - 49.789, 53.792 mW
     - 61.152, 62.471 mW
   * - clock tree power
     - 6.733, 7.838 mW
     - 6.463, 9.729 mW
     - 7.71, 8.431 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 0.41% and 0.40%, 0.39% and 0.31%
     - 0.28% and 0.24%, 0.27% and 0.28%
     - 0.30% and 0.35%, 0.32% and 0.31%
   * - worst supply EM ratio at 1.25 times
     - 0.528, 0.527
     - 0.384, 0.375
     - 0.411, 0.375
   * - clock trunk RMS ratio, spacing to the rule
     - 0.231 and 2.786, 0.231 and 2.714
     - 0.232 and 1.286, 0.236 and 1.679
     - 0.259 and 1.286, 0.260 and 1.286
   * - latency, transform, band service
     - 24, 6,182 and 14,340 cycles, unchanged
     - unchanged
     - unchanged
   * - mutants, all and control
     - 30 of 30 and 18 of 20, 30 of 30 and 19 of 20 (92)
     - 30 of 30 and 19 of 20 (91), the same
     - 30 of 30 and 18 of 20, 30 of 30 and 19 of 20 (92)
   * - DRC, LVS, antennas, equivalence, scan, four-state start
     - clean in both
     - clean in both
     - clean in both

The causes of the changes:

- Power rose by the spares. Their leakage is small (0.104 against 0.105 mW
  on the four-band chip), but the spare flops' clock pins are on the core
  clock, and the tree reaches each group. The four-band chip's clock tree
  grew from 1,630 to 1,695 cells and its power by 1.10 mW. The derivative's
  tree grew from 1,473 to 2,203 cells (the inner levels from 461 to 1,149
  buffers, the leaves from 1,012 to 1,054) on its larger outline with 99
  spare flops in 33 groups, and its clock tree power by 3.27 mW. We did not
  look further into why the tree builder chose the deeper tree there.
- Setup and hold moved with the new placements. The four-band chip's worst
  setup is now ``loop_ctrl[19]`` into the tracking loop's integral, the
  derivative's a CORDIC stage (``y_first[0]`` to ``iteration[0].y_out[26]``)
  and its shift-mode worst the ``rst_n`` recovery into ``out_data[15]``; the
  speed grade's is still an accumulator SRAM read.
- Mutant 105 is now caught by the register bench, an extra bench of the
  four-band chip and the speed grade. At a release only the locked bench
  counts, so the control figure there stays 18 of 20 (90%) and 17 of 20
  (85%).
- The 1.3 figures are those of ``runs/release_1_3.rst``. IR drop is
  sign-off's at the busy stretch's power, scaled by 1.25; EM and the trunk
  come from ``make checks-layout`` in each plain run.

What failed
-----------

- The derivative's ``check-views`` failed on its slow-corner timing model:
  the hold slack of ``spi_mosi`` in its board reads 19.243 ns with the model
  against 19.436 ns at sign-off, 0.193 ns apart where the check allows 0.1
  (typical 0.088, fast 0.041 ns). At release 1.3 the model read 19.452 ns.
  Sign-off's own slack barely moved, so the model's hold arc for
  ``spi_mosi`` changed; the models leave out the 5% derate, which is larger
  on a longer input path. We did not find the cause before the release, and
  the check stays failed for the derivative.
