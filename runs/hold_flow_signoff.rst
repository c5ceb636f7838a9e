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
- The ECO still repairs on the low via resistance. ``flow/extract.tcl`` and
  the repair loop's own extraction both run in sessions that have sourced
  ``setRC.tcl``. The
  LEF's cut values belong there too, but that rebuilds the ECO and needs a new
  sign-off run, and neither was done here.
- The failing LEF for FLW-0541 was a scratch copy, not a case under
  ``tests/cases``. The run table was not updated.
- Only the slack check of sign-off was run. No layout stage was run again.
