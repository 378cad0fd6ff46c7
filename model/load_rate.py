#!/usr/bin/env python3
"""Load-rate figures of the Ventnor-AGU reference model."""

import sys
from multiprocessing import Pool

from agu_workload import Workload, PRELOAD_CYCLES, run_window

CARRY_RATE = 0.02
DEPTHS = (16, 32, 48)
SWEEP = (0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.10, 0.15, 0.20, 0.25, 0.30)
WARMUP = 2000
WINDOW = 20000
TARGET = 3.0
SEED = 1


def window_job(job):
    depth, carry_rate, options = job
    return run_window(depth, carry_rate, SEED, WARMUP, WINDOW, **options)


def flush_job(depth):
    # Steady for 5,000 cycles, flush, then 10,000 cycles to recover.
    start = PRELOAD_CYCLES + WARMUP
    flush_at = start + 5000
    workload = Workload(depth, CARRY_RATE, SEED, flush_at=flush_at)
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
    jobs = [(depth, CARRY_RATE, {}) for depth in DEPTHS]
    jobs += [(depth, carry, {}) for depth in DEPTHS for carry in SWEEP]
    jobs += [(32, CARRY_RATE, {"single_set": 5}),
             (32, CARRY_RATE, {"single_set": 5, "suppress_learning": False})]
    with Pool(4) as pool:
        flush = pool.apply_async(flush_job, (32,))
        results = pool.map(window_job, jobs)
        flush_result = flush.get()

    passed = True
    print(f"workload: carry-mispredict fraction {CARRY_RATE:.2f}, "
          f"window {WINDOW} cycles after {WARMUP} warm-up, seed {SEED}")
    print("depth  load/cycle  frozen  queue mean  max  bank/c  carry/c  "
          "way-miss/c  probe/c  bubble/c")
    for depth, result in zip(DEPTHS, results):
        print(f"{depth:5d}  {result['load_rate']:10.3f}  "
              f"{result['frozen']:6.3f}  {result['queue_mean']:10.1f}  "
              f"{result['queue_max']:3d}  {result['bank_replays']:6.3f}  "
              f"{result['carry_replays']:7.3f}  {result['way_misses']:10.3f}  "
              f"{result['probes']:7.3f}  {result['bubbles']:8.3f}")
        passed &= result["load_rate"] >= TARGET and result["drained"]
        passed &= result["tag_starved"] == 0

    sweep = results[len(DEPTHS):len(DEPTHS) + len(DEPTHS) * len(SWEEP)]
    print("carry sweep (load/cycle): " + " ".join(f"{c:.2f}" for c in SWEEP))
    even = {}
    for index, depth in enumerate(DEPTHS):
        rates = [r["load_rate"]
                 for r in sweep[index * len(SWEEP):(index + 1) * len(SWEEP)]]
        passed &= all(r["drained"] for r in
                      sweep[index * len(SWEEP):(index + 1) * len(SWEEP)])
        print(f"  rq{depth}: " + " ".join(f"{rate:.2f}" for rate in rates))
        even[depth] = break_even(list(zip(SWEEP, rates)))

    single, unsuppressed = results[-2:]
    passed &= single["drained"] and unsuppressed["drained"]
    print(f"set 5 loop: learning writes/cycle {single['learning_writes']:.3f} "
          f"with suppression, {unsuppressed['learning_writes']:.3f} without")

    steady, dip, recovered, drained = flush_result
    passed &= drained and recovered is not None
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
    print(f"FIGURE model_flush_recovery_cycles {recovered}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
