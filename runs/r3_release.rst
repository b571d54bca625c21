Release record R3: release 1.1
==============================

Commit 1d7b0ba was cloned into an empty folder with an empty build folder, and ``make signoff``
ran once (``SIGNOFF_JOBS=8``). Once each level's build was in place, ``signoff run --release`` ran on
it with its own ``--out``, and the kit's extra DRC rules ran once on the top's GDS with
``decks.extra_rules = true`` in a copy of the configuration (``--only drc``). ``make handoff`` then
ran on the same build.

What changed since release 1.0
------------------------------

Both levels draw their die outline on prBoundary (189/0), read from the database by query in the
finish stage. The kit's density deck takes a boundary shape before the layout's extent, so it now
measures the top over the L (9,100,801.77 um2) and not over its box (16,190,921.78 um2). The
five polygons are the L and the four engines' rectangles, which lie inside it::

    prboundary_drw has 5 polygons
    Using prBoundary (189/0) for chip area: 9100801.7696 um^2.
    Total area of the design is 9100801.7696 um^2.

Every global density rule of the top passes in the deck: Activ 35.93% (at least 35%), GatPoly
24.81%, Metal1 to Metal5 41.04% to 50.43%, TopMetal1 42.82%, TopMetal2 38.48%.

The deck's window rules still fail on the windows that cross the notch edges, because it selects
windows with the part outside the boundary counted as empty. Its report gives each such window's
ratio over the part inside. On a first build with the outline drawn, the five windows of the column
at ``x`` = 1,600 um, whose part inside is only the outer 3.36 um of the west arm's die margin, read
0% to 1.3% Activ and 7.6% to 51% metal. The router had run long Metal2 wires 1 um from the edge,
and the tiles of the Activ fill are wider than the room between the cells and the outline. The
flow now keeps Metal1 to Metal5 out of that margin from 10 um past the sample-lane pins, drops the
flow's metal fill there, and fills it up to the outline in the finish stage (Activ squares of 4 um,
1.1 um from the outline, and metal bars of 2 by 5 um, 0.6 um from it).

.. list-table:: The block's part of the windows across the notch edges, kit's report
   :header-rows: 1

   * - Layer
     - Release 1.0 layout, margin windows
     - R3, margin windows
     - R3, other windows across the edges, least
   * - Activ (AFil.g2)
     - 0% to 1.3%
     - 49.3% to 53.8%
     - 33.82%
   * - Metal1 to Metal5 (M1Fil.h to M5Fil.h)
     - 7.6% to 51%
     - 57.0% to 57.4%
     - 38.96% (Metal2)

The own density check (``make davos_ctr-density``) was narrowed to what the deck cannot judge:
every window of the deck's grid that crosses the outline, 28 for each layer, however little of it
lies inside, each over its part inside and at both the least and the greatest coverage of the kit's
window rules. It failed on the release 1.0 layout with the outline drawn (Metal2 at 7.60% and
17.22%, Metal3 at 24.04%) and on the CI case whose fill stops short of the notch edge.

The bench gained two runs. ``bist_concurrent`` and ``concurrent`` make the 15 concurrent-request
cases that release 1.0 left without a bench run meet, and check the outcome that the interface
gives. Fourteen pass. The case of ``reg_rst_n`` while samples flow fails on the frozen RTL: a
sample released with the reset's fall, a quarter ``clk`` period after an edge, is taken at the next
edge and completes a burst that then runs, and ``SAMPLE_DROPS`` counts 1,154 of the 1,158 samples
sent after the fall. The configuration reaches ``clk`` through a synchronizer, so the contexts are
disabled about two cycles late, against "at once" in the interface. The run stays in the bench
as a listed miss, and coverage and mutants, which need every run to pass, are open with it.

make signoff
------------

``make signoff`` took 114 min 34 s and ended with 14 steps passed and 1 failed, the top's sign-off step, which takes
anything but SIGNOFF PASS as a failure::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, drc; not applicable: frozen, rebuilt, faults

The top's drc items are the six window rules above, each a ``tool:`` row in ``signoff/pending``
with the kit's figures. Its bench, gatesim, coverage and mutants items are the failing
``reg_rst_n`` case and the two checks that it stops. The top's sign-off run took 67 min 46 s, of
which the kit's density deck, single-threaded on the L's boundary, took 59 min. Every own
check passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
     - Time
   * - clock-tree slew, both levels, every mode and corner
     - worst 0.196 ns (engine), 0.315 ns (top), limit 0.4 ns
     - 5 s, 9 s
   * - engine floorplan and census, top census
     - pass
     - 3 s, 0 s, 0 s
   * - flat timing, func and bist
     - setup +0.219 ns (slow), hold +0.046 ns (fast)
     - 13 s
   * - clock targets at the engines' pins
     - pins 0.167 ns apart, registers +0.050 to +0.216 ns from the top's mean (slow)
     - 12 s
   * - scan flush, 4 and 20 chains, and a copy with two links exchanged, which fails
     - pass
     - 169 s
   * - four-state reset check
     - pass
     - 4 s
   * - density windows across the outline, over the part inside
     - 28 windows a layer, least Activ 33.82%, least metal 32.94% (Metal3), greatest 57.42%
     - 152 s
   * - strict antenna deck on the top's GDS
     - 0 markers
     - 1,073 s

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/ctr_engine.toml --release``
     - SIGNOFF PASS (30 checks)
     - 8 min 2 s
   * - ``signoff run signoff/davos_ctr.toml --release``
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim (the ``reg_rst_n`` case) and drc (the six
       window rules across the notch), which a release may not leave open
     - 68 min 25 s
   * - kit's extra rules on the top, ``--only drc``
     - OPEN: the six window rules only, no other marker
     - 63 min 48 s

.. list-table:: Main figures of R3
   :header-rows: 1

   * - Figure
     - ``ctr_engine``
     - ``davos_ctr``
   * - setup, hold slack
     - +0.596 ns, +0.042 ns
     - +0.220 ns, +0.066 ns
   * - static drop, worst rail
     - 0.158% (1.89 mV)
     - 0.558% (6.69 mV, VSS), 0.508% (VDD)
   * - power at the peak workload
     - 41.5 mW
     - 192.2 mW
   * - lines and branches, mutants
     - 98.07%, 98.19%, 90%, 85%
     - not measured, since run ``concurrent`` fails
   * - placed cells with decap and spares
     - 32,678
     - 25,787
   * - flat timing, func and bist
     - n/a
     - setup +0.219 ns (slow), hold +0.046 ns (fast)
   * - clock-tree slew, worst
     - 0.196 ns
     - 0.315 ns
   * - engines' clock pins, spread, and offset from the top's mean (slow)
     - n/a
     - 0.167 ns; +0.050 to +0.216 ns

The engine's figures equal those of R2. The top's layout changed only in the notch margins, and
its setup slack moved from +0.199 to +0.220 ns with the new global route.

Hand-off
--------

``make handoff`` took 17 s and wrote 23 files and ``MANIFEST.txt``, which names commit 1d7b0ba
alone, lists ``ctr_engine`` PASS and ``davos_ctr`` OPEN, and reads every SDC view back with the same
worst slack to 1 ps::

    level        verdict    matched  folder
    ctr_engine   PASS       2        build/signoff/ctr_engine
    davos_ctr    OPEN       8        build/signoff/davos_ctr
    davos_ctr: not signed off, the run ended OPEN on the items of signoff/pending.

Not checked or weak
-------------------

- In ``concurrent``, nothing at the ports shows that a request raised as the previous handshake
  returns to idle has waited inside the port; the run shows only that every access completes in
  order with the right value.
- The ``EVENTS`` counts of the streams in ``concurrent`` are 0, so of the reads around a burst
  status only ``MER_COUNT`` and ``MER_SUM`` really test that nothing is lost or counted twice.
- In the ``reg_rst_n`` case, the burst that runs on the cleared words has no reference of its own.
- While the cases were written, a bench set-up in which three engines start streams at once showed
  context 1 with symbols 1 to 4 of its first burst wrong (for example i -144 q 48 against i -6 q
  -120). The same samples and words pass on another context and with one other engine active.
  It was not found whether the bench or the RTL causes it, and no committed run uses that set-up.
