Release record R11: release 1.8
===============================

Release 1.8 is a new layout of the top on release 1.7's engine, whose layout is the same. The register file's
completion flop has no reset any more, so the register port's read data and acknowledge agree at an ``rst_n``
fall (finding F2 of run record H1), and a new own check walks the read data's cone. Two top-flow changes came out
of the first layouts of that change: the tree's common delay line is trimmed once the engines are on their
trunks, and tree buffers whose nets read a slow slew are strengthened.

How the release run went
------------------------

- ``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone of 3b97658 with an empty build folder. It built the
  engine and signed it off at both grades (SIGNOFF PASS, the figures equal to R10's, the netlist the same), built
  the top and signed it off at both grades (SIGNOFF OPEN on the density windows alone). The first own check on
  the top, the clock-path slew, then failed at 0.504 ns (below), and the run was stopped there; the own checks
  that ran before the stop belong to that superseded layout and are not counted here. The kit's extra DRC
  rules, run beside it on that layout (``signoff run signoff/davos_ctr_extra.toml --only drc``, 4,997 s),
  flagged the same six window rules and nothing else, with 862 rules run. A ``--release`` run of that layout was
  stopped with it.
- bb68e3b changes only the top's flow (``post_cts.tcl``, ``config.mk``). ``make signoff SIGNOFF_FROM=top
  SIGNOFF_RECORD=1`` then ran in a fresh clone of bb68e3b, on the engine build and sign-off of the first run
  copied into its empty build folder. It rebuilt the top (the same netlist as the development build) and signed
  it off at both grades. Beside it the kit's extra rules ran again on this layout (5,352 s), and flagged the same
  six window rules and nothing else. The own checks ran as make signoff's targets, in lanes side by side rather than one
  after another, to save time: the read-data cone, the ``RUNBIST`` result check, four-state, the scan flush,
  the census, the strict antenna check and the density check while the sign-off runs went, and the rest after
  them.
- ``runs/signoff_excerpts.txt`` holds the report lines of the second run, its own-check lanes (their logs joined
  to make signoff's) and the extra rules' run. Its make signoff steps end at the clock tree, where the run was
  stopped for the lanes; the two top sign-off steps count as failed because their verdict is OPEN.
- CI (``.ci/run`` on a fresh clone with an empty HOME) passed 25 of 25 at 3b97658 (1,586 s) and at bb68e3b
  (1,684 s).

Results
-------

::

    SIGNOFF PASS ctr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ctr_engine-150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN davos_ctr (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN davos_ctr-150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The engine's lines are from the first run; its layout and figures equal R10's. The top's lines are from the second
run. The top's drc fails on the six window rules alone (AFil.g2 and M1Fil.h to M4Fil.h in 18 windows, M5Fil.h in
13), tried again with signoff 1.6d, whose installation has not changed since R10. The top's mutants, coverage
and bench equal R10's: 86.7% of mutants caught (100% of control), the same four survivors, 97.54% of lines and
95.86% of branches.

The top's figures, 137.5 / 150 MHz: setup +0.915 / +0.309 ns, hold +0.044 ns, peak power 156.0 / 170.1 mW
(goal 173.0), static drop 0.710 / 0.774% at ``rebuffer5291`` (3203.5, 358.6), near engine 3's west edge, and
1.01 / 1.10% for both levels at 1.25 times the peak power (engine 0.097 / 0.106%), limit 2%.

Own checks on the second layout, all passed: clock-path slew 0.371 ns at ``u_engine3_clock_trunk8752/A``
(limit 0.4 ns; it is over the 0.36 ns target), flat timing +0.878 / +0.272 ns with fast hold +0.041 ns, the
engines' clock pins 0.072 ns apart at the slow corner and -0.029 to +0.043 ns from the top's mean (0.101 ns and
-0.015 to +0.086 ns fast), the configuration reset's first stage 3.36 to 4.01 ns (slow) and 1.45 to 1.72 ns
(fast) with its clear's reach at setup +1.001 ns and hold +0.312 ns (150 MHz setup +0.395 ns), the ``rst_n``
release skew +10.47 / +12.88 ns (150 MHz +9.25 / +11.67 ns) and its test, the reset bypass on 5,732 pins at
+30.94 ns and its test, the read-data cone (65 start points, none with an asynchronous pin, on the synthesized and
the routed netlist) and its test, the ``RUNBIST`` result check on the RTL and both routed netlists (13 whole
results, 7 cleared, no false pass; the last-element ends as in R10) and its test, four-state, the scan flush of 20
chains, the density over the outline (Activ at least 33.54%, Metal3 at least 31.75%), the strict antenna check
(0 markers), the census (15,439 cells at synthesis, 27,442 placed without fillers, 696 spares, 2.54%, reach 95.1
um), and the gate-level sweep of the ``reg_rst_n`` fall (1,827 s), which mixes no snapshot in 358 steps at each
corner and grade and takes the fall at the edge before it up to 4,056 ps (slow) and 1,729 ps (fast), inside the
interface's 1.0 to 4.6 ns.

Faults and changes
------------------

Read data against the acknowledge at an ``rst_n`` fall (finding F2 of run record H1)
  ``u_reg_port.held_rdata``, which has no reset, and ``u_reg_port.done_level``, which ``rst_n`` clears, both load
  from ``u_regfile.access_done`` at one ``clk`` edge. ``rst_n`` also cleared ``access_done`` at once, and its clear
  reached the two from one buffer, with 0.08 ns between them at the fast corner: a fall at that edge could leave
  the acknowledge set while the read data kept the previous read. ``access_done`` now has no reset, so it changes
  only at ``clk`` edges and both registers see the same value. ``rst_n`` clears ``access_valid``, so the
  completion is 0 from the second edge of the reset on, and ``done_level`` stays 0 until the reset ends.
  ``make davos_ctr-read-cone`` (``scripts/read_data_cone.tcl``, in OpenSTA) walks the functional ``D`` input of
  the 32 read-data flops back to their 65 start points on the synthesized and the routed top and fails on an
  input port or on a start point whose ``RESET_B`` or ``SET_B`` is not driven by a tie-high cell. On release
  1.7's netlists it fails on ``u_regfile.access_done``, whose ``RESET_B`` came from the reset tree;
  ``make davos_ctr-read-cone-test`` runs it on ``tests/cases/read_data_cone``, a tied case that passes and a case
  whose completion flop ``rst_n`` clears, which fails.

The clock tree's common line
  The first layout of the F2 change put the top's mean register arrival at 6.6 ns (slow, on the flow's placement estimate), against 4.93 ns in
  release 1.7: the tree builder, which balances the engines' pins by the insertion of their views, ran all 4,696
  top sinks through 33 common buffers, 13 of them on short nets, a pure delay. ``make davos_ctr-cfg-reset-reach``
  failed on it (the first stage's window 5.20 to 6.01 ns after an edge, bound 4.6 ns), and 150 MHz setup was
  +0.026 ns at ``u_lane_dispatch.lane_ready[0]``, whose input budget counts from a register whose clock the 5%
  derates move by 0.67 ns with no common-path credit. ``post_cts.tcl`` now bypasses short-net buffers of that
  line, once the engines are on their trunks, until the top's mean lies ``TOP_CHAIN_MARGIN`` (0.5 ns) above the
  latest engine pin plus its insertion. It bypassed all 13, and the mean came to 4.97 ns.

Clock-path slew at the tree's root
  On the layout with the line trimmed, ``make davos_ctr-clock-slew`` failed at the slow corner in every mode:
  0.504 ns at ``wire8716/A`` (limit 0.4 ns), whose net, 250 fF from an sg13g2_buf_4 that the long-wire repair
  had put at the tree's root, read 0.333 ns on placement estimates. The layout before the trim had the same
  net. ``post_cts.tcl`` now strengthens a tree buffer whose loads read over ``TOP_CLOCK_NET_SLEW`` (0.3 ns) on
  placement estimates at the slow corner, and that buffer alone became an sg13g2_buf_8 (0.330 to 0.242 ns on the
  estimate).

Before and after
----------------

.. list-table:: Release 1.7 (R10) against release 1.8 (R11), top, 137.5 / 150 MHz
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - setup, hold
     - +0.968 / +0.362 ns, +0.054 ns
     - +0.915 / +0.309 ns, +0.044 ns
   * - flat setup, fast hold
     - +0.878 / +0.272 ns, +0.051 ns
     - +0.878 / +0.272 ns, +0.041 ns
   * - power
     - 157.2 / 171.3 mW
     - 156.0 / 170.1 mW (goal 173.0)
   * - drop; both levels at 1.25 times the peak power
     - 0.498 / 0.543%; 0.74 / 0.81%
     - 0.710 / 0.774%; 1.01 / 1.10%
   * - top's mean register arrival, slow, on the flow's placement estimate
     - 4.93 ns
     - 4.97 ns (6.6 ns before the trim)
   * - clock-path slew, slow
     - 0.314 ns
     - 0.371 ns
   * - configuration reset's first stage, slow; fast
     - 3.59 to 4.21 ns; 1.48 to 1.72 ns
     - 3.36 to 4.01 ns; 1.45 to 1.72 ns
   * - cells at synthesis; placed
     - 15,405; 27,818
     - 15,439; 27,442
   * - spares' reach
     - 93.7 um
     - 95.1 um

Not checked
-----------

- The read-data cone check is structural: it shows that no start point of the read data changes between clk
  edges, and no run simulates an ``rst_n`` fall at that edge with the flops' timing windows.
- The first run's own checks on the superseded layout were stopped, so only the second layout's are counted.
- The ``--release`` run was not repeated on the second layout, which differs from the
  first by one buffer's size and what the flow built after it. The first layout's was stopped
  with its run, so no ``--release`` run stands for release 1.8; R10's failed on the density rows alone.
- The clock-path slew at engine 3's trunk, 0.371 ns, misses the 0.36 ns target, which R10 met (0.314 ns) with a
  trunk of the same 1,850 um span from an sg13g2_buf_16; its routing was not examined.
- The worst static drop moved to a repair buffer near engine 3's west edge and rose from 0.498 to 0.710%, inside
  the 1.3% limit; the grid there was not examined.
