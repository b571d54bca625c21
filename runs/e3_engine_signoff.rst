E3: whole sign-off of ctr_engine at CONTEXTS = 2
================================================

The partition was rebuilt from commit bba0ee9 (RTL of commit ddcf798, the engine bench of commit
07d1ed6) and signed off whole, in func, shift and bist, with ``--record``. The layout is the
one whose views the top of T3 and T4 was built on.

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
     - +0.591 ns
   * - hold slack, fast corner
     - at least 0
     - +0.027 ns
   * - static drop, VDD
     - at most 0.5%
     - 0.197%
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
     - 25,478 and 30,555
   * - utilization (cells and macros over the core)
     - 52%
     - 50.07%

Three mutants still survive in the whole set: the phase detector's product valid bit without
a reset (the datapath clock is stopped in reset, and the next swap reloads the state), the
datapath clock gate's test enable stuck at 1 (every gated output is also qualified), and an
address bit of the loop-state macro while its enable is low. None of them changes an output.
