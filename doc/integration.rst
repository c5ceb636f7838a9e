=================
Integration notes
=================

Lacewing-PNA is a wire-bonded chip with 68 pads, built in IHP SG13G2. It
takes a dual ADC's interleaved 12-bit bus and the ADC's 100 MHz data clock on
the west edge, streams band-0 phase samples with a forwarded clock on the east
edge, and talks to its host over SPI on the north edge. The part is meant for
sealed modules that run continuously for 15 years at junction temperatures up
to 125 C, which is why every supply wire was sized against a derated current
limit.

These notes describe release 1.3, which holds three chips built from one
RTL: the four-band chip ``lacewing``, the five-band derivative ``lacewing5``
for users who need the lowest bins (section The five-band derivative), and
the speed grade ``lacewing_125``, the four-band chip at 125 MHz for the
ADC's 62.5 MS/s grade (section The 125 MHz speed grade). Unless a section
says otherwise, the figures are the four-band chip's, whose die is
2,380 x 3,332 um. In release 1.3 the ECO stage repairs on the same
extraction as sign-off, and ``adc_data[8]`` into chain 8's scan input keeps
only a bound in func mode, so both 100 MHz chips were laid out again. Their
die, pad ring, pinout, macro places and port timing requirements are those
of release 1.2.

Pinout
======

The interface description lists every port with its pad cell, edge and
timing, and the specification's section Pad ring gives the slot of every pad.
The Lacewing-PNA pinout gives the centre of every bond pad, generated from the
final DEF. Each bond pad is 70 x 70 um on TopMetal2, centred on its pad cell
and 105 um inside the die edge. The closest bond pads are on the east edge,
89.0 um apart centre to centre. Every signal pad works at IOVDD levels.

Supplies and power-up
=====================

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Nominal
     - Range timed
   * - VDD, core
     - 6
     - 1.2 V
     - 1.08 V to 1.32 V
   * - VSS, core ground
     - 6
     -
     -
   * - IOVDD, pad drivers
     - 7
     - 3.3 V
     - 3.0 V to 3.6 V
   * - IOVSS, pad ground
     - 8
     -
     -

Timing was analysed at 1.08 V and 125 C (slow), 1.20 V and 25 C (typical)
and 1.32 V and -40 C (fast). Every supply pad must be bonded. The core grid is
fed only at the six VDD and six VSS pads, and its drop and current figures
assume all of them. The sign-off power analysis of release 1.3 gives
48.90 mW over the busy stretch of the peak workload at the typical corner
(55.88 mW in release 1.0.1), of which 17.91 mW is in the pad cells and
30.99 mW in the core: its cells 17.66 mW, its clock tree 6.73 mW and the
SRAMs 6.60 mW. At the fast corner the same stretch draws about a quarter
more (the power integrity notes, section Fast corner, on release 1.1). The
core's supply should be sized for at least 1.25 times the typical figure,
61.1 mW, as the grid was. The speed grade draws 61.15 mW at 125 MHz, 38.79 mW
of it in the core, and needs 76.4 mW at 1.25 times. Each
supply pad joins its own core ring by a strap of its own. The power integrity notes give the grid, its drop and its
currents. The stream outputs switch 19 pads of 30 mA drive into up to 8 pF
each at 100 MHz, all on the east edge, so IOVDD and IOVSS need their
decoupling close to that edge.

No order between VDD and IOVDD is specified. ``rst_n`` must be held low until
both supplies and ``adc_clk`` are stable. ``scan_mode`` and ``scan_en`` must
be tied low on the board, since the pads have no pull resistors.

Resets
======

The chip has two reset domains. ``rst_n`` resets both, asynchronously. The
host can reset the core domain alone with CONTROL.CORE_RESET, and
``spi_cs_n`` high resets the SPI frame logic alone. The RTL module
``core_reset`` carries out the core sequence.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing
     - At the ports during the reset
     - Memories afterwards
   * - ``rst_n`` low
     - asserts at once. The core domain leaves reset on the third
       ``adc_clk`` edge after ``rst_n`` rises, the SPI side at once.
     - ``out_data``, ``out_valid``, ``out_chan``, ``irq`` and ``spi_miso``
       low, ADC words dropped, no frame decoded
     - undefined, so the host loads the window and every band's corrections
       again before it starts an average
   * - CONTROL.CORE_RESET = 1
     - ``mem_quiesce`` rises on the first ``adc_clk`` edge that sees the bit,
       and the core reset asserts four edges later. It is released on the
       first edge that sees the bit clear.
     - stream outputs and ``irq`` low, ADC words dropped, no transform. ID,
       CONTROL and STATUS work, and every other access is refused.
     - kept, because every macro enable is low before the reset asserts.
       Sums and frame buffers are as the interrupted work left them, and a
       host write that was dropped when the core went down may or may not
       have reached its memory.
   * - ``spi_cs_n`` high
     - asserts and releases at once
     - ``spi_miso`` low, the frame ends
     - not touched

``out_clk`` keeps running in every reset, since it is ``adc_clk`` passed
through to its pad. After either core reset the front end accepts words from
the first channel-A word, the interval counter starts from 0, and each band
skips its scheduled transforms until it holds 1,024 live pairs. The board must
keep these rules:

- ``spi_cs_n`` is high while ``rst_n`` rises, and falls no earlier than 20 ns
  after it.
- ``spi_cs_n`` falls at least half an ``spi_sck`` period before the first
  rising edge of a frame.

An event-driven simulation of the chip should start with ``rst_n`` high and
``spi_cs_n`` low, drop ``rst_n`` after time 0 and then raise ``spi_cs_n``,
because the SPI registers are reset only by the falling edge of their reset.
In a two-state simulation with random start values, registers on gated
clocks are reset only by a falling edge of ``core_rst_n``, so the testbench
releases the first pad reset with ``adc_clk`` running, lets the core leave
reset (three edges) and asserts ``rst_n`` again.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Notes
   * - ``adc_clk``
     - west, input
     - 100 MHz
     - the ADC's data clock, timed at a 50% duty cycle. Its jitter must fit
       within the 300 ps of setup uncertainty.
   * - ``spi_sck``
     - north, input
     - at most 25 MHz
     - asynchronous to ``adc_clk``, low between frames
   * - ``out_clk``
     - east, output
     - 100 MHz
     - ``adc_clk`` forwarded through the core to a 30 mA pad

The board captures the stream on ``out_clk``, so the chip's insertion delay
cancels for the stream. A board that times the stream against the ADC's own
clock instead must allow for that delay. In sign-off's func timing the
``out_clk`` edge at the pin follows the ``adc_clk`` edge by 5.0 ns to 5.6 ns at
the slow corner, 3.1 ns to 3.5 ns at the typical corner and 2.2 ns to 2.4 ns at
the fast corner, into 8 pF and with the constraints' board driver on
``adc_clk``.

Board timing
============

The interface description gives the timing at every pin, and the constraints
hold the same numbers. The constraints drive every input from
``sg13g2_buf_4`` and load every output with 8 pF, which includes the trace
and the receiver. The output pads' own capacitance limit (0.7 pF to 2.63 pF)
lies below that load, although their delay tables reach 30 pF, and the
sign-off configuration lists their outside pins with that reason.

The slacks below are the worst of each group in the func timing of the
four-band chip's whole sign-off run of release 1.3, the record run
(``signoff run signoff/lacewing.toml --record``, ``runs/release_1_3.rst``),
with 5% on-chip variation. Setup includes recovery and hold includes removal.

.. list-table::
   :header-rows: 1

   * - Ports
     - At the pins
     - Setup slack, slow
     - Hold slack, slow
     - Setup slack, fast
     - Hold slack, fast
   * - ``adc_data[11:0]``, ``adc_chan``
     - valid 1.0 ns to 4.5 ns after the rising ``adc_clk`` edge
     - 1.830
     - 0.249
     - 3.964
     - 0.526
   * - ``out_data[15:0]``, ``out_valid``, ``out_chan``
     - output delay 0 ns to 4.0 ns against ``out_clk``, 8 pF
     - 1.138
     - 1.270
     - 3.745
     - 0.297
   * - ``spi_mosi``, ``spi_cs_n``
     - driven 0 ns to 8 ns after the falling ``spi_sck`` edge
     - 9.531
     - 1.583
     - 10.902
     - 0.509
   * - ``spi_miso``
     - output delay 0 ns to 8 ns against the rising ``spi_sck`` edge, 8 pF
     - 4.399
     - 26.227
     - 8.547
     - 22.432
   * - ``rst_n``
     - delay bounded at 10 ns, no hold
     - 6.504
     -
     - 8.600
     -
   * - ``irq``
     - delay bounded at 10 ns, no hold, 8 pF
     - 4.584
     -
     - 7.745
     -

The ADC bus's worst setup is the capture registers' (``u_capture.pad_data``).
``adc_data[8]`` also feeds the scan input of chain 8's first flop, which
``scan_en`` deselects in func mode. The constraints bound that path at one
period and keep no hold check on it (3.979 ns of slack to the bound at the
slow corner), and the timing models leave it out. In release 1.2 it was
timed against ``spi_sck`` and carried 5 ns of hold buffers.

All slacks are in ns, read from the sign-off timing tables of each corner
(``timing/func/CORNER/sta.tsv``) as the worst of each group, recovery and
removal included. At 8 pF the stream changes no earlier than 0.297 ns after
an ``out_clk`` edge at the fast corner.

Scan and test
=============

A tester sets ``scan_mode`` high to select the chains and ``scan_en`` high to
shift, at up to 25 MHz on both clocks. Chain k (0 to 8) enters on
``adc_data[k]`` and leaves on ``out_data[k]``. Chains 0 to 7 shift on
``adc_clk`` and chain 8 on ``spi_sck``, and each one is timed on its own
clock. A capture is a clock pulse with ``scan_en`` low and ``scan_mode``
still high. In scan mode ``rst_n`` drives every asynchronous reset directly,
and ``spi_cs_n`` and CORE_RESET reset nothing, so ``rst_n`` stays high while a
pattern is shifted or captured. The chain lengths come from the stitching step
of each build (781 or 782 flops on chains 0 to 7 and 143 on chain 8 in release 1.1; 780 or 781 in the
first placed netlist). The shift mode constraints (``lacewing_shift.sdc``)
time the chains at 40 ns. The project delivers the chains and their flush
simulation, but no test patterns. The SRAMs' built-in test ports are tied off
in their wrappers, so the memories have no test of their own.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final database
(``build/lacewing/6_final.odb``) and its DEF, and runs the flow first when
they are missing or older than their sources. ``make check-views`` checks
them. Another output folder, relative or absolute, is chosen on the command
line, for example
``make views VIEWS_BUILD=build/views_v FINISH_BUILD=build/finish_v``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``lacewing.gds``
     - a copy of ``6_final.gds``: the routed chip merged with the cell, pad
       and SRAM layouts, the bond pads, the seal ring and the fill
   * - abstract
     - ``lacewing.lef``
     - the router's abstract of the final database: the die outline, one
       pin on TopMetal2 for each bond pad, and blockages over the die on
       every metal layer
   * - netlists
     - ``lacewing.v``, ``lacewing.pg.v``
     - the router's Verilog of the final database, without and with supply
       pins, with pads, scan chains, clock tree and decap cells, without
       bond pads, corners, filler and fill cells
   * - parasitics
     - ``lacewing_nom.spef``, ``lacewing_max.spef``, ``lacewing_min.spef``
     - one extraction by OpenROAD on the final DEF with the platform's
       rules. The platform has one set of extraction rules, so the max and
       min files are the same extraction with the capacitance unit scaled by
       1.12 and 0.88, which is how sign-off makes its slow and fast
       parasitics.
   * - timing models
     - ``lacewing_slow.lib``, ``lacewing_typ.lib``, ``lacewing_fast.lib``
     - the router's timing model of func mode, one session per corner with
       only that corner's libraries, reading the max, nom and min
       parasitics. The board drivers are left out of the constraints, so
       that the driver does not count into every arc. The writer gives
       every supply the core voltage and ignores ``set_voltage``, so the
       same session then sets the IOVDD ``voltage_map`` to that of the
       corner's pad library.
   * - constraints
     - ``lacewing_func.sdc``, ``lacewing_shift.sdc``
     - each mode's file with the host and board files that it sources
       written in place

The parasitics are not the router's own. Its extraction puts 1.62 pF on each
of the 41 bond pad nets and about 2% more capacitance on the other nets than
sign-off's, and the timing models took the bond pad net into their input pin
capacitance (1.864 pF against the pad pin's 0.244 pF). In a board that moved
port slacks by up to 2.7 ns against sign-off at the slow corner. The bond pad
nets now carry no parasitics, as in sign-off, so their few tens of fF are
missing from every view.

Using the timing models
-----------------------

- The models' setup and hold values hold the 5% on-chip variation, but their
  delay arcs (clock to output, ``adc_clk`` to ``out_clk`` and the clock tree
  paths) do not. Apply the derate to the model's instance, as in
  ``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay
  1.05``. Without it the outputs come out up to 0.65 ns optimistic at the
  slow corner, in setup and in hold.
- ``out_clk`` is a clock output of the model, with an arc from ``adc_clk``,
  so the stream can be constrained against it as in ``lacewing_func.sdc``.
- The models cover func mode only. The bounded delays of ``rst_n`` and
  ``irq`` are exceptions, which the models leave out, so those two ports are
  not timed by them.
- Each model's ``voltage_map`` gives VDD the core voltage of its corner and
  IOVDD the I/O supply at which the pad libraries of that corner were
  characterized (3.0 V slow, 3.3 V typical, 3.6 V fast).

The derate is left to the integrator because the router's model writer does
not put it into the arcs. The slow model was written twice on the release
1.0 database, once with the func constraints and once with their four
``set_timing_derate`` lines removed, and every table of the two files was
compared. The derate changed all 75 setup and hold tables (the first entry of the
rising setup of ``adc_data[0]`` went from 1.657 ns to 2.000 ns) and none of
the 180 delay and transition tables, late or early. At the smallest slew and
load ``out_data[0]`` rises 7.467 ns (early) and 7.506 ns (late) after
``adc_clk`` in both files. The derate given with ``-data -clock``, on the
library cells or on every instance left the arcs unchanged too. OpenROAD's
own ``write_timing_model``, run on the final DEF, took the derate into
neither the checks nor the arcs.

Checks of the views
-------------------

``make check-views`` compares the views with the final DEF and with a
sign-off run that read the same DEF (``VIEWS_SIGNOFF``, by default the whole
sign-off run in ``build/signoff/lacewing``). It fails when the sign-off run
read another DEF. The timing models are checked in a board: a top level that
holds the model, with the func port constraints, the constraints' drivers and
loads, and the 5% derate above, is timed with OpenSTA, and the worst setup and
hold slack of every clocked port is compared with the same port's worst slack
in the netlist view timed flat at that corner (the kit's libraries, the view's
parasitics and func constraints). That flat reference must first repeat, within
5 ps, every port path that sign-off's timing facts list at the corner. Since
release 1.4.1 (commit ``a1670b9``) the reference is the flat timing rather
than sign-off's facts alone: those list one path per endpoint, so a port whose
worst path ends at a register whose own worst path starts elsewhere was held to
a better path than its worst. That made the derivative's slow model fail at
release 1.4 on ``spi_mosi`` hold (19.243 ns in the model against sign-off's
listed 19.436 ns into ``u_spi.receive[0]``), while the port's worst path, into
``u_spi.core_reset_bit``, reads 19.217 ns flat. Each model's ``voltage_map`` must give VDD the nominal voltage of the
kit's core cell library of its corner, and VSS, IOVDD and IOVSS the values of
the kit's pad library of that corner, within 5 mV. A missing, unknown,
repeated or unread entry fails as well.

``make signoff`` runs ``make views`` and ``make check-views`` against its own
whole sign-off run. The figures below are from ``make signoff`` of release
1.1 (commit ``3138bc7``) in a clean clone, against its whole sign-off run.
Every check passed. Release 1.0.1's views passed the same checks in its own
``make signoff`` (``runs/release_1_0_1.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Rule
     - Result
   * - constraints
     - the netlist view
     - each mode's file reads with no warning
     - no warning in either mode, with clocks ``adc_clk``, ``out_clk`` and
       ``spi_sck`` in func and the first two in shift
   * - abstract
     - DEF pins and die
     - same size, pin names, direction, use, layer and shapes within 0.001 um
     - 2,380 x 3,332 um, 45 pins, 68 shapes, none differ
   * - netlists
     - DEF components and pins
     - same instances and masters, physical-only cells aside, same ports
     - 165,632 instances, with the 19,198 physical-only components aside,
       none differ. 41 ports, or 45 with supplies. Every instance of
       ``lacewing.pg.v`` connects a supply net.
   * - timing model supplies
     - the kit's core cell and pad libraries of each corner
     - VDD, VSS, IOVDD and IOVSS within 5 mV
     - VDD 1.08 V, 1.20 V and 1.32 V, IOVDD 3.00 V, 3.30 V and 3.60 V,
       grounds 0 V
   * - parasitics
     - sign-off's slow, typical and fast SPEF
     - same nets, total capacitance of each within 1% or 0.1 fF
     - 47,131 nets with 510.204 pF, 455.539 pF and 400.874 pF in all, the
       same as sign-off's, and no net differs
   * - timing models
     - sign-off's func slack at the same corner (at release 1.1; the flat
       reference since ``a1670b9``)
     - 68 port slacks in setup and hold, each within 0.1 ns
     - worst differences +0.027 ns (slow, ``adc_data[5]`` hold), +0.017 ns
       (typical, ``adc_data[4]`` hold), +0.011 ns (fast, ``adc_data[4]``
       hold)

The models differ from those of release 1.0 only in the IOVDD
``voltage_map``, which read 1.08 V, 1.20 V and 1.32 V there and fails the
supply check at every corner.

Each check was seen to fail on a bad input: a constraint file naming a
missing port, an abstract with one pin moved by 1 um, a netlist without one
decap cell, a max SPEF with its capacitance unit set back to 1 PF (38,454
nets outside), a slow model with one setup table raised by 1 ns
(``adc_data[0]``), a slow model whose IOVDD reads the core voltage (the
case in Own sign-off checks, section Hand-off views), and a sign-off
timing run of an earlier routed layout (another DEF, with 50 nets and the
setup and hold of ``adc_data[5]`` outside). The flat reference was seen to
fail on the derivative's change when timed with the fast corner's parasitics at
the slow corner (251 of 263 sign-off port paths not repeated, 43 model slacks
outside), and the model check when the typical model stood for the slow one
(67 outside). The router's own models failed the timing check before the
parasitics were changed (57 of 68 slacks outside at the slow corner), and so
did the present models without the derate (38 outside, all of them outputs).

These were not checked:

- the GDS against the database, beyond sign-off's DRC and LVS, which both
  passed on it
- the SPEF's resistances and coupling capacitances, since only the total
  capacitance of each net is compared
- the models away from the constraints' drivers and 8 pF loads
- the unclocked ports ``rst_n`` and ``irq``, and shift mode, which has no
  model

The five-band derivative
========================

``lacewing5`` is the four-band chip with NUM_BANDS = 5: a fifth band, 16
times slower than band 3, whose bins lie 0.047 Hz apart. Its pins, pad cells,
pad order and edges, port timing, resets, clocks, scan chains, SPI frames and
register map are the four-band chip's, and band 4 takes address space that
the four-band chip leaves unmapped (section Band count of the interface).
Its ID register reads 0x4C57_0105. Software that reads bits 7:0 of ID can
serve both chips.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing``
     - ``lacewing5``
   * - die
     - 2,380 x 3,332 um
     - 2,510 x 3,514 um (2,500 x 3,500 um before release 1.4)
   * - SRAM macros
     - 11
     - 13
   * - bond pad centres
     - Lacewing-PNA pinout
     - Lacewing-PNA lacewing5 pinout (``doc/pinout_lacewing5.rst``)
   * - closest bond pads, east edge
     - 89.0 um
     - 95.0 um
   * - power of the busy stretch, typical corner, release 1.4
     - 50.32 mW, 17.90 mW of it in the pads
     - 53.79 mW, 18.10 mW of it in the pads
   * - supply to size for, 1.25 times the busy stretch
     - 62.9 mW
     - 67.2 mW

The bond pads keep their order and edges, but the larger die moves every
centre, so the derivative needs a bond diagram of its own. The power comes
from each chip's whole sign-off of release 1.4 (``runs/release_1_4.rst``),
and the derivative's IR drop,
supply EM and clock trunk figures are in the power integrity notes, section
The five-band derivative.

``make views DESIGN=lacewing5`` writes the derivative's views into
``build/lacewing5/views/``, named after its top: ``lacewing5.gds``,
``lacewing5.lef``, ``lacewing5.v``, ``lacewing5.pg.v``,
``lacewing5_nom.spef``, ``lacewing5_max.spef``, ``lacewing5_min.spef``,
``lacewing5_slow.lib``, ``lacewing5_typ.lib``, ``lacewing5_fast.lib``,
``lacewing5_func.sdc`` and ``lacewing5_shift.sdc``. They are made as the
four-band chip's, with the same derate caveat. ``make check-views
DESIGN=lacewing5`` passed every check on the views of the record run's
layout: 181,099 instances and 41 ports in both netlists, 68 pin shapes in
the abstract, the parasitics of all 48,738 nets within 0.1 fF of sign-off's,
and the 68 port slacks of each corner's model in its board within 0.03 ns of
sign-off's.

The 125 MHz speed grade
=======================

``lacewing_125`` is the four-band chip with ``adc_clk`` at 125 MHz. Its
pins, pad cells, pad order and edges, resets, scan chains, SPI frames,
register map and ID are the four-band chip's, so software cannot tell the
two apart by ID. The interface description, section Speed grade, lists what
changes at the pins: the ADC word is stable for 4.5 ns instead of 6.5 ns, the
stream leaves the board 4.0 ns of an 8.0 ns period, and every time counted in
cycles is 20% shorter. SPI is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lacewing``
     - ``lacewing_125``
   * - die
     - 2,380 x 3,332 um
     - 2,390 x 3,346 um
   * - bond pad centres
     - Lacewing-PNA pinout
     - Lacewing-PNA lacewing_125 pinout (``doc/pinout_lacewing_125.rst``)
   * - ``adc_clk`` insertion to the capture registers, slow and fast corner
     - 3.23 ns and 1.40 ns
     - 2.65 ns and 1.11 ns
   * - ``out_clk`` pad input after the ``adc_clk`` port, slow and fast
     - 1.91 ns and 0.79 ns
     - 1.23 ns and 0.51 ns

The die is 10 um wider and 14 um taller than the four-band chip's, so every
bond pad centre moves and the speed grade needs a bond diagram of its own.
The insertion delays come from ``make clock-groups`` on each chip's final
layout of release 1.3. Power, IR drop, supply EM and the
clock trunk at 125 MHz are in the power integrity notes, section The 125 MHz
speed grade.

``make views DESIGN=lacewing_125`` writes the speed grade's views into
``build/lacewing_125/views/``. They are named after the top, ``lacewing``,
like the four-band chip's (``lacewing.gds``, ``lacewing.lef``,
``lacewing_slow.lib`` and so on), and the SDC files have the 8 ns period
written in. Keep the two sets apart by their folder.

Spare cells and the revision field
==================================

From release 1.4 each chip carries spare cells and a metal revision field in
its base layers, so that a late change of function can be made in the metal
layers alone (the specification, section Spare cells and the revision
field). For the integrator:

- REVISION at address 0x006 reads the metal revision in bits 3:0. It reads 0
  on release 1.4. A host driver can tell a metal revision of the same base
  by it, while ID (0x4C57_0104, 0x4C57_0105 for the derivative) stays.
  Address 0x006 was unmapped before, so an access to it no longer sets
  BAD_ADDRESS, except for a write.
- The four-band chip and the speed grade keep the die, pad ring, pinout,
  macro places and port timing requirements of release 1.3. The derivative's
  die grew from 2,500 x 3,500 um to 2,510 x 3,514 um to hold its spares at
  the same utilization, so its bond pads moved, the east edge's by 10 um
  outward and by up to 30 um along the edge, as its pitch grew from 94 to
  95 um (the Lacewing-PNA lacewing5 pinout gives the new centres). The spares sit in the
  standard-cell rows and have no port.
- The spares' leakage and the clock pins of the spare flops, which are on
  the core clock tree, are part of every power figure. The spare flops are
  held in reset, so their outputs never switch, and they are on no scan
  chain, so the chains and their lengths are those of release 1.3.
- The hand-off netlists hold the spare cells with their tie cells. An
  equivalence check of the netlist against the RTL sees their outputs
  unread.

Per-channel saturation, release 1.4.1
=====================================

Release 1.4.1 is a metal-only change of each chip's release 1.4 base layers
(the specification, section Metal-only changes). For the integrator:

- SAT_CHANNEL at address 0x007 tells which channel's band output saturated
  (bit 0 channel A, bit 1 channel B), sticky and write 1 to clear. FRONT_SAT,
  ``irq`` and every other register behave as before. A host driver that
  finds REVISION at 1 or more can read it after a FRONT_SAT interrupt.
- REVISION reads 1.
- Die, pad ring, pinout, macro places, scan chains and port timing
  requirements are those of release 1.4 on each chip. The base masks, from
  the wells to Cont, and the top metals are the same, so only the masks of
  Metal1 to Metal5 and Via1 to Via4 are new.
- The four flops of the change (two per-channel event registers in the band
  decimator and the two flags) are spare flops, which are on no scan chain,
  so scan does not reach them.

Open items
==========

The README gives the sign-off status of both chips, and
``runs/release_1_2.rst`` the release runs. These weaknesses stay as they are,
for both chips:

- The 5% derate must be applied to the models by the integrator, because
  the model writer leaves it out of the delay arcs, as described above.
- The models cover func mode only, and leave out the bounded delays of
  ``rst_n`` and ``irq`` and the bound on ``adc_data[8]`` into chain 8's scan
  input, whose checks the model writer would keep without the exception.
- The platform has one set of extraction rules, so the slow and fast SPEF are
  the typical extraction scaled by 1.12 and 0.88 in capacitance.
