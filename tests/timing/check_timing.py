#!/usr/bin/env python3
# Timing path comparison

"""Compares the testbench log of the timing path with model/timing.py.

Every strobe interpolant (cycle, I, Q, context), every hold cycle, the
c_swap and c_last cycles and the state captured at each swap must match.
"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import timing  # noqa: E402

BURST = 128


def read_case(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    count = int(lines[0])
    bursts = []
    line = 1
    for _ in range(count):
        ctx, kp, ki = map(int, lines[line].split())
        line += 1
        samples = [tuple(map(int, lines[line + k].split())) for k in range(BURST)]
        line += BURST
        bursts.append((ctx, kp, ki, samples))
    return bursts


def expected_events(bursts, corrupt):
    models = {}
    events = defaultdict(list)
    states = {}
    packed = defaultdict(int)
    previous = None
    for index, (ctx, kp, ki, samples) in enumerate(bursts):
        if corrupt and index == len(bursts) // 2:
            samples = list(samples)
            samples[40] = (samples[40][0] ^ 1, samples[40][1])
        model = models.setdefault(ctx, timing.TimingModel(kp, ki))
        states[index] = packed[previous] if previous is not None else 0
        strobes = model.run_burst(samples)
        for cycle, i, q in strobes:
            events[index].append(("S", cycle, i, q, ctx))
        for cycle in model.last_holds:
            events[index].append(("H", cycle))
        events[index].append(("W", timing.FARROW_LATENCY))
        events[index].append(("L", model.last_sample_cycle + timing.FARROW_LATENCY))
        packed[ctx] = model.pack_state()
        previous = ctx
    return events, states


def read_log(path):
    events = defaultdict(list)
    states = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            burst = int(fields[1])
            if kind == "T":
                states[burst] = int(fields[3], 16)
            elif kind == "S":
                events[burst].append(("S", int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
            else:
                events[burst].append((kind, int(fields[2])))
    return events, states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("log")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one input bit in the model's copy, so the check must fail")
    args = parser.parse_args()

    bursts = read_case(args.case)
    want, want_states = expected_events(bursts, args.corrupt)
    got, got_states = read_log(args.log)

    failures = 0
    strobes = 0
    holds = 0
    for index in range(len(bursts)):
        expected = sorted(want[index])
        seen = sorted(got.get(index, []))
        strobes += sum(1 for e in expected if e[0] == "S")
        holds += sum(1 for e in expected if e[0] == "H")
        if expected != seen:
            failures += 1
            missing = [e for e in expected if e not in seen][:3]
            extra = [e for e in seen if e not in expected][:3]
            print(f"burst {index}: mismatch, model only {missing}, RTL only {extra}")
        if got_states.get(index) != want_states[index]:
            failures += 1
            print(f"burst {index}: state at the swap differs")
    extra_bursts = set(got) - set(range(len(bursts)))
    if extra_bursts:
        failures += 1
        print(f"events logged for unknown bursts {sorted(extra_bursts)}")

    print(f"{len(bursts)} bursts, {strobes} strobes, {holds} holds compared")
    if failures:
        print(f"FAIL: {failures} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
