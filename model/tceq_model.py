import argparse
import re
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import code4d
from model.channel import Channel, receive, smp_words
from model.formats import SUBCARRIERS, TAP_BITS, parse_rx_line, rx_word, tap_beat
from model.partition import CYCLES, FINAL_DEPTH, Partition

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "tceq_pkg.sv"
DEFAULT_DELAY = 24
BEAT_BITS = 4 * 2 * TAP_BITS

# the rtl's update delay in a gapless stream: the tap written 21 core cycles
# after the marked symbol's port register edge serves the fir from symbol n + 20
RTL_DELAY = 20

# in a stream with gaps the rtl's delay in symbols varies: the model counts it in core cycles
RTL_CYCLES = CYCLES


def rtl_delay(case):
    return RTL_CYCLES if case["gap_probability"] else RTL_DELAY


def package_taps():
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    return int(match.group(1))


# bench channel: error-free with the reset taps, improved by the lms
BENCH_CHANNEL = dict(seed=2026, rotation=0.12, phase=0.06, echo=0.05, beta=0.5)
BENCH_ESN0_DB = 24.0
BENCH_STEP = 5

# convergence channel: the reset taps decode about a third of the symbols wrongly
CONVERGE_CHANNEL = dict(seed=7, rotation=0.25, phase=0.10, echo=0.10, beta=0.5)

CASES = {
    "workload": dict(symbols=4500, frames=[0, 1024, 2048, 3072, 4096], gap_probability=0.0,
                     step=BENCH_STEP, freeze=0x00, seed=101),
    # the stream ends with three one-symbol frames: after the last marked symbol (1495) four
    # unmarked symbols come, so its pop empties the history FIFO
    "gaps": dict(symbols=1500, frames=[0, 256, 557, 1000, 1256, 1497, 1498, 1499], gap_probability=0.5,
                 step=BENCH_STEP, freeze=0x00, seed=102),
    "frozen": dict(symbols=1500, frames=[0, 512, 1024], gap_probability=0.0,
                   step=BENCH_STEP, freeze=0xFF, seed=103),
    # decisions are compared from check_from on, after the taps have converged at any update delay
    "converge": dict(symbols=3000, frames=[0, 1024, 2048], gap_probability=0.0,
                     step=BENCH_STEP, freeze=0x00, seed=104, channel=CONVERGE_CHANNEL, check_from=1000),
}


def bench_channels(settings=BENCH_CHANNEL):
    rng = np.random.default_rng(settings["seed"])
    return [Channel.draw(rng, settings["rotation"], settings["phase"], settings["echo"], settings["beta"])
            for _ in range(SUBCARRIERS)]


def transmit(rng, count):
    decisions = [int(d) for d in rng.integers(0, 128, size=count)]
    entries, _ = code4d.encode(decisions)
    return decisions, entries


def subcarrier_stream(channel, count, seed, esn0_db):
    rng = np.random.default_rng(seed)
    decisions, entries = transmit(rng, count)
    samples, clip_rate = receive(channel, entries, rng, esn0_db)
    return decisions, entries, smp_words(samples), clip_rate


def schedule(count, frames, gap_probability, seed, gap_max=7):
    rng = np.random.default_rng(seed)
    starts = set(frames)
    cycles = []
    for n in range(count):
        cycles.append((n, n in starts))
        if n + 1 < count and gap_probability > 0 and rng.uniform() < gap_probability:
            cycles.extend([(None, False)] * int(rng.integers(1, gap_max + 1)))
    return cycles


def build_case(name, esn0_db=BENCH_ESN0_DB, channels=None):
    case = CASES[name]
    count = case["symbols"]
    channels = channels or bench_channels(case.get("channel", BENCH_CHANNEL))
    subcarriers = [subcarrier_stream(channels[i], count, [case["seed"], i], esn0_db) for i in range(SUBCARRIERS)]
    cycles = schedule(count, case["frames"], case["gap_probability"], [case["seed"], 99])
    return dict(name=name, case=case, cycles=cycles,
                decisions=[s[0] for s in subcarriers], entries=[s[1] for s in subcarriers],
                words=[s[2] for s in subcarriers], clip_rate=max(s[3] for s in subcarriers))


def rx_words(built):
    words = built["words"]
    lines = []
    for n, frame in built["cycles"]:
        if n is None:
            lines.append(rx_word(False, False, []))
        else:
            lines.append(rx_word(True, frame, [words[i][n] for i in range(SUBCARRIERS)]))
    return lines


def pair_marks(cycles):
    marks = []
    position = 0
    for line, (n, frame) in enumerate(cycles):
        if n is None:
            continue
        if frame:
            position = 0
        marks.append((n, position & 1, (position >> 1) & 1, line))
        position += 1
    return marks


def run_case(built, taps=None, delay=DEFAULT_DELAY, lms_sign=1, trace=False, step=None, freeze=None):
    case = built["case"]
    taps = taps or package_taps()
    step = case["step"] if step is None else step
    freeze = case["freeze"] if freeze is None else freeze
    partitions = [Partition(taps=taps, step=step, freeze=bool((freeze >> i) & 1), delay=delay,
                            lms_sign=lms_sign, trace=trace) for i in range(SUBCARRIERS)]
    delivered = [[] for _ in range(SUBCARRIERS)]
    for n, odd, half, line in pair_marks(built["cycles"]):
        for i in range(SUBCARRIERS):
            d = partitions[i].push(built["words"][i][n], odd, half, line)
            if d is not None:
                delivered[i].append(d)
    return partitions, delivered


def run_rx_lines(lines, steps, freeze, taps=None, delay=DEFAULT_DELAY):
    cycles = []
    words = [[] for _ in range(SUBCARRIERS)]
    for line in lines:
        valid, frame, symbols = parse_rx_line(line)
        if not valid:
            cycles.append((None, False))
            continue
        cycles.append((len(words[0]), bool(frame)))
        for i in range(SUBCARRIERS):
            words[i].append(symbols[i])
    built = dict(case=dict(step=steps, freeze=freeze), cycles=cycles, words=words)
    return run_case(built, taps=taps, delay=delay)


def run_subcarrier(channel, count, seed, esn0_db, step, freeze=False, taps=None, delay=DEFAULT_DELAY,
                   lms_sign=1, frame_length=1024, block=1000):
    decisions, entries, words, clip_rate = subcarrier_stream(channel, count, seed, esn0_db)
    partition = Partition(taps=taps or package_taps(), step=step, freeze=freeze, delay=delay,
                          lms_sign=lms_sign, trace=True)
    delivered = []
    for n in range(count):
        position = n % frame_length
        d = partition.push(words[n], position & 1, (position >> 1) & 1)
        if d is not None:
            delivered.append(d)
    expected = decisions[1:count - (FINAL_DEPTH - 1)]
    wrong = [k + 1 for k, (a, b) in enumerate(zip(delivered, expected)) if a != b]
    ideal = np.array([code4d.entry_levels(e) for e in entries[1:]], dtype=float) * code4d.LEVEL_UNIT
    outputs = np.array([[y[0][0], y[0][1], y[1][0], y[1][1]] for y in partition.outputs], dtype=float)
    squared = np.mean((outputs - ideal[:len(outputs)]) ** 2, axis=1)
    blocks = len(squared) // block
    mse = squared[:blocks * block].reshape(blocks, block).mean(axis=1)
    return dict(wrong=wrong, mse=mse, partition=partition, clip_rate=clip_rate, decisions=len(delivered))


def final_taps(partition):
    """Taps once every update in flight has been applied, as a save after the stream reads them."""
    while partition.pending:
        partition._apply(partition.pending.popleft()[1])
    return partition.taps_now()


def tap_words(taps):
    """The tap store word of the interface, {beat TAPS-1, ..., beat 0}, as TAPWORD0 onwards."""
    count = len(taps[0][0])
    word = 0
    for k in range(count):
        word |= tap_beat(taps, k) << (BEAT_BITS * k)
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range((count * BEAT_BITS + 31) // 32)]


def expected_decisions(built):
    return [d[1:len(d) - (FINAL_DEPTH - 1)] for d in built["decisions"]]


def format_taps(taps):
    names = ["hXX", "hXY", "hYX", "hYY"]
    rows = []
    for index, (p, q) in enumerate([(0, 0), (0, 1), (1, 0), (1, 1)]):
        values = " ".join("%+3d%+3dj" % taps[p][q][k] for k in range(len(taps[p][q])))
        rows.append("%s %s" % (names[index], values))
    beats = " ".join("%014x" % tap_beat(taps, k) for k in range(len(taps[0][0])))
    rows.append("beats %s" % beats)
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hartebeest-TCEQ reference model, one bench case")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--print-taps", action="store_true")
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--delay", type=int, default=DEFAULT_DELAY)
    args = parser.parse_args(argv)

    built = build_case(args.case)
    partitions, delivered = run_case(built, taps=args.taps, delay=args.delay)
    expected = expected_decisions(built)
    lines = rx_words(built)
    case = built["case"]
    print("case %s: %d rx lines, %d symbols, TAPS %d, STEP %d, FREEZE 0x%02x, delay %d symbols"
          % (args.case, len(lines), case["symbols"], partitions[0].taps, case["step"], case["freeze"],
             args.delay))
    for i in range(SUBCARRIERS):
        errors = sum(a != b for a, b in zip(delivered[i], expected[i]))
        print("subcarrier %d: %d decisions, %d differ from the transmitted bits, %d updates"
              % (i, len(delivered[i]), errors, partitions[i].updates))
        if args.print_taps:
            for row in format_taps(partitions[i].taps_now()):
                print("  " + row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
