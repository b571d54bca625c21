Run record H1: the register-port reset's fall at gate level
===========================================================

Finding E4 said that a configuration read at the ``clk`` edge that the fall of ``reg_rst_n``
reaches can take a mix of old and cleared configuration bits. Up to release 1.4,
``u_cfg_reset_sync`` cleared asynchronously on ``reg_rst_n`` and its output cleared the 376 words
of the eight contexts at once, while the snapshot that answers an engine's request
(``cfg_data``, ``beats_left_data``) and the register read data load from the words at a ``clk``
edge and have no reset. No run had reached the mix, and the second edge's 1.5 ns bound rested on
static timing alone (ECO record X1).

The sweep
---------

``make reset-sdf-base`` and ``make reset-sdf-eco2`` (``tests/reset_sdf/``) simulate the routed
top of a sign-off run in Icarus Verilog 13 with the kit's cell models, annotated with SDF that
OpenSTA writes from that run's extraction, one corner per session, at the slow and the fast
corner and at both grades' periods. Before each step both resets are held low for six
``reg_clk`` cycles, and ``FRAME`` = 0xFF03FFFF and ``LOOP`` = 0x001FFFFF, which differ from the
cleared words in every field, are written to contexts 0 to 3. The fall of ``reg_rst_n`` is then
placed at an offset from a rising edge E of ``clk``, both at the ports: in 20 ps steps from -2 to
+4 ns, refined to 5 ps and then 1 ps wherever two neighbouring steps differ. Engine ``e`` loads its
configuration snapshot at E + ``e``, each of the four lanes offers a sample at every edge from
E - 8 to E + 8, and ``SAMPLE_DROPS`` is read back after the reset. The engines are bench models
of the partition's ports, because the faults are in the top's own logic and four 33,000-cell
engines would make every step far slower. Each design's four sweeps took about 6 minutes on 8
simulators.

The annotation was measured in simulation against the SDF and OpenSTA:

.. list-table:: Annotation, release 1.4 (the ECO agrees within 4 ps)
   :header-rows: 1

   * - Figure
     - Slow, simulation / timing
     - Fast, simulation / timing
   * - clock to output of ``u_cfg_reset_sync.q``
     - 359 / 358.5 ps
     - 148 / 148.0 ps
   * - one clock-tree wire
     - 25 / 25.2 ps
     - 22 / 22.3 ps
   * - clock latency from the ``clk`` port to ``u_cfg_reset_sync.q``
     - 3,756 / 3,757.1 ps
     - 1,583 / 1,580.7 ps

Icarus needs copies of the netlist and SDF: escaped names renamed, since it splits SDF paths at
an escaped dot; the cell models at 1 ps precision; the 35,737 conditional arcs and the four
engine cells left out of the SDF; and a testbench in the cells' 1 ns time unit, without which it
drops every wire delay (the clock came out 321 ps short before this was found). The SDF is
written without the 5% derates and with the clear arcs enabled, since OpenSTA otherwise writes
0 ns for every reset-to-output arc.

Results
-------

Offsets are the fall minus E, in ps. Both grades give the same windows, since they share the
layout.

.. list-table:: Sweep of the reg_rst_n fall
   :header-rows: 1

   * - Design, corner
     - Mixed snapshot
     - Sample at the first edge after the fall dropped
     - Fall after E taken at E (edge C before the fall)
     - Judged by
   * - release 1.4, slow
     - -337 to +1,552 (1 to 46 of 47 bits cleared)
     - 0 to +538
     - n/a (asynchronous clear)
     - FAIL: mixed snapshots (``reset-sdf-base-fails`` passes on it)
   * - release 1.4, fast
     - -24 to +714
     - 0 to +318
     - n/a
     - FAIL, the same
   * - ECO 2, slow
     - none
     - none
     - 0 to +3,142
     - PASS, 308 steps follow the rule from edge C
   * - ECO 2, fast
     - none
     - none
     - 0 to +1,337
     - PASS, 308 steps

On release 1.4 the snapshot loaded at E mixes old and cleared bits for a fall from 0.337 ns before
to 1.552 ns after E at the slow corner, with fewer bits cleared as the fall comes later: the
words clear over about 1.9 ns. This is finding E4, reached on the real layout. The sweep also
found that release 1.4 broke its own rule for the first edge: for a fall up to 0.538 ns after an
edge (0.318 ns fast), the lane enables already clear at that edge, because the clear reaches
``u_enable_sync.meta`` about 3.1 ns after the port and the clock reaches ``u_enable_sync.q`` 3.5
to 3.9 ns after it, so the sample at the first edge after the fall is dropped. Lines of the slow
report at 137.5 MHz::

       -340    340  E1:cleared E2:cleared E3:cleared E4:cleared     E0:KKKK E1:KKKK E2:DDDD E3:DDDD ...
       -337    337  E1:mixed(46) E2:cleared E3:cleared E4:cleared   E0:KKKK E1:KKKK E2:DDDD E3:DDDD ...  FAIL read at E1 mixed, 46 of 47 bits cleared
          0   7273  E0:mixed(45) E1:cleared E2:cleared E3:cleared   E0:KKKK E1:DDDD E2:DDDD E3:DDDD ...  FAIL read at E0 mixed, 45 of 47 bits cleared
       1552   5721  E0:mixed(1) E1:cleared E2:cleared E3:cleared    E0:KKKK E1:KKKK E2:DDDD E3:DDDD ...  FAIL read at E0 mixed, 1 of 47 bits cleared

On ECO 2 no snapshot is mixed at any offset, corner or grade, and in every step one edge C
explains every read and every sample: reads at C + 1 and before take the old words, from C + 2
the cleared words, and samples are kept to C + 2 and dropped from C + 3. The first stage samples
``reg_rst_n`` at its own clock pin, 3.757 ns (slow) and 1.583 ns (fast) after the ``clk`` port,
so a fall up to 3.142 ns (slow) or 1.337 ns (fast) after an edge is taken at that edge. This is
why the interface counts from C, taken at the ports with 1.0 ns and 3.2 ns as bounds, and why
the upper bound is 3.2 ns and not the 3.1 ns first planned: static timing with the flop's setup
and hold gives 3.02 ns at the slow corner, and the simulation, whose flops capture at the clock
edge itself, 3.14 ns. In every step of every run ``SAMPLE_DROPS`` equalled the samples that did
not reach an engine. Lines of the slow report::

          0   7273  E0:old E1:old E2:cleared E3:cleared   E0:KKKK E1:KKKK E2:KKKK E3:DDDD ...
       3142   4131  E0:old E1:old E2:cleared E3:cleared   E0:KKKK E1:KKKK E2:KKKK E3:DDDD ...
       3143   4130  E0:old E1:old E2:old E3:cleared       E0:KKKK E1:KKKK E2:KKKK E3:KKKK E4:DDDD ...

Not checked
-----------

- Icarus models no timing check and no metastability: a flop takes the value at its ``D`` at the
  clock edge. The setup and hold window of the first stage is bounded by static timing instead
  (``make eco2-reset-reach``).
- The SDF's typical value of each triple is used, with no on-chip variation, and the conditional
  arcs and the wires of 185 bused port bits (at most 0.09 ns) are left out. OpenSTA reported 281
  drivers without parasitics when writing the SDF, not traced one by one.
- The engines are bench models, with their inputs sampled at their clock pins with no setup or
  hold and their outputs launched 1.5 ns after their clock.
- Reads are scheduled at E to E + 3, so a read at C + 3 or later was seen only for falls before E.

Other places of the same class
------------------------------

Every reset of both levels was followed from the flops that its asynchronous assertion clears to
each flop that samples them at a clock edge and is not cleared by the same reset: ``rst_n``
(``u_core_reset_sync`` and each engine's ``u_reset_sync``), ``reg_rst_n`` (``u_port_reset_sync``
in ``reg_clk`` and ``u_cfg_reset_sync`` in ``clk``), ``trst_n``, the BIST's reset values and the
test-mode bypass. The RTL of release 1.4 was read for this, and the fast and slow arrivals quoted
come from OpenSTA on release 1.4's sign-off netlist and parasitics with the clear arcs followed.
28 places were listed. All but the three below are harmless, for these reasons:

.. list-table:: Harmless places, by reason
   :header-rows: 1
   :widths: 45 55

   * - Places
     - Reason
   * - the done level into ``u_bist_done_sync``, ``cfg_rst_sync`` into
       ``u_port_running_sync``, ``request_level`` into ``u_request_sync``,
       ``u_tap.bist_run`` into ``u_bist_run_sync``
     - a single-bit level from a flop into a synchronizer's first stage
   * - the lane dispatch, symbol arbiter, frame dispatch, statistics and MBIST
       data registers, the register port's access registers, the engines' pin
       registers and their queues, tags and loop-state registers
     - each is read only with a valid, count or flag that the same reset
       clears, so a mix is never used
   * - a read of a register at the edge of an ``rst_n`` fall, a configuration
       word clocked part-way by a write cut by ``rst_n``
     - the acknowledge is cleared before the next edge, so the read or write is
       made again after the reset
   * - a ``LOOP`` or ``FRAME`` read at the edge of a ``reg_rst_n`` fall
     - the register port is held in reset for at least four ``reg_clk``
       cycles, so the data never reaches ``reg_rdata``, and the request is
       made again
   * - ``u_enable_sync``'s output stage
     - one flop for each context decides every sample of a cycle, and either
       value at that edge is allowed
   * - the test-mode bypass, and both resets together
     - the rows above hold in either mode and for either order

Three places are not harmless or were not settled. None goes into ECO 2, which is metal-only
and changes only the configuration reset:

- F1, the RUNBIST result after ``rst_n``. ``rst_n`` clears ``u_mbist.done`` and ``u_mbist.fail``
  at once, and the fail flags leave the TAP's capture input within 4.1 ns (slow), but
  ``tap_done`` comes through ``u_bist_done_sync``, which only ``trst_n`` clears, and reads 1 for
  two more ``tck`` edges. A completed run in which engine 2 failed shows 5'b01001; with ``rst_n``
  falling up to two ``tck`` periods (100 ns) before Capture-DR the TAP shifts out 5'b00001, a
  passing run. The metal-only fixes either leave ``BIST_STATUS`` unknown at power-up (reset pins
  of the fail flags tied off), which breaks the register reset values, or only narrow the window
  (``u_bist_done_sync`` also cleared by the core reset). A complete fix needs an RTL change. No
  bench run captures the result within two ``tck`` edges of an ``rst_n`` fall. Open.
- F2, read data against the acknowledge at an ``rst_n`` fall. ``held_rdata`` (no reset) and
  ``done_level`` both sample ``access_done``, whose clear reaches them from one buffer. At the
  slow corner ``done_level`` is always cleared first, with about 0.2 ns to spare; at the fast
  corner the margin is 0.08 ns, inside the flops' setup and hold window and their clock skew,
  which were not resolved. Not settled, open.
- E4 itself, removed by ECO 2 (ECO record X2).

Outside the class, an access that has already reached the core when ``reg_rst_n`` falls still
takes effect there, unacknowledged: a ``CONTROL`` write with bit 0 set clears the drop counts,
and a read of ``EVENTS`` or ``MER_COUNT`` closes its window. The interface (Resets) now says so.
