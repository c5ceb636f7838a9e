Release 1.4.1: per-channel saturation flags in metal only
=========================================================

Release 1.4.1 adds SAT_CHANNEL (address 0x007: SAT_A and SAT_B, sticky,
write 1 to clear, set with FRONT_SAT on the same edge) and raises REVISION
to 1, as a metal-only change of each chip's release 1.4 base (the
specification, section Metal-only changes). The RTL change is two
registered per-channel events in the band decimator and the two flags with
their decode and read terms in the host registers. ``make signoff`` builds
the base from ``rtl/base_1_4``, derives the patch from the current RTL's
netlist, connects it on the base's spares, routes the touched nets and signs
the result off.

Runs
----

Each chip's ``make signoff`` ran in a clean clone under ``/work`` (beside
the lock, so that sign-off compares it) with ``build/`` a link to an empty
folder, at commit ``a837008``, with ``--record``. The base was built first
(``make base``), then the change (``make metal METAL=1``), the whole
sign-off with the kit's extra DRC rules, the own checks with ``METAL=1`` and
the change's checks (``make metal-checks``).

.. list-table::
   :header-rows: 1

   * - Chip
     - Base GDS from ``rtl/base_1_4``
     - Change GDS
     - Verdict of ``make signoff`` at ``a837008``
   * - ``lacewing``
     - md5 ``f1ae3b39``, byte for byte release 1.4's
     - md5 ``e19da9de``
     - ``SIGNOFF PASS lacewing: 30 passed; not applicable: rebuilt, levels,
       faults, record``; every own check passed; exit 0
   * - ``lacewing5``
     - md5 ``724fa722``, byte for byte release 1.4's
     - md5 ``ba98210e``
     - ``SIGNOFF PASS lacewing5: 30 passed; not applicable: rebuilt,
       levels, faults, record``; every own check passed; exit 0
   * - ``lacewing_125``
     - md5 ``d0728233``, byte for byte release 1.4's
     - md5 ``8d0354ad``
     - ``SIGNOFF PASS lacewing_125: 30 passed; not applicable: rebuilt,
       levels, faults, record``; every own check passed; exit 0

The records of the three runs are committed in ``ac4a968``, and ``signoff run
signoff/DESIGN.toml --release`` on each build at that commit gave:

- ``SIGNOFF PASS lacewing: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS lacewing5: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS lacewing_125: 31 passed; not applicable: rebuilt, levels, faults``

each with ``record`` passed (22 of 22 items against ``runs/signoff.csv``)
and ``lock`` passed, written with ``--out build/signoff_release/DESIGN`` so
that the plain run's folder stayed for the own checks. The derivative's
release run was held until one of the other two had ended, to keep two
sign-offs at most on the machine.

Earlier runs of this session, not counted: the same three ``make signoff``
runs at ``dbc99fe`` in clones under ``/var/cache``, where sign-off found no
lock beside the clone (``lock`` not applicable, 29 passed). The four-band
chip and the speed grade gave SIGNOFF PASS and every own check passed; the
derivative's sign-off was killed by the machine's memory while three
sign-offs ran at once, and its own checks then ran against the partial
sign-off folder, where ``check-views`` failed on ``spi_mosi`` as at release
1.4 (below, Views check). Since then no more than two sign-offs ran at once.

The patch
---------

The same script made each chip's patch (``scripts/eco_patch.py``, from ``make
metal-patch``): it compared the new netlist with the routed base point by
point, proved the equal points by SAT (none undecided), derived the changed
logic between the changed points and cuts in the base, refused cuts whose
nets lack the slack or fanout room for the new loads, mapped the logic onto
the spare types and each gate onto the nearest free spare. In every chip 5
points changed (the data of ``response_data[0]``, ``response_data[1]``,
``refused_flag`` and ``bad_address_flag``, and the enable of
``u_write_gate``), 4 registers are new (``band_sat_a``, ``band_sat_b``,
``sat_a_flag``, ``sat_b_flag``), and 9 pad drivers differ in scan mode alone
(where the base's chains end), so they are not patched. Revision bit 0 moves
its read multiplexer pin from the tielo's net onto ``g_bit[0].metal_high``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing``
     - ``lacewing5``
     - ``lacewing_125``
   * - compare points, equal, proofs equal and refuted
     - 21,746, 21,720, 4,384 and 4,399
     - 23,627, 23,601, 4,708 and 4,836
     - 21,746, 21,720, 5,263 and 4,173
   * - AND nodes between points and cuts
     - 163
     - 73
     - 90
   * - cuts refused
     - 4 by timing (``u_regs._0044_``, ``_0045_``, ``_0073_``,
       ``_0075_``), 1 by fanout (``u_host._124_``)
     - 2 by timing (``u_regs._0079_``, ``_0074_``)
     - 5 by timing, 1 by fanout (``u_host._125_``)
   * - spares used, by group
     - 66: g01 6, g02 14, g07 17, g10 7, g20 12, g22 10
     - 39: g00 13, g06 14, g07 3, g18 9
     - 49: g01 16, g09 9, g14 17, g20 2, g26 4, g31 1
   * - spares used, by type
     - 4 ``dfrbp_1``, 12 ``inv_1``, 16 ``nor2_1``, 15 ``nand2_1``, 6
       ``o21ai_1``, 5 ``and2_1``, 4 ``or2_1``, 3 ``a21oi_1``, 1 ``mux2_1``
     - 4 ``dfrbp_1``, 9 ``inv_1``, 8 ``nand2_1``, 6 ``o21ai_1``, 4
       ``nor2_1``, 3 ``and2_1``, 3 ``or2_1``, 2 ``a21oi_1``
     - 4 ``dfrbp_1``, 10 ``inv_1``, 10 ``nand2_1``, 10 ``nor2_1``, 6
       ``o21ai_1``, 5 ``a21oi_1``, 3 ``and2_1``, 1 ``mux2_1``
   * - spares left, of the base's
     - 606 of 672 in 24 groups; 14 group types empty
     - 885 of 924 in 33 groups; 8 group types empty
     - 903 of 952 in 34 groups; 13 group types empty
   * - connections, new nets, touched nets (with wires)
     - 203, 67, 145 (78)
     - 123, 40, 87 (47)
     - 156, 50, 110 (60)
   * - longest new net (router)
     - ``eco_n52``, 1,028.9 um
     - ``eco_n19``, 555.0 um
     - ``eco_n36``, 894.7 um
   * - longest touched net (router)
     - ``net4202``, 1,587.2 um
     - ``net16125``, 1,289.4 um
     - ``net3813``, 1,653.7 um
   * - router violations after the change
     - 0
     - 0
     - 0

The four new flops keep the clock leaf that they had as spares, so the clock
tree is unchanged, which sign-off's ``frozen`` item ``clock_tree`` holds
(``make clock-groups METAL=1`` lists them). The patch report
(``build/DESIGN/metal/patch_report.txt``) lists every spare used, every new
net with its estimated length, and the spares left per group and type.

XOR by layer
------------

``make xor`` in each run's change checks (``scripts/gds_xor.py``, base GDS
against change GDS): "gds_xor: PASS, 33 compared layers are the same, 24 may
change" on all three chips. Nine of the 33 compared layers and three of the
24 that may change, on the four-band chip (columns: layer, layer/datatype,
shapes in the base and the change, XOR polygons and area, texts)::

    Activ.drawing            1/0      5860669      5860669         0          0.000         0         0         0  same
    GatPoly.drawing          5/0      4670634      4670634         0          0.000         0         0         0  same
    Cont.drawing             6/0     19890953     19890953         0          0.000         0         0         0  same
    pSD.drawing             14/0      1147753      1147753         0          0.000         0         0         0  same
    NWell.drawing           31/0       882263       882263         0          0.000         0         0         0  same
    TopVia1.drawing        125/0       400038       400038         0          0.000         0         0         0  same
    TopMetal1.drawing      126/0        11123        11123         0          0.000         0         0         0  same
    TopVia2.drawing        133/0       205169       205169         0          0.000         0         0         0  same
    TopMetal2.drawing      134/0         2826         2826         0          0.000         0         0         0  same
    Metal2.drawing          10/0      4370332      4370688                                  0         0            not compared
    Via1.drawing            19/0      3643901      3643959                                  0         0            not compared
    Metal5.drawing          67/0        49216        49501                                  0         0            not compared

The speed grade's same layers hold 5,891,626 Activ, 20,083,815 Cont and
11,631 TopMetal1 shapes in both GDS, all the same. On each chip the moved-cell
case failed on Activ, GatPoly, Cont and pSD, and the removed TopMetal1 strap
on TopMetal1 alone. Sign-off's ``frozen`` passed its 12 items on each chip
(ports, clock tree, placement, base layers, pins, pin order, outline, and
Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes); the own
``eco_compare`` of the trunk via stage found 0 instances, pins or shapes
changed.

Its figure ``cells_added`` reads 1 on each chip with 0 removed, moved or
resized. Sign-off's ``frozen/start.v`` and ``frozen/final.v`` of the
four-band chip hold the same 184,203 instances; the one instance whose
connections differ from none to some is the revision tie cell
``u_revision.g_bit[0].metal_high``, which has no connection in the base and
drives ``eco_revision_0`` in the change. That it is the cell counted as
added is our reading of those two files, not a statement of sign-off's.

Timing before and after
-----------------------

Sign-off's worst slack per mode and corner, release 1.4's plain run of the
base (before) and this release's run of the change (after):

.. list-table::
   :header-rows: 1

   * - Slack, ns
     - ``lacewing`` 1.4, 1.4.1
     - ``lacewing5`` 1.4, 1.4.1
     - ``lacewing_125`` 1.4, 1.4.1
   * - setup func slow
     - +0.942, +0.250
     - +0.577, +0.577
     - +0.186, +0.186
   * - setup func typical
     - +2.776, +2.775
     - +2.832, +2.833
     - +1.439, +1.439
   * - setup func fast
     - +3.699, +3.698
     - +3.764, +3.765
     - +2.077, +2.077
   * - setup shift slow, typical, fast (1.4.1)
     - +2.793, +5.572, +7.139 (1.4 slow +2.852)
     - +1.154, +4.592, +6.494 (1.4 slow +1.212)
     - +1.383, +3.865, +5.212 (1.4 slow +1.389)
   * - hold fast, typical, slow, both modes
     - +0.098, +0.195, +0.203 (1.4 +0.098, +0.194, +0.208)
     - +0.079, +0.172, +0.190 (1.4 +0.098, +0.183, +0.190)
     - +0.101, +0.185, +0.303 (1.4 +0.102, +0.187, +0.303)

The change's worst paths, from sign-off's timing facts: on the four-band
chip setup func slow ``u_host.u_crossing.cmd_addr[0]`` to
``u_regs.response_data[0]`` (+0.250 ns), hold func fast
``u_sequencer.stage_pipe[9][2]`` to ``stage_valid[10]/SCD`` (+0.098 ns); on
the speed grade setup func slow ``u_accum[3].u_macro/A_DOUT[27]`` to
``g_accum_word[3].word[27]`` (+0.186 ns, the base's path), hold func fast
``u_nco.phase_old[3]`` to ``phase_old[4]/SCD`` (+0.101 ns); on the
derivative setup func slow ``u_cordic.y_first[0]`` to
``iteration[0].u_stage.y_out[26]`` (+0.577 ns, the base's path), hold func
fast from the new flop ``band_sat_a`` (``spare_g07_dfrbp_1_0/Q_N``) to the
new flop ``sat_a_flag`` (``spare_g18_dfrbp_1_1/D``, +0.079 ns).

The four-band chip lost 0.692 ns of func slow setup to the patch, and it is
the one chip whose worst path now runs through it: from the host decode
(``u_regs._1866_``, ``rebuffer3157``) through ``spare_g02_inv_1_2``,
``spare_g02_o21ai_1_1`` (99 fF, 1.23 ns at the slow corner),
``spare_g07_a21oi_1_1`` (114 fF, 1.30 ns) and ``spare_g02_inv_1_3`` into
``response_data[0]``. Two size-1 spares drive the wires between groups g02
and g07, 3.2 ns of the path in four spare gates. The patch script bounds
the delay that new loads add to base nets but does not time the chain of
new gates itself, which is the weakness this path shows (open below). The
earlier patch of ``444d24b``, without the slack bound, had given +0.937 ns
on this chip.

The derivative's fast-corner hold fell from +0.098 ns to +0.079 ns on the
new path from ``band_sat_a`` to ``sat_a_flag``, two spare flops in groups g07
and g18. That meets sign-off's bar of 0 but not the 0.1 ns that the flow's
hold repair keeps on the base (``HOLD_SLACK_MARGIN``); the patch repairs no
hold, though every group holds a spare ``dlygate4sd3_1`` that could pad the
path (open below).

By path group, worst over the slow and fast corners of each mode, from the
flow's own timing of the base and the change (``make timing-final`` and
``make timing-final METAL=1`` in each clean clone, read by
``scripts/timing_groups.py``; the flow's own extraction, a little below
sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Mode, check, group
     - ``lacewing`` base, change
     - ``lacewing5`` base, change
     - ``lacewing_125`` base, change
   * - func setup ``adc_clk``
     - +0.83, +0.25 (``response_data[0]``)
     - +0.38, +0.38
     - +0.11, +0.11
   * - func setup ``out_clk``
     - +1.00, +1.00
     - +1.42, +1.42
     - +0.33, +0.33
   * - func setup ``spi_sck``
     - +4.66, +4.66
     - +3.92, +3.92
     - +3.95, +3.95
   * - func setup asynchronous
     - +1.69, +1.64
     - +2.80, +2.74
     - +1.39, +1.39
   * - func setup path delay
     - +3.88, +3.88
     - +3.59, +3.58
     - +2.03, +2.03
   * - func hold ``adc_clk``
     - +0.10, +0.10
     - +0.10, +0.08 (``spare_g18_dfrbp_1_1/D``, a new flag flop)
     - +0.10, +0.10
   * - func hold ``out_clk``, ``spi_sck``, asynchronous
     - +0.32, +0.17, +0.31, unchanged
     - +0.29, +0.15, +0.24, unchanged
     - +0.19, +0.16, +0.27, unchanged
   * - shift setup asynchronous
     - +2.72, +2.69
     - +1.11, +1.05
     - +1.33, +1.33
   * - shift setup path delay
     - +3.43, +3.43
     - +3.26, +3.26
     - +1.62, +1.50 (``u_write_gate.u_cell/GATE``)
   * - shift setup ``adc_clk``, ``spi_sck``; hold
     - unchanged
     - unchanged but hold ``adc_clk`` +0.10, +0.08 as in func
     - unchanged

Figures of 1.4 and 1.4.1
------------------------

Release 1.4's plain run of each base against this release's run of the
change. Die, outline and spare cells are those of the base, since no
instance moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing`` 1.4, 1.4.1
     - ``lacewing5`` 1.4, 1.4.1
     - ``lacewing_125`` 1.4, 1.4.1
   * - power of the busy stretch
     - 50.320, 50.327 mW (goal at most 52.0)
     - 53.792, 53.794 mW
     - 62.471, 62.474 mW
   * - clock tree power
     - 7.838, 7.843 mW
     - 9.729, 9.731 mW
     - 8.431, 8.433 mW
   * - IR drop at 1.25 times, VDD and VSS (2%)
     - 0.39%, 0.31%; 0.391%, 0.307%
     - 0.27%, 0.28%; 0.268%, 0.276%
     - 0.32%, 0.31%; 0.317%, 0.305%
   * - worst supply EM ratio at 1.25 times (below 1)
     - 0.527, 0.528
     - 0.375, 0.375
     - 0.375, 0.375
   * - clock trunk: width, cuts, RMS ratio, spacing to the rule
     - 2.000, 2, 0.231, 2.714 at both
     - 2.000, 2, 0.236, 1.679 at both
     - 2.000, 2, 0.260, 1.286 at both
   * - die, utilization (52% within half a point)
     - 7,930,160 um2, 52.1%
     - 8,820,140 um2, 52.2%
     - 7,996,940 um2, 52.3%
   * - spare cells: groups, cells, share, area (the base's)
     - 24, 840, 1.8%, 10,538 um2
     - 33, 1,155, 2.3%, 14,490 um2
     - 34, 1,190, 2.4%, 14,929 um2
   * - mutants all and control
     - 100%, 95% at both
     - 100%, 95% at both
     - 100%, 95% at both
   * - coverage, lines and branches
     - 98.4%, 98.3%; 98.4%, 98.2%
     - 98.5%, 98.5%; 98.6%, 98.4%
     - 98.4%, 98.3%; 98.4%, 98.2%
   * - DRC with extra rules, LVS, antennas, equivalence
     - clean at both
     - clean at both
     - clean at both
   * - cycle figures (latency, transform, band service)
     - 24, 6,182, 14,340 at both
     - 24, 6,182, 14,340 at both
     - 24, 6,182, 14,340 at both

The IR figures at 1.25 times are sign-off's drop at the busy stretch's
power (VDD 0.313% and VSS 0.245% on the four-band chip, 0.254% and 0.244%
on the speed grade) times 1.25; the EM ratio and trunk figures come from
the own checks of each run (``scripts/supply_em.py`` and
``scripts/clock_trunk.py``). The change adds about 3 to 7 uW of power, the
four flops and some 30 to 60 gates of the patch.

Views check
-----------

At release 1.4 the derivative's ``check-views`` failed on the slow model:
``spi_mosi`` hold read 19.243 ns in the model's board against 19.436 ns in
sign-off's facts. Timed flat (``flow/finish/check_views_flat.tcl``, on the
1.4.1 change at ``dbc99fe``, whose SPI input paths the change does not
touch), the port's worst hold path ends at ``u_spi.core_reset_bit`` with
19.217 ns, 0.026 ns from the model. Sign-off's facts list one path per
endpoint, and that register's worst hold path starts at its own output,
so the check had compared the model with the port's path into
``u_spi.receive[0]``, which is not the port's worst. Since ``a1670b9`` the
check holds each model to the flat timing, which must first repeat every
port path of sign-off's facts within 5 ps (263 paths per corner repeated on
all three chips, 154 of ``rst_n`` and other bounded ports left out). The
views of release 1.4's derivative were not checked again.

What stays open
---------------

- The patch script does not time the chain of new spare gates that it
  builds, only the load added to base nets: the four-band chip's change
  costs 0.692 ns of func slow setup (+0.250 ns left). A delay bound per
  new path, or a larger spare inverter for long hops, would answer it.
- The derivative's change leaves fast-corner hold at +0.079 ns on a new
  flag path, below the flow's 0.1 ns hold margin though above sign-off's
  bar; the patch script repairs no hold.
- The four new flops of each change are spare flops on no scan chain, so
  scan does not test them.
- The frozen figure ``cells_added`` reads 1 on each change; our reading of
  its cause is above.
