Host interface and resets
-------------------------

The host unit connects the SPI port to the core. On ``spi_sck`` the SPI
slave shifts frames in and out and turns them into single-word accesses. Each
access is a request whose fields the slave holds in its own registers, and a
toggle that announces it. On ``adc_clk`` the crossing takes the request
through a synchronizer on that toggle, the register file carries it out
itself or passes it to the transform's host port, and the crossing answers
with a toggle of its own and the word that was read. Only one access is in
flight at a time, and accesses are carried out in the order of the frames.

The unit also holds the reset logic of the chip and the wrappers that the
other units use.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``host``
     - both
     - grouping of the host modules, SPI frame reset
   * - ``spi_slave``
     - ``spi_sck``
     - frame decode, shift registers, request registers, core-reset bit
   * - ``host_crossing``
     - ``adc_clk``
     - synchronizers, request capture, acknowledge and read word
   * - ``host_regs``
     - ``adc_clk``
     - address decode, registers, status flags, interrupt
   * - ``host_access``
     - ``adc_clk``
     - ``hm_req`` toward the transform, dropped when the core goes down
   * - ``core_reset``
     - ``adc_clk``
     - core reset from ``rst_n`` and the host's request, ``mem_quiesce``
   * - ``reset_sync``
     - any
     - asynchronous assertion, release on the second edge, scan bypass
   * - ``reset_mux``
     - none
     - reset select in scan mode, a kit ``sg13g2_mux2_1``
   * - ``sync_2ff``
     - any
     - two-flop synchronizer, ports ``clk``, ``rst_n``, ``d``, ``q``
   * - ``clock_gate``
     - any
     - ``sg13g2_slgcp_1`` with ``enable`` on GATE and ``test_enable`` on SCE

The frame format, the register map and the outcome of every collision are
given in the interface description. This section covers the design behind
them.

Ports
~~~~~

``NUM_BANDS`` is 4. Band vectors hold band b in ``[W*b +: W]``.

==========================  =====  ==============  ==================================================
Port                        Dir    Width           Function
==========================  =====  ==============  ==================================================
clk                         in     1               adc_clk
sck                         in     1               spi_sck
rst_n_pad                   in     1               pad reset, raw
scan_mode                   in     1               selects the pad reset for every reset
core_rst_n                  in     1               core reset from ``core_reset``
spi_cs_n, spi_mosi          in     1               SPI pins
spi_miso                    out    1               SPI read data, from a falling-edge register
irq                         out    1               interrupt level, registered on clk
host_core_reset_req         out    1               core-reset bit, synchronized to clk
nco_freq_a, nco_freq_b      out    32              NCO_FREQ_A, NCO_FREQ_B
loop_ctrl                   out    32              LOOP_CTRL
freq_a, freq_b              in     32              FREQ_A, FREQ_B
front_sat                   in     1               front-end saturation pulse
band_hold                   out    NUM_BANDS       BAND_CTRL.HOLD
band_start, band_restart    out    NUM_BANDS       one-cycle pulses on a write of START or RESTART
band_target                 out    16 x NUM_BANDS  BAND_TARGET
band_scale                  out    32 x NUM_BANDS  BAND_SCALE
band_frames                 in     16 x NUM_BANDS  BAND_STATUS.FRAMES
band_start_pending          in     NUM_BANDS       BAND_STATUS.START_PENDING
band_restart_pending        in     NUM_BANDS       BAND_STATUS.RESTART_PENDING
ev_transform_done           in     NUM_BANDS       event pulses, kept in IRQ_STATUS
ev_average_done             in     NUM_BANDS
ev_start_refused            in     NUM_BANDS
ev_saturated                in     NUM_BANDS
hm_req                      out    1               level, held until hm_ack
hm_we, hm_addr, hm_wdata    out    1, 15, 32       steady while hm_req is high
hm_ack, hm_rdata            in     1, 32           acknowledge pulse and read word
==========================  =====  ==============  ==================================================

``core_reset`` has the ports ``clk``, ``rst_n_pad``, ``scan_mode``,
``host_reset_req`` (the host's ``host_core_reset_req``, already on
``adc_clk``), ``core_rst_n`` and ``mem_quiesce``.

Request handshake
~~~~~~~~~~~~~~~~~

The slave issues a request on a rising ``spi_sck`` edge. In that edge it
loads ``req_addr``, ``req_we``, ``req_wdata`` and ``req_first`` and inverts
``req_toggle``. These registers are reset only by ``rst_n``, never by
``spi_cs_n``, because the core side may still read them after the frame has
ended.

On ``adc_clk`` the toggle passes ``sync_2ff``. The crossing takes a request
when the synchronized toggle differs from the last one taken and the last one
has been answered. It then copies the fields into its command registers, so
that ``cmd_valid`` is high in the cycle after. The register file decodes the
command in that cycle. A register access or a refusal is answered on the next
edge. A memory access raises ``hm_req`` on the next edge and is answered on
the edge that samples ``hm_ack``. With the answer the crossing loads the read
word into ``read_data`` (reads only) and copies the request's toggle value
into ``ack_toggle``.

On ``spi_sck`` the acknowledge passes ``sync_2ff``. The slave counts the
port as idle while the synchronized acknowledge equals its own toggle. It
issues a read only when the port is idle, and it loads a read word into its
shift register only when the request for that word has been answered. A write
word is issued as soon as its 32nd bit arrives, without a check, because the
previous access has ended long before (see below).

A read frame fetches one word ahead. The request for word n+1 goes out on the
edge after word n is loaded, so it has 31 ``spi_sck`` periods, while word 0
has 15. Words fetched ahead may never be shifted out, so a read sets a status
flag only for the first word of its frame (``req_first``). No register has a
side effect on read, so a fetch ahead changes nothing.

When a word is not ready at its load edge, the slave sends zeros and inverts
``late_toggle``, which sets STATUS.LATE_READ on the core side. The request
still in flight is then for a word already passed, so the slave waits for its
answer, discards it and requests the next word. A word whose request could not
even go out is skipped. A word shifted out is therefore always either the
right one or zero.

Crossings
~~~~~~~~~

Every signal that crosses between ``spi_sck`` and ``adc_clk`` is listed
below. Paths are named from the launching register in ``u_host``. The bound is
for ``set_max_delay -ignore_clock_latency`` with a false hold, and it is the
data path from the launching clock pin.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Bound
     - Why it is safe
   * - ``u_spi/req_toggle``
     - ``u_crossing/u_req_sync``
     - synchronizer
     - 10 ns
     - a level that changes at most once per request
   * - ``u_spi/req_we``, ``req_first``, ``req_addr``, ``req_wdata``
     - ``u_crossing/cmd_*``
     - qualified by ``u_req_sync``
     - 10 ns
     - loaded in the edge that inverts the toggle and held until the next
       request. A read goes out only after the previous answer and a write
       32 ``spi_sck`` periods after the previous word, while the capture
       comes two or three ``adc_clk`` edges after the toggle reaches the
       synchronizer
   * - ``u_spi/core_reset_bit``
     - ``u_crossing/u_control_sync``
     - synchronizer
     - 10 ns
     - a level held for at least one frame
   * - ``u_spi/late_toggle``
     - ``u_crossing/u_late_sync``
     - synchronizer
     - 10 ns
     - inverts at most once per 32 ``spi_sck`` periods
   * - ``u_crossing/ack_toggle``
     - ``u_spi/u_ack_sync``
     - synchronizer
     - 10 ns
     - a level that changes at most once per request
   * - ``u_crossing/read_data``
     - ``u_spi/transmit``
     - qualified by ``u_ack_sync``
     - 20 ns
     - loaded in the edge that sets the acknowledge and held until the next
       request, which the slave issues only after loading the word. The load
       comes at least two ``spi_sck`` edges (80 ns) after the acknowledge
       reaches the synchronizer.

The bounds only have to keep the data ahead of the synchronized toggle, so
they are loose against the two-edge margin of each synchronizer. They are
kept short all the same, so that the read turnaround below holds with the
placed design.

Within ``adc_clk``, ``u_regs/core_up`` samples ``core_rst_n`` as data. In
functional mode that net comes from the register ``u_reset/core_run``, so the
path is an ordinary ``adc_clk`` path through the reset buffers. The registers
of ``u_regs`` that ``core_rst_n`` resets take their inputs from the host side,
which is reset only by ``rst_n``. This is safe because the host side writes
none of them while the core is down (see Resets).

Read turnaround
~~~~~~~~~~~~~~~

Rising ``spi_sck`` edges of a frame are numbered from 1. The header is
sampled on edges 1 to 16 and the dummy field on edges 17 to 32. The request
for word 0 leaves on edge 17, and the word is loaded on edge 32 and driven
after the falling edge that follows, for the host to sample on edge 33. The
load needs the synchronized acknowledge before edge 32, so the acknowledge
must reach the first stage of ``u_ack_sync`` a setup time before edge 30.
That leaves 13 periods, 520 ns at 25 MHz, for the steps below.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - request crossing (bound)
     - 10 ns
   * - ``u_req_sync``, one missed edge and two stages
     - 30 ns
   * - capture into the command registers
     - 10 ns
   * - decode and ``hm_req``
     - 10 ns
   * - transform host port, ``hm_req`` to ``hm_ack``
     - 18 cycles, 180 ns
   * - acknowledge and read word registered
     - 10 ns
   * - acknowledge crossing (bound)
     - 10 ns
   * - Total
     - 260 ns

The margin is 260 ns, six ``spi_sck`` periods. The transform answers within
18 cycles (a wait of up to 15 cycles for its host phase and three cycles of
access), so a memory read is late only if that answer took more than 44
cycles. A register read takes at most 80 ns. With the 8 dummy bits first
planned, the acknowledge would be due 5 periods (200 ns) after the request,
which a read that waits for the host phase cannot meet. The frame uses 16 dummy bits.
Twelve would do, and sixteen keep the frame in whole bytes, make the header
and the dummy field one 32-bit unit of the bit counter, and leave room for a
later change of the transform's host phase. At 25 MHz no read is late, and
first words become late only above about 50 MHz.

A write word is issued on edge 48 + 32k and the next one 32 periods later.
The longest access, 250 ns, ends well within that, so the core side always
takes a write before the next one comes, up to about 120 MHz.

Resets
~~~~~~

The unit has four reset regions.

.. list-table::
   :header-rows: 1

   * - Region
     - Reset
     - Assertion and release
     - Contents
   * - SPI request side
     - ``rst_n``
     - both asynchronous
     - request registers and toggles, core-reset bit, ``late_toggle``,
       ``u_ack_sync``
   * - SPI frame
     - ``rst_n`` or ``spi_cs_n`` high
     - both asynchronous
     - bit counter, header, shift registers, fetch state, ``spi_miso``
       register
   * - host side of ``adc_clk``
     - ``rst_n`` through ``u_host_reset``
     - asynchronous assertion, release on the second ``adc_clk`` edge
     - crossing, command, status flags, ``hm_req``
   * - core registers in ``host_regs``
     - ``core_rst_n``
     - as the core domain
     - NCO_FREQ_A/B, LOOP_CTRL, band registers, IRQ_STATUS, IRQ_ENABLE,
       ``irq``

The SPI side is released asynchronously, because ``spi_sck`` does not run
between frames and a synchronizer would take the first edges of the first
frame. ``spi_cs_n`` must be high while ``rst_n`` rises, and it must fall at
least half an ``spi_sck`` period before the first rising edge. Sign-off times
that fall as recovery on ``spi_sck``, with the input delay of 8 ns after the
falling edge that the host drives it from. ``spi_cs_n`` must rise no earlier
than the falling edge after the last bit, so that the last word is issued
before the frame logic is reset.

Each region refuses work while the logic behind it is in reset.

- While ``rst_n`` is low every region is in reset. ``spi_miso`` and ``irq``
  are low, ``hm_req`` is low and no frame is decoded.
- While ``spi_cs_n`` is high only the frame logic is in reset, and
  ``spi_miso`` is low. An access already passed to the core side still
  completes.
- While the core domain is in reset the host side counts the core as down.
  Accesses to core registers and memories are then refused, with REFUSED in
  STATUS, and read as zero. ``hm_req`` stays low and its register outputs hold
  their reset values. ID, CONTROL and STATUS stay available, so the host can
  see the reset and end it.

The host side counts the core as down from the cycle in which the
synchronized core-reset bit is high until the cycle after it sees
``core_rst_n`` high again. A memory access that waits for ``hm_ack`` when the
core goes down is dropped at once, ``hm_req`` falls and the access is answered
as refused. The transform may have carried out such a write in its host phase,
so its effect on the memory is not defined. The host side reads
``core_rst_n`` through a register, so after ``rst_n`` it also waits for the
core domain's own release.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

``core_reset`` synchronizes ``rst_n`` with ``reset_sync`` and runs a small
sequence on the host's request. Edge numbers below count from the
``adc_clk`` edge at which ``host_core_reset_req`` is first sampled high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``mem_quiesce`` rises, every unit clears its macro enables on edge 1
   * - 4
     - ``core_rst_n`` falls (from the register ``core_run``)
   * - while the request stays high
     - the core domain stays in reset, ``mem_quiesce`` high
   * - first edge with the request low
     - ``core_rst_n`` and ``mem_quiesce`` rise together

The host side refuses core accesses from edge 0 on, so no write reaches a
core register in the cycles before the reset. A request that falls within the
four quiesce cycles still completes the sequence, so the core is reset for at
least one cycle and never left quiesced without a reset. The request is a
level from a register written by a whole SPI frame, so in practice it lasts
at least two microseconds.

``rst_n`` asserts ``core_run`` at once through ``reset_sync``, and with it
``mem_quiesce`` (its reset value is 1). Both are released on the first
``adc_clk`` edge after the synchronizer releases, so the core leaves reset on
the third ``adc_clk`` edge after ``rst_n`` rises.

Scan mode
~~~~~~~~~

With ``scan_mode`` high every asynchronous reset of the chip comes from
``rst_n`` alone. Each ``reset_sync`` passes ``rst_n`` straight to its output,
``core_rst_n`` is ``rst_n``, and the SPI frame reset ignores ``spi_cs_n``. The
core-reset bit therefore cannot reset any flop while chain 8 shifts. The
selects are kit multiplexers in ``reset_mux``, so synthesis keeps each one a
clean mux on the reset net. ``spi_miso`` comes from the only falling-edge
register of the chip, which chain 8 must order accordingly.

Memory contents after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Memories
   * - ``rst_n``
     - undefined, since the reset can hit a macro access at any time and the
       contents are random at power-up
   * - host core reset
     - kept, because every macro enable is low for three cycles before the
       reset asserts. Sums and frame buffers are as the interrupted work left
       them, and a transform in progress is lost. Windows and corrections
       written by the host are kept, except a write that was dropped when the
       core went down.
   * - ``spi_cs_n`` high
     - not touched

Simulation of the resets
~~~~~~~~~~~~~~~~~~~~~~~~

The SPI side has no clock while it is in reset, so in an event-driven
simulation its registers are reset only by the falling edge of their reset.
A testbench that starts with ``rst_n`` already low and ``spi_cs_n`` already
high never gives that edge, and the SPI registers keep their random start
values. The testbench should start with ``rst_n`` high and ``spi_cs_n`` low,
drop ``rst_n`` after time 0 and then raise ``spi_cs_n``.

In a two-state simulation with random start values, registers on gated clocks
are reset only by a falling edge of ``core_rst_n``, so the testbench releases
the first pad reset with ``adc_clk`` running, lets the core leave reset
(three edges) and asserts ``rst_n`` again. The gated clocks are stopped in
reset, and when ``core_run`` starts low the first pad reset gives
``core_rst_n`` no falling edge. The CIC combs, the CORDIC, the tracking loop,
the stream format and pair registers and the band decimator's sums and pair
registers then keep their start values, and the first samples and band words
after the release are wrong. When the second stage of ``reset_sync`` starts
low, the stream's pad registers also keep theirs until an ``adc_clk`` edge. A
four-state simulation and the chip, where every clear is a level, need no
such care.

Unit test
~~~~~~~~~

``tests/units/host/run.sh`` runs ``host_tb`` with ``host``, ``core_reset`` and
a model of the transform's host port that answers three cycles after a host
phase every 16 cycles. It runs in Icarus Verilog, and in Verilator from zero,
all-ones and two random start states. It checks every register, burst reads
and writes of each memory, half-0 refusal, unmapped and read-only addresses,
the interrupt fields and timing, an event against its clearing write, late
reads with a slow port, a frame cut in a word, the core reset with accesses
during it and after it, a core reset while an access waits, a pad reset in
mid-frame and the scan bypass. It also writes every writable core register
and reads each one back after the writes to all the others, in two passes
(forward and reversed order), and checks that a write dropped by a host core
reset sets REFUSED. ``scan_en`` is tied low, so that the write and response
clock gates act in Icarus Verilog. The run at commit ``c4c782d`` printed::

    first-word margin at 25 MHz: 7 SCK periods over 36 loads
    irq rose 2 cycles after the event
    late frames: 24 late and 6 good words
    mem_quiesce leads the core reset by 4 cycles
    HOST UNIT PASS

The margin is the smallest number of ``spi_sck`` edges between a read word
becoming ready and its load, over 12 frames at shifted SCK phases. Six
changes to the RTL (an 8-bit dummy field, half-0 writes passed,
no quiesce delay, the skip of a lost word, no drop of a waiting access, the
core-down term of the core-reset bit) each made the run fail. The top-level
testbench is the reference for the chip, and this bench does not replace it.
