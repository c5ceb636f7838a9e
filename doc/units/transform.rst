Transform engine
----------------

One engine serves every band. It windows a band's newest 1,024 sample pairs,
runs a 1,024-point radix-4 decimation-in-frequency transform in place in two
two-port banks, separates the two channels' spectra, forms the cross-spectrum
per bin, scales it by the host's correction and adds it into the band's sums.
Channel A is the real part and channel B the imaginary part of the packed
record. The radix-4 split and its signal flow follow "FPGA Implementation of
Low Power 64-Point Radix-4 FFT Processor for OFDM System", section II
(Algorithm), taken to five stages.

The unit is the module ``transform``. It holds the frame buffers, the
scheduler, the butterfly datapath, the one complex multiplier ``cmul``, the
averager and the memory wrappers. Everything runs on ``clk`` (adc_clk). The
datapath registers of the butterfly, the multiplier and the averager run on a
gated copy of ``clk`` that is enabled only while a transform is busy.

Ports
~~~~~

``NUM_BANDS`` is 4 (3 to 5 are legal). Vectors of several bands hold band b in
the slice ``[W*b +: W]``.

==========================  =====  ================  ===============================================
Port                        Dir    Width             Function
==========================  =====  ================  ===============================================
clk                         in     1                 adc_clk
rst_n                       in     1                 core reset, active low
scan_en                     in     1                 test enable of the clock gate
mem_quiesce                 in     1                 forces every macro enable low
band_pair_valid             in     NUM_BANDS         one-cycle pulse, a new pair of band b
band_pair_a                 in     16 x NUM_BANDS    phase of channel A
band_pair_b                 in     16 x NUM_BANDS    phase of channel B
band_hold                   in     NUM_BANDS         level, hold of the band
band_start                  in     NUM_BANDS         pulse, host start request
band_restart                in     NUM_BANDS         pulse, restart of the average
band_target                 in     16 x NUM_BANDS    frame target, 0 means none
band_scale                  in     32 x NUM_BANDS    BAND_SCALE, see below
band_frames                 out    16 x NUM_BANDS    frames averaged since restart
band_start_pending          out    NUM_BANDS         a host start waits
band_restart_pending        out    NUM_BANDS         the next averaging pass writes in place
ev_transform_done           out    NUM_BANDS         pulse, a transform of the band ended
ev_average_done             out    NUM_BANDS         pulse, the frame count became the target
ev_start_refused            out    NUM_BANDS         pulse, a start came while one waited
ev_saturated                out    NUM_BANDS         pulse with ev_transform_done, a value saturated
hm_req                      in     1                 level, held until hm_ack
hm_we                       in     1                 write
hm_addr                     in     15                word address
hm_wdata                    in     32                write data
hm_ack                      out    1                 one-cycle pulse, access done
hm_rdata                    out    32                read data, valid with hm_ack
==========================  =====  ================  ===============================================

Memories and word formats
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ================================  ==================================================
Instance           Wrapper (macro)                   Word
=================  ================================  ==================================================
u_frame[b]         sram_1p_1024x32 (1P_1024x32)      [31:16] phase B, [15:0] phase A
u_bank[0], [1]     sram_2p_512x32 (2P_512x32)        [31:16] im, [15:0] re of one point
u_window           sram_1p_512x16 (1P_512x16)        w[n], unsigned, 65,536 is 1.0
u_accum[b]         sram_1p_512x64 (1P_512x64)        [63:48] correction, [47:24] sum im, [23:0] sum re
=================  ================================  ==================================================

Each wrapper ties A_DLY and B_DLY to 1 and every BIST input to 0, and
registers nothing. The macro is the instance ``u_macro`` of its wrapper, and
the frame buffers sit in ``u_frames``, so the macro of band 2's frame buffer
is ``u_frames.u_frame[2].u_macro`` inside the unit. Every DOUT is registered
on every clock with no logic in front, so a register always holds the word
of the last read of its macro. Phases and spectral values are two's complement.
The correction is unsigned. The sums are 24-bit two's complement.

Passes and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~

The schedule raises ``go`` in the cycle after a slot (offset 1 or 8,193). The
window pass begins one cycle later and the three passes follow one another
with short drains, so that a pass never reads a point before the pass ahead
of it has written it.

=====================  =========================================================  ===============
Pass                   Work                                                       Cycles
=====================  =========================================================  ===============
window                 1,024 reads of frame and window, one product each          1,092 to 1,128
drain                  last window write lands                                    6
five stages            256 butterflies each, one every 3 cycles, no gap           3,840
drain                  last butterfly write lands                                 9
averaging              512 bins, 7 bins in every 16 cycles                        1,170
drain                  last sum write lands                                       15
=====================  =========================================================  ===============

The window pass gives up every host phase that falls in it (68 for a held
band) and one cycle for every pair that its own band stores meanwhile. A held
band stores none. On the chip band 0 stores 35 pairs in its pass, one every
32 cycles, and with the host phases of the longer pass it ends 36 cycles
after a held band's. The averaging pass gives up one bin slot in 16 cycles,
as described under Host access. ``ev_transform_done`` therefore rises 6,135
cycles after the slot of a held band, and 6,171 cycles after the slot of
band 0 with live pairs, the longest, against the specification's 7,500.
These are the figures of every transform in the top-level testbench's
``workload``, ``bands`` and ``frames`` runs on the four-band RTL at
``f64d220``, timed at the engine's ports. The unit testbench
(``tests/units/transform``) feeds its live band at another phase of the
host phases and measures 6,135 and 6,173.

Window pass
~~~~~~~~~~~

The pass reads the frame buffer oldest first. Its first read takes the write
pointer ``p`` of that cycle, and point n (0 to 1,023) is the word at address
``(p + n) mod 1024``, with ``a`` its phase A and ``b`` its phase B. The window
value is ``w[n]`` for n below 512 and ``w[1023-n]`` above. With ``ws`` the
window shift of BAND_SCALE, point n of the record is::

    re[n] = sat16(round(a * w / 2^(17 - ws)))
    im[n] = sat16(round(b * w / 2^(17 - ws)))

so ``ws = 0`` halves the record, and each step of ``ws`` doubles it.
``round(v / 2^s)`` is ``floor((floor(2v / 2^s) + 1) / 2)``, which rounds half
up, and ``sat16`` clamps to the 16-bit range. Point n is written to the banks
six cycles after its read.

Radix-4 stages
~~~~~~~~~~~~~~

Stage s (0 to 4) has the span ``L = 4^(4-s)``. Butterfly n (0 to 255) of a
stage takes ``j = n mod L`` and the points ``i_m = (n div L) * 4L + j + mL``
for m = 0 to 3, with inputs ``x_m``. The adders form::

    u0 = x0 + x2        u1 = x0 - x2        u2 = x1 + x3        u3 = x1 - x3
    y0 = u0 + u2        y1 = u1 - j u3      y2 = u0 - u2        y3 = u1 + j u3

so the rotations by ``-j`` and ``+j`` swap the parts of ``u3`` and negate one
of them. Each ``y_m`` (18 bits) is scaled by the stage shift ``sh_s``::

    y_m' = sat16(round(y_m / 2^sh_s))

``y0'`` is written as it is. ``y1'`` to ``y3'`` are multiplied by the twiddle
``W^(m p)`` with ``p = j * 4^s``, rounded by 2^15 and saturated to 16 bits::

    re = sat16(round((yr wr - yi wi) / 2^15))
    im = sat16(round((yr wi + yi wr) / 2^15))

Every result goes back to the point it came from. After stage 4, ``X[k]``
sits at point ``d(k)``, where ``d`` reverses the five base-4 digits of k (the
bit pairs of the 10-bit index). With ``sh_s = 2`` in all stages the transform
is the DFT divided by 1,024, which cannot overflow in the adders. Smaller
shifts give gain for small signals, and then the saturation flag tells when
it was too much.

Twiddle table
~~~~~~~~~~~~~

``W^e = exp(-2 pi j e / 1024)`` with e = 0 to 765. The table ``twiddle_rom``
holds ``C[i] = round(32768 cos(2 pi i / 1024))`` and ``S[i] = round(32768
sin(2 pi i / 1024))`` for i = 0 to 128, as 16-bit unsigned values, so 1.0 is
exactly 32,768. With ``q = e div 256`` and ``r = e mod 256``, the pair (c, s)
is ``(C[r], S[r])`` for r up to 128 and ``(S[256-r], C[256-r])`` above, and
the twiddle (wr, wi), as 17-bit signed values, is:

=====  ========  ========
q      wr        wi
=====  ========  ========
0      c         -s
1      -s        -c
2      -c        s
3      s         c
=====  ========  ========

The table is generated by the reference model (``model/transform.py rom``).

Multiplier
~~~~~~~~~~

``cmul`` has four signed 17 x 17 multipliers, each with its own operand pair,
and two adders behind them. Seventeen bits let an unsigned 16-bit window or
correction word, a twiddle of exactly 1.0 and the unsigned low half of a
cross product enter without loss. The operands are registered, the products
are registered, and the adders form either the complex result
``(p0 - p1, p2 + p3)`` or the split result ``(p0 * 2^16 + p1, p2 * 2^16 + p3)``,
also registered. The window pass uses it as ``(a + jb)(w + j0)``, the stages
as ``y * W``, and the averager for the cross product and for the correction.

Averaging pass
~~~~~~~~~~~~~~

For bin k (0 to 511), P is ``X[k]`` and Q is ``X[(1024 - k) mod 1024]``. The
averager forms, without rounding::

    A' = P + conj(Q)              = 2 A
    B' = -j (P - conj(Q))         = 2 B
    S  = sat33(A' conj(B'))       = 4 A conj(B)

where A and B are the spectra of channel A and channel B. Real and imaginary
parts are held to 33 bits each, which only the corner of all parts at
-32,768 reaches. Bin 0 uses Q = P = X[0], so its S is real, 4 Re X[0] Im X[0].
The Nyquist bin (k = 512) has no word and is not formed. With ``c`` the
bin's correction and ``sa`` the accumulate shift::

    T = sat24(round(S c / 2^sa))          (real and imaginary part)
    sum = T                               after a restart
    sum = sat24(sum + T)                  otherwise

``S c`` is formed as two partial products per part on the four multipliers,
the high half ``S div 2^16`` (17 bits) and the unsigned low half ``S mod 2^16``,
each times c. With ``sa = 17`` a correction of 32,768 gives ``A conj(B)``
exactly, before rounding.

BAND_SCALE
~~~~~~~~~~

=======  ===========  =======  ===============================================
Bits     Field        Reset    Use
=======  ===========  =======  ===============================================
3:0      ws           0        window gain 2^(ws-1), 0 halves the record
5:4      sh_0         2        stage 0 divides by 2^sh_0
7:6      sh_1         2        stage 1
9:8      sh_2         2        stage 2
11:10    sh_3         2        stage 3
13:12    sh_4         2        stage 4
15:14    none         0        read as written, not used
21:16    sa           17       accumulate shift, 0 to 63
31:22    none         0        read as written, not used
=======  ===========  =======  ===============================================

The engine takes the band's BAND_SCALE when a transform starts, so a change
during a transform applies to the next one. The recommended reset value is
0x0011_2AA0. It scales a flat-window record
by 1/2,048 from frame to spectrum, which no record can overflow.

Saturation
~~~~~~~~~~

A value is clamped, and the transform's flag is set, when any of these leaves
its range: a window product (16 bits), a scaled butterfly output (16 bits), a
twiddle product (16 bits), S (33 bits), T (24 bits) and a sum (24 bits). The
flag is cleared when a transform starts and is given as ``ev_saturated[b]``
together with ``ev_transform_done[b]``. The host keeps the sticky bit.

Bank mapping
~~~~~~~~~~~~

Point i (10 bits) lies in bank ``i[0] ^ i[2] ^ i[4] ^ i[6] ^ i[8]`` at
address ``i[9:1]``. The map is one to one, because bit 0 follows from the
bank and the other bits. The bank is the parity of the low bits of the five
base-4 digits. The four points of a butterfly differ only in one digit, which
takes the values 0 to 3, so ``i_0`` and ``i_2`` lie in one bank (``b0``) and
``i_1`` and ``i_3`` in the other (``b1``).

A butterfly whose reads are presented in cycle t uses the ports as follows.
The stages repeat this with a period of 3 cycles, so the cycles fall into
three phases (t mod 3 = 0, 1, 2 counted from the first read of stage 0).

=========  =====================================  ================================
Cycle      Port A                                 Port B
=========  =====================================  ================================
t          read i0 in b0, read i1 in b1           read i2 in b0, read i3 in b1
t + 7      none                                   write y0 to i0 in b0
t + 10     write y2 to i2 in b0, y1 to i1 in b1   none
t + 11     write y3 to i3 in b1                   none
=========  =====================================  ================================

Phase 0 (t, t + 12, ...) holds only reads, two per bank, on different ports.
Phase 1 (t + 7 and t + 10 of different butterflies) holds the port-A writes
of y1 and y2 of butterfly n, which go to different banks, and the port-B
write of y0 of butterfly n + 1. Phase 2 holds one port-A write. No cycle
asks a port for two accesses, so no bank sees more than two.

The window pass writes one point per cycle on port A of its bank, and the
averaging pass reads P on port A and Q on port B of their banks. Neither runs
during the stages.

Stage-to-stage hazard
~~~~~~~~~~~~~~~~~~~~~

Within a stage every point is read and written by one butterfly only. The
stages follow one another with no gap, so stage s+1 reads point i at
``T + 768 + 3 n'`` while stage s wrote it at ``T + 3 n + 11`` at the latest.
Butterfly n of stage s and butterfly n' of stage s+1 share a point only when
their indices differ in one base-4 digit of weight ``4^(3-s)``, so
``n - n' <= 3 * 4^(3-s) <= 192``. The read then comes at least
``768 - 3 * 192 - 11 = 181`` cycles after the write. The same argument shows
that no cycle reads and writes one point. The window pass and the averaging
pass start only after the last write of the pass before them (the drains in
the budget).

Schedule
~~~~~~~~

A global counter runs from reset, with a 14-bit offset and an interval number
of ``4 (NUM_BANDS - 1)`` bits. Slots are:

=======  ===============================  ============
Band     Interval                         Offset
=======  ===============================  ============
0        every interval                   0
1        0 mod 16                         8,192
2        8 mod 256                        8,192
3        4 mod 4,096                      8,192
4        2 mod 65,536                     8,192
=======  ===============================  ============

Intervals that carry a slot of bands 1 and up differ in their number modulo
16 (0, 8, 4 and 2), so an interval holds at most two transforms: band 0 at
offset 0 and one other at 8,192. A transform lasts less than 7,500 cycles, so
the first ends before 8,192 and the second before 16,384, and the engine is
always idle at a slot.

A scheduled transform runs unless one of these holds, in which case it is
skipped:

* the band is held,
* fewer than 1,024 pairs were stored since reset or since the hold was
  released (the live-pair count, per band, saturating at 1,024),
* the target is not 0 and the frame count has reached it.

Each transform takes the band's newest 1,024 stored pairs, except after a
hold that lands before its first read (see Hold).

Host start
~~~~~~~~~~

``band_start[b]`` sets the band's pending start, or pulses
``ev_start_refused[b]`` if one already waits. A pending start runs at offset
8,192 of the first interval, the current one included, that has no slot of
bands 1 and up, and only one start runs there. When several wait, the lowest
band goes first and the others wait for the next free interval. A host start
runs whatever the hold, the live-pair count and the target say.

Restart, target and frame count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``band_restart[b]`` sets ``band_restart_pending[b]`` and clears the frame
count. A transform takes the pending restart when it starts (clearing it),
and its averaging pass then writes T in place of adding it. This is the only
way that the sums are cleared. At the end of a transform the frame count
stays at 0 while a restart is pending, becomes 1 after a restart pass, and
otherwise counts up, saturating at 65,535. A restart during any pass, a
restart pass included, leaves the count at 0. ``ev_average_done[b]`` pulses
with ``ev_transform_done[b]`` only with the transform that makes the count
equal to a non-zero target. A restart in the same cycle as the end of a
transform wins.

Hold
~~~~

While ``band_hold[b]`` is high, the band's pairs are dropped (a buffered one
too), its write pointer is 0 and its live-pair count is 0. The schedule keeps
running. The host can load a frame at indices 0 to 1,023, and index 0 is the
oldest pair of a transform started from a write pointer of 0. A hold that
lands after a slot and before the first read of its window pass makes that
transform read from address 0. After the release, pairs are written from
address 0 on.

Frame buffer writes
~~~~~~~~~~~~~~~~~~~

A pair goes into a one-pair buffer of its band in the cycle after its pulse
and is written from there in the first cycle that is not a host phase. The
window pass of the band does not read while the buffer is full, so band
writes always win. Pairs of one band must be at least 3 cycles apart, which
every band meets by far.

Host access
~~~~~~~~~~~

The host owns the cycles whose offset has the low four bits 1111 (the host
phase). In them no band write, window-pass read or accumulator access of the
engine takes place. Band writes wait in their pair buffer, and the window
pass does not issue. The averaging pass issues bin k in an even cycle t whose
offset is not 0 modulo 16, reads the banks in t, reads the accumulator word
in t + 6 (even) and writes it in t + 15 (odd). A write could only land in a
host phase if t were 0 modulo 16, so seven bins fit in every 16 cycles, and
the cross and correction products (t + 3 and t + 8) never meet in the
multiplier.

A request that is high in a host phase is carried out in that cycle, and
``hm_ack`` with ``hm_rdata`` follows three cycles later. The
wait from a request to its ack is therefore 3 to 18 cycles, whatever the
engine does. ``hm_req`` must fall after the ack, or the next host phase takes
it as a new access. No access is made while ``mem_quiesce`` is high or during
reset, and then no ack is given.

================  =====================================================  ======================
Address           Target                                                 Notes
================  =====================================================  ======================
0x1000-0x1FFF     u_frame[addr[11:10]], index addr[9:0]                  read and write
0x2000-0x2FFF     u_accum[addr[11:10]], bin addr[9:1], half addr[0]      half 0 is [31:0]
0x3000-0x31FF     u_window, w[addr[8:0]] in bits 15:0                    bits 31:16 read as 0
0x5000-0x53FF     u_frame[4], index addr[9:0]                            five bands only
0x6000-0x63FF     u_accum[4], bin addr[9:1], half addr[0]                five bands only
================  =====================================================  ======================

The band is {addr[14], addr[11:10]}. A write to an accumulator word reaches
only the correction (half 1, data bits 31:16), under the bit mask. A write to
half 0, and an access to a band at or above ``NUM_BANDS`` or to any other
address, is acknowledged with no effect and reads as 0. A write returns 0 in
``hm_rdata``.

When the host meets the engine on one memory the outcome is as follows.

* u_frame. A host write lands between the engine's reads. A transform uses
  the host word when the write comes before the window pass reads that
  index, and the old word otherwise. The host should hold the band while it
  writes.
* u_window. The same rule holds for a window word.
* u_accum. The engine reads a bin, including its correction, and writes its
  sums nine cycles later under the bit mask. A host write of the correction
  in between is kept, and the pass uses the old correction for that bin. A
  host read gets the old or the new sums of a bin depending on whether it
  comes before or after the engine's write. The frame count and the target
  let the host read a complete average.

Reset and quiesce
~~~~~~~~~~~~~~~~~

Reset clears the counters, the pending flags, the frame counts and the
pointers. The memory contents are not touched by the unit. ``mem_quiesce``
forces every macro enable low from the cycle it rises, so a host core reset
that asserts a few cycles later cannot disturb a macro. A transform running
at that time is lost. After a reset from the pad the memory contents are
undefined.

Unit test
~~~~~~~~~

The unit testbench loads a window, corrections and two frames over the host
port into a held band, runs a restart pass and an averaging pass by host
starts, and compares every accumulator word with the reference model. The
cases are a random record on band 2, a tone on band 1 and a full-scale record
with gain on band 3 that reaches every clamp, and the saturation flag is
compared too. Band 0 runs live meanwhile, with one pair every 32 cycles, and
one of its scheduled transforms is restarted, held and compared with the
model on the frame that the testbench had sent when the first window read
took place. The testbench also checks in every cycle that no bank port gets
two accesses and that only the host touches a memory in the host phase. It
does not cover ``mem_quiesce``, a host start that waits behind another band,
the target and ``ev_average_done``, or bands 4 and up.
