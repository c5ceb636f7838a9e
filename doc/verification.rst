============
Verification
============

The top-level testbench ``lacewing_tb`` drives the chip only at its pins. It
instantiates ``lacewing`` as ``dut``, runs ``adc_clk`` at the period given by
``+period_ns`` (10 ns) with channel A and channel B words alternating on the
bus, acts as the SPI host in mode 0 at 25 MHz, and holds ``scan_mode`` and
``scan_en`` low in every run but ``scan``. It observes ``out_clk``,
``out_data``, ``out_valid``, ``out_chan``, ``spi_miso`` and ``irq``. The
bench is written from the specification and the interface description. It
does not look inside the design.

The bench sits in ``tb/lacewing_tb.sv``, which includes its runs from
``tb/lacewing_tb_runs.sv``. Each run is selected with ``+test=NAME``, ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line, and has a watchdog on the
number of ``adc_clk`` edges. Expected results come from the reference models
through ``model/make_vectors.py``, which writes ``tests/cases/bench/*.hex``.
The stimulus is generated inside the bench, so only expected results are
stored (about 110 kB in all).

Stimulus
========

All noise comes from one generator. Every ADC word, of either channel, clocks
a 32-bit Galois LFSR twelve times and takes the low twelve bits of its state
as the two's complement word. The LFSR shifts right and XORs 0xA3000000 into
the state when the bit shifted out is 1. The bench seeds it so that its first
word is a channel-A word, which is the model's ``noise_words()``. Words before
the seed are zero. The words change 3 ns after each rising edge, inside the
board's window of 1.0 ns to 4.5 ns.

Frames that the host loads use the same LFSR, clocked 16 times for each draw.
Word n of a frame takes two draws d0 and d1 as signed 16-bit values and holds
phase A = d0 / 4 and phase B = A + d1 / 32 (arithmetic shifts), so the two
channels share most of their phase noise and the cross-spectrum is far from
zero. The correction of bin k of band b is 0x4000 + ((40503 k + 7919 b) mod
32768). The window is a Hann window, w[n] = round(65535 sin^2(pi (n + 0.5) /
1024)), stored in ``frames.hex``.

SPI frames open at a pseudo-random offset of 0 ns to 10 ns against
``adc_clk``, because the two clocks are unrelated. Register writes whose
landing edge matters to the model open instead exactly on a falling
``adc_clk`` edge, so that the last bit of the word arrives 5 ns after the
190th rising edge that follows.

How results are compared
========================

Stream
------

After every reset the stream is compared sample by sample with the front-end
model, starting from the first accepted channel-A word (a0). After ``rst_n``,
a0 follows from the interface description: the core leaves reset on the third
``adc_clk`` edge after ``rst_n`` rises, so the fourth edge is the model's edge
0, and a0 is that edge or the next one, whichever carries a channel-A word.

Two things are not fixed at the pins, and the model is run once for each
possibility. The edge at which a register write reaches the front end depends
on the SPI crossing, and the check allows it to land 2 to 8 edges after the last bit
of the word. The release of a host core reset goes through the same crossing,
and the check allows a0 to lie 192 to 202 edges after the release frame opens. Each
distinct outcome is stored, the stream must match one of them exactly, and
the latency is then taken against that outcome's a0. The data alone decides
the outcome, so a longer or shorter pipeline still shows as a different
latency and is not hidden by the choice.

The first 256 samples of a long segment, and every sample of a short one, are
compared one by one. After that, each block of 128 samples is compared as a
32-bit FNV-1a signature over (channel << 16) | phase, which keeps the vector
files small and still places a fault within 64 pairs.

Latency
-------

The latency of a sample is counted from the ``adc_clk`` edge at which the pad
register samples the ADC word that completes it to the ``out_clk`` edge at
which the board captures it. Sample k of channel c (0 for A) is completed by
that channel's word 16k + 15, so it is captured at edge a0 + 32k + 30 + c. The
bench samples the stream on the falling edge of ``out_clk`` after the rising
edge that launched it, and the board capture is the next rising edge. Every
timed sample must show the specified 24 cycles.

Transform figures
-----------------

A band-0 frame closes with the last channel-B stream word launched before the
window pass starts, which is two cycles after the slot at offset 0 of the
interval. The bench finds that word on the pins, with the intervals counted
from the core's edge 0.

- ``transform_cycles`` is the ``irq`` edge of a transform-done event minus that
  stream word, for a transform at offset 0. For a transform at offset 8,192
  the same stream word plus 8,192 cycles is the reference.
- ``band_service_cycles`` is the ``irq`` edge of the last transform-done event
  of an interval minus that stream word.

To see every event as an ``irq`` edge, a service process reads IRQ_STATUS
after each rising edge and writes the bits back to clear them.

The transform of a held band takes a fixed number of cycles, because the
host phases are reserved whether the host uses them or not and the band
stores no pairs. Its transform-done event rises 6,135 cycles after the slot,
and ``irq`` two edges after that. The offset counter reads 1 after edge 0, so
the slot at offset 8,192 begins after edge 8,191 of the interval, and every
held-band transform must raise ``irq`` exactly at edge 14,328 of its
interval. This places a host start on its slot to the cycle.

Scan
----

The ``scan`` run holds ``scan_mode`` high throughout. It first checks the
reset bypass. With ``adc_clk`` stopped, ``rst_n`` is pulsed and an ID read is
shifted in, and ``adc_clk`` gives exactly six edges after rising ``spi_sck``
edge 17, which issues the request. The crossing acknowledges a register read
on the fifth edge after its request (two synchronizer stages, capture, the
register's answer, the acknowledge), so the word is right only if the host
side of ``adc_clk`` left reset with ``rst_n`` itself. A release through its
synchronizer would take two of the six edges.

The run then raises ``scan_en`` and shifts for 1,600 cycles at 40 ns, with
``spi_sck`` in phase with ``adc_clk``. A pseudo-random bit enters each chain
on ``adc_data[k]`` 3 ns after every rising edge, and ``out_data[k]`` is
sampled 3 ns before the next one. Each output must repeat its input after a
whole number of shift cycles d (0 to 1,000), the same d over the last 600
cycles. ``spi_cs_n`` is high for eight cycles at cycle 1,100, inside that
window.

Between the ID read and the shift, the run checks two things that only scan
mode can reach, because there ``rst_n`` resets the host side directly and
``adc_clk`` may stop. ``spi_cs_n`` resets no frame logic in scan mode, so
each frame below follows a pulse of ``rst_n``.

- A two-word ID read with ``adc_clk`` stopped is late at three loads, which
  leaves the late-read level high, and 20 edges carry it across. A pulse of
  ``rst_n`` with ``adc_clk`` stopped must then clear both synchronizer
  stages. STATUS, read in the first frame after that reset, must be 0, and a
  stage without reset shows LATE_READ there.
- CORE_RESET resets nothing in scan mode, and the memories must stay
  quiesced while it is set. After a reset band 0 is live and stores a pair
  every 32 edges from index 0. The run writes 48 markers at frame index 256
  at 100 MHz SCK, reads the last one back in the next frame, sets CORE_RESET
  in the frame after that and holds it for 320 pair times, which would carry
  the write pointer past the markers, and then reads them back after a
  reset. Every marker must be kept.

The markers are read back across pulses of ``rst_n``. This rests on the
simulation models keeping the words, not on the chip, whose memory contents
are undefined after ``rst_n`` (specification, Resets). In simulation a pulse
of ``rst_n`` drops a host write that has not landed yet. A memory write
lands at most 21 ``adc_clk`` edges after the rising ``spi_sck`` edge of its
last bit: two synchronizer stages, capture, the access request, up to 16
edges waiting for the host phase, and the write itself. While ``adc_clk``
runs, the run therefore waits 21 edges after each frame before it pulses
``rst_n``. Only the last marker can still be in flight when its frame ends,
so its read-back before CORE_RESET tells a write lost to that reset from an
overwrite under CORE_RESET.

On the RTL the chains are empty, each chain is its scan mux alone, and d is
0 for all nine. There the run shows that the muxes select the chain inputs
under ``scan_mode``, and nothing about resets during shift. On the
synthesized and final netlists d follows from the chain's length. There, a
reset of chain 8 by ``spi_cs_n``, or of chains 0 to 7 by the core-reset bit
that chain 8 carries, would break the repeated sequence inside the window.
The run does not check chain lengths, balance or order, and it does no
capture.

Memories
--------

Frame buffers, window and sums are read back over SPI and compared with the
model word by word. A frame-buffer word whose pair was stored within 48 edges
of the band's hold is not compared, because the hold lands through the
crossing.

Runs
====

The runs below took 10 s to 15 s together (wall time, one thread each, on a
loaded machine) in a local build of the bench with the kit's SRAM, pad and
clock-gate models.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges
     - What it drives
     - What it checks
   * - ``workload``
     - 229,456
     - Noise on both channels, both loops closed (LOOP_CTRL 0x00040303), all
       bands running, transform-done interrupts served, and a host START of
       band 1, 2 or 3 in turn in every interval without a slot of bands 1 to
       3 (intervals 1 to 13).
     - Stream against the model for 14 intervals. A band-0 transform in every
       interval from interval 3 on, which is where the 1,024th live pair falls
       as seen on the stream. Each host start done at offset 8,192 of its own
       interval. No start refused. ``transform_cycles``,
       ``band_service_cycles`` and the latency figures. It also prints
       ``workload_busy_from_ns`` and ``workload_busy_to_ns``, the window from
       interval 3 to the end, for the power analysis.
   * - ``latency``
     - 19,778
     - Four segments: loop open after a reset on a channel-A edge, with host
       reads in the second half; both loops closed (prop 3, int 4) and a step
       of NCO_FREQ_A to 0x04000000 in mid-noise, after a reset on a channel-B
       edge; NCO_FREQ_B 0x01234567 and channel B's loop alone (prop 5, int 7)
       with host reads; and a host core reset.
     - Every stream sample against the model and its latency, in three pad
       resets and one host core reset. ``latency_cycles`` and
       ``latency_spread_cycles``.
   * - ``bands``
     - 602,909
     - Noise, loops open, 33 intervals, then a hold of each band in turn.
     - Stream against the model. The frame buffers after the hold against the
       model: the newest 96 and oldest 32 words of bands 0 and 1, all 67 pairs
       of band 2 and all 4 pairs of band 3. The held band-0 words again after
       the other reads. Band 0 transforms from interval 3 on, and band 1's first
       scheduled transform at offset 8,192 of interval 32.
   * - ``frames``
     - 810,171
     - Bands 1 and 2 held and loaded by the host with window, corrections and
       frames, BAND_SCALE 0x0011_1AA2 and 0x000D_2AA1, target 3 on band 1, a
       start that must wait out a slot interval, a second START while one
       waits, a restart with a scaling that saturates (0x000F_16A2), and a
       release of the hold.
     - All 1,024 sum words of band 1 at the target, the first 64 bins of
       band 2, and 32 bins of band 1 after the restart, against the model.
       AVERAGE_DONE with the third pass only, the frame count, START_REFUSED,
       SATURATED against the model's flag, ACCUM_REFUSED for the half-0 words
       of the correction bursts and an unchanged half-0 word. Every
       transform's ``irq`` edge at offset 14,328. Band 3's sums unchanged by
       the band-1 passes. No band-1 transform after the release.
   * - ``host``
     - 127,159
     - Every register, every memory with bands held, unmapped and read-only
       addresses, a burst write at 100 MHz SCK, a transform of band 1 with
       host reads and correction writes on its memories meanwhile, a core
       reset, and reads at 200 MHz SCK.
     - Reset values, read-back under each register's mask, IRQ_ENABLE kept
       over writes to other registers, the 100 MHz burst read back,
       BAD_ADDRESS, ACCUM_REFUSED, REFUSED and CORE_DOWN, ``irq`` against
       IRQ_ENABLE and across a write to another register, START_REFUSED and
       START_PENDING, the band-1 ``irq`` edge at offset 14,328, register
       values after a core reset, a late first word read as zero with
       LATE_READ set and the later words right or zero, and no late read at
       25 MHz.
   * - ``resets``
     - 112,015
     - One noise sequence through a pad reset, frames cut by ``spi_cs_n`` in
       a header and in a word, a pad reset in mid-traffic (during a write
       frame and a host-started transform), and a host core reset during a
       transform.
     - The stream against the model after each reset, so that the first
       accepted word and every word dropped in reset are checked. A read 20 ns
       after ``rst_n`` rises. Stream outputs, ``irq`` and ``spi_miso`` low in
       each reset. Complete words of a cut frame written and the cut word
       not. Window, frame and correction kept and settings cleared by a core
       reset, STATUS kept. The interrupted transform never reports done, and
       band 0 waits for interval 3 after the core reset.
   * - ``scan``
     - 20,545
     - ``scan_mode`` high. A pulse of ``rst_n`` with ``adc_clk`` stopped and
       an ID read given six ``adc_clk`` edges. A late read and a reset with
       ``adc_clk`` stopped. Frame markers and CORE_RESET held for 320 pair
       times with band 0 live. Then 1,600 shift cycles at 40 ns on both
       chain clocks with a pseudo-random bit into every chain and
       ``spi_cs_n`` pulsed high.
     - The ID word. STATUS 0 after the reset that follows the late read.
       The last marker written before CORE_RESET, and every marker kept
       under it. ``out_data[k]`` repeating ``adc_data[k]`` after a fixed
       delay of 0 to 1,000 shift cycles, for all nine chains (see Scan).

Every run but ``scan`` also checks that ``spi_miso`` is low outside read
data (in headers, dummy fields, write frames and while ``spi_cs_n`` is high),
that ``out_valid`` is never unknown after reset, and that ``out_data`` and
``out_chan`` keep their values between samples and are 0 after a reset.

Review findings
===============

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - How the bench shows it
   * - D1, host start against the schedule
     - ``frames``, ``host``, ``workload``
     - A start made after offset 8,192 of an interval that precedes a slot
       interval runs two intervals later. A second START while one waits is
       refused and counted once. Every interval with two transforms ends
       within 16,384 cycles.
   * - D2, frames overwritten by live pairs
     - ``frames``, ``bands``
     - Host-loaded frames give the model's sums. Held buffers keep their
       words.
   * - D3, host writes of sums
     - ``frames``, ``host``
     - Half-0 writes are refused with ACCUM_REFUSED and change nothing. Sums
       are cleared only by RESTART.
   * - D4, frame count and target
     - ``frames``
     - AVERAGE_DONE and ``irq`` come with the third pass, and FRAMES reads 3.
   * - D5, port B of the banks
     - ``frames``, ``bands``, ``workload``
     - Every butterfly reads two points on port B, so sums equal to the model
       and ``transform_cycles`` near 6,200 show port B working.
   * - D6, SPI access right after reset
     - ``resets``
     - A read 20 ns after ``rst_n`` rises returns ID.
   * - D15, read turnaround
     - ``host``
     - No late read at 25 MHz, LATE_READ when word 0 is due too early.
   * - D16, channel alignment after reset
     - ``latency``, ``resets``
     - Resets on channel-A and channel-B edges give the same 24 cycles.
   * - D17, saturation
     - ``frames``
     - SATURATED equals the model's flag, set and clear.
   * - R1, scaling of small spectra
     - ``frames``
     - BAND_SCALE settings with gain give band-1 sums of up to about 3,100,000
       counts after three frames, equal to the model.
   * - R2, frames not yet full
     - ``workload``, ``bands``, ``resets``, ``frames``
     - Band 0 first transforms in interval 3 after a pad or core reset, and a
       released band does not transform before it has 1,024 new pairs.
   * - R3, slots from one counter
     - ``bands``, ``frames``, ``host``
     - Band 1's first scheduled transform comes at offset 8,192 of interval
       32, and band 0 runs in every interval beside it. Every held-band
       transform raises ``irq`` at offset 14,328 of its interval.
   * - R4, host core reset and the memories
     - ``resets``
     - A core reset during a transform keeps window, frame and correction.

   * - D7, resets from chain 8 in shift
     - ``scan``
     - On the netlists, chains 0 to 7 keep their sequences while the
       core-reset bit shifts through chain 8, and chain 8 keeps its own while
       ``spi_cs_n`` is high. The RTL run cannot show this.

D8 to D14 concern timing and layout and have no bench run.

Results
=======

All seven runs passed on the RTL, from zeroed state, from all ones and from
random starts of registers, memories and bench variables with seeds 1 to 10.
These figures were printed by those runs.

Before that, the ``workload``, ``latency``, ``bands`` and ``resets`` runs
failed from random starts with seeds 3 and 10 of the ten tried. In the
``latency`` run with seed 3 the first eight stream samples after the first
pad reset differed from the model, and every later sample matched. The
stream pins themselves carried the wrong words, and the CIC output registers
still held their power-up values after the reset (``sample_i`` read 0x874A95
before and after it). In these starts the core reset register powers up low,
so the first pad reset gives the core reset no falling edge. In simulation
the registers behind clock gates take their asynchronous reset only on that
edge, and their clocks are stopped in reset, so the power-up values stayed
until four pairs had passed through. A register with an asynchronous reset
is cleared by the level in silicon, so this was not treated as a design
fault.

Every run but ``scan`` now starts with a pad reset whose release lasts six
edges, long enough for the core to leave reset, and then asserts ``rst_n``
again. Nothing is judged before that second assertion, and the stream words
and ``irq`` edges seen before it are dropped. The ``workload_busy_from_ns``
and ``workload_busy_to_ns`` window moved 160 ns later as a result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Runs
   * - ``latency_cycles``
     - 24
     - 32
     - ``latency``, ``workload``, ``bands``, ``resets``
   * - ``latency_spread_cycles``
     - 0
     - 0
     - the same
   * - ``transform_cycles``
     - 6,182
     - 7,500
     - ``workload``, ``bands``, ``resets``
   * - ``band_service_cycles``
     - 14,340
     - 16,384
     - ``workload``, ``bands``

After the host core resets, a0 came 194 edges after the release frame
opened. The stream, sum and frame-buffer comparisons were each seen to fail
once when one stored sample, sum word or buffer word was changed by hand.

Each check below was seen to fail on a copy of the design with the change
that it was written for, and to pass on the design itself.

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Check that fails
   * - band slot at offset 8,194 instead of 8,192
     - ``frames``, ``host``
     - held-band ``irq`` edge at 14,330
   * - band 3's accumulator enabled for the other bands' engine accesses
     - ``frames``
     - band 3's sums changed by the band-1 passes
   * - ``req_we`` cleared on the next ``spi_sck`` edge
     - ``host``
     - 100 MHz burst words read back unwritten
   * - the START_REFUSED enables loaded by every write
     - ``host``
     - IRQ_ENABLE read back, and ``irq`` after a write to another register
   * - host reset of ``adc_clk`` released through its synchronizer in scan
       mode
     - ``scan``
     - ID read as zero after six ``adc_clk`` edges
   * - scan input of ``out_data[5]`` tied low
     - ``scan``
     - chain 5 repeats no input sequence

Not checked
===========

- Band 3's scheduled transform (interval 4 mod 4,096, after 1,024 band-3
  pairs) and band 2's (after 1,024 band-2 pairs) need about 134 and 8 million
  cycles, far beyond a run. Host starts on bands 2 and 3 and the slot timing of
  band 1 stand in for them.
- Frames with a write pointer other than 0 reach the engine only in live
  bands, whose transforms are timed but not compared with the model.
- The sums of live bands are not compared, since their averages depend on
  power-up memory contents.
- FRONT_SAT, the interrupt of a front-end saturation, is not provoked.
- A word that repeats the channel of the word before it is not driven, so
  the channel swap that follows it is untested.
- RESTART in the same cycle as the end of a transform, and an event in the
  same cycle as its clearing write, cannot be placed exactly from the pins.
- Scan capture, and the lengths, balance and order of the chains, are left
  to the project's scan checks and sign-off. On the RTL the ``scan`` run
  cannot show a reset of a chain during shift.
- ``mem_quiesce`` while the core is held in a host core reset cannot be seen
  at the pins. Every macro enable is low then anyway, because the units
  that drive them are in reset and the host side keeps ``hm_req`` low while
  the core is down. Only scan mode, where CORE_RESET resets nothing, shows
  it. The specification gives the quiesce of CORE_RESET without saying
  whether it holds in scan mode. The ``scan`` run takes it as holding there,
  which is what the RTL does, and this reading should be confirmed in the
  specification.
- Whether a restart pass sets the frame count to 1 or adds 1 to it cannot be
  told apart. RESTART clears the count, and nothing counts until the restart
  pass ends, so the count is always 0 at that point. The proofs under
  Mutants show this in functional mode.
- The frame-marker check reads memory words back across pulses of
  ``rst_n``. It rests on the simulation models keeping the words, not on the
  chip, whose memory contents are undefined after ``rst_n`` (specification,
  Resets), because the reset can meet a macro access inside its setup or
  hold window.
- The 21-edge bound on a host memory write is read from the RTL. The
  interface description gives no bound on when a write lands, so a change
  of the crossing or the host phase can make the wait too short. The
  read-back of the last marker then fails and names the cause.
- The ``scan`` run was first made on both netlists in a copy of the
  gate-level check's build (see Gate-level scan run). Sign-off's own
  gate-level check has since passed on whole layouts, most recently in the
  whole sign-off of release 1.1 at commit ``c4c782d`` (gatesim 14 of 14).

Mutants
=======

The sign-off mutant check (``signoff run signoff/lacewing.toml --only mutants
--out build/signoff/mutants_m -j 4``) left three survivors at commit
``267528b``, with 28 of 30 caught over all modules and 19 of 20 in control
logic. The bars are 26 of 30 and 14 of 20. The clock gates of release 1.1
(commit ``7386f0d``) changed the draw. On that RTL the check (``--only
mutants,coverage -j 4``) caught 29 of 30 and 18 of 20 and left survivors 32,
92 and 105. The whole sign-off of the release 1.1 layout at commit
``c4c782d``, whose SRAM wrappers are those of 1.0.1 again, drew anew: it
caught 30 of 30 and 18 of 20 and left survivors 92 and 105. The table holds
the survivors of every run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the runs missed it
     - What covers it now
   * - 21
     - ``core_reset.v``, the value of ``quiesce`` in the branch taken while
       the core is held down stuck at 0, so ``mem_quiesce`` falls one edge
       after the core reset asserts
     - In functional mode every macro enable is already low in a host core
       reset, and the release of ``mem_quiesce`` is unchanged.
     - ``scan`` run, markers kept under CORE_RESET in scan mode. The mutant
       overwrote all 48.
   * - 31
     - ``sync_2ff.v``, the second stage of ``u_late_sync`` without reset
     - In functional mode the host side leaves reset two edges after
       ``rst_n`` rises, and ``adc_clk`` runs in every reset, so the stage
       always loads 0 before the release.
     - ``scan`` run, STATUS after a reset with ``adc_clk`` stopped. The
       mutant read 0x10.
   * - 92
     - ``xform_schedule.v``, ``active_restart`` stuck at 0, so the done of a
       restart pass adds 1 to the frame count instead of setting it to 1
     - The count is 0 whenever a restart pass ends, so both give 1.
     - Proofs below, for functional mode. No run can catch it.
   * - 32
     - ``host_access.v``, ``hm_ack`` inverted in the term ``!hm_ack`` of
       ``refused``, so a memory access dropped at a host core reset is
       answered without REFUSED
     - No run has a memory access waiting for the transform when the core
       goes down. Every access ends within 18 cycles, long before the SPI
       frame that sets CORE_RESET ends, and the accesses made during the
       reset are refused by the decode in ``host_regs`` and never raise
       ``hm_req``. A probe module built beside the testbench counted 0 cycles
       with ``hm_req`` and ``core_down`` both high in each of the seven runs.
     - Host unit test, a read and a write that wait for the port when the
       core reset comes (``REFUSED and LATE_READ after the dropped access``,
       ``REFUSED after the dropped write``).
   * - 105
     - ``host_regs.v``, the load condition of BAND_SCALE of band 0 stuck at
       1, so every register write loads its word into that register
     - Before release 1.1 the register was clocked in every cycle, so the
       mutant loaded the command word in every cycle. On the write clock it
       loads only on a register write. The testbench reads BAND_SCALE of
       band 0 only after a reset and right after writing it, and no check of
       a band-0 result failed with the mutant in place.
     - Host unit test, every writable core register read back after writes
       to all the others (``register kept over writes to the others``).

The bench checks of mutants 21 and 31 were seen to fail on their mutant and
to pass on the design, with the sign-off build of the mutants
(``+signoff_mutant=N``) and the ``scan`` run. The same mutant check at commit ``73bb538`` gave the figures
below. Mutant 92 is still reported as a survivor, because the check's own
proof cannot see the engine.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit ``267528b``
     - Commit ``73bb538``
     - RTL of commit ``7386f0d``
     - Commit ``c4c782d``, whole sign-off
     - Bar
   * - all modules
     - 28 of 30 (93.3%), survivors 21 and 31
     - 30 of 30 (100%)
     - 29 of 30 (96.7%), survivor 32
     - 30 of 30 (100%)
     - 26 of 30
   * - control logic
     - 19 of 20 (95%), survivor 92
     - 19 of 20 (95%), survivor 92 (proved below)
     - 18 of 20 (90%), survivors 92 and 105
     - 18 of 20 (90%), survivors 92 and 105
     - 14 of 20

With the longer ``scan`` run, ``signoff run signoff/lacewing.toml --only
lock,design,bench --out build/signoff/bench_m -j 4`` passed at commit
``fa0cb61`` (all seven runs). At commit ``54e476f`` the same command with
``--out build/signoff/bench_g`` passed again (bench 11 of 11 items), and the
``scan`` run passed on the RTL from zeroed state, from all ones and from
seeds 1 to 10. In a copy of the sign-off mutant build at that commit, the
``scan`` run failed on mutant 21 (all 48 markers overwritten, the last marker
read back right before CORE_RESET) and on mutant 31 (STATUS 0x00000010), and
passed without a mutant.

Mutants 32 and 105 are caught by the host unit test, which is not a bench
of sign-off, so the check still counts them as survivors. The top-level
testbench is locked. ``tests/units/host/run.sh tests/cases/host/*.sed``
applies each sed script to a copy of the file that its name gives and runs
the unit test on the copy, in Icarus Verilog and in Verilator from four
starts. It exits 0 only when every run of every case fails, and it fails a
case whose script changes nothing. At commit ``a09a0eb`` both cases failed in
all five runs, and the unchanged RTL passed in all five.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Checks that failed
   * - ``host_regs.band0_scale_every_write``
     - 105
     - ``register kept over writes to the others`` in both passes (BAND_SCALE
       of band 0 read 0x00000010 and 0x8F0F0F0E, the words of the last
       writes), ``band 0 outputs kept over writes to the others`` and
       ``BAND_SCALE reset value``
   * - ``host_access.refused_on_ack``
     - 32
     - ``REFUSED and LATE_READ after the dropped access`` and ``REFUSED after
       the dropped write``

The older checks ``BAND_SCALE reset value`` (read after the front-end writes)
and ``REFUSED and LATE_READ after the dropped access`` also fail on these
mutants. The new checks test the two rules directly, for every writable core
register and for a write as well as a read. Before commit ``a09a0eb`` the
unit test left ``scan_en`` of ``host`` unconnected. In Icarus Verilog the
write and response clocks then had an unknown edge in every cycle, so the
gated registers loaded as if ungated. The input is now tied low.

Mutant 92 is equivalent in the chip in functional mode, but not in the
schedule alone. The sign-off proof cuts the engine out, and with a free
``engine_done`` a second done of the same band after a restart pass raises
the count to 2. In the chip, ``go`` comes only at offsets 0 and 8,192 of an
interval, and each pass ends with one done before the next ``go`` (see
Assumptions of the restart proof). ``tests/units/schedule/restart_proof.sh``
inserts a lemma into a copy of ``xform_schedule`` and proves it by
k-induction (SymbiYosys, yices, depth 4). The engine is modelled as busy
from ``go`` to its done, and two assumptions hold for it:

- ``engine_done`` comes only while a pass runs (assumption A).
- ``go`` never comes while a pass runs (assumption B).

The lemma says that a pending restart keeps the frame count at 0, that a
``go`` of a restart pass and a running restart pass see the count at 0, and
that a counted done with ``active_restart`` set finds the count at 0. There
``frames_next`` is 1 with or without ``active_restart``, and
``frames_next`` is read only under ``counted``, so the mutant changes no
output. The proof passed (``DONE (PASS)``, successful proof by k-induction)
at commits ``73bb538`` and ``317000d``. With either assumption removed the
induction step fails and the script exits 1.

Assumptions of the restart proof
--------------------------------

Both assumptions are proved on the engine itself, in functional mode.
``tests/units/engine/run.sh`` runs two SymbiYosys proofs (yices,
k-induction) on the RTL, read through the slang front end.

- ``engine_pass`` joins ``core_reset`` and the whole ``transform``
  (schedule, sequencer and frame buffers) and adds the engine model of the
  schedule proof. From a pad reset on, it asserts both assumptions with
  ``scan_mode`` low and every other input free, except that the pairs of
  one band never come in two cycles in a row.
- ``pair_spacing`` takes the whole ``frontend`` with every input free from
  a reset on and proves that rule for all four bands.

The memories and the clock gate are replaced by blocks with free outputs
(``tests/units/engine/stand_ins.v``), because no register that the
properties depend on reads them. The kit's mux in the reset path keeps its
function. After pruning, the model of
``engine_pass`` holds only control registers: the schedule, the sequencer,
the pair and fill registers of the frame buffers and the core reset.

Assumption A follows from the sequencer alone. Its ``done`` rises only as
it returns to idle, and it leaves idle only on ``go``, so the model is busy
exactly while the sequencer is out of idle or raising ``done``.

Assumption B needs a bound on the pass. A ``go`` comes only one cycle after
offset 0 or 8,192, so every pass starts its window two cycles after the
slot. The proof ties each state of the pass to the offset.

- In the window each cycle either reads a point or is lost, to the host
  phase (one cycle in 16) or to a pair of the band that waits for its
  write. A pair costs at most one cycle, pairs come at most every other
  cycle, and in functional mode a host core reset quiesces the memories for
  at most four cycles before it resets the engine. The window therefore
  ends by offset 2,360 after the slot.
- The window drain, the 1,280 butterflies of three cycles each and the
  stage drain take fixed times.
- The averaging issues 7 bins in every 16 cycles, 512 in all, and its drain
  takes 15 cycles.

``done`` therefore comes by offset 7,416, and the engine is idle at least
776 cycles before the next ``go`` can come. This holds for any pattern of
pairs, host starts, holds, restarts and core resets.

.. list-table::
   :header-rows: 1

   * - Proof
     - Depth
     - Result at commit ``317000d``
   * - ``engine_pass``
     - 30
     - PASS, successful proof by k-induction, 18 s
   * - ``pair_spacing``
     - 32
     - PASS, successful proof by k-induction, under 1 s
   * - ``restart_proof.sh`` (schedule lemma)
     - 4
     - PASS, under 1 s

``tests/units/engine/run.sh tests/cases/engine/*.sed`` applies each sed
script to a copy of the file that its name gives, runs both proofs and exits
0 only when every case makes a proof fail with a verdict. At commit
``317000d`` all five did.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``xform.done_in_idle``
     - The sequencer raises ``done`` on every host phase while idle.
     - ``engine_pass`` fails in the base case. The trace from reset shows
       ``done`` at offset 16 with no pass running, against assumption A.
   * - ``xform.slow_average``
     - The averaging issues one bin in 16 cycles, so a pass takes about
       13,000 cycles.
     - ``engine_pass`` fails in the induction step, at the averaging count.
   * - ``engine_pass.pairs_back_to_back``
     - The rule on the pairs is dropped.
     - ``engine_pass`` fails in the induction step, at the pair count of
       the window.
   * - ``engine_pass.scan_mode``
     - ``scan_mode`` is left free, and the invariants of the core reset are
       dropped.
     - ``engine_pass`` fails in the induction step, at the stalls of the
       window.
   * - ``adc_capture.every_word_last``
     - Every accepted word completes a sample.
     - ``pair_spacing`` fails in the base case, with band-0 pairs in two
       cycles in a row in a trace from reset.

What the proofs leave open:

- Scan mode. CORE_RESET resets nothing there and holds ``mem_quiesce``,
  so a pair of the band in service is never written and its window stalls
  for as long as the bit is set. A ``go`` can then come while the pass
  runs, and assumption B does not hold. The equivalence of mutant 92 is
  therefore shown for functional mode only. Scan mode was not
  checked for a difference at the pins.
- The ``slow_average`` case fails at the proof's own accounting and not at
  assumption B, which that change breaks only at the next ``go``, more than
  16,000 cycles after reset. Any change of the sequencer's timing, harmful
  or not, makes the proof fail until the accounting in
  ``engine_pass.sv`` is updated.
- The proofs read the RTL. The netlists rest on the equivalence checks of
  the flow and of sign-off, and no netlist has run these properties. The
  bench cannot carry them, because sign-off's rules keep it at the pins.
- The two proofs are joined by hand. ``engine_pass`` assumes on
  ``band_pair_valid`` the rule that ``pair_spacing`` proves at the output
  of the front end, which ``lacewing_core`` wires straight to the
  transform.
- Sign-off's mutant check still counts mutant 92 as a survivor, because its
  own proof cuts the engine out.

Gate-level scan run
===================

Sign-off's gate-level check in ``build/signoff/next2`` failed the ``scan``
run on the synthesized netlist from every start (seeds 1 to 3 and all ones)
and passed it on the final netlist. From all ones:

::

   191468000 DBG 47 0xffffffff
   191468000 ERROR band 0 overwrote 1 of 48 frame words while CORE_RESET was set in scan mode

The failing word was the last marker (frame index 303). It read 0xFFFFFFFF
from the all-ones start and a different value from each seed, which is the
macro's power-up content, so the marker had never been written. Band 0 did
not overwrite it.

The two netlists were not run with the same bench. Both benches were
compiled from the working copy in the minutes before commit ``fa0cb61``.
The synthesized netlist's bench came from an earlier edit of the ``scan``
run, in whose generated code each pulse of ``rst_n`` follows the frame
before it at once, without the 200 ns pause of ``fa0cb61``, and its run ends
after 20,191 edges against 20,251. The final netlist's bench came a few
minutes later and had the pause. Without the pause, ``rst_n`` fell 40 ns
after the last rising ``spi_sck`` edge of the marker frame, while the last
marker's write still waited for its host phase. The specification allows
this, since the memory contents are undefined after ``rst_n`` (Resets). In
these runs such a write lands about 130 ns after the edge.

It is a fault of the bench alone. With the earlier edit rebuilt, the RTL
fails in the same way (20,191 edges, word 47 at 0xFFFFFFFF from all ones),
and so do both netlists, with the values of the sign-off logs for word 47
from every start (0x16EE0CA2 from seed 1). The synthesized netlist keeps
every register of the core reset, and its ``quiesce`` and ``core_run`` logic
and band 0's macro enable, read by hand against ``core_reset.v`` and
``frame_buffer.v``, are the same functions. At
``fa0cb61`` band 0's frame writes (time, address and data) are the same on
the RTL and the synthesized netlist over the whole run. So no zero-delay
race, no register removed or merged, and no difference of function was
found behind this failure.

The 200 ns pause of ``fa0cb61`` leaves 30 ns over the 21-edge bound at a
10 ns period, but it was not derived and a lost write was reported as an
overwrite. Commit ``54e476f`` waits 21 ``adc_clk`` edges before each pulse
while the clock runs and reads the last marker back before CORE_RESET. With
no wait, the new check fails on the RTL from every start (for example "last marker read
0xffffffff before CORE_RESET, its write was lost to the reset after its
frame" from all ones), followed by the overwrite message.

The gate-level runs used sign-off's flattened netlists and models, built as
its ``build.log.cmd`` gives, in ``build/gatesim_g``. For the first two rows
a print of every 1024x32 macro write was added to the SRAM model (and, for
the first, of the ``rst_n`` and ``spi_cs_n`` edges), and the last row used
the models unchanged. Each cell gives the result from seeds 1 to 3 and all
ones.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Synthesized netlist
     - Final netlist
   * - earlier edit, no pause (as in sign-off's build)
     - fails, word 47
     - fails, word 47
     - fails, word 47
   * - ``fa0cb61``, 200 ns pause
     - passes
     - passes
     - passes
   * - ``54e476f``, 21 edges and the last marker read back
     - passes (also seeds 4 to 10 and zeroed)
     - passes
     - passes

The earlier edit was rebuilt by hand from the generated code, and it matches
the failing log in edge count and in the value of word 47, but not in the
time of the check (192,748 ns against 191,468 ns). Sign-off's ``gatesim``
has not been rerun.

Spare cells, revision field and metal change
============================================

Release 1.4 puts spare cells and the revision field into the base layers,
and release 1.4.1 adds the per-channel saturation flags in metal only. These
tests cover them.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Bad case that must fail
   * - host unit test, ``make host-unit``
     - REVISION value, a refused write that changes nothing, a read while
       the core is down, at the revision that the run script gives for each
       source folder (1 for ``rtl/``, 0 for the base's RTL). From revision 1,
       SAT_CHANNEL at the host block's pins: set with FRONT_SAT on the same
       edge, sticky, write 1 to clear per bit, set wins over a clear,
       reset by both resets, refused while the core is down; unmapped at
       revision 0
     - ``host_regs.revision_not_read`` (the read path of REVISION cut),
       ``host_regs.sat_clear_wins`` and ``host_regs.sat_clear_both``
   * - saturation bench, ``make check-saturation-rtl``,
       ``check-saturation-netlist``
     - the chip at its pins with ADC words that saturate band 1 of channel A,
       then B, then both, at the edges that ``model/make_saturation.py``
       writes from the model; SAT_CHANNEL and FRONT_SAT after each event,
       per-bit clears, set wins over a timed clear, ``irq`` two edges after
       each event and at no other time, REVISION; on the RTL the probed
       events and flags match the model edge for edge
     - ``make check-saturation-cases``: the base's RTL fails, on SAT_CHANNEL
       and STATUS reads only
   * - register bench ``tb/lacewing_regs_tb.sv``, a sign-off extra bench of
       the four-band chip and the speed grade
     - every writable core register read back after writes to all the others,
       twice, and after a core reset
     - mutant 105 (BAND_SCALE of band 0 loaded on every register write),
       caught in sign-off's mutant check
   * - ``tests/units/schedule/scan_difference.sh``
     - one clock edge of ``xform_schedule`` with and without mutant 92 from
       any state, for scan mode, where every state can be loaded
     - the module against itself must report no difference
   * - ``make xor``, ``make xor-cases``, ``make xor-cases-small``
     - the change's GDS against the base's on every layer but Metal1 to
       Metal5 and Via1 to Via4
     - a moved cell (Activ, GatPoly, Cont differ) and a removed TopMetal1
       strap; an added Metal3 box must pass
   * - ``make eco-patch-cases``, ``make metal-patch-placed``
     - the patch script on a small chip, and the four-band chip's patch
       derived and mapped on its placed base in the landing check
     - a base without a spare flop, one without a spare within reach, a new
       register with a preset, and a broken patch that the script's check
       must refuse
   * - sign-off ``equiv``, ``rtl``, ``frozen``, ``slack``
     - the change's netlist equal to the new RTL's and to the RTL, the base
       layers, placement and clock tree held, timing at every corner in
       both modes
     - not written by the project

The saturation bench drives band 1 into saturation only on the positive
side, and bands 2 to 4 give no output within its 42,000 edges, so their path
to the flags is not exercised. Its netlist runs are zero-delay. The four
flops of the change are spare flops on no scan chain, so scan does not test
them. Mutant 92 (91 on the derivative) changes a next state from a loadable
state, as the script shows, but sign-off's mutant check runs benches on the
RTL, which has no chains, so it stays a survivor.

Window gain bench
=================

The locked bench sets window shifts (``ws``, BAND_SCALE bits 3:0) of 1 and 2
only, so a window shift that lost its top bit passed every run. The window
gain bench ``tb/lacewing_gain_tb.sv`` is an extra bench of the four-band
chip in sign-off, so it counts for mutants and coverage, and the landing
check runs it on the RTL (``make gain-bench``) and on its bad case (``make
gain-cases``).

It holds band 1 and loads over SPI the window of the frames run, the
corrections of three blocks of 16 bins (16 to 31, 240 to 255, 480 to 495)
and a 1,024-word frame whose phases lie between -8 and 7, small enough for a
gain of 2^11. Two passes with restart follow.

.. list-table::
   :header-rows: 1

   * - Pass
     - BAND_SCALE
     - ``ws``, stage shifts, ``sa``
     - Compared sums from zero (model)
   * - 0
     - 0x0011_1558
     - 8; 1, 1, 1, 1, 1; 17
     - 1,734 to 728,210
   * - 1
     - 0x0015_15AC
     - 12; 2, 2, 1, 1, 1; 21
     - 1,671 to 727,212

Each pass checks the BAND_SCALE read-back, one ``irq`` edge at offset 14,328
of its interval, TRANSFORM_DONE of band 1 alone with SATURATED equal to the
model's flag (clear in both), ``irq`` low after the clearing write,
BAND_STATUS at 1 with nothing pending, and both halves of the 48 bins
against the model. ``model/make_gain.py`` writes the expected words to
``tests/cases/gain/gain.hex``. The corrections of the other bins are
whatever the memory holds, so the generator runs each pass with all of them
at 0 and at 0xFFFF, and stops unless neither saturates and the compared
bins agree. It also stops unless every compared bin differs when bit 3 of
``ws`` is lost (sums of 0 to 13 there).

On the RTL at commit ``e305988`` the run made 215 checks with no error in
273,543 edges. On the copy made by
``tests/cases/gain/xform.window_shift_3bits.sed`` (``window_shift`` from
``scale[2:0]``) 96 of 96 words differed in each pass and the bench failed;
the ``irq``, SATURATED and BAND_STATUS checks passed there. ``make
gain-cases`` fails when the script changes nothing, the copy does not
build, or the bench does not fail on the sums.

Regenerating the vectors
========================

``python3 model/make_vectors.py`` rewrites every file in
``tests/cases/bench`` in about a minute, and ``python3 model/make_vectors.py
latency`` one run's file. ``--period-ns`` sets the ``adc_clk`` period that
the SPI frames are timed against, and ``--out`` the folder (the speed
grade's section below). The bench and the generator share the segment
schedule (noise seeds, the edges of resets and timed writes), so a change on
one side needs the same change on the other.

The derivative's testbench
==========================

The five-band derivative ``lacewing5`` has a self-checking bench of its own,
``lacewing5_tb`` in ``tb/lacewing5_tb.sv`` with its runs in
``tb/lacewing5_tb_runs.sv``, written from the specification and the
interface like the locked one. It instantiates ``lacewing5`` as ``dut`` and
has the same seven runs and the same ``FIGURE`` names, so the locked goals
of ``signoff/lacewing5.limits.toml`` apply to it. ``+bands=5`` (the
default) or ``+bands=3`` selects the expectations and the vector folder,
``tests/cases/bench5`` or ``tests/cases/bench3``, which ``python3
model/make_vectors.py --bands 5`` and ``--bands 3`` write. The default call
still writes ``tests/cases/bench`` byte for byte.

- workload: all five bands, the transform, the averager and the stream
  busy, with the busy stretch's bounds printed for power.
- bands: band 4's first decimated pair against the model, with marker
  words that show exactly one pair was stored, and every band's frame
  buffer read at its addresses, band 4's at 0x5000.
- frames: band 4's spectrum from host-loaded frames at 0x5000 and 0x6000,
  three averaged passes, a restart, SATURATED[4] and AVERAGE_DONE[4].
- host: the five-band map, band 4's registers at 0x020 to 0x023 and its IRQ
  bits, and every band started, counted and restarted. At three bands the
  same run checks that band 3's and band 4's addresses are unmapped.
- latency, resets and scan as on the four-band bench.

Sign-off runs it at five bands (``signoff/lacewing5.toml``), and ``make
bench-3`` runs it at three bands on the RTL. That target writes a three-band copy
of the top with ``scripts/derive_top.py --bands 3`` and builds the bench with
the simulator of sign-off's bench check. The five-band top run with
``+bands=3`` fails 6 of 7 runs there (the ID, the IRQ enable bits, the
register at 0x020 and the slot of a host start), which shows that the check
can fail.

.. list-table::
   :header-rows: 1

   * - Result (``signoff run signoff/lacewing5.toml --only lock,design,bench,mutants,coverage``)
     - Value
   * - runs
     - 7 of 7 BENCH PASS, 23.3 s of RTL simulation
   * - figures
     - latency 24 cycles, spread 0, transform 6,182, band service 14,340
   * - coverage
     - lines 98.5%, branches 98.5%
   * - mutants
     - 30 of 30, and 19 of 20 in control logic (bars 26 and 14)

The control draw leaves one survivor, ``active_restart`` stuck at 0
(``xform_schedule.v``). It changes no output in functional mode, because a
restart pass always finds the frame count already cleared (see Not checked).
The restart proof under Mutants, run again at five bands on a scratch copy,
passed by k-induction, and it rests on the two engine assumptions given there.
An earlier draw left band 2's RESTART stuck at 0, which nothing at five bands
restarted; the host run now restarts every band and catches it.

Not checked on the derivative:

- Band 4's later outputs, its saturation and a full band-4 frame buffer.
  Band 4 stores one pair in 2,097,152 cycles, and its scheduled transform
  (interval 2 mod 65,536, after 1,024 pairs) lies about 2.1e9 cycles out, so
  its slot is seen only held and unused.
- Bands 2 and 3 store 259 and 16 pairs and never fill, and only intervals 0
  to 129 are reached, so the upper bits of the interval counter and its wrap
  are not reached.
- Band 4's sums from live data. Its transforms in the workload run use
  power-up frame contents, and their sums are not compared.
- A band-4 pass that writes a wrong accumulator is caught only through band
  3's 8 marker words and the band-1 and band-4 comparisons.
- ``make bench-3`` runs on the RTL with the kit's cell and SRAM models. No
  gate-level run was made at three bands.

The speed grade at 8 ns
=======================

The speed grade ``lacewing_125`` has the four-band chip's RTL and is
checked by the locked testbench at ``+period_ns=8``.
With the locked vectors, four runs pass there (bands, frames, host, scan)
and three fail (workload, latency, resets) with "stream matches none of N
model outcomes". The cause is in the locked vectors, not in the design.

- A single-word write frame at 25 MHz lasts 48 bits. The bench opens it on
  the falling ``adc_clk`` edge after edge S, and the last bit's rising
  ``spi_sck`` edge comes 1,900 ns later. At 10 ns that is half a period after
  edge S + 190, and the generator puts every candidate landing edge of the
  write at S + 192 to S + 198 (``WRITE_FRAME_EDGES`` = 190, window 2 to 8).
- At 8 ns the same frame ends on edge S + 238, and the write lands 4 edges
  later, as at 10 ns. Every candidate is 48 edges early, and so are the
  core reset's a0 candidates. Each segment with a timed write (workload,
  latency's closed, gains and core, resets' core) then matches none.

The bench, its runs and the vectors are locked. We keep them as they are and
give the speed grade a bench that differs from the locked one only in where
it reads its vectors.

- ``python3 model/make_vectors.py --period-ns 8 --out tests/cases/bench125``
  writes the vectors for 8 ns. The frame's edge count follows from its
  1,900 ns and the period, floor((T/2 + 1,900 ns) / T), and the core reset's
  a0 candidates lie 2 to 13 edges after the frame. The default call is
  unchanged byte for byte.
- ``tb/lacewing_125_tb.sv`` is written by ``scripts/derive_bench.py`` from
  the locked ``tb/lacewing_tb.sv``. It renames the module to
  ``lacewing_125_tb``, reads ``tests/cases/bench125`` and includes the
  locked runs file. ``make derived-bench`` fails when the committed copy
  differs from what the script writes (seen on a copy with one line
  appended). It is the bench of ``designs/lacewing_125.json``, so sign-off
  runs it for the bench, coverage, mutants, gate-level and power checks.
- ``make bench-125`` builds the locked ``tb/lacewing_tb.sv`` itself against
  the speed grade's RTL and runs all seven runs at ``+period_ns=8``, each
  from a folder in which ``tests/cases/bench`` links to
  ``tests/cases/bench125``. Every run must end in ``BENCH PASS`` with
  "adc_clk period 8.000 ns" in its log. All seven passed, with latency 24
  cycles spread 0, transform 6,182 cycles and band service 14,340 cycles, as
  at 10 ns.
- ``make bench-125-case`` runs the same build on the locked 10 ns vectors and
  passes only if workload, latency and resets fail. The vectors of release
  1.0.1 time each single-word SPI write in 10 ns edges (the 1,900 ns frame as
  190 edges), and at 8 ns the frame ends on edge 238, so they fail those
  three runs at 8 ns on a correct design. Since release 1.4 the lock holds
  the speed grade's own bench and vectors, so sign-off no longer reports
  this, and ``signoff/pending`` has no row for it.

Other assumptions of the bench on the period, found by reading it and by runs
at other periods. None fails at 8 ns, and all lie in the locked files.

- Watchdogs count edges while SPI time is in ns. The frames run uses
  1,123,831 of its 1,200,000 edges at 8 ns (810,187 at 10 ns).
- The resets run's second pad reset leaves its SPI frames about 57 edges of
  spare at 8 ns, about 206 at 10 ns. At 7.3 ns it fails on its schedule.
- The host run's collision loop must finish its SPI traffic within one
  interval after the slot, with about 5% to spare at 8 ns. It fails at 7.5
  and 7 ns.
- The host run's late reads at 200 MHz SCK pass at 8, 7 and 6 ns and fail
  at 7.5 and 5 ns, so they depend on the clock phase. Their margin at 8 ns
  was not measured.
- The bands run's holds sit at edges that include ``WRITE_FRAME_EDGES``. The
  locked vectors pass at 8 ns because the 48-edge exclusion around a hold
  covers the 48-edge shift, and the 8 ns vectors move band 0's window from
  index 702 to 704.

Nothing checks that ``tests/cases/bench125`` still matches its generator.
Regenerating it with the same command gave identical files when it was made.

Mutant 90 of the speed grade's draw inverts the hold path of band 3's
pending restart (``xform_schedule.v``, the branch of ``restart_pending <=
1'b0``), so the flag toggles in every cycle in which band 3 neither starts
a transform nor gets a restart. At 10 ns the host run catches it because its
read of BAND_STATUS of band 3 after reset lands in a cycle with the flag high
(0x00020000). At 8 ns the same read lands in a cycle with the flag low, and
no run checks the sums or the frame count of band 3 after a transform of its
own, so the mutant survived (30 of 30, 17 of 20 in control logic, survivors
90, 92 and 105 in the last mutant check of ``build/signoff/lacewing_125``).

We added ``tb/lacewing_125_restart_tb.sv`` as an extra bench of
``signoff/lacewing_125.toml``, run once with ``+seed=1``. It loads a window,
the corrections of bins 0 to 63 and one frame into held band 3, sets a
target of 2, and runs three host starts on that frame.

- A RESTART written alone must show RESTART_PENDING, and the start after it
  must give a frame count of 1 with nothing pending.
- The second start has no restart, so every compared sum must be sat24 of
  twice the first pass's sum, the frame count 2 and AVERAGE_DONE set.
- START and RESTART in one write must give the first pass's sums again and
  a frame count of 1.
- Each irq edge must fall at offset 14,328 of an interval without a slot of
  bands 1 to 3.

After a transform of band 3 the mutant's flag is high at every even offset,
so the second pass writes in place whatever the SPI phase. The bench passes
on the RTL at 8 ns and 10 ns in about 2 s and fails on the mutant with 7 of
159 checks, among them all 64 bins of the second pass (bin 1 read (591, 3)
against (1,180, 4)). A scratch copy of the RTL with the mutation written in
by hand gave the same log as the sign-off's mutant build.

.. list-table::
   :header-rows: 1

   * - Mutant check of ``lacewing_125``
     - All modules
     - Control logic
     - Survivors
   * - sign-off bench only
     - 30 of 30
     - 17 of 20
     - 90, 92, 105
   * - with the restart bench
     - 30 of 30
     - 18 of 20
     - 92, 105

The second row comes from ``signoff run signoff/lacewing_125.toml --only
lock,design,bench,mutants,coverage -j 4`` on the sources of commit
``3492ce9``, which adds the bench, and passed all five checks. Mutants 92 and 105 remain as
described under Mutants. The extra bench counts for the mutant and coverage
checks only, not at a release.
