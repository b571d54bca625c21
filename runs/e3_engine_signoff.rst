E3: whole sign-off of ctr_engine at CONTEXTS = 2
================================================

The partition was rebuilt from commit 47855a6 (RTL of commit ddcf798, the engine bench of commit
07d1ed6, the spare placement of that commit) and signed off whole, in func, shift and bist,
with ``--record``: SIGNOFF PASS, 29 checks passed. The same layout without the added spare
groups (commit bba0ee9) had passed as well, but CI's floorplan check then found a row point
100.8 um from the nearest spare group against a reach of 100 um. The top's final run is built
on the views of this layout.

Two earlier whole runs on the same layout found what this one closed:

* The run at the start of this pass failed only mutants: 23 of 30 caught (76.7%, at least 85%).
  The survivors sat where no output shows them at ``CONTEXTS`` = 2, mostly the loop-state
  macro, which is written but never read in normal operation. The bench now runs BIST
  sessions that begin by reading the macro's words (stale write-backs, a wrong BIST address
  bit), and a faint-signal run with pilot sums near a rounding boundary (the pilot estimate).
  That caught 27 of 30 (90%) and 17 of 20 in control logic (85%).
* A run with wide TopMetal2 supply pairs in the engine (T4, attempt 3) failed routing on the
  locked ``top_supply_layer`` of TopMetal1; those pairs were reverted.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, func, slow corner
     - at least 0
     - +0.561 ns
   * - hold slack, fast corner
     - at least 0
     - +0.050 ns
   * - static drop
     - at most 0.5%
     - 0.207%
   * - lines and branches covered
     - at least 90%
     - 98.07% and 98.19%
   * - mutants, all and control
     - at least 85% and 70%
     - 90% and 85%
   * - symbol rate, switch idle cycles
     - at least 61 Msym/s, at most 16
     - 62.85 Msym/s, 12
   * - synthesized cells, placed cells
     - estimate 18,000
     - 25,478 and 30,544
   * - utilization (cells and macros over the core)
     - 52%
     - 50.11%
   * - spares, farthest row point from a group
     - about 1%, at most 100 um
     - 1.32%, 79.2 um
   * - clock insertion and skew (sign-off, slow corner)
     - measured
     - 2.00 ns and 0.212 ns

Three mutants still survive in the whole set: the phase detector's product valid bit without
a reset (the datapath clock is stopped in reset, and the next swap reloads the state), the
datapath clock gate's test enable stuck at 1 (every gated output is also qualified), and an
address bit of the loop-state macro while its enable is low. None of them changes an output.
