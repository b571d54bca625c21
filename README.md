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

Release 1.9 is commit de9a4fc, a new layout of the top on release 1.8's engine layout. The top's fill keeps
1.1 um from each engine's outline, and the engine's abstract obstructs its TopMetal1 fill grown by 1.4 um, so that
where the top meets the engines the kit's main and maximal decks flag nothing (`make davos_ctr-cut-drc`, a new own
check). `ctr_engine` is SIGNOFF PASS at both grades. The top is SIGNOFF OPEN at both grades on the notch's density
windows alone, so it is not signed off. Figures: release record R12, from `make signoff SIGNOFF_RECORD=1` of
9442a8e in a fresh clone, its own checks run as its make targets in lanes. ECO 1's scripts
(`eco/eco1`) run at 384e583 and ECO 2's (`eco/`, `signoff/davos_ctr_eco2*.toml`) at c7648f7, outside the build and
CI. Open, with its figure from R12 and the record that holds its cause:

- Density windows across the notch, judged with the notch empty: at least 33.54% Activ and 31.76% metal inside, limit 25% (`tool:` rows, tried again with signoff 1.6d; integration notes, Fill and density).
- The top's `--release` run fails on those rows (release record R10); it was not repeated on the layouts of releases 1.8 and 1.9 (R11, R12).
- B2 is a rule for the tester, stated in the integration notes and timed by `make davos_ctr-reset-bypass`, and not simulated (design review, Review of release 1.6).
- Four-state test forces x on `frm_ready`'s flop, since the RTL masks x at handshake inputs (run record G3).
- Surviving mutants: four top (86.7% caught), two engine (93.3%) and three engine control mutants (85%), none of which changes an output for inputs that the interface allows (release records R4, R7, R10 to R12).
- Cells over the estimate: 25,817 and 15,439 synthesized against 18,000 and 13,000; the top's spares are 2.55% of its placed cells (87 groups of eight, for the reach), against about 1%.

Every figure below is from release record R12, on the layouts of release commit de9a4fc; a blank cell at 150 MHz means the same layout gives the same figure.

| Target | Limit or goal | engine 137.5 | engine 150 | top 137.5 | top 150 |
|---|---|---|---|---|---|
| sign-off verdict | PASS | PASS | PASS | OPEN (drc) | OPEN (drc) |
| core period (ns) | 7.2727, goal 6.6667 | 7.2727 | 6.6667 | 7.2727 | 6.6667 |
| setup, slow (ns) | ≥ 0 | +0.762 | +0.187 | +0.952 | +0.346 |
| hold, every corner (ns) | ≥ 0 | +0.056 | | +0.027 | |
| flat timing, setup / fast hold (ns, own) | ≥ 0 | n/a | n/a | +0.878 / +0.019 | +0.272 / +0.019 |
| peak power, typical (mW) | goal 37.3 / 173.0 | 31.92 | 34.82 | 153.8 | 167.6 |
| peak symbol rate (Msym/s) | 61 / 244, at 150 MHz 66.55 / 266.2 | 62.85 | 68.56 | 251.64 | 274.52 |
| idle cycles at a switch, also a context following itself | ≤ 16 | 12 | 12 | 12 | 12 |
| symbols a burst, reserved | every burst fits | 62 to 67, 67 | | | |
| static drop (%) | 0.3 / 1.3 | 0.097 | 0.106 | 0.508 | 0.553 |
| drop of both levels at 1.25 × power, (engine + top) × 1.25 (%) | 2 | | | 0.76 | 0.82 |
| clock-tree slew (ns, own) | 0.4, target 0.36 | 0.215 | | 0.231 | |
| engine clock pins, spread / offset, slow; fast (ns, own) | 0.2 / 0.25 | | | 0.084 / -0.043 to +0.042; 0.047 / +0.033 to +0.080 | |
| configuration reset, first stage and clear's reach (own) | edge C within 1.0 to 4.6 ns; clear within a cycle | | | slow 3.38 to 4.04 ns, fast 1.41 to 1.68 ns; setup +1.054, hold +0.289 ns | setup +0.448 ns |
| `reg_rst_n` fall swept at gate level with SDF (own) | no mixed read, the rule from C | | | none mixed, 358 steps a corner follow the rule; C the edge before for a fall up to 4,109 ps (slow), 1,695 ps (fast) | |
| `rst_n` release, engines within two edges of the top (own) | margin ≥ 0 | | | +10.70 ns slow, +13.03 ns fast | +9.49 ns, +11.82 ns |
| test-mode reset bypass, every clear pin (own) | within 40 ns (50 ns `trst_n`) | | | 5,732 pins, +31.06 ns | |
| DRC, kit deck | no marker | clean | clean | six window rules across the notch, also with the extra rules | the same |
| kit's main and maximal decks where the top meets the engines, on cuts (own) | no marker | | | none, in 40 runs | |
| 28 windows across the outline (own) | 25% to 65% / 75% | none cross | | Activ ≥ 33.54%, Metal2 ≥ 31.76% | |
| LVS, routing, antenna | clean | clean | clean | clean | clean |
| strict antenna, ratio 220 (own) | no marker | not run | | 0 markers | |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| lines, branches covered | ≥ 90% | 98.15%, 97.90% | | 97.54%, 95.86% | |
| mutants caught, all, control | 85%, 70% | 93.3%, 85% | | 86.7%, 100% | |
| die area | engine ≤ 1,600,000 µm² | 1,599,488 µm² | | 16.19 mm² box, 9.10 mm² (L) | |
| engine utilization, specification's count (tool's) | 52% ± 1 point | 52.81% (51.19%) | | n/a | |
| cells at synthesis | estimate 18,000 / 13,000 | 25,817 | | 15,439 | |
| placed cells (decap, spares) | about 85,000 in all | 33,825 | | 27,315 (162,615 in all) | |
| spares, all five types in every group | about 1% of instances, reach 100 µm | 568 (1.7%) | | 696 (2.55%), 95.4 µm | |
| scan flush (own) | pass | 4 chains | | 20 chains | |
| `RUNBIST` result across an `rst_n` fall, and runs ended at the last March element (own) | 0 or the whole result; done = 1 after the last element | n/a | | 13 whole, 7 cleared, no false pass; RTL and both netlists | |
| every engine run at `CONTEXTS` = 3 and 4 (own) | all pass | 12 of 12 at each | | n/a | |
| four-state reset check (own) | pass | pass | | pass | |
| register read data's cone at an `rst_n` fall (own) | no start point with an asynchronous clear or set | n/a | | 65 start points, none; synthesized and routed | |

### Closed

- Fill where the top meets the engines: the kit's main and maximal decks on cuts across the engines' edges and over the engines flag nothing (`make davos_ctr-cut-drc`, which failed on release 1.8's layout with AFil.a1, AFil.b, GFil.j and TM1Fil.c; release record R12).
- Clock-path slew 0.231 ns at engine 3's trunk, under the 0.36 ns target (release record R12; the trunk's routing was not changed on purpose).
- F2: the register port's read data and acknowledge load from a completion flop that changes only at `clk` edges, so they agree at an `rst_n` fall (`make davos_ctr-read-cone`, which fails on a netlist whose completion `rst_n` clears, as release 1.7's; release record R11).
- The configuration reset's first stage back inside the interface's window after a layout put it at 5.20 to 6.01 ns, by the flow's trim of the tree's common delay line (release record R11).
- F1: a capture after an `rst_n` fall reads done = 0 or the whole result of the last completed run, never a pass for a failed run (`make davos_ctr-bist-result`, which fails on a copy with the old result path; release record R10).
- B1: an exit, `reg_rst_n` or `trst_n` as the last March element ends leaves done = 1 with the run's result, and an exit inside it done = 0 (the same check).
- G7: every engine run at three and four contexts, with each prefetched word and each swap checked (`make ctr_engine-contexts`; design review, engine's clock gating).
- The pilot-estimate mutant, caught by the `pilot_rounding` cases in the engine's `faint` run (release record R10).
- The kit's extra DRC rules on the top, which take the engines as black boxes, add no marker (release records R10 to R12).
- A context that follows itself at the full input rate: 12 idle cycles a switch, 62.86 Msym/s an engine (`throughput` inside the `start` run; release record R9).
- Bursts at the timing loop's clamp: up to 67 symbols, all reserved, none lost (`symbol_limit` inside `message_order`; R9).
- W5: a `reg_rst_n` pulse in a BIST drain ends the run (`bist_reset`; R9).
- The engine's hold margin, now +0.056 ns (+0.0085 ns in release 1.5).
- E4, by ECO 2, now in the sources; the gate-level sweep mixes no read (records X2, H1, R9).
- The 150 MHz grade on one layout, every goal met (release records R7, R9; run records G1, G2).
- Peak power under the goals by clock gating (run records P1, D1 to D6).
- Every concurrent-request case on RTL and both netlists (release records R4, R5).
- Frame dispatch counts equal to release 1.3.1's by proof (design review, V1).

## Building and signing off

You need the `signoff` tool (1.6d), the tools in `tools/`, OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with NumPy and the klayout module. Results go to
`build/`, which can be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the CI tests of `.ci/run` |
| `make signoff` | rebuilds both levels and signs each off at both grades with the own checks (about 30 GB); `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_FROM=top` starts from the top |
| `make handoff` | after `make signoff`, every hand-off view and a manifest in `build/handoff` |
| `signoff run signoff/NAME.toml` | one configuration: `ctr_engine` or `davos_ctr`, `_150` for 150 MHz after `make grade-150-designs`; the engine first |

Only `SIGNOFF PASS` signs a level off, and `signoff/pending` lists every unmet check with its cause. The top's
sign-off takes each engine as the layout that passed on its own and leaves the kit's maximal deck out; where the
two levels' shapes meet, the own check `make davos_ctr-cut-drc` runs the kit's main and maximal decks on cuts of
the merged GDS.

Releases 1.8 (cc8eb8e), 1.7 (922d909), 1.6 (6fb489e), 1.5 (529319e), 1.4 (76e2b5e), 1.3.1 (53054f1), 1.3 (2a3caf7) and 1.2 (4ceaa09) are
rebuilt by `make signoff` in a fresh clone of the commit with an empty build folder, then `make handoff` (release
records R11, R10, R9, R8, R7, R6, R5, R4). `scripts/signoff_excerpts.sh` writes `runs/signoff_excerpts.txt` from such a run's
logs.
