Flow hold against sign-off at the slow corner
=============================================

After the ECO the flow's timing reports read hold 65 ps lower than sign-off
at the slow corner, while the fast corner agreed within 10 ps. It was traced on
the release 1.0 database (80827e5, nothing rebuilt) with ``make timing-eco``
and ``signoff run signoff/lacewing.toml --only slack`` in a folder of its own.

Worst hold path, slow corner
----------------------------

Both name the same worst endpoint in func mode, the butterfly output
``scaled0[27]`` into ``B_DIN[27]`` of transform bank 0, and sign-off names it
in shift mode as well. Times in ns:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Sign-off
     - Flow before
     - Flow after
   * - ``adc_clk`` port, launch (early)
     - 0.218
     - 0.245
     - 0.245
   * - launch clock at ``scaled0[27]/CLK``
     - 2.965
     - 2.896
     - 3.011
   * - data at ``B_DIN[27]``
     - 3.324
     - 3.259
     - 3.375
   * - capture clock at bank 0 ``B_CLK``
     - 2.128
     - 2.137
     - 2.168
   * - clock reconvergence pessimism
     - -0.096
     - -0.099
     - -0.099
   * - library hold time
     - 0.914
     - 0.908
     - 0.908
   * - slack
     - +0.328
     - +0.263
     - +0.348

The launch clock crosses about 40 stages (the register tree, the transform's
engine gate and its gated tree), and the capture clock 13 stages of the SRAM
branch. Leaving out the port, the flow had the launch tree 96 ps early and the
capture tree 21 ps early. Most stages of the register tree were 4 to 11 ps
faster in the flow, at loads within 3% of sign-off's. The port itself differs
because the flow's SPEF holds the 41 bond-pad nets and sign-off's does not.
The pad is common to launch and capture, so that part cancels on the path.

The derates (0.95 and 1.05 from the board constraints), the uncertainty, the
reconvergence credit and the libraries are the same on both sides. Timed in a
scratch copy of the report session on sign-off's own SPEF, the flow's timer
read +0.328 ns at the slow corner and +0.115 ns at the fast one, within 1 ps
of sign-off's figures. The difference therefore lies in the parasitics alone.

Cause
-----

Sign-off extracts a database read from LEF and DEF, with the cut layers set to
the technology LEF's resistance (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
4 ohm, TopVia2 2.2 ohm). The flow's databases carry the estimate values of the
platform's ``setRC.tcl`` on their cut layers (2 ohm for Via1 to Via4), and the
extraction session sources that script once more, which leaves 0.002 ohm. The
router's extraction takes each via's resistance from the cut layers and the
metal resistance from the rules file. One clock net of the path shows it,
first in the flow's SPEF and then in sign-off's::

    clknet_3_0_0_clk_register, flow
    1 *90818:Y *44567:1 46.0577
    2 *44567:1 *90819:A 25.76

    clknet_3_0_0_clk_register, sign-off
    1 *184819:Y *565:8 40.1936
    2 *565:8 *565:17 40.4248
    3 *565:17 *565:19 20
    4 *565:19 *565:21 51.6208
    5 *565:21 *565:25 40
    6 *565:25 *184884:A 40

The net has 72 ohm against 232 ohm in all, and the 160 ohm between them are
eight cuts of 20 ohm. Over the 46,439 nets that both SPEF files hold, the
flow's resistance was 0.069 of sign-off's at the median. With the LEF's cut
values put in before the extraction, the same net reads 231.8 ohm and the
median ratio is 0.996. At the fast corner the worst path runs from
``stage_valid[1]`` to ``stage_valid[2]`` in the sequencer, with both clocks on
the same register branch, so the missing resistance largely cancelled there.

Fix
---

``flow/route_report.tcl`` now extracts routed stages itself. It reads the
database, puts the cut resistance of the technology LEF on the cut layers,
extracts and writes ``timing_<stage>_cuts.spef`` with its slow and fast copies
(1.12 and 0.88 times the capacitance), all before any Liberty is read, so that
the pad pins' capacitance stays out of the SPEF. It then reads the libraries,
the constraints and those copies. The script stops (FLW-0541) when the LEF
gives no cut resistance. It did so on a copy of the technology LEF with the
resistance lines removed.

``flow/extract.tcl`` was left as it was, because it is an input of the ECO
stage. The ECO reads its SPEF for the repair, so a change there would rebuild
the ECO and could move its buffers. The make rule still runs that extraction
into ``timing_<stage>.spef`` before each report, and the reports no longer read
it.

Figures
-------

Flow from ``make timing-eco``, sign-off from ``--only slack``, all at
80827e5 on the same database, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Flow before
     - Flow after
   * - hold func, slow
     - +0.328
     - +0.263
     - +0.348
   * - hold func, fast
     - +0.115
     - +0.125
     - +0.117
   * - hold shift, slow
     - +0.328
     - +0.263
     - +0.348
   * - setup func, slow
     - +0.467
     - +0.395
     - +0.454
   * - setup func, fast
     - +3.310
     - +3.246
     - +3.305
   * - recovery shift, slow (``rst_n`` to ``band[0].ring[2][12]``)
     - +3.066
     - +2.976
     - +2.934

``make timing-route`` on the database before the ECO moved from +0.263 to
+0.173 ns of hold at the slow corner and from +0.107 to +0.099 ns at the fast
one. ``make timing-cts`` reads the same as before, since it estimates its
wires.

Open
----

- The flow now reads slow-corner hold 20 ps above sign-off. The router's
  extraction gives more capacitance than sign-off's (535.5 against 523.8 pF
  over the nets that both hold, +7% at the median net, 9.10 against 8.40 fF
  on the ``scaled0[27]`` output). With the resistance now matched, this
  capacitance delays the launch tree and data by 24 ps and the capture side
  by 4 ps net of the hold time. Changing the extraction's coupling and context
  settings did not change the capacitance. It was not traced further.
- The same capacitance leaves the shift-mode recovery path from ``rst_n`` (a
  6.6 ns chain of 31 buffers and a mux, with no clock on it) 132 ps short of
  sign-off. Before the change it was 90 ps short, because the missing via
  resistance hid part of it.
- The ECO still repaired on the low via resistance. The section below
  closes this.
- The failing LEF for FLW-0541 was a scratch copy, not a case under
  ``tests/cases``. The LEF reading has since moved into
  ``flow/cut_resistance.tcl``, which keeps that code. The run table was not updated.
- Only the slack check of sign-off was run. No layout stage was run again.

ECO on the LEF's cut resistance
-------------------------------

The ECO's repair read the same low via resistance. ``flow/extract.tcl`` wrote
``5_2_route.spef`` after sourcing ``setRC.tcl``, and ``flow/eco.tcl`` sourced
it once more before the repair, whose own extraction then saw 0.002 ohm on a
Via1 cut. Every routed stage now sets the cut layers through one script,
``flow/cut_resistance.tcl``. It takes each cut layer's resistance from the
database's single-cut vias, which keep the technology LEF's ``RESISTANCE``
(Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). Cont keeps its 22 ohm,
which ``setRC.tcl`` never changes. The script must be sourced after
``setRC.tcl``:

- ``flow/extract.tcl`` sources it in place of ``setRC.tcl``, so the ECO's
  input SPEF and the timing reports' SPEF come from the same extraction.
- ``flow/eco.tcl`` sources it right after ``setRC.tcl``, so the repair's own
  extraction uses it in every round. The cut values are written into
  ``5_route.odb`` (read back as 20 ohm on Via1) and so reach the trunk via and
  final stages.
- ``flow/route_report.tcl`` no longer extracts by itself. It reads the corner
  copies of the SPEF that ``flow/extract.tcl`` writes.

The script stops with FLW-0541 when no single-cut via has a resistance, and
with FLW-0543 when two single-cut vias of one layer disagree. Both were seen
in a scratch session that zeroed or changed the vias' resistance. The trunk
via stage (``flow/trunk_vias.tcl``) reports no timing and needs no change. The
hand-off SPEF (``flow/views.tcl``) is extracted from LEF and DEF in OpenROAD,
where the cut layers already hold the LEF's values.

Routed stages against sign-off
------------------------------

``make timing-routed-table`` extracts each routed stage with
``flow/extract.tcl``, runs ``flow/route_report.tcl`` in func mode and sets the
worst slacks beside sign-off's figures from its ``report.json``. It stops when
that report is of another ``6_final.def`` than the build's. The table below is
of release 1.0.1 (the build's own databases, nothing rebuilt), in ns:

.. list-table:: Func mode, slow corner
   :header-rows: 1

   * - Stage
     - Flow setup
     - Sign-off setup
     - Difference
     - Flow hold
     - Sign-off hold
     - Difference
   * - ``5_2_route``
     - +0.966
     - +0.467
     - +0.499
     - +0.173
     - +0.328
     - -0.155
   * - ``5_route``
     - +0.454
     - +0.467
     - -0.013
     - +0.348
     - +0.328
     - +0.020
   * - ``5_5_trunk``
     - +0.454
     - +0.467
     - -0.013
     - +0.349
     - +0.328
     - +0.021
   * - ``6_final``
     - +0.454
     - +0.467
     - -0.013
     - +0.349
     - +0.328
     - +0.021

At the fast corner the three stages after the ECO read setup +3.305 and hold
+0.117 ns, against sign-off's +3.310 and +0.115 ns. Sign-off's typical corner
(hold +0.214 ns) has no counterpart in the flow. ``5_2_route`` is the layout
before the ECO's hold buffers and resized cells, so its distance from the
final layout's sign-off is expected and is no extraction error. The stages
after the ECO lie within 21 ps of sign-off and equal the figures of the
earlier fix above, so ``flow/extract.tcl`` now gives the same parasitics as
the report session's own extraction did.

ECO repair on the new extraction
--------------------------------

The ECO stage was run once on a copy of release 1.0.1's ``5_2_route.odb``
(``make eco`` with three threads, about 20 s). The result was reported with
``make timing-eco``, and with ``make timing-trunk`` after ``make trunk-vias``.
Figures in ns, from ``5_4_eco.log`` of each run and from the reports:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0.1
     - New extraction
   * - ECO before, setup slow and hold fast (read SPEF)
     - +0.933, +0.107
     - +0.966, +0.099
   * - repair's first extraction, setup and hold
     - +0.064, -0.083
     - -0.027, -0.148
   * - setup repair
     - none
     - 1 cell resized (``spi_miso``)
   * - hold repair
     - 1 endpoint, 90 buffers, 2 resized
     - 2 endpoints, 95 buffers, 1 resized
   * - round 1 kept, setup and hold
     - +0.060, +0.124
     - +0.306, +0.116
   * - round 2
     - no change
     - no change
   * - antenna diodes, fillers
     - 1, 18,205
     - 0, 18,201
   * - pins at or over limits
     - 109
     - 109
   * - report on ``5_route``, setup and hold, slow
     - +0.454, +0.348
     - +0.640, +0.348
   * - report on ``5_route``, setup and hold, fast
     - +3.305, +0.117
     - +3.388, +0.117

The worst hold endpoint before repair is the ``SCD`` pin of ``miso_reg`` in
both runs, 65 ps worse once the vias count. The repair added five more hold
buffers and ended with the same slow-corner hold in the fresh report. The
detailed routes and the trunk route ended with no violation, and the antenna
checks found none. ``5_5_trunk`` of the copy reads the same as its
``5_route``, within 1 ps.

Release 1.1
-----------

Release 1.1 was laid out anew, and its ECO repaired with the LEF's cut
resistance (``flow/cut_resistance.tcl`` in ``flow/extract.tcl`` and
``flow/eco.tcl``). ``make timing-routed-table`` was run on the layout of the
whole sign-off at commit ``c4c782d`` (the build's own databases, nothing
rebuilt), against that run's ``report.json``. It printed:

.. list-table:: Func mode, slow corner, release 1.1 (ns)
   :header-rows: 1

   * - Stage
     - Flow setup
     - Sign-off setup
     - Difference
     - Flow hold
     - Sign-off hold
     - Difference
   * - ``5_2_route``
     - +0.675
     - +0.570
     - +0.105
     - +0.262
     - +0.288
     - -0.026
   * - ``5_route``
     - +0.556
     - +0.570
     - -0.014
     - +0.307
     - +0.288
     - +0.019
   * - ``5_5_trunk``
     - +0.556
     - +0.570
     - -0.014
     - +0.307
     - +0.288
     - +0.019
   * - ``6_final``
     - +0.556
     - +0.570
     - -0.014
     - +0.307
     - +0.288
     - +0.019

.. list-table:: Func mode, fast corner, release 1.1 (ns)
   :header-rows: 1

   * - Stage
     - Flow setup
     - Sign-off setup
     - Difference
     - Flow hold
     - Sign-off hold
     - Difference
   * - ``5_2_route``
     - +3.737
     - +3.359
     - +0.378
     - +0.101
     - +0.109
     - -0.008
   * - ``5_route``
     - +3.354
     - +3.359
     - -0.005
     - +0.112
     - +0.109
     - +0.003
   * - ``5_5_trunk``
     - +3.354
     - +3.359
     - -0.005
     - +0.112
     - +0.109
     - +0.003
   * - ``6_final``
     - +3.354
     - +3.359
     - -0.005
     - +0.112
     - +0.109
     - +0.003

Every stage after the ECO lies within 19 ps of sign-off at the slow corner
(setup 14 ps low, hold 19 ps high) and within 5 ps at the fast corner. As
before, ``5_2_route`` is the layout before the ECO's hold buffers (132 of
them in 1.1, at 27 endpoints) and resized cells, so it is no measure of the
extraction. The ECO log gave, for the repair view: setup +0.240 ns and hold
+0.113 ns at the end of repair (``5_4_eco.log``).

Still open
----------

- The table above was regenerated on the release 1.1 layout; the first
  table is of 1.0.1, whose ECO repaired on the older extraction.
- The repair's working parasitics read setup at ``spi_miso`` 0.33 ns below
  the fresh report of the same database (+0.306 against +0.640), and the old
  run shows a like gap. The repair runs with the pad library loaded, where
  the extraction also writes each pad pin's capacitance. This was not traced.
- The 19 ps of slow-corner hold above sign-off, from the extraction's
  capacitance, remains. The repair's hold margin of 0.1 ns covers it.
- The bad inputs for FLW-0541 and FLW-0543 were scratch sessions, not cases
  under ``tests/cases``.
