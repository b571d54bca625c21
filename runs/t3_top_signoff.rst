T3: first whole sign-off of davos_ctr
=====================================

The routed top of T2 run 2 (commit 37759f0, on the engine of commit 53a9d57) was signed off
whole, in func, shift and bist. Twenty-five checks passed, among them bench (251.62 Msym/s,
12 idle cycles a switch), coverage (96.0% of lines, 93.0% of branches), mutants (86.7% and 90%
in control logic), equiv, rtl, gatesim, routing, LVS, antenna, grid, electrical and slack.
Worst setup slack was +0.652 ns (func, slow corner) and worst hold +0.048 ns (fast corner).

What failed, by class:

* logic, structure: five unread inputs, ``reg_addr[1:0]`` and ``reg_wdata[23:21]``. The
  specification ignores them, so they are now listed under ``[[allow]]`` with that reason.
* logic, crossings: 3,333 crossings had no scheme. The raw resets also reached registers through
  the test-mode bypass, because func and bist did not hold ``test_mode``. Both modes now hold it
  at 0, and the resets, the handshake synchronizers and the held data of the register port and
  of the BIST result are listed with their schemes. A rerun on the same netlist passed 11 of 11.
* drop, ir: 6.23% on VDD and 6.25% on VSS against 1.1%, at engine 0 (see T4)::

    fail drop/VDD: 6.234 % (at most 1.1), 74.8 mV at u_engine0 (640.725, 1602.85)

* drc: 25 markers of TM2.bR, signal wires 2.56 um beside the 6 um TopMetal2 straps where the
  recommended rule asks for 5 um. The top now keeps signal TopMetal2 5 um from such straps. The
  other 14 failing items are density rules, every one of them over the layout's bounding box,
  which takes in the channelizer's notch::

    fail rule/AFil.g: 1 of 'Min. global Activ density [%]: 35.00.' at (2400.96, 1619.73)
    chip_bbox_um : (0.000,0.000) - (4801.920,3239.460)   ratio_percent : 19.527

  Over the die outline (8,658,957 um2) the same layer areas give Activ 35.1%, GatPoly 25.4%,
  Metal1 44.9%, Metal2 40.0%, Metal3 39.2%, Metal4 42.5%, Metal5 49.5%, TopMetal1 32.2% and
  TopMetal2 37.6%, each above its minimum, and every failing 800 um window overlaps the notch.
* levels: the engine's own report of that time said FAIL (mutants).

Not run in this pass: the kit's extra DRC rules (``decks.extra_rules = false``, over an hour on
one core at this size).
