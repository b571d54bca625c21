Release record R4: release 1.2
==============================

Release 1.2 signs off the top as ECO 1 on the layout of release 1.1 (ECO record X1). Each
attempt cloned the release commit into an empty folder with an empty build folder and ran
``make signoff`` once (``SIGNOFF_JOBS=6``). A second clean clone of the same commit built both
levels and ran ``signoff run --release`` on ``signoff/ctr_engine.toml`` and on
``signoff/davos_ctr_eco1.toml``, each with its own ``--out``, after a whole run of the engine whose
report the top reads. ``make handoff`` then ran on the first clone's build.

What changed since release 1.1
------------------------------

- ``make signoff`` builds the engine and the frozen top of release 1.1, then runs ECO 1 on that
  top's routed database (``make eco1``), signs off the ECO's top, and runs the own checks on the
  ECO's layout. The top of release 1.1 is built but no longer signed off.
- The ECO's design file holds twelve runs, the most that sign-off takes: ``reset_sweep`` and
  ``start`` are new, the TAP checks run inside ``reset_domains`` and the core resets inside
  ``bist``.
- ``concurrent`` aims reads of ``EVENTS`` and ``MER_COUNT`` at the update of each burst of its
  race stream, with overwritten messages so that the counts are not 0.
- The set-up in which three engines started at once and context 1 received wrong symbols was a
  bench fault: the bench sent context 1's stream while the context was still disabled, so the
  first 54 samples were dropped as the interface requires, and the burst started at sample 54.
  The concurrent run now holds the lanes while it rewrites its streams' words, and ``start`` makes
  2, 3 or 4 engines start in one cycle or a few cycles apart.
- CI runs the function, coverage and mutants of the ECO's top.

First attempt, commit 401e6e1
-----------------------------

``make signoff`` took 1 h 57 min 55 s and ended with 15 steps passed and 1 failed, the ECO's
sign-off::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL davos_ctr-eco1 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults

The drc items were the six density window rules across the notch, the same windows as in R3. The
pending rows were keyed ``davos_ctr``, which covers only the configurations of
``signoff/davos_ctr.toml``, so they did not cover ``davos_ctr-eco1``, a configuration file of its
own. A row on a goal made to fail showed the difference: keyed ``davos_ctr*`` it was taken as open,
keyed ``davos_ctr`` it was not. The rows are now keyed ``davos_ctr*`` (commit 4ceaa09), which also
took the better tests of two surviving mutants (``registers`` and ``message_order``). Every other
check, every own check and both release runs of that attempt passed as below, with the engine at
SIGNOFF PASS in 14 min 24 s and the ECO's top failing only drc in 73 min 36 s.

Second attempt, commit 4ceaa09
------------------------------

``make signoff`` took 1 h 50 min 54 s and ended with 15 steps passed and 1 failed, the ECO's
sign-off step, which takes anything but SIGNOFF PASS as a failure::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr-eco1 (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults

The open drc items are the six density window rules across the notch, each a ``tool:`` row of
``signoff/pending``. The deck's report gives the same figures as in R3 over the part inside the
18 windows that it flags: at least 33.82% Activ and 38.96% metal (Metal2), and 49.3% to 53.8%
Activ and 57.0% to 57.4% metal in the five whose part is the west arm's margin. The ECO's
sign-off run took 65 min 43 s. Every own check passed on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
     - Time
   * - clock-tree slew, both levels, every mode and corner
     - worst 0.196 ns (engine), 0.315 ns (top), limit 0.4 ns
     - 6 s, 9 s
   * - engine floorplan and census, ECO census
     - pass
     - 4 s, 0 s, 1 s
   * - flat timing, func and bist
     - setup +0.219 ns (slow), hold +0.046 ns (fast)
     - 12 s
   * - clock targets at the engines' pins
     - pins 0.167 ns apart, registers +0.050 to +0.216 ns from the top's mean (slow)
     - 11 s
   * - scan flush, 4 and 20 chains, and a copy with two links exchanged, which fails
     - pass
     - 175 s
   * - four-state reset check: the ECO's RTL, the engine's netlist, the ECO's layout netlist
     - pass
     - 7 s
   * - all 28 windows across the outline, over the part inside
     - least Activ 33.82%, least metal 32.94% (Metal3), greatest 57.42%
     - 154 s
   * - strict antenna deck on the ECO's GDS
     - 0 markers
     - 944 s

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/ctr_engine.toml --release``
     - SIGNOFF PASS (30 checks)
     - 14 min 48 s
   * - ``signoff run signoff/davos_ctr_eco1.toml --release``
     - SIGNOFF FAIL: drc alone (the six window rules across the notch), which a release may not
       leave open; 31 checks pass
     - 68 min 40 s

.. list-table:: Main figures of R4
   :header-rows: 1

   * - Figure
     - ``ctr_engine``
     - ``davos_ctr-eco1``
   * - setup, hold slack
     - +0.596 ns, +0.042 ns
     - +0.220 ns, +0.066 ns
   * - static drop, worst rail
     - 0.158% (1.89 mV)
     - 0.558% (6.69 mV, VSS), 0.508% (VDD)
   * - power at the peak workload
     - 41.5 mW
     - 192.2 mW
   * - lines and branches, mutants (all, control)
     - 98.07%, 98.19%, 90%, 85%
     - 97.11%, 95.68%, 86.7%, 100%
   * - ECO: cells added, moved, removed, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 9
   * - placed cells with decap and spares
     - 32,678
     - 25,787

Four top mutants survive, none of which a port sequence can reach in normal operation: the
saturation of the late-message count and the late path of the frame tracker (the top tags each
message with its own delivered-symbol count, so no message from the ports is late), a lost reset of
engine 2's reset-synchronizer output (the engine's reset then starts one edge later, while the top's
own synchronizer holds everything that reads the engine), and an inverted clock pin of one
symbol-arbiter entry's clock gate (it shows only with ``scan_en`` high during traffic). The two
control mutants that survived on 401e6e1 are caught by ``registers`` and ``message_order``.

CI (``.ci/run`` on a fresh clone of 4ceaa09 with an empty HOME) ended with 16 passed, 0 failed in
964 s.

Hand-off
--------

``make handoff`` took 19 s and wrote 23 files and ``MANIFEST.txt``, which names commit 4ceaa09
alone, lists ``ctr_engine`` PASS and the top OPEN, and takes the top's views from the ECO's
database and sign-off run::

    level        verdict    matched  folder
    ctr_engine   PASS       2        build/signoff/ctr_engine
    davos_ctr    OPEN       8        build/signoff/davos_ctr-eco1
    davos_ctr: not signed off, the run ended OPEN on the items of signoff/pending.

Not checked
-----------

- The kit's extra DRC rules were not run on the ECO's layout. They ran on the top of release 1.1
  (R3), from which the ECO changes nine nets.
- No gate-level run with SDF delays sweeps the register-port reset's fall across a clock edge
  (ECO record X1).
