E2: first whole sign-off of ctr_engine
======================================

The layout of commit 0383426's RTL was signed off whole, with all three modes. Eighteen checks
passed: lock, design, size, bench, grid, antenna, placement, electrical, corners, slack, routing,
exceptions, constrained, clocks, sdc, LVS and macros. Setup slack was +0.144 ns and hold slack
+0.062 ns, over func, shift and bist at the slow and fast corners.

What failed:

* rtl, equiv, structure, crossings, power, ir and gatesim could not read the final netlist::

    final.v:139432: ERROR: Failed to detect width for identifier \scan_port_scan_out_0

  The scan stitcher named the buffer that drives each scan output and its output net alike,
  which Verilog does not allow. The net gets its own name in the next run.
* parasitics: 158 of 30,963 loaded nets had no parasitics at any corner, the four scan output
  nets and the tie nets of the spare cells.
* drc: only the density rules AFil.g (Activ), M2.j and M2Fil.h (Metal2) and TM2.c (TopMetal2),
  as in E1. No other rule was broken.
* coverage: 84.4% of lines and 85.7% of branches against 90%.
* mutants: 17 of 30 caught (56.7%, at least 85%) and 13 of 20 in control logic (65%, at least
  70%). Among the survivors: ``u_bist.go_pending is never reset``,
  ``u_context_ctrl.live_valid stuck at 0``, ``bist_busy stuck at 0``.

Coverage and mutants need stronger benches. The density fix is a floorplan and fill change.
