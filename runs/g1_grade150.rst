G1 onward: the 150 MHz speed grade
==================================

G1: release 1.3.1 timed at 6.6667 ns, before any change
--------------------------------------------------------

Release 1.3.1's databases (commit 53054f1, the clean build of release record R6) were timed at the
150 MHz grade's period with sign-off's own timing group, each in a folder of its own:
``signoff run signoff/ctr_engine_150.toml --only timing`` and ``signoff run
signoff/davos_ctr_150.toml --only timing``. Both configurations are those of this release: the
constraints take the core clock's period from ``CORE_PERIOD`` and the grade's configuration sets it
to 6.6667 ns; nothing else in the constraints changed. Extraction, corners and derates are
sign-off's. The top's violating paths were then listed from the same run's database, parasitics
and effective constraints with OpenSTA (``find_timing_paths``, slow corner, func mode), grouped by
start and end.

ctr_engine at 6.6667 ns: every timing check passes.

- setup +0.250 ns at the slow corner (release 1.3.1 at 7.2727 ns: +0.856), on the carrier loop,
  ``u_carrier_loop.update_valid`` to ``phase[30]``; hold +0.036 ns (unchanged by the period);
- electrical, clocks, constrained, exceptions and sdc pass; clock-path slew 0.249 ns (the
  release's slew check, ``clkbuf_20_6_0_clk/A``).

davos_ctr at 6.6667 ns: slack fails in func and bist at the slow corner, everything else in the
timing group passes.

- setup -0.534 ns, 129 of 9,756 endpoints, 20.29 ns in all; hold +0.049 ns.
- The misses fall in three groups, all on input ports of the top's own logic:

.. list-table:: Setup misses of the top at 6.6667 ns, slow corner, func mode
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
     - Cause
   * - ``sym0_ready``, ``sym1_ready`` (3.6 ns budget outside)
     - frame dispatch counts ``delivered``, the arbiter's credit ``sym_ready``, ``count``,
       ``read_ptr``, lane data
     - 36 + 2 + 4 + 4 + 8
     - -0.534
     - the lane's ready enables the pick, pops a queue, updates its count and credit, and
       counts the symbol for its context, all in the cycle of the transfer: about 2.5 ns of
       logic in 3.07 ns
   * - ``smpN_ctx`` (2.9 ns budget)
     - lane dispatch entry clock gates, ``lane_ready``, ``write_ptr``, ``count``
     - 31 + 3 + 4 + 5
     - -0.295
     - context decode to the queue entry's gate enable; the input buffer (``sg13g2_buf_2``,
       0.33 ns) and a ``sg13g2_buf_1`` fanout (0.31 ns) were sized for 7.2727 ns
   * - ``frm_msg`` (3.3 ns budget)
     - frame dispatch ``eng_frm_tag``, ``eng_frm_modcod`` and the rest of the engine port
     - 30
     - -0.288
     - context decode and the count mux; the input buffer and a fanout are ``sg13g2_buf_1``
       (0.44 and 0.48 ns, 0.43 ns of slew), sized for 7.2727 ns

- Each capture register in these groups is clocked 0.46 ns before the top's reference register
  (3.67 ns against 4.14 ns of insertion at the slow corner), which the port budgets are measured
  from; that much of each miss is skew inside the top's tree.

What each needs:

- ``symN_ready``: an RTL change. Registering the lane's ready behind a second entry in each lane
  (a skid register) leaves the port's protocol as it is and takes the ready off every path but
  the two entries' enables; the symbol counts take the registered transfer, and a message's tag
  adds it back, so that tags stay as the interface gives them.
- ``smpN_ctx`` and ``frm_msg``: a build for 6.6667 ns, whose repair sizes these drivers for that
  period (0.3 ns of the 0.5 to 0.9 ns spent in weak buffers), judged at placement; an RTL change
  if it does not close them.
- ctr_engine: nothing; it is rebuilt for 6.6667 ns as the grade asks, and judged against this
  +0.250 ns.

Clock-path slew of release 1.3.1: 0.398 ns at the top (``u_engine3_clock_trunk8083/A``, the far
end of engine 3's trunk over engine 2, driven by an ``sg13g2_buf_8`` about 1.8 mm away) and
0.249 ns in the engine (slew check of R6). The grade's target is 0.36 ns at both levels.
