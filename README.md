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

**Release 1.2 is commit 4ceaa09.** It signs off `ctr_engine` (SIGNOFF PASS) and the top as ECO 1
on the layout of release 1.1 (`signoff/davos_ctr_eco1.toml`, name `davos_ctr-eco1`), which is
SIGNOFF OPEN on one cause alone, listed in `signoff/pending`:

- The kit's density windows that cross the notch edges (AFil.g2, M1Fil.h to M5Fil.h). The deck
  counts the part of such a window outside the L as empty, so the block alone fails them. Over
  their own part, the 18 windows that the deck flags read at least 33.82% Activ and 38.96% metal
  (Metal2), by the deck's report, and all 28 windows of the deck's grid that cross the outline
  read at least 33.82% Activ and 32.94% metal (Metal3), by the own check (limit 25%). These are
  `tool:` rows, and the own check passes.

ECO 1 fixes the bench case of release 1.1 in which `reg_rst_n` left the contexts enabled for two
`clk` edges (ECO record X1). The patch `eco/eco1_rtl.patch` goes on a copy of the frozen RTL, and
`eco/eco1.tcl` rewires the routed database of release 1.1 through one spare group: no cell added,
moved or resized, 9 nets rerouted. `signoff run --release` passes on the engine and fails on the
ECO's top for the density windows alone, which a release may not leave open (release record R4).

Release 1.1 can still be rebuilt: `rtl/`, `flow/ctr_engine`, `flow/davos_ctr`, `flow/scripts` and
`constraints/` have not changed since 1d7b0ba, and `make davos_ctr-finish davos_ctr-def` rebuilds
its database, which ECO 1 starts from and whose DEF the ECO's frozen check compares with.
`signoff/davos_ctr.toml` and `design.json` remain its configuration and its twelve runs. Release 1.0
was commit acaffd0 (release record R2). The figures below come from the clean-checkout
`make signoff` of commit 4ceaa09 (release record R4 in `runs/`, report excerpts in
`runs/signoff_excerpts.txt`). Later commits hold the records and documents only.

| Target | Limit | `ctr_engine` | `davos_ctr` (ECO 1) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (30 checks) | OPEN (31 passed; open: drc, the density windows across the notch) |
| setup slack, slow corner, all modes | at least 0 | +0.596 ns | +0.220 ns |
| hold slack, all corners and modes | at least 0 | +0.042 ns | +0.066 ns |
| symbol rate, peak workload | 61 / 244 Msym/s | 62.85 Msym/s | 251.62 Msym/s |
| idle cycles at a switch | at most 16 | 12 | 12 |
| static drop at the peak workload, worst rail | 0.3% / 1.3% | 0.158% (1.89 mV) | 0.558% (6.69 mV, VSS); VDD 0.508% |
| drop of both levels at 1.25 times the peak power | 2% | (0.158% + 0.558%) x 1.25 = 0.90% | |
| DRC, kit deck | no marker | clean | clean but the six density window rules across the notch (`tool:`): over the 18 windows it flags, at least 33.82% Activ and 38.96% metal (Metal2) |
| kit's global densities over the outline | kit minima | pass | pass: Activ 35.93%, GatPoly 24.81%, Metal1 to TopMetal2 38.48% to 50.43% |
| kit's extra DRC rules, run once on the top of release 1.1 | no marker | not run | the six window rules only (R3); not run on the ECO |
| all 28 windows across the outline, over the part inside (own check) | 25% to 65% / 75% | none cross | pass: least Activ 33.82%, least metal 32.94% (Metal3) |
| LVS, routing, antenna (router's rules) | clean | clean | clean |
| strict antenna deck on the merged GDS (own check) | no marker above a ratio of 220 | not run (partition) | 0 markers |
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 |
| lines and branches covered | at least 90% | 98.07%, 98.19% | 97.11%, 95.68% |
| mutants caught, all and control | 85%, 70% | 90%, 85% | 86.7%, 100% |
| die area | engine at most 1,600,000 um2 | 1,599,488 um2 | 4,801.92 x 3,371.76 um L, 9.10 mm2 |
| engine utilization, specification's count (command's figure) | 52% | 52.01% (50.43%) | n/a |
| cells at synthesis, estimate | 18,000 / 13,000 | 25,478 | 14,934 |
| placed cells with decap and spares | about 85,000 in all | 32,678 | 25,787 (156,499 in all) |
| global route before detailed routing | no overflow | none | none |
| clock-tree slew, every tree pin, all corners and modes (own check) | at most 0.4 ns | 0.196 ns | 0.315 ns |
| engines' clock pins, spread and offset from the top's registers (own check, slow) | 0.2 ns, 0.25 ns | | 0.167 ns; +0.050 to +0.216 ns |
| flat timing, func and bist (own check) | at least 0 | n/a | setup +0.219 ns, hold +0.046 ns (fast) |
| ECO: cells added, moved, removed, resized; nets rerouted | 0; at most 12 | n/a | 0, 0, 0, 0; 9 |
| scan flush, every chain (own check) | pass | 4 chains pass | 20 chains pass |
| four-state reset check (own check) | pass | pass | pass |

`CONTEXTS` is 2, the setting nearest the estimate of about 85,000 placed cells. The design is still
over it: 116,846 cells at synthesis (four engines of 25,478 and a top of 14,934) and 156,499
placed, decap and spares included. Function was neither padded nor cut to meet the estimate. The
census of both levels by class is in run records E4 and T6.

### Closed

- Both levels at full size, routed to filled, merged GDS on the designed floorplans, with timing in
  every mode and corner, equivalence, crossings, electrical rules, LVS, routing and antennas, and
  every DRC rule of the kit's decks but the density windows across the notch (release record R4;
  the extra rules ran on the top of release 1.1, release record R3).
- The die outline on prBoundary at both levels, so the kit's deck measures the L: every global
  density rule passes, and fill reaches the die margin along the notch edges (release record R3).
- The static drop at the top, on landing straps in bands along the south edge and the north edge
  of the west arm, fed at six taps per rail at the die's edge (run record T6).
- The engine outline at 52% utilization by the specification's count (run record E4).
- Clock trees: clock-path slew under 0.4 ns at every tree pin, corner and mode, and the engines'
  clock pins fed by their own trunk to the targets of the specification.
- Flat timing against the top's own clock reference, and global routing with no overflow.
- Every case of concurrent requests in `doc/interface.rst` has a bench run, and every one passes
  on RTL and both netlists.
- The register-port reset: ECO 1 closes the lanes by `clk` edges after `reg_rst_n` falls, with
  run `reset_sweep` over ten phases of the `clk` period, each cycle of a sample handshake and of a
  register transfer, alone and with `rst_n` (ECO record X1). It fails on the RTL of release 1.1.
- The three-engine start: a bench fault, not a design fault (release record R4). Run `start`
  makes 2, 3 or 4 engines start in one cycle or a few cycles apart, and passes.
- Hand-off: `make handoff` builds every view of both levels with a manifest, the top's from the
  ECO's database (release record R4).
- The reviews' findings (S1 to S6, P1 to P4, and E1 to E3 of the ECO's review, in
  `doc/design_review.rst`).

### Open

- The density windows across the notch edges, as above (`tool:`).
- The second `clk` edge after `reg_rst_n` falls keeps or drops its sample by a bound of 1.5 ns
  that comes from static timing. No gate-level run with SDF delays sweeps the fall across an edge,
  and a configuration read at the very edge of the fall may take a mix of old and cleared bits
  (E4), which no test reaches.
- Four top mutants survive (86.7% caught, bar 85%). The late-message count and its frame-tracker
  path cannot be reached from the top's ports, since the top tags every message on arrival. A lost
  reset of an engine's reset synchronizer output only delays that engine's reset by one edge while
  the top's own reset holds its outputs. An inverted clock pin of one symbol-arbiter entry shows
  only with `scan_en` high during traffic, which the interface excludes.
- The kit's extra DRC rules ran on the top of release 1.1 (R3) and not on the ECO's layout.
- The cell counts are over the estimate, as above.
- Three engine mutants survive; none of them changes an output at `CONTEXTS` = 2 (run record E3).

### RTL freeze

The RTL is frozen at commit ddcf798. No file under `rtl/` has changed since. ECO 1's change is the
patch `eco/eco1_rtl.patch` on a copy, whose commits name the failing bench case of release 1.1
and the review finding E1 behind it; a later RTL change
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
| `make signoff` | rebuilds both levels from a clean checkout to filled GDS and views, runs ECO 1 on the top of release 1.1, runs `signoff run` on the engine and on the ECO's top and the project's own checks on the ECO's layout (clock-tree slew, floorplan, census, flat timing, clock targets, scan flush, four-state, density windows across the die outline, top antenna) |
| `make handoff` | after `make signoff`, builds every hand-off view into `build/handoff` with a manifest (see `doc/integration.rst`) |
| `make ctr_engine-finish ctr_engine-views` | the partition to GDS and its hand-off views |
| `make davos_ctr-finish davos_ctr-def` | the top of release 1.1 to GDS, on the partition's views |
| `make eco1` | ECO 1: the patched RTL's synthesis, the rewire of the routed top, its fill, GDS and DEF (`eco/`) |
| `make eco1-reset-reach` | times the reach of the register-port reset's fall in the ECO's layout, after its sign-off run |
| `python3 tests/gen_cases.py --check` | regenerates the bench cases and fails if the committed ones differ |

`.ci/run` on a fresh clone of commit 4ceaa09, with an empty HOME, ended with 16 passed, 0 failed (964 s).
Only `SIGNOFF PASS` from `signoff run` signs a level off. What is not met yet is listed in
`signoff/pending` with its figure and cause.
