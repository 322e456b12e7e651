import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

# one thread per worker process
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import code4d, tceq_model
from model.formats import SUBCARRIERS

WORKERS = 2
NOISE_UNITS = 64.0 * 10.0
ROUNDING = 1.0 / 12.0

# a channel that the reset taps do not equalize well
CONVERGENCE_CHANNEL = dict(seed=7, rotation=0.25, phase=0.10, echo=0.10, beta=0.5)


def noise_floor(esn0_db):
    return NOISE_UNITS / 10.0 ** (esn0_db / 10.0) + ROUNDING


def job(arguments):
    settings, index, count, seed, esn0_db, step, freeze, lms_sign = arguments
    channel = tceq_model.bench_channels(settings)[index]
    result = tceq_model.run_subcarrier(channel, count, seed, esn0_db, step, freeze=freeze, lms_sign=lms_sign)
    partition = result["partition"]
    return dict(wrong=result["wrong"], mse=result["mse"], clip_rate=result["clip_rate"],
                decisions=result["decisions"], spread=partition.spread,
                candidate_spread=partition.candidate_spread, order_faults=partition.order_faults,
                saturations=partition.saturations)


def run_jobs(jobs):
    with Pool(WORKERS) as pool:
        return pool.map(job, jobs)


def converged_at(mse, wrong, threshold, block=1000):
    settled = len(mse)
    while settled > 0 and mse[settled - 1] <= threshold:
        settled -= 1
    if settled == len(mse):
        return None
    last_wrong = wrong[-1] if wrong else 0
    return max(settled * block, last_wrong)


def decode(args):
    esn0_db = args.esn0
    step = tceq_model.BENCH_STEP
    results = run_jobs([(tceq_model.BENCH_CHANNEL, i, args.symbols, [7001, i], esn0_db, step, False, 1)
                        for i in range(SUBCARRIERS)])
    frozen = run_jobs([(tceq_model.BENCH_CHANNEL, i, args.symbols, [7001, i], esn0_db, step, True, 1)
                       for i in range(SUBCARRIERS)])
    print("bench channel, Es/N0 %.1f dB, STEP %d, %d symbols per subcarrier; adapting from the reset taps, "
          "and frozen at the reset taps" % (esn0_db, step, args.symbols))
    print("subcarrier  decisions  wrong  MSE first 1k  MSE last 1k  clipped  PM spread  candidate spread"
          "  frozen wrong  frozen MSE")
    for i, (r, f) in enumerate(zip(results, frozen)):
        print("%10d  %9d  %5d  %12.2f  %11.2f  %7.4f  %9d  %16d  %12d  %10.2f"
              % (i, r["decisions"], len(r["wrong"]), r["mse"][0], r["mse"][-1], r["clip_rate"], r["spread"],
                 r["candidate_spread"], len(f["wrong"]), f["mse"].mean()))
    total = sum(r["decisions"] for r in results)
    wrong = sum(len(r["wrong"]) for r in results)
    frozen_wrong = sum(len(f["wrong"]) for f in frozen)
    faults = sum(r["order_faults"] + f["order_faults"] for r, f in zip(results, frozen))
    print("total: %d decisions, %d wrong adapting, %d wrong frozen, %d modular order faults, "
          "noise floor %.2f units^2" % (total, wrong, frozen_wrong, faults, noise_floor(esn0_db)))


def margin(args):
    step = tceq_model.BENCH_STEP
    print("bench channel, %d symbols per subcarrier, decisions that differ from the transmitted bits" % args.symbols)
    print("Es/N0 dB  reset taps (frozen)  adapting STEP %d" % step)
    for esn0_db in args.levels:
        frozen = run_jobs([(tceq_model.BENCH_CHANNEL, i, args.symbols, [7101, i], esn0_db, step, True, 1)
                           for i in range(SUBCARRIERS)])
        adapting = run_jobs([(tceq_model.BENCH_CHANNEL, i, args.symbols, [7101, i], esn0_db, step, False, 1)
                             for i in range(SUBCARRIERS)])
        print("%8.1f  %19d  %15d" % (esn0_db, sum(len(r["wrong"]) for r in frozen),
                                     sum(len(r["wrong"]) for r in adapting)))


def converge(args):
    esn0_db = args.esn0
    steps = args.steps
    threshold = 2.0 * noise_floor(esn0_db)
    print("convergence channel %s, Es/N0 %.1f dB, %d symbols per run, subcarriers 0 to %d"
          % (CONVERGENCE_CHANNEL, esn0_db, args.symbols, args.channels - 1))
    print("MSE per 1,000 symbols in units^2; noise floor %.2f; converged: every later block below %.2f "
          "and no wrong decision after it" % (noise_floor(esn0_db), threshold))
    frozen = run_jobs([(CONVERGENCE_CHANNEL, i, args.symbols, [7201, i], esn0_db, 0, True, 1)
                       for i in range(args.channels)])
    print("reset taps: MSE %s, wrong decisions %s" % (
        " ".join("%.1f" % r["mse"].mean() for r in frozen), " ".join(str(len(r["wrong"])) for r in frozen)))
    print("STEP  MSE first 1k  MSE last 1k  wrong decisions  converged after (symbols, worst subcarrier)")
    for step in steps:
        results = run_jobs([(CONVERGENCE_CHANNEL, i, args.symbols, [7201, i], esn0_db, step, False, 1)
                            for i in range(args.channels)])
        times = [converged_at(r["mse"], r["wrong"], threshold) for r in results]
        worst = "no" if None in times else str(max(times))
        print("%4d  %12.2f  %11.2f  %15d  %s"
              % (step, np.mean([r["mse"][0] for r in results]), np.mean([r["mse"][-1] for r in results]),
                 sum(len(r["wrong"]) for r in results), worst))
        if args.blocks:
            for i, r in enumerate(results):
                print("  STEP %d subcarrier %d MSE per block: %s"
                      % (step, i, " ".join("%.1f" % m for m in r["mse"])))


def sign(args):
    print("bench cases with the LMS update sign inverted (acc += corr << step), delay %d symbols"
          % tceq_model.DEFAULT_DELAY)
    print("case      first wrong decision per subcarrier (symbol index)      wrong decisions")
    for name in args.cases:
        built = tceq_model.build_case(name)
        expected = tceq_model.expected_decisions(built)
        _, delivered = tceq_model.run_case(built, lms_sign=-1)
        first = []
        count = 0
        for i in range(SUBCARRIERS):
            wrong = [k + 1 for k, (a, b) in enumerate(zip(delivered[i], expected[i])) if a != b]
            first.append(str(wrong[0]) if wrong else "none")
            count += len(wrong)
        print("%-8s  %s  %d" % (name, " ".join(first), count))


def robust(args):
    print("bench cases: decisions against the transmitted bits for other delays and FIR lengths")
    print("case      TAPS  delay  wrong  updates  nonzero  largest tap difference from delay %d (LSB)"
          % tceq_model.DEFAULT_DELAY)
    for name in args.cases:
        built = tceq_model.build_case(name)
        expected = tceq_model.expected_decisions(built)
        reference = {}
        for taps in (2, 3, 4):
            parts, _ = tceq_model.run_case(built, taps=taps)
            reference[taps] = [p.taps_now() for p in parts]
        for taps in (2, 3, 4):
            for delay in args.delays:
                parts, delivered = tceq_model.run_case(built, taps=taps, delay=delay)
                wrong = sum(sum(a != b for a, b in zip(delivered[i], expected[i])) for i in range(SUBCARRIERS))
                difference = 0
                for i, p in enumerate(parts):
                    now = p.taps_now()
                    for a, b in zip(np.array(now).ravel(), np.array(reference[taps][i]).ravel()):
                        difference = max(difference, abs(int(a) - int(b)))
                print("%-8s  %4d  %5d  %5d  %7d  %7d  %d"
                      % (name, taps, delay, wrong, sum(p.updates for p in parts),
                         sum(p.active_updates for p in parts), difference))


def bench(args):
    head = args.head
    tail = args.tail
    print("bench cases, MSE in units^2 (noise floor %.2f at %.1f dB): reset taps over the whole case, and the "
          "case as configured over its first %d and last %d FIR outputs"
          % (noise_floor(tceq_model.BENCH_ESN0_DB), tceq_model.BENCH_ESN0_DB, head, tail))
    for name in args.cases:
        built = tceq_model.build_case(name)
        parts, _ = tceq_model.run_case(built, trace=True)
        frozen, _ = tceq_model.run_case(built, trace=True, freeze=0xFF)
        print("%s: clipped samples %.4f" % (name, built["clip_rate"]))
        print("subcarrier  reset taps  first %4d  last %4d  updates  nonzero" % (head, tail))
        for i in range(SUBCARRIERS):
            adapting = squared_errors(parts[i], built["entries"][i])
            reset = squared_errors(frozen[i], built["entries"][i])
            print("%10d  %10.2f  %10.2f  %9.2f  %7d  %7d"
                  % (i, reset.mean(), adapting[:head].mean(), adapting[-tail:].mean(), parts[i].updates,
                     parts[i].active_updates))


def squared_errors(partition, entries):
    ideal = np.array([code4d.entry_levels(e) for e in entries[1:]], dtype=float) * code4d.LEVEL_UNIT
    outputs = np.array([[y[0][0], y[0][1], y[1][0], y[1][1]] for y in partition.outputs], dtype=float)
    return np.mean((outputs - ideal[:len(outputs)]) ** 2, axis=1)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hartebeest-TCEQ model figures")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("decode")
    command.add_argument("--esn0", type=float, default=tceq_model.BENCH_ESN0_DB)
    command.add_argument("--symbols", type=int, default=100000)
    command = commands.add_parser("margin")
    command.add_argument("--symbols", type=int, default=20000)
    command.add_argument("--levels", type=float, nargs="+", default=[18.0, 19.0, 20.0, 21.0, 22.0, 23.0, 24.0])
    command = commands.add_parser("converge")
    command.add_argument("--esn0", type=float, default=tceq_model.BENCH_ESN0_DB)
    command.add_argument("--symbols", type=int, default=20000)
    command.add_argument("--channels", type=int, default=SUBCARRIERS)
    command.add_argument("--steps", type=int, nargs="+", default=list(range(8)))
    command.add_argument("--blocks", action="store_true")
    command = commands.add_parser("sign")
    command.add_argument("--cases", nargs="+", default=["workload", "gaps"])
    command = commands.add_parser("robust")
    command.add_argument("--cases", nargs="+", default=list(tceq_model.CASES))
    command.add_argument("--delays", type=int, nargs="+", default=[4, 12, 24, 36, 48])
    command = commands.add_parser("bench")
    command.add_argument("--cases", nargs="+", default=list(tceq_model.CASES))
    command.add_argument("--head", type=int, default=100)
    command.add_argument("--tail", type=int, default=1000)
    args = parser.parse_args(argv)
    globals()[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
