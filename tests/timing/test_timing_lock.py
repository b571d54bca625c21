#!/usr/bin/env python3
# Timing loop pull-in

"""Runs the timing model on QPSK with a symbol-rate offset of several
thousand ppm and checks that the loop follows it: over the last 20 bursts
the strobe count must match the offset to within one symbol, and the
integrator must hold the offset to within 300 ppm plus 5%.
"""

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))
sys.path.insert(0, os.path.join(here, "..", "cases", "timing"))
import timing  # noqa: E402
import gen_timing_case  # noqa: E402

import numpy as np  # noqa: E402

BURSTS = 60
TAIL = 20


def run(ppm, kp_shift, ki_shift, seed):
    rng = np.random.default_rng(seed)
    samples = gen_timing_case.context_signal(BURSTS * 128, ppm, 0.7, rng)
    model = timing.TimingModel(kp_shift, ki_shift)
    counts = []
    holds = 0
    for burst in range(BURSTS):
        strobes = model.run_burst(samples[burst * 128:(burst + 1) * 128])
        counts.append(len(strobes))
        holds += len(model.last_holds)
    tail = sum(counts[-TAIL:])
    expected = TAIL * 64 * (1 + ppm * 1e-6)
    offset = model.state["integ"] / timing.ONE * 1e6
    ok = abs(tail - expected) <= 1 and abs(offset - ppm) <= 300 + 0.05 * abs(ppm)
    print(f"{ppm:+6d} ppm: {tail} strobes in the last {TAIL} bursts (expected {expected:.1f}), "
          f"integrator {offset:+.0f} ppm, {holds} holds: {'ok' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int, default=3)
    parser.add_argument("--ki", type=int, default=5)
    args = parser.parse_args()

    results = [run(ppm, args.kp, args.ki, seed)
               for seed, ppm in enumerate((4800, -4800, 2500, -1000))]
    if not all(results):
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
