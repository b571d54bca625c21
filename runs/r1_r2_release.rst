R1 and R2: release runs from clean checkouts
============================================

Each release run cloned the repository at one commit into a fresh folder, linked ``build/`` to an
empty folder, and ran ``make signoff`` once (``SIGNOFF_JOBS=8``). While it ran, ``signoff run
--release`` went on each level with its own ``--out``, once that level's build was in place, and
the kit's extra DRC rules ran once on the top's GDS with ``decks.extra_rules = true`` in a copy of
the configuration (``--only drc``). R1 found a rule that the sign-off's default decks leave out,
so R2 is release 1.0.

R1: commit ebd53d8
------------------

``make signoff`` took 78 min 55 s and ended with 14 steps passed and 1 failed::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
    failed steps: davos_ctr-signoff
    14 passed, 1 failed

The failed step is the top's sign-off, which ``make signoff`` accepts only as SIGNOFF PASS. Its
open items are the kit's density rules measured over the L's bounding box, each a ``tool:`` row in
``signoff/pending``. Every own check passed: clock-tree slew at both levels, the engine's floorplan
check, the census, flat timing, the clock targets, the scan flush of all 24 chains, the four-state
check, density over the die outline and the strict antenna deck (0 markers, 1,122 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/ctr_engine.toml --release``
     - SIGNOFF PASS (30 checks)
     - 10 min 27 s
   * - ``signoff run signoff/davos_ctr.toml --release``
     - SIGNOFF FAIL: drc (the density rows, which a release may not leave open)
     - 40 min 21 s
   * - kit's extra rules on the top, ``--only drc``
     - FAIL: Slt.c.TM2, 6 markers, besides the density rows
     - 45 min 34 s

The extra rules found::

    fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (3177.68, 25.06)
        in davos_ctr, (2400.96, 64.06) in davos_ctr, (1754.40, 25.06) in davos_ctr and 3 more

These are the south landing straps, 33 um wide. The plan had taken the slit width from Slt.i
(35 um), which the default deck holds; the extra rules hold TopMetal2 to 30 um. Commit acaffd0 makes
the straps 29 um and the tap pins 28 um. A quick sign-off of that layout read the drop at 0.508%
(VDD) and 0.558% (VSS) and changed no other figure.

R2: commit acaffd0, release 1.0
-------------------------------

``make signoff`` took 94 min 4 s and ended as R1 did, with 14 steps passed and 1 failed::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
    failed steps: davos_ctr-signoff
    14 passed, 1 failed

The top's open items are the same density rows. Every own check passed, the strict antenna deck
with 0 markers (1,195 s). The engine's layout and the top's netlist and DEF were the same, byte for
byte, as those of the scratch builds the figures of run T6 came from.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/ctr_engine.toml --release``
     - SIGNOFF PASS (30 checks); the kit's extra rules are not part of a release of over 10,000 cells
     - 13 min 13 s
   * - ``signoff run signoff/davos_ctr.toml --release``
     - SIGNOFF FAIL: drc, the 15 density rows only (AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to
       M5Fil.h, TM1.c, TM2.c)
     - 49 min 58 s
   * - kit's extra rules on the top, ``--only drc``
     - OPEN: the density rows only, no other marker
     - 54 min 27 s

.. list-table:: Main figures of R2
   :header-rows: 1

   * - Figure
     - ``ctr_engine``
     - ``davos_ctr``
   * - setup, hold slack
     - +0.596 ns, +0.042 ns
     - +0.199 ns, +0.067 ns
   * - static drop, worst rail
     - 0.158%
     - 0.558% (VSS), 0.508% (VDD)
   * - power at the peak workload
     - 41.5 mW
     - 192.0 mW
   * - lines and branches, mutants
     - 98.07%, 98.19%, 90%, 85%
     - 95.98%, 93.04%, 86.7%, 90%

``make handoff`` then ran on the same build, with the hand-off script of the following commit,
which takes a run that ended OPEN as not signed off instead of refusing it. It wrote 23 files and
``MANIFEST.txt`` in 16 s. The manifest names the commit as ``acaffd0-dirty``, for that script,
lists ``ctr_engine`` PASS and ``davos_ctr`` OPEN, and shows every SDC view read back with the same
worst slack to 1 ps::

    level        verdict    matched  folder
    ctr_engine   PASS       2        build/signoff/ctr_engine
    davos_ctr    OPEN       8        build/signoff/davos_ctr
    davos_ctr: not signed off, the run ended OPEN on the items of signoff/pending.
