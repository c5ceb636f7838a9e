"""Expected results of the top-level testbench, from the reference models.

Run from the repository root as ``python3 model/make_vectors.py``. It writes
tests/cases/bench/*.hex, which the testbench reads with $readmemh.
``python3 model/make_vectors.py --bands 5`` writes tests/cases/bench5/*.hex for
the five-band derivative's testbench, and ``--bands 3`` tests/cases/bench3/*.hex
for the same testbench on a three-band build. ``--period-ns`` gives the adc_clk
period that the testbench runs at (its +period_ns), and ``--out`` another folder.
The stimulus (noise, frames, corrections) is generated inside the testbench by
the generators of the verification plan, and the functions below repeat them.
"""

import argparse
import math
import os
import sys
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, ROOT)

from model import frontend  # noqa: E402
from model import transform  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "bench")
SOURCES = "model/frontend.py and model/transform.py"

MASK32 = 0xFFFFFFFF

# EDGES OF A SINGLE-WORD SPI WRITE
# The testbench opens the frame on the falling adc_clk edge after edge S, and
# the rising SCK edge of its last bit comes 1,900 ns later (47 bits of 40 ns and
# a half bit). The register lands a few edges after the last edge at or before it.
PERIOD_NS = Fraction(10)
WRITE_FRAME_NS = 1900
LANDING_WINDOW = range(2, 9)


def write_frame_edges(period_ns):
    """Edges from S to the last edge at or before the last bit: 190 at 10 ns, 238 at 8 ns.

    At 8 ns the SCK edge falls exactly on edge S + 238. The synchronizer still
    takes its old input at that edge in simulation, so the write lands as many
    edges after it as at 10 ns, where the SCK edge comes half a period later.
    """
    return int((period_ns / 2 + WRITE_FRAME_NS) // period_ns)


# STREAM SIGNATURES
HEAD_SAMPLES = 256
BLOCK_SAMPLES = 128

# INTERVALS
INTERVAL = transform.INTERVAL


def loop_word(enable_a, enable_b, prop_shift, int_shift):
    return enable_a | (enable_b << 1) | (prop_shift << 8) | (int_shift << 16)


REGISTER = {"NCO_FREQ_A": 0x08, "NCO_FREQ_B": 0x09, "LOOP_CTRL": 0x0A}

# SEGMENTS OF THE STREAM CHECKS
# Every edge is counted from the segment's reference edge. After a pad reset that
# is a0, the capture edge of the first accepted channel-A word, which the bench
# derives from the rst_n release. After a host core reset it is the edge at which
# the frame that clears CORE_RESET opens, and a0 (a0="core") is one of the six
# channel-A edges, which are even, from 2 to 13 edges after the frame's last bit.
# noise: edge of the first noise word (words before it are zero). writes:
# (register, value, edge at which the single-word frame opens). edges: model length.
SEGMENTS = {
    "latency": [
        dict(name="open", seed=0x00012345, a0=[0], noise=512, writes=[], pairs=160, edges=6400),
        dict(name="closed", seed=0x00BEEF01, a0=[0], noise=512,
             writes=[("LOOP_CTRL", loop_word(1, 1, 3, 4), 8), ("NCO_FREQ_A", 0x04000000, 2048)],
             pairs=128, edges=5200),
        dict(name="gains", seed=0x0C0FFEE1, a0=[0], noise=1024,
             writes=[("NCO_FREQ_B", 0x01234567, 8), ("LOOP_CTRL", loop_word(0, 1, 5, 7), 400)],
             pairs=128, edges=6200),
        dict(name="core", seed=0x00000777, a0="core", noise=1024, writes=[], pairs=96, edges=4200),
    ],
    "workload": [
        dict(name="workload", seed=0x5EED0001, a0=[0], noise=512,
             writes=[("LOOP_CTRL", loop_word(1, 1, 3, 4), 8)], pairs=None, edges=14 * INTERVAL),
    ],
    "bands": [
        dict(name="bands", seed=0xBA4D0001, a0=[0], noise=512, writes=[], pairs=None, edges=33 * INTERVAL + 15000),
    ],
    # one noise sequence runs through three resets: pad (edge 0 on a channel-A word),
    # pad in mid-traffic 28,001 edges later (edge 0 on a channel-B word), and a host
    # core reset whose release frame opens 27,000 edges after the second a0
    "resets": [
        dict(name="pad", seed=0x00DEC0DE, a0=[0], noise=-64, writes=[], pairs=64, edges=2600),
        dict(name="pad_mid", seed=0x00DEC0DE, a0=[0], noise=-28066, writes=[], pairs=64, edges=2600),
        dict(name="core", seed=0x00DEC0DE, a0="core", noise=-55066, writes=[], pairs=64, edges=2600),
    ],
}

# The derivative's testbench keeps the edge schedule of these runs with its own
# seeds. Its bands run lasts until band 4 has stored its first pair, which comes
# 65,536 band-0 pairs (2,097,152 edges) after the first one.
DERIVATIVE_HOLD_OPEN = 129 * INTERVAL + 9000
DERIVATIVE_SEGMENTS = {
    "latency": [
        dict(name="open", seed=0x00052345, a0=[0], noise=512, writes=[], pairs=160, edges=6400),
        dict(name="closed", seed=0x05BEEF01, a0=[0], noise=512,
             writes=[("LOOP_CTRL", loop_word(1, 1, 3, 4), 8), ("NCO_FREQ_A", 0x04000000, 2048)],
             pairs=128, edges=5200),
        dict(name="gains", seed=0x5C0FFEE1, a0=[0], noise=1024,
             writes=[("NCO_FREQ_B", 0x01234567, 8), ("LOOP_CTRL", loop_word(0, 1, 5, 7), 400)],
             pairs=128, edges=6200),
        dict(name="core", seed=0x00050777, a0="core", noise=1024, writes=[], pairs=96, edges=4200),
    ],
    "workload": [
        dict(name="workload", seed=0x5EED0005, a0=[0], noise=512,
             writes=[("LOOP_CTRL", loop_word(1, 1, 3, 4), 8)], pairs=None, edges=14 * INTERVAL),
    ],
    "bands": [
        dict(name="bands", seed=0xBA4D0005, a0=[0], noise=512, writes=[], pairs=None,
             edges=DERIVATIVE_HOLD_OPEN + 6000),
    ],
    "resets": [
        dict(name="pad", seed=0x05DEC0DE, a0=[0], noise=-64, writes=[], pairs=64, edges=2600),
        dict(name="pad_mid", seed=0x05DEC0DE, a0=[0], noise=-28066, writes=[], pairs=64, edges=2600),
        dict(name="core", seed=0x05DEC0DE, a0="core", noise=-55066, writes=[], pairs=64, edges=2600),
    ],
}


# STIMULUS GENERATORS

def segment_words(noise_start, edges, seed):
    """ADC words from a0 on: zeros, then noise from edge noise_start (even, may lie before a0)."""
    noise = frontend.noise_words(edges - noise_start, seed)
    if noise_start < 0:
        return noise[-noise_start:]
    return [(0, e & 1) for e in range(noise_start)] + noise


def frame_words(seed):
    """Host-loaded frame: phase A from the LFSR, phase B equal to A plus a smaller term."""
    state = seed & MASK32
    words = []
    for _ in range(1024):
        draws = []
        for _ in range(2):
            for _ in range(16):
                state = (state >> 1) ^ (0xA3000000 if state & 1 else 0)
            value = state & 0xFFFF
            draws.append(value - 0x10000 if value & 0x8000 else value)
        phase_a = draws[0] >> 2
        phase_b = (phase_a + (draws[1] >> 5)) & 0xFFFF
        words.append(((phase_b & 0xFFFF) << 16) | (phase_a & 0xFFFF))
    return words


def correction(band, bin_index):
    return 0x4000 + ((bin_index * 40503 + band * 7919) & 0x7FFF)


def hann_window():
    return [int(round(65535 * math.sin(math.pi * (n + 0.5) / 1024) ** 2)) for n in range(512)]


# FRONT END

def signature(samples):
    """FNV-1a over (channel << 16) | phase of each sample."""
    value = 0x811C9DC5
    for data, chan in samples:
        value ^= (chan << 16) | data
        value = (value * 0x01000193) & MASK32
    return value


def register_lists(writes, landing, edges, frame_edges):
    """Port values before each edge, for one choice of landing edges."""
    values = {"NCO_FREQ_A": 0, "NCO_FREQ_B": 0, "LOOP_CTRL": 0}
    lists = {name: [0] * edges for name in values}
    changes = sorted((start + frame_edges + offset, name, value)
                     for (name, value, start), offset in zip(writes, landing))
    index = 0
    for edge in range(edges):
        while index < len(changes) and changes[index][0] < edge:
            values[changes[index][1]] = changes[index][2]
            index += 1
        for name in values:
            lists[name][edge] = values[name]
    return lists


def landing_choices(writes):
    choices = [()]
    for _ in writes:
        choices = [choice + (offset,) for choice in choices for offset in LANDING_WINDOW]
    return choices


def check_stream_edges(stream):
    """The model must put sample k of channel c on the pins after edge 32(k // 2) + 53 + c."""
    for k, (edge, _, chan) in enumerate(stream):
        assert chan == k & 1, "stream channels do not alternate"
        assert edge == 32 * (k // 2) + 30 + (k & 1) + frontend.EDGE_STREAM, "stream edge off the spec"


def segment_candidates(segment, num_bands=4, frame_edges=write_frame_edges(PERIOD_NS)):
    """List of (a0, samples, trace) for every distinct outcome of the segment."""
    edges = segment["edges"]
    if segment["a0"] == "core":
        a0_list = [edge for edge in range(frame_edges + 2, frame_edges + 14) if edge % 2 == 0]
    else:
        a0_list = segment["a0"]
    choices = [(a0, landing) for a0 in a0_list for landing in landing_choices(segment["writes"])]
    outcomes = []
    seen = set()
    for a0, landing in choices:
        words = segment_words(segment["noise"] - a0, edges, segment["seed"])
        writes = [(name, value, start - a0) for name, value, start in segment["writes"]]
        lists = register_lists(writes, landing, edges, frame_edges)
        trace = frontend.simulate(words, lists["NCO_FREQ_A"], lists["NCO_FREQ_B"], lists["LOOP_CTRL"], num_bands)
        stream = [s for s in trace.stream if s[0] < edges]
        check_stream_edges(stream)
        samples = [(data, chan) for _, data, chan in stream]
        key = (a0, tuple(samples))
        if key in seen:
            continue
        seen.add(key)
        outcomes.append((a0, samples, trace))
    return outcomes


def stream_words(segment, outcomes):
    """Segment block: candidates, samples, head, signatures."""
    if segment["pairs"]:
        head = 2 * segment["pairs"]
        blocks = 0
    else:
        head = HEAD_SAMPLES
        blocks = min((len(samples) - head) // BLOCK_SAMPLES for _, samples, _ in outcomes)
    words = [len(outcomes), head, blocks]
    for a0, samples, _ in outcomes:
        assert len(samples) >= head, "segment too short for its head"
        words.append(a0)
        words += [data for data, _ in samples[:head]]
        for block in range(blocks):
            start = head + block * BLOCK_SAMPLES
            words.append(signature(samples[start:start + BLOCK_SAMPLES]))
    return words


# BANDS RUN

HOLD_OPEN = 33 * INTERVAL + 9000     # edge after a0 at which the band-0 hold frame opens
HOLD_SPACING = 256                   # edges between the hold frames of bands 0 to 3
HOLD_MARGIN = 48                     # pairs stored this close to a hold are not compared
READ_BEFORE = {0: 96, 1: 96, 2: 1024, 3: 1024}
READ_AFTER = {0: 32, 1: 32, 2: 0, 3: 0}


def band_buffers(trace, num_bands=4, hold_open=HOLD_OPEN, read_before=READ_BEFORE, read_after=READ_AFTER,
                 markers=False, frame_edges=write_frame_edges(PERIOD_NS)):
    """Expected frame-buffer windows of each band after its hold, bit 32 marking a word not compared.

    With markers, each band that has not filled its buffer also gets the index
    of its first unwritten word, where the testbench leaves marker words after
    reset, and no pair may come near its hold.
    """
    words = []
    for band in range(num_bands):
        hold = hold_open + HOLD_SPACING * band + frame_edges + 6
        pairs = [(edge, a, b) for edge, number, a, b in trace.bands if number == band]
        count = len([p for p in pairs if p[0] < hold])
        if count >= 1024:
            first = (count - read_before[band]) % 1024
            length = read_before[band] + read_after[band]
        else:
            first = max(count - read_before[band], 0)
            length = count - first
        marker = []
        if markers:
            if count < 1024:
                assert all(abs(p[0] - hold) > HOLD_MARGIN for p in pairs), "pair of band %d near its hold" % band
                marker = [count]
            else:
                marker = [0xFFFF]
        entries = []
        for offset in range(length):
            index = (first + offset) % 1024
            slot = [p for j, p in enumerate(pairs) if j % 1024 == index]
            stored = [p for p in slot if p[0] < hold]
            near = [p for p in slot if abs(p[0] - hold) <= HOLD_MARGIN]
            if near or not stored:
                entries.append(1 << 32)
            else:
                _, a, b = stored[-1]
                entries.append((b << 16) | a)
        print(f"bands: band {band} holds {count} pairs, reading {length} from index {first}")
        words += [first, length] + marker + entries
    return words


def first_transform_intervals(trace):
    """Interval of the first scheduled transform of bands 0 and 1 after reset."""
    result = []
    for band, period, phase in ((0, 1, 0), (1, 16, 0)):
        pairs = [edge for edge, number, _, _ in trace.bands if number == band]
        if len(pairs) < 1024:
            result.append(0xFFFF)
            continue
        stored = pairs[1023] + 2
        interval = 0
        while True:
            slot = interval * INTERVAL + (0 if band == 0 else 8192)
            if interval % period == phase and slot >= stored:
                assert slot - stored > 16, "1,024th pair too close to a slot"
                result.append(interval)
                break
            interval += 1
    return result


# FRAMES RUN

FRAME_SEEDS = {1: 0x00F1A3E1, 2: 0x00F2B4C2}
FRAMES_SCALE = {1: transform.band_scale_word(2, (2, 2, 2, 2, 1), 17),
                2: transform.band_scale_word(1, (2, 2, 2, 2, 2), 13)}
RESTART_SCALE = transform.band_scale_word(2, (2, 2, 2, 1, 1), 15)   # saturates, for the flag
TARGET = 3
PARTIAL_BINS = 64          # band 2 gets corrections and is read back for these bins only


def frames_expected(averaged=1, partial=2, seeds=FRAME_SEEDS):
    """Settings, window, then per band the saturation flags and the sums read back.

    Band averaged gets TARGET passes over all bins and a restart pass, band
    partial one pass over PARTIAL_BINS bins.
    """
    window = hann_window()
    scale = {averaged: FRAMES_SCALE[1], partial: FRAMES_SCALE[2]}
    words = [scale[averaged], scale[partial], TARGET, PARTIAL_BINS, seeds[averaged], seeds[partial], RESTART_SCALE]
    words += window
    for band in (averaged, partial):
        frame = frame_words(seeds[band])
        state = [correction(band, k) << 48 for k in range(512)]
        repeats = TARGET if band == averaged else 1
        flags = []
        for number in range(repeats):
            out = transform.transform(frame, window, state, scale[band], 0, restart=(number == 0))
            state = out["accum"]
            flags.append(out["saturated"])
        final = state
        again = transform.transform(frame, window, state, RESTART_SCALE if band == averaged else scale[band], 0,
                                    restart=True)
        flags.append(again["saturated"])
        print(f"frames band {band}: saturation per pass {flags}")
        bins = 512 if band == averaged else PARTIAL_BINS
        words.append(sum(int(flag) << number for number, flag in enumerate(flags)))
        for k in range(bins):
            words += [final[k] & MASK32, final[k] >> 32]
        for k in range(bins):
            words += [again["accum"][k] & MASK32, again["accum"][k] >> 32]
    return words


# OUTPUT

def write_hex(folder, name, words, note, width=8, command="model/make_vectors.py"):
    path = os.path.join(folder, name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by {command} from {SOURCES}, do not edit\n")
        handle.write(f"// {note}\n")
        for word in words:
            handle.write(f"{word & ((1 << (4 * width)) - 1):0{width}x}\n")
    print(f"{path}: {len(words)} words")


# The derivative's testbench averages its top band and loads band 1 for a partial pass.
DERIVATIVE_FRAME_SEEDS = {1: 0x00F1A5E1, 2: 0x00F2A5E2, 4: 0x00F4A5E4}
DERIVATIVE_READ_BEFORE = {0: 96, 1: 96, 2: 1024, 3: 1024, 4: 1024}
DERIVATIVE_READ_AFTER = {0: 32, 1: 32, 2: 0, 3: 0, 4: 0}


def main():
    parser = argparse.ArgumentParser(description="Expected results of the top-level testbench.")
    parser.add_argument("--bands", type=int, choices=(3, 4, 5), default=4)
    parser.add_argument("--period-ns", default=None, help="adc_clk period of the testbench runs (10)")
    parser.add_argument("--out", default=None, help="output folder (tests/cases/bench, bench3 or bench5)")
    parser.add_argument("runs", nargs="*", metavar="RUN")
    options = parser.parse_args()
    num_bands = options.bands
    only = options.runs

    # A file written with a period or a folder of its own names them in its header.
    period_ns = PERIOD_NS if options.period_ns is None else Fraction(options.period_ns)
    if period_ns <= 0:
        parser.error("--period-ns must be positive")
    frame_edges = write_frame_edges(period_ns)
    if num_bands == 4:
        folder = OUT
        segments_of = SEGMENTS
    else:
        folder = os.path.join(ROOT, "tests", "cases", f"bench{num_bands}")
        segments_of = DERIVATIVE_SEGMENTS
    command = ["model/make_vectors.py"]
    if options.period_ns is not None or options.out is not None:
        folder = os.path.abspath(options.out) if options.out is not None else folder
        if num_bands != 4:
            command += ["--bands", str(num_bands)]
        command += ["--period-ns", options.period_ns or str(PERIOD_NS), "--out", os.path.relpath(folder, ROOT)]
    command = " ".join(command)
    print(f"adc_clk period {float(period_ns)} ns: single-word writes end {frame_edges} edges after they open")
    os.makedirs(folder, exist_ok=True)

    for run, segments in segments_of.items():
        if only and run not in only:
            continue
        words = [len(segments)]
        traces = []
        for segment in segments:
            outcomes = segment_candidates(segment, num_bands, frame_edges)
            print(f"{run}/{segment['name']}: {len(outcomes)} distinct outcomes")
            words += stream_words(segment, outcomes)
            traces.append(outcomes[0][2])
        if run == "bands":
            words += first_transform_intervals(traces[0])
            if num_bands == 4:
                words += band_buffers(traces[0], frame_edges=frame_edges)
            else:
                words += band_buffers(traces[0], num_bands, DERIVATIVE_HOLD_OPEN, DERIVATIVE_READ_BEFORE,
                                      DERIVATIVE_READ_AFTER, markers=True, frame_edges=frame_edges)
        # bit 32 of the bands file marks a frame-buffer word that is not compared
        write_hex(folder, run, words, f"stream segments of the {run} run", width=9 if run == "bands" else 8,
                  command=command)

    if not only or "frames" in only:
        if num_bands == 4:
            words = frames_expected()
        else:
            words = frames_expected(num_bands - 1, 1, DERIVATIVE_FRAME_SEEDS)
        write_hex(folder, "frames", words,
                  "settings, window, then per band the saturation flags, the sums at the target and after a restart",
                  command=command)


if __name__ == "__main__":
    main()
