Release record R10: release 1.7
===============================

Release 1.7 is a new layout of the top on release 1.6's engine, whose layout the run rebuilds unchanged. The
TAP now reads the BIST fail flags from a copy that only a completed run changes (finding F1 of run record H1).
The engine bench gains a case set that catches the pilot-estimate survivor and a target that runs it at three
and four contexts (finding G7), and the top gains an own check of the ``RUNBIST`` result across ``rst_n`` and of
the ends of a run at its last March element (finding B1).

How the release run went
------------------------

``make signoff SIGNOFF_RECORD=1`` ran once, uninterrupted, in a fresh clone of 3aab090 with an empty build
folder, from the engine's synthesis to the gate-level sweep (155 minutes; 27 steps passed, and the two top sign-off steps count as failed because their verdict is OPEN). Beside it, on the same build, ran the
kit's extra DRC rules on the top (``signoff run signoff/davos_ctr_extra.toml --only drc``, 4,085 s) and the top's
``--release`` at 137.5 MHz. Before it, the density windows were tried again with signoff 1.6d on release 1.6's
layout, with the same result (4,829 s).

Results
-------

::

    SIGNOFF PASS ctr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ctr_engine-150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN davos_ctr (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN davos_ctr-150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The engine's figures equal R9's, since its layout is the same. The top's drc fails on the six window rules
alone (AFil.g2 and M1Fil.h to M4Fil.h in 18 windows, M5Fil.h in 13), and the extra rules, 862 rules in all
against 590, add no marker. The top's ``--release`` at 137.5 MHz failed on those six rules alone, with the other
30 checks passed, the record check included::

    SIGNOFF FAIL davos_ctr (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

A release run leaves out the extra rules on a design of over 10,000 cells, so they ran on their own.

Every own check passed: clock-path slew (engine 0.215 ns, top 0.314 ns at ``u_engine3_clock_trunk8530``, limit
0.4 ns), flat timing (setup +0.878 and +0.272 ns, fast hold +0.051 ns), the engines' clock pins (0.019 ns apart
at the slow corner, -0.022 to -0.002 ns from the top's mean; 0.058 ns and +0.061 to +0.118 ns at the fast
corner), the scan flush of 20 chains, four-state, density over the outline (Activ at least 33.54%, Metal2 at
least 31.76%), the strict antenna check (0 markers), the configuration reset's reach at both grades, the reset
skew at both grades and its test, the reset bypass and its test, the ``RUNBIST`` result check on the RTL and
both routed netlists and its test, and the gate-level sweep. The sweep mixes no snapshot in 358 steps at each
corner and grade, and takes the fall at the edge before it up to 4,296 ps (slow) and 1,746 ps (fast).
``make handoff`` wrote 29 files with the manifest at 922d909, the commit that records the figures. CI
(``.ci/run`` on a fresh clone of 3aab090 with an empty HOME) passed 23 of 23 in 1,542 s, and again at 3a5b384 (1,463 s), whose changes since are records, documents and the pending rows' wording.
``runs/signoff_excerpts.txt`` holds the report lines of these runs.

Faults and changes
------------------

The RUNBIST result across rst_n
  The result's fail bits were ``tap_done`` AND the fail flags of ``BIST_STATUS``, which ``rst_n`` clears at once,
  while ``tap_done`` comes through a synchronizer in ``tck`` that only ``trst_n`` clears. ``ctr_mbist`` now keeps
  one fail bit for each engine, loaded as done rises and cleared by no reset, and the TAP reads that copy with
  its synchronized done. ``make davos_ctr-bist-result`` runs the top bench's ``bist_reset`` run on a copy of the
  bench that forces engine 2's ``bist_fail`` inside a March element (the bench's own runs may not reach inside
  the design). It sweeps the ``rst_n`` fall from 3 to 155 ns before Capture-DR in 20 steps:

  .. list-table::
     :header-rows: 1

     * - Capture at the tck edge after the fall
       - 1st (6 offsets)
       - 2nd (7)
       - 3rd (6)
       - 4th (1)
     * - old result path
       - 00001, a pass
       - 00001, a pass
       - 00000
       - 00000
     * - new result path
       - 01001
       - 01001
       - 00000
       - 00000

  The interface's ``rst_n`` row now gives the rule: a capture three ``tck`` periods or more after the fall reads
  0, and an earlier one reads 0 or the whole result. ``make davos_ctr-bist-result-test`` runs a copy with the old
  result path and must fail, which it does at 13 offsets.

Ends of a run at the last March element
  The same check then ends four failing runs as engine 2's ``bist_en`` falls at the last element's end: by an
  exit from Run-Test/Idle, a ``reg_rst_n`` pulse and a ``trst_n`` pulse each leave ``BIST_STATUS`` 0x00010500
  and (where the TAP was not reset) the result 01001, and an exit 100 cycles into the last element leaves
  0x00000500 and 00000. A scratch copy of ``ctr_mbist`` that reads the stop in its release step failed two of
  them. A copy that reads it in the disable step passed, since no exit reaches the controller within the four
  cycles of that step once ``bist_en`` has fallen.

The pilot-estimate survivor
  A stuck ``sum_i`` bit 4 moves ``turned_im`` by 16 LSB, which had changed no rounded rotation in the engine's
  cases. ``tests/gen_rounding_cases.py`` writes ``pilot_rounding``, whose first pilot blocks sum to within 16 LSB
  of a rounding step (two QPSK blocks beside 45 degrees, two 8PSK blocks beside 22.5 degrees), and the ``faint``
  run goes on with it (27,457 to 47,663 cycles). With the mutation the run fails with 1,911 errors; the engine's
  mutants rose from 27 to 28 of 30.

Reads in flight at three and four contexts
  ``make ctr_engine-contexts`` runs every engine run at ``CONTEXTS`` = 2, 3 and 4 on copies of the RTL, with
  probes that count the cycles with a prefetch read in flight, check each read word against its write-back and
  each swap against the state that its context saved. ``switch`` has 651 such cycles at three contexts and 868 at
  four, with 93 of 97 and 124 of 128 carrier swaps restored by prefetch. The read-in-flight term of the shadow
  gate is never the only one open, since the prefetch phase opens it too, so a copy without the term passes. A
  copy that flips bit 0 of every prefetched word fails 11 of 12 runs. At two contexts with ``+reads_required``
  the ``switch`` run must fail on its zero count, which the target checks.

Before and after
----------------

.. list-table:: Release 1.6 (R9) against release 1.7 (R10), top, 137.5 / 150 MHz
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - setup, hold
     - +0.805 / +0.199 ns, +0.053 ns
     - +0.968 / +0.362 ns, +0.054 ns
   * - flat setup, fast hold
     - +0.805 / +0.199 ns, +0.058 ns
     - +0.878 / +0.272 ns, +0.051 ns
   * - power
     - 157.6 / 171.8 mW
     - 157.2 / 171.3 mW (goal 173.0)
   * - drop; both levels at 1.25 times the peak power
     - 0.554 / 0.604%; 0.81 / 0.89%
     - 0.498 / 0.543%; 0.74 / 0.81%
   * - clock-path slew, slow
     - 0.259 ns
     - 0.314 ns
   * - configuration reset's first stage, slow; fast
     - 3.67 to 4.30 ns; 1.52 to 1.77 ns
     - 3.59 to 4.21 ns; 1.48 to 1.72 ns
   * - cells at synthesis; placed
     - 15,421; 27,546
     - 15,405; 27,818
   * - spares' reach
     - 95.5 um
     - 93.7 um
   * - mutants, engine (all, control)
     - 90%, 85%
     - 93.3%, 85%

Not checked
-----------

- F2 (read data against the acknowledge at an ``rst_n`` fall) is not settled.
- The ``RUNBIST`` result check and the contexts target run in Poppy and Verilator on the RTL and, for the first,
  on the routed netlists without delays; no SDF run sweeps the ``rst_n`` fall against the capture.
- A mutation of the BIST controller's disable step is not visible at the ports, as above.
- The pilot cases' generator has a ``--check`` mode that was not seen to fail on a changed file.
