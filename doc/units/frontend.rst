Front end
---------

The front end takes the interleaved ADC bus, mixes each channel to baseband
with its own NCO, decimates by 16 in a CIC filter, turns each decimated sample
into a phase with a vectoring CORDIC and streams the band-0 phases to the east
pads. A PI loop per channel steers the NCO onto the carrier, and the band
decimator derives bands 1 and up from the band-0 pairs. Everything runs on
``adc_clk`` in one fixed pipeline with no stalls and no handshakes.

One datapath serves both channels. The ADC bus alternates between the channels
every cycle, so every state register that belongs to a channel is duplicated
as a pair that rotates by one place per cycle (a two-place ring). The channel
of a word is its registered ``adc_chan`` (high for channel B) and travels with
the word. No counter started at reset decides it, so the latency is the same
after every reset.

The bit-exact, cycle-accurate reference is ``model/frontend.py``. Its
``simulate()`` takes the ADC words and register settings from a core reset
release and returns every port event with its clock edge.

Ports
~~~~~

The grouping module ``frontend`` has the parameter ``NUM_BANDS`` (3 to 5,
default 4).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``adc_clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronous release
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``adc_data_in``
     - in
     - 12
     - ADC word, two's complement, from the pads or the scan mux
   * - ``adc_chan_in``
     - in
     - 1
     - high for a channel-B word
   * - ``nco_freq_a``, ``nco_freq_b``
     - in
     - 32
     - base frequency words (NCO_FREQ_A/B)
   * - ``loop_ctrl``
     - in
     - 32
     - LOOP_CTRL
   * - ``freq_a``, ``freq_b``
     - out
     - 32
     - frequency words in use by the NCOs (FREQ_A/B)
   * - ``front_sat``
     - out
     - 1
     - high for one cycle for each cycle with a band output saturated
   * - ``out_data``
     - out
     - 16
     - band-0 phase, from the register at the pads
   * - ``out_valid``
     - out
     - 1
     - high for one cycle with each new ``out_data``
   * - ``out_chan``
     - out
     - 1
     - channel of ``out_data``, high for B
   * - ``band_pair_valid``
     - out
     - NUM_BANDS
     - one-cycle pulse per band when its pair registers load
   * - ``band_pair_a``, ``band_pair_b``
     - out
     - 16 x NUM_BANDS
     - phase of channel A and B, band b in bits 16b+15 to 16b

Input and reset
~~~~~~~~~~~~~~~

Edge 0 is the fourth ``adc_clk`` edge after the pad's ``rst_n`` rises, and
the edge after the one that releases a host core reset. The pad register
samples ``adc_data_in`` and ``adc_chan_in`` at every edge from edge 0 on.
While the unit's ``rst_n`` (the core reset) is low every register of the
front end is cleared, so ADC words are dropped, ``out_valid`` and every
``band_pair_valid`` stay low and ``freq_a`` and ``freq_b`` read 0.

After a reset the front end accepts words from the first channel-A word on.
Channel-B words before it are dropped. From then on every word is accepted,
and ``adc_chan`` must alternate in every cycle. The rings do not check this.
A word that repeats the channel of the word before it is processed in the
other channel's ring place, so the two channels' states are exchanged until
the next core reset. Words of channel c are numbered n = 0, 1, 2 and so on
from the first accepted word of that channel.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Each row is one register stage. Edge t is the edge at which the pad register
samples the word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - t
     - pad input register, ``live`` flag
     - adc_capture
   * - t+1
     - acceptance, word register, NCO phase accumulation
     - adc_capture, nco
   * - t+2
     - octant fold and table lookup
     - nco
   * - t+3
     - sign and swap, cosine and negated sine
     - nco
   * - t+4
     - two 12x16 products, I and Q
     - mixer
   * - t+5 to t+8
     - integrators 1 to 4
     - cic_decimator
   * - t+9
     - combs 1 and 2, on a completing word only
     - cic_decimator
   * - t+10
     - combs 3 and 4
     - cic_decimator
   * - t+11
     - CORDIC pre-rotation
     - cordic
   * - t+12 to t+19
     - CORDIC, two iterations per stage
     - cordic
   * - t+20
     - stream format register, band-0 pair registers
     - stream_out
   * - t+21, t+22
     - registers across the die
     - stream_out
   * - t+23
     - output register at the pads
     - stream_out

The latency is 24 cycles, against the specification's limit of 32. The
phase of a sample whose completing word is sampled at edge t is on
``out_data`` from edge t+23 to edge t+24, with ``out_valid`` high, so the
board captures it with the out_clk edge t+24. The pipeline has no data-
dependent path, and the channel comes from ``adc_chan``, so the latency is
the same for every sample and after every reset.

NCO
~~~

Each channel has a 32-bit phase accumulator. The accumulation happens when the
word is accepted, and word n of channel c gets the phase

    P_c[n] = P_c[n-1] + F_c[n] (mod 2^32), with P_c[-1] = 0,

where F_c[n] is the value of ``freq_c`` before the edge that accepts word n
(edge t+1, so the value loaded at edge t).

The phase's top 11 bits address a quarter-wave table of 256 entries, each
holding sin and cos of (i + 0.5) pi/1024 scaled by 32767 and rounded, so one
lookup gives both. The octant o = P[31:29] and index i = P[28:21] select it:

- the table is read at i, or at 255 - i when o is odd
- sin and cos are swapped when o is 1, 2, 5 or 6
- the cosine is negated when o is 2, 3, 4 or 5
- the sine is negated when o is 0 to 3, which gives the negated sine that
  the mixer needs

The half-step offset makes the fold exact. The phase resolution is 2^-11 of a
turn, so phase truncation spurs lie near -66 dBc.

Mixer
~~~~~

The mixer forms I = floor(x cos / 2^11) and Q = floor(x (-sin) / 2^11) from the
12-bit word x. The products lie within plus and minus 2048 x 32767, so I and Q
lie in -32767 to 32767 and never saturate. Note that the down-conversion is by
exp(-j phase), so the baseband phase rises when the input leads the NCO.

CIC decimator
~~~~~~~~~~~~~

The CIC has order 4, decimation 16 and differential delay 1. The integrators
are 32 bits wide and wrap, which is exact because the output fits. The
combs run only on a completing word and work on bits 31 to 8 of the fourth
integrator, 24 bits wide, again wrapping.

- Sample k of channel c is completed by word 16k+15 of that channel.
- Channel A's and channel B's completing words are adjacent, A first, so the
  two samples of a pair leave the CIC one cycle apart.
- The gain is 2^16 / 2^8 = 256 from the mixer output to the 24-bit CIC output.
  The 8 truncated bits add an error of less than 8 LSB, and with I and Q
  bounded by 32767 the output stays within plus and minus (2^23 - 248).
- All integrators and comb registers are 0 after reset, so the first four
  samples carry the filter's start-up.

CORDIC
~~~~~~

The vectoring CORDIC works on x and y of 27 bits (the 24-bit sample times 2,
plus growth) and an angle z of 20 bits (2^20 is one turn).

- Pre-rotation: if I is negative, x = -2I, y = -2Q and z = 2^19 + 8,
  otherwise x = 2I, y = 2Q and z = 8. The 8 rounds the final phase.
- Iteration i = 0 to 15: if y >= 0, x += y >> i, y -= x >> i and z += a_i,
  otherwise x -= y >> i, y += x >> i and z -= a_i, with arithmetic shifts
  and a_i = round(2^20 atan(2^-i) / 2 pi).
- The phase is z[19:4], 16-bit two's complement with full scale plus and
  minus pi.

The magnitude is not used. The CORDIC gain of about 1.647 needs no
correction, because only the angle leaves the unit.

Tracking loop
~~~~~~~~~~~~~

Each channel has a PI filter on its own phase e (the band-0 sample). The
loop settings come from LOOP_CTRL.

.. list-table::
   :header-rows: 1

   * - Bits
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
   * - other
     -
     - ignored

For a sample of channel c completed by the word sampled at edge t:

- edge t+20: the 44-bit integrator becomes A_c + (e << INT_SHIFT), wrapping,
  or 0 when the channel's enable is low, and the proportional term
  (e << PROP_SHIFT) is registered
- edge t+21: the correction becomes A_c[43:12] + proportional term, modulo
  2^32, or 0 when the enable is low
- every edge: ``freq_c`` loads ``nco_freq_c`` plus the correction, modulo 2^32,
  or ``nco_freq_c`` alone when the enable is low

The fields are sampled at the edge that uses them. A new frequency word is
therefore loaded at edge t+22 and takes effect at the accumulation of word
16k+26 of the channel, 11 words after the completing word 16k+15. This delay
of 11 words (22 cycles) from the completing word is the loop delay for the
loop-bandwidth corrections. With the loop open, ``freq_c`` follows
``nco_freq_c`` one edge later. The loop wraps rather than saturating, because
frequency words are modulo the sample rate.

Stream format
~~~~~~~~~~~~~

The stream carries every band-0 sample, A then B one cycle later, one pair per
32 cycles. ``out_data`` is the phase, ``out_chan`` its channel and
``out_valid`` marks the cycle of a new sample. Between samples ``out_data``
and ``out_chan`` keep their last values, to save switching of the output pads.
All three are 0 after reset.

The band-0 pair registers load channel A's phase at its edge t+20 and
channel B's phase one edge later, and ``band_pair_valid[0]`` is high in the
cycle after the B load, so both phases are valid with the pulse.

Band decimator
~~~~~~~~~~~~~~

Band b (1 and up) filters band b-1 with a 64-tap FIR and keeps every 16th
output. Output m of a band is

    y[m] = sum over k = 0..63 of h[k] x[16m + 15 - k], with x[j] = 0 for j < 0,

where x[j] is the band's input pair j since reset. The coefficients h are
symmetric, h[63 - k] = h[k], and sum to 65,536. The RTL holds them as:

.. list-table::
   :header-rows: 1

   * - k
     - h[k]
   * - 0 to 7
     - -2, -10, -24, -42, -67, -98, -133, -170
   * - 8 to 15
     - -207, -239, -263, -273, -263, -229, -164, -64
   * - 16 to 23
     - 74, 253, 473, 733, 1,028, 1,354, 1,702, 2,063
   * - 24 to 31
     - 2,427, 2,780, 3,113, 3,411, 3,665, 3,865, 4,003, 4,072

They are a Kaiser-windowed sinc (beta 5) cut off at the output Nyquist rate,
scaled to a sum of 65,536 and rounded to integers. Rounding gives a sum of
65,538, and h[31] and h[32] each lose 1. The table is generated by the
reference model (``model/frontend.py tables``).
The model's ``filter_response()`` gives -0.2 dB at 0.32 of the output Nyquist
rate, -6.1 dB at the output Nyquist rate and below -53 dB from the first
alias frequency (twice the output Nyquist rate) on, so aliases into the
lower third of a band stay below about -38 dB.

The filter is held in polyphase partial-sum form. Each band and channel has
four 25-bit partial sums, one per output in progress. Input j = 16q + r adds
floor(x h[16p + 15 - r] / 2^8) to the sum of output q + p (p = 0 to 3), and
when r = 15 the sum of output q is complete and starts again from 0. An
output is rounded as floor((sum + 128) / 2^8) and saturated to 16 bits. A
saturation raises ``front_sat`` in the cycle of that band's pulse. Phases are
filtered as plain numbers, so a wrap through plus and minus pi inside a
band's filter span gives a wrong sample. This is harmless when the tracking
loop keeps the phase near 0.

One multiplier-accumulator serves all bands. A window of 32 cycles starts
with every ``band_pair_valid[0]`` pulse. In it, band 1 takes the new band-0
pair in 8 MAC steps, and then one other band that has an input waiting takes
its pair in 8 more steps. A band b of 2 and up has an input waiting after
band b-1 produced an output. At most one such band waits in a window, because
band-b inputs occur 16 times less often than band-(b-1) inputs and follow them
by one window. With the edge of the ``band_pair_valid[0]`` pulse as P0:

- band 1 loads its pair registers at edge P0+12
- band 2 loads at edge P0+28 of the same window as the band-1 output it uses
- band b of 3 and up loads at edge P0+28 of the window after the one in which
  band b-1 loaded

``band_pair_valid[b]`` is high in the cycle after the load. The pair
registers hold their values until the band's next output. Every band loads
at an offset of 12 or 28 cycles from a band-0 pulse, so the other offsets of
the 32-cycle window never carry a band write.

Clock gating
~~~~~~~~~~~~

Register banks that load only with a sample are clocked through
``clock_gate`` with ``scan_en`` as the test enable: the comb and CORDIC stages
(enabled by the stage's valid flag), the stream format and pair registers,
the loop's integrator and correction registers, each band's partial sums and
each band's pair registers. The ADC capture, NCO, mixer and integrators run
every cycle.

Size
~~~~

The cell counts below come from a trial synthesis of each unit as its own
top, at the slow corner (1.08 V, 125 C) with a 10 ns clock. Every unit met
the clock in it, and the whole front end synthesized as one top came to
15,561 cells, 2,975 of them registers. There is no run record in the
project's run table for it yet.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
     - Registers
   * - adc_capture
     - 200
     - 61
     - 33
   * - nco
     - 3,000
     - 1,153
     - 126
   * - mixer
     - 2,000
     - 1,396
     - 62
   * - cic_decimator
     - 3,000
     - 2,954
     - 1,004
   * - cordic
     - 4,000
     - 6,155
     - 573
   * - track_loop
     - 1,200
     - 1,187
     - 249
   * - stream_out
     - 400
     - 110
     - 105
   * - band_decimator
     - 2,500
     - 2,355
     - 825

The CORDIC is about 50% above its plan, because each of its 16 iterations
adds and subtracts on 27-bit x and y and a 20-bit angle. The other units
together stay below theirs.

Verification
~~~~~~~~~~~~

The unit testbench ``tests/units/frontend/frontend_tb.sv`` drives the RTL
with vectors from ``tests/cases/frontend`` and compares every output port with
the model in every cycle. Each case is a stimulus file (one ADC word and the
reset per edge) and an event file of register writes and expected outputs,
both written by ``tests/units/frontend/make_cases.py``. The bench also
measures the latency on its own, from the completing word given by the rule
above to the board's capture edge. ``tests/units/frontend/run.sh`` builds it
with Verilator and runs the cases. It takes a behavioural model of
``clock_gate`` from outside the repository, because the wrapper holds a kit
cell.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges
     - Content
   * - noise
     - 5,000
     - LFSR noise, channel B first after reset, loop open
   * - tone_open
     - 8,000
     - two tones off their NCO frequencies, loop open, NCO_FREQ_B changed
       in mid-run
   * - tone_closed
     - 16,000
     - both loops closed, a frequency step of both tones, ENABLE_B off for
       19 cycles, gains changed to 15 and 15
   * - resets
     - 7,000
     - loops closed, a 5-cycle and a 1-cycle core reset in mid-traffic, the
       second followed by a channel-B word
   * - saturation
     - 9,000
     - phase switched between plus and minus 0.97 pi, which saturates band 1
   * - long
     - 280,000
     - tone plus noise, loops closed, two band-3 outputs (written into the
       build folder at test time, not kept)

All six cases pass with every output equal in every cycle, and the
measured latency is 24 cycles in every stream word (minimum and maximum
24). The long case checks 17,498 stream words and 546, 34 and 2 pairs of
bands 1, 2 and 3. The saturation case has 8 saturated band-1 outputs. The
bench fails on a corrupted expectation (one stream word changed by 1 LSB in
tone_closed gives 31 mismatches). The following were not run at unit level:
Icarus, gate-level simulation, NUM_BANDS of 3 and 5, and ``scan_en`` high.
