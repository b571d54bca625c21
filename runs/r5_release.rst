Release record R5: release 1.3
==============================

Release 1.3 rebuilds both levels from the gated RTL (specification, Clock gating and power) on
their designed floorplans, the top from its own flow now that ``rtl/`` holds ECO 1's change. Each
attempt cloned the release commit into an empty folder with an empty build folder and ran
``make signoff`` once (``SIGNOFF_JOBS=7``). A second clean clone of the same commit built both
levels, ran a whole run of the engine, whose report the top reads, then ``signoff run --release``
on both levels and the kit's extra DRC rules on the top (``signoff/davos_ctr_extra.toml``,
``--only drc``), each with its own ``--out``. ``make handoff`` then ran on the first clone's
build.

What changed since release 1.2
------------------------------

- ``rtl/`` holds ECO 1's change (commit eb9444f) and the engine's clock gates (f616a7e, 384e583,
  with the fixes b06b10c and f9efdab of run records D3 and D4). The RTL is frozen at f9efdab.
- ECO 1's patch, stage and configuration are retired. ``make signoff`` builds the top from its
  own flow and signs off ``signoff/davos_ctr.toml``, whose design file holds the ECO's twelve
  runs.
- The engine's repair keeps a slew margin of 20% (D5), and the top repairs the electrical rules
  once more after timing repair at global route (D6).
- Both configurations have ``power_mw`` goals (37.3 and 173.0 mW) and goals that hold the bench's
  symbol rate within 1% of release 1.2's.
- Case set ``reconfigure`` gives context 1 a pilot block on which run ``registers`` catches a
  mutant of engine 1's pilot estimate (D6).

First attempt, commit 303afda
-----------------------------

``make signoff`` gave SIGNOFF PASS for the engine and SIGNOFF OPEN for the top on the density
windows alone, and every own check passed but one::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
    target: u_engine0 registers within 0.25 ns of the top's mean: +0.666 ns FAIL

``make davos_ctr-clock`` measures every ``clk`` register flat. The gated branches made the
engine's insertion from its clock pin 2.43 ns at the slow corner (4.540 ns at the registers, 2.108
ns at the pins), where the top's trunk still padded each pin for release 1.2's 2.08 ns. The
engines' registers came 0.52 to 0.67 ns after the top's mean at the slow corner and 0.23 to
0.30 ns at the fast one, against 0.25 ns. ``TOP_ENGINE_INSERTION`` is now 2.43 ns (commit
2a3caf7). The other own checks passed: scan flush of every chain (and the altered copy failed as
it must), four-state, density, flat timing (func slow setup +0.089 ns, fast hold +0.042 ns) and
clock-path slew (0.349 ns at ``u_engine3_clock_trunk8083/A``).

In the second clone, ``--release`` passed on the engine in 20 min 23 s and failed on the top on the
six window rules alone in 58 min 48 s. The extra rules on the top's GDS ran 51 min 26 s and found
the same six window rules and no other marker::

    OPEN  drc          3 of 9 items passed, 3083 s
    SIGNOFF PARTIAL davos_ctr-extra (not signed off): 0 passed; open: drc; ...

The two clones' final databases and DEFs were identical, and their GDS files differed only in the
dates of the library and structure records.

Second attempt, commit 2a3caf7
------------------------------

``make signoff`` took 1 h 53 min 55 s and ended with 14 steps passed and 2 failed: the top's sign-off,
which is OPEN on the density windows alone and which the script accepts only as PASS, and the
clock targets::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
    target: engine clock pins within 0.2 ns of each other: 0.239 ns FAIL
    target: u_engine0 registers within 0.25 ns of the top's mean: +0.349 ns FAIL

At the slow corner the engines' registers now sit +0.109 to +0.349 ns after the top's mean, and
their pins 0.239 ns apart. At the fast corner both targets hold (0.110 ns, +0.040 to +0.150 ns).
The trunk pads each pin until its arrival, estimated on placement parasitics, reaches the top's
mean less ``TOP_ENGINE_INSERTION``. The estimate put the four pins within 0.09 ns of the target
(1.811 ns), while extraction put them at 1.618 to 1.858 ns, and engine 1's trunk, which took no
padding, differs most. A value of 2.71 ns, built separately (run D7 in the runs table), moved the registers to -0.044 to
+0.293 ns and the pins 0.340 ns apart. A third value would not remove the per-engine error of
the estimate, so the miss is listed in ``signoff/pending`` with these figures. Padding the pins
on the routed database against extracted arrivals is the fix still to be made. Every setup and
hold check passes, in sign-off and flat (func slow setup +0.084 ns, fast hold +0.042 ns).

The other own checks passed: the engine's clock-path slew (0.249 ns) and floorplan (52.42% by the
specification's count), the top's clock-path slew (0.327 ns at the slow corner, every new gate
included), flat timing, the scan flush of every chain, four-state, density over the outline
(least Activ 33.02%, least metal 32.40%, Metal2), the strict antenna deck (0 markers) and the reset
reach (either value only for a fall -0.58 to +0.34 ns around an edge at the slow corner, inside
the interface's 1.5 ns).

In the second clone, ``--release`` passed on the engine (22 min 36 s) and failed on the top on the six
window rules alone (68 min 27 s). The engine's release leaves the extra rules out ("this is a release
of over 10,000 cells"), and its whole runs include them (``drc/extra0`` to ``extra5``, no marker).
The extra rules on the top ran 63 min 13 s and found the six window rules and no other marker::

    OPEN  drc          3 of 9 items passed, 3790 s

Over the windows that the deck flags, its report gives the part inside at least 33.02% Activ and
40.61% metal (Metal2), and 49.3% to 53.8% and 57.0% to 57.4% in the windows whose part is the
west arm's 3.36 um margin. The two clones' databases and DEFs were identical.

Before and after
----------------

Release 1.2's figures are R4's (the top then was ECO 1 on release 1.1's layout), release 1.3's
the second attempt's. Power is at the peak workload, typical corner, workload activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - ctr_engine R4
     - ctr_engine R5
     - davos_ctr R4
     - davos_ctr R5
   * - power, total (mW)
     - 41.5
     - 31.5
     - 192.2
     - 151.0
   * - clock (mW)
     - 6.57
     - 5.15
     - 8.65
     - 7.64
   * - sequential (mW)
     - 20.32
     - 13.25
     - 13.67
     - 13.66
   * - combinational (mW)
     - 8.96
     - 7.51
     - 3.89
     - 3.65
   * - macro (mW)
     - 5.64
     - 5.60
     - 165.99
     - 126.06
   * - internal (mW)
     - 29.67
     - 22.26
     - 19.29
     - 18.30
   * - switching (mW)
     - 11.82
     - 9.24
     - 6.92
     - 6.64
   * - leakage (uW)
     - 7.6
     - 7.7
     - 7.8
     - 7.6
   * - cells at synthesis
     - 25,478
     - 25,509
     - 14,934
     - 14,951
   * - registers
     - 3,048
     - 3,071
     - 4,701
     - 4,701
   * - placed cells (sign-off)
     - 30,616
     - 30,925
     - 23,636
     - 23,030
   * - cell area (um2)
     - 447,667
     - 453,714
     - 483,960
     - 475,155
   * - die area (um2)
     - 1,599,488
     - 1,599,488
     - 16,190,922
     - 16,190,922
   * - utilization, command (%)
     - 50.43
     - 50.82
     - 66.53
     - 66.44
   * - setup slack, slow (ns)
     - +0.596
     - +0.856
     - +0.220
     - +0.085
   * - hold slack, fast (ns)
     - +0.042
     - +0.036
     - +0.066
     - +0.064
   * - static drop, worst rail (%)
     - 0.158
     - 0.096
     - 0.558
     - 0.488
   * - symbol rate (Msym/s)
     - 62.85
     - 62.85
     - 251.62
     - 251.62


The engine's power fell by 24% and the top's by 21%, with the four engines at 126.1 mW of the
top's 151.0 mW. The engine's sequential power fell from 20.32 to 13.25 mW and its clock tree from
6.57 to 5.15 mW. Its setup margin grew, since the symbol-rate stages no longer launch new data in
every cycle, and its hold margin is 6 ps smaller, on an SRAM address pin (D5). The top's logic
did not change, and its setup margin is smaller on an input-port path into the frame dispatch
(D6). The engine gained 38 clock gates, 23 flops and 309 placed cells. The top's drop fell with
its power.

Hand-off
--------

``make handoff`` on the first clone's build took 22 s and wrote 23 files of both levels, with
``MANIFEST.txt`` naming commit 2a3caf7 alone, each view taken from the release's databases and
sign-off runs::

    HANDOFF: MANIFEST.txt lists 23 files of ctr_engine, davos_ctr at 2a3caf7

The pictures of both levels in ``doc/images`` come from the same build.
