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

**Release 1.0 is commit acaffd0.** It is not signed off at the top: `ctr_engine` is SIGNOFF PASS,
and `davos_ctr` is SIGNOFF OPEN on the kit's density rules alone, measured over the bounding box
(see below). `signoff run --release` passes on the engine and fails on the top for that reason
(release record R2).

The figures below come from the clean-checkout `make signoff` of commit acaffd0 (release
record R2 in `runs/`, report excerpts in `runs/signoff_excerpts.txt`), with the engine of run E4
and the top of run T6's flow.

**`ctr_engine`: SIGNOFF PASS.** **`davos_ctr`: SIGNOFF OPEN, not signed off.** The top's only
failing items are the kit's density rules, which the deck measures over the L-shaped die's
bounding box, so the channelizer's notch (7.09 of 16.19 mm2) counts as empty area of the block.
Each is a `tool:` row in `signoff/pending`, and the project's own density check over the die
outline stands in and passes. Every other check of both levels passes.

| Target | Limit | `ctr_engine` | `davos_ctr` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks) | OPEN (30 passed; open: drc, density rules only) |
| setup slack, slow corner, all modes | at least 0 | +0.596 ns | +0.199 ns |
| hold slack, all corners and modes | at least 0 | +0.042 ns | +0.067 ns |
| symbol rate, peak workload | 61 / 244 Msym/s | 62.85 Msym/s | 251.62 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 |
| static drop at the peak workload, worst rail | 0.3% / 1.3% | 0.158% (1.90 mV) | 0.558% (6.70 mV, VSS); VDD 0.508% |
| drop of both levels at 1.25 times the peak power | 2% | (0.158% + 0.558%) x 1.25 = 0.90% | |
| DRC, kit deck | no marker | clean | clean but the density rules over the bounding box (`tool:`) |
| kit's extra DRC rules, run once on the top | no marker | not run | density rules over the bounding box only (R2); R1 found Slt.c.TM2, fixed |
| density over the die outline (own check) | kit minima | passes in sign-off | passes: Activ 35.73%, least Activ window 31.42% |
| LVS, routing, antenna (router's rules) | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | 0 markers |
| lines and branches covered | at least 90% | 98.07%, 98.19% | 95.98%, 93.04% |
| mutants caught, all and control | 85%, 70% | 90%, 85% | 86.7%, 90% |
| die area | engine at most 1,600,000 um2 | 1,599,488 um2 | 4,801.92 x 3,371.76 um L, 9.10 mm2 |
| engine utilization, specification's count (command's figure) | 52% | 52.01% (50.43%) | n/a |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,478 | 14,941 |
| placed cells with decap and spares | about 85,000 in all | 32,678 | 25,781 (156,493 in all) |
| decap share of standard-cell area | at least 5% | 5.2% | 5.2% |
| spares, farthest row point | about 1%, at most 100 um | 1.09%, 86.9 um | 354 cells in 78 groups |
| global route before detailed routing | no overflow | none | none |
| clock-tree slew, every tree pin, all corners and modes (own check) | at most 0.4 ns | 0.186 ns | 0.346 ns |
| engines' clock pins, spread and offset from the top's registers (own check, slow) | 0.2 ns, 0.25 ns | | 0.177 ns; +0.048 to +0.225 ns |
| flat timing, func and bist (own check) | at least 0 | n/a | setup +0.199 ns, hold +0.043 ns (fast) |
| scan flush, every chain (own check) | pass | 4 chains pass | 20 chains pass |
| four-state reset check (own check) | pass | pass | pass |

`CONTEXTS` is 2, the setting nearest the estimate of about 85,000 placed cells. The design is still
over it: 116,853 cells at synthesis (four engines of 25,478 and a top of 14,941) and 156,493
placed, decap and spares included. Function was neither padded nor cut to meet the estimate. The
census of both levels by class is in run records E4 and T6.

### Closed

- Both levels at full size, routed to filled, merged GDS on the designed floorplans, with timing in
  every mode and corner, equivalence, RTL and gate-level simulation, crossings, electrical rules,
  LVS, routing and antennas, and the kit's DRC rules other than density.
- The static drop at the top, on a new supply: landing straps in bands along the south edge and
  the north edge of the west arm, fed at six taps per rail at the die's edge, and 14 um TopMetal1
  straps across each engine (run record T6).
- The engine outline at 52% utilization by the specification's count, within the die-area goal
  (run record E4).
- Clock trees: clock-path slew at every tree pin under 0.4 ns at every corner and mode, and the
  engines' clock pins fed by their own trunk to the targets of the specification.
- Flat timing against the top's own clock reference, and global routing with no overflow.
- The kit's extra DRC rules, run once on the top of each release build: on R1 they found 33 um
  TopMetal2 straps over the 30 um slit width, which acaffd0 fixed; on R2 they find only the
  density rules above.
- Hand-off: `make handoff` builds every view of both levels with a manifest (release record R2).
- The reviews' findings (S1 to S6 and P1 to P4 in `doc/design_review.rst`).

### Open

- The kit's density rules on the top, measured over the bounding box, as above (`tool:`).
- Fifteen cases of concurrent requests in `doc/interface.rst` are not exercised by any bench run;
  the document lists them.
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
| `make ci` | the test command, run by `.ci/run`: function, coverage and mutants of both levels, the partition's flow through global placement with its floorplan check, equivalence of that netlist to the RTL, early sign-off of both levels, the four-state reset check, the scan flush of the partition's netlist and the strict antenna check's own test |
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views, runs `signoff run` on each level and the project's own checks (clock-tree slew, floorplan, census, flat timing, clock targets, scan flush, four-state, density over the die outline, top antenna) |
| `make handoff` | after `make signoff`, builds every hand-off view into `build/handoff` with a manifest (see `doc/integration.rst`) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top to GDS, on the partition's views |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit ebd53d8, with an empty HOME, ended with 14 passed, 0 failed.
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
