ECO record X2: the configuration words clear at a clk edge
==========================================================

Release 1.4 let a configuration read at the ``clk`` edge that the fall of ``reg_rst_n`` reaches
take a mix of old and cleared bits (finding E4). Run record H1 showed it on the routed top:
mixed snapshots for a fall 0.337 ns before to 1.552 ns after an edge at the slow corner. The
cause is the configuration reset's assertion. ``u_cfg_reset_sync`` cleared asynchronously on
``reg_rst_n``, so the clear reached the 376 word flops over about 1.9 ns of spread, while the
snapshot and the register read data load from the words at a clock edge and have no reset.

The change
----------

``eco/eco2_rtl.patch`` gives ``ctr_sync`` a parameter that leaves its first stage without a
reset, and builds ``u_cfg_reset_sync`` with neither stage reset and ``reg_rst_n`` at its input.
The configuration reset then falls just after the second ``clk`` edge after the fall, and the
clear reaches every word within that cycle. ``make eco2-rtl`` applies the patch to a copy of
``rtl/``, which stays frozen, ``make eco2-tb`` applies ``eco/eco2_bench.patch`` to a copy of the
locked testbench, and ``make eco2-synth`` synthesizes the patched top as the frozen flow did, for
``files.synth`` of the ECO's configurations. The specification (Configuration reset) and the
interface (Resets) count the reset's effects from the edge C that takes the fall: reads at
C + 1 and before take the old words, from C + 2 the cleared words, and samples are kept to C + 2
and dropped from C + 3. The review of the plan found W1 to W9 (Davos-CTR design review, Review of
ECO 2).

``eco/eco2.tcl`` is the ECO stage, in OpenROAD commands, on release 1.4's routed database
(``5_route.odb``). The two flops of ``u_cfg_reset_sync`` had their reset pins on the buffered
``reg_rst_n`` and the first stage's ``D`` on a tie-high cell of its own. The stage moves that
``D`` to the buffered reset and both reset pins to the freed tie cell, so no spare cell is needed
and none is added or moved. It destroys the wires of both nets, routes them incrementally, and
writes ``5_route.odb`` of the flow variant ``eco2``, which the frozen flow's fill, report and GDS
stages then finish (``make eco2``)::

    ECO: u_cfg_reset_sync.meta$_DFF_PN0_ and u_cfg_reset_sync.q$_DFF_PN0_, reset on net9168, D on net1
    ECO: u_cfg_reset_sync.meta$_DFF_PN0_/D on net9168; RESET_B of both stages on net1
    ECO: 2 nets to route: net9168 net1
    [INFO DRT-0199]   Number of violations = 0.

The constraints need no change: ``reg_rst_n`` keeps its 40 ns maximum delay and no hold check as
an asynchronous input, which now takes the path into the first stage's ``D``. The crossings entry
of both ECO configurations names that path a synchronizer crossing into
``u_cfg_reset_sync.meta``, and sign-off's crossings check passes with it. Sign-off's timing
follows no clear arc, so ``scripts/cfg_reset_reach.tcl`` (``make eco2-reset-reach`` and
``-150``) times the rest: the first stage's window against the interface's bounds, and the clear
from the second stage through the words to all 618 flops it reaches, the snapshot's 188 among
them, with the SDC's uncertainty and 5% variation. On release 1.4's layout it fails as it must
(``make eco2-reset-reach-test``)::

    CFG_RESET: slow: port to D 0.576 to 0.637 ns, clock at the stage 3.459 (setup) and 3.823 ns (hold), setup 0.340 ns, hold -0.232 ns
    CFG_RESET: slow: 618 endpoints from u_cfg_reset_sync.q$_DFF_PN0_, 188 of them snapshot flops through a word; worst setup 0.342 ns, worst hold 0.808 ns   (150 MHz)
    CFG_RESET: fast: 618 endpoints from u_cfg_reset_sync.q$_DFF_PN0_, 188 of them snapshot flops through a word; worst setup 4.128 ns, worst hold 0.242 ns   (150 MHz)
    CFG_RESET: FAIL u_cfg_reset_sync.meta$_DFF_PN0_/RESET_B is driven by 'sg13g2_buf_4', not by a tie cell, so the configuration words clear asynchronously   (release 1.4)

The worst setup of the clear's reach at 150 MHz is at ``u_regfile.access_rdata[10]``, a register
read of a word; the worst hold is ``u_port_running_sync.meta``.

Frozen and goals
----------------

Each ECO configuration (``signoff/davos_ctr_eco2.toml`` at 137.5 MHz and
``signoff/davos_ctr_eco2_150.toml`` at 150 MHz, over ``signoff/davos_ctr_eco2.common.toml``)
includes the locked limits and keeps ``ports``, ``clock_tree``, ``placement``, ``base_layers``,
``pins``, ``pin_order`` and ``outline`` of release 1.4's final DEF.

.. list-table:: ECO figures at both grades, release record R8
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0 each
   * - ``nets_rerouted``
     - at most 8
     - 3 (the two rewired nets and one neighbour that the router moved)
   * - frozen kinds
     - 7 kept
     - 7 of 7 pass

Equivalence of the ECO's layout with the patched netlist passes, as do the RTL check on the patched
copy and the crossings check with the new entry. ``signoff validate`` accepts both configurations,
and ``signoff lock`` passes in every run of them: the testbench lock is kept, since the bench patch
goes on a copy. No spare cell was used, so no cell stands under ``except``.

Bench, sweep and timing
-----------------------

On the patched RTL the locked bench fails ``reset_sweep`` and ``concurrent``, which encode release
1.4's rule, as the bench patch on the locked RTL does::

    BENCH FAIL 13077.5 ns: phase round 0: SAMPLE_DROPS 180, expected 185 (162 samples taken after the fall, 23 stray)
    BENCH FAIL 332863.6 ns: SAMPLE_DROPS 1154 after the register port reset, 1158 samples sent from the second edge

With the patched bench, all twelve runs pass on the patched RTL and on both netlists at both grades,
``reset_sweep`` with 23 more sample rounds and 15 rounds that place a configuration read at E1 to E4
(zero-delay view: old words at E1 and E2, cleared at E3 and E4). Coverage and mutants of the ECO's
top read as release 1.4's: 97.25% of lines and 95.57% of branches, 26 of 30 mutants caught (86.7%)
and 20 of 20 control mutants. The four survivors are those of release record R4, which no port
sequence reaches (the late-message count's saturation, the frame tracker's late path, a lost reset
of engine 2's reset-synchronizer output and an inverted clock pin of one arbiter entry's gate).

The gate-level sweep (run record H1) is the sweep seen to fail on release 1.4 and to pass on the ECO:

.. list-table:: Sweep of the reg_rst_n fall, both grades
   :header-rows: 1

   * - Corner
     - Release 1.4: mixed snapshots
     - ECO 2: mixed snapshots
     - ECO 2: fall taken at the edge before it
   * - slow
     - -337 to +1,552 ps from the edge
     - none
     - 0 to +3,142 ps
   * - fast
     - -24 to +714 ps
     - none
     - 0 to +1,337 ps

.. list-table:: Before and after, top level, release record R8
   :header-rows: 1

   * - Figure
     - Release 1.4 (R7), 137.5 / 150 MHz
     - ECO 2 (R8), 137.5 / 150 MHz
   * - setup slack, slow corner
     - +0.942 / +0.336 ns
     - +0.942 / +0.336 ns
   * - hold slack, every corner
     - +0.083 ns
     - +0.083 ns
   * - flat timing, setup and fast hold
     - +0.942 / +0.336, +0.032 ns
     - +0.942 / +0.336, +0.032 ns
   * - peak power
     - 152.4 / 166.1 mW
     - 152.4 / 166.1 mW
   * - bench runs
     - 12 of 12
     - 12 of 12 (patched bench)
   * - mixed configuration reads in the sweep
     - at both corners
     - none

Not checked
-----------

- The sweep's limits are those of run record H1: no metastability or timing check in Icarus, no
  on-chip variation, bench models of the engines.
- F1 and F2 of run record H1 and W5 of the review are outside this ECO and stay open.
