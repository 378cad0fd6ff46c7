#!/usr/bin/env python3
"""Load-rate figures of the Ventnor-AGU reference model."""

import argparse
import sys
from multiprocessing import Pool

from agu_workload import Workload, PRELOAD_CYCLES, run_window

CARRY_RATE = 0.02
DEPTHS = (16, 32, 48)
SWEEP = (0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.06, 0.07, 0.08, 0.09, 0.10,
         0.15, 0.20, 0.25, 0.30)
WARMUP = 2000
WINDOW = 20000
TARGET = 3.0
SEED = 1
LOOP_SET = 5
REFILL_PERIOD = 256


def window_job(job):
    depth, carry_rate, options = job
    return run_window(depth, carry_rate, SEED, WARMUP, WINDOW, **options)


def flush_job(job):
    # Steady for 5,000 cycles, flush, then 10,000 cycles to recover.
    depth, carry_rate = job
    start = PRELOAD_CYCLES + WARMUP
    flush_at = start + 5000
    workload = Workload(depth, carry_rate, SEED, flush_at=flush_at)
    workload.run(flush_at + 10000)
    verified = workload.verified
    steady = sum(verified[start:flush_at]) / 5000
    recovered = None
    for offset in range(0, 9500, 100):
        first = flush_at + offset
        if sum(verified[first:first + 500]) / 500 >= 0.95 * steady:
            recovered = offset
            break
    dip = min(sum(verified[flush_at + k:flush_at + k + 100]) / 100
              for k in range(0, 3000, 100))
    return steady, dip, recovered, workload.drain()


def break_even(rates):
    for (low_c, low_rate), (high_c, high_rate) in zip(rates, rates[1:]):
        if low_rate >= TARGET > high_rate:
            return low_c + (high_c - low_c) * (low_rate - TARGET) \
                / (low_rate - high_rate)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--carry", type=float, default=CARRY_RATE,
                        help="carry-mispredict fraction of the workload")
    carry_rate = parser.parse_args().carry

    loop = {"single_set": LOOP_SET, "refill_period": REFILL_PERIOD}
    jobs = [(depth, carry_rate, {}) for depth in DEPTHS]
    jobs += [(depth, carry, {}) for depth in DEPTHS for carry in SWEEP]
    jobs += [(32, carry_rate, loop),
             (32, carry_rate, dict(loop, suppress_learning=False))]
    with Pool(4) as pool:
        flush = pool.apply_async(flush_job, ((32, carry_rate),))
        results = pool.map(window_job, jobs)
        flush_result = flush.get()

    passed = True
    print(f"workload: carry-mispredict fraction {carry_rate:.2f}, "
          f"window {WINDOW} cycles after {WARMUP} warm-up, seed {SEED}")
    print("depth  load/cycle  frozen  queue mean  max  bank/c  carry/c  "
          "way-miss/c  copy/c  probe/c  bubble/c")
    for depth, result in zip(DEPTHS, results):
        print(f"{depth:5d}  {result['load_rate']:10.3f}  "
              f"{result['frozen']:6.3f}  {result['queue_mean']:10.1f}  "
              f"{result['queue_max']:3d}  {result['bank_replays']:6.3f}  "
              f"{result['carry_replays']:7.3f}  {result['way_misses']:10.3f}  "
              f"{result['copies']:6.3f}  {result['probes']:7.3f}  "
              f"{result['bubbles']:8.3f}")
        passed &= check(f"rq{depth} load rate {result['load_rate']:.3f}",
                        result["load_rate"] >= TARGET)
        passed &= check(f"rq{depth} drained", result["drained"])
        passed &= check(f"rq{depth} tags never ran out",
                        result["tag_starved"] == 0)

    sweep = results[len(DEPTHS):len(DEPTHS) + len(DEPTHS) * len(SWEEP)]
    print("carry sweep (load/cycle): " + " ".join(f"{c:.2f}" for c in SWEEP))
    even = {}
    for index, depth in enumerate(DEPTHS):
        rates = [r["load_rate"]
                 for r in sweep[index * len(SWEEP):(index + 1) * len(SWEEP)]]
        passed &= check(f"rq{depth} sweep drained",
                        all(r["drained"] for r in
                            sweep[index * len(SWEEP):
                                  (index + 1) * len(SWEEP)]))
        print(f"  rq{depth}: " + " ".join(f"{rate:.2f}" for rate in rates))
        even[depth] = break_even(list(zip(SWEEP, rates)))
        passed &= check(f"rq{depth} break-even found",
                        even[depth] is not None)

    single, unsuppressed = results[-2:]
    print(f"set {LOOP_SET} loop at rq32, refill every {REFILL_PERIOD} cycles:")
    print("rule     load/cycle  frozen  queue mean  max  suppressed/c  "
          "way-miss/c  learning/c  fills/c")
    for name, result in (("with", single), ("without", unsuppressed)):
        print(f"{name:7s}  {result['load_rate']:10.3f}  "
              f"{result['frozen']:6.3f}  {result['queue_mean']:10.1f}  "
              f"{result['queue_max']:3d}  {result['suppressed']:12.4f}  "
              f"{result['way_misses']:10.4f}  "
              f"{result['learning_writes']:10.4f}  {result['fills']:7.4f}")
    passed &= check(f"set {LOOP_SET} loop load rate "
                    f"{single['load_rate']:.3f}",
                    single["load_rate"] >= TARGET)
    passed &= check(f"set {LOOP_SET} loop drained",
                    single["drained"] and unsuppressed["drained"])

    steady, dip, recovered, drained = flush_result
    passed &= check("flush run drained", drained)
    passed &= check("flush recovered", recovered is not None)
    print(f"flush at rq32: steady {steady:.3f}, lowest 100-cycle rate "
          f"{dip:.2f}, back within 5% after {recovered} cycles")

    for depth, result in zip(DEPTHS, results):
        print(f"FIGURE model_load_rate_rq{depth} {result['load_rate']:.2f}")
    for depth, result in zip(DEPTHS, results):
        print(f"FIGURE model_frozen_fraction_rq{depth} {result['frozen']:.3f}")
    for depth in DEPTHS:
        value = "none" if even[depth] is None else f"{even[depth]:.3f}"
        print(f"FIGURE model_breakeven_carry_rq{depth} {value}")
    print(f"FIGURE model_set5_load_rate {single['load_rate']:.2f}")
    print(f"FIGURE model_set5_load_rate_unsuppressed "
          f"{unsuppressed['load_rate']:.2f}")
    print(f"FIGURE model_set5_learning_writes "
          f"{single['learning_writes']:.4f}")
    print(f"FIGURE model_set5_learning_writes_unsuppressed "
          f"{unsuppressed['learning_writes']:.4f}")
    print(f"FIGURE model_flush_recovery_cycles {recovered}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


def check(name, condition):
    if not condition:
        print(f"FAILED {name}")
    return condition


if __name__ == "__main__":
    sys.exit(main())
