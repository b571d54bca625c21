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

The figures below come from the layouts of commit b676dae (engine flow of 47855a6), signed off
with `signoff run` whole, in the modes func, shift and bist, and from the project's own checks on
the same layouts (run records E3 and T5 in `runs/`, report excerpts in `runs/signoff_excerpts.txt`).

**`ctr_engine`: SIGNOFF PASS** (29 checks). **`davos_ctr`: SIGNOFF OPEN, not signed off.** Every
failing item of the top is listed in `signoff/pending`: the static drop, and the kit's density
rules, which the deck measures over the L-shaped die's bounding box (a `tool:` row each; the
project's own density check over the die outline stands in and passes).

| Target | Limit | `ctr_engine` | `davos_ctr` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks) | OPEN (28 passed; open: ir, drc) |
| setup slack, slow corner, all modes | at least 0 | +0.561 ns | +0.222 ns |
| hold slack, all corners and modes | at least 0 | +0.050 ns | +0.150 ns |
| symbol rate, peak workload | 61 / 244 Msym/s | 62.85 Msym/s | 251.62 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 |
| static drop at the peak workload | 0.5% / 1.1% | 0.207% | **2.05% (open)** |
| DRC, kit deck | no marker | clean | density rules over the bounding box only (`tool:`) |
| density over the die outline (own check) | kit minima | passes in sign-off | passes: Activ 35.14%, least window 30.65% |
| LVS, routing, antenna (router's rules) | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | 0 markers |
| lines and branches covered | at least 90% | 98.07%, 98.19% | 95.98%, 93.04% |
| mutants caught, all and control | 85%, 70% | 90%, 85% | 86.7%, 90% |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,478 | 14,925 |
| placed cells | about 85,000 in all | 30,544 | 27,395 (149,571 in all) |
| engine utilization (cells and macros over the core) | 52% | 50.1% | n/a |
| decap share of standard-cell area | at least 5% | 5.5% | 5.5% |
| spares, farthest row point | about 1%, at most 100 um | 1.32%, 79.2 um | 78 groups, 93.7 um |
| flat timing, func and bist (own check) | at least 0 | n/a | setup +0.202 ns; hold -0.019 ns on two outputs (open) |
| clock insertion and skew, flat, all 17,158 `clk` registers | measured | | 3.75 ns mean, 1.59 ns skew (slow) |
| scan flush, every chain (own check) | pass | 4 chains pass | 20 chains pass |
| four-state reset check (own check) | pass | pass (RTL and netlist) | pass |
| global route | no overflow | none | 1,182 tracks over the adjusted capacity on 997 gcell edges, all with free tracks (open) |

`CONTEXTS` is 2. At 2 the design comes nearest the estimate of about 85,000 placed cells, but it
is still over it: 116,837 cells at synthesis (four engines of 25,478 and a top of 14,925) and
149,571 placed. Function was neither padded nor cut to meet the estimate.

### Closed

- Both levels are routed to filled, merged GDS at full size on the designed floorplans: the
  engine with its corridor and TopMetal2 channels, the top as the L with the notch.
- Timing in every mode and corner at both levels, equivalence, RTL and gate-level simulation,
  crossings, electrical rules, LVS, routing and antennas at both levels.
- The engine is signed off (SIGNOFF PASS).
- The second review's six cases (S1 to S6 in `doc/design_review.rst`).

### Open

- The top's static drop: 2.05% against 1.1%, after three attempts (run record T4). The engines
  must fill TopMetal2 for their own density, which leaves the top 6 um straps at a 200 um pitch
  over them, and the current of each tap spreads along those straps.
- The kit's density deck on the top counts the channelizer's notch as part of the block. This
  is a fault of the check for a non-rectangular die, listed with `tool:`; the density over the
  die outline passes.
- Flat timing: hold -0.019 ns at the fast corner on `sym1_i[9]` and `sym0_pilot`, where the flat
  netlist takes the output budget against a clock pin inside an engine.
- Global routing of the top reports overflow against its adjusted capacity; detailed routing
  closes with no violation.
- The cell counts are over the estimate, as above.
- Three engine mutants survive: none of them changes an output at `CONTEXTS` = 2 (run record E3).

### RTL freeze

The RTL is frozen at commit ddcf798. No file under `rtl/` has changed since; a later RTL change
must name, in its commit, the report, review or failing test that calls for it.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, registers, handshakes and resets, as seen from outside.
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each runs.

## Building and testing

The project needs the `signoff` command (the sign-off tool, version 1.6d), the tools named in
`tools/README.rst` (gatesyn, laypnr, OpenROAD, poppy, eqcheck, Yosys, Verilator, KLayout),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy
and the klayout module. `build/` is where every result goes; it may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: function, coverage and mutants of both levels, the partition's flow through global placement with its floorplan check, equivalence of that netlist to the RTL, early sign-off of both levels, the four-state reset check, the scan flush of the partition's netlist and the strict antenna check's own test |
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views, runs `signoff run` on each level and the project's own checks (flat timing, clock tree, scan flush, four-state, density over the die outline, top antenna) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top to GDS, on the partition's views |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit 6b08d9e, with an empty HOME, ended with 11 passed, 0 failed.
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
