# Davos-CTR

Davos-CTR is the time-shared carrier and timing recovery bank of a full-band DVB-S2 set-top
demodulator, in IHP SG13G2 for a 137.5 MHz core clock, with a 150 MHz speed grade of the same
layout. The top level `davos_ctr` holds four copies of the hardened partition `ctr_engine`, which
serve their contexts in turn in bursts of 128 samples, each through a Farrow interpolator with a
Gardner loop, a derotator and a decision-directed carrier loop. The top dispatches four sample
lanes, merges the engines onto two symbol lanes, and holds the register port, memory BIST and an
IEEE 1149.1 TAP.

<img src="doc/images/davos_ctr.png" alt="davos_ctr layout" width="480">

The routed top has engines 0 and 1 in the west arm, 2 and 3 in the south arm, and the channelizer's
notch in the northeast.

## Status

Release 1.4 is commit 76e2b5e. `ctr_engine` is SIGNOFF PASS at both grades. `davos_ctr` is
SIGNOFF OPEN at both grades on the density windows across the notch alone, so
`signoff run --release` fails on it.

The figures come from the clean-checkout `make signoff` of 76e2b5e (release record R7). Slacks
cover every mode, "own" marks the project's own checks, and a figure that does not depend on the
period is given once.

| Target | Limit or goal | engine 137.5 | engine 150 | top 137.5 | top 150 |
|---|---|---|---|---|---|
| sign-off verdict | PASS | PASS | PASS | OPEN (drc) | OPEN (drc) |
| core period (ns) | 7.2727, goal 6.6667 | 7.2727 | 6.6667 | 7.2727 | 6.6667 |
| setup, slow (ns) | ≥ 0 | +1.084 | +0.478 | +0.942 | +0.336 |
| hold, every corner (ns) | ≥ 0 | +0.0085 | | +0.083 | |
| flat timing, setup / fast hold (ns, own) | ≥ 0 | n/a | n/a | +0.942 / +0.032 | +0.336 / +0.032 |
| peak power, typical (mW) | goal 37.3 / 173.0 | 31.75 | 34.64 | 152.4 | 166.1 |
| peak symbol rate (Msym/s) | 61 / 244, at 150 MHz 66.55 / 266.2 | 62.85 | 68.56 | 251.62 | 274.49 |
| idle cycles at a switch | ≤ 16 | 12 | 12 | 12 | 12 |
| static drop, VDD / VSS (%) | 0.3 / 1.3 | 0.102 / 0.098 | 0.111 / 0.107 | 0.540 / 0.512 | 0.589 / 0.559 |
| drop of both levels at 1.25 × power (%) | 2 | | | 0.80 | 0.88 |
| clock-tree slew (ns, own) | 0.4, target 0.36 | 0.269 | | 0.268 | |
| engine clock pins, spread / offset, slow; fast (ns, own) | 0.2 / 0.25 | | | 0.077 / -0.050 to +0.025; 0.068 / -0.009 to +0.058 | |
| `reg_rst_n` fall's reach, slow (own) | within a cycle | | | pass, -0.51 to +0.49 ns around an edge | pass |
| DRC, kit deck | no marker | clean | clean | six window rules across the notch | the same |
| kit's extra DRC rules | no marker | clean | | the six window rules only | |
| 28 windows across the outline (own) | 25% to 65% / 75% | none cross | | Activ ≥ 33.55%, Metal2 ≥ 31.59% | |
| LVS, routing, antenna | clean | clean | clean | clean | clean |
| strict antenna, ratio 220 (own) | no marker | not run | | 0 markers | |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| lines, branches covered | ≥ 90% | 98.15%, 97.90% | | 97.25%, 95.57% | |
| mutants caught, all, control | 85%, 70% | 90%, 85% | | 86.7%, 100% | |
| die area | engine ≤ 1,600,000 µm² | 1,599,488 µm² | | 9.10 mm² (L) | |
| engine utilization, specification's count (tool's) | 52% ± 1 point | 52.42% (50.82%) | | n/a | |
| cells at synthesis | estimate 18,000 / 13,000 | 25,757 | | 15,459 | |
| placed cells (decap, spares) | about 85,000 in all | 33,054 | | 26,331 (158,547 in all) | |
| global route overflow | none | none | | none | |
| scan flush (own) | pass | 4 chains | | 20 chains | |
| four-state reset check (own) | pass | pass | | pass | |

### Closed

- The 150 MHz grade on one layout, with every goal met (release record R7).
- Top setup margin from the symbol lanes' ready, by skid registers (run records G1 and G2).
- Top clock-path slew, by `sg13g2_buf_16` drivers on the trunk spans (run record G2).
- Peak power under the goals by clock gating (run records P1 and D1 to D6, release record R5).
- Every sign-off check but the notch windows, on both levels' merged GDS (release record R7).
- Die outline on prBoundary at both levels (release record R3).
- Top drop on landing straps fed at six taps per rail (run record T6).
- Every concurrent-request case on RTL and both netlists, with ECO 1 in the RTL (release records R4 and R5).
- The engines' clock-pin targets at both corners (run records D8 to D11).
- Frame dispatch counts equal to release 1.3.1's by proof (Davos-CTR design review, Speed-grade review, V1).
- Hand-off views with plain SDC for each grade (release record R7).

### Open

- The density windows across the notch, judged with the notch empty (Davos-CTR integration notes, Fill and density).
- Engine hold margin at an SRAM address pin (run record G2).
- Four top mutants that no port sequence reaches (release record R4).
- Three engine mutants of each draw that change no output read (release record R7).
- Prefetch reads, untested below three contexts (Davos-CTR design review, Review of the engine's clock gating, G7).
- The `reg_rst_n` fall's 1.5 ns bound, from static timing only (ECO record X1, and E4 in Davos-CTR design review, Review of ECO 1).
- The four-state test's x on `frm_ready`'s flop, since the RTL stops an x at the handshake inputs (run record G3).
- Cell counts over the estimate (release record R7).

## Building and signing off

You need the `signoff` tool (1.6d), the tools in `tools/`, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with NumPy and the klayout module. Results go to
`build/`, which can be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the CI tests of `.ci/run` |
| `make signoff` | rebuilds both levels and signs each off at both grades with the own checks (about 30 GB) |
| `make handoff` | after `make signoff`, every hand-off view and a manifest in `build/handoff` |
| `signoff run signoff/LEVEL.toml` | one level at 137.5 MHz, the engine first, or at 150 MHz with `LEVEL_150.toml` after `make grade-150-designs` |

Only `SIGNOFF PASS` signs a level off, and `signoff/pending` lists every unmet check with its cause.

Releases 1.4 (76e2b5e), 1.3.1 (53054f1), 1.3 (2a3caf7) and 1.2 (4ceaa09) are rebuilt by
`make signoff` in a fresh clone of the commit with an empty build folder, then `make handoff`
(release records R7, R6, R5 and R4).
