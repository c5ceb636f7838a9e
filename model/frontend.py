import math
import sys

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
MASK44 = (1 << 44) - 1

# PIPELINE EDGES, RELATIVE TO THE CAPTURE EDGE OF THE COMPLETING WORD
EDGE_NCO = 1
EDGE_PHASE = 19
EDGE_LOOP_ACC = 20
EDGE_LOOP_CORR = 21
EDGE_PAIR = 20
EDGE_STREAM = 23
LATENCY_CYCLES = 24
LOOP_DELAY_WORDS = 11

# BAND DECIMATOR EDGES, RELATIVE TO THE EDGE THAT RAISES band_pair_valid[0]
EDGE_BAND1 = 12
EDGE_BAND_SLOT = 28

DECIMATION = 16
TABLE_BITS = 8
TABLE_AMPLITUDE = 32767
CORDIC_ITERATIONS = 16
ANGLE_BITS = 20
FILTER_LENGTH = 64
FILTER_TAPS_PER_PHASE = FILTER_LENGTH // DECIMATION
FILTER_GAIN = 1 << 16
FILTER_BETA = 5.0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONSTANT TABLES

def sine_table():
    """(sine, cosine) of (i + 0.5) * pi / 1024 for i = 0..255, scaled by 32767."""
    size = 1 << TABLE_BITS
    table = []
    for i in range(size):
        angle = (i + 0.5) * math.pi / (4 * size)
        table.append((round(TABLE_AMPLITUDE * math.sin(angle)),
                      round(TABLE_AMPLITUDE * math.cos(angle))))
    return table


def cordic_angles():
    """atan(2^-i) in units of 2 pi / 2^20, rounded."""
    scale = (1 << ANGLE_BITS) / (2 * math.pi)
    return [round(math.atan(2.0 ** -i) * scale) for i in range(CORDIC_ITERATIONS)]


def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def band_coefficients():
    """Kaiser-windowed sinc, cut off at the output Nyquist rate, sum 65536."""
    length = FILTER_LENGTH
    center = (length - 1) / 2
    cutoff = 0.5 / DECIMATION
    raw = []
    for k in range(length):
        t = k - center
        ideal = 2 * cutoff * (math.sin(2 * math.pi * cutoff * t) / (2 * math.pi * cutoff * t))
        ratio = t / center
        window = _bessel_i0(FILTER_BETA * math.sqrt(1 - ratio * ratio)) / _bessel_i0(FILTER_BETA)
        raw.append(ideal * window)
    total = sum(raw)
    coefficients = [round(FILTER_GAIN * value / total) for value in raw]
    error = FILTER_GAIN - sum(coefficients)
    coefficients[length // 2 - 1] += error // 2
    coefficients[length // 2] += error // 2
    assert sum(coefficients) == FILTER_GAIN
    assert coefficients == coefficients[::-1]
    return coefficients


SINE_TABLE = sine_table()
CORDIC_ANGLES = cordic_angles()
BAND_COEFFICIENTS = band_coefficients()


# ARITHMETIC OF ONE WORD OR SAMPLE

def nco_lookup(phase):
    """Cosine and negated sine of a 32-bit NCO phase, 16-bit signed each."""
    octant = (phase >> 29) & 7
    index = (phase >> 21) & 0xFF
    if octant & 1:
        index ^= 0xFF
    sine, cosine = SINE_TABLE[index]
    if (octant ^ (octant >> 1)) & 1:
        cos_mag, sin_mag = sine, cosine
    else:
        cos_mag, sin_mag = cosine, sine
    negate_cos = ((octant >> 2) ^ (octant >> 1)) & 1
    negate_sin = (octant >> 2) & 1
    cos_value = -cos_mag if negate_cos else cos_mag
    minus_sin = sin_mag if negate_sin else -sin_mag
    return cos_value, minus_sin


def mix(word, cos_value, minus_sin):
    """Baseband I and Q of a 12-bit word, floor of the product over 2^11."""
    return (word * cos_value) >> 11, (word * minus_sin) >> 11


def cordic_phase(in_i, in_q):
    """16-bit phase of (I, Q) by vectoring, full scale +-pi."""
    if in_i < 0:
        x, y, z = -in_i * 2, -in_q * 2, (1 << (ANGLE_BITS - 1)) + 8
    else:
        x, y, z = in_i * 2, in_q * 2, 8
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)
    return signed(z >> 4, 16)


def band_round(total):
    """Round a 25-bit band sum to 16 bits, saturating. Returns (value, saturated)."""
    value = (total + 128) >> 8
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


class ChannelFilter:
    """NCO phase, CIC and loop state of one channel."""

    def __init__(self):
        self.phase = 0
        self.words = 0
        self.integrators = [0, 0, 0, 0, 0, 0, 0, 0]
        self.combs = [0, 0, 0, 0, 0, 0, 0, 0]
        self.loop_acc = 0
        self.loop_prop = 0
        self.correction = 0

    def word(self, value, frequency):
        """Process one accepted word. Returns (I, Q) when it completes a sample."""
        self.phase = (self.phase + frequency) & MASK32
        cos_value, minus_sin = nco_lookup(self.phase)
        mixed = mix(value, cos_value, minus_sin)
        result = []
        for part in range(2):
            stages = self.integrators[4 * part:4 * part + 4]
            stages[0] = (stages[0] + mixed[part]) & MASK32
            for j in range(1, 4):
                stages[j] = (stages[j] + stages[j - 1]) & MASK32
            self.integrators[4 * part:4 * part + 4] = stages
            result.append(stages[3])
        complete = self.words % DECIMATION == DECIMATION - 1
        self.words += 1
        if not complete:
            return None
        output = []
        for part in range(2):
            value = result[part] >> 8
            for j in range(4):
                delayed = self.combs[4 * part + j]
                self.combs[4 * part + j] = value
                value = (value - delayed) & MASK24
            output.append(signed(value, 24))
        return tuple(output)


class BandFilter:
    """Polyphase partial sums of one band (bands 1 and up)."""

    def __init__(self):
        self.count = 0
        self.sums = [[0] * FILTER_TAPS_PER_PHASE for _ in range(2)]

    def sample(self, pair):
        """Add one input pair. Returns ((a, b), (saturated a, saturated b)) when an output completes."""
        block = self.count // DECIMATION
        position = self.count % DECIMATION
        self.count = (self.count + 1) % (DECIMATION * FILTER_TAPS_PER_PHASE)
        finished = [None, None]
        for side in range(2):
            for slot in range(FILTER_TAPS_PER_PHASE):
                tap = (slot - block) % FILTER_TAPS_PER_PHASE
                coefficient = BAND_COEFFICIENTS[DECIMATION * tap + DECIMATION - 1 - position]
                total = signed(self.sums[side][slot] + ((pair[side] * coefficient) >> 8), 25)
                if tap == 0 and position == DECIMATION - 1:
                    finished[side] = total
                    self.sums[side][slot] = 0
                else:
                    self.sums[side][slot] = total
        if finished[0] is None:
            return None
        value_a, sat_a = band_round(finished[0])
        value_b, sat_b = band_round(finished[1])
        return (value_a, value_b), (sat_a, sat_b)


def loop_fields(loop_ctrl):
    """(enable A, enable B, proportional shift, integral shift) of LOOP_CTRL."""
    return loop_ctrl & 1, (loop_ctrl >> 1) & 1, (loop_ctrl >> 8) & 15, (loop_ctrl >> 16) & 15


class Trace:
    """Events of one run, each tagged with the edge after which it shows."""

    def __init__(self, num_bands):
        self.num_bands = num_bands
        self.stream = []        # (edge, phase, channel)
        self.bands = []         # (edge, band, phase A, phase B)
        self.pair_a = []        # (edge, phase A) loads of band_pair_a[15:0], one edge before the pulse
        self.frequency = []     # (edge, freq_a, freq_b) at every change
        self.saturation = []    # edges with front_sat high after them
        self.saturation_a = []  # edges with front_sat_a high after them, a band output of channel A saturated
        self.saturation_b = []  # the same for channel B
        self.latency = []       # (capture edge of the completing word, edge of the stream word)


def _value_at(setting, edge):
    if isinstance(setting, int):
        return setting
    return setting[min(edge, len(setting) - 1)]


def simulate(words, nco_freq_a=0, nco_freq_b=0, loop_ctrl=0, num_bands=4):
    """Run the front end from a core reset release.

    Edge k is the k-th rising clock edge with the core reset released, and
    words[k] is the word that the pad register samples at edge k. Every event
    is reported with the edge after which the port shows it.

    words      list of (adc_data, adc_chan) sampled at edges 0, 1, 2, ...
               adc_data is 12-bit (signed or unsigned form), adc_chan 1 for B
    nco_freq_a, nco_freq_b, loop_ctrl
               an int, or a list giving the port value before each edge
    Returns a Trace. adc_chan must alternate from the first channel-A word on.
    """
    assert 3 <= num_bands <= 5
    trace = Trace(num_bands)
    channels = [ChannelFilter(), ChannelFilter()]
    bands = [BandFilter() for _ in range(num_bands - 1)]
    frequency = [0, 0]
    running = False
    last_channel = None
    loop_events = {}
    band0_pending = {}
    band_value = [[0, 0] for _ in range(num_bands)]
    band_pending = [False] * num_bands
    band_events = {}
    saturation = (set(), set())
    total_edges = len(words) + EDGE_STREAM + 1

    for edge in range(total_edges + EDGE_BAND_SLOT + 32):
        # word sampled at the previous edge is accepted at this one, with the old frequency
        if 1 <= edge <= len(words):
            capture = edge - 1
            value, channel = words[capture]
            value = signed(value, 12)
            channel &= 1
            if channel == 0:
                running = True
            if running:
                if last_channel is not None and last_channel == channel:
                    raise ValueError("adc_chan does not alternate at edge %d" % capture)
                last_channel = channel
                sample = channels[channel].word(value, frequency[channel])
                if sample is not None:
                    phase = cordic_phase(*sample)
                    loop_events.setdefault(capture + EDGE_LOOP_ACC, []).append(("acc", channel, phase))
                    loop_events.setdefault(capture + EDGE_LOOP_CORR, []).append(("corr", channel, phase))
                    trace.stream.append((capture + EDGE_STREAM, phase & MASK16, channel))
                    trace.latency.append((capture, capture + EDGE_STREAM))
                    band0_pending.setdefault(capture + EDGE_PAIR, []).append((channel, phase))

        # frequency registers load every edge from the correction before it
        new_frequency = []
        for channel, base in enumerate((nco_freq_a, nco_freq_b)):
            enable = loop_fields(_value_at(loop_ctrl, edge))[channel]
            correction = channels[channel].correction if enable else 0
            new_frequency.append((_value_at(base, edge) + correction) & MASK32)
        if edge == 0 or new_frequency != frequency:
            trace.frequency.append((edge, new_frequency[0], new_frequency[1]))
        frequency = new_frequency

        # tracking loop registers at this edge
        for kind, channel, phase in loop_events.pop(edge, []):
            enable_a, enable_b, prop_shift, int_shift = loop_fields(_value_at(loop_ctrl, edge))
            enable = (enable_a, enable_b)[channel]
            state = channels[channel]
            if kind == "acc":
                state.loop_acc = (state.loop_acc + (phase << int_shift)) & MASK44 if enable else 0
                state.loop_prop = (phase << prop_shift) & MASK32
            else:
                state.correction = ((state.loop_acc >> 12) + state.loop_prop) & MASK32 if enable else 0

        # band-0 pair and the band decimator windows
        for channel, phase in band0_pending.pop(edge, []):
            band_value[0][channel] = phase
            if channel == 0:
                trace.pair_a.append((edge, phase & MASK16))
                continue
            trace.bands.append((edge, 0, band_value[0][0] & MASK16, phase & MASK16))
            result = bands[0].sample(tuple(band_value[0]))
            if result is not None:
                band_value[1] = list(result[0])
                band_events.setdefault(edge + EDGE_BAND1, []).append((1, result))
                if num_bands > 2:
                    band_pending[2] = True
            slot_band = None
            for band in range(2, num_bands):
                if band_pending[band]:
                    slot_band = band
                    break
            if slot_band is not None:
                band_pending[slot_band] = False
                result = bands[slot_band - 1].sample(tuple(band_value[slot_band - 1]))
                if result is not None:
                    band_value[slot_band] = list(result[0])
                    band_events.setdefault(edge + EDGE_BAND_SLOT, []).append((slot_band, result))
                    if slot_band + 1 < num_bands:
                        band_pending[slot_band + 1] = True
        for band, (pair, saturated) in band_events.pop(edge, []):
            trace.bands.append((edge, band, pair[0] & MASK16, pair[1] & MASK16))
            for channel in range(2):
                if saturated[channel]:
                    saturation[channel].add(edge)

    trace.saturation_a = sorted(saturation[0])
    trace.saturation_b = sorted(saturation[1])
    trace.saturation = sorted(saturation[0] | saturation[1])
    trace.bands.sort()
    return trace


def stream_samples(words, nco_freq_a=0, nco_freq_b=0, loop_ctrl=0, num_bands=4):
    """Expected band-0 stream words: list of (edge, out_data, out_chan)."""
    return simulate(words, nco_freq_a, nco_freq_b, loop_ctrl, num_bands).stream


def noise_words(count, seed=1):
    """Channel-interleaved noise from a 32-bit Galois LFSR (taps 0xA3000000), A first."""
    state = seed & MASK32
    words = []
    for k in range(count):
        for _ in range(12):
            state = (state >> 1) ^ (0xA3000000 if state & 1 else 0)
        words.append((state & 0xFFF, k & 1))
    return words


def tone_words(count, freq_a, freq_b, amplitude=1800, phase_a=0.0, phase_b=0.0, step=None):
    """Two tones in cycles per channel word, A on even edges. step = (edge, new freq_a, new freq_b)."""
    words = []
    angle = [phase_a, phase_b]
    rates = [freq_a, freq_b]
    for k in range(count):
        if step is not None and k == step[0]:
            rates = [step[1], step[2]]
        channel = k & 1
        angle[channel] += 2 * math.pi * rates[channel]
        words.append((round(amplitude * math.cos(angle[channel])) & 0xFFF, channel))
    return words


# GENERATED RTL TABLES

def write_sine_table(path):
    lines = ["// Quarter-wave sine and cosine table, written by model/frontend.py (tables).",
             "module sine_table (",
             "    input  wire [7:0]  index,",
             "    output reg  [14:0] sine,",
             "    output reg  [14:0] cosine",
             ");",
             "",
             "    always @(*) begin",
             "        case (index)"]
    for i, (sine, cosine) in enumerate(SINE_TABLE):
        lines.append("            8'd%d: {sine, cosine} = {15'd%d, 15'd%d};" % (i, sine, cosine))
    lines += ["        endcase",
              "    end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_band_coefficients(path):
    half = FILTER_LENGTH // 2
    lines = ["// Half of the symmetric band filter, written by model/frontend.py (tables).",
             "module band_coefficients (",
             "    input  wire [4:0]         index,",
             "    output reg  signed [15:0] coefficient",
             ");",
             "",
             "    always @(*) begin",
             "        case (index)"]
    for i in range(half):
        value = BAND_COEFFICIENTS[i]
        text = "-16'sd%d" % -value if value < 0 else "16'sd%d" % value
        lines.append("            5'd%d: coefficient = %s;" % (i, text))
    lines += ["        endcase",
              "    end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def filter_response(frequency):
    """Gain in dB of the band filter at a frequency in units of the input rate."""
    real = sum(c * math.cos(2 * math.pi * frequency * k) for k, c in enumerate(BAND_COEFFICIENTS))
    imag = sum(c * math.sin(2 * math.pi * frequency * k) for k, c in enumerate(BAND_COEFFICIENTS))
    return 20 * math.log10(max(math.hypot(real, imag) / FILTER_GAIN, 1e-12))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "tables":
        write_sine_table(sys.argv[2] + "/sine_table.v")
        write_band_coefficients(sys.argv[2] + "/band_coefficients.v")
    else:
        sys.exit("usage: python3 model/frontend.py tables RTL_DIR")
