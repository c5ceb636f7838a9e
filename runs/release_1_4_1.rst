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

Each chip's ``make signoff`` ran in a clean clone with an empty
``build/`` at commit ``444d24b`` (``--record``), but for the derivative.

.. list-table::
   :header-rows: 1

   * - Chip
     - Base rebuilt from ``rtl/base_1_4``
     - Patch and route
     - Sign-off of the change
   * - ``lacewing``
     - GDS md5 ``f1ae3b39``, byte for byte the release 1.4 build's
     - PASS, 42 spares, 0 DRC after routing
     - ``SIGNOFF PASS lacewing: 30 passed; not applicable: rebuilt, levels, faults, record``; and every own check of the change passed
   * - ``lacewing5``
     - GDS md5 ``724fa722``, byte for byte the release 1.4 build's (clean
       clone at ``3267871``, ``make base`` alone)
     - PASS, 38 spares, 0 DRC after routing (``make metal METAL=1``)
     - partial sign-off only (``--only logic,timing``): SIGNOFF FAIL,
       ``slack``
   * - ``lacewing_125``
     - GDS md5 ``d0728233``, byte for byte the release 1.4 build's
     - PASS at the time of the run, 38 spares, 0 DRC after routing
     - SIGNOFF FAIL: ``electrical``, one pin over the fanout limit (below);
       the run was stopped after that

The derivative's change got no ``make signoff`` for time. In its clean
clone the base and the change were built, then the XOR (``make xor``:
"gds_xor: PASS, 33 compared layers are the same, 24 may change"), the
saturation bench on the change's netlist (PASS, four starts and from X) and
the partial sign-off ran. That passed ``structure``, ``crossings``,
``frozen``, ``equiv``, ``rtl``, ``parasitics``, ``electrical`` and the
constraint checks, and failed ``slack``: func setup at the slow corner
-0.278 ns, 13 of 14,905 endpoints, 2.281 ns in all, worst
``u_core.u_host.u_crossing.cmd_addr[10]`` into
``u_core.u_host.u_regs.nco_freq_a[4]``. The failing path holds no spare; it
runs through the base's decode gates (``u_regs._1678_``, a ``nand2b_1``
driving 75 fF with a 0.71 ns slew, and ``u_regs._1701_``, an ``a221oi_1``
driving 78 fF with 1.57 ns), whose nets the patch reads through new wires to
spares up to 600 um away. The base met the same corner at +0.577 ns.

The first run of the four-band chip lost its sign-off to the machine's
memory (the kernel killed the sign-off process while two release runs of
1.4 and a second sign-off ran beside it), after its own checks of the
change had run against the partial sign-off folder. ``make signoff`` was
then run again in the same clone, which rebuilt nothing and ran the
sign-off and the checks anew.

The own checks of the change that ran on the four-band chip's change in its
first run, where they do not read sign-off's outputs, gave: final netlist
EQUIVALENT to the RTL (eqcheck), scan flush of all nine chains, no unknown
control output from X on the RTL and the final netlist, clock trunk PASS,
floorplan PASS, pinout PASS, trunk via stage PASS against its start, the GDS
XOR PASS (33 compared layers the same, 24 may change) with both bad cases
failing for their own reason, and the saturation bench PASS on the final
netlist (four starts and from X).

The patch
---------

The patch script compared 21,746 points of the four-band chip's new netlist
with its base: 21,720 equal, 5 changed (the data of ``response_data[0]``,
``response_data[1]``, ``refused_flag`` and ``bad_address_flag``, and the
enable of ``u_write_gate``), 4 new registers (``band_sat_a``, ``band_sat_b``,
``sat_a_flag``, ``sat_b_flag``), and 9 pad drivers that differ only in scan
mode, where the base's chains end (the new netlist has no chains), so
they are not patched. 4,384 equivalences were proved and 4,399 refuted by
SAT, none undecided. Revision bit 0 moved its read multiplexer load
(``u_regs._2344_/A2``) from the tielo's net onto ``g_bit[0].metal_high``.

.. list-table::
   :header-rows: 1

   * - Chip
     - Spares used, by group
     - Types
     - Connections, new nets
     - Longest new net, longest touched net
   * - ``lacewing``
     - 42: g01 6, g02 12, g07 8, g15 1, g20 9, g22 6
     - 4 ``dfrbp_1``, 12 ``inv_1``, 9 ``o21ai_1``, 7 ``nand2_1``, 4
       ``nor2_1``, 3 ``and2_1``, 2 ``or2_1``, 1 ``a21oi_1``
     - 131 (with the revision move), 43
     - ``eco_n0`` 701.5 um, ``net4222`` 1,200.2 um (a base net that gained a
       load far away)
   * - ``lacewing_125``
     - 38: g01 14, g09 9, g14 7, g20 3, g26 4, g31 1
     - 4 ``dfrbp_1``, 8 ``inv_1``, 9 ``nand2_1``, 7 ``nor2_1``, 5
       ``a21oi_1``, 3 ``and2_1``, 2 ``o21ai_1``
     - 120, 39
     - ``eco_n26`` 867.9 um, ``net3610`` 1,257.9 um

Lengths are the router's wire lengths after the change's detailed routing.
The four new flops keep the clock leaf that they had as spares (8 sinks
each), so the clock tree is unchanged, which sign-off's ``frozen`` item
``clock_tree`` holds. The patch reports (``build/DESIGN/metal/patch_report.txt``)
list the spares left in every group and type.

The speed grade's patch read the base net ``u_core.u_host._125_`` three
times, and every proved copy of that net already had six loads, so it
reached nine against the library's fanout limit of eight. The script then
only warned; it now stops there (``3e4d77c``). A spare buffer to split such
a net is what the script lacks, and the speed grade's change stays open
until it has one.

XOR by layer
------------

The four-band chip's change against its base (``make xor METAL=1`` in the
clean run's own checks). Columns: layer, layer/datatype, shapes in the base
and in the change, XOR polygons, XOR area in um2, texts in each and texts
unmatched. Nine of the 33 compared layers, and two of the 24 that may
change::

    Activ.drawing            1/0      5860669      5860669         0          0.000         0         0         0  same
    GatPoly.drawing          5/0      4670634      4670634         0          0.000         0         0         0  same
    Cont.drawing             6/0     19890953     19890953         0          0.000         0         0         0  same
    pSD.drawing             14/0      1147753      1147753         0          0.000         0         0         0  same
    NWell.drawing           31/0       882263       882263         0          0.000         0         0         0  same
    TopVia1.drawing        125/0       400038       400038         0          0.000         0         0         0  same
    TopMetal1.drawing      126/0        11123        11123         0          0.000         0         0         0  same
    TopVia2.drawing        133/0       205169       205169         0          0.000         0         0         0  same
    TopMetal2.drawing      134/0         2826         2826         0          0.000         0         0         0  same
    Metal2.drawing          10/0      4370332      4370569                                  0         0            not compared
    Via1.drawing            19/0      3643901      3643942                                  0         0            not compared
    gds_xor: PASS, 33 compared layers are the same, 24 may change (96 s)

The moved-cell case failed on Activ, GatPoly, Cont and pSD, and the removed
TopMetal1 strap on TopMetal1 alone.

Timing before and after
-----------------------

Worst slack by check, mode and corner, sign-off's, before (release 1.4
base, its plain run) and after (the change) on the four-band chip:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Base
     - Change
     - Worst path of the change
   * - func, slow, setup
     - +0.942 ns
     - +0.937 ns
     - ``u_core.u_host.u_regs.loop_ctrl[19]$_DFFE_PN0P_/Q to u_core.u_front.u_loop.integral_new[43]$_DFF_PN0_/D``
   * - func, slow, hold
     - +0.208 ns
     - +0.201 ns
     - ``adc_chan to u_core.u_front.u_capture.pad_chan_q$_DFF_PN0_/D``
   * - func, typ, setup
     - +3.235 ns
     - +3.235 ns
     - ``adc_data[1] to u_core.u_front.u_bands.product[7]$_DFF_PN0_/SCD``
   * - func, typ, hold
     - +0.194 ns
     - +0.193 ns
     - ``u_core.u_front.u_cic.integrator_q_old[2][12]$_DFF_PN0_/Q to u_core.u_front.u_cic.integrator_q_old[2][13]$_DFF_PN0_/SCD``
   * - func, fast, setup
     - +3.979 ns
     - +3.979 ns
     - ``adc_data[1] to u_core.u_front.u_bands.product[7]$_DFF_PN0_/SCD``
   * - func, fast, hold
     - +0.098 ns
     - +0.098 ns
     - ``u_core.u_xform.u_sequencer.stage_pipe[9][2]$_DFF_P_/Q to u_core.u_xform.u_sequencer.stage_valid[10]$_DFF_PN0_/SCD``
   * - shift, slow, setup
     - +5.428 ns
     - +4.726 ns
     - ``rst_n to u_core.u_host.u_regs.u_write_gate.u_cell/GATE``
   * - shift, slow, hold
     - +0.208 ns
     - +0.201 ns
     - ``adc_chan to u_core.u_front.u_capture.pad_chan_q$_DFF_PN0_/D``
   * - shift, typ, setup
     - +7.181 ns
     - +6.794 ns
     - ``rst_n to u_core.u_host.u_regs.u_write_gate.u_cell/GATE``
   * - shift, typ, hold
     - +0.194 ns
     - +0.193 ns
     - ``u_core.u_front.u_cic.integrator_q_old[2][12]$_DFF_PN0_/Q to u_core.u_front.u_cic.integrator_q_old[2][13]$_DFF_PN0_/SCD``
   * - shift, fast, setup
     - +8.179 ns
     - +7.973 ns
     - ``rst_n to u_core.u_host.u_regs.u_write_gate.u_cell/GATE``
   * - shift, fast, hold
     - +0.098 ns
     - +0.098 ns
     - ``u_core.u_xform.u_sequencer.stage_pipe[9][2]$_DFF_P_/Q to u_core.u_xform.u_sequencer.stage_valid[10]$_DFF_PN0_/SCD``

The speed grade's sign-off of the change passed its ``slack`` check (39 of
39 items) before it was stopped. The flow's own report (``make timing-final
DESIGN=lacewing_125``, with and without ``METAL=1``, on the clean clone's
builds) gives the change and its base within a picosecond:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, base and change
     - Hold, base and change
   * - func, slow
     - +0.110, +0.110 ns
     - +0.283, +0.282 ns
   * - func, fast
     - +2.067, +2.067 ns
     - +0.105, +0.104 ns
   * - shift, slow
     - +1.332, +1.332 ns
     - +0.283, +0.282 ns
   * - shift, fast
     - +5.200, +5.200 ns
     - +0.105, +0.104 ns

The flags' paths run from register to register in a whole period, and the
new nets, up to 868 um on size-1 spares, leave the worst paths where they
were. The flow's view of the speed grade's slow-corner setup reads 76 ps
below sign-off's (+0.186 ns at release 1.4).

Figures of 1.4 and 1.4.1
------------------------

Four-band chip, release 1.4 plain run against the change's run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.4.1
   * - power of the busy stretch (goal at most 52.0 mW)
     - 50.320 mW
     - 50.324 mW
   * - clock tree power
     - 7.838 mW
     - 7.841 mW
   * - IR drop at 1x, worst rail
     - 0.313%
     - 0.313% (VDD 0.313%, VSS 0.245%)
   * - setup, hold (worst over modes and corners)
     - +0.942, +0.098 ns
     - +0.937, +0.098 ns
   * - mutants all and control
     - 100%, 95%
     - 100%, 95%
   * - coverage, lines and branches
     - 98.4%, 98.3%
     - 98.4%, 98.2%
   * - cells added, removed, moved (sign-off ``frozen``)
     - not applicable
     - 1, 0, 0 (the figure reads one added cell while the items placement
       and base_layers report 0 changes and ``flow/metal_eco.tcl`` found the
       instance count unchanged; not looked into)


Slack-bounded patch (commit ``8959170``)
----------------------------------------

The patch script now reads the base's per-net setup slack
(``flow/net_slack.tcl``, func mode, slow corner, the base's own extraction)
and refuses a tapped net whose estimated added delay passes its budget or
whose loads pass eight (specification, section Metal-only changes). Run in
the work tree on a new machine: ``make base`` and ``make metal METAL=1`` for
the derivative and the speed grade, ``make timing-final`` on each base and
change, then ``signoff run signoff/DESIGN.toml --only logic,timing`` with
its own ``--out``. No clean clone, whole sign-off, own check or release
run was made on these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing5``
     - ``lacewing_125``
   * - patch: AND nodes, spares, cut rounds
     - 73, 39, 3
     - 90, 49, 4
   * - cuts refused
     - 2 by timing (``u_regs._0079_``, ``u_regs._0074_``)
     - 1 by fanout (``u_host._125_``), 4 by timing
   * - check of the patched base
     - 23,618 of 23,627 points equal, 9 in scan mode only
     - 21,737 of 21,746 points equal, 9 in scan mode only
   * - longest touched net (router)
     - 1,289.4 um
     - 1,653.7 um
   * - flow view, func slow setup, base and change
     - +0.381, +0.381 ns
     - +0.110, +0.110 ns
   * - flow view, func fast hold, base and change
     - +0.099, +0.083 ns
     - +0.105, +0.104 ns
   * - partial sign-off (logic, timing)
     - PARTIAL, 14 passed; setup +0.577 ns, hold +0.079 ns
     - PARTIAL, 14 passed; setup +0.186 ns, hold +0.101 ns

The speed grade's ``electrical`` check passed, so the fanout failure of the
earlier run is gone, and the derivative's setup equals its base's
(+0.577 ns at release 1.4).

What stays open
---------------

- The derivative's and the speed grade's changes pass the partial
  sign-off (logic, timing) at ``8959170`` but have had no whole sign-off,
  own checks or XOR in a clean clone.
- The four-band chip's change has its plain sign-off and record, but no ``--release`` run.
- No ``--release`` run of 1.4.1 for any chip.
- The four new flops of each change are on no scan chain.

