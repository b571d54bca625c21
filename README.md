# Davos-CTR

Davos-CTR is the time-shared carrier and timing recovery bank of a full-band DVB-S2 set-top
demodulator, built in IHP SG13G2 for a 137.5 MHz core clock, with a 150 MHz speed grade of the
same layout. The top level `davos_ctr` holds four copies of the hardened partition `ctr_engine`.
Each engine serves its contexts in turn, in bursts of 128 samples at two samples a symbol: a burst
buffer, a cubic Farrow interpolator with a Gardner timing loop, a derotator, a decision-directed
carrier loop for QPSK to 32APSK with a pilot-based ambiguity correction, and the controller that
swaps each context's loop state through a single-port SRAM. The top dispatches four sample lanes,
merges the engines onto two symbol lanes, tags frame-start messages, and holds the register port,
the statistics, the memory BIST of all 16 SRAMs and an IEEE 1149.1 TAP.

<img src="doc/images/davos_ctr.png" alt="davos_ctr layout" width="480">

The picture shows the routed top: engines 0 and 1 in the west arm, engines 2 and 3 in the south
arm, the top-level logic in the elbow, and the channelizer's notch in the northeast. The
partition's own layout is in `doc/images/ctr_engine.png`.

## Status

**Release 1.4 is commit 76e2b5e.** It adds a 150 MHz speed grade. One layout of each level is built
for a 6.6667 ns core clock and signed off at both 137.5 MHz and 150 MHz (specification, Speed
grades). The constraints take the core period from one variable, `CORE_PERIOD`, which each grade's
sign-off configuration sets (`signoff/ctr_engine.toml` and `signoff/davos_ctr.toml` at 137.5 MHz,
`signoff/ctr_engine_150.toml` and `signoff/davos_ctr_150.toml` at 150 MHz).

- RTL: each symbol lane has a skid register behind its output register, so `symN_ready` reaches
  only the two entries' enables, and the frame dispatch counts the registered transfers. Release
  1.3.1's layout missed 150 MHz by 0.534 ns from `sym0_ready` into the frame dispatch's counts
  (run record G1). The port protocol is unchanged, the locked testbench passes unchanged, and
  `make frame-dispatch-proof` proves the counts and ports equal to release 1.3.1's.
- Flow: both levels are built for 6.6667 ns; each trunk span over an engine has an
  `sg13g2_buf_16` as its driver, which takes the top's clock-path slew from 0.398 ns (release 1.3.1) to 0.268 ns;
  each top scan chain's input gets a buffer at its port.

`ctr_engine` is SIGNOFF PASS at both grades. `davos_ctr` is SIGNOFF OPEN at both grades on one
cause alone, listed in `signoff/pending`:

- The kit's density windows that cross the notch edges (AFil.g2, M1Fil.h to M5Fil.h). The deck
  counts the part of such a window outside the L as empty, so the block alone fails them. Over
  their own part, the windows that the deck flags read at least 33.55% Activ and 39.26% metal (Metal3),
  by the deck's report, and all 28 windows of the deck's grid that cross the outline read at least
  33.55% Activ and 31.59% metal (Metal2), by the own check (limit 25%). These are `tool:` rows,
  and the own check passes.

Every own check passes at both grades where it depends on the period. The figures below come from
the clean-checkout `make signoff` of commit 76e2b5e (release record R7, report excerpts in
`runs/signoff_excerpts.txt`): 18 steps passed, and the 2 that failed are the top's two sign-off
runs, which the script accepts only as PASS. `signoff run --release` passes on the engine at both grades and fails on the top at both grades for the density windows alone, which a release may not leave open. Later commits hold records, documents, the pending rows' figures and the hand-off manifest's layout.

Release 1.3.1 (commit 53054f1), release 1.3 (commit 2a3caf7) and release 1.2 (commit 4ceaa09) can
be rebuilt from their own commits: `git checkout 53054f1` (or another), then `make signoff` in an
empty build folder, and `make handoff` after it (release records R6, R5 and R4).

Each target has a column for each grade of the one layout of each level, with figures from the
clean-checkout make signoff of 76e2b5e (release record R7). Where a figure does not
depend on the period, it is given once.

| Target | Limit or goal | `ctr_engine` 137.5 MHz | `ctr_engine` 150 MHz | `davos_ctr` 137.5 MHz | `davos_ctr` 150 MHz |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks) | PASS (30 checks) | OPEN (30 passed; open: drc, the density windows) | OPEN (the same) |
| `period_ns`, core clock | 7.2727 / goal 6.6667 | 7.2727 | 6.6667 | 7.2727 | 6.6667 |
| setup slack, slow corner, all modes | at least 0 | +1.084 ns | +0.478 ns | +0.942 ns | +0.336 ns |
| hold slack, all corners and modes | at least 0 | +0.0085 ns | +0.0085 ns | +0.083 ns | +0.083 ns |
| flat timing, func and bist (own check) | at least 0 | n/a | n/a | setup +0.942 ns, hold +0.032 ns (fast) | setup +0.336 ns, hold +0.032 ns |
| power at the peak workload, typical corner | goal 37.3 / 173.0 mW | 31.75 mW | 34.64 mW | 152.4 mW | 166.1 mW |
| symbol rate, peak workload | 61 / 244 Msym/s; goal at 150 MHz 66.55 / 266.2 | 62.85 Msym/s | 68.56 Msym/s | 251.62 Msym/s | 274.49 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 | 12 | 12 |
| static drop at the peak workload, VDD / VSS | 0.3% / 1.3% | 0.102% / 0.098% | 0.111% / 0.107% | 0.540% / 0.512% | 0.589% / 0.559% |
| drop of both levels at 1.25 times the peak power | 2% | | | (0.102% + 0.540%) x 1.25 = 0.80% | (0.111% + 0.589%) x 1.25 = 0.88% |
| clock-tree slew, every tree pin, corner and mode (own check) | 0.4 ns; target 0.36 ns | 0.269 ns | 0.269 ns | 0.268 ns (engine 3's trunk over engine 2) | 0.268 ns |
| engines' clock pins, spread and offset from the top's registers (own check) | 0.2 ns, 0.25 ns | | | slow: 0.077 ns, -0.050 to +0.025 ns; fast: 0.068 ns, -0.009 to +0.058 ns | (the same layout) |
| reset reach of `reg_rst_n`'s fall, slow corner (own check) | within a cycle | | | pass, either value for a fall -0.51 to +0.49 ns around an edge | pass, the same window |
| DRC, kit deck | no marker | clean | clean | clean but the six density window rules across the notch (`tool:`) | the same |
| kit's extra DRC rules | no marker | clean (part of every whole run) | clean | the six window rules only (one `--only drc` run on the released GDS) | (the same GDS) |
| all 28 windows across the outline, over the part inside (own check) | 25% to 65% / 75% | none cross | none cross | pass: least Activ 33.55%, least metal 31.59% (Metal2) | (the same layout) |
| LVS, routing, antenna (router's rules) | clean | clean | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | | 0 markers | (the same layout) |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| lines and branches covered | at least 90% | 98.15%, 97.90% | the same | 97.25%, 95.57% | the same |
| mutants caught, all and control | 85%, 70% | 90%, 85% | the same | 86.7%, 100% | the same |
| die area | engine at most 1,600,000 um2 | 1,599,488 um2 | | 4,801.92 x 3,371.76 um L, 9.10 mm2 | |
| engine utilization, specification's count (command's figure) | 52% within a point | 52.42% (50.82%) | | n/a | |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,757 | | 15,459 | |
| placed cells with decap and spares | about 85,000 in all | 33,054 | | 26,331 (158,547 in all) | |
| global route before detailed routing | no overflow | none | | none | |
| scan flush, every chain (own check) | pass | 4 chains pass | | 20 chains pass | |
| four-state reset check (own check) | pass | pass | | pass | |

The engine's outline is that of release 1.2, and the build for 6.6667 ns holds 52.42% of its core
by the specification's count, within a point of 52%. `CONTEXTS` is 2, the setting nearest the
estimate of about 85,000 placed cells. The design is still over it: 118,487 cells at synthesis and
158,547 placed, decap and spares included. Function was neither padded nor cut to meet the
estimate.

### Closed

- The 150 MHz grade: both levels reach release 1.3.1's verdicts at both grades on one layout, with
  every goal of the grade met (setup, hold, flat timing, symbol rate, power, drop), and every own
  check passes at both grades where it depends on the period (release record R7).
- The top's margins at their cause: `symN_ready` reaches only the skid entries, and the top's setup
  margin at 137.5 MHz rose from +0.072 to +0.942 ns (run records G1 and G2).
- Clock-path slew: each trunk span over an engine has an `sg13g2_buf_16` driver, and the top's
  worst tree pin reads 0.268 ns (release 1.3.1: 0.398 ns), within the 0.36 ns target at both levels.
- Peak power under the goals at both levels and grades, by clock gates behind `ctr_clock_gate`
  (run records P1 and D1 to D6, release record R5).
- The kit's extra DRC rules, run once on release 1.4's top GDS: the six density window rules across
  the notch and no other marker (51 min 30 s, release record R7).
- Both levels at full size, routed to filled, merged GDS on the designed floorplans, with timing in
  every mode and corner, equivalence, crossings, electrical rules, LVS, routing and antennas, and
  every DRC rule of the kit's decks but the density windows across the notch.
- The die outline on prBoundary at both levels, the static drop at the top on landing straps fed at
  six taps per rail (run record T6), flat timing against the top's own clock reference, and global
  routing with no overflow.
- Every case of concurrent requests in `doc/interface.rst` has a bench run, and every one passes
  on RTL and both netlists; the register-port reset is in `rtl/` (ECO record X1).
- The engines' clock-pin targets at both corners (`make davos_ctr-clock`), by the flow's trim on
  the routed design's extraction (run records D8 to D11).
- The frame dispatch's registered counts equal release 1.3.1's, by proof (`make
  frame-dispatch-proof`, review finding V1).
- Hand-off: `make handoff` builds every view of both levels, with plain SDC views for each grade
  and a manifest, from the databases of release 1.4 (release record R7).

### Open

- The density windows across the notch edges, as above (`tool:`).
- The engine's hold margin is +0.0085 ns (release 1.3.1: +0.036 ns), at the fast corner from a
  burst buffer address flop into its SRAM's read address, where the flow's hold margin on estimates
  shrinks once extracted; flat timing reads +0.032 ns there (run record G2). It passes.
- Four top mutants survive (86.7% caught, bar 85%), the same as in release 1.2. The late-message
  count and its frame-tracker path cannot be reached from the top's ports, since the top tags
  every message on arrival. A lost reset of an engine's reset synchronizer output only delays that
  engine's reset by one edge while the top's own reset holds its outputs. An inverted clock pin of
  one symbol-arbiter entry shows only with `scan_en` high during traffic, which the interface
  excludes.
- The prefetch reads of the loop-state SRAM, and so the shadow gate's term for reads in flight,
  occur only at three or more contexts, and no bench run has more than two (review finding G7).
  A power-only mutant of a gate enable (an enable stuck at 1) changes no output, so no bench can
  catch it.
- The second `clk` edge after `reg_rst_n` falls keeps or drops its sample by a bound of 1.5 ns
  that comes from static timing. No gate-level run with SDF delays sweeps the fall across an edge,
  and a configuration read at the very edge of the fall may take a mix of old and cleared bits
  (E4), which no test reaches.
- In the RTL an x on a handshake input (`smpN_valid`, `frm_valid`, `symN_ready`, `reg_req`) or on
  `tms` reaches no control output, because the units test them in if statements, so the four-state
  check's own test forces an x onto `frm_ready`'s flop instead; the netlist runs carry x
  pessimistically (run record G3).
- The cell counts are over the estimate, as above.
- Three engine mutants survive of each draw (90% and 85% caught). One is an SRAM read gate's
  enable stuck at 1, which costs power and changes no output. One moves the pilot angle by 16 LSB
  and changes no rounded rotation in the engine's case sets. The prefetch address (see G7 above)
  and three lost resets (the BIST's pending start, the burst reader's index, the phase
  detector's first valid flop) are reloaded before any output reads them.

### RTL freeze

The RTL of release 1.4 is frozen at commit c05ed50, whose commit names run record G1 (0.534 ns of
setup missed at 6.6667 ns from `sym0_ready`). The RTL of releases 1.3 and 1.3.1 was frozen at
f9efdab. A later RTL change must name, in its commit, the report, review or failing test that
calls for it.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, registers, handshakes and resets, as seen from outside.
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each.
- `doc/integration.rst`: integration notes for placing the block in the chip, with the hand-off views.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each runs.

## Building and testing

The project needs the `signoff` command (the sign-off tool, version 1.6d), the synthesis,
place-and-route, simulation, equivalence and layout tools listed in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy
and the klayout module. `build/` is where every result goes; it may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: function, coverage and mutants of both levels, the bench of both levels at 150 MHz, the frame dispatch proof, the partition's flow through global placement with its floorplan check, equivalence of that netlist to the RTL, early sign-off of both levels, the four-state reset check, the scan flush of the partition's netlist and the own checks' tests on bad inputs |
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views for the 150 MHz core clock, runs `signoff run` on each level at both grades (two runs side by side, about 30 GB) and the project's own checks (clock-tree slew, floorplan, census, flat timing and reset reach at both grades, clock targets, scan flush, four-state, density windows across the die outline, top antenna) |
| `make handoff` | after `make signoff`, builds every hand-off view into `build/handoff` with a manifest (see `doc/integration.rst`) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top to GDS, on the partition's views |
| `signoff run signoff/davos_ctr_extra.toml --only drc --out build/extra` | after `make signoff`, the kit's extra DRC rules on the top's GDS (about an hour) |
| `make grade-150-designs` | writes the 150 MHz grade's design descriptions under `build/designs`, which `signoff/*_150.toml` name (`make signoff` does it first) |
| `signoff run signoff/davos_ctr_150.toml` | the top's sign-off at 150 MHz, after the engine's at 150 MHz (`signoff/ctr_engine_150.toml`) |
| `make frame-dispatch-proof` | proves the frame dispatch's registered counts equal to release 1.3.1's, and shows a bad copy failing |
| `make davos_ctr-reset-reach` | times the reach of the register-port reset's fall in the top's layout, after its sign-off run |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit 76e2b5e, with an empty HOME, ended with 20 passed, 0 failed (995 s,
release record R7); the commits after it change records, documents and the hand-off manifest's layout.
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
