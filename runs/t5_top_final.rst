T5: final layout and sign-off of davos_ctr
==========================================

The top was rebuilt from commit b676dae on the engine views of E3 and signed off whole with
``--record``. Four changes since T3 and T4 brought it here:

* The sample-lane pins stand 0.25 um inside the notch, and the top's grid has the aligned
  elbow straps and the bridges of T4, attempt 2.
* Signal TopMetal2 keeps 5 um from straps wider than 5 um (TM2.bR).
* The clock tree is built with ``-max_skew 0.4``. Without a bound the tree builder had spent
  2.5 ns of skew on timing, and the hold repair after it put 2.5 to 3.6 ns of delay cells on
  the reset and symbol-lane input paths, which then failed setup (-1.49 ns) and recovery
  (-0.61 ns) at sign-off.
* The flow's hold margin is 0.2 ns and its setup margin 0.15 ns. With the balanced tree and
  margins of 0.1 and 0, sign-off read hold -0.099 ns behind the lane queues' clock gates, and
  with 0.25 and 0 setup -0.046 ns on ``sym1_ready``.

.. list-table:: Sign-off slack of the rebuilt top, slow setup and fast hold
   :header-rows: 1

   * - Tree and margins (hold, setup)
     - Setup (ns)
     - Hold (ns)
   * - no skew bound, 0.1, 0
     - -1.485
     - (recovery -0.610)
   * - ``-max_skew 0.4``, 0.1, 0
     - +0.027
     - -0.099
   * - ``-max_skew 0.4``, 0.25, 0
     - -0.046
     - +0.204
   * - ``-max_skew 0.4``, 0.2, 0.15
     - +0.222
     - +0.150

Results of the final run, by class:

* timing: all 66 slack items pass in func, shift and bist at three corners; port skew at most
  0.370 ns (limit 0.5 ns); every clock, constraint, exception and SDC check passes.
* electrical, routing (no router violation), antenna, grid, placement, macros, LVS, equiv,
  rtl, gatesim, structure, crossings, bench, coverage and mutants pass.
* drop: 2.05% on VDD (24.6 mV) and 2.01% on VSS at engine 0, against 1.1%::

    fail drop/VDD: 2.0509 % (at most 1.1), 24.6 mV at u_engine0 (640.725, 1602.85)

* drc: the main, front-end and well decks report no marker (TM2.bR is gone). The 15 failing
  items are the kit's density rules, each measured over the bounding box with the notch in it,
  and listed with ``tool:`` in ``signoff/pending``::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2400.96, 1619.73)

* levels: passes, on the engine's own SIGNOFF PASS (E3). Verdict: SIGNOFF OPEN, 28 checks
  passed, open ir and drc. Synthesis gave 14,925 cells and the layout 27,395 placed cells
  (509,890 um2); power at the peak workload is 190.87 mW, 166.73 mW of it in the engines.

The project's own checks on the same layout:

* density over the die outline (``make davos_ctr-density``): passes, Activ 35.14% (least
  window 30.65%), GatPoly 25.26%, Metal1 to Metal5 38.9% to 49.5%, TopMetal1 33.27%,
  TopMetal2 37.52%.
* strict antenna deck on the merged GDS (``make davos_ctr-antenna``): 0 markers.
* scan flush of the top's final netlist: all 20 chains pass (four of the top, sixteen through
  the engines); the engine's four chains pass, and the copy with two links exchanged fails as
  it must.
* flat timing (``make davos_ctr-flat-timing``), both netlists with each engine's parasitics at
  its instance path:

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup (ns)
       - Hold (ns)
     * - func, slow
       - +0.202
       - +0.211
     * - func, fast
       - +2.051
       - -0.019
     * - bist, slow
       - +0.202
       - +0.211
     * - bist, fast
       - +2.051
       - -0.019

  The two hold misses are the output ports ``sym1_i[9]`` (-0.019 ns) and ``sym0_pilot``
  (-0.003 ns), whose budget the flat netlist takes against a register clock pin inside
  ``u_engine1`` (1.555 ns), later than the mean that the hierarchical run uses. No
  register-to-register path misses.
* clock insertion and skew over every register of the flat design (``make davos_ctr-clock``):

  .. list-table::
     :header-rows: 1

     * - Clock, registers
       - Corner
       - Insertion, least to most (ns)
       - Mean (ns)
       - Skew (ns)
     * - ``clk``, 4,626 top
       - slow
       - 3.369 to 3.964
       - 3.781
       - 0.594
     * - ``clk``, 12,532 in the engines
       - slow
       - 2.537 to 4.126
       - 3.739
       - 1.589
     * - ``clk``, all 17,158
       - fast
       - 1.032 to 1.636
       - 1.481
       - 0.604
     * - ``reg_clk``, 80
       - slow
       - 0.449 to 0.458
       - 0.454
       - 0.009
     * - ``tck``, 55
       - slow
       - 0.508 to 0.562
       - 0.522
       - 0.054

* decap: 29,079 um2, 5.5% of the standard-cell area; spares: 78 groups, every row point within
  93.7 um of one; strip and channels 40 um; global route 1,182 tracks over the adjusted
  capacity on 997 gcell edges, all with free tracks.

Not run: the kit's extra DRC rules (``decks.extra_rules = false``).
