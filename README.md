# Davos-CTR

Davos-CTR is the time-shared carrier and timing recovery bank of a full-band DVB-S2 set-top
demodulator, in IHP SG13G2 for a 137.5 MHz core clock, with a 150 MHz speed grade of the same
layout. The top level `davos_ctr` holds four copies of the hardened partition `ctr_engine`, which
serve their contexts in turn in bursts of 128 samples, each through a Farrow interpolator with a
Gardner loop, a derotator and a decision-directed carrier loop. The top dispatches four sample
lanes, merges the engines onto two symbol lanes, and holds the register port, memory BIST and an
IEEE 1149.1 TAP.

<img src="doc/images/davos_ctr.png" alt="davos_ctr layout" width="480">

Engines 0 and 1 sit in the west arm, 2 and 3 in the south arm, around the channelizer's notch.

## Status

Release 1.5 is commit 529319e: ECO 2 on release 1.4's routed top, after which no configuration
read takes a mix of old and cleared bits at a `reg_rst_n` fall (finding E4). `ctr_engine` is
SIGNOFF PASS at both grades. The ECO's top is SIGNOFF OPEN at both grades on the notch's density
windows alone, so `signoff run --release` fails on it. Figures: the clean-checkout `make signoff`
of 529319e (release record R8); the top's columns are the ECO's layout. Later commits hold records,
documents and the configuration of the extra DRC rules, run on the ECO's GDS. Open, with its figure from R8 and the record that holds its cause:

- Density windows across the notch, judged with the notch empty: at least 33.55% Activ and 31.59% metal inside, limit 25% (`tool:` rows; integration notes, Fill and density).
- Engine hold +0.0085 ns at an SRAM address pin, fast corner (run record G2).
- F1: the RUNBIST result can read as passing for two `tck` edges after an `rst_n` fall; F2: read data against the acknowledge at an `rst_n` fall, 0.08 ns at fast, not settled (run record H1).
- W5: a `reg_rst_n` pulse inside a BIST drain does not end the run (design review, Review of ECO 2).
- G7: prefetch reads untested below three contexts (design review, engine's clock gating).
- Four-state test forces x on `frm_ready`'s flop, since the RTL masks x at handshake inputs (run record G3).
- Surviving mutants: four top (86.7% caught, release record R4), three engine (90%, release record R7).
- Cells over the estimate: 25,757 and 15,435 synthesized against 18,000 and 13,000 (release records R8, R7).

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
| configuration reset, first stage and clear's reach (own) | edge C within 1.0 to 3.2 ns; clear within a cycle | | | slow 2.48 to 3.02 ns, setup +0.948, hold +0.808 ns; fast hold +0.242 ns | setup +0.342 ns |
| `reg_rst_n` fall swept at gate level with SDF (own) | no mixed read, the rule from C | | | none mixed, 308 steps a corner follow the rule | the same |
| ECO goals: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 8 | | | 0, 0, 0, 0; 3 | the same |
| DRC, kit deck | no marker | clean | clean | six window rules across the notch | the same |
| kit's extra DRC rules | no marker | clean | | the six window rules only | |
| 28 windows across the outline (own) | 25% to 65% / 75% | none cross | | Activ ≥ 33.55%, Metal2 ≥ 31.59% | |
| LVS, routing, antenna | clean | clean | clean | clean | clean |
| strict antenna, ratio 220 (own) | no marker | not run | | 0 markers | |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| lines, branches covered | ≥ 90% | 98.15%, 97.90% | | 97.25%, 95.57% | |
| mutants caught, all, control | 85%, 70% | 90%, 85% | | 86.7%, 100% | |
| die area | engine ≤ 1,600,000 µm² | 1,599,488 µm² | | 9.10 mm² (L) | |
| engine utilization, specification's count (tool's) | 52% ± 1 point | 52.42% (50.83%) | | n/a | |
| cells at synthesis | estimate 18,000 / 13,000 | 25,757 | | 15,435 (patched RTL) | |
| placed cells (decap, spares) | about 85,000 in all | 33,054 | | 26,331 (158,547 in all) | |
| global route overflow | none | none | | none | |
| scan flush (own) | pass | 4 chains | | 20 chains | |
| four-state reset check (own) | pass | pass | | pass | |

### Closed

- E4, by ECO 2; the gate-level sweep shows the mix on release 1.4 and none on the ECO (records X2, H1).
- The 150 MHz grade on one layout, every goal met (release record R7; run records G1, G2).
- Peak power under the goals by clock gating (run records P1, D1 to D6).
- Top drop, clock-pin targets and clock-path slew (run records T6, D8 to D11, G2).
- Every concurrent-request case on RTL and both netlists (release records R4, R5).
- Frame dispatch counts equal to release 1.3.1's by proof (design review, V1).

## Building and signing off

You need the `signoff` tool (1.6d), the tools in `tools/`, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with NumPy and the klayout module. Results go to
`build/`, which can be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the CI tests of `.ci/run` |
| `make signoff` | rebuilds both levels, applies ECO 2, signs each off at both grades with the own checks (about 30 GB) |
| `make handoff` | after `make signoff`, every hand-off view and a manifest in `build/handoff` |
| `signoff run signoff/NAME.toml` | one configuration: `ctr_engine`, `davos_ctr_eco2` (`davos_ctr` is release 1.4's top), `_150` for 150 MHz after `make grade-150-designs eco2-designs`; the engine first |

Only `SIGNOFF PASS` signs a level off, and `signoff/pending` lists every unmet check with its cause.

`make signoff` rebuilds release 1.4 (76e2b5e) and then applies ECO 2. Releases 1.4, 1.3.1
(53054f1), 1.3 (2a3caf7) and 1.2 (4ceaa09) are rebuilt by `make signoff` in a fresh clone of the
commit with an empty build folder, then `make handoff` (release records R7, R6, R5, R4).
