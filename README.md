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

**Release 1.1 is commit 1d7b0ba.** It is not signed off at the top. `ctr_engine` is SIGNOFF PASS.
`davos_ctr` is SIGNOFF OPEN on two causes, each listed in `signoff/pending`:

- The kit's density windows that cross the notch edges (AFil.g2, M1Fil.h to M5Fil.h). The deck
  counts the part of such a window outside the L as empty, so the block alone fails them, while
  over its own part each reads at least 33.82% Activ and 38.96% metal (limit 25%). These are
  `tool:` rows, and the own check over the part inside passes. The global density rules pass in
  the deck now that both levels draw their outline on prBoundary.
- One bench case, `reg_rst_n` while samples flow, fails on the frozen RTL: contexts are disabled
  about two `clk` cycles after the reset falls, not at once as the interface states, so a sample
  taken in that time is kept. Its run (`concurrent`) fails, and with it the top's gate-level runs
  of that case, and coverage and mutants, which need every run to pass. Its fix is a functional
  change of a released block and follows as its own change.

`signoff run --release` passes on the engine and fails on the top for those items (release
record R3). Release 1.0 was commit acaffd0 (release record R2). The figures below come from the clean-checkout `make signoff` of commit 1d7b0ba
(release record R3 in `runs/`, report excerpts in `runs/signoff_excerpts.txt`).

| Target | Limit | `ctr_engine` | `davos_ctr` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks) | OPEN (26 passed; open: bench, coverage, mutants, gatesim, drc) |
| setup slack, slow corner, all modes | at least 0 | +0.596 ns | +0.220 ns |
| hold slack, all corners and modes | at least 0 | +0.042 ns | +0.066 ns |
| symbol rate, peak workload | 61 / 244 Msym/s | 62.85 Msym/s | 251.62 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 |
| static drop at the peak workload, worst rail | 0.3% / 1.3% | 0.158% (1.89 mV) | 0.558% (6.69 mV, VSS); VDD 0.508% |
| drop of both levels at 1.25 times the peak power | 2% | (0.158% + 0.558%) x 1.25 = 0.90% | |
| DRC, kit deck | no marker | clean | clean but the six density window rules across the notch (`tool:`) |
| kit's global densities over the outline | kit minima | pass | pass: Activ 35.93%, GatPoly 24.81%, Metal1 to TopMetal2 38.48% to 50.43% |
| kit's extra DRC rules, run once on the top | no marker | not run | the six window rules only (R3) |
| windows across the outline, over the part inside (own check) | 25% to 65% / 75% | none cross | pass: least Activ 33.82%, least metal 32.94% |
| LVS, routing, antenna (router's rules) | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | 0 markers |
| bench runs | all pass | 12 of 12 | 11 of 12: `concurrent` fails on its `reg_rst_n` case |
| lines and branches covered | at least 90% | 98.07%, 98.19% | not measured (a run fails); 95.98%, 93.04% with ten runs in release 1.0 |
| mutants caught, all and control | 85%, 70% | 90%, 85% | not measured (a run fails); 86.7%, 90% in release 1.0 |
| die area | engine at most 1,600,000 um2 | 1,599,488 um2 | 4,801.92 x 3,371.76 um L, 9.10 mm2 |
| engine utilization, specification's count (command's figure) | 52% | 52.01% (50.43%) | n/a |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,478 | 14,941 |
| placed cells with decap and spares | about 85,000 in all | 32,678 | 25,787 (156,499 in all) |
| global route before detailed routing | no overflow | none | none |
| clock-tree slew, every tree pin, all corners and modes (own check) | at most 0.4 ns | 0.196 ns | 0.315 ns |
| engines' clock pins, spread and offset from the top's registers (own check, slow) | 0.2 ns, 0.25 ns | | 0.167 ns; +0.050 to +0.216 ns |
| flat timing, func and bist (own check) | at least 0 | n/a | setup +0.219 ns, hold +0.046 ns (fast) |
| scan flush, every chain (own check) | pass | 4 chains pass | 20 chains pass |
| four-state reset check (own check) | pass | pass | pass |

`CONTEXTS` is 2, the setting nearest the estimate of about 85,000 placed cells. The design is still
over it: 116,853 cells at synthesis (four engines of 25,478 and a top of 14,941) and 156,499
placed, decap and spares included. Function was neither padded nor cut to meet the estimate. The
census of both levels by class is in run records E4 and T6.

### Closed

- Both levels at full size, routed to filled, merged GDS on the designed floorplans, with timing in
  every mode and corner, equivalence, crossings, electrical rules, LVS, routing and antennas, and
  every DRC rule of the kit's decks, extra rules included, but the density windows across the
  notch.
- The die outline on prBoundary at both levels, so the kit's deck measures the L: every global
  density rule passes, and fill reaches the die margin along the notch edges (release record R3).
- The static drop at the top, on landing straps in bands along the south edge and the north edge
  of the west arm, fed at six taps per rail at the die's edge (run record T6).
- The engine outline at 52% utilization by the specification's count (run record E4).
- Clock trees: clock-path slew under 0.4 ns at every tree pin, corner and mode, and the engines'
  clock pins fed by their own trunk to the targets of the specification.
- Flat timing against the top's own clock reference, and global routing with no overflow.
- Every case of concurrent requests in `doc/interface.rst` has a bench run (`concurrent`,
  `bist_concurrent` and the earlier runs), and 31 of the 32 pass.
- Hand-off: `make handoff` builds every view of both levels with a manifest (release record R3).
- The reviews' findings (S1 to S6 and P1 to P4 in `doc/design_review.rst`).

### Open

- The density windows across the notch edges, as above (`tool:`).
- The `reg_rst_n` case of run `concurrent`, as above, with the top's coverage and mutants.
- A bench set-up in which three engines start streams at once showed context 1 with four wrong
  symbols in its first burst. No committed run uses it, and whether the bench or the RTL causes it
  is not known (release record R3).
- The cell counts are over the estimate, as above.
- Three engine mutants survive; none of them changes an output at `CONTEXTS` = 2 (run record E3).

### RTL freeze

The RTL is frozen at commit ddcf798. No file under `rtl/` has changed since; a later RTL change
must name, in its commit, the report, review or failing test that calls for it.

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
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views, runs `signoff run` on each level and the project's own checks (clock-tree slew, floorplan, census, flat timing, clock targets, scan flush, four-state, density windows across the die outline, top antenna) |
| `make handoff` | after `make signoff`, builds every hand-off view into `build/handoff` with a manifest (see `doc/integration.rst`) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top to GDS, on the partition's views |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit 1d7b0ba, with an empty HOME, ended with 15 passed, 0 failed.
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
