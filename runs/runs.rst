Davos-CTR runs
==============

One row per run that reached a stage worth recording. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.22 ns of setup uncertainty. "Placed" slack uses ideal
clocks. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GRT overflow
     - DRC markers
     - Cell area (um2)
   * - E1
     - ctr_engine
     - b05bf72 to 0cb7fde
     - GDS
     - +0.33 (finish)
     - 0
     - n/a
     - 0
     - density only
     - 365,724 (synthesis)
   * - E2
     - ctr_engine
     - 0383426
     - GDS, whole sign-off
     - +0.144 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 4 (density rules)
     - 456,470 (placed, sign-off)
   * - T1 (run 7)
     - davos_ctr
     - f2616da
     - global route
     - +0.62 (after tree repair, placement parasitics)
     - 0
     - +0.20
     - 2,176 (failed)
     - not run
     - 548,041 (placed)
   * - T1 (run 8)
     - davos_ctr
     - f2616da
     - global route, scratch abstract
     - +0.41
     - 0
     - n/a
     - 731
     - not run
     - 548,041 (placed)
   * - E3
     - ctr_engine
     - ddcf798 (flow of 47855a6, bench of 07d1ed6)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.561 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 448,510 (placed, sign-off)
   * - T2 (run 1)
     - davos_ctr
     - ddcf798
     - GDS
     - -0.09 (finish, scan enable input)
     - -0.17
     - n/a
     - 567 tracks on 448 edges
     - 88 router shorts with the notch
     - n/a
   * - T2 (run 2) and T3
     - davos_ctr
     - ddcf798 (flow of 37759f0)
     - GDS, whole sign-off: FAIL
     - +0.652 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 993 tracks on 864 edges, all with free tracks
     - 25 TM2.bR and 14 density items
     - 472,460 (placed, sign-off)
   * - T4 (attempt 2)
     - davos_ctr
     - ddcf798 (flow of d4f18c4)
     - GDS, power, drop and slack
     - +0.297 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 734 tracks, all with free tracks
     - not run
     - n/a
   * - T5
     - davos_ctr
     - ddcf798 (flow of b676dae)
     - GDS, whole sign-off: OPEN (drop, density over the bounding box)
     - +0.222 (sign-off)
     - 0
     - +0.150 (sign-off)
     - 1,182 tracks on 997 edges, all with free tracks
     - density rules over the bounding box only
     - 509,890 (placed, sign-off)
   * - E4
     - ctr_engine
     - ddcf798 (flow of 7194784)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.596 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0
     - 447,667 (placed, sign-off)
   * - T6
     - davos_ctr
     - ddcf798 (flows of 0306185 to ebd53d8)
     - GDS, sign-off by check (``--only``), one whole run
     - +0.199 (sign-off, final flow)
     - 0
     - +0.067 (sign-off, final flow)
     - 1,544 tracks on 1,415 edges at first, then 0
     - density rules over the bounding box only
     - 481,847 (placed, sign-off, final flow)
   * - R1
     - both
     - ddcf798 (flow of ebd53d8)
     - clean-checkout make signoff and --release: engine PASS, top OPEN
     - +0.596 / +0.199
     - 0
     - +0.042 / +0.067
     - 0
     - density over the bounding box; extra rules: Slt.c.TM2 (6)
     - 447,667 / 481,847 (placed, sign-off)
   * - R2 (release 1.0)
     - both
     - ddcf798 (flow of acaffd0)
     - clean-checkout make signoff and --release: engine PASS, top OPEN
     - +0.596 / +0.199
     - 0
     - +0.042 / +0.067
     - 0
     - density over the bounding box only, extra rules included
     - 447,667 / 481,847 (placed, sign-off)
   * - R3 (release 1.1)
     - both
     - ddcf798 (flow and bench of 1d7b0ba)
     - clean-checkout make signoff and --release: engine PASS, top OPEN
     - +0.596 / +0.220
     - 0
     - +0.042 / +0.066
     - 0
     - density windows across the notch only, extra rules included
     - 447,667 / 483,960 (placed, sign-off)
   * - X1 (ECO 1)
     - davos_ctr
     - ddcf798 with eco/eco1_rtl.patch
     - ECO on the routed top of release 1.1, signed off as davos_ctr-eco1
     - +0.220
     - 0
     - +0.066
     - 0
     - density windows across the notch only
     - 483,960 (sign-off); 0 cells added, 9 nets rerouted
   * - R4 (release 1.2)
     - both
     - ddcf798 with eco/eco1_rtl.patch (bench and flow of 4ceaa09)
     - clean-checkout make signoff and --release: engine PASS, ECO top OPEN
     - +0.596 / +0.220
     - 0
     - +0.042 / +0.066
     - 0
     - density windows across the notch only
     - 447,667 / 483,960 (placed, sign-off)
   * - P1 (release 1.2's power)
     - both
     - R4's sign-off folders, read again
     - power by class, unit and bank: 41.5 mW per engine, 192.2 mW at the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - D1
     - ctr_engine
     - working tree, causes 1 and 2 of P1 gated
     - GDS, power, slack, clocks and equiv: 36.6 mW
     - +0.361
     - 0
     - +0.069
     - 0
     - not run
     - not recorded
   * - D2
     - ctr_engine
     - working tree, every gate (later f616a7e and 384e583)
     - GDS, power, slack, clocks, equiv, coverage, mutants: 31.47 mW
     - +0.671
     - 0
     - +0.061
     - 0
     - not run
     - not recorded
   * - D3
     - ctr_engine
     - 384e583
     - whole sign-off: FAIL on rtl ($mem_v2) and record
     - +0.671
     - 0
     - +0.061
     - 0
     - 0
     - 451,320 (sign-off)
   * - D4
     - davos_ctr
     - 384e583
     - sign-off without drc: FAIL on gatesim (random starts) and mutants
     - +0.086
     - 0
     - +0.051
     - 0
     - not run
     - not recorded
   * - D5
     - ctr_engine
     - f9efdab
     - GDS, electrical: slew 1.077 ns, then SLEW_MARGIN 20: pass, 31.51 mW
     - +0.856
     - 0
     - +0.036
     - 0
     - not run
     - 453,710 (sign-off)
   * - D6
     - davos_ctr
     - f9efdab
     - sign-off without drc: FAIL on capacitance and mutants, then the repair pass and a case set
     - +0.089
     - 0
     - +0.050
     - 0
     - not run
     - 476,260 (sign-off)
   * - R5 (release 1.3)
     - both
     - f9efdab (flow and bench of 2a3caf7)
     - clean-checkout make signoff and --release: engine PASS, top OPEN; clock-pin targets missed at the slow corner
     - +0.856 / +0.085
     - 0
     - +0.036 / +0.064
     - 0
     - density windows across the notch only, extra rules included
     - 453,714 / 475,155 (placed, sign-off)
   * - D7
     - davos_ctr
     - f9efdab (flow of 2a3caf7 with TOP_ENGINE_INSERTION=2.71)
     - separate build, parasitics, slack, electrical and make davos_ctr-clock: slow corner registers -0.044 to +0.293 ns, pins 0.340 ns apart (FAIL); not kept
     - +0.346
     - 0
     - +0.036
     - 0
     - not run
     - not recorded
   * - D8
     - davos_ctr
     - f9efdab (layout of R5)
     - diagnosis of the clock-pin miss on R5's layout and sign-off parasitics, no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - D9
     - davos_ctr
     - f9efdab (flow of D8's fixes with trunks held to TopMetal1-TopMetal2)
     - separate build, parasitics, slack, electrical and make davos_ctr-clock: pins 0.259 ns apart at slow (FAIL), setup FAIL; not kept
     - -0.128
     - -0.292
     - +0.048
     - 0
     - not run
     - not recorded
   * - D10
     - davos_ctr
     - f9efdab (free trunks, trim on OpenROAD's extraction)
     - separate build, parasitics, slack, electrical and make davos_ctr-clock: PASS at both corners, pins 0.108 ns apart
     - +0.072
     - 0
     - +0.049
     - 0
     - not run
     - not recorded
   * - D11
     - davos_ctr
     - f9efdab (D10 with the delay buffer at the pin removable)
     - separate build, parasitics, slack, electrical and make davos_ctr-clock: PASS at both corners, pins 0.056 ns apart
     - +0.072
     - 0
     - +0.049
     - 0
     - not run
     - not recorded
   * - R6 (release 1.3.1)
     - both
     - f9efdab (flow of 53054f1)
     - clean-checkout make signoff and --release: engine PASS (unchanged), top OPEN on the density windows (--release FAIL on them alone); clock-pin targets met at both corners
     - +0.856 / +0.072
     - 0
     - +0.036 / +0.049
     - 0
     - density windows across the notch only, extra rules included
     - 453,714 / 473,816 (placed, sign-off)
   * - D12
     - davos_ctr
     - f9efdab (flow of a05636c with TOP_ENGINE_CLOCK_BUFFER=sg13g2_buf_16)
     - separate build, parasitics, slack, electrical, make davos_ctr-clock and the func slew check: clock targets PASS, slew FAIL in the top's tree (0.668 ns); not kept
     - +0.067
     - 0
     - +0.052
     - 0
     - not run
     - not recorded
   * - G1
     - both
     - f9efdab (release 1.3.1's databases)
     - sign-off's timing group at 6.6667 ns (150 MHz grade), own ``--out``: engine passes, top misses on three input-port groups (``symN_ready``, ``smpN_ctx``, ``frm_msg``)
     - +0.250 / -0.534
     - 0 / -20.29
     - +0.036 / +0.049
     - n/a
     - not run
     - as R6
   * - G2
     - both
     - c05ed50 (flow of 9b34ec2)
     - separate builds for 6.6667 ns, sign-off's timing checks at both grades, flat timing at 150 MHz, make davos_ctr-clock, slew; first top build failed port_buffers on scan_in[19], second passed
     - +0.478 / +0.336 at 150 MHz (+1.084 / +0.942 at 137.5)
     - 0
     - +0.0085 / +0.083
     - 0
     - not run
     - 453,796 / 489,010 (placed, sign-off)
   * - G3
     - both
     - c05ed50 (commit f6fa78f)
     - clean-checkout make signoff: engine PASS at both grades, top's 137.5 MHz sign-off stopped by the OOM killer beside other top runs; run again (R7)
     - as G2
     - 0
     - as G2
     - 0
     - not reached
     - as G2
   * - R7 (release 1.4)
     - both
     - c05ed50 (commit 76e2b5e)
     - clean-checkout make signoff at both grades and --release: engine PASS at both, top OPEN on the density windows at both; slew 0.268 ns; clock-pin targets met
     - +1.084 / +0.942 at 137.5 MHz, +0.478 / +0.336 at 150 MHz
     - 0
     - +0.0085 / +0.083
     - 0
     - density windows across the notch only
     - 453,796 / 489,008 (placed, sign-off)
   * - H1
     - davos_ctr
     - c05ed50 and ECO 2 (release 1.4's layout and the ECO's, dev build)
     - gate-level sweep of the ``reg_rst_n`` fall with SDF at both corners and grades: release 1.4 mixes snapshots for a fall -337 to +1,552 ps from an edge (slow), ECO 2 none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R7
   * - X2 (ECO 2, dev build)
     - davos_ctr
     - c05ed50 with eco/eco2_rtl.patch (commit 199e35a onward)
     - ECO stage on release 1.4's routed top (2 nets rerouted by the stage, 3 in sign-off's count, 0 cells changed), whole sign-off at both grades with the locked bench on the patched RTL (bench, coverage, mutants and gatesim failed on reset_sweep and concurrent, as they must), then bench, coverage, mutants and gatesim with the patched bench: pass
     - +0.942 at 137.5 MHz, +0.336 at 150 MHz
     - 0
     - +0.083
     - 0
     - density windows across the notch only
     - 489,008 (placed, sign-off)
   * - R8 (release 1.5)
     - both
     - c05ed50 with ECO 2 (commit 529319e)
     - clean-checkout make signoff (2 h 3 min: engine built and signed off, release 1.4's top rebuilt, ECO 2 applied, its top signed off at both grades with every own check and both gate-level sweeps) and --release: engine PASS at both grades, ECO top OPEN on the density windows at both (--release FAIL on them alone)
     - +1.084 / +0.942 at 137.5 MHz, +0.478 / +0.336 at 150 MHz
     - 0
     - +0.0085 / +0.083
     - 0
     - density windows across the notch only
     - 453,796 / 489,008 (placed, sign-off)
   * - R9 (release 1.6)
     - both
     - 6fb489e (layout inputs of 7a6ae6e and 3d27b15)
     - clean-checkout make signoff SIGNOFF_RECORD=1 in three parts (engine; top after the spares' fixes; own checks): engine PASS at both grades and --release PASS, top OPEN on the density windows at both; every own check passed
     - +0.762 / +0.805 at 137.5 MHz, +0.187 / +0.199 at 150 MHz
     - 0
     - +0.056 / +0.053
     - 0
     - density windows across the notch only
     - 459,437 / 509,465 (placed, sign-off)
   * - R10 (release 1.7)
     - both
     - 922d909 (layout inputs of 3aab090)
     - clean-checkout make signoff SIGNOFF_RECORD=1 in one run: engine PASS at both grades, top OPEN on the density windows at both, also with the kit's extra rules; top --release fails on them alone; every own check passed
     - +0.762 / +0.968 at 137.5 MHz, +0.187 / +0.362 at 150 MHz
     - 0
     - +0.056 / +0.054
     - 0
     - density windows across the notch only
     - 459,437 / 516,505 (placed, sign-off)
   * - R11 (release 1.8)
     - both
     - cc8eb8e (layout inputs of bb68e3b; engine of 3b97658)
     - clean-checkout make signoff SIGNOFF_RECORD=1 of 3b97658 for the engine (PASS at both grades) and make signoff SIGNOFF_FROM=top SIGNOFF_RECORD=1 of bb68e3b for the top: OPEN on the density windows at both; own checks in lanes, all passed
     - +0.762 / +0.915 at 137.5 MHz, +0.187 / +0.309 at 150 MHz
     - 0
     - +0.056 / +0.044
     - 0
     - density windows across the notch only
     - 459,437 / 505,436 (placed, sign-off)
   * - R11 trial tops (dev build and first release run)
     - davos_ctr
     - 171692c, 3b97658
     - layout of the F2 change as built: top mean 6.6 ns, configuration reset's first stage 5.20 to 6.01 ns (make davos_ctr-cfg-reset-reach failed), 150 MHz setup +0.026 ns; with the common line trimmed (3b97658): +0.857 / +0.251 ns, then make davos_ctr-clock-slew failed at 0.504 ns on wire8716/A in the first release run, which was stopped
     - +0.026 to +0.251 at 150 MHz
     - 0
     - +0.050 to +0.057
     - 0
     - six window rules, also with the extra rules (3b97658)
     - 506,976 (3b97658, sign-off)
   * - R12 (release 1.9)
     - both
     - de9a4fc (layout inputs of 9442a8e)
     - clean-checkout make signoff SIGNOFF_RECORD=1 of 9442a8e: engine PASS at both grades (figures unchanged), top OPEN on the density windows at both, also with the kit's extra rules; kit's main and maximal decks on cuts where the top meets the engines: none (release 1.8's layout: 3,091 markers of AFil.a1, AFil.b, GFil.j, TM1Fil.c); own checks in lanes, all passed
     - +0.762 / +0.952 at 137.5 MHz, +0.187 / +0.346 at 150 MHz
     - 0
     - +0.056 / +0.027
     - 0
     - density windows across the notch only
     - 459,437 / 497,813 (placed, sign-off)
   * - R9 trial tops (dev build)
     - davos_ctr
     - e451318 and its flow changes
     - layouts on the new sources: 150 MHz setup -0.037 ns at u_lane_dispatch.lane_ready[0] (input registers padded to 0.1 ns, then repair margin 0.3 ns: +0.009, +0.038 ns); spares' reach failed twice at global route; clocked side spares put u_cfg_reset_sync's clock at 6.77 ns
     - -0.037 to +0.199 at 150 MHz
     - n/a
     - +0.050 to +0.067
     - 0
     - not run
     - n/a

