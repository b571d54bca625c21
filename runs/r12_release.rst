Release record R12: release 1.9
===============================

Release 1.9 is a new layout of the top on release 1.8's engine layout. The top's Activ and GatPoly fill keeps
1.1 um from each engine's outline, and the engine's abstract obstructs its TopMetal1 fill grown by 1.4 um, so the
top's wires keep the kit's 3 um from it. A new own check, ``make davos_ctr-cut-drc``, runs the kit's main and
maximal decks where the top meets the engines, which neither level's sign-off judges.

How the release run went
------------------------

- ``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone of 9442a8e with an empty build folder. It built the
  engine and signed it off at both grades, built the top (the same final DEF, sha256 15fe0f73..., as the
  development build on which the new check was first run) and signed it off at both grades. The clone stood
  outside the folder that holds the project's lock, so the four runs print ``lock`` as N/A. ``signoff lock`` in
  the development checkout of the same commit's configuration printed ``LOCK PASS`` (0 of 50 locked files missing
  or changed).
- Once the top's two sign-off runs had ended, make signoff was stopped at its first own check, and its 24 own-check
  steps ran as its make targets in four lanes side by side, to save time.
- The kit's extra DRC rules ran beside it on the same layout (``signoff run signoff/davos_ctr_extra.toml --only
  drc``, 862 rules, 7,686 s) and flagged the six window rules and nothing else; that run takes the engines as
  black boxes ("not checked inside: ctr_engine").
- CI (``.ci/run`` on a fresh clone with an empty HOME) passed 26 of 26 at ffb7689 (2,091 s), whose changes
  since 9442a8e are ``scripts/signoff_excerpts.sh`` alone.
- ``make handoff`` in the same build folder, with the clone moved to the release commit de9a4fc (9442a8e with the
  recorded figures and the excerpt script), wrote 29 files and a manifest at de9a4fc; the four sign-off runs' inputs
  match the hand-off's sources.
- ``runs/signoff_excerpts.txt`` holds the report lines of the release run, its own-check lanes (their logs joined
  to make signoff's) and the extra rules' run. It was written once the clone had moved to de9a4fc for the
  hand-off, so its header names that commit, whose build inputs are those of 9442a8e; it quotes the ``lock`` lines
  with the clone's path to the lock folder left out. Its make signoff steps end at the first clock-slew step, where the
  run was stopped for the lanes; the two top sign-off steps count as failed because their verdict is OPEN.

Results
-------

::

    SIGNOFF PASS ctr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ctr_engine-150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN davos_ctr (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN davos_ctr-150 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, faults, record

The engine's figures equal R11's (no row of ``runs/signoff.csv`` changed). The top's drc fails on the six window
rules alone (AFil.g2 and M1Fil.h to M4Fil.h in 18 windows, M5Fil.h in 13), with signoff 1.6d, whose installation
has not changed since R10. The top's mutants, coverage and bench equal R11's: 86.7% of mutants caught (100% of
control), the same four survivors, 97.54% of lines and 95.86% of branches.

The top's figures, 137.5 / 150 MHz: setup +0.952 / +0.346 ns, hold +0.027 ns, peak power 153.8 / 167.6 mW (goal
173.0), static drop 0.508 / 0.553% at ``u_engine0_clock_delay8588`` (1569.08, 1462.41), beside engine 0's east
edge, and 0.76 / 0.82% for both levels at 1.25 times the peak power (engine 0.097 / 0.106%), limit 2%.

Own checks, from the lanes: All 24 passed: the kit's decks on cuts where the top meets the engines (40 runs, no marker, 264 s) and its test
(the clean case passes, the close and stray cases fail), clock-path slew 0.231 ns at
``u_engine3_clock_trunk8577/A`` (limit 0.4 ns, target 0.36 ns), flat timing +0.878 / +0.272 ns with fast hold
+0.019 ns, the engines' clock pins 0.084 ns apart at the slow corner and -0.043 to +0.042 ns from the top's mean
(0.047 ns and +0.033 to +0.080 ns fast), the configuration reset's first stage 3.38 to 4.04 ns (slow) and 1.41 to
1.68 ns (fast) with its clear's reach at setup +1.054 ns and hold +0.289 ns (150 MHz setup +0.448 ns), the
``rst_n`` release skew +10.70 / +13.03 ns (150 MHz +9.49 / +11.82 ns) and its test, the reset bypass on 5,732 pins
at +31.06 ns and its test, the read-data cone (65 start points, none with an asynchronous pin, on the synthesized
and the routed netlist) and its test, the ``RUNBIST`` result check on the RTL and both routed netlists (13 whole
results, 7 cleared, no false pass) and its test, four-state, the scan flush of 20 chains, the density over the
outline (Activ at least 33.54%, Metal2 at least 31.76%), the strict antenna check (0 markers), the census (15,439
cells at synthesis, 27,315 placed without fillers, 696 spares, 2.55%, reach 95.4 um), and the gate-level sweep of
the ``reg_rst_n`` fall (1,284 s), which mixes no snapshot in 358 steps at each corner and grade and takes the fall
at the edge before it up to 4,109 ps (slow) and 1,695 ps (fast), inside the interface's 1.0 to 4.6 ns.

Where the top meets the engines
-------------------------------

``make davos_ctr-cut-drc`` (``scripts/cut_drc.py``) cuts the final GDS into a band 40 um across each edge of
each engine, on all layers, and each engine's inside from 8 um in, on TopMetal1, TopVia2 and TopMetal2 alone,
after checking that the top draws nothing else there. It flattens each cut with the kit's memories emptied and runs
the kit's main deck (``ihp-sg13g2.drc``) and maximal deck (``sg13g2_maximal.drc``) on it, one thread each. A marker
within 5 um of a cut's edge, where the cut splits shapes, is listed apart; any other marker fails the check. Its
report names the engines by their place: ``ctr_engine_0`` is ``u_engine2`` at (1643.04, 86.94), ``_1`` is
``u_engine0``, ``_2`` is ``u_engine1`` and ``_3`` is ``u_engine3``.

On release 1.8's GDS (commit cc8eb8e, rebuilt at 46435a9, the same layout inputs) it failed::

    rule                     deck      markers  first places (um)
    AFil.a1                  maximal      1766  ctr_engine_0_west (1652.870, 88.620); ctr_engine_0_east (3184.285, 1110.910)
    AFil.b                   maximal       994  ctr_engine_0_west (1645.970, 631.720); ctr_engine_0_west (1645.970, 479.720)
    GFil.j                   maximal       147  ctr_engine_0_west (1646.070, 539.570); ctr_engine_0_west (1646.070, 235.570)
    TM1Fil.c                 main          184  ctr_engine_0_north (2505.630, 1101.493); ctr_engine_0_inside (2505.630, 775.500)
    CUT DRC: FAIL, 3091 markers of 4 rules

Counts are summed over the cuts, so a marker in the overlap of two cuts counts twice. The first three rules came
from the top's fill tiles, which kept 1.1 um from an engine's cells and so reached into the engine between its
edge and its rows, over the engine's own Activ fill; the fourth from the top's TopMetal1 wires over an engine,
which kept the router's 1.64 um from the engine's TopMetal1 fill, under the kit's 3 um. On release 1.9's layout::

    Counted markers, summed over the cuts, where a marker in the overlap of two cuts counts in each:
    rule                     deck      markers  first places (um)
    (none)
    CUT DRC: PASS, no marker in 40 runs

What the check leaves out: the kit's memories are emptied in the cuts (they draw nothing above Metal4, so the
top's wires over an engine meet none of their shapes, and the engine's sign-off takes them as the kit's black
boxes); markers within 5 um of a cut's edge are not counted, which every point of an engine clears in one cut or
more, but which leaves the last 5 um at each band's ends, outside the engines, to the top's own sign-off (main
deck) and the extra rules' run (maximal deck); the notch's and the die's edges are not cut, since no other level
meets the block there.

The top's fill now covers 804,249 um2 of free area against 956,469 um2 before, and the density over the 28
windows across the outline is still at least 33.54% Activ and 31.76% metal (Metal2).

Beside the release, the kit's maximal deck ran on the engine's own final GDS alone (the same engine layout, from
the development build, 4,512 s on one core): its only markers are four of M2.c1 inside the kit's memory cell
``RM_IHPSG13_2P_ROWDEC6``, a cell that the engine's sign-off takes as the kit's black box.

Before and after
----------------

.. list-table:: Release 1.8 (R11) against release 1.9 (R12), top, 137.5 / 150 MHz
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - setup, hold
     - +0.915 / +0.309 ns, +0.044 ns
     - +0.952 / +0.346 ns, +0.027 ns
   * - power
     - 156.0 / 170.1 mW
     - 153.8 / 167.6 mW
   * - static drop
     - 0.710 / 0.774%
     - 0.508 / 0.553%
   * - clock-path slew (own)
     - 0.371 ns
     - 0.231 ns
   * - kit decks where the top meets the engines (own)
     - 3,091 markers of AFil.a1, AFil.b, GFil.j, TM1Fil.c
     - none
   * - cell area (sign-off)
     - 505,436 um2
     - 497,813 um2
