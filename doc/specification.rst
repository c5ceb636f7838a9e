==========================
Lacewing-PNA specification
==========================

Design
======

Lacewing-PNA measures the phase noise of two IF channels and the
cross-spectrum between them. A dual ADC delivers both channels interleaved on
one 12-bit bus at 50 MS/s per channel and forwards its 100 MHz data clock,
which clocks the whole core. Each channel is mixed to baseband by its own NCO,
decimated by 16 and turned into a phase by a vectoring CORDIC, and a PI loop
per channel steers the NCO onto its carrier. The band-0 phase stream leaves on
the east pads. A band decimator derives further bands, each 16 times slower
than the one before, and every band keeps its last 1,024 sample pairs in a
frame buffer. One transform engine windows a band's frame, transforms the
packed record (channel A real, channel B imaginary) with a 1,024-point radix-4
FFT, separates the two spectra, forms their cross-spectrum per bin, scales it
by a host-written correction and adds it into the band's sums. A host reads
the sums over SPI.

The chip is built flat, as one level named ``lacewing`` that holds the 68 pads
around the core module ``lacewing_core``. Some 40,000 cells and 11 SRAMs fit
one place-and-route run, a single level keeps the whole IR-drop budget for the
chip, and timing needs no stitching across a boundary.

The number of bands is the parameter ``NUM_BANDS`` of the chip top, from 3
to 5. We build two chips from one RTL: ``lacewing`` with four bands, the chip
of releases 1.0 to 1.1, and the derivative ``lacewing5`` with five, for users
who need the lowest bins. The derivative's top ``rtl/lacewing5.v`` is written
from ``rtl/lacewing.v`` by ``scripts/derive_top.py``, so both chips have the
same pads and instance names. Each band has a frame buffer and an
accumulator macro, and the engine has two banks and a window macro, so a chip
holds 2 x NUM_BANDS + 3 macros. Band b runs at 3.125 MHz / 16^b per channel,
and its bins lie 1/1,024 of that apart.

.. list-table::
   :header-rows: 1

   * - NUM_BANDS
     - Chip
     - Macros
     - Bin spacing of the lowest band
     - Cells at synthesis
   * - 3
     - none built, bench only
     - 9
     - 11.9 Hz
     - 37,250
   * - 4
     - ``lacewing``
     - 11
     - 0.745 Hz
     - 38,917
   * - 5
     - ``lacewing5``
     - 13
     - 0.047 Hz
     - 40,400

A third chip, the speed grade ``lacewing_125``, is the four-band chip
clocked at 125 MHz by the ADC's 62.5 MS/s grade. It has the same RTL, pads
and targets with ``adc_clk`` at 8.0 ns, and the section Speed grade
lacewing_125 gives its budgets, floorplan and clock tree.

The host reaches bands 0 to 3 through addr[11:10] and band 4 through addr[14]
of the word address (Address map section of the Lacewing-PNA interface), so
the four-band map stays as it was and band 4 takes space that was unmapped.
Elaboration stops with an error outside 3 to 5 bands. Band 4 adds one stage
of the band decimator, its frame buffer, its accumulator, its four registers
and its slot in the schedule, and nothing else changes with the count. The
interval counter grows to 16 bits, and band 4 is transformed at offset 8,192
of the intervals numbered 2 mod 65,536, that is once for every 512 new
pairs at 50% overlap, as every band is. No slot of bands 1 to 3 falls in
those intervals (transform unit, section Schedule). So every
interval still holds at most two transforms, and the band service of section
Throughput and latency stays within 16,384 cycles.

- The cell counts come from the synthesis script at commit ``c5366fa``, with
  the top parameter set to each value (the script's own count, in which
  sign-off's size check finds 40,360 cells at five bands).
- At four bands the synthesized netlist is byte for byte that of release 1.1,
  because band 4's address decode and the host port's padded read word stand
  in generate branches that fewer bands leave out. The four-band chip therefore keeps its release 1.1 layout.
- The locked testbench is the four-band chip's. The derivative has a bench of
  its own (``tb/lacewing5_tb.sv``), which sign-off runs at five bands and
  ``make bench-3`` runs on the RTL at three.

The floorplan section gives the four-band chip's floorplan and then the
derivative's.

The units and their sizes are listed below. The plan's counts were
estimates. The first synthesis gave the counts in the last column, with 6,389
registers among them, and these now stand for the design.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Cells (plan)
     - Cells (first synthesis)
   * - adc_capture
     - frontend
     - input registers at the west pads, channel alignment
     - 200
     - 60
   * - nco
     - frontend
     - two 32-bit phase accumulators, one quarter-wave table
     - 3,000
     - 1,214
   * - mixer
     - frontend
     - complex mixing, two 12 x 16 multipliers shared by the channels
     - 2,000
     - 1,521
   * - cic_decimator
     - frontend
     - order 4, decimation by 16, I and Q of both channels
     - 3,000
     - 2,960
   * - cordic
     - frontend
     - vectoring, two iterations a stage, shared by the channels
     - 4,000
     - 7,536
   * - track_loop
     - frontend
     - PI filter per channel, frequency correction of its NCO
     - 1,200
     - 1,304
   * - stream_out
     - frontend
     - band-0 formatter and output registers
     - 400
     - 110
   * - band_decimator
     - frontend
     - bands 1 and up, 64-tap FIR and decimation by 16, one shared MAC
     - 2,500
     - 2,570
   * - frame_buffer
     - transform
     - per band, SRAM wrapper, write pointer, port arbitration
     - 4 x 300
     - 1,538
   * - xform
     - transform
     - scheduler, address generation, radix-4 butterfly, twiddle table,
       host port
     - 6,500
     - 8,061
   * - cmul
     - transform
     - the complex multiplier, four products, pipelined
     - 4,500
     - 6,350
   * - averager
     - transform
     - spectrum separation, cross product, correction, accumulation
     - 1,500
     - 3,239
   * - host
     - host
     - SPI slave, crossing, registers, memory access, interrupt
     - 2,000
     - 2,534
   * - test and clocking
     - core
     - reset units, clock gates, scan muxes at the pads
     - 500
     - 183
   * - Total
     -
     -
     - about 32,500
     - 39,180

Scan, the clock tree and timing repair add to this. The first placed run had
44,413 cells before the clock tree, well above the 31,000 that the chip was
sized for. One step of NUM_BANDS moves about 1,500 cells and two macros, and
away from 11 macros, so NUM_BANDS stays at 4 and the floorplan follows the
synthesized size, with no function added or cut.

SRAMs, clock gates and synchronizers are used only through wrappers
(``sram_1p_1024x32``, ``sram_2p_512x32``, ``sram_1p_512x64``,
``sram_1p_512x16``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``).

Throughput and latency
======================

Three figures bound the design. The testbench prints each one on every run
that measures it, and the sign-off goals hold the largest value over all runs
to its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Printed as
     - Counted at the pins
   * - latency from an ADC word to the band-0 sample that it completes
     - at most 32 cycles, the same for every sample, every run and every reset
     - ``FIGURE latency_cycles``, ``FIGURE latency_spread_cycles``
     - from the ``adc_clk`` edge at which the pad register samples the
       completing word to the ``out_clk`` edge at which the board captures
       the sample
   * - one transform with its window pass and averaging
     - at most 7,500 cycles
     - ``FIGURE transform_cycles``
     - from the band-0 frame's closing stream word to the ``irq`` edge of
       the transform-done event, for a transform at offset 0. At offset
       8,192 the reference is that stream word plus 8,192 cycles.
   * - service of all bands between two band-0 frames at 50% overlap
     - within 16,384 cycles
     - ``FIGURE band_service_cycles``
     - from the band-0 frame's closing stream word to the ``irq`` edge of
       the last transform-done event of the interval

With the completing ADC word sampled at edge t, the board captures the
sample at edge t+24. The front end is one fixed pipeline with no stalls or
handshakes, and its stages are detailed in the front-end section.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Cycles
   * - pad input register, acceptance and NCO phase
     - t, t+1
     - 2
   * - sine and cosine lookup, mixer
     - t+2 to t+4
     - 3
   * - CIC integrators and combs
     - t+5 to t+10
     - 6
   * - CORDIC pre-rotation and eight double iterations
     - t+11 to t+19
     - 9
   * - stream format and two registers across the die
     - t+20 to t+22
     - 3
   * - output register at the pads
     - t+23
     - 1
   * - Total
     -
     - 24

This leaves 8 cycles for registers that the floorplan may still ask for. Any
register added must sit in the fixed pipeline, so the latency stays constant.
The tracking loop loads a new frequency word 22 cycles (11 words of the
channel) after the word that completes the sample, and the host's
loop-bandwidth corrections assume exactly this delay.

The transform engine runs its three passes back to back. The numbers below
come from the transform section.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles
   * - window, 1,024 points, giving way to host phases and band writes
     - 1,092 to 1,128
   * - five radix-4 stages of 256 butterflies, 3 cycles each
     - 3,840
   * - averaging, 512 bins at 7 bins in 16 cycles
     - 1,170
   * - drains between and after the passes
     - 30
   * - from the slot to ``ev_transform_done``
     - 6,135 to 6,171

The range runs from a held band to band 0 with live pairs. The chip figure
``transform_cycles`` (6,182) is counted at the pins as the first table gives
it.

A global counter splits time into intervals of 16,384 cycles. Band 0
transforms at offset 0 of every interval and at most one other band at offset
8,192, so at most two transforms share an interval. With the 7,500-cycle
limit the first ends before 8,192 and the second before 16,384, and the
engine is idle at every slot. A host start takes offset 8,192 of an interval
that has no other slot. The slots, the live-pair rule after reset and after a
hold, and the host start are specified in the transform section.

Every interval serves band 0 and at most one other band. A band-0 frame
closes with the last channel-B stream word launched before the window pass
of the transform at offset 0 starts, which is two cycles after the slot. A
band-3 or band-4 frame waits up to about 74,000 or 41,000 cycles for its
slot, and no pair is lost, since each transform takes the band's newest
1,024 pairs and the slots come once for every 512 new pairs.

Units
=====

.. include:: units/frontend.rst

.. include:: units/transform.rst

.. include:: units/host.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - Reaches
   * - ``adc_clk``
     - port ``adc_clk``, west
     - 10 ns
     - 40 ns
     - every core register and every SRAM
   * - ``spi_sck``
     - port ``spi_sck``, north
     - 40 ns
     - 40 ns
     - the SPI shift logic of the host and scan chain 8
   * - ``out_clk``
     - generated at port ``out_clk`` from ``adc_clk``, divided by 1
     - 10 ns
     - not defined
     - the board

Every clock has 300 ps of setup and 50 ps of hold uncertainty in every mode.
Both modes are timed at the slow corner (1.08 V, 125 C, maximum RC), which
binds setup, and at the fast corner (minimum RC), which binds most hold
paths, with 5% on-chip variation on cells and nets. ``spi_sck`` is
asynchronous to ``adc_clk``. Data crosses between them only in the host,
through ``sync_2ff`` and the request handshake described in the host
section.

Port timing
===========

The interface description gives the timing of every port at the pins in
func mode. The constraints model every board driver as ``sg13g2_buf_4`` and
put 8 pF on every output. In shift mode ``out_clk`` is not defined, so each
chain port is timed against its own chain's clock with the budgets of the ADC
bus and the stream.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in shift
     - Timing at the pins
   * - ``adc_data[7:0]``
     - ``adc_clk``
     - valid from 1.0 ns to 4.5 ns after the rising edge
   * - ``out_data[7:0]``
     - ``adc_clk``
     - output delay 0 ns to 4.0 ns
   * - ``adc_data[8]``
     - ``spi_sck``
     - valid from 1.0 ns to 4.5 ns after the rising edge
   * - ``out_data[8]``
     - ``spi_sck``
     - output delay 0 ns to 4.0 ns

``rst_n`` and ``irq`` have no clock. Their delays are bounded at 10 ns and
they keep no hold check. The fall of ``spi_cs_n`` before the first
``spi_sck`` edge of a frame is timed as recovery on ``spi_sck``.

Clock tree
==========

The ``adc_clk`` tree has a short trunk and three branches that start from the
first buffer level, side by side next to the pad.

- The trunk runs from the pad's core pin to the first buffer level. It is at
  most 150 um long, twice the default width (0.40 um on Metal2 to Metal5) and
  twice the default spacing, by a non-default rule. Every via on it has two
  cuts, the kit's double-cut vias, which a metal-only stage draws after the
  ECO, keeping the rule's spacing to every other net (in release 1.0.1 one
  Metal4 landing near the pad lay 0.305 um from a neighbour, under the
  rule's 0.42 um; in release 1.1 the closest net is 1.170 um away). Its RMS
  current is derived in the power grid section.
- The register branch clocks every core register. Its mean arrival is the
  reference for the other two.
- The SRAM branch clocks the 13 clock pins of the 11 macros about 1.0 ns ahead
  of the register branch at the slow corner and about 0.45 ns ahead at the
  fast corner.
- The ``out_clk`` branch drives the ``out_clk`` pad about 0.6 ns ahead of the
  stream port registers.

The SRAM lead exists because the macros' input hold is up to 1.05 ns at the
slow corner at real slews. A register that launches with 0.32 ns
clock-to-output needs a lead of 1.05 + 0.05 - 0.32 = 0.78 ns, so 1.0 ns leaves
about 0.2 ns. The read path gains the same lead, and its setup has about
1.7 ns to spare before it, given the macros' 6.3 ns to 7.6 ns clock-to-output
at the slow corner. The final lead is set from the first placed timing, and
any SRAM input that is still short of hold gets delay cells, counted in the
cell budget. Every macro DOUT is registered next to the macro pins with no
logic in between.

The ``out_clk`` lead covers the pads. At the fast corner into 8 pF a falling
data pad takes about 1.37 ns and a rising clock pad about 1.73 ns, so without
a lead the data would change before the ``out_clk`` edge at the pins, against
a minimum output delay of 0. The lead is checked at both corners. Stream data
leaves on the same ``adc_clk`` edge as ``out_clk``, and the board captures
each word on the next ``out_clk`` edge with about 4.5 ns of setup margin,
because the 30 mA pad takes about 3.9 ns to rise into 8 pF. The pads' own
capacitance limit (2.63 pF) lies below the board load, so their outside pins
are listed as macro pins in the sign-off configuration with that reason.

The ADC bus is captured against the pad clock. The port registers must stay
within 300 ps of the mean clock arrival, so the tree's insertion delay to them
counts against the board's 1.0 ns minimum data delay. Hold is met by delay
cells on the 13 ADC inputs, placed next to their pads. Both pad delays cancel,
and at each corner the delay cells must give

    d_cells >= L_tree + t_hold + 0.05 ns - 1.0 ns

where L_tree is the insertion delay from the ``adc_clk`` pad to the capture
registers. The slow corner binds, because the insertion delay and the delay
cells both grow about 1.8 times from the fast corner while the board's 1.0 ns
does not. Cells sized only at the fast corner would leave about -0.8 ns at the
slow one. Setup keeps about 3.7 ns at the slow corner.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate`` (ports ``clk``,
``enable``, ``test_enable`` and ``gclk``), with ``scan_en`` on the test
enable. The gated register groups are listed in the unit sections. The
Liberty fanout limit of 8 holds on every clock net, so the leaves of the tree
drive at most 8 sinks.

Resets
======

The chip has two reset domains, and each one can be reset alone. The host
section gives the reset regions, the sequences and every reset value, and
the interface description what the host sees. In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - At the ports while in reset
   * - ``rst_n`` low, both domains
     - Asserts at once. The core domain leaves reset on the third ``adc_clk``
       edge after ``rst_n`` rises, the SPI domain at once.
     - ADC words are dropped. ``out_data``, ``out_valid``, ``out_chan``,
       ``irq`` and ``spi_miso`` are low, and no frame is decoded.
   * - host core reset (CONTROL.CORE_RESET), core domain alone
     - The first ``adc_clk`` edge that sees the bit raises ``mem_quiesce``,
       and the core reset asserts four edges later. It is released on the
       first edge that sees the bit clear.
     - ADC words are dropped, the stream outputs and ``irq`` are low and no
       transform runs. SPI frames work, ID, CONTROL and STATUS can be
       accessed, and every other access is refused with STATUS.REFUSED.
   * - ``spi_cs_n`` high, SPI frame logic alone
     - asserts and releases at once
     - ``spi_miso`` is low and the frame ends. A write word that was cut
       short is not written, and the complete words before it are.

The SPI side asserts and releases asynchronously, because ``spi_sck`` does
not run between frames and a synchronizer would take the first edges of the
first frame. The board must keep these rules:

- ``spi_cs_n`` is high while ``rst_n`` rises and falls no earlier than 20 ns
  after it.
- ``spi_cs_n`` falls at least half an ``spi_sck`` period before the first
  rising edge of a frame.

The memory contents are undefined at power-up. They are undefined after
``rst_n`` too, because the reset can meet a macro access at any time, so the
host loads the window and the corrections again. A host core reset keeps
them, because ``mem_quiesce`` drops every macro enable before the reset
asserts. In scan mode the core-reset bit no longer resets the core, but it
still raises ``mem_quiesce``, so the memories hold while it is set. A
transform that runs at that moment is lost. After any core reset the front
end accepts words from the first channel-A word, the interval counter starts
again from 0, and each band skips its scheduled transforms until it has
stored 1,024 live pairs.

In scan mode every asynchronous reset comes from ``rst_n`` alone. The
synchronizers are bypassed and the core-reset bit and ``spi_cs_n`` are
masked, so that shifting chain 8 never resets the flops of other chains.

Modes and scan
==============

The design has two timing modes, set by case analysis on the two scan ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - normal operation at 100 MHz
   * - shift
     - 1
     - 1
     - scan shift at 25 MHz on both clocks

Scan is full. The RTL has no scan flops. The flow swaps every flop for its
scan twin after the floorplan and stitches the chains by location after the
first global placement. The chain ports are existing pads, switched by
``scan_mux`` cells in ``lacewing_core`` under ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Holds
   * - 0 to 7
     - ``adc_clk``
     - ``adc_data[k]``
     - ``out_data[k]``
     - every flop of the core domain, gated or not
   * - 8
     - ``spi_sck``
     - ``adc_data[8]``
     - ``out_data[8]``
     - every flop of the SPI domain

The chains follow these rules:

- Every flop lies on exactly one chain, and a chain holds flops of one clock
  only.
- Chains 0 to 7 are balanced, so their lengths differ by at most one flop.
- No chain ends on the first stage of a synchronizer (``sync_2ff`` or
  ``reset_sync``).
- The falling-edge register that drives ``spi_miso`` stands first in chain 8,
  ahead of the rising-edge flops, so every flop of the chain holds a bit of
  its own during shift.
- ``scan_en`` reaches the flops and clock gates through a buffer tree of its
  own. The flow leaves it free during placement and repair, so that shift
  paths get hold repair.

In the first placed netlist chains 0 to 7 hold 780 or 781 flops and chain 8
holds 143, so one load takes about 31 us at 40 ns.

Pad ring
========

The ring holds 68 pads. The west and east pad counts set the die's 1.4 to 1
aspect.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Total
   * - West
     - 14
     - 2
     - 2
     - 2
     - 2
     - 22
   * - East
     - 19
     - 2
     - 2
     - 3
     - 4
     - 30
   * - North
     - 8
     - 1
     - 1
     - 1
     - 1
     - 12
   * - South
     - 0
     - 1
     - 1
     - 1
     - 1
     - 4
   * - All
     - 41
     - 6
     - 6
     - 7
     - 8
     - 68

Inputs use ``sg13g2_IOPadIn``, the stream outputs ``sg13g2_IOPadOut30mA`` and
``spi_miso`` and ``irq`` ``sg13g2_IOPadOut16mA``. The supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. VDD is the 1.2 V core supply and IOVDD the 3.3 V supply
of the pad drivers.

The order of the pads is given below, slot 1 first. Slots count from south to
north on the west and east edges and from west to east on the north and south
edges. Signal pads are named by their port and supply pads by their instance
name without the ``u_pad_`` prefix.

.. list-table::
   :header-rows: 1

   * - Slot
     - West
     - East
     - North
     - South
   * - 1
     - iovss_w0
     - iovss_e0
     - iovss_n0
     - iovdd_s0
   * - 2
     - adc_data[0]
     - out_data[0]
     - vdd_n0
     - vdd_s0
   * - 3
     - adc_data[1]
     - out_data[1]
     - scan_mode
     - vss_s0
   * - 4
     - adc_data[2]
     - out_data[2]
     - scan_en
     - iovss_s0
   * - 5
     - adc_data[3]
     - out_data[3]
     - rst_n
     -
   * - 6
     - iovdd_w0
     - iovdd_e0
     - spi_sck
     -
   * - 7
     - adc_data[4]
     - out_data[4]
     - spi_cs_n
     -
   * - 8
     - adc_data[5]
     - out_data[5]
     - spi_mosi
     -
   * - 9
     - adc_data[6]
     - out_data[6]
     - spi_miso
     -
   * - 10
     - vdd_w0
     - out_data[7]
     - irq
     -
   * - 11
     - adc_clk
     - iovss_e1
     - vss_n0
     -
   * - 12
     - vss_w0
     - out_data[8]
     - iovdd_n0
     -
   * - 13
     - adc_data[7]
     - out_data[9]
     -
     -
   * - 14
     - adc_data[8]
     - vdd_e0
     -
     -
   * - 15
     - adc_data[9]
     - out_clk
     -
     -
   * - 16
     - iovdd_w1
     - vss_e0
     -
     -
   * - 17
     - adc_data[10]
     - out_data[10]
     -
     -
   * - 18
     - adc_data[11]
     - out_data[11]
     -
     -
   * - 19
     - adc_chan
     - iovdd_e1
     -
     -
   * - 20
     - vdd_w1
     - out_data[12]
     -
     -
   * - 21
     - vss_w1
     - out_data[13]
     -
     -
   * - 22
     - iovss_w1
     - out_data[14]
     -
     -
   * - 23
     -
     - iovss_e2
     -
     -
   * - 24
     -
     - out_data[15]
     -
     -
   * - 25
     -
     - out_valid
     -
     -
   * - 26
     -
     - out_chan
     -
     -
   * - 27
     -
     - iovdd_e2
     -
     -
   * - 28
     -
     - vdd_e1
     -
     -
   * - 29
     -
     - vss_e1
     -
     -
   * - 30
     -
     - iovss_e3
     -
     -

``adc_clk`` sits in the middle of the west group and ``out_clk`` in the middle
of the east group, each with a VDD and a VSS pad in the slots beside it. No
more than five output pads stand between two IO supply pads on the east edge.

The pads of an edge are spread evenly between its two ``sg13g2_Corner``
cells, and I/O filler cells fill every gap, so no pad abuts another. This
matters for the supply pads, which break the kit's rules where they abut
another pad. With the die below the rows are 2,692 um (west and east) and
1,740 um (north and south) long, which leaves gaps of about 40 um on the west
edge, 9 um on the east edge, 60 um on the north edge and 284 um on the south
edge. The placer puts whole microns between pads, so the gaps differ by up to
1 um along an edge.

From the die edge inwards, each side has a 70 um band for the seal ring, a
70 um band for the bond pads, the 180 um pad cells and a 30 um band for the
core ring. Every pad cell has a ``bondpad_70x70`` centred on it in the bond
pad band, so the bond pads stand at least 89 um apart. The seal ring is the
kit's seal ring cell generated for the die size, and it is merged into the
GDS together with the metal fill.

Floorplan
=========

The die is 1.4 times as tall as wide, and the core is sized for 52%
utilization by placed cells and macros. The macro area comes from the LEFs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Width x height (um)
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``u_frame[0]`` to ``u_frame[3]``
     - 416.64 x 336.46
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``u_bank[0]``, ``u_bank[1]``
     - 685.49 x 219.77
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_accum[0]`` to ``u_accum[3]``
     - 784.48 x 191.34
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``u_window``
     - 236.80 x 191.34

The cell area is that of the routed chip at RTL freeze: 0.782 mm2 of
standard cells with scan, the clock tree and the repair buffers, without
fillers and decaps. The first synthesis had 0.626 mm2, so the layout grew it
by 1.25. The script ``scripts/die_size.tcl`` computes the sizes from this
figure, which it takes as an argument when a later layout replaces it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - macro area, 11 macros
     - 1.508 mm2
   * - cell area, routed at freeze
     - 0.782 mm2
   * - core area at 52%
     - 4.403 mm2
   * - core width at a die aspect of 1.4
     - 1,676 um
   * - edge from core to die (30 + 180 + 70 + 70 um)
     - 350 um a side
   * - die, width rounded up to 10 um
     - 2,380 x 3,332 um, 7.930 mm2
   * - core box
     - (349.92, 351.54) to (2,029.92, 2,978.64) um
   * - core
     - 1,680.00 x 2,627.10 um, 695 rows
   * - utilization
     - 51.9%

The die width is rounded up to 10 um, so the pad rows are whole microns long
and fill exactly with the 1 um I/O fillers. The core's lower left lies on the
site grid and the 3.78 um row grid. The narrowest core is set by the upper
``u_accum`` pair: two macros of 784.48 um, their 40 um halos and a 20 um
channel between the halos for the north pads' eight signals, 1,669 um in all.
The core above clears it by 11 um. The earlier die of 2,400 x 3,360 um came
from a floor of 1,700 um, a round figure, and gave 50.8% at freeze.

The SRAM pins all lie on one edge, and the macros block Metal1 to Metal4. A
signal could cross a macro only on Metal5, where the macro straps run, so no
signal route crosses a macro. The macros stand in groups around channels of
logic that their pins face.

- Transform group, south. ``u_bank[1]``, ``u_frame[2]`` and ``u_frame[1]``
  sit in a row flush with the core's south edge with pins up (MX). A channel
  of about 450 um above them holds xform, cmul and the frame-buffer logic.
  ``u_bank[0]``, ``u_frame[0]`` and ``u_window`` sit above the channel with
  pins down (R0). The butterfly and multiplier loop stays inside this channel.
  No signal crosses the lower row, so it takes the wider macros, and the
  upper row, which every wire between the channel and the middle band must
  pass, keeps gaps of 170 um. With ``u_frame[1]`` in the upper row its two
  gaps were 80.6 um at this core width, and global routing overflowed by 709
  tracks there and west of ``u_bank[0]``.
- Averager group, north. Two rows of two ``u_accum`` macros face a channel of
  about 150 um that holds the averager and the host memory port. The upper row
  is flush with the core's north edge with pins down, the lower row has pins
  up.
- Middle band. adc_capture, nco, mixer, cic_decimator, cordic and track_loop
  sit next to the west pads, stream_out next to the east pads, with a straight
  band-0 path between them. ``u_frame[3]``, the host registers and the
  band_decimator also go here.

.. image:: ../runs/floorplan.png
   :width: 400

The final floorplan with the macros and pads named (``runs/floorplan.png``,
drawn by ``make picture-final`` from the final DEF of release 1.0.1, without
cells, wires or the grid).

The outer macros of every row sit flush with the core's side edges. The
script gives these fits for the core above.

.. list-table::
   :header-rows: 1

   * - Check
     - Value
   * - upper transform row with two 40 um halos
     - 1,419 um of 1,680 um
   * - lower transform row with two 40 um halos
     - 1,599 um of 1,680 um
   * - gap between the upper ``u_accum`` pair, for the north pad signals
     - 111 um
   * - transform group height
     - 1,123 um
   * - averager group height
     - 533 um
   * - middle band height, after two 40 um halos
     - 891 um
   * - transform channel density, without and with the band_decimator
     - 50% and 58%

The channel holds the synthesized transform cells less the averager, the
accumulator wrappers and the host port, which go to the averager group. The
band_decimator would move to the middle band if the channel passed 65%. It
fits in the channel at 58%, but it is placed in the middle band anyway, next
to ``u_frame[3]`` and the front end whose pairs it filters, which leaves the
channel at 50%.

The floorplan keeps these rules:

- The core is at least 1,669 um wide, so that the macro rows and the north
  signal channel fit, and utilization by cells and macros is 52% within half
  a point in the final layout.
- A halo of at least 40 um separates macros from each other and from placed
  logic. A macro edge flush with the core edge needs none.
- Macros lie on the manufacturing grid (0.005 um), in R0 or MX only.
- Signals route on Metal5 and below. The supply grid uses TopMetal1 and
  TopMetal2, and Metal5 only over the macros.

Floorplan of lacewing5
----------------------

The derivative keeps the four-band chip's pads, pad order, grid, clock tree,
scan and repair scripts, and has its own outline and macro script
(``flow/lacewing5.mk``, ``flow/lacewing5/macros.tcl``). It holds five frame
buffers (``u_frame[0]`` to ``u_frame[4]``) and five accumulators
(``u_accum[0]`` to ``u_accum[4]``), 13 macros of 1.798 mm2.

We size its die with ``scripts/die_size.tcl`` at five bands. The cell area
was taken as 0.825 mm2, the four-band chip's 0.782 mm2 routed area grown by
the 0.033 mm2 that synthesis adds for band 4. The script rounds the die width
to the nearest 10 um, which for four bands gives the same die as before.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - macro area, 13 macros
     - 1.798 mm2
   * - cell area, estimate
     - 0.825 mm2
   * - core area at 52%
     - 5.044 mm2
   * - die, width rounded to 10 um
     - 2,500 x 3,500 um, 8.750 mm2 (goal at most 8.850 mm2)
   * - core box
     - (349.92, 351.54) to (2,149.92, 3,148.74) um
   * - core
     - 1,800.00 x 2,797.20 um, 740 rows
   * - utilization, final layout
     - 52.2%, with 0.829 mm2 of cells (release 1.3)

From release 1.4 the spare cells add 0.014 mm2 and their repairs a little
more, and on this outline the final utilization came to 52.7%. The script at
0.856 mm2 of cells (``tclsh scripts/die_size.tcl 856000 5``) gives the
outline that the derivative has since release 1.4.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area, release 1.4 with spares
     - 0.856 mm2
   * - core area at 52%
     - 5.104 mm2
   * - die, width rounded to 10 um
     - 2,510 x 3,514 um, 8.820 mm2 (goal at most 8.850 mm2)
   * - core box
     - (349.92, 351.54) to (2,160.00, 3,163.86) um
   * - core
     - 1,810.08 x 2,812.32 um, 744 rows
   * - utilization, final layout
     - 52.2%, with 0.857 mm2 of cells (release 1.4)

We place the macros from the data flow, as on the four-band chip.

- Transform group, south. The two banks, ``u_frame[0]`` to ``u_frame[2]``
  and the window keep their places around the 450 um channel of the butterfly
  and multiplier loop. The wider core leaves the upper row's two gaps at
  225 um.
- Frame buffers of bands 3 and 4. ``u_frame[3]`` and ``u_frame[4]`` stand in
  a row of their own above the east half of the transform group, pins down
  (R0) into a 150 um channel. The engine reads them through the upper row's
  gaps, and the band decimator writes them once in 131,072 cycles or less
  often, so the reads set their place.
- Averager group, north. The two pairs of the four-band chip stay around the
  150 um averager channel. ``u_accum[4]`` stands below the east pair with its
  pins up, in a second 150 um channel, which its wires reach through the
  231 um gap between the pairs.
- Front end, west. The oscillators, mixers, CIC decimators, CORDIC, tracking
  loop and band decimator run in every cycle. We hold them in the open core
  west of ``u_frame[3]``, between the upper transform row and the averager
  group (887 x 1,178 um beside the ADC pads), by a placement region during
  global placement (``flow/lacewing5/front_region.tcl``). The region is
  released after global placement (``flow/lacewing5/front_release.tcl``),
  because buffers that the later steps add join no region and would be kept
  out of it. In a first run that kept the region, the reset net into the
  front end became a chain of 50 buffers, and ``rst_n`` missed its 10 ns bound
  by 0.01 ns in shift mode.
- Clock trunk root. The region reaches the core's west edge beside the
  ``adc_clk`` pad, where the tree puts the trunk's first three buffers. A
  soft blockage of 60 x 80 um there keeps global placement from packing the
  front end round them, so that every trunk via finds room for its second
  cut at the trunk rule's spacing.

The four-band chip's CIC decimator had settled in the channel between
``u_frame[0]`` and ``u_window``, which raised its worst supply EM ratio from
0.381 to 0.534 in release 1.1. The derivative's front end stays out of every
channel between macros, and its drop maps show where the hot spot lies (Grid
as built).

.. image:: ../runs/lacewing5_floorplan.png
   :width: 400

The derivative's floorplan with the macros and pads named
(``runs/lacewing5_floorplan.png``, drawn by ``make picture-final
DESIGN=lacewing5`` from its final DEF).

The script gives these fits for the derivative's core.

.. list-table::
   :header-rows: 1

   * - Check
     - Value
   * - top of the band 3 and 4 frame row above the core's south edge
     - 1,609 um
   * - east stack, frame row to the north edge with halos and channels
     - 2,523 um of 2,797 um
   * - open area of the front end
     - 887 x 1,178 um
   * - gap between the upper ``u_accum`` pair
     - 231 um

The floorplan rules above hold for the derivative too, and
``scripts/check_floorplan.py`` reads its settings from ``flow/lacewing5.mk``.

Speed grade lacewing_125
========================

The speed grade runs the four-band chip at 125 MHz. Its function, RTL, 11
macros, 68 pads, scan chains, clock gates, grid and every target of this
specification are those of ``lacewing``, with a core period of 8.0 ns. Its
design file is ``designs/lacewing_125.json``, its flow settings
``flow/lacewing_125.mk`` and its build folder ``build/lacewing_125``. The
constraint files are shared, and take the period from ``LACEWING_PERIOD_NS``
(8.0 for the speed grade, 10 ns when unset).

We changed no RTL for the speed grade. Synthesis at 8 ns chooses faster
adders and gates (40,080 cells against 38,917 at 10 ns), and with the
placement, the tree and the repairs every path closes at 8 ns. So the
100 MHz chips keep their synthesized netlists, and the latency (24 cycles),
the tracking loop's delay (22 cycles, 11 words of the channel), the transform
(6,182 cycles) and the band service (14,340 cycles) stay as the sections
above give them. No stage was added, so the host's loop-bandwidth
corrections hold unchanged in decimated samples.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 100 MHz chips
     - ``lacewing_125``
   * - ``adc_clk`` and ``out_clk``, func
     - 10 ns
     - 8 ns
   * - ``adc_clk`` in shift, ``spi_sck``
     - 40 ns
     - 40 ns
   * - uncertainty, setup and hold
     - 0.3 ns and 0.05 ns
     - 0.3 ns and 0.05 ns
   * - ADC bus, valid after the edge at the pins
     - 1.0 ns to 4.5 ns
     - 1.0 ns to 4.5 ns
   * - stream output delay against ``out_clk`` at the pins
     - 0 ns to 4.0 ns
     - 0 ns to 4.0 ns
   * - bound on crossings, ``rst_n`` and ``irq``
     - 10 ns
     - 8 ns

Scan chain 8 enters on ``adc_data[8]`` and shifts on ``spi_sck``. In func
mode its first flop's scan input is timed from an ``adc_clk`` edge, and at
8 ns the next falling ``spi_sck`` edge can come 4 ns later, less than the
bus's 4.5 ns input delay. ``scan_en`` deselects that input in func mode, so
the constraints keep only a bound of one period on it and no hold check. In
shift mode the pin is timed against ``spi_sck`` as before.

SRAM reads
----------

The kit's slow Liberty gives these clock-to-output times at the smallest
load and slew. With the 5% late derate, 0.3 ns of uncertainty and a scan
flop's setup of about 0.38 ns, a read into a register beside the macro needs
more than 8 ns for the 1024 x 32 frame buffers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output, slow
     - With derate, uncertainty and setup
   * - 1P 1024 x 32, frame buffers
     - 7.25 ns
     - 8.29 ns
   * - 2P 512 x 32, banks
     - 6.56 ns
     - 7.57 ns
   * - 1P 512 x 64, accumulators
     - 6.42 ns
     - 7.42 ns
   * - 1P 512 x 16, window
     - 6.25 ns
     - 7.24 ns

We keep the early macro clock of the 100 MHz chips. The SRAM branch of the
tree leads the register branch by 1.0 ns at the slow corner (0.97 ns as
built, 0.42 ns at the fast corner), which the SRAMs' input hold needs anyway.
The lead moves slack from each macro's inputs to its read. The inputs come
from registers through the address and enable logic, and at placement they
had 0.4 ns to 2.4 ns left with ideal clocks, enough to give the lead away.

A two-cycle read was the other choice. The window pass reads a frame buffer
and the butterfly loop reads both banks in every cycle, so halving their read
rate would add about 1,000 to 4,000 cycles to the 6,182 of a transform against
the 7,500 budget, and the reads would become multicycle paths inside one
clock. The early clock costs nothing of the kind.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read setup, slow
     - Input setup, slow
     - Input hold, fast
   * - ``u_frame[0]`` to ``u_frame[3]``
     - 0.388 to 0.419 ns
     - 1.161 to 1.523 ns
     - 0.168 to 0.218 ns
   * - ``u_bank[0]``, ``u_bank[1]``
     - 0.856, 0.937 ns
     - 1.195, 0.977 ns
     - 0.200, 0.206 ns
   * - ``u_accum[0]`` to ``u_accum[3]``
     - 0.419 to 0.825 ns
     - 0.502 to 1.251 ns
     - 0.236 to 0.326 ns
   * - ``u_window``
     - 1.507 ns
     - 2.110 ns
     - 0.251 ns

The figures come from ``make clock-groups DESIGN=lacewing_125`` on the final
layout (``flow/clock_groups.tcl``, each corner extracted afresh and timed in
a session of its own), at the commit that the release record names.

ADC capture window
------------------

At 125 MHz a word is valid at the pins from 4.5 ns after its launching edge
to 1.0 ns after the next one, 9.0 ns, a window of 4.5 ns against 6.5 ns at
100 MHz. The capture registers take the word on the next ``adc_clk`` edge,
which reaches them after the tree's insertion delay L, counted from the
``adc_clk`` pin. With d the delay from the data pin to the register's input,
both pads included, each corner needs

    t_hold + 0.05 ns - 1.0 ns <= d - L <= 8.0 ns - 4.5 ns - 0.3 ns - t_setup

which leaves d - L a window of about 3.7 ns, against 5.7 ns at 100 MHz. The
delay cells that the 100 MHz layout put on the ADC inputs were sized for
10 ns, and on that layout timed at 8 ns the capture missed setup by up to
0.45 ns. The speed grade's own repair sizes them for 8 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Capture insertion
     - Capture setup slack
     - Capture hold slack
   * - slow
     - 2.649 ns
     - 1.063 ns
     - 0.188 ns
   * - typical
     - 1.674 ns
     - 1.927 ns
     - 0.362 ns
   * - fast
     - 1.106 ns
     - 2.382 ns
     - 0.508 ns

The capture registers sit within 0.1 ns of the mean register arrival at every
corner, as the port rule asks.

Outline and floorplan
---------------------

We size the die with ``scripts/die_size.tcl`` from 0.805 mm2 of cells, the
first 8 ns layout's 0.798 mm2 with some growth. The die is 2,390 x 3,346 um
(7,996,940 um2, goal at most 8,300,000), the core 1,690.08 x 2,642.22 um from
(349.92, 351.54) um, and the final layout holds 0.814 mm2 of cells and
1.508 mm2 of macros, 52.0% of the core. The pads keep the four-band chip's
order and edges.

The macros keep the four-band chip's places but one.

- Transform group, south. Both banks, ``u_frame[0]`` to ``u_frame[2]`` and
  the window stay around the 450 um channel of the butterfly and multiplier
  loop. At 8 ns the loop's paths close in that channel, with the slack that
  the release record gives.
- Band 3's frame buffer. ``u_frame[3]`` moves from the middle of the core to
  its east edge, above the upper transform row in a 150 um channel, pins
  down (R0) toward the engine that reads it, as on the derivative.
- Averager group, north, unchanged.
- Front end, west. The oscillators, mixers, CIC decimators, CORDIC, tracking
  loop and band decimator are held west of ``u_frame[3]``, between the upper
  transform row and the averager group, by a placement region during global
  placement (``flow/lacewing_125/front_region.tcl``), which is then released
  (``flow/lacewing5/front_release.tcl``). At 125 MHz they draw a quarter more
  current than at 100 MHz, and in a channel between macros the four-band
  chip's worst supply EM ratio of 0.534 would pass the 0.6 limit.
- The region starts 80 um in from the core's west edge. In the first run it
  reached the edge, legalization pushed band decimator cells into the trunk
  root's blockage, and one Via1 of the trunk found no room for its second
  cut.

Clock structure
---------------

The tree is that of the 100 MHz chips, built by the same scripts: the trunk
from the pad to three first-level buffers, the SRAM branch 1.0 ns ahead of
the registers at the slow corner, the ``out_clk`` branch 0.6 ns ahead of the
stream registers at the fast corner, and the register tree below. The
metal-only stage gives the trunk its second cuts as before.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Slow, mean (skew)
     - Typical, mean (skew)
     - Fast, mean (skew)
   * - ADC capture
     - 13
     - 2.649 (0.131) ns
     - 1.674 (0.078) ns
     - 1.106 (0.050) ns
   * - stream registers
     - 18
     - 2.744 (0.091) ns
     - 1.717 (0.052) ns
     - 1.124 (0.028) ns
   * - SRAM clock pins
     - 13
     - 1.661 (0.022) ns
     - 1.062 (0.011) ns
     - 0.720 (0.016) ns
   * - other registers
     - 6,222
     - 2.714 (0.341) ns
     - 1.719 (0.209) ns
     - 1.143 (0.139) ns
   * - ``out_clk`` pad input
     - 1
     - 1.228 ns
     - 0.775 ns
     - 0.510 ns

Insertion delay is counted from the ``adc_clk`` port and skew is the spread
between the earliest and latest sink of the group.

Spare cells and the revision field
==================================

From release 1.4 every chip carries spare cells and a revision field in its
base layers, so that a late change of function can be made in the metal
layers alone and the base masks reused.

Spare cells
-----------

The spares come in groups of 28 cells, sized for the changes that a late fix
on this design needs: a register bit with its write-1-to-clear and read
multiplexer terms, an address decode term, a fix of a single gate, or a
delay.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_dfrbp_1``
     - 3
     - a status bit or a pipeline stage with the core reset
   * - ``sg13g2_nand2_1``
     - 4
     - decode terms and the gates of a sticky bit
   * - ``sg13g2_nor2_1``
     - 3
     - decode terms of zero address bits
   * - ``sg13g2_inv_1``
     - 4
     - polarity of a decode bit, a clear or an enable
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 2 each
     - a term added to an existing enable or read bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - a sticky bit's hold-or-set, or a read term, in one gate
   * - ``sg13g2_mux2_1``
     - 2
     - a read multiplexer bit or a select
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or parity bit
   * - ``sg13g2_buf_2``
     - 2
     - a long new net or a fanout split
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix

Every input of a spare is tied low through a tie cell of its group (seven
``sg13g2_tielo``, at most eight inputs each, which is the library's fanout
limit), and every output is left open. The flops are held in reset by their
tie and are added after the scan chains are stitched, so they are on no
chain. Their clock pins join the core clock net before the tree is built,
because sign-off requires a clock on every register clock pin, and a flop
taken into use then needs no change to the clock tree. Each group is 35
cells and 439 um2.

``flow/spares.tcl`` places the groups after global placement. It reads the
rows, the macros with their 40 um halos and every placement blockage (the
trunk root's among them), and takes as candidate places the points of a
40 um grid where four whole rows of 48 um stand 5 um clear of all of them.
So no group lands in a macro channel or the trunk root's blockage. It then
counts the registers in 40 um bins and adds groups greedily, each where it
reaches the most registers that no group reaches yet within 250 um, until
every register that a candidate can reach is covered. The spares are placed
as FIRM on their rows, so that legalization, the tree and every repair work
round them, and the gates and tie nets are marked dont_touch so that no
repair removes or buffers them.

.. list-table::
   :header-rows: 1

   * - Chip
     - Groups
     - Spare cells
     - Share of placed cells
     - Area
     - Farthest register
   * - ``lacewing``
     - 24
     - 840
     - 1.8% of 46,944
     - 10,538 um2
     - 268.9 um (``u_cordic``)
   * - ``lacewing5``
     - 33
     - 1,155
     - 2.3% of 50,751
     - 14,490 um2
     - 264.5 um (``u_butterfly``)
   * - ``lacewing_125``
     - 34
     - 1,190
     - 2.4% of 50,348
     - 14,929 um2
     - 255.4 um (``u_frames``)

The farthest register is the largest distance from a register to the
nearest group, over every unit, in the placement that the groups were
chosen on. It lies a little over 250 um where a register stands between
macros and no candidate place reaches it. The derivative and the speed grade
need more groups than the four-band chip, since their front end is held in a
region of its own during global placement and spreads further, and the
derivative has a fifth band. The spares share of 1.8% to 2.4% is the cost of
that reach. With them the derivative's utilization came to 52.7% on its
outline of release 1.3, over the half point that the floorplan allows, so its
outline grew to 2,510 x 3,514 um (section Floorplan of lacewing5), which
gives 52.2%. The placed-cell counts are of
the final layout without fill and decap cells. The spares' leakage is part
of every power figure.

Revision field
--------------

REVISION (address 0x006, see the interface specification) reads bits 3:0 of
the metal revision, 0 on the base layers of release 1.4. Each bit is an
instance of the kit's tie cell in ``rtl/revision_field.v`` (``sg13g2_tielo``
for 0, ``sg13g2_tiehi`` for 1), so synthesis keeps one tie cell for each
bit and the read multiplexer keeps its input. Before the floorplan's tie
repair ``flow/revision_keep.tcl`` marks the four tie cells and their nets
dont_touch, so each keeps its own cell and net, and after global placement
``flow/spares.tcl`` places beside each a tie cell of the other kind
(``g_bit[k].metal_high``) with its output open. Both are fixed. A metal
change of one connection then sets or clears a bit.

The field changes the synthesized netlist by its decode and read path, but
the synthesizer optimizes the flat design as a whole, so any edit of the RTL
also moves cell choices elsewhere. The four-band chip's netlist has 38,969
cells against 38,917 at release 1.3 (52 more, four of them the revision
ties), and the same 6,396 registers under the same names. The derivative's
has 40,385 against 40,400 and the same 6,874 registers, and the speed
grade's 40,102 against 40,080. The cells that changed type elsewhere are the
synthesizer's choice and change no function: the equivalence checker proves
each netlist equal to its RTL.

Metal-only changes
==================

Release 1.4.1 adds the per-channel saturation flags to every chip in the
metal layers alone, on the base layers of release 1.4, and a later late
change takes the same path.

What may change
---------------

- Wires and vias on Metal1 to Metal5 and Via1 to Via4, with their pins,
  labels and fill, the connections of existing instances and new nets.
- Nothing else. No instance is added, removed, moved, flipped or resized,
  and the wells, implants, Activ, GatPoly, Cont, the pads, the macros and
  TopMetal1, TopMetal2 and their vias stay as they are.

The base
--------

``build/DESIGN`` holds the base layout of release 1.4, built by ``make base``
from the RTL of that release. ``rtl/base_1_4`` keeps the release 1.4 text of
the five files that the change edits, and the flow reads those in place of
the current ones (``tools/flow.mk``). We keep the base's RTL rather than its
synthesized netlist because the repository holds no netlists, and because
synthesis of the same text gives the same netlist byte for byte, and the
flow the same layout, so the base GDS can be rebuilt from committed files
after the RTL has moved on. ``make signoff`` rebuilds the base, makes the
change on it and signs the change off.

The base also carries the ring space step of section Grid as built, which
the release 1.4 build lacked. The step runs after routing and changes four
TopMetal2 ring wires and nothing else, so against release 1.4's own layers
the change of release 1.4.1 replaces TopMetal2 as well as the layers listed
above. Against the base as ``make base`` now builds it, TopMetal2 stays as
it is.

Deriving the patch
------------------

``scripts/eco_patch.py`` derives the patch from the RTL, by these steps.

1. The current RTL is synthesized as for any layout, into
   ``build/DESIGN/metal/synth.v``.
2. The base's routed DEF and the new netlist are read with the functions of
   the kit's Liberty. Register outputs, pad outputs and SRAM outputs are free
   inputs matched by instance name, ``scan_en`` is held at 0 and
   ``scan_mode`` is compared at 0.
3. Every compare point (register data and reset pins, clock gate enables,
   pad drivers) of the new netlist is compared with the base's. Bit-parallel
   random simulation proposes equivalences and SAT proves or refutes each one.
   A proof that runs out of budget stops the script.
4. For each changed point the script looks for a condition under which the
   base's net on the pin still holds, proves it, and builds logic only for
   the rest. The new logic is cut at nets proved equal or complementary to a
   base net that the patch may load:

   - the net keeps at most eight loads, the library's fanout limit, with the
     new ones;
   - the net's added delay stays within its budget. ``flow/net_slack.tcl``
     writes, for every driven net of the routed base, the worst func-mode
     setup slack through its driver at the slow corner on the base's own
     extracted wires (the flow's timing view), its load and its driver cell.
     The script estimates the added delay as 1.5 times the driver's Liberty
     output slope (ps per fF, the largest over its arcs) times the added
     load (0.3 fF per um of added half-perimeter wire to the new loads, plus
     their pin capacitances), and allows a net (slack - 0.2 ns) / 2, since a
     path may cross two tapped nets. The factor 1.5 comes from the
     derivative's first trial, whose two tapped base nets lost 2.05 ns of
     setup against 1.44 times this estimate without the factor.

   A refused net is removed from the cut candidates and the cut is derived
   again from the logic before it, for up to eight rounds. A refused net
   with no logic before it (a register, port or SRAM output) is kept and
   listed, since no other cut exists; the report lists every refusal and
   every tapped net with its slack, estimate and budget, and sign-off's
   ``slack`` and ``electrical`` items remain the check.
5. The patch logic is mapped onto the spare cell types alone (ABC against a
   copy of the kit's Liberty that holds only those types), new registers onto
   spare flops, which keep their clock leaf where it carries the register's
   clock, and every gate onto the nearest free spare of its type within
   600 um. The derivative's host registers had too few spares of some types
   within 400 um, the script's first reach, for the flags' decode and read
   terms.
6. A revision bit whose tie kind differs moves its read multiplexer load onto
   the partner tie cell.
7. The patched base is proved equal to the new netlist at every compare
   point before the patch and its report are written.

Making and checking the change
------------------------------

``flow/metal_eco.tcl`` applies the patch to the base's ``6_final.odb``, takes
the wires off every touched net, routes those nets by incremental global
routing and detailed routing, and stops if the instance count or any
instance's master, place or orientation changed. The trunk via stage, the
final database, the GDS and the views then follow in ``build/DESIGN/metal``
as for any layout (``METAL=1``).

- Sign-off's ``equiv`` compares the change's final netlist with the current
  RTL's synthesized netlist, and ``rtl`` with the RTL.
- Sign-off's ``[frozen]`` holds the change to the base's ``6_final.def``:
  placement, base layers with fill, clock tree, ports, pins, pin order and
  outline, and Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2.
- ``make xor METAL=1`` XORs the base's and the change's GDS on every layer
  but Metal1 to Metal5 and Via1 to Via4, and ``make xor-cases`` shows it
  failing on a moved cell and a removed TopMetal1 strap.
- The saturation bench runs on the change's final netlist, and the clock
  group report lists each spare flop in use with its clock arrival.

Power grid
==========

The grid is sized for 1.25 times the workload's power. At that power the
static drop must stay within 2% of VDD on each rail, and every supply wire and
via must carry less than 60% of the DC current limit (DCCURRENTDENSITY) of
the technology LEF. The drop is linear in the current, so sign-off holds the
drop at the workload's own power to 1.6%. The chip is flat, so no part of the
budget goes to another level.

The workload power below is an estimate until the power run on the
``workload`` testbench run replaces it. It rests on the typical Liberty and
the SRAM datasheets at 1.2 V, with everything busy and no clock gated.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - clock
     - 6,389 flops at 35 fJ a cycle (``sg13g2_sdfrbpq_1`` clock pin), times
       1.4 for the tree
     - 31.3 mW
   * - logic
     - 38,600 cells, 0.25 transitions a cycle at 6 fJ
     - 5.8 mW
   * - flop data
     - 6,389 flops, 0.2 transitions a cycle at 20 fJ
     - 2.6 mW
   * - SRAM
     - averaging pass, one accumulator and one bank access a cycle, plus
       band-0 frame writes
     - 14.1 mW
   * - leakage
     - allowance
     - 1.0 mW
   * - Sum
     -
     - 54.7 mW

The design value is 60 mW, the sum rounded up for what the estimate leaves out.
At 1.25 times this is 75 mW, or 62.5 mA on each rail at 1.2 V. The limits are
read from the technology LEF of the flow's ihp-sg13g2 platform, and the sheet
resistances from the same LEF, which sign-off also uses.

.. list-table::
   :header-rows: 1

   * - Layer
     - 60% of the DC limit
     - Sheet or cut resistance
   * - Metal1
     - 0.6 mA/um
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 1.2 mA/um
     - 0.103 ohm/sq
   * - TopMetal1
     - 9.0 mA/um
     - 0.021 ohm/sq
   * - TopMetal2
     - 9.6 mA/um
     - 0.0145 ohm/sq
   * - Via1 to Via4
     - 0.24 mA a cut
     - 20 ohm a cut
   * - TopVia1
     - 0.84 mA a cut
     - 4 ohm a cut
   * - TopVia2
     - 6 mA a cut
     - 2.2 ohm a cut

The grid is built as follows.

- Core ring on TopMetal1 (west and east sides) and TopMetal2 (north and
  south), 9 um wide for each net, 3 um apart and 3 um from the core, so both
  rings fit the 30 um band. VDD is the outer ring, as the pads' VDD bus is
  the outer bus. Each supply pad joins its own ring by a strap, described
  under Grid as built.
- TopMetal1 stripes run vertically and TopMetal2 stripes horizontally, 16 um
  wide at a pitch of 100 um for each net, with VDD and VSS 50 um apart. They
  cross the macros as well as the logic.
- At every crossing of a TopMetal1 stripe with a Metal1 rail of its net, a
  via stack joins them, two cuts wide on Via1 to Via4 and TopVia1. There are
  no stripes on Metal2 to Metal5 over the cells.
- Every TopMetal1 and TopMetal2 crossing of one net gets a full TopVia2 array,
  at least 4 cuts.
- The Metal1 rails are the cells' own 0.44 um rails.
- Over each macro, Metal5 straps run horizontally across its Metal4 supply
  pins, 6 um wide at 30 um for each net, with VDD and VSS 15 um apart. The
  first VDD strap starts 3 um from the pin edge, so two VDD straps cross the
  short VDD! pins of the 38.8 um periphery band at the pin edge. Each strap
  crossing gets at least 4 cuts of Via4 to the pins and of TopVia1 to the
  TopMetal1 stripes above.

The widths are not set by current. 16 um at 100 um was chosen so that any
200 um window holds exactly four stripes, which puts TopMetal1 and TopMetal2
at 32% in the core, inside their 25% to 70% density window. The Metal5
straps give 40% over the macros, which have no Metal5 of their own, inside
the 35% to 60% window. The via stacks are kept two cuts wide to leave Metal2
to Metal5 tracks, above all in the transform channel.

The script ``scripts/power_grid.tcl`` reads the LEF limits and resistances
and the SRAM access energies, and solves the ring and mesh as a resistor
network fed at the 6 VDD or 6 VSS pad positions of the pad order above, with
the current spread evenly over the core. For the local checks it takes three
times the mean current density.

.. list-table::
   :header-rows: 1

   * - Item at 1.25 times the workload power
     - Current
     - Derated limit
   * - core current of one rail
     - 62.5 mA
     -
   * - one supply pad (6 for each rail), range over the pads
     - 4.9 to 14.9 mA
     -
   * - core ring, worst segment
     - 4.4 mA
     - 81 mA
   * - TopMetal1 or TopMetal2 stripe, worst segment
     - 7.2 mA
     - 144 mA
   * - TopVia2 crossing
     - 0.41 mA
     - 6 mA a cut
   * - via stack to one Metal1 rail crossing
     - 31 uA
     - 240 uA a cut
   * - Metal1 rail next to a stack
     - 16 uA
     - 264 uA
   * - Metal5 strap over a macro, worst segment (``u_frame``)
     - 0.77 mA
     - 7.2 mA
   * - one macro, 2P_512x32 with both ports busy
     - 9.9 mA
     -

The drop adds up to about 3.2 mV, or 0.26% of VDD at 1.25 times the estimated
power. The mesh and ring give 1.7 mV of it, the via stacks 1.3 mV and the
Metal1 rails 0.1 mV. Both targets hold with margins of about eight times
against the estimate, so the grid need not change unless the power run comes
out several times higher. The sign-off IR analysis on the placed currents
settles the drop.

The ``adc_clk`` trunk from the pad's core pin to the first buffer level is
0.40 um wide and at most 150 um long. Its load is the wire (0.2 fF/um) and
three ``sg13g2_buf_16`` inputs, about 81 fF. Each edge moves the charge C V
in a triangular pulse as long as the pad's transition t, so over a period T
the RMS current is

    I_rms = 2 C V sqrt(2 / (3 t T))

With an edge of 0.07 ns, shorter than the fast corner's pad Liberty gives at
this load (about 0.1 ns), at 1.32 V, and with the same factor of 1.25 as for
the supply, this gives 0.26 mA against the
derated 0.48 mA of a 0.40 um wire on Metal2 to Metal5 (54%). At this width
the trunk may grow to 489 um before it reaches the limit. A via cut carries
0.4 mA by the LEF, 0.24 mA derated, so a single cut would be the trunk's
weakest point. Every trunk via has two cuts, 0.48 mA derated, the same as the
wire. The average
charging current C V f is about 20 times smaller and would understate the
heating.

Workload power
--------------

The power of the peak workload is taken over the busy stretch of the
``workload`` testbench run, from the first interval in which every unit is
busy to the end of the run, by sign-off's power check at the typical corner
with the routed parasitics. It must not exceed 52.0 mW (the goal
``power_mw`` in ``signoff/lacewing.toml``). The pads draw 17.9 mW of it into
the board's 8 pF loads, which the pinout and the interface fix, so the core,
its clock tree and the SRAMs are held to 34.1 mW. Registers that load only on
a strobe run on gated clocks behind the ``clock_gate`` wrapper. Each SRAM
port keeps its read enable at the inverse of its write enable, with the
memory enable alone deciding an access: a version that qualified both with
the memory enable was taken back, because the power check weighs the
macros' state tables by independent pin probabilities and then counted
about a third of the SRAM power (the power integrity notes, section Power
recovery). The grid keeps the design value of 60 mW above.

Grid as built
-------------

The grid script builds the ring, the stripes, the two-cut stacks and the SRAM
straps with the sizes above, and finds the macros and their orientations in
the database. It was measured on the placed design, before the clock tree, and
on the routed one, with the typical Liberty and one toggle rate on every net,
chosen so that the core draws the 60 mW design value. Each rail is fed at its
six supply pads. Four points differ from the derivation.

- Each of the 6 VDD and 6 VSS pads joins the ring of its own net by a strap
  across the 30 um band, and the ring takes no other connection from the pad
  ring's bus. A VDD strap starts on the pad's TopMetal2 pin (65 um wide) and
  a VSS strap on the pad's TopMetal1 VSS bus. On the west and east sides the
  straps run on TopMetal2 over the TopMetal1 rings and meet their own ring
  with TopVia2 arrays. On the north and south sides a VDD strap meets the
  outer ring on TopMetal2, and a VSS strap passes under it on TopMetal1 to
  the inner ring. A strap leaves gaps of 3 um round the other net's stripe
  ends, so it may come in two pieces, and its vias fill the room beside the
  grid's own vias. The straps are 52 to 74 um wide and carry over 400 mA at
  the derated limit, against about 15 mA for one pad at 1.25 times the
  workload, so their width comes from the pads' pins, not from the current.
- Every stripe reaches the ring of its net at both ends (26 TopMetal2 and 17
  TopMetal1 stripes of VDD, 26 and 16 of VSS).
- On the north and south sides the two rings run side by side along the
  whole edge, 3 um apart on TopMetal2, where the kit's recommended rule
  TM2.bR asks for 5 um beside a line over 5 um wide along a run of more than
  50 um. A metal-only step after routing (``flow/ring_space.tcl``) therefore
  takes 1 um off the facing edge of each of these four ring wires, which
  leaves them 8 um wide and 5 um apart. The vias and straps on the rings
  keep their full size, so each stands 1 um out of the trimmed edge, over
  42 um at most on the four-band chip, below the rule's run. A piece of the
  strip shorter than the 2 um TopMetal2 spacing, between two of them or at a
  wire's end, is kept, since the notch would break the spacing rule (one
  such piece on the derivative's north ring lies between a strap and a via
  0.61 um apart). TopMetal1 has no such rule, so the west and east rings
  stay 3 um apart.
- The Liberty gives the clock, the flops and the SRAMs 60 mW on the routed
  design with no data toggling at all (28 mW in the SRAMs, against 14.1 mW in
  the estimate, because every macro is clocked in every cycle). The workload
  will therefore draw more than the design value, and the sign-off power run
  settles by how much.

.. list-table::
   :header-rows: 1

   * - At 60 mW, currents at 1.25 times
     - Placed, VDD / VSS
     - Routed, VDD / VSS
     - Limit
   * - worst static drop
     - 9.9 / 25.9 mV
     - 4.7 / 4.6 mV
     - 19.2 mV (1.6%)
   * - mean drop at the cell pins
     - 1.2 / 1.8 mV
     - 1.1 / 1.5 mV
     -
   * - worst drop at an SRAM
     - 1.2 / 1.9 mV
     - 1.1 / 1.8 mV
     -
   * - Metal1 followpin rail, share of the DC limit
     - 1.48 / 1.14
     - 0.17 / 0.11
     - 0.6
   * - Metal1 inside a cell's supply pin
     - not taken apart
     - 0.16 / 0.15
     - 0.6
   * - two-cut stack
     - 0.80 / 0.62
     - 0.11 / 0.11
     - 0.6
   * - TopMetal1, TopMetal2 and TopVia2
     - 0.094 / 0.065
     - 0.085 / 0.059
     - 0.6

On the placed design all the misses lie in the rows of the 24 clock gates.
Before the clock tree a gate drives its whole gated clock net, and the engine
gate (``u_core.u_xform.u_engine_gate``) drives 1,661 pins, so the rail beside
it carries 0.52 mA to stacks 100 um apart. On the routed design each gate
drives a few tree buffers, and the worst drop is 0.39% of VDD, within the
derivation's range of a few millivolts.

Hand-off views
==============

The Makefile builds the hand-off views from the final routed database with
``make views``, into ``build/views/``, and ``make check-views`` holds them to
the DEF and to sign-off. The integration notes say how each is made.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed chip merged with the cell, pad and SRAM layouts, the bond
       pads, the seal ring and the metal fill
   * - LEF
     - the chip's abstract with its die size and bond pad pins
   * - Liberty
     - timing models at the slow, typical and fast corners, each written in
       a session of its own from constraints without the board driver
   * - netlist
     - the final Verilog netlist with pads, scan chains and clock tree, with
       and without supply connections
   * - SPEF
     - one extraction of the final layout, with copies at 1.12 and 0.88 times
       the capacitance for the slow and fast corners
   * - SDC
     - the constraints of each mode in one file, with the files they source
       written in place

Sign-off
========

The chip is signed off at one level with ``signoff run signoff/lacewing.toml``.
The configuration includes the locked limits in
``signoff/lacewing.limits.toml``, names the modes func and shift with their
constraints, takes the workload run for power and feeds the IR analysis at the
supply pads. Items that do not pass yet stand in ``signoff/pending`` with
their figures.

The trunk vias are a metal-only ECO on the routed database of release 1.0,
so the configuration also holds the final layout to that database in its
``[frozen]`` table: ports, netlist, clock tree, placement, base layers, pins
and outline, and the contacts and top metals, may not change.

The project's own scripts check what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - scan shift
     - In shift mode at 40 ns, a pattern flushed through each of the nine
       chains of the final netlist arrives unchanged at its ``out_data`` pin,
       after exactly as many cycles as the chain holds flops.
   * - four-state start
     - In a four-state simulation from unknown state, with ``rst_n`` low for
       20 ``adc_clk`` cycles and then released, ``out_valid``, ``out_chan``,
       ``irq``, ``out_clk``, and ``spi_miso`` while ``spi_cs_n`` is high, are
       never unknown before an ``adc_clk`` edge, on the RTL and on every
       netlist.
   * - supply EM
     - At 1.25 times the currents of the sign-off IR analysis, every VDD and
       VSS wire carries less than 60% of its layer's DCCURRENTDENSITY times
       its width, and every via less than 60% of its cut limit times its cuts.
   * - clock trunk
     - Every wire of the net from the ``adc_clk`` pad to the first buffer
       level is at least twice its layer's default width, every via on it has
       at least two cuts, and 1.25 times its RMS current, from the formula of
       the power grid section with the extracted load and the pad's output
       transition at each corner, is under the same 60% limit.
   * - metal-only ECO
     - Against release 1.0, rebuilt from its commit, no component is added,
       removed, moved or given another master, and an XOR of the two GDS
       files finds no difference off Metal1 to TopMetal2 and their vias.
   * - metal change of release 1.4.1
     - Against the chip's release 1.4 base, rebuilt from ``rtl/base_1_4``, an
       XOR of the two GDS files finds no difference on any layer but Metal1
       to Metal5 and Via1 to Via4, and the saturation bench passes on the
       change's final netlist.
   * - TopMetal2 wide-line space
     - On the final GDS, no two TopMetal2 edges less than 5 um apart face
       each other over a run of more than 50 um where one of them lies on a
       line at least 5 um wide (the kit's rule TM2.bR, which neither the
       sign-off DRC nor the kit's deck flagged on the core rings 3 um apart).
       The rule's values are read from the kit.
   * - utilization
     - Placed cells and macros cover 51.5% to 52.5% of the core.
   * - die and pads
     - The die is 1.40 times as tall as wide within 0.01. The ring holds 68
       pad cells with the counts and slots of the pad ring section, four
       corners and one bond pad for each pad cell.
   * - floorplan
     - The core is at least 1,669 um wide, the macros are in R0 or MX on the
       manufacturing grid with their pins facing their channels, halos are at
       least 40 um, and no signal wire lies above Metal5 or over a macro.
   * - scan chains
     - Nine chains with the ports and clocks of the scan section, chains 0 to
       7 within one flop of each other, and none ending on a synchronizer's
       first stage.

RTL freeze
==========

The RTL was frozen at commit ``1e9ce82``, once the sign-off's bench,
coverage and mutant checks had passed on it, and its gate-level check on the
synthesized and final netlists of the first routed layout.
From here on a change of function is made as an ECO: the frozen RTL and
scripts stay as they are, and the change is a patch in ``eco/`` that the
Makefile applies to a copy, with its own sign-off configuration. The die
area at freeze is 2,400 x 3,360 um (8.064 mm2).

Commit ``33cb142`` makes ``NUM_BANDS`` a parameter of the chip top and stops
elaboration outside 3 to 4 bands, because the host address map has no room for
a fifth band. At NUM_BANDS = 4 its synthesized netlist is byte for byte the
frozen one, and the equivalence checker proves it equal to the frozen RTL
(EQUIVALENT).
