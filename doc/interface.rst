=======================
Lacewing-PNA interface
=======================

Lacewing-PNA takes a dual ADC's interleaved bus and its 100 MHz clock on the
west edge, sends the band-0 phase stream with a forwarded clock on the east
edge, and is controlled by a host over SPI on the north edge. The host writes
registers and memories, starts and averages transforms, and reads the
per-bin cross-spectra back. This note gives what is seen at the pins, the SPI
frames, the register and memory map, and the outcome wherever two requests
meet. Numbers are for the four-band chip ``lacewing`` (``NUM_BANDS`` = 4).
The five-band derivative ``lacewing5`` has the same pins, frames and map,
and adds band 4 as the section Band count gives it. The speed grade
``lacewing_125`` is the four-band chip at 125 MHz, and the section Speed
grade gives what changes at its pins.

Ports
=====

Every signal port sits on a pad of the kit's I/O library. Clocks and timing
are at the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pad
     - Edge
     - Clock
     - Function and timing
   * - ``adc_clk``
     - in
     - sg13g2_IOPadIn
     - west
     - itself
     - the ADC's data clock, 100 MHz, clocks the whole core
   * - ``adc_data[11:0]``
     - in
     - sg13g2_IOPadIn
     - west
     - ``adc_clk``
     - ADC word, two's complement, valid 1.0 ns to 4.5 ns after each rising
       edge
   * - ``adc_chan``
     - in
     - sg13g2_IOPadIn
     - west
     - ``adc_clk``
     - channel of the word, high for B, must alternate every cycle
   * - ``out_clk``
     - out
     - sg13g2_IOPadOut30mA
     - east
     - from ``adc_clk``
     - forwarded ``adc_clk``, runs in every reset
   * - ``out_data[15:0]``
     - out
     - sg13g2_IOPadOut30mA
     - east
     - ``out_clk``
     - band-0 phase, full scale plus and minus pi, output delay 0 ns to
       4.0 ns into 8 pF
   * - ``out_valid``
     - out
     - sg13g2_IOPadOut30mA
     - east
     - ``out_clk``
     - high for one cycle with each new sample
   * - ``out_chan``
     - out
     - sg13g2_IOPadOut30mA
     - east
     - ``out_clk``
     - channel of ``out_data``, high for B
   * - ``spi_sck``
     - in
     - sg13g2_IOPadIn
     - north
     - itself
     - SPI clock, at most 25 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - sg13g2_IOPadIn
     - north
     - ``spi_sck``
     - frame select, active low, asynchronous reset of the frame logic
   * - ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - north
     - ``spi_sck``
     - sampled on the rising edge, launched by the host 0 ns to 8 ns after
       the falling edge
   * - ``spi_miso``
     - out
     - sg13g2_IOPadOut16mA
     - north
     - ``spi_sck``
     - changes after the falling edge, output delay 0 ns to 8 ns before the
       rising edge, low outside read data
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - north
     - none
     - chip reset, active low, asynchronous
   * - ``irq``
     - out
     - sg13g2_IOPadOut16mA
     - north
     - none
     - interrupt, active-high level from a register on ``adc_clk``
   * - ``scan_mode``
     - in
     - sg13g2_IOPadIn
     - north
     - none
     - tied low in operation, high selects the scan chains and reset bypass
   * - ``scan_en``
     - in
     - sg13g2_IOPadIn
     - north
     - none
     - tied low in operation, high shifts the scan chains

``spi_sck`` is asynchronous to ``adc_clk``. The stream leaves on the
``adc_clk`` edge that also launches ``out_clk``, and the board captures it on
the next ``out_clk`` edge. A band-0 sample reaches ``out_data`` 24 cycles
after the ``adc_clk`` edge that samples the ADC word completing it, after
every reset. The stream carries channel A and then channel B one cycle later,
one pair every 32 cycles. Between samples ``out_data`` and ``out_chan`` keep
their values. The front-end section of the specification gives the pipeline
and the word formats bit by bit.

Resets
======

There are two reset domains. ``rst_n`` resets both. The host can reset the
core domain alone with CONTROL.CORE_RESET, and ``spi_cs_n`` high resets the
SPI frame logic alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing
     - Seen at the ports during the reset
     - Memories afterwards
   * - ``rst_n`` low
     - asserts at once. The core leaves reset on the third ``adc_clk`` edge
       after ``rst_n`` rises, the SPI port at once.
     - ``out_data``, ``out_valid``, ``out_chan``, ``irq`` and ``spi_miso``
       low, ADC words dropped, no frame decoded, CONTROL.CORE_RESET cleared
     - undefined
   * - CORE_RESET = 1
     - memories quiesced on the first ``adc_clk`` edge that sees the bit,
       core reset four edges later, released on the first edge that sees the
       bit clear
     - stream outputs and ``irq`` low, ADC words dropped, no transform.
       SPI frames work. ID, CONTROL and STATUS can be accessed, every other
       access is refused.
     - kept, except sums and frames of interrupted work and a host write that
       was dropped
   * - ``spi_cs_n`` high
     - asserts and releases at once
     - ``spi_miso`` low, the frame ends
     - not touched

After either core reset every core register holds its reset value below, the
front end accepts words from the first channel-A word on, the interval
counter starts from 0, and each band skips its scheduled transforms until it
has stored 1,024 live pairs.

The board must keep these rules.

- ``rst_n`` is low until the supplies and ``adc_clk`` are stable.
- ``spi_cs_n`` is high while ``rst_n`` rises, and falls no earlier than
  20 ns after it.
- In scan mode ``rst_n`` drives every asynchronous reset directly, and
  ``spi_cs_n`` and CORE_RESET reset nothing, so ``rst_n`` stays high while
  patterns are shifted and captured.

In an event-driven simulation the SPI registers are reset only by the
falling edge of their reset, because ``spi_sck`` does not run. A testbench
should start with ``rst_n`` high and ``spi_cs_n`` low, drop ``rst_n`` after
time 0, and then raise ``spi_cs_n``. In a two-state simulation with random
start values, registers on gated clocks are reset only by a falling edge of
``core_rst_n``, so the testbench releases the first pad reset with
``adc_clk`` running, lets the core leave reset (three edges) and asserts
``rst_n`` again.

SPI frames
==========

The port is an SPI slave in mode 0. ``spi_sck`` idles low, both sides sample
on the rising edge, and each side changes its output after the falling edge.
Bits go most significant first. A frame starts when ``spi_cs_n`` falls and
ends when it rises.

A frame opens with a 16-bit header. Bit 15 is 1 for a read and 0 for a
write, and bits 14:0 are the word address.

- A write frame continues with one or more 32-bit words, written to the
  address, the address plus 1 and so on. A word is written once all its 32
  bits have arrived.
- A read frame continues with a 16-bit dummy field, during which
  ``spi_miso`` is low, and then with 32-bit words from the address, the
  address plus 1 and so on, for as long as ``spi_sck`` runs.

``spi_miso`` is low in the header, in the dummy field, in write frames and
while ``spi_cs_n`` is high. Addresses wrap from 0x7FFF to 0x0000. Accesses
are carried out one at a time in the order of their bits, across frames too,
so a read after a write to the same address returns the written word.

.. list-table::
   :header-rows: 1

   * - Frame
     - Rising edges
     - Content
   * - write
     - 1 to 16
     - header
   * - write
     - 17 + 32k to 48 + 32k
     - word k, written after edge 48 + 32k
   * - read
     - 1 to 16
     - header
   * - read
     - 17 to 32
     - dummy field, ``spi_miso`` low
   * - read
     - 33 + 32k to 64 + 32k
     - word k on ``spi_miso``

Read turnaround
---------------

The read of word 0 starts on edge 17 and must be ready by edge 30. That is
13 periods, 520 ns at 25 MHz, against a worst case of 260 ns for a memory
read that waits for the engine's host phase and 80 ns for a register. Later
words are fetched one ahead and have 31 periods. The derivation is in the
host section of the specification.

A word that is not ready when its first bit must be driven goes out as zero,
and STATUS.LATE_READ is set. The words after it are still the right ones or
zero, never a wrong word. Within 25 MHz and the engine's answer of at most 18
cycles, no read is late.

A memory write lands at most 21 ``adc_clk`` cycles after the last ``spi_sck``
edge of its frame: two synchronizer stages, the capture of the request, up to
16 cycles for the host phase and the write itself.

Frame timing
------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sck`` frequency
     - at most 25 MHz
   * - ``spi_mosi`` and ``spi_cs_n`` after the falling edge
     - 0 ns to 8 ns (input delay)
   * - ``spi_miso`` before the rising edge
     - 0 ns to 8 ns (output delay)
   * - ``spi_cs_n`` fall to the first rising edge
     - at least half a period, timed as recovery on ``spi_sck``
   * - last rising edge to ``spi_cs_n`` rise
     - at least half a period
   * - ``spi_cs_n`` high between frames
     - at least one period

Frames cut short
----------------

A frame may end at any bit.

- A frame that ends within its header does nothing.
- A write frame writes every word that was complete, and nothing of the
  word that was cut.
- A read frame whose header is complete reads word 0 once ``spi_sck`` has
  given edge 17. The read counts for the status flags even if no bit of it
  is shifted out.

Address map
===========

Addresses are 15-bit word addresses. Words are 32 bits.

.. list-table::
   :header-rows: 1

   * - Range
     - Target
     - Word
   * - 0x0000-0x00FF
     - registers
     - see below, unassigned addresses are unmapped
   * - 0x1000-0x1FFF
     - frame buffer of band addr[11:10], index addr[9:0]
     - [31:16] phase B, [15:0] phase A
   * - 0x2000-0x2FFF
     - accumulator of band addr[11:10], bin addr[9:1], half addr[0]
     - half 0 [31:0] of the 64-bit word, half 1 [63:32]
   * - 0x3000-0x31FF
     - window w[addr[8:0]]
     - [15:0] w, unsigned, [31:16] read as 0
   * - 0x5000-0x53FF
     - frame buffer of band 4, index addr[9:0] (five bands)
     - as for 0x1000
   * - 0x6000-0x63FF
     - accumulator of band 4, bin addr[9:1], half addr[0] (five bands)
     - as for 0x2000
   * - all others
     - unmapped
     -

The 64-bit accumulator word is {correction[15:0], sum im[23:0], sum re[23:0]},
so half 0 holds {sum im[7:0], sum re[23:0]} and half 1 holds
{correction[15:0], sum im[23:8]}. Frame index 0 is the oldest pair when a
transform starts from a write pointer of 0, which is the case while the band
is held.

A write to half 1 sets only the correction (data bits 31:16) under the
macro's bit mask, and data bits 15:0 are ignored. A write to half 0 is
refused by the host interface, never reaches the memory, and sets
STATUS.ACCUM_REFUSED. Sums can be cleared only by a restart.

Band count
----------

The chip is built with 3, 4 or 5 bands, and ID bits 7:0 read the count. The
memory band is {addr[14], addr[11:10]} in regions 1, 2, 5 and 6 (addr[13:12]
1 for a frame buffer, 2 for an accumulator), so bands 0 to 3 keep their
four-band addresses and band 4 lies at 0x5000 and 0x6000. The registers of
band b lie at 0x010 + 4b, so band 4's are 0x020 to 0x023.

Every address of a band that the chip lacks is unmapped, as any other:

.. list-table::
   :header-rows: 1

   * - Chip
     - Unmapped band addresses
   * - five bands (``lacewing5``)
     - none
   * - four bands (``lacewing``)
     - band 4: 0x020-0x023, 0x5000-0x53FF, 0x6000-0x63FF
   * - three bands
     - band 3: 0x01C-0x01F, 0x1C00-0x1FFF, 0x2C00-0x2FFF, and band 4's

A write to one of them changes nothing, and a read returns 0. Both set
STATUS.BAD_ADDRESS when they count for the flags (see STATUS), also while the
core is down. The IRQ bits of a band that the chip lacks read as 0 and
ignore writes.

Speed grade
===========

``lacewing_125`` is the four-band chip clocked at 125 MHz by a 62.5 MS/s
dual ADC. Its pins, pads, SPI frames, address map and registers are those of
``lacewing``, and ID reads the same value. What changes is the clock and the
time that each cycle takes.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lacewing``
     - ``lacewing_125``
   * - ``adc_clk``, ``out_clk``
     - 100 MHz
     - 125 MHz
   * - ``adc_data``, ``adc_chan`` valid after each rising edge
     - 1.0 ns to 4.5 ns
     - 1.0 ns to 4.5 ns, so the word is stable for 4.5 ns instead of 6.5 ns
   * - stream output delay into 8 pF, against ``out_clk`` at the pins
     - 0 ns to 4.0 ns
     - 0 ns to 4.0 ns, which leaves the board 4.0 ns of an 8.0 ns period
   * - ``spi_sck``, SPI input and output delays
     - at most 25 MHz, 8 ns
     - unchanged
   * - ``rst_n`` and ``irq`` delay bound
     - 10 ns
     - 8 ns
   * - sample to stream latency
     - 24 cycles, 240 ns
     - 24 cycles, 192 ns
   * - transform, band interval
     - 6,182 and 16,384 cycles
     - the same cycles, 49.5 us and 131 us
   * - bin spacing of each band
     - as the specification gives it
     - 1.25 times as wide

Everything that the other sections count in ``adc_clk`` cycles holds in
cycles: the stream's pair every 32 cycles, the 21 cycles after which a memory
write lands, the engine's answer within 18 cycles and the host phase. An SPI
frame lasts as long in ns as at 100 MHz, so more ``adc_clk`` cycles pass
during it. A single-word write frame at 25 MHz ends about 238 cycles after it
opens, against 190 at 100 MHz. Reads keep more margin than at 100 MHz,
because the engine's answer takes 20% less time.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - 0x000
     - ID
     - RO
     - 0x4C57_0104
     - host
   * - 0x001
     - CONTROL
     - RW
     - 0x0000_0000
     - SPI, reset by ``rst_n`` only
   * - 0x002
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - host, reset by ``rst_n`` only
   * - 0x003
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - core
   * - 0x004
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - core
   * - 0x006
     - REVISION
     - RO
     - metal revision
     - host
   * - 0x007
     - SAT_CHANNEL
     - W1C
     - 0x0000_0000
     - core, from metal revision 1
   * - 0x008
     - NCO_FREQ_A
     - RW
     - 0x0000_0000
     - core
   * - 0x009
     - NCO_FREQ_B
     - RW
     - 0x0000_0000
     - core
   * - 0x00A
     - LOOP_CTRL
     - RW
     - 0x0000_0000
     - core
   * - 0x00C
     - FREQ_A
     - RO
     - live
     - core
   * - 0x00D
     - FREQ_B
     - RO
     - live
     - core
   * - 0x010 + 4b
     - BAND_CTRL of band b
     - RW
     - 0x0000_0000
     - core
   * - 0x011 + 4b
     - BAND_TARGET of band b
     - RW
     - 0x0000_0000
     - core
   * - 0x012 + 4b
     - BAND_SCALE of band b
     - RW
     - 0x0011_2AA0
     - core
   * - 0x013 + 4b
     - BAND_STATUS of band b
     - RO
     - live
     - core

Registers of the core domain are refused while the core is in reset (see
Refused accesses). NCO_FREQ_A, NCO_FREQ_B, LOOP_CTRL and BAND_SCALE keep all
32 bits as written. In the other registers, bits not listed read as 0 and
ignore writes.

ID
--

Bits 31:16 are 0x4C57, bits 15:8 the version (1) and bits 7:0 NUM_BANDS.

REVISION
--------

Bits 3:0 give the metal revision of the chip and bits 31:4 read 0. Each bit
is the output of a tie cell, and the layout keeps a tie cell of the other
kind beside it, so a change in the metal layers alone can set or clear any
bit. The register reads 0 on the base layers of release 1.4 and 1 after the
metal change of release 1.4.1, and every later metal-only change raises
it. Like ID it can be read while the core is in
reset, and a write sets BAD_ADDRESS and changes nothing.

SAT_CHANNEL
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Set by
   * - 0
     - SAT_A
     - W1C
     - a band output of channel A saturating
   * - 1
     - SAT_B
     - W1C
     - a band output of channel B saturating

The register is present from metal revision 1 (release 1.4.1), and the
address is unmapped on revision 0. FRONT_SAT in IRQ_STATUS is set by either
event, and each flag is set on the same ``adc_clk`` edge as FRONT_SAT by the
event of its own channel. The flags are sticky, and writing 1 to a bit clears
it, while writing 0 leaves it. An event in the same cycle as a write that
clears its bit leaves the bit set. The core reset (``rst_n`` or CORE_RESET)
clears both, and an access while the core is down is refused like any core
register. Clearing FRONT_SAT leaves the flags, and clearing a flag leaves
FRONT_SAT and ``irq``, so a host that takes the interrupt reads SAT_CHANNEL
to find the input to turn down, and clears both registers.

CONTROL
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Function
   * - 0
     - CORE_RESET
     - RW
     - 1 holds the core domain in reset

The bit takes effect at the rising ``spi_sck`` edge of the last bit of the
word. It reads back through the synchronizer on ``adc_clk``, so a read in a
later frame returns the written value.

STATUS
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Set by
   * - 0
     - CORE_DOWN
     - RO
     - the core domain is in reset or being put into it
   * - 1
     - REFUSED
     - W1C
     - an access to a core register or memory while the core was down
   * - 2
     - BAD_ADDRESS
     - W1C
     - an access to an unmapped address, or a write to a read-only register
   * - 3
     - ACCUM_REFUSED
     - W1C
     - a write to accumulator half 0
   * - 4
     - LATE_READ
     - W1C
     - a read word that was not ready when its first bit was due

REFUSED, BAD_ADDRESS and ACCUM_REFUSED are set by every write and by the
first word of a read frame. Later words of a read frame are fetched ahead and
may never be shifted out, so they set no flag, and a refused or unmapped one
reads as 0. A write to a read-only core register while the core is down sets
BAD_ADDRESS and not REFUSED. A write to accumulator half 0 while the core is
down sets REFUSED and not ACCUM_REFUSED. Writing 1 to a W1C bit clears it,
and a flag set in the same cycle stays set.

IRQ_STATUS and IRQ_ENABLE
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Set by
   * - b (3:0, 4:0 at five bands)
     - TRANSFORM_DONE[b]
     - a transform of band b ended
   * - 8 + b (11:8, 12:8)
     - AVERAGE_DONE[b]
     - the transform that made the frame count of band b equal to its
       non-zero target. AVERAGE_DONE pulses only with that transform.
   * - 16 + b (19:16, 20:16)
     - START_REFUSED[b]
     - a START of band b came while one waited
   * - 24 + b (27:24, 28:24)
     - SATURATED[b]
     - a value of the transform of band b saturated
   * - 31
     - FRONT_SAT
     - a band output of the front end saturated

IRQ_STATUS bits are sticky and cleared by writing 1. IRQ_ENABLE has the same
layout. ``irq`` is high while any bit is set in both. The event pulse is high
for one ``adc_clk`` cycle, the status bit sets on the edge that ends it, and
``irq`` rises on the next edge. So ``irq`` rises two cycles after the edge
that launches the event, plus the pad. After a write that clears the last
enabled bit, or disables it, ``irq`` falls one cycle later. SATURATED[b]
comes with TRANSFORM_DONE[b] of the same transform, and AVERAGE_DONE[b] too
when the count becomes equal to the target. A host that wants an edge for
every event clears the bit first.

NCO_FREQ_A, NCO_FREQ_B, LOOP_CTRL, FREQ_A, FREQ_B
-------------------------------------------------

NCO_FREQ_A and NCO_FREQ_B are the base frequency words of the two NCOs, and
FREQ_A and FREQ_B the words in use, which include the tracking loop's
correction. With the loop open FREQ follows NCO_FREQ one cycle later.

.. list-table::
   :header-rows: 1

   * - LOOP_CTRL bits
     - Field
     - Function
   * - 0
     - ENABLE_A
     - close channel A's loop
   * - 1
     - ENABLE_B
     - close channel B's loop
   * - 11:8
     - PROP_SHIFT
     - proportional gain 2^PROP_SHIFT frequency LSB per phase LSB
   * - 19:16
     - INT_SHIFT
     - integral gain 2^(INT_SHIFT - 12) frequency LSB per phase LSB and sample

The tracking loop's delay and arithmetic are given in the front-end section
of the specification. The loop acts 22 cycles after the word that completes
a sample.

BAND_CTRL
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Function
   * - 0
     - HOLD
     - RW
     - stops the band's writes and scheduled transforms, write pointer 0
   * - 1
     - START
     - W, reads 0
     - requests one transform of the band on its current frame
   * - 2
     - RESTART
     - W, reads 0
     - the next averaging pass writes its products in place of adding them

A write of BAND_CTRL also writes HOLD, so a host that starts a held band
writes 0x3. START and RESTART each give a one-cycle pulse to the engine in the
cycle after the write.

BAND_TARGET
-----------

Bits 15:0 hold the frame target. Scheduled transforms stop while the frame
count is at or above a non-zero target, and AVERAGE_DONE is raised (see
IRQ_STATUS). 0 means no target.

BAND_SCALE
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - ws
     - 0
     - window gain 2^(ws - 1), 0 halves the record
   * - 5:4, 7:6, 9:8, 11:10, 13:12
     - sh_0 to sh_4
     - 2 each
     - radix-4 stage s divides by 2^sh_s
   * - 21:16
     - sa
     - 17
     - shift of the corrected cross product into the sums
   * - 15:14, 31:22
     - none
     - 0
     - read as written, not used

The reset value gives an overall scaling of 1/2,048 from frame to spectrum.
The transform section of the specification gives the arithmetic.

BAND_STATUS
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 15:0
     - FRAMES
     - frames averaged since the last restart, saturating at 65,535
   * - 16
     - START_PENDING
     - a host start waits for its slot
   * - 17
     - RESTART_PENDING
     - the next averaging pass writes in place

Refused accesses
================

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - unmapped address, write to ID, REVISION, FREQ_A, FREQ_B or BAND_STATUS
     - no effect, reads 0, BAD_ADDRESS
   * - core register or memory while CORE_DOWN
     - no effect, reads 0, REFUSED
   * - write to accumulator half 0
     - no effect, ACCUM_REFUSED
   * - read word not ready in time
     - zero shifted out, LATE_READ

The host interface passes only memory addresses to the engine, and no access
reaches the engine, a core register or the memories while the core domain is
in reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host and engine on ``u_frame``
     - The host owns one cycle in 16 (the host phase), which band writes and
       the engine never use, so no access is lost. A transform uses a host
       word if the write lands before the window pass reads that index, and
       the old word otherwise. The host should hold the band while it loads
       a frame.
   * - host and engine on ``u_window``
     - as for ``u_frame``, per window word
   * - host and engine on ``u_accum``
     - A correction written between the engine's read of a bin and its
       write of the sums is kept, and that pass uses the old correction.
       A host read of the sums gets the old or new sums of a bin, as it
       comes before or after the engine's write. The frame count and the
       target let the host read a complete average.
   * - START while a start of the band waits
     - The engine refuses it, and START_REFUSED[b] is set. The waiting start
       runs as planned.
   * - START and RESTART in one write
     - Both pulses reach the engine in the same cycle, and both take effect,
       except in the case below.
   * - START, or START and RESTART, in the cycle in which a waiting start
       of the band is taken
     - A START in the cycle in which a waiting start of the band is taken
       is refused, and a RESTART in that cycle applies to the next pass.
   * - RESTART in the cycle a transform of the band ends
     - The restart wins, so the next pass writes in place.
   * - event and its clearing write in one cycle
     - The bit stays set, and ``irq`` stays high if enabled.
   * - LATE_READ event and a STATUS write that clears it in one cycle
     - The flag stays set.
   * - host write of BAND_TARGET, BAND_SCALE or LOOP_CTRL while the engine
       or the loop runs
     - The new value reaches the unit on the edge after the write. The
       engine takes BAND_SCALE when a transform starts, so a new value
       applies from the next transform of the band.
   * - host read of BAND_STATUS, FREQ_A or FREQ_B
     - The value of the cycle in which the core side performs the read,
       which is up to 16 ``spi_sck`` periods before the first bit of word 0
       leaves and up to 32 periods before that of a later word.
   * - frame cut by ``spi_cs_n``
     - See Frames cut short. An access already handed to the core side
       completes.
   * - any access while the core domain is in reset
     - refused as above, ID, CONTROL and STATUS excepted
   * - memory access waiting for the engine when the core reset comes
     - The access is dropped and answered as refused. A write may or may not
       have reached the memory.
   * - ``rst_n`` while CORE_RESET is 1
     - Everything is reset and CORE_RESET is cleared, so the core leaves
       reset when ``rst_n`` rises.
   * - ``rst_n`` or ``spi_cs_n`` during a frame
     - The frame ends at once, as for a cut frame.
   * - two SPI frames
     - Strictly in order. A new frame's first access waits until the last
       access of the frame before has completed.

What was run
============

The register map, the frame format, the turnaround and the reset behaviour of
the host interface were checked by its unit testbench (the host section of
the specification lists the cases and figures). The rows on the memories and
the engine summarize the transform section of the specification and are
checked only by the top-level testbench. The front-end rows summarize the
front-end section.
