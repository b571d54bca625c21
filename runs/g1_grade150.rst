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

G2: both levels built for 6.6667 ns
------------------------------------

Separate builds in a scratch clone of the release branch, with ``CORE_PERIOD=6.6667`` on the make
command line (the value that the flow's configuration now sets), then sign-off's parasitics,
slack, electrical and clocks checks of each grade in folders of their own.

ctr_engine (build 108 s): the same outline at 52.42% utilization for 33,050 cells (the floorplan
check's target is 52% within a point; release 1.3.1: 33,004). Sign-off's timing group passes at
both grades:

- 150 MHz: setup +0.478 ns, hold +0.0085 ns; 137.5 MHz: setup +1.084 ns, same hold;
- the hold figure is the fast corner's, ``u_burst_buffer.read_addr[0]`` into the SRAM's
  ``B_ADDR[0]``, the same class of path as release 1.3.1's +0.036 ns (``read_addr[1]`` to
  ``B_ADDR[1]``). The flow repairs hold with 0.1 ns of margin on estimates, and the memory's pins
  lose most of it once extracted. It passes, with less in hand than before; flat timing of the top
  reads +0.032 ns at the same corner;
- clock-path slew 0.269 ns (``clkbuf_leaf_1__00277_/A``).

davos_ctr, build 1 (318 s): the skid lanes, the spans over the engines on ``sg13g2_buf_16``
(engine 1's 1,390 um span over engine 0 and engine 3's 1,850 um span over engine 2).

- Placement spread the top's registers up to 2,018 um apart (release 1.3.1: 1,569), the top's
  mean clock arrival rose to 4.66 ns on placement estimates (4.14), and the pins took 47 delay
  buffers; global routing ended with one edge over, beside engine 0's pin, where 12 of them stood.
- The route-stage trim met its targets. Sign-off: setup +0.301 ns at 150 MHz and +0.907 ns at
  137.5 MHz, hold +0.034 ns; clock-path slew 0.286 ns at engine 3's far trunk end.
- electrical failed on ``port_buffers``: ``scan_in[19]`` met its chain's first flop with no buffer.
  The top's chains are stitched after the flow has buffered the ports, and this chain's first flop
  stood beside the port, where no repair added one. Each top chain's input now gets a buffer at
  its port when it is stitched.

davos_ctr, build 2 (287 s), with the scan inputs buffered: placement came out as in release 1.3.1
(mean 4.03 ns), global routing ended with no overflow, and the trim met its targets.

.. list-table:: Build 2 against release 1.3.1 (sign-off's checks, own folders)
   :header-rows: 1

   * - Figure
     - R6 at 137.5 MHz
     - build 2 at 137.5 MHz
     - build 2 at 150 MHz
   * - setup, slow, all modes (ns)
     - +0.072
     - +0.942
     - +0.336
   * - hold, all corners and modes (ns)
     - +0.049
     - +0.083
     - +0.083
   * - flat timing, func, slow setup / fast hold (ns)
     - +0.072 / +0.042
     - not run
     - +0.336 / +0.032
   * - clock-path slew, worst tree pin, slow (ns)
     - 0.398
     - 0.268
     - 0.268
   * - engines' pins apart, slow / fast (ns)
     - 0.056 / 0.069
     - 0.077 / 0.068
     - (same layout)

- ``make davos_ctr-clock`` on that run's parasitics: slow, pins 0.077 ns apart and the engines'
  registers -0.050 to +0.025 ns from the top's mean; fast, 0.068 ns and -0.009 to +0.058 ns.
- The worst slew is now at the far end of engine 3's span over engine 2
  (``u_engine3_clock_trunk8256/A``), 0.268 ns in the func and shift modes at the slow corner.
- Not run on these builds: DRC, LVS, antenna, power, drop, the bench on the netlists, equivalence
  and the other own checks; the clean-checkout ``make signoff`` runs them.

G3: a clean-checkout make signoff stopped by memory
---------------------------------------------------

``make signoff`` of commit f6fa78f in a fresh clone (``SIGNOFF_JOBS`` 5) signed off the engine at
both grades (SIGNOFF PASS, 1,003 s side by side) and built the top in 311 s, with the top's final
database, DEF and synthesized netlist and the engine's views identical to G2's. The top's two
sign-off runs then started side by side while two ``--release`` runs of the top on G2's build ran
too. With four top runs at once the machine's 47 GB ran out, and the kernel stopped the 137.5 MHz
run's Python process (11.2 GB) 542 s in, after routing had passed; the script counted the step as
failed. Every run was stopped, and ``make signoff`` ran again in a fresh clone with nothing else
beside it (release record R7). At most three top runs fit at once, so ``make signoff``, which runs
two, leaves room for one more.

The second clean clone of f6fa78f was stopped 35 minutes in, during the top's sign-off runs: CI of
the same commit (fresh clone, empty HOME) passed 19 steps and failed one, the four-state check's own
test. That test drove ``symN_ready`` to x during traffic and required the bench to report an
unknown control output. With the skid registers the lanes test ``symN_ready`` only in if
statements, which take x as false in the RTL, so no output went unknown and the test failed; the
four-state runs themselves passed (0 unknown). The test now forces ``frm_ready``'s flop to x for
four cycles during traffic (commit 76e2b5e), and ``make signoff``, whose four-state step runs the
same test, ran again from that commit.
