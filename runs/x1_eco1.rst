ECO record X1: register-port reset of the lane enables
=====================================================

Release 1.1 failed one bench case: with ``reg_rst_n`` falling while samples flow, a sample
accepted just after the fall completed a partly filled burst, which then ran on the cleared
configuration words, and ``SAMPLE_DROPS`` counted 1,154 of the 1,158 samples sent after the fall.
The cause was ``u_enable_sync``, the two-flop synchronizer in ``clk`` that carries the context
enables from the configuration registers to the lane dispatch. It had no reset, so the lanes saw
the cleared enables two ``clk`` edges after the configuration words cleared.

The change
----------

The patch ``eco/eco1_rtl.patch`` gives ``ctr_sync`` a parameter that leaves its output stage
without a reset, and resets the first stage of ``u_enable_sync`` with the configuration reset
(``cfg_rst_n``, asserted with ``reg_rst_n`` and released through ``u_cfg_reset_sync``). The output
stage passes the clear on at the next ``clk`` edge. ``make eco1-rtl`` applies the patch to a copy
of ``rtl/``, which stays frozen, and ``make eco1-synth`` synthesizes that copy as the frozen flow
did, for ``files.synth`` of ``signoff/davos_ctr_eco1.toml``.

The first plan also reset the output stage. Its review (finding E1 in ``doc/design_review.rst``)
showed that the lane enables would then change between clock edges and reach a lane queue's
count, pointers and clock gates, and the drop count, by paths of different delay. A fall near an
edge could leave a queue's count and pointers apart until the next ``rst_n``.
``scripts/reset_reach.tcl`` timed that window on the first ECO layout at 1.64 to 3.82 ns before an
edge (slow corner). With the output stage left on its ties, the clear reaches only the output
stage within a cycle, and one flop for each context decides every sample of a cycle.

``eco/eco1.tcl`` is the ECO stage, in OpenROAD commands, on the frozen top's routed database
(``5_route.odb`` of release 1.1). The eight flops of the first stage had their reset pins on tie
cells. Spare group 45, beside them, becomes a buffer of the configuration reset: its NAND2 with
one input on the group's tie-high cell, then its NOR2 with one input on the group's tie-low cell.
The NAND2 takes the reset from ``net7028``, a leaf buffer of the configuration reset's tree 110 um
away, and the NOR2 drives the eight reset pins. The script destroys the wires of every net whose
pins changed, routes them incrementally, and writes ``5_route.odb`` of the flow variant ``eco1``,
which the frozen flow's fill, report and GDS stages then finish (``make eco1-finish``)::

    ECO: u_enable_sync.meta: 8 reset pins on eco1_cfg_rst_n_meta, through spare group 45
    ECO: 8 nets to route: eco1_cfg_rst_b_meta eco1_cfg_rst_n_meta net11 net12 net7028 net8 spare_45_tiehi_0_net spare_45_tielo_0_net
    [INFO DRT-0199]   Number of violations = 0.

The interface (Resets) now counts ``clk`` edges from the fall: the sample of the first edge is
kept, every sample from the third edge on is dropped and counted, and the second edge's sample is
dropped when the fall comes at least 1.5 ns before the first edge. That bound is the slow
corner's from ``make eco1-reset-reach`` on the ECO layout, where the output stage may take either
value for a fall 0.26 to 1.42 ns before an edge (0.04 to 0.48 ns at the fast corner)::

    RESET_REACH: slow: either value seen for a fall 0.262 to 1.424 ns before a rising edge at the clk port
    RESET_REACH: fast: either value seen for a fall 0.037 to 0.477 ns before a rising edge at the clk port

A burst completed by a kept sample runs on the cleared words, like any burst whose configuration
is read after the fall, and has its own reference in the bench. Partly filled bursts stay in the
engines until their context is enabled again.

Frozen and goals
----------------

The ECO's configuration keeps ``ports``, ``clock_tree``, ``placement``, ``base_layers``, ``pins``,
``pin_order`` and ``outline`` of the frozen top's final DEF, and bounds the change with goals.

.. list-table:: ECO figures, release record R4
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 12
     - 9
   * - frozen kinds
     - 7 kept
     - 7 of 7 pass

Equivalence of the ECO's layout with the patched netlist passes, through the spare gates, as do
crossings (the reset entry covers the rewired pins, as it covers the configuration registers) and
the RTL check on the patched copy. The constraints needed no change: the release of the rewired
reset is timed from ``u_cfg_reset_sync`` like that of the configuration registers.

.. list-table:: Before and after, top level
   :header-rows: 1

   * - Figure
     - Release 1.1 (R3)
     - ECO 1 (R4)
   * - setup slack, slow corner
     - +0.220 ns
     - +0.220 ns
   * - hold slack, fast corner
     - +0.066 ns
     - +0.066 ns
   * - flat timing, setup and hold
     - +0.219 ns, +0.046 ns
     - +0.219 ns, +0.046 ns
   * - static drop, worst rail
     - 0.558% (VSS)
     - 0.558% (VSS)
   * - bench runs
     - 11 of 12 (``concurrent`` failed)
     - 12 of 12
   * - lines and branches, mutants
     - not measured
     - 97.11%, 95.68%, 86.7%, 100%

The bench of the ECO's design file (``designs/davos_ctr_eco1.json``) has twelve runs, the most
that sign-off takes. It gained ``reset_sweep`` (the register-port reset at its minimum length,
swept over ten ``clk`` phases, falls on an edge, each cycle of a sample handshake and of a
register transfer, alone and with ``rst_n``, with cleared-word references and both write orders
after the reset) and ``start`` (2, 3 or 4 engines starting their first bursts in one cycle or a
few cycles apart, seven kinds in one run). To stay at twelve, ``reset_domains`` runs the TAP
checks of the former run ``tap``, and ``bist`` runs the core resets of the former ``reset_core``.
On the frozen RTL, ``reset_sweep`` fails in every round in which ``reg_rst_n`` falls alone::

    BENCH FAIL 13077.5 ns: phase round 0: SAMPLE_DROPS 185, expected 188 (163 samples taken after the fall, 25 stray)

Not checked
-----------

- No gate-level run with SDF delays sweeps the fall across an edge. The rule for the second edge
  rests on static timing, and the bench checks the edge count in zero-delay simulation.
- A configuration read at the edge at which the fall reaches the configuration words can take a
  mix of old and cleared bits (finding E4), in release 1.1 too. No test reaches it.
