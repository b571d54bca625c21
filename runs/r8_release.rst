Release record R8: release 1.5
==============================

Release 1.5 is ECO 2 on release 1.4's routed top (ECO record X2): the configuration words clear
just after a ``clk`` edge, so no configuration read takes a mix of old and cleared bits (finding
E4, run record H1). The engine and release 1.4's top are rebuilt unchanged. The release commit is
529319e. It was cloned into an empty folder with an empty build folder, and ``make signoff`` ran
once (``SIGNOFF_JOBS`` 6): it built the engine and signed it off at both grades, rebuilt release
1.4's top, applied ECO 2, signed off the ECO's top at both grades and ran every own check on the
ECO's layout, the gate-level sweeps included. ``signoff run --release`` then ran on the engine and
on each grade's ECO configuration in the same clone, each with its own ``--out``, and
``make handoff`` on its build. The commits after 529319e hold records, documents and the README.

Clean-checkout make signoff, commit 529319e
-------------------------------------------

``make signoff`` took 2 h 2 min 58 s and ended with 24 steps passed and 2 failed. The two failures are the ECO top's sign-off
runs, OPEN on the density windows alone at both grades, which the script accepts only as PASS::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ctr_engine-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr-eco2 (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults
    SIGNOFF OPEN davos_ctr-eco2-150 (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults

The drc check fails on the six window rules of releases 1.3.1 and 1.4 and nothing else (AFil.g2
and M1Fil.h to M4Fil.h in 18 windows, M5Fil.h in 13), tried again here with the same result. The
ECO's ``frozen`` check passes its seven kinds, and every goal passes (150 MHz run)::

    cells_added | 0 (at most 0)          cells_removed | 0 (at most 0)
    cells_moved | 0 (at most 0)          cells_resized | 0 (at most 0)
    nets_rerouted | 3 (at most 8)        power_mw | 166.09 (at most 173)
    period_ns | 6.6667 (at most 6.6667)  bench_symbol_rate_msps | 274.49 (at least 266.2)

The own checks passed on the ECO's layout: clock-path slew at both grades (0.268 ns at
``u_engine3_clock_trunk8256/A``, limit 0.4 ns), flat timing at both grades (setup +0.942 and
+0.336 ns, fast hold +0.032 ns), the engines' clock pins (slow 0.077 ns apart, -0.050 to +0.025 ns
from the top's mean; fast 0.068 ns), the scan flush of all 20 chains, four-state, density over the
outline, the strict antenna deck, the configuration reset's reach at both grades and its failure on
release 1.4, and both gate-level sweeps (release 1.4 mixes snapshots for a fall -337 to +1,552 ps from an edge at the slow corner and
-24 to +714 ps at the fast corner, at both grades; the ECO mixes none and follows the rule from edge C
in all 308 steps of each corner and grade).

Release runs
------------

``--release`` passed on the engine at both grades, whose database is the one signed off above::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults        (7 min 53 s)
    SIGNOFF PASS ctr_engine-150: 30 passed; not applicable: frozen, rebuilt, levels, faults    (7 min 5 s)

and failed on the ECO's top at both grades on the six window rules alone, as in releases 1.3.1
and 1.4::

    FAIL  drc          3 of 9 items passed, 3622 s
    SIGNOFF FAIL davos_ctr-eco2 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults       (60 min 43 s)
    SIGNOFF FAIL davos_ctr-eco2-150 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults   (59 min 31 s)

The engine runs ran beside the engine's and top's builds; the two top runs ran side by side after
``make signoff``'s own top runs had ended, since a third top run beside them was stopped early to
keep memory free (it had used 11 GB at its start, with 9 GB left on the machine). ``make handoff``
then wrote 29 files in 23 s, with the manifest at 529319e naming the engine's runs (PASS) and the
ECO's top runs (OPEN, not signed off)::

    davos_ctr        OPEN       8        build/signoff/davos_ctr-eco2
    davos_ctr-150    OPEN       8        build/signoff/davos_ctr-eco2-150

CI (``.ci/run`` on a fresh clone of 4f05622, whose build inputs are 529319e's, with an empty HOME)
ended with 22 passed, 0 failed in 1,166 s; it now runs the ECO's bench, coverage and mutants on the
patched copies and its bench at 150 MHz.

The kit's extra DRC rules on the ECO's GDS (``signoff run signoff/davos_ctr_eco2_extra.toml --only
drc``, 54 min 55 s, after the release runs) found the same six window rules and no other marker::

    OPEN  drc          3 of 9 items passed, 3291 s
    SIGNOFF PARTIAL davos_ctr-eco2-extra (not signed off): 0 passed; open: drc

Not checked
-----------

- The gate-level sweep's limits stand as run record H1 gives them: no metastability or timing
  check in the simulator, no on-chip variation, the engines as bench models.
- F1 and F2 (run record H1) and W5 (Davos-CTR design review, Review of ECO 2) lie outside ECO 2 and
  stay open.

Before and after
----------------

.. list-table:: Release 1.4 (R7) against release 1.5 (R8), top level, 137.5 / 150 MHz
   :header-rows: 1

   * - Figure
     - R7, release 1.4
     - R8, ECO 2
   * - sign-off verdict
     - OPEN / OPEN (drc windows)
     - OPEN / OPEN (drc windows), 31 checks passed with ``frozen``
   * - setup slack, slow corner
     - +0.942 / +0.336 ns
     - +0.942 / +0.336 ns
   * - hold slack, every corner
     - +0.083 ns
     - +0.083 ns
   * - flat timing, fast hold
     - +0.032 ns
     - +0.032 ns
   * - peak power
     - 152.4 / 166.1 mW
     - 152.4 / 166.1 mW
   * - static drop, VDD / VSS
     - 0.540 / 0.512%, 0.589 / 0.559%
     - 0.540 / 0.512%, 0.589 / 0.559%
   * - clock-path slew
     - 0.268 ns
     - 0.268 ns
   * - cells at synthesis (top)
     - 15,459
     - 15,435 (the patched RTL; the layout keeps release 1.4's cells)
   * - cells changed by the ECO
     - n/a
     - 0 added, removed, moved or resized; 3 nets rerouted
   * - bench runs, coverage, mutants
     - 12 of 12; 97.25%, 95.57%; 86.7%, 100%
     - 12 of 12 (patched bench); 97.25%, 95.57%; 86.7%, 100%
   * - mixed configuration reads in the gate-level sweep
     - at both corners (-337 to +1,552 ps, slow)
     - none
   * - configuration reset's reach (own)
     - fails: asynchronous clear
     - passes at both grades

The engine's figures equal release record R7's: setup +1.084 / +0.478 ns, hold +0.0085 ns, power
31.75 / 34.64 mW, drop 0.102 / 0.098% and 0.111 / 0.107%.
