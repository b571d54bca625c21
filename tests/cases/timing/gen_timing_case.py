#!/usr/bin/env python3
# Timing case generator

"""Generates the timing-path test case (this script wrote timing_case.txt).

Each context carries QPSK at two samples a symbol through a root-raised-cosine
filter, with its own symbol-rate offset and phase.  The bursts of all contexts
are interleaved in a seeded random schedule that also repeats contexts back to
back.

File format, one item a line:
  bursts
  then for each burst: ctx kp_shift ki_shift, followed by 128 lines "i q"
"""

import argparse
import numpy as np

BURST = 128
CONTEXTS = (
    # ppm, kp_shift, ki_shift, timing offset in samples
    (4500, 3, 4, 0.6),
    (-4800, 3, 5, 1.3),
    (1200, 4, 5, 0.2),
    (0, 3, 6, 1.0),
)


def rrc(t, beta):
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    near_zero = np.abs(t) < 1e-9
    near_pole = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    rest = ~(near_zero | near_pole)
    out[near_zero] = 1 - beta + 4 * beta / np.pi
    out[near_pole] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                         + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    x = t[rest]
    out[rest] = (np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta))) \
        / (np.pi * x * (1 - (4 * beta * x) ** 2))
    return out


def context_signal(count, ppm, offset, rng, beta=0.35, span=8, amplitude=70.0):
    period = 2.0 / (1 + ppm * 1e-6)
    symbols = int(count / period) + 2 * span + 4
    data = (rng.integers(0, 2, symbols) * 2 - 1) + 1j * (rng.integers(0, 2, symbols) * 2 - 1)
    n = np.arange(count)
    signal = np.zeros(count, dtype=complex)
    for k in range(symbols):
        centre = (k - span) * period + offset
        lo = max(0, int(centre - span * period))
        hi = min(count, int(centre + span * period) + 1)
        if lo >= hi:
            continue
        signal[lo:hi] += data[k] * rrc((n[lo:hi] - centre) / period, beta)
    rotation = np.exp(1j * rng.uniform(0, 2 * np.pi))
    signal *= rotation * amplitude / np.sqrt(2)
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=24, help="bursts per context")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("-o", "--output", default="timing_case.txt")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    streams = [context_signal(args.bursts * BURST, ppm, offset, rng)
               for ppm, _, _, offset in CONTEXTS]

    # schedule with back-to-back repeats
    order = [c for c in range(len(CONTEXTS)) for _ in range(args.bursts)]
    rng.shuffle(order)
    taken = [0] * len(CONTEXTS)

    lines = [str(len(order))]
    for ctx in order:
        _, kp, ki, _ = CONTEXTS[ctx]
        lines.append(f"{ctx} {kp} {ki}")
        start = taken[ctx] * BURST
        for i, q in streams[ctx][start:start + BURST]:
            lines.append(f"{i} {q}")
        taken[ctx] += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}: {len(order)} bursts")


if __name__ == "__main__":
    main()
