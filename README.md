# Davos-CTR

Davos-CTR is the time-shared carrier and timing recovery bank of a full-band DVB-S2 set-top
demodulator, built in IHP SG13G2 for a 137.5 MHz core clock. The top level `davos_ctr` holds
four copies of the hardened partition `ctr_engine`. Each engine serves its contexts in turn, in
bursts of 128 samples at two samples a symbol: a burst buffer, a cubic Farrow interpolator with
a Gardner timing loop, a derotator, a decision-directed carrier loop for QPSK to 32APSK with a
pilot-based ambiguity correction, and the controller that swaps each context's loop state
through a single-port SRAM. The top dispatches four sample lanes, merges the engines onto two
symbol lanes, tags frame-start messages, and holds the register port, the statistics, the memory
BIST of all 16 SRAMs and an IEEE 1149.1 TAP.

<img src="doc/images/davos_ctr.png" alt="davos_ctr layout" width="480">

The picture shows the routed top: engines 0 and 1 in the west arm, engines 2 and 3 in the south
arm, the top-level logic in the elbow, and the channelizer's notch in the northeast. The
partition's own layout is in `doc/images/ctr_engine.png`.

## Status

**Release 1.3.1 is commit 53054f1.** It closes the engines' clock-pin targets, which release 1.3
missed at the slow corner, at their cause: the top's flow reads the engine's clock insertion from
the engine's views at each build instead of a typed-in value, and trims the delay buffers at the
engines' pins on the routed design against an extraction made as sign-off makes it, stopping with
an error if a target is missed (specification, Clock at the engines' pins; run records D8 to
D11). The RTL and the engine are release 1.3's; the engine's database came out byte for byte the
same. `ctr_engine` is SIGNOFF PASS. `davos_ctr`, rebuilt from `rtl/` on its own flow, is SIGNOFF
OPEN on one cause alone, listed in `signoff/pending`:

- The kit's density windows that cross the notch edges (AFil.g2, M1Fil.h to M5Fil.h). The deck
  counts the part of such a window outside the L as empty, so the block alone fails them. Over
  their own part, the windows that the deck flags read at least 33.01% Activ and 40.61% metal
  (Metal2), by the deck's report, and all 28 windows of the deck's grid that cross the outline
  read at least 33.01% Activ and 32.40% metal (Metal2), by the own check (limit 25%). These are
  `tool:` rows, and the own check passes.

Every own check passes, the engines' clock-pin targets at both corners among them
(`make davos_ctr-clock`: pins 0.056 ns apart at the slow corner, every engine's registers within
0.035 ns of the top's mean).

`signoff run --release` passes on the engine and fails on the top for the density windows alone,
which a release may not leave open (release record R6). The figures below come from the clean-checkout `make signoff` of commit 53054f1
(release record R6, report excerpts in `runs/signoff_excerpts.txt`). Later commits hold the
records and documents only.

Release 1.3 (commit 2a3caf7) and release 1.2 (commit 4ceaa09) can be rebuilt from their own
commits: `git checkout 2a3caf7` (or 4ceaa09), then `make signoff` in an empty build folder, and
`make handoff` after it (release records R5 and R4). Release 1.2's commit still holds ECO 1's
patch, stage and configuration; ECO 1's change is in `rtl/` itself since commit eb9444f.

| Target | Limit | `ctr_engine` | `davos_ctr` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks) | OPEN (30 passed; open: drc, the density windows across the notch) |
| power at the peak workload, typical corner (goal of release 1.3) | 37.3 / 173.0 mW | 31.51 mW (release 1.2: 41.50) | 150.8 mW (release 1.3: 151.0; release 1.2: 192.21) |
| setup slack, slow corner, all modes | at least 0 | +0.856 ns | +0.072 ns |
| hold slack, all corners and modes | at least 0 | +0.036 ns | +0.049 ns |
| symbol rate, peak workload (goal: within 1% of release 1.2) | 61 / 244 Msym/s | 62.85 Msym/s | 251.62 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 |
| static drop at the peak workload, worst rail | 0.3% / 1.3% | 0.096% (1.15 mV) | 0.504% (6.05 mV, VSS); VDD 0.47% |
| drop of both levels at 1.25 times the peak power | 2% | (0.096% + 0.504%) x 1.25 = 0.75% | |
| DRC, kit deck | no marker | clean | clean but the six density window rules across the notch (`tool:`) |
| kit's extra DRC rules | no marker | clean (part of every whole run) | the six window rules only (one `--only drc` run on the released GDS) |
| all 28 windows across the outline, over the part inside (own check) | 25% to 65% / 75% | none cross | pass: least Activ 33.01%, least metal 32.40% (Metal2) |
| LVS, routing, antenna (router's rules) | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | 0 markers |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 |
| lines and branches covered | at least 90% | 98.15%, 97.90% | 97.20%, 95.53% |
| mutants caught, all and control | 85%, 70% | 90%, 85% | 86.7%, 100% |
| die area | engine at most 1,600,000 um2 | 1,599,488 um2 | 4,801.92 x 3,371.76 um L, 9.10 mm2 |
| engine utilization, specification's count (command's figure) | 52% within a point | 52.42% (50.82%) | n/a |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,509 | 14,951 |
| placed cells with decap and spares | about 85,000 in all | 33,004 | 25,100 (157,116 in all) |
| global route before detailed routing | no overflow | none | none |
| clock-tree slew, every tree pin and new gate, all corners and modes (own check) | at most 0.4 ns | 0.249 ns | 0.398 ns (engine 3's trunk over engine 2) |
| engines' clock pins, spread and offset from the top's registers (own check) | 0.2 ns, 0.25 ns | | slow: 0.056 ns, -0.035 to +0.022 ns; fast: 0.069 ns, -0.020 to +0.049 ns (release 1.3 missed the slow corner: 0.239 ns, up to +0.349 ns) |
| flat timing, func and bist (own check) | at least 0 | n/a | setup +0.072 ns, hold +0.042 ns (fast) |
| scan flush, every chain (own check) | pass | 4 chains pass | 20 chains pass |
| four-state reset check (own check) | pass | pass | pass |

The engine's outline is that of release 1.2. The rebuilt engine holds 52.42% of its core by the
specification's count, within a point of 52%, so it was not derived again. `CONTEXTS` is 2, the
setting nearest the estimate of about 85,000 placed cells. The design is still over it: 116,987
cells at synthesis and 157,116 placed, decap and spares included. Function was neither padded
nor cut to meet the estimate.

### Closed

- Peak power under the goals at both levels, by clock gates behind `ctr_clock_gate`, each enabled
  from a flop and opened by `scan_en` (run records P1 and D1 to D6, release record R5). The
  review of the gating (G1 to G8 in `doc/design_review.rst`) is answered in the specification.
- Both levels at full size, routed to filled, merged GDS on the designed floorplans, with timing in
  every mode and corner, equivalence, crossings, electrical rules, LVS, routing and antennas, and
  every DRC rule of the kit's decks but the density windows across the notch.
- The kit's extra DRC rules, run once on the released top's final GDS (`--only drc` of
  `signoff/davos_ctr_extra.toml`): the six density window rules across the notch and no other
  marker (59 min 32 s, release record R6; 63 min 13 s in R5). The engine's whole runs include them: its drc
  step runs the kit's maximal rule set in six parts (`drc/extra0` to `extra5`, no marker) and
  prints no note that they were left out, where the top's prints one.
- The die outline on prBoundary at both levels, so the kit's deck measures the L: every global
  density rule passes, and fill reaches the die margin along the notch edges (release record R3).
- The static drop at the top, on landing straps in bands along the south edge and the north edge
  of the west arm, fed at six taps per rail at the die's edge (run record T6).
- Clock trees: clock-path slew under 0.4 ns at every tree pin, corner and mode, new gates
  included.
- Flat timing against the top's own clock reference, and global routing with no overflow.
- Every case of concurrent requests in `doc/interface.rst` has a bench run, and every one passes
  on RTL and both netlists.
- The register-port reset, now in `rtl/`: the lanes close by `clk` edges after `reg_rst_n` falls,
  with run `reset_sweep` over ten phases of the `clk` period (ECO record X1).
- The engines' clock-pin targets at both corners (`make davos_ctr-clock`): the top's flow takes
  the engine's insertion by query and trims the pins on the routed design's extraction, and stops
  with an error on a miss (run records D8 to D11, release record R6).
- Hand-off: `make handoff` builds every view of both levels with a manifest, from the databases
  of release 1.3.1 (release record R6).

### Open

- The density windows across the notch edges, as above (`tool:`).
- The top's clock-path slew reads 0.398 ns against its limit of 0.4 ns at one pin: the far end of
  engine 3's trunk segment of 2,400 um over engine 2, where no row can take a buffer and one
  `sg13g2_buf_8` drives it (0.327 ns in release 1.3 on the same segment). The check passes with
  2 ps in hand. Every trunk and delay buffer an `sg13g2_buf_16`, built separately (run record
  D12), took that pin under 0.36 ns but broke the limit in the top's own tree (0.668 ns; the
  cause there was not read); a stronger driver for the spans over the engines alone was not
  tried (release record R6).
- Four top mutants survive (86.7% caught, bar 85%), the same as in release 1.2. The late-message
  count and its frame-tracker path cannot be reached from the top's ports, since the top tags
  every message on arrival. A lost reset of an engine's reset synchronizer output only delays that
  engine's reset by one edge while the top's own reset holds its outputs. An inverted clock pin of
  one symbol-arbiter entry shows only with `scan_en` high during traffic, which the interface
  excludes.
- Setup and hold margins of the top are below release 1.2's (+0.072 and +0.049 ns against
  +0.220 and +0.066 ns, and +0.085 and +0.064 ns in release 1.3), and so is the engine's hold
  margin (+0.036 ns against +0.042 ns). Every margin is positive. The causes are in run records
  D5, D6 and D11: both of the top's worst paths run from a port of its own logic to a register
  of its own tree.
- The prefetch reads of the loop-state SRAM, and so the shadow gate's term for reads in flight,
  occur only at three or more contexts, and no bench run has more than two (review finding G7).
  A power-only mutant of a gate enable (an enable stuck at 1) changes no output, so no bench can
  catch it.
- The second `clk` edge after `reg_rst_n` falls keeps or drops its sample by a bound of 1.5 ns
  that comes from static timing. No gate-level run with SDF delays sweeps the fall across an edge,
  and a configuration read at the very edge of the fall may take a mix of old and cleared bits
  (E4), which no test reaches.
- The cell counts are over the estimate, as above.
- Three engine mutants survive of each draw (90% and 85% caught). One is an SRAM read gate's
  enable stuck at 1, which costs power and changes no output. One moves the pilot angle by 16 LSB
  and changes no rounded rotation in the engine's case sets. The prefetch address (see G7 above)
  and three lost resets (the BIST's pending start, the burst reader's index, the phase
  detector's first valid flop) are reloaded before any output reads them.

### RTL freeze

The RTL of releases 1.3 and 1.3.1 is frozen at commit f9efdab. Its commits after release 1.2 name ECO record
X1 (eb9444f), the causes of run record P1 (f616a7e, 384e583), and the sign-off reports that
failed on the first builds (b06b10c, the rtl check; f9efdab, the top's gate-level runs from random
starts). A later RTL change must name, in its commit, the report, review or failing test that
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
| `make ci` | the test command, run by `.ci/run`: function, coverage and mutants of both levels, the partition's flow through global placement with its floorplan check, equivalence of that netlist to the RTL, early sign-off of both levels, the four-state reset check, the scan flush of the partition's netlist and the own checks' tests on bad inputs |
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views, runs `signoff run` on both and the project's own checks on the top's layout (clock-tree slew, floorplan, census, flat timing, clock targets, scan flush, four-state, density windows across the die outline, top antenna, reset reach) |
| `make handoff` | after `make signoff`, builds every hand-off view into `build/handoff` with a manifest (see `doc/integration.rst`) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top to GDS, on the partition's views |
| `signoff run signoff/davos_ctr_extra.toml --only drc --out build/extra` | after `make signoff`, the kit's extra DRC rules on the top's GDS (about an hour) |
| `make davos_ctr-reset-reach` | times the reach of the register-port reset's fall in the top's layout, after its sign-off run |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit 53054f1, with an empty HOME, ended with 16 passed, 0 failed (951 s,
release record R6); the commits after it change records and documents only.
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
