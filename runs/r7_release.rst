Release record R7: release 1.4
==============================

Release 1.4 adds a 150 MHz speed grade. One layout of each level is built for a 6.6667 ns core
clock and signed off at 137.5 MHz and at 150 MHz (specification, Speed grades). The release commit
is 76e2b5e. It was cloned into an empty folder with an empty build folder, and ``make signoff``
ran once (``SIGNOFF_JOBS`` 6, the two grades of each level side by side). ``signoff run
--release`` then ran on both levels at both grades in the same clone, each with its own ``--out``,
and ``make handoff`` on its build. Two earlier clean runs of f6fa78f did not finish (run record
G3): one was stopped by the kernel for memory, the other when CI failed the four-state check's
own test.

What changed since release 1.3.1
--------------------------------

- Constraints: the core clock's period is one variable, ``CORE_PERIOD`` (7.2727 ns unless set).
  Each grade has its own sign-off configuration over a shared part, and the 150 MHz grade's design
  description, written by ``scripts/grade_design.py``, runs the bench at 6.6667 ns.
- RTL (commit c05ed50, new freeze): each symbol lane has a skid register behind its output
  register, and the frame dispatch counts registered transfers (run record G1, review findings V1
  to V3). ``make frame-dispatch-proof`` proves the frame dispatch's ports and counts equal to
  release 1.3.1's by k-induction, and shows a copy with the clear left unregistered failing.
- Flow: both levels are built for 6.6667 ns; a trunk span longer than 600 um, over an engine, gets
  an ``sg13g2_buf_16`` as its driver (engine 1's 1,390 um span over engine 0 and engine 3's
  1,850 um span over engine 2); each top scan chain's input gets a buffer at its port (run record
  G2).
- ``make signoff`` signs off each level at both grades and runs flat timing and the reset reach at
  both; the hand-off writes each mode's plain SDC for each grade; CI runs the bench of both levels
  at 6.6667 ns and the frame dispatch proof.

Clean-checkout make signoff, commit 76e2b5e
-------------------------------------------

``make signoff`` took 1 h 40 min 57 s and ended with 18 steps passed and 2 failed. The two
failures are the top's sign-off runs, OPEN on the density windows alone at both grades, which the
script accepts only as PASS::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ctr_engine-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN davos_ctr-150 (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

The drc check fails on the six window rules of release 1.3.1 and nothing else (AFil.g2 and M1Fil.h
to M4Fil.h in 18 windows, M5Fil.h in 13). Over their part inside the L, the deck's report gives at
least 33.55% Activ and 39.26% metal (Metal3). Every goal passed, the 150 MHz grade's among them::

    goal period_ns pass 6.6667 (at most 6.6667)
    goal bench_symbol_rate_msps pass 274.49 (at least 266.2)
    goal power_mw pass 166.09 (at most 173)

The top's flow trimmed the engines' pins at the route stage on its own extraction::

    clock_balance.tcl: extracted, slow, against the targets: top mean 3.854 ns, insertion 2.264 ns, pins and offsets u_engine0 1.541 (-0.050), u_engine1 1.576 (-0.014), u_engine2 1.618 (+0.027), u_engine3 1.577 (-0.014), spread 0.077 ns
    clock_balance.tcl: extracted, fast, against the targets: top mean 1.621 ns, insertion 0.975 ns, pins and offsets u_engine0 0.637 (-0.008), u_engine1 0.684 (+0.038), u_engine2 0.691 (+0.045), u_engine3 0.705 (+0.059), spread 0.067 ns

and ``make davos_ctr-clock`` passed on sign-off's parasitics (slow: pins 0.077 ns apart, engines
-0.050 to +0.025 ns from the top's mean; fast: 0.068 ns, -0.009 to +0.058 ns). The other own checks
passed: clock-path slew at both levels, the engine's floorplan (52.42%), flat timing at both
grades, the scan flush of all 20 chains, four-state, density over the outline (least Activ 33.55%,
least metal 31.59%, Metal2), the strict antenna deck (0 markers) and the reset reach at both
grades (either value only for a fall -0.513 to +0.490 ns around an edge at the slow corner).

Release runs
------------

``--release`` passed on the engine at both grades, whose database is the one signed off above::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults        (18 min 40 s)
    SIGNOFF PASS ctr_engine-150: 30 passed; not applicable: frozen, rebuilt, levels, faults    (17 min 46 s)

and failed on the top at both grades on the six window rules alone, as in release 1.3.1::

    FAIL  drc          3 of 9 items passed, 3408 s
    SIGNOFF FAIL davos_ctr (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults       (57 min 5 s)
    FAIL  drc          3 of 9 items passed, 3491 s
    SIGNOFF FAIL davos_ctr-150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults   (58 min 27 s)

The two top runs ran side by side, with the two engine runs beside them for their first 20 minutes.

Before and after
----------------

R6 is release 1.3.1 at 137.5 MHz (release record R6). The other columns are this run's single
layout at each grade. Slacks are sign-off's, in every mode; clock figures are the flat check's
midpoints in ns.

.. list-table:: ctr_engine
   :header-rows: 1

   * - Figure
     - R6, 137.5 MHz
     - R7, 137.5 MHz
     - R7, 150 MHz
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
   * - setup slack, slow (ns)
     - +0.856
     - +1.084
     - +0.478
   * - worst setup path
     - carrier loop
     - ``u_loop.v[0]`` to ``u_loop.twice`` (timing loop)
     - the same
   * - hold slack, fast (ns)
     - +0.036 (``read_addr[1]`` to SRAM ``B_ADDR[1]``)
     - +0.0085 (``read_addr[0]`` to SRAM ``B_ADDR[0]``)
     - +0.0085
   * - clock-path slew, worst tree pin (ns)
     - 0.249
     - 0.269
     - 0.269
   * - power at the peak workload, typical (mW, goal 37.3)
     - 31.51
     - 31.75
     - 34.64
   * - static drop, VDD / VSS (%, limit 0.3)
     - 0.096
     - 0.102 / 0.098
     - 0.111 / 0.107
   * - symbol rate (Msym/s)
     - 62.85
     - 62.85
     - 68.56
   * - placed cells (census, with decap and spares)
     - 33,004
     - 33,054
     - (same layout)
   * - utilization, specification's count
     - 52.42%
     - 52.42%
     - (same layout)

.. list-table:: davos_ctr
   :header-rows: 1

   * - Figure
     - R6, 137.5 MHz
     - R7, 137.5 MHz
     - R7, 150 MHz
   * - sign-off verdict
     - OPEN (drc: the six windows)
     - OPEN (drc: the six windows)
     - OPEN (drc: the six windows)
   * - setup slack, slow (ns)
     - +0.072
     - +0.942
     - +0.336
   * - worst setup path
     - ``sym0_ready`` to the frame dispatch's counts
     - ``frm_valid`` to ``u_frame_dispatch.eng_frm_tag[36]``
     - the same
   * - hold slack, fast (ns)
     - +0.049 (``smp2_i[1]`` to a lane entry)
     - +0.083 (``sym1_ready`` to ``u_frame_dispatch.taken_q[1]``)
     - +0.083
   * - flat timing, func, slow setup / fast hold (ns)
     - +0.072 / +0.042
     - +0.942 / +0.032
     - +0.336 / +0.032
   * - clock-path slew, worst tree pin, slow (ns, target 0.36)
     - 0.398
     - 0.268 (``u_engine3_clock_trunk8256/A``)
     - 0.268
   * - top's mean register arrival, slow / fast
     - 3.939 / 1.664
     - 3.854 / 1.621
     - (same layout)
   * - engine pins 0 to 3, slow
     - 1.472, 1.480, 1.519, 1.528
     - 1.542, 1.577, 1.619, 1.578
     - (same layout)
   * - engine pins 0 to 3, fast
     - 0.611, 0.605, 0.647, 0.674
     - 0.639, 0.685, 0.692, 0.706
     - (same layout)
   * - pins' spread, slow / fast (target 0.2)
     - 0.056 / 0.069
     - 0.077 / 0.068
     - (same layout)
   * - engines against the top's mean, slow / fast (target 0.25)
     - -0.035 to +0.022 / -0.020 to +0.049
     - -0.050 to +0.025 / -0.009 to +0.058
     - (same layout)
   * - power at the peak workload, typical (mW, goal 173.0)
     - 150.8
     - 152.4
     - 166.1
   * - static drop, VDD / VSS (%, limit 1.3)
     - 0.47 / 0.504
     - 0.540 / 0.512
     - 0.589 / 0.559
   * - symbol rate (Msym/s), idle cycles a switch
     - 251.62, 12
     - 251.62, 12
     - 274.49, 12
   * - placed cells, sign-off count / census
     - 22,977 / 25,100
     - 24,154 / 26,331
     - (same layout)
   * - cell area (um2)
     - 473,816
     - 489,008
     - (same layout)
   * - delay buffers at the engines' pins / trunk buffers
     - 9 / 25
     - 15 / 25 (2 of them ``sg13g2_buf_16``)
     - (same layout)

What moved, and why:

- The top's setup margin at 137.5 MHz rose from +0.072 to +0.942 ns: the skid registers took
  ``symN_ready`` off the counting and credit paths, and the build for 6.6667 ns sized the sample
  and frame-start ports' drivers for that period. The worst path is now the frame-start port's
  count selection (``frm_valid`` into a tag), as review finding V2 expected.
- The top's clock-path slew fell from 0.398 to 0.268 ns at the same place, the far end of engine
  3's span over engine 2, now driven by an ``sg13g2_buf_16``. The top's own tree was left as it
  was (run record D12).
- The engine's hold margin fell from +0.036 to +0.0085 ns on the same class of path, a burst
  buffer address flop into its SRAM's read address at the fast corner, where the flow's 0.1 ns of
  hold margin on estimates shrinks once extracted (run record G2). Flat timing's hold fell from
  +0.042 to +0.032 ns with it. Both pass; the margin is listed in the README.
- Power rose by 1.6 mW at 137.5 MHz: the top's own logic by 0.6 mW (more and larger cells from the
  repair for 6.6667 ns, the skid registers) and each engine by 0.24 mW. At 150 MHz it is 166.1 mW,
  within release 1.3's goal of 173.0 mW, and the drop within its limits.
- The top has 1,177 more placed cells (sign-off count), mostly repair buffers and hold cells of
  the build for 6.6667 ns, the skid registers and the four scan input buffers. All levels hold
  26,331 + 4 x 33,054 = 158,547 placed cells (R6: 157,116), against the estimate of about 85,000.

Recorded figures
----------------

``runs/signoff.csv`` holds both levels at both grades (rows ``ctr_engine``, ``ctr_engine-150``,
``davos_ctr``, ``davos_ctr-150``), written by ``--record`` runs on the G2 build, whose databases are
identical to this run's; the record check passed in all four runs.

Hand-off
--------

``make handoff`` on the clean clone's build took 33 s and wrote 29 files of both levels, the six
new ones each level's plain SDC views at 150 MHz (``LEVEL_{func,shift,bist}_150.sdc``), with
``MANIFEST.txt`` naming commit 76e2b5e and all four sign-off runs::

    HANDOFF: MANIFEST.txt lists 29 files of ctr_engine, davos_ctr at 76e2b5e

The pictures in ``doc/images`` come from the same build.

CI
--

``.ci/run`` on a fresh clone of commit 76e2b5e with an empty HOME ended with 20 passed, 0 failed
(995 s).

Extra rules
-----------

The kit's extra DRC rules on the top's GDS (``signoff/davos_ctr_extra.toml``, ``--only drc``, own
``--out``), started after the release runs in the same clone, ran 51 min 30 s and found the same six
window rules and no other marker::

    OPEN  drc          3 of 9 items passed, 3088 s

Configuration and limits
------------------------

Each grade has its own sign-off configurations, ``signoff/ctr_engine.toml`` and
``signoff/davos_ctr.toml`` at 137.5 MHz and ``signoff/ctr_engine_150.toml`` and
``signoff/davos_ctr_150.toml`` at 150 MHz, and each sets ``CORE_PERIOD`` for its grade. The 150 MHz
configurations name the design descriptions that ``make grade-150-designs`` writes under
``build/designs``, which ``make signoff`` runs first. At either grade the top is signed off after
the engine of the same grade. ``make signoff`` runs two sign-off runs side by side and needs about
30 GB. The report excerpts of all four sign-off runs and of the own checks are in
``runs/signoff_excerpts.txt``. The commits after 76e2b5e change records, documents, the pending
rows' figures and the hand-off manifest's layout.

With the skid registers, ``symN_ready`` reaches only the enables of its lane's two entries. The
port protocol is unchanged, and the locked testbench passes unchanged. The RTL of release 1.4 is
frozen at c05ed50, whose commit names run record G1 (0.534 ns of setup missed at 6.6667 ns from
``sym0_ready``). A later RTL change must name, in its commit, the report, review or failing test
that calls for it.

Flat timing covers the func and bist modes, with setup +0.942 ns at 137.5 MHz and +0.336 ns at
150 MHz at the slow corner and hold +0.032 ns at the fast corner. The reset reach is timed in the
top's layout by ``make davos_ctr-reset-reach`` and ``make davos_ctr-reset-reach-150``, each after
the top's sign-off run of its grade. The drop of both levels at 1.25 times the peak power is
(0.102% + 0.540%) x 1.25 = 0.80% at 137.5 MHz and (0.111% + 0.589%) x 1.25 = 0.88% at 150 MHz,
against 2%. The kit's extra DRC rules are part of every whole run of the engine, and are clean
there. On the top they ran once on the released GDS, as above.

The engine keeps release 1.2's outline. ``CONTEXTS`` is 2, the setting nearest the estimate of
about 85,000 placed cells, and the design is over it with 118,487 cells at synthesis
(4 x 25,757 + 15,459) and 158,547 placed, decap and spares included. Function was neither padded
nor cut to meet the estimate.

Three engine mutants survive in each draw (90% of all and 85% of control mutants caught). An SRAM
read gate's enable stuck at 1 costs power and changes no output, and a pilot angle moved by 16 LSB
changes no rounded rotation in the engine's case sets. The prefetch address (finding G7 of the
Davos-CTR design review) and three lost resets (the BIST's pending start, the burst reader's index
and the phase detector's first valid flop) are reloaded before any output reads them. A power-only
mutant of a gate enable, an enable stuck at 1, changes no output, so no bench can catch it.

In the RTL an x on a handshake input (``smpN_valid``, ``frm_valid``, ``symN_ready``, ``reg_req``)
or on ``tms`` reaches no control output, because the units test these inputs in if statements.
The four-state check's own test therefore forces an x onto ``frm_ready``'s flop (run record G3).
The netlist runs carry x pessimistically.

The 20 CI steps cover function, coverage and mutants of both levels, the bench of both levels at
150 MHz, the frame dispatch proof, the partition's flow through global placement with its
floorplan check, equivalence of that netlist to the RTL, early sign-off of both levels, the
four-state reset check, the scan flush of the partition's netlist and the own checks' tests on
bad inputs.
