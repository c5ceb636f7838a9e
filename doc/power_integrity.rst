Power integrity
===============

The core runs from VDD and VSS at 1.2 V, fed by six supply pads per rail
spread over the four edges. Each supply pad joins the core ring of its own
net by a strap across the 30 um band between the pad cells and the core: a
VDD strap starts on the pad's TopMetal2 pin, a VSS strap on the pad's
TopMetal1 VSS bus, and each is cut into three or four pieces of at most 24 um
with 4 um slits. The ring is 9 um wide on TopMetal1 (west and east) and
TopMetal2 (north and south), with VDD outside. Inside it, 16 um stripes run
every 100 um, vertical on TopMetal1 and horizontal on TopMetal2, and every
stripe reaches the ring of its net at both ends. Two-cut via stacks take the
TopMetal1 stripes down to the 0.44 um Metal1 followpins of the rows. Over the
SRAMs, 6 um Metal5 straps every 30 um meet the macros' Metal4 supply pins and
rise to TopMetal1.

The specification's targets hold at 1.25 times the power of the peak
workload:

- static IR drop within 2% per rail;
- every supply wire and via under 60% of the technology LEF's DC current
  limit, a derating for 15 years of continuous use at junction temperatures
  up to 125 C;
- the ``adc_clk`` trunk from the pad to the first buffer level at least twice
  the default width, with its RMS current under the same derated limit.

Release 1.4.1 figures
---------------------

The three chips' changes of release 1.4.1, each from its clean ``make
signoff`` at ``a837008`` (``runs/release_1_4_1.rst``): power and IR drop
from sign-off's ``report.json``, the IR drop scaled by 1.25, and the EM
ratio and trunk figures from the own checks of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing``
     - ``lacewing5``
     - ``lacewing_125``
   * - power of the busy stretch, of it the clock tree
     - 50.327 mW, 7.843 mW
     - 53.794 mW, 9.731 mW
     - 62.474 mW, 8.433 mW
   * - IR drop at 1.25 times, VDD and VSS (2%)
     - 0.391%, 0.307%
     - 0.268%, 0.276%
     - 0.317%, 0.305%
   * - worst supply EM ratio at 1.25 times (below 1)
     - 0.528
     - 0.375
     - 0.375
   * - clock trunk: width ratio, cuts, RMS ratio, spacing ratio
     - 2.000, 2, 0.231, 2.714
     - 2.000, 2, 0.236, 1.679
     - 2.000, 2, 0.260, 1.286

The sections below keep the figures of release 1.1 and its breakdowns; they
were not made again for the later layouts.

Runs
----

Every figure below comes from the layout of release 1.1, laid out anew from
its RTL with the clock gates of the power recovery below. The whole sign-off
of that layout at commit ``c4c782d`` (``signoff run signoff/lacewing.toml
--record``, output in ``build/signoff/lacewing``) made them and wrote the
record that release 1.1 (commit ``3138bc7``) adds. ``make signoff`` at
``3138bc7`` rebuilt the same layout from an empty ``build/``, byte for byte
in its DEF and netlist, and its sign-off and the release run gave the same
figures (``runs/release_1_1.rst``). Power and IR come from its ``report.json``. The
supply EM and clock trunk figures come from the repository's scripts on that
run's current files, parasitics and DEF, as ``make checks-layout`` runs
them::

    python3 scripts/supply_em.py --ir-dir build/signoff/lacewing/ir \
        --def build/signoff/lacewing/layout/final.def --out build/supply_em
    python3 scripts/clock_trunk.py --def build/signoff/lacewing/layout/final.def \
        --spef build/signoff/lacewing/parasitics/typ_1p20V_25C.spef

The tables are generated from the report and the EM script's CSV by
``scripts/power_tables.py``, and the drop maps by ``scripts/ir_map.py``::

    python3 scripts/power_tables.py --report build/signoff/lacewing/report.json \
        --em build/supply_em/supply_em.csv --out doc/power_integrity_tables.rst
    python3 scripts/ir_map.py --voltages build/signoff/lacewing/ir/VDD.voltage.csv \
        --die 2380 3332 --out runs/ir_map_vdd.png
    python3 scripts/ir_map.py --voltages build/signoff/lacewing/ir/VSS.voltage.csv \
        --ground --die 2380 3332 --out runs/ir_map_vss.png

Peak workload
-------------

The peak workload is the testbench's ``workload`` run, which the sign-off
power check simulates on the final netlist. Both ADC channels carry noise,
both tracking loops are closed, all bands run, the host starts a transform in
every interval that has a free slot, and the band-0 stream is on. The power
check annotates every pin from that run, with ``adc_clk`` at 10 ns and
``spi_sck`` at 40 ns, at the typical corner (``typ_1p20V_25C``). Glitch power
is left out because the activity comes from a run without cell delays.

The power is the average over the run's busy stretch, which the locked
limits take from the run's figures ``workload_busy_from_ns`` and
``workload_busy_to_ns``: from 491,835 ns, the first interval in which every
unit is busy, to 2,292,080 ns, the end of the workload (1.80 ms of the run's
2.29 ms). The reset and the first three intervals, in which the transform is
not yet busy in every interval, are left out. Release 1.0 took the average
over the whole run. The average is scaled by 1.25, as the specification asks.

.. list-table::
   :header-rows: 1

   * - Window
     - Total power
     - Core (cells, clock tree and SRAMs)
     - Run
   * - whole run, 0 to 2,294,720 ns
     - 54.01 mW
     - 36.15 mW
     - release 1.0, ``runs/release_1_0.rst``
   * - busy stretch
     - 55.88 mW
     - 37.99 mW
     - release 1.0.1, ``runs/release_1_0_1.rst``
   * - busy stretch, the power goal at most 52.0 mW
     - 48.95 mW
     - 31.05 mW
     - release 1.1, this document

The groups are those of the power check: cells are its sequential and
combinational groups, the clock tree its clock group, the SRAMs its macro
group. Release 1.1 draws 6.93 mW less than release 1.0.1, all of it in the
core (18% of the core's 37.99 mW), with the pads unchanged at 17.90 mW. The
goal ``power_mw`` of at most 52.0 mW in ``signoff/lacewing.toml`` is that of
the specification's section Power grid, subsection Workload power. The SRAM figure rests on the kit's typical-corner Liberty and is an
estimate.

.. include:: power_integrity_tables.rst
   :start-after: .. power-start
   :end-before: .. limits-start

Power recovery
--------------

Release 1.0.1 drew 55.88 mW over the busy stretch, 37.99 mW of it in the
core. Its breakdown by unit, kind, clock subtree and pad (section
Breakdown of release 1.0.1 below, generated from that layout's sign-off power
run) shows where the core's power goes. Flops take 19.19 mW, and 14.90 mW of
that is their clock pins alone. The clock tree takes 8.48 mW more, 6.60 mW of
it in the part that no gate stops. Most of the transform engine's registers
never change over the busy stretch (its data path sees zeros in this
workload), and many registers of the host and the memory ports load only on
a strobe while their clock runs every cycle. So the measures gate clocks.
They are drawn from the 1.0.1 tables, each with the registers it covers, the
saving expected from their clock pin and tree share, and its risk. Every
measure taken went into the one layout of release 1.1.

.. list-table::
   :header-rows: 1

   * - Measure
     - Cause in the 1.0.1 table
     - Expected saving
     - Risk
   * - host registers on a write clock, the response word on a command clock
     - 341 flops (NCO, loop, band hold, target and scale, interrupt enables,
       response word), 1.46 mW, outputs toggling under 1% of cycles
     - 1.4 mW and their leaf buffers
     - the gate's enable is the command decode; an asynchronous reset held
       from power-up has no clock edge in simulation, so each gate also opens
       while its reset is asserted
   * - the averager on a gate of its own, open while an averaging issue is in
       its 15-cycle pipeline
     - 642 flops on the engine clock (duty 0.68), 1.89 mW, none toggling;
       the averaging pass is about a fifth of the engine's busy time
     - 1.5 mW
     - the enable must cover every issue up to the accumulator write; it is
       the issue and the issue's valid pipe, which the sequencer already has
   * - accumulator read registers loaded only in the cycle after their
       macro's access
     - 256 flops on the free clock, 1.10 mW; the macros are enabled in 6%
       (band 0) and 1.7% of cycles
     - 1.0 mW
     - exact only because a macro output moves at an access and nowhere
       else, as the kit's model and datasheet behaviour have it
   * - frame pair buffers on a pair clock, frame read registers as above
     - 256 flops, 0.91 mW
     - 0.85 mW
     - as above
   * - transform host read word on a return clock, window read register as
       above
     - 48 flops, 0.21 mW
     - 0.2 mW
     - as above
   * - sequencer index and stage pipes on the engine clock
     - 190 free-running flops, 0.79 mW; the engine is idle 32% of the time
     - 0.25 mW
     - the pipes hold while the engine is idle; every use is qualified by a
       valid bit that is clear by then
   * - SRAM read and write enables asserted only with the memory enable
     - the Liberty charges a read enable held high at a disabled port
     - 0.3 mW
     - taken back: with the enables qualified, the power check, which weighs
       the macros' state tables by independent pin probabilities, counted
       2.04 mW for the SRAMs instead of about 6.6 mW (a sign-off power run of
       the first 1.1 layout at commit ``7386f0d``), an undercount and not a
       saving

Candidates that were judged and not taken:

- Operand isolation of the butterfly, multiplier and averager. Almost none
  of their data pins toggle over the busy stretch, so isolation saves nothing
  here.
- Own gates for the butterfly (idle in the averaging pass) and the multiplier
  (idle in the window pass), about 0.3 and 0.2 mW. Their enables would span
  the engine's 11-stage pipeline, for little gain.
- The host crossing's command and read words (0.27 mW) and the schedule's
  registers (0.51 mW). The crossing's qualified scheme would then load
  through a gated clock, and the rest are counters and flags that change
  often.
- Clock tree structure and buffer sizes. The tree builder already clusters
  each gate's sinks below it, and a new gate takes its leaf buffers out of
  the always-on tree.
- Cells upsized by repair. Combinational logic is 3.6 mW in all, so a
  recovery pass could win little and would move timing.
- The pads (17.90 mW, 13.90 mW of it the ``out_clk`` pad into its 8 pF
  load) stay as the interface specifies.

Measured savings
~~~~~~~~~~~~~~~~

The table sets the registers, gates and logic of each measure side by side in
the sign-off power tables of the two layouts, generated by
``scripts/power_measures.py`` from ``power/instances.tsv`` of each run::

    python3 scripts/power_measures.py --before BEFORE/build/signoff/lacewing \
        --after build/signoff/lacewing --before-name "release 1.0.1" \
        --after-name "release 1.1" --out doc/power_measures.rst

The 1.0.1 run is a power check of that layout rebuilt at ``bb132fb`` in a
work tree of its own (``make eco finish``, then ``signoff run
signoff/lacewing.toml --only power``), which gave 55.884 mW as the release
did, and whose breakdown came out identical to the one below. The 1.1 run
is the release run at ``3138bc7``. The script stops when a run's instance
table does not add up to its reported power.

.. include:: power_measures.rst
   :start-line: 3

The gated registers keep only the clock pin power of the cycles in which
their gate is open. The clock tree saving is that of the leaf buffers that
moved below the new gates, which the tree builder clustered there. The new
layout has 174 more tree buffers (1,630), but each new gate's buffers run
only while it is open. The rest of the chip moved by 0.11 mW with the new
placement. The breakdown of release 1.1 is in section Breakdown of release
1.1 below. By kind, clock pins went from 14.90 to 9.60 mW and the clock tree
from 8.48 to 6.73 mW; sequential (4.30 and 4.35 mW), combinational (3.62
and 3.67 mW), SRAM (6.60 mW) and pad power (17.90 mW) are as before.

Derated limits
--------------

The limit of a wire is its DC figure times its width, and of a via array its
figure per cut times its cuts.

.. include:: power_integrity_tables.rst
   :start-after: .. limits-start
   :end-before: .. drop-start

Static IR drop
--------------

The IR check feeds each rail at its six bond pads, on TopMetal2, with ideal
supplies. The current reaches the ring through the pad cells' pins and the
straps, and the check leaves out the pads' own current. Static drop scales
with the current, so the figures at 1.25 times are the run's drop times 1.25.
The sign-off limit is 1.6% at the workload's power, which is the
specification's 2% at 1.25 times.

.. include:: power_integrity_tables.rst
   :start-after: .. drop-start
   :end-before: .. em-start

The maps show the worst drop in each 10 um square at 1.25 times the power,
from blue (none) to red (the rail's worst). The worst places lie in the
170 um channel between ``u_frame[0]`` and ``u_window`` and just above the
window, at about x = 1,660 to 1,750 um and y = 1,200 to 1,530 um (4.91 mV on
VDD at (1,751, 1,209) um and 4.79 mV on VSS at (1,664, 1,326) um, at 1.25
times). The new placement put the front end's CIC decimator, whose
integrators run every cycle, around this channel (the median of its cells at
(1,769, 1,448) um, against (1,755, 2,117) um in release 1.0.1), and the
channel's box now holds 291 flops against 136. In release 1.0.1 the worst
place was the gap between ``u_bank[0]`` and ``u_frame[0]`` (3.77 and
4.12 mV). So the drop rose although the power fell: the grid over the
channel is the same, and it carries more current there. The worst drop is a
fifth of the limit. Blank areas are the macros, whose internal grids are
not analysed.

.. image:: ../runs/ir_map_vdd.png
   :width: 240

.. image:: ../runs/ir_map_vss.png
   :width: 240

Supply electromigration
-----------------------

The script takes every segment of the IR check's current files, scales its
current by 1.25 and divides it by 60% of the LEF limit of its width or of the
cuts of its via array. A ratio below 1.000 passes. The method and its cases
are in the own sign-off checks document, section "Supply current density".
The tables give the worst ratio of each layer and via layer, of each
structure (pad connections, ring, stripes, SRAM straps, stacks and rails, and
the pins of cells, pads and SRAMs), and the ten worst places.

.. include:: power_integrity_tables.rst
   :start-after: .. em-start

The worst places are all inside cell pins on Metal1, where a narrow finger
of the pin (0.16 um to 0.27 um) carries the cell's own current and that of
its neighbours on the rail. In release 1.1 all ten lie in the CIC
decimator's area, the worst (0.534 of the derated limit) in a VSS pin finger
at (1,720, 1,524) um. Release 1.0.1's worst was 0.381,
at another cell's pin. The ratio rose with the local current, as the drop
did. The pad
straps carry at most a few milliamperes each against a limit of hundreds, so
their width comes from the pads' pins, not from the current.

Clock trunk
-----------

The trunk is the net from the ``adc_clk`` pad's core pin to the three
``sg13g2_buf_16`` of the first buffer level. It is routed with a rule of
twice the default width and spacing, and the ECO writes its wiring again with
that rule on every path, so that the router's tapers at the pad and buffer
pins are gone. The trunk via stage then draws each of its ten vias as one of
the kit's two-cut vias (``runs/trunk_vias.rst``), choosing each second cut
and landing so that the rule's spacing to every other net holds, and stops
when no choice keeps it (FLW-0536 and FLW-0537, shown failing on the crowded
case of ``make trunk-vias-case``). The current is the RMS current of the switched charge,

    I_rms = 1.25 x 2 C V sqrt(2 / (3 t T))

with the wire and pin capacitance C from the sign-off parasitics and
Liberty, V = 1.32 V (the fast corner), an edge t of 0.07 ns, shorter than the
fast corner's pad Liberty gives at this load, and T = 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - length, pad pin to the three buffers
     - 65.4 um (Metal2 7.6, Metal3 2.2, Metal4 8.1, Metal5 47.5)
   * - width against the default
     - 2.00 times on every layer, pin access included
   * - capacitance
     - 6.2 fF of wire and 51.1 fF of buffer pins
   * - RMS current at 1.25 times
     - 0.185 mA
   * - worst wire, current against the LEF limit
     - 0.231 (Metal2 to Metal5, 0.4 um)
   * - vias
     - 10, each with two cuts (Via1 3, Via2 2, Via3 3, Via4 2)
   * - worst via, current against the LEF limit
     - 0.231, 38% of the derated limit (0.462 with the single cuts of
       release 1.0)
   * - smallest spacing to another net, against the rule's
     - 1.170 um to VSS on Metal5 (rule 0.420 um), 2.79 times; Metal1
       1.355 um (rule 0.360 um), Metal4 3.175 um, none within 6 um on
       Metal2 and Metal3 (``scripts/clock_trunk.py``)
   * - the same, as the trunk via stage measures it with pin shapes
     - Metal1 1.085 um to a decap's VDD pin, Metal3 1.700 um and Metal4
       1.960 um to the pad's supply pins, Metal5 1.170 um, Metal2 over
       5 um (``5_5_trunk.log``)

Fast corner, for information
----------------------------

The same busy stretch at the fast corner (``fast_1p32V_m40C``, 1.32 V), with
the same IR analysis, comes from ``signoff run
signoff/lacewing_fast_power.toml --only power,ir``, run on the same layout
with its own output folder, and the EM ratio from the supply EM script on its current
files. The figures are of the release 1.1 layout, from a run on the build of
commit ``c4c782d``::

    signoff run signoff/lacewing_fast_power.toml --only power,ir \
        --out build/signoff/fast_power -j 2
    python3 scripts/supply_em.py --ir-dir build/signoff/fast_power/ir \
        --def build/lacewing/6_final.def --out build/supply_em_fast

No figure breaks a limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical corner (signed off)
     - Fast corner
   * - power of the busy stretch
     - 48.95 mW
     - 60.57 mW (pads 22.13, SRAMs 8.34, clock tree 8.32)
   * - IR drop at the workload, VDD / VSS
     - 0.327% / 0.319%
     - 0.334% / 0.326% of 1.32 V
   * - IR drop at 1.25 times, VDD / VSS
     - 0.409% / 0.399%
     - 0.418% / 0.407% (limit 2%)
   * - worst supply EM ratio at 1.25 times
     - 0.534 of the derated limit
     - 0.586 of the derated limit (a Metal1 cell pin)

The fast corner draws about a quarter more, mostly from the square of its
10% higher supply, and its drop in percent stays close to the typical one.

What the analysis leaves out
----------------------------

- The pad cells' own buses are seen only as their LEF pin shapes, and the
  pads' own current is left out, so these buses and the straps carry the
  core's current only.
- The SRAMs' internal grids are not analysed. Each macro is a load at its
  Metal4 pins.
- Power is at the typical corner, with typical-corner Liberty for cells,
  pads and SRAMs. Leakage at 125 C, which is higher than at the typical
  corner, is not included. The fast corner is given below as information.
- The power check weighs each SRAM's state-dependent tables by the
  probabilities of its pins taken one by one, as if they were independent.
  With the wrappers' enables as built this gives 6.60 mW; with the read and
  write enables qualified by the memory enable it gave 2.04 mW, an
  undercount (section Power recovery). The SRAM figure is an estimate either
  way.
- The current of a via array is the sum of the magnitudes of its
  connections, which errs high where current circulates through the array.
- Signal nets other than the clock trunk are not part of these checks.

Breakdown of release 1.0.1
--------------------------

Generated by ``scripts/power_breakdown.py`` from the sign-off power run of
the 1.0.1 layout (55.884 mW), with its clock pin run in OpenROAD
(``flow/clock_pin_power.tcl``).

.. include:: power_breakdown.rst
   :start-line: 5

Breakdown of release 1.1
------------------------

Generated by the same script from the release run of release 1.1
(48.955 mW).

.. include:: power_breakdown_1_1.rst
   :start-line: 5

The five-band derivative
------------------------

We give the derivative ``lacewing5`` the same grid, pad straps, SRAM straps
and trunk rule as the four-band chip, on its own 2,500 x 3,500 um die. Every
figure below comes from the whole sign-off of its release 1.3 layout, which
its clean build's ``make signoff`` ran with ``--record`` at commit
``6670afe`` (``runs/release_1_3.rst``), and from ``make checks-layout
DESIGN=lacewing5`` on that run. The drop maps come from ``scripts/ir_map.py`` on its
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` with ``--die 2500 3500``.
The derivative has no power goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing`` (release 1.1)
     - ``lacewing5``
   * - power of the busy stretch, typical corner
     - 48.955 mW
     - 49.789 mW
   * - cells, clock tree, SRAMs, pads
     - 17.72, 6.73, 6.60, 17.90 mW
     - 18.54, 6.46, 6.67, 18.11 mW
   * - static IR drop at 1.25 times, VDD and VSS
     - 0.41% and 0.40%
     - 0.28% and 0.24%
   * - worst supply EM ratio at 1.25 times, of the derated limit
     - 0.534, a cell pin in the channel between ``u_frame[0]`` and ``u_window``
     - 0.384, a cell pin on Metal1 at (631.3, 1976.6) um, in the front end's
       open area
   * - pad straps, worst EM ratio
     - 0.039
     - 0.035
   * - clock trunk: width, cuts, RMS current, closest net
     - 2.000, 2, 0.231 of the limit, 1.170 um on Metal5
     - 2.000, 2, 0.232 of the limit, 0.540 um on Metal4 (rule 0.420 um)

The hot spot of both rails now lies in the front end's open area west of
``u_frame[3]``, where the CIC decimator's 291 flops sit, and not in a channel
between macros. Its worst drop is at (816.1, 1973.7) um on VDD, beside
``u_core.u_front.u_cic``, and at (981.1, 1976.7) um on VSS at a clock
buffer of the register tree.

.. image:: ../runs/lacewing5_ir_map_vdd.png
   :width: 240

.. image:: ../runs/lacewing5_ir_map_vss.png
   :width: 240

Static drop of VDD and VSS at 1.25 times the busy stretch
(``runs/lacewing5_ir_map_vdd.png``, ``runs/lacewing5_ir_map_vss.png``).

The derivative draws 0.834 mW more than the four-band chip of release 1.1. By unit
(``doc/power_breakdown_lacewing5.rst`` against ``doc/power_breakdown_1_1.rst``,
both from ``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``lacewing`` (mW)
     - ``lacewing5`` (mW)
     - Change (mW)
   * - CIC decimator
     - 4.893
     - 5.152
     - +0.259
   * - pads and bond pads
     - 17.903
     - 18.110
     - +0.207
   * - frame buffers
     - 1.259
     - 1.399
     - +0.140
   * - band decimator
     - 1.765
     - 1.889
     - +0.124
   * - sequencer and schedule
     - 1.552
     - 1.649
     - +0.097
   * - banks
     - 4.670
     - 4.752
     - +0.082
   * - capture
     - 0.313
     - 0.379
     - +0.066
   * - host registers
     - 0.139
     - 0.174
     - +0.035
   * - accumulators
     - 0.987
     - 1.022
     - +0.035
   * - clock tree
     - 6.735
     - 6.464
     - -0.271
   * - all other units
     - 8.739
     - 8.799
     - +0.060
   * - total
     - 48.955
     - 49.789
     - +0.834

- Band 4 itself draws little: its frame buffer, its pair buffer and
  accumulator, its decimator stage, its registers and the wider interval
  counter make up most of the frame buffer, band decimator, schedule, host
  register and accumulator rows, about 0.44 mW.
- The CIC decimator (+0.26 mW) and the capture registers (+0.07 mW) have the
  same logic as before. We take their rise for the placement, which holds the
  front end in the open area beside the west pads, and did not split it
  further.
- The pads (+0.21 mW) drive the same loads. The rise is all in the stream
  data pads (3.917 to 4.125 mW), whose toggles follow the workload noise of
  the derivative's own bench seeds.
- The clock tree (-0.27 mW) is smaller. We read this as the front end's
  registers standing together, not checked branch by branch.

The breakdown of the derivative, generated by ``scripts/power_breakdown.py``
from its sign-off run of release 1.3 (49.789 mW):

.. include:: power_breakdown_lacewing5.rst
   :start-line: 5

The 125 MHz speed grade
-----------------------

The speed grade ``lacewing_125`` has the four-band chip's grid, pad straps,
SRAM straps and trunk rule on its own 2,390 x 3,346 um die. Every figure below
comes from its whole sign-off at 8 ns (``signoff run signoff/lacewing_125.toml
--record``, output in ``build/signoff/lacewing_125``), whose power is the
busy stretch of the workload run at 125 MHz, and from ``make checks-layout
DESIGN=lacewing_125`` on that run, which scales it by 1.25 as for the other
chips and computes the trunk's RMS current at 125 MHz. The drop maps come
from ``scripts/ir_map.py`` with ``--die 2390 3346``. The speed grade has no
power goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing`` (release 1.3)
     - ``lacewing_125``
   * - power of the busy stretch, typical corner
     - 48.895 mW
     - 61.152 mW
   * - clock tree, SRAMs, pads
     - 6.73, 6.60, 17.91 mW
     - 7.71, 8.25, 22.37 mW
   * - static IR drop at 1.25 times, VDD and VSS
     - 0.41% at worst
     - 0.30% and 0.35%
   * - worst supply EM ratio at 1.25 times, of the derated limit
     - 0.528
     - 0.411, cell pins on Metal1 at (1520.1, 2400.9) um, in the front end's
       open area below ``u_accum[3]``
   * - pad straps, worst EM ratio
     - 0.039
     - 0.041
   * - clock trunk: width, cuts, RMS current, closest net
     - 2.000, 2, 0.231 of the limit at 100 MHz, spacing 2.786 times the rule
     - 2.000, 2, 0.259 of the limit at 125 MHz (0.208 mA), spacing 1.286
       times the rule

The worst drop of VDD lies at (1412.2, 2404.6) um beside the CIC decimator
(``u_core.u_front.u_cic``) and that of VSS at (1077.7, 1341.7) um at a hold
buffer, both in open core and not in a channel between macros. Sign-off
reads 0.238% and 0.277% at the busy stretch's own power, against its limit
of 1.6%.

.. image:: ../runs/lacewing_125_ir_map_vdd.png
   :width: 240

.. image:: ../runs/lacewing_125_ir_map_vss.png
   :width: 240

Static drop of VDD and VSS at 1.25 times the busy stretch at 125 MHz
(``runs/lacewing_125_ir_map_vdd.png``, ``runs/lacewing_125_ir_map_vss.png``).

The speed grade draws 12.197 mW more than the four-band chip's 48.955 mW of
release 1.1, 24.9%, close to the 25% of its clock. Leakage stays. By unit
(``doc/power_breakdown_lacewing_125.rst`` against
``doc/power_breakdown_1_1.rst``, both from ``scripts/power_breakdown.py``),
the units that draw most of the increase are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``lacewing`` 1.1 (mW)
     - ``lacewing_125`` (mW)
     - Change (mW)
   * - pads and bond pads
     - 17.903
     - 22.365
     - +4.462
   * - CIC decimator
     - 4.893
     - 6.399
     - +1.506
   * - banks
     - 4.670
     - 5.925
     - +1.255
   * - clock tree
     - 6.735
     - 7.712
     - +0.977
   * - band decimator
     - 1.765
     - 2.286
     - +0.521
   * - butterfly
     - 1.735
     - 2.178
     - +0.443
   * - oscillator (NCO)
     - 1.406
     - 1.830
     - +0.424
   * - multiplier
     - 1.481
     - 1.870
     - +0.389
   * - sequencer and schedule
     - 1.552
     - 1.926
     - +0.374
   * - mixer
     - 1.181
     - 1.539
     - +0.358
   * - frame buffers
     - 1.259
     - 1.587
     - +0.328
   * - every other unit
     - 4.375
     - 5.535
     - +1.160

The stream pads and the front end switch on every cycle, so they follow the
clock. The clock tree grows by 14.5%, less than the clock. We did not split
that part further.

