Davos-CTR design review
=======================

The architecture plan was reviewed before design work began, with only the
requirements and the plan in hand. Each finding below was shown with a
concrete failing case and is fixed in the Davos-CTR specification, which the
RTL follows. A second review of the revised plan found six more cases (S1 to
S6).

The last column names the testbench runs that cover a finding by their
plusargs, with the bench in front (``engine`` for ``ctr_engine_tb``, ``top``
for ``davos_ctr_tb``), or the flow, sign-off or other test that covers it.
Every bench run is at ``CONTEXTS`` = 2. Coverage that does not exist yet is
marked open. The top's runs ``+test=registers``, ``+test=reset_domains`` and
``+test=reset_transfer`` check the Davos-CTR interface and answer no finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one state swap at the Farrow input, the old context's last
       carrier updates land after the swap, in the new context's
       integrators. Waiting for them instead costs 17 idle cycles a switch,
       over the limit of 16.
     - serious
     - Each loop swaps when the new context's first sample reaches it, the
       timing loop at the Farrow input and the carrier group at the
       derotator input. A switch has exactly 12 idle cycles.
     - engine ``+test=switch`` (back-to-back switches, bursts ending in a
       pilot block), engine and top ``+test=workload``
       (``switch_idle_cycles``), RTL assertions that every loop update
       belongs to the loop's context
   * - R2
     - On a schedule of A, B, A the single-port loop-state macro can be read
       for A's prefetch before A's write-back, so A restarts from its state
       of two bursts earlier.
     - serious
     - Write-back always precedes prefetch, and a context still held in the
       shadow registers is loaded from them.
     - engine ``+test=alternate`` (two contexts in a random order, also
       A, A and A, B, A). At ``CONTEXTS`` = 2 the loop-state macro is never
       read, so
       the order of write-back and prefetch on the macro is open until a
       bench runs at 3 or 4.
   * - R3
     - With one interpolant per input sample the timing NCO cannot follow a
       symbol-rate offset. Strobe and midpoint swap at each wrap and frame
       and pilot positions are lost.
     - serious
     - The NCO asks for zero, one or two interpolants per sample. A second
       one holds the burst read for a cycle. A burst gives 63 to 65 symbols
       and starts only with 65 free symbol-buffer entries.
     - engine ``+test=rate_offset``, engine ``+test=stall`` (symbol lane
       held at random)
   * - R4
     - RUNBIST entered during traffic raises ``BIST_EN`` while the macros are
       being written, loses accepted samples, sends March data out as symbols
       and clears every saved context.
     - serious
     - The bank drains first, ``MEN`` and ``BIST_MEN`` are low around every
       ``BIST_EN`` change, clock gates are open during BIST, and every
       context reacquires afterwards with the delivered-symbol counts
       cleared. ``func`` holds no BIST enable, so its transitions are timed.
     - engine ``+test=bist``, top ``+test=bist`` (entry in mid-traffic), top
       ``+test=bist_reset`` (a reset of each domain during BIST), RTL
       assertions on the idle cycles
   * - R5
     - With ``scan_en`` and ``test_mode`` registered at the engine's pins the
       engine shifts a cycle late and shifts its own ``scan_en`` register. A
       0 in a reset synchronizer clears a domain during shift.
     - serious
     - Clock, resets and scan controls are not registered at the pins,
       ``scan_en`` has a buffer tree, and test mode bypasses every reset
       synchronizer.
     - the scan flush test of both levels (``make scan-flush``, every chain
       of the engine's final netlist and of the top's netlist), the chain
       walk of the engine's floorplan check in CI, the engine's sign-off
       timing in ``shift`` mode, and the top's sign-off timing in
       ``shift`` mode (run record T5).
   * - R6
     - The pilot estimate sums scrambled pilots. The sum's phase is random,
       so the ambiguity correction turns the loop by a wrong multiple of 90
       degrees about three times in four.
     - serious
     - ``ctr_pl_descrambler`` gives each context its Gold sequence, saved
       with its state, and the top holds each context's scrambling start
       state.
     - engine ``+test=scramble`` (scrambling code other than 0, pilots on)
   * - R7
     - ``tdo`` changes on the falling edge of ``tck``, and an output delay of
       half the period counted from the rising edge leaves no time for the
       clock to output.
     - serious
     - The output delay of ``tdo`` and ``tdo_en`` is given against the
       falling edge, keeping 50% of the period, and the specification
       states the time to valid ``tdo``.
     - top ``+test=reset_domains`` and the top bench's check in every run that
       ``tdo`` moves only after a falling edge, and the top's sign-off
       timing in the three modes (run record T5, ``tdo`` output hold
       +0.17 ns at the fast corner).
   * - R8
     - The far engines' nets cannot pass the near engines. A stock abstract
       blocks every layer it uses, TopMetal1 included, and a 40 um strip has
       about 178 tracks against 200 to 300 nets.
     - serious
     - The engine has narrow TopMetal1 straps at a wide pitch and an
       abstract that blocks only its shapes. Its interface is about 119
       pins. Far nets run on TopMetal1 in the west arm and TopMetal2 in the
       south arm.
     - run records T1 and later (global route of the top on the engine's
       views), the routed top with no router violation (T2, T5). Global
       routing still reports overflow against its adjusted capacity, all
       with free tracks, which is open.
   * - R9
     - Utilization was counted without the macros, while the tools count
       cells and macros over the core. The planned outline read 68%.
     - serious
     - Utilization is counted as the tools count it, 52% for the engine,
       which gives a core of about 1,540 by 850 um and a die of about 4,800
       by 2,700 um.
     - floorplan check in CI (utilization counted with the macros),
       utilization in run record E1 and in the engine core table of the
       specification
   * - R10
     - On a VCM or ACM stream the frame-start message arrives after up to 63
       data symbols of the new frame have been sliced with the previous
       frame's constellation.
     - serious
     - The frame tracker predicts each header, and the context coasts from
       there until the frame's message is applied. Before its first message
       a context slices as QPSK.
     - engine ``+test=vcm``, engine ``+test=messages``, top
       ``+test=message_order`` (a message and a symbol of one context in
       one cycle), top ``+test=registers`` (three frames of context 5, so
       the coast of the third frame starts from a count cleared by the
       second frame's message)
   * - R11
     - At ``CONTEXTS`` = 3 the loop-state macro has no layout (64 words over
       three contexts).
     - minor
     - 16 words a context at every setting.
     - the top smoke test at ``CONTEXTS`` 2, 3 and 4
       (``tests/top/run_smoke.sh`` in scratch copies of the RTL), with
       traffic, RUNBIST and traffic again. Output compared with the model
       at 3 and 4 is open.
   * - R12
     - After ``rst_n`` a context's first prefetch reads unwritten words.
       After a core reset alone a context resumes its old state while the
       top's counts restart.
     - minor
     - A fresh flag per context, set by ``rst_n`` and after BIST, loads
       reset values.
     - engine ``+test=reset``, top ``+test=bist`` (its core resets), the four-state
       check of the top after the minimum resets (``make fourstate``, in CI)
   * - R13
     - The engine units add to about 19,500 cells against 18,000, with few
       flops allowed for the shadow state, pin registers and two loops.
     - minor
     - The engine outline is sized from the first synthesis's area, grown
       for scan, tie cells, clock tree and repair (25% on the first layout)
       and for decap and spares.
     - the cell budgets at ``CONTEXTS`` 2 and 4 and the engine core from
       the latest synthesis, in the specification's budget and floorplan
       tables

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - RUNBIST closes ``frm_ready`` while symbols are still buffered. The
       header decoder holds the symbol lanes until it can send its message,
       so the symbol buffers never empty and the drain never ends.
     - serious
     - Frame-start messages are accepted and discarded during the drain and
       the run. ``frm_ready`` never depends on symbols moving.
     - top ``+test=bist`` (started just before a frame-start message is
       due, with the symbol lanes stalled at random)
   * - S2
     - One missed PLHEADER leaves a context coasting for good, with its
       carrier loop switched off.
     - serious
     - A context that has coasted for 1,024 symbols without a message
       returns to its unlocked state (QPSK decisions, no prediction).
     - engine ``+test=missed``
   * - S3
     - One engine that stops accepting blocks a whole sample lane, and
       samples of one context split over two lanes can arrive out of order.
     - serious
     - Each lane has a short queue for each engine. All samples of a context
       must use one lane, a rule on the sender.
     - top ``+test=irregular`` (contexts on random lanes, random stalls,
       samples and messages for contexts 8 to 15), top ``+test=workload``
   * - S4
     - A release synchronizer on ``trst_n`` makes the TAP ignore its first
       ``tck`` edges after reset.
     - serious
     - The TAP's flops reset straight from ``trst_n``. ``tms`` must be 1
       while ``trst_n`` rises.
     - top ``+test=reset_domains``
   * - S5
     - TopMetal1 fill in the engine collides with the top's nets that run
       over it.
     - serious
     - A TopMetal1 corridor through the engine is kept free of straps and
       fill, density is met outside it, and every TopMetal1 shape is in the
       abstract, each fill piece grown by 1.4 um, so that the top's wires
       keep the 3 um that the kit asks from fill (TM1Fil.c).
     - floorplan check in CI (corridor free of straps), the engine's DRC
       with its fill (density rules included), the routed top and LVS and
       DRC of the merged top GDS (T5), where only the density rules measured
       over the L's bounding box fail, and the kit's main and maximal decks
       on cuts of the merged GDS across the engines' edges and over the
       engines (``make davos_ctr-cut-drc``), which flag nothing (release
       record R12).
   * - S6
     - After BIST the context served last keeps its old live or shadow
       state while the top clears its counts, so its frame positions are
       wrong.
     - serious
     - Fresh flags override live, shadow and macro state, and the live and
       shadow context tags are invalidated at the end of BIST.
     - engine ``+test=bist`` and top ``+test=bist`` (output after BIST
       compared with a fresh model)

Review of the supply plan
-------------------------

The redesigned supply and the 52% engine outline were reviewed against the
plan's budgets by reading only, before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Landing channels about 33 um wide per rail, two per edge with
       clearance, cut from the engine's TopMetal2 as built, leave 330 um of
       its height for fill pieces of at most 10 um at 3 um spacing (59% local
       cover at most): about 19% against TM2.c's 25%.
     - serious
     - The landing straps lie in supply bands of the top outside the engines,
       along the south edge and the north edge of the west arm, joined to the
       ends of the engines' TopMetal1 straps. The engines' TopMetal2 is
       unchanged.
     - the engine's ``drc`` (E4), the top's ``ir`` (T6)
   * - P2
     - Utilization is counted two ways: 51.64% by the specification and
       50.11% by the sign-off command on the same layout. An outline sized
       from the command's figure would be 30 um lower than 52% needs and
       squeeze the TopMetal2 density under 25%.
     - serious
     - The specification's count, the die-area goal of 1,600,000 um2 and a
       floorplan check bounded on both sides (51% to 53%).
     - ``make ctr_engine-check`` (fails at a 55% target), the engine's
       ``goals`` (E4)
   * - P3
     - The plan gave the top 1.3% of drop while its limit was 1.1%, and the
       elbow, which read up to 18 mV in T4, had no landing strap or estimate
       of its own.
     - serious
     - The limits hold 0.3% in the engine and 1.3% at the top. The elbow has
       two taps and its part of the south landing strap, with an estimate of
       its own in the specification.
     - ``ir`` at both levels (E4, T6)
   * - P4
     - Straps of 35 um or more need slits (Slt.i). Engine 1's straps carry
       about 15 mA of engine 0's current as well as their own, about 6 mV
       across engine 1.
     - minor
     - The kit's extra rules hold TopMetal2 to 30 um without slits
       (Slt.c.TM2), which the first release's 33 um landing straps broke
       (release record R1). Every strap now stays under 30 um (landing
       straps 29 and 20 um, tap pins 28 um, engine straps 14 um, elbow
       straps 20 um). The west arm is worked as one line fed from both bands
       in the specification (4.5 mV worst, in engine 0).
     - the kit's extra rules on the top (release record R2), ``ir`` (R2)

Review of ECO 1
---------------

ECO 1 changes the reset of the lane-enable synchronizer on the routed layout
of release 1.1, to fix the ``reg_rst_n`` case of run ``concurrent``. Its
plan, which reset both stages of the synchronizer with the configuration
reset, was reviewed before the ECO was signed off, against the requirements,
the RTL and the constraints. The plan was then changed as E1 asks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With both stages cleared asynchronously, the lane enables change
       between clk edges. They reach a lane queue's count, write pointer,
       entry clock gate and ``lane_ready``, and the drop count, by paths of
       different delay. For a fall of ``reg_rst_n`` within a few hundred
       picoseconds of an edge, ``count`` can take the push while
       ``write_ptr`` does not, so the queue's count and pointers stay apart
       until ``rst_n``, and later pops return stale entries for the wrong
       context. ``scripts/reset_reach.tcl`` put that window at 1.64 to
       3.82 ns before the edge at the slow corner.
     - serious
     - Only the first stage takes the configuration reset. The output stage
       passes the clear on at a clk edge, so one flop for each context
       decides every sample in a cycle. The interface counts the edges: the
       first edge's sample is kept, the second is free only for a fall less
       than 1.5 ns before the first edge, and from the third every sample
       is dropped and counted.
     - ``make eco1-reset-reach`` (the clear reaches only the output stage
       within a cycle), the top's ``crossings``, top ``+test=reset_sweep``
       and ``+test=concurrent +seed=8`` on RTL and both netlists. A
       gate-level sweep with SDF delays was not run.
   * - E2
     - A sweep in zero-delay simulation, at eight phases of the clk period,
       cannot see a window of a few hundred picoseconds, and a rule given in
       nanoseconds cannot be checked there exactly.
     - moderate
     - The rule counts clk edges, which the bench checks exactly, and the
       nanosecond bound of the second edge comes from static timing.
     - top ``+test=reset_sweep``, ``make eco1-reset-reach``
   * - E3
     - After the reset, a ``LOOP`` write that sets ``enable`` opens the
       lanes, and the first samples can complete a partly filled burst
       before the ``FRAME`` write lands, so that burst runs with the new
       ``LOOP`` and the cleared ``FRAME``.
     - minor
     - The interface tells you to write ``FRAME`` before the ``LOOP`` write
       that sets ``enable``.
     - top ``+test=reset_sweep`` (both orders)
   * - E4
     - The engines' configuration snapshot has no reset. A configuration
       read at the edge at which the fall reaches the configuration words
       can take a mix of old and cleared bits. This holds in release 1.1
       too.
     - minor
     - Up to release 1.4, none in the design, and the interface allowed the
       mix. From release 1.5, ECO 2 takes ``reg_rst_n`` into the
       configuration reset's synchronizer as data, so the words clear just
       after a ``clk`` edge and no read takes a mix (see Review of ECO 2).
     - gate-level sweep of the fall with SDF delays, which shows the mix on
       release 1.4 and none on ECO 2 (run record H1)

The review also worked through these cases without a fault: ``rst_n`` alone
and together with ``reg_rst_n`` in either order, ``trst_n``, the release of
the configuration reset on the rewired flops (their input is 0 until a write
several ``reg_clk`` cycles later), a ``LOOP`` write in the first access after
the reset, BIST started during or just after the reset, scan shift and the
test-mode reset bypass, and equivalence through the spare gates.


Review of the engine's clock gating
-----------------------------------

Release 1.3 clocks each register bank of the engine only in the cycles that
can load it (Davos-CTR specification, Clock gating and power). The changed
plan was reviewed with only the requirements and the plan in hand. The
reviewer worked a burst switch with state save and restore, the first sample
after a gated stretch, BIST start and scan shift with the gates closed, setup
and hold at the gates' enables, and the loop latencies through it. Where a
finding rests on a detail that the plan left open, the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the top unchanged, an engine exactly at its goal of 37.3 mW gives
       4 x 37.3 + 26.2 = 175.4 mW, over the top's goal of 173.0 mW, and the
       plan gave no baseline for either goal.
     - minor
     - The plan names P1's figures (41.5 and 192.2 mW, typical corner,
       workload activity on the layout's netlist) as the base of both goals
       and states that the top's goal needs each engine at 36.7 mW or less.
     - the ``power`` check and the ``power_mw`` goals of both levels
   * - G2
     - The predicted saving of 12.6 mW could not be rebuilt from the banks
       listed. The listed banks could save at most 9 mW, and the cost of the
       gates and enable flops was not subtracted.
     - minor
     - The plan gives the gated flops by kind and predicts about 9 mW less
       the gates' cost. P1's 12.6 mW stays as the bound of its causes.
     - release record R5, before and after P1
   * - G3
     - The symbol-rate stages, the pilot angle stages and the SRAM read-data
       flops have no load condition of their own, so the assertion that a
       bank never loads with its gate closed cannot fail there. An enable
       taken one stage early would shift the flags against the data
       unseen by any assertion.
     - minor
     - These banks are checked by the benches' reference comparison of every
       symbol and status word, on RTL and both netlists. Moving the round
       stage's gate of the derotator, or of its flags, to the valid bit one
       stage early failed engine ``+test=workload`` and ``+test=switch``
       (symbol 1 and symbol 64 of context 0 came out zero).
     - every engine and top run, and the mutants
   * - G4
     - A valid or pending flag placed inside the bank that its own gate
       drives would stick once its gate closes, so a lone symbol would be
       written again and again, or a held message applied again 4,096
       symbols later.
     - serious if built so
     - The plan keeps every valid, pending and overwrite flag and every
       enable flop outside the banks that its gates drive. The RTL does.
     - engine ``+test=stall +seed=2``, ``+test=messages``, ``+test=missed``
   * - G5
     - The pilot rotation's gate is closed after a reset. Without a reset of
       its own, the rotation would keep its power-up value until the first
       pilot block, and the NCO would add it on every update.
     - minor
     - The rotation keeps its asynchronous reset behind the gate, and the
       plan says that every register that resets keeps its reset.
     - ``make davos_ctr-fourstate``, engine ``+test=workload``
   * - G6
     - A decoded enable behind the datapath gate needs that gate open an
       edge earlier than its bank. If the read-data gates' enable flops ran
       on the datapath clock, the first word read after an idle stretch
       would be lost.
     - minor
     - The plan states that each enable flop decodes flops of its own
       clock. The SRAM wrappers, queues and context controller run on the
       ungated clock, and only the carrier path's gates sit behind the
       datapath gate.
     - engine ``+test=switch`` and ``+test=bist +seed=4`` (first bursts
       after idle, reset and BIST)
   * - G7
     - The plan did not say whether a write-back can start before the
       outgoing context's carrier words reach the shadow, and at
       ``CONTEXTS`` = 2 the prefetch reads, and so the shadow enable's
       term for reads in flight, are never exercised.
     - minor
     - A burst is chosen only after the previous carrier swap, so a
       write-back starts after it. The plan states that the reads-in-flight
       term is exercised only at three or more contexts.
     - write-back: engine ``+test=switch``; reads in flight:
       ``make ctr_engine-contexts``, every engine run at ``CONTEXTS`` = 3
       and 4 with each prefetched word checked against its write-back and
       each swap against the saved state (``switch``: 651 and 868 cycles
       with a read in flight). The prefetch phase keeps the gate open in
       each of those cycles too, so the term stands alone only if
       ``bist_req`` fell during a prefetch, which the BIST sequence rules
       out
   * - G8
     - A burst-buffer word holds two samples. If one read filled two queue
       entries, one entry gate would open for the two, and every second
       sample would be lost.
     - note
     - One read fills one entry, and the plan says so.
     - the queue assertion in every engine run

The review also worked these cases without a fault: the shadow's captures
for a kept, a fresh and a shadow-hit context, BIST requested in the middle of
a switch, the first symbol after an idle stretch through every stage, BIST
reads through the read-data gates, scan shift with every gate open and
capture with the scan-loaded enables, setup and hold at the enables at both
corners, and the loop latencies, one sample a cycle and the 12 idle cycles
of a switch, which no gate changes.

Each assertion of the new gates was seen to fail once. With the carrier-swap
term left out of the shadow's enable, the current tail in place of the next
one in a symbol-buffer entry's enable, or the last drain cycle left out of
the status word's enable, engine ``+test=faint`` or ``+test=stall +seed=2``
stopped on the assertion ("shadow loaded with its clock gated", "queue entry
written with its clock gated", "status loaded with its clock gated").

Speed-grade review
------------------

The 150 MHz grade (release 1.4, the specification's section on speed grades)
was reviewed with only the requirements and the revised plan in hand. The
review worked the skid lanes cycle by cycle (a steady stream, ready low for
one and two cycles, a skid register that fills and drains) and found order
kept and no bubble. It recomputed the grade's port budgets, throughput,
power, drop, memory reads at 150 MHz and the trunk's slew, and found them
right. It found three faults in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - As the plan was written, only the transfer was registered. A symbol
       taken in the last cycle of a BIST drain would then be counted after
       the counts restart, and every later tag of its context would be one
       too high.
     - medium
     - The frame dispatch registers the clear with the transfer, both reset
       by ``rst_n``, so its stored counts are the 1.3.1 counts one cycle
       later for every input, and a message's tag is the 1.3.1 count of its
       own cycle. The plan now says so.
     - ``make frame-dispatch-proof`` (in CI): a k-induction proof that the
       frame dispatch's ports and every context's count equal release
       1.3.1's for every input sequence after reset, and a copy that clears
       on the same cycle's clear fails it; top ``+test=bist +seed=6``,
       ``+test=bist_concurrent +seed=9`` and ``+test=message_order``
   * - V2
     - Adding the registered transfer to the count in the message's cycle
       puts a compare and a 12-bit increment on the frame-start path, which
       missed by 0.29 ns at 6.6667 ns on release 1.3.1's layout.
     - medium
     - The sums are formed from flops alone (stored count, registered
       transfer and clear), and ``frm_msg`` selects among them as it
       selected the counts. The build for 6.6667 ns sizes the select path.
     - sign-off slack at 150 MHz (run record G2)
   * - V3
     - The plan's budget for ``symN_ready`` (3.07 ns less uncertainty,
       setup and 2.5 ns of logic) gave +0.02 ns, while G1 read -0.534 ns.
       The text left out the skew between the reference register and the
       capture registers (0.46 ns in G1) and the derate.
     - low
     - The plan counts up to 0.5 ns of that skew and the derate, which
       leaves about 1.9 ns for logic after ``symN_ready``.
     - G1's and G2's path reports

The review could not settle from the documents two figures that a build
gives: the engine's slack at 6.6667 ns, and whether a build for that period
still fits the engine's fixed outline at its 53% utilization check. Run record
G2 gives both (setup +0.478 ns; 52.42% for 33,050 cells).

Review of ECO 2
---------------

ECO 2 (release 1.5) makes the configuration reset's synchronizer sample
``reg_rst_n`` as data, so the configuration words clear just after a ``clk``
edge (the specification's section on the configuration reset). It was
reviewed with only the requirements and the revised plan in hand. The review
worked the other resets, both resets together, scan and the test-mode
bypass, BIST, ``clk`` stopped or slow, accesses around the reset, the
crossings scheme and the plan's bounds, and found nine faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan said zero-delay simulation fits the rule for every fall
       time. For a fall up to 1.0 ns after an edge the rule makes that edge
       C, while a zero-delay first stage takes the fall one edge later, so a
       bench held to the gate-level bounds would fail.
     - medium
     - The plan gives the zero-delay case on its own (C is the first edge
       after the fall) and counts the release in the same frame as the fall.
     - ``reset_sweep`` on the patched RTL and both netlists, gate-level
       sweep of the fall (run record H1)
   * - W2
     - The plan derived its 1.0 ns and 3.1 ns bounds from one insertion range
       for both corners, which cannot hold at both.
     - medium
     - The plan quotes each corner's window from the layout (slow 2.48 to
       3.02 ns after an edge, fast 1.08 to 1.29 ns, by static timing), and the
       reach check fails when a corner's window leaves the stated bounds. The
       gate-level sweep took the fall at the edge up to 3.14 ns after it, since
       its flops sample at the clock edge itself, so the upper bound became
       3.2 ns.
     - ``make davos_ctr-cfg-reset-reach`` and ``-150``
   * - W3
     - The plan gave no constraint for the new path from ``reg_rst_n`` into
       the first stage's ``D``.
     - medium
     - None needed in the SDC: ``reg_rst_n`` already has a 40 ns maximum
       delay and no hold check as an asynchronous input, which takes the new
       path. The plan now says so, and the crossings entry names the
       synchronizer.
     - sign-off's constrained, exceptions and crossings checks on the ECO
   * - W4
     - Sign-off follows no clear arc, so the clear's reach is only the
       project's check, and a reader left off its list, such as
       ``u_enable_sync``'s output stage, would go unchecked.
     - medium
     - The check finds every endpoint of the second stage by query (618,
       ``u_enable_sync`` among them), at both periods with the SDC's
       uncertainty and 5% variation, and ``make signoff`` runs it.
     - ``make davos_ctr-cfg-reset-reach`` and ``-150``. The same check on
       release 1.4's layout failed (release record R8).
   * - W5
     - RUNBIST is loaded and the run drains with a symbol lane held. A
       ``reg_rst_n`` pulse of minimum length falls and rises during the
       drain. ``ctr_mbist`` samples the abort only when the drain ends, so
       March C- then runs although the reset should have ended the run.
     - medium
     - ``ctr_mbist`` holds the abort in a flop from any cycle until the
       next run starts, so the pulse ends the run (release 1.6).
     - top ``+test=bist_reset``, with four pulses inside a drain held by the
       symbol lanes and four falls 0 to 9 ``clk`` cycles after the entry
   * - W6
     - The plan did not say what a burst completed by a sample kept after
       the fall does, or what becomes of a partly filled burst.
     - medium
     - The plan now states the interface's rule, unchanged by the ECO: the
       burst runs on the words its read takes and delivers its symbols, and
       a partly filled burst waits, with its loop state, for the context to
       be enabled again.
     - ``reset_sweep`` and ``concurrent`` (cleared-word references)
   * - W7
     - The plan said a lane decision and a read at one edge see the same
       state, while its table shows them one edge apart.
     - low
     - Reworded: a sample at edge n is dropped exactly when a read at edge
       n - 1 takes the cleared words.
     - gate-level sweep (run record H1)
   * - W8
     - The plan still said every reset is asserted asynchronously.
     - low
     - The Resets section now says that the configuration's synchronizer
       asserts and releases on the clock.
     - crossings check of the ECO (synchronizer entry for ``reg_rst_n``)
   * - W9
     - At power-up with ``clk`` not yet running, the words keep their
       power-up state.
     - low
     - The integration notes ask for ``reg_rst_n`` low until ``clk`` has run
       8 cycles, which the minimum length already asks for.
     - four-state check (reset with ``clk`` running)

The review also worked these cases without a fault: the table counted from C,
a write in flight, the first access after the release, the minimum length,
``rst_n``, ``trst_n`` and the engines' synchronizers alone and together with
``reg_rst_n``, scan and the test-mode bypass, the three-pin rewire and the
throughput figures.

Review of release 1.6
---------------------

Release 1.6 lets a context's two burst slots fill as one ring, reserves 67
symbols a burst, holds a BIST abort until the next run, and adds two checks of
its own on the layout: the skew of the ``rst_n`` release between the top and
the engines, and the timing of the test-mode reset bypass. One fresh reviewer
worked these changes against the requirements, the specification and the RTL,
with a testbench of its own around ``ctr_mbist`` and the top bench's
``symbol_limit`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A reset or an exit from Run-Test/Idle that reaches ``ctr_mbist`` in
       the last cycles of the last March C- element or during its disable and
       release steps leaves done = 1, while the interface said done stays 0
       after any reset during BIST.
     - low
     - None in the RTL, since March C- has finished and the result is
       complete. The interface now states this window.
     - the reviewer's testbench around ``ctr_mbist`` (abort from cycle 61 of
       78 gives done = 1), and ``make davos_ctr-bist-result`` on the top
       (an exit from Run-Test/Idle, ``reg_rst_n`` or ``trst_n`` as the last
       element ends gives done = 1 and the run's result, an exit inside it
       done = 0)
   * - B2
     - The bypass check times each reset against a 40 ns bound from a clock
       edge and no removal, but no document said when a tester may move a
       reset in test mode, so a reset released at a capture edge could let
       some flops capture a cycle before others and the check would pass.
     - low
     - The integration notes now ask for each reset to move only with the
       scan clocks stopped and no clock pulse for 40 ns (50 ns for
       ``trst_n``), which is what the check times.
     - ``make davos_ctr-reset-bypass``

The review also worked these cases without a fault: the 8-entry room margin
against the top's pipeline, a burst of the same context starting while the
other slot fills, a reader finishing before the other slot is full, reads
stalled by the queue or a hold, the BIST clear, one macro for each context,
the readiness table, the bound of 62 to 67 symbols and every user of the
reservation, the two-edge tolerance of the reset skew for every transfer from
the top to an engine after reset, an engine released first, and ``reg_rst_n``
before and after the entry to Run-Test/Idle.
