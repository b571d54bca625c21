Run records D1 to D5: development runs of the engine's clock gating
====================================================================

These runs built the engine, and then the top, from the RTL of release 1.3 while it was written,
in the working build folder, and ran parts of ``signoff run`` with their own ``--out``. Each one
decided a change. Release record R5 has the clean-checkout runs of the release commit.

D1: gates of P1's causes 1 and 2
--------------------------------

The first build had the gates of the loop-state shadow, the configuration words, the carrier
configuration, the SRAM read-data flops, the two queues and the status word. The engine's power
fell from 41.5 mW (P1) to 36.6 mW, setup slack to +0.361 ns, and hold stayed at +0.069 ns::

    PASS  power        3 of 3 items passed, 106 s
    figures: power_mw=36.575 period_ns=7.2727 setup_slack_ns=0.36105 hold_slack_ns=0.069259

That is 4.9 mW, close to the 5.1 mW that P1 predicts for cause 1 and the queues, so the gates of
the symbol-rate stages and the slow banks of cause 2 were added as planned.

D2: all gates
-------------

With every gate of the specification's table, the engine drew 31.47 mW, 24% less than release
1.2, with setup at +0.671 ns and hold at +0.061 ns. Clock-tree power fell from 6.57 to 5.23 mW,
sequential power from 20.32 to 13.20 mW. The placed engine held 52.26% of its core by the
specification's count (``make ctr_engine-check``), within a point of 52%, so its outline stayed.
Clock-path slew stayed at 0.196 ns (``make ctr_engine-clock-slew``), and coverage and mutants
passed at 90% and 85%. The bench passed on the RTL with the shadow's carrier-swap term left out,
a symbol-buffer entry's enable taken from the current tail, or the last drain cycle left out of
the status word's enable only until their assertions fired (design review, clock gating).

D3: whole sign-off of the engine
--------------------------------

The whole run of D2's engine passed 28 checks and failed two::

    fail power_mw: 31.47, recorded as 41.498 (within 0.83)
    run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
    yosys exited with 1: rtl/ctr_sram_2p.sv:118: ERROR: syntax error, unexpected '@'

The record fails until the new figures are recorded. The rtl check reads the RTL with Yosys, and
the derotator's flag stages, an unpacked array whose words now load on three gated clocks, stayed
a memory cell that Yosys could not map (``Not mapping memory \u_carrier_path.flags ... write clock
1 is incompatible with other clocks``). The same cell kept the mutant proofs from running. The
flag stages and the queue entries became separate registers (commit b06b10c), after which no
memory cell remains.

D4: the top without drc
-----------------------

The top, built on D2's engine, passed every check but two, with drc left out::

    FAIL  gatesim      8 of 24 items passed, 378 s
    fail synth/test=workload: fails from seed2, seed3: BENCH FAIL 8951.8 ns: context 2 symbol 5
    FAIL  mutants      1 of 2 items passed, 442 s
    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The RTL bench built as sign-off builds it for gate-level runs failed from the same random starts.
A trace of the carrier loop showed engine 1 adding a rotation of 1105379182 at every update. The
rotation register resets asynchronously, but the bench holds ``rst_n`` low from power-up, which
gives the simulator no falling edge, so such a register takes its reset only at a clock edge. Its
gate was closed from the reset on. The rotation's, the status word's and the carrier
configuration's enables now reset to 1 (commit f9efdab), and the RTL bench then passed from eight
random starts. The mutant proofs had not run, for the memory cell of D3, and the survivors
included a power-only enable.

D5: slew after the rebuild
--------------------------

The engine rebuilt from commit f9efdab broke the slew limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _37216_/B 1.077 ns (at most 1), remap6467/Y 1.076 ns (at most 1)

``remap6467`` is an ``sg13g2_a22oi_1`` that timing repair had left driving a 160 um net. A
``repair_design`` after the tree's timing repair moved the miss to another net (1.065 ns) and cost
0.4 ns of setup slack, so it was dropped. A slew margin of 20% for every repair of the engine
(``SLEW_MARGIN``) cleared it, with setup at +0.856 ns, hold at +0.036 ns and 31.51 mW::

    PASS  electrical   28 of 28 items passed, 54 s
    figures: power_mw=31.514 period_ns=7.2727 setup_slack_ns=0.85559 hold_slack_ns=0.036246

Hold is 6 ps below release 1.2's +0.042 ns. The worst hold path is the same kind as before, a
flop to an SRAM's address pin at the fast corner (``u_burst_buffer.read_addr[1]`` to
``u_sram1.u_macro/B_ADDR[1]``), which no gate touches. The flow repairs hold to a margin of
0.1 ns by its own estimate, and the macro pin's hold requirement takes the rest. The engine's
figures were then recorded with ``--record``.

D6: the top without drc
-----------------------

The top, built on D5's engine, passed every check with drc left out but three (the run was the
``--record`` one that wrote the top's figures)::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap9802/X 633.2 fF (at most 600)
    fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
    fail ctr_engine: build/signoff/ctr_engine/report.json says PARTIAL

The last, and the lvs item ``inside/ctr_engine`` with it, follow from the engine's run without
drc and hold only in such a run. ``max_cap9802`` is an ``sg13g2_buf_2`` on a 630 um net from the
frame dispatch to an engine pin. The repair at global route had fixed nine capacitance misses,
and the timing repair after it left this one, so the top's flow now repairs the electrical rules
once more after timing repair and writes the guides again (``flow/davos_ctr/post_global_route.tcl``,
which found two capacitance misses and fixed them). A raised capacitance margin of 50% was tried
first and stopped global routing, since the extra buffers left 24 row points over 100 um from a
spare group. With the pass, electrical passed (``--only electrical,slack`` on a separate build):

    PASS  electrical   28 of 28 items passed, 33 s
    figures: period_ns=7.2727 setup_slack_ns=0.088892 hold_slack_ns=0.049804

Power fell from 192.2 mW to 151.2 mW. Setup slack is +0.089 ns against +0.220 ns in release 1.2.
The worst path runs from ``sym0_ready`` into the frame dispatch's delivered count, 2.5 ns of
logic after the port's budget of 3.6 ns, which counts from a lane-dispatch entry flop behind its
clock gate (4.14 ns of insertion at the slow corner). The top's logic did not change, and its
placement and repair did. Hold is +0.050 ns against +0.066 ns, on a sample-lane input to a lane
entry.

Five top mutants survive, four of them release 1.2's. The fifth is bit 2 of ``-in_q`` stuck at 0
in engine 1's pilot estimate, which serves the top's contexts 1 and 5. A first attempt gave
context 3 of the ``reconfigure`` case set a faint signal whose pilot sum the generator moves
within 8 LSB of an ambiguity boundary. The mutant's bench still passed run ``registers``, since
context 3 runs on engine 3. The second gave context 1 a faint signal over 72 bursts, which the
generator moves until one pilot block resolves to another rotation when bit 2 of the pilot values
received with scrambling rotation 3 is lost (``pilot_bit_edge`` in ``tests/gen_cases.py``). The
mutant's bench then failed run ``registers``::

    BENCH FAIL 156864.3 ns: context 1 symbol 3157: i -6 q -2 sof 0 pilot 0, expected i -2 q 6 sof 0 pilot 0

and the design's passed it. The top's mutants then came to 86.7% (26 of 30), with the four
survivors of release 1.2, and ``python3 tests/gen_cases.py --check`` matched every file.
