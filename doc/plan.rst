Davos-CTR specification
=======================

Davos-CTR is the carrier and timing recovery bank of a full-band DVB-S2
satellite set-top demodulator. It takes complex baseband samples from the
channelizer at two samples a symbol, recovers symbol timing and carrier phase
for eight transponders, and hands derotated symbols with frame and pilot
flags to the header decoder. The header decoder answers with one frame-start
message per frame, which gives the frame's modulation and, through its tag,
where the frame started. The bank is built in IHP SG13G2 for a core clock of
137.5 MHz.

The ports, registers, handshakes and reset lengths are specified in the
Davos-CTR interface.

Structure
---------

The top level ``davos_ctr`` contains four copies (``u_engine0`` to
``u_engine3``) of one hardened partition, ``ctr_engine``, and the shared units
around them. Each engine time-shares one datapath between ``CONTEXTS``
contexts. A context is the complete loop state of one transponder.
``CONTEXTS`` is set to 2 in ``ctr_pkg``, and the engine is never instantiated
with a parameter override. The RTL also works at 3 and 4, the other settings
allowed, but 2 came nearest the cell budget in the first synthesis (see
`Budgets`_). The bank serves ``4 * CONTEXTS`` transponders, eight at this
setting, and the rate of each engine does not depend on ``CONTEXTS``.

Contexts are numbered 0 to 7 at the top (``4 * CONTEXTS - 1``). Context ``g``
belongs to engine ``g mod 4`` as its local context ``g div 4``, so engine 0
serves contexts 0 and 4. The context fields at the ports are 4 bits wide. A
sample or frame-start message for contexts 8 to 15 is dropped at the top and
counted, and the registers of those contexts read as zero and take no writes.

Samples flow from the four sample lanes through ``ctr_lane_dispatch`` to the
engine that owns the context. Each lane has a queue of four samples for each
engine, so samples for one engine pass those waiting for another, and a lane
stops accepting only when one of its queues is full. Each engine takes from
its four queues round robin. The sender must put all samples of one context
on one lane, which keeps them in order. Samples of a disabled context are
dropped and counted.

Engines 0 and 1 deliver to symbol lane 0 and engines 2 and 3 to symbol lane
1, through ``ctr_symbol_arbiter`` (round robin, no bubbles).
``ctr_frame_dispatch`` counts the symbols delivered for each context and tags
each frame-start message with that count before it passes the message to the
owning engine.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 24 60 16

   * - Unit
     - Job
     - Estimate, cells
   * - ``ctr_lane_dispatch``
     - routes samples by context, one queue per engine in each lane
     - 1,800
   * - ``ctr_frame_dispatch``
     - delivered-symbol counters, tags and routes frame-start messages
     - 1,000
   * - ``ctr_symbol_arbiter``
     - merges two engines onto each symbol lane, in order for each context
     - 900
   * - ``ctr_reg_port``, ``ctr_regfile``
     - register port in ``reg_clk``, handshake into ``clk``, per-context and
       global registers in ``clk``
     - 4,900
   * - ``ctr_stats``
     - per-context lock and MER statistics from the engines' status
     - 2,500
   * - ``ctr_mbist``
     - March C- on all 16 macros through the engines' BIST ports
     - 800
   * - ``ctr_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE and RUNBIST
     - 400

Engine
------

Each engine contains the units below. SRAMs, clock gates and synchronizers are
used only through their wrappers (``ctr_sram_2p``, ``ctr_sram_1p``,
``ctr_clock_gate``, ``ctr_sync``).

.. list-table:: Engine units
   :header-rows: 1
   :widths: 30 54 16

   * - Unit
     - Job
     - Estimate, cells
   * - ``ctr_burst_buffer``
     - writes samples by half-word bit mask into two 2P 256x32 macros, reads
       bursts
     - 800
   * - ``ctr_farrow``
     - cubic Lagrange Farrow interpolator, I and Q
     - 4,000
   * - ``ctr_gardner``, ``ctr_timing_loop``
     - Gardner detector at two samples a symbol, PI filter, fractional-interval
       NCO
     - 1,800
   * - ``ctr_derotator``, ``ctr_sincos``
     - complex multiply by the NCO phase from a quarter-wave table in logic
     - 2,800
   * - ``ctr_slicer``
     - QPSK, 8PSK, 16APSK and 32APSK decisions (ring by magnitude, then
       sector)
     - 2,500
   * - ``ctr_phase_detector``, ``ctr_carrier_loop``
     - cross product, PI filter with frequency integrator, phase NCO
     - 1,800
   * - ``ctr_pl_descrambler``
     - per-context PL scrambling sequence for the pilots
     - 300
   * - ``ctr_pilot_estimate``
     - phase of each 36-symbol pilot block, ambiguity correction
     - 1,000
   * - ``ctr_frame_tracker``
     - frame position, modulation, pilot positions, ``sof`` and ``pilot``
       flags, pending frame-start messages
     - 600
   * - ``ctr_engine_stats``
     - lock detector and MER sums, status of each burst
     - 1,200
   * - ``ctr_context_ctrl``
     - burst scheduler, loop-state swap through shadow registers and the 1P
       macro
     - 1,800
   * - ``ctr_symbol_buffer``
     - output symbols in a 2P 256x32 macro
     - 300
   * - ``ctr_engine_bist``
     - BIST collar for the four macros, fail flag per macro
     - 600

The estimates add up to about 19,500 cells against the budget of 18,000. The
first synthesis gave more at every setting (see `Budgets`_).

``ctr_timing_path`` groups the Farrow, Gardner detector and timing loop, and
``ctr_carrier_path`` groups the derotator and every unit after it up to the
symbol buffer. Every pipeline stage holds at most one multiply-add (a 12x12
multiply and an add), which is what fits in 7.27 ns at the slow corner. The
Farrow, the 32APSK slicer and the cross product hold the critical
multiply-adds.

One sample enters the Farrow in each cycle of a burst. For each input sample
the timing NCO asks for zero, one or two interpolants, which alternate between
midpoint and strobe. When it asks for two, the timing path raises ``hold`` and
the burst read leaves a one-cycle bubble, so a burst spends 128 cycles at the
Farrow input plus one for each hold.

The interpolant spacing is one sample less the loop output ``v``. The timing
loop clamps ``v`` and its integrator to ``V_MAX`` = 2^19 - 1 in units of 2^-24
sample, just under 1/32 of a sample. Interpolant ``k`` of a burst therefore
lies at least ``k * 31/32`` samples after the burst's first sample, wherever
the previous burst left the fractional interval, and at most
``(k + 1) * 33/32`` samples after it. A burst of 128 samples gives 124 to 133
interpolants, that is 62 to 67 symbols, at every loop setting and for every
input.

.. list-table:: Symbols and cycles of a burst of 128 samples
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interpolant spacing
     - Symbols
     - Holds
     - Cycles at the Farrow input
   * - within 1/128 of a sample of nominal (about 7,800 ppm)
     - 63 to 65
     - 0 to 2
     - 128 to 130
   * - at the upper clamp, 1/32 closer
     - 66 or 67
     - 4 or 5
     - 132 or 133
   * - at the lower clamp, 1/32 wider
     - 62 or 63
     - 0
     - 128
   * - swinging between the clamps from one loop update to the next
     - 62 to 67
     - up to 33
     - up to 161

A hold needs ``v`` > 0. A steady spacing gives about ``128 * v / (1 - v)``
holds a burst (``v`` in samples). Two holds less than 30 samples apart need
``v`` to change sign twice in between, and the loop updates ``v`` once a
strobe, so even a loop whose ``v`` swings between its clamps holds at most
once in four samples.

A burst starts only when the symbol buffer has 67 free entries
(``BURST_SYMBOLS_MAX`` in ``ctr_pkg``) that no burst in progress has
reserved. A burst reserves 67 entries at its carrier swap, and each of its
symbols moves from the reservation to the carrier path as it leaves the
timing path. The carrier path is therefore never stalled, and no symbol is
lost however long the symbol lanes are held.

Bursts and switches
-------------------

Samples of a local context fill that context's two burst slots of 128
samples in turn. Each slot is 64 words of two samples in the burst-buffer
macros (see `Memories`_). The two slots form one ring of 256 entries. A word
of the slot being read is free again once both of its samples have been read,
so the next burst of the same context fills behind the reads, and a write
never meets the read of its word. The engine reports room for a context
(``smp_ready``) while at least 8 entries of its ring are free, which covers
the four samples that can be on their way when ``smp_ready`` falls and four
more. A burst of context ``c`` may start when a slot of ``c`` is full and the
symbol buffer has room as above. Ready contexts are served round robin.

Between the last sample of one burst and the first sample of the next there
are exactly 12 idle cycles whenever the next burst is ready. If the last
sample enters the Farrow in cycle ``t``, the next first sample enters in cycle
``t + 13``. Twelve cycles is the latency limit of both loops, so each loop,
even at its limit, has finished the last update of the old context before its
state is saved. With the RTL's loops (10 and 11 cycles, see
`Loop latencies`_) the timing is:

* The timing state is swapped at ``t + 13``, when the first new sample is at
  the Farrow input (``t_swap``). The timing loop's last update is in use from
  ``t + 10``.
* The last old symbol reaches the derotator at ``t + 5`` (``FARROW_LATENCY``)
  and its carrier update is in use from ``t + 16``. The carrier state is
  swapped at ``t + 18``, when the first new symbol reaches the derotator
  (``c_swap``, exactly ``FARROW_LATENCY`` cycles after ``t_swap``).

The carrier group swaps the state of its loop, descrambler, pilot estimate,
frame tracker and statistics together. With both loops at their limit, a
single swap point at the Farrow input would need 12 + 5 = 17 idle cycles, one
more than the limit of 16.

The next burst is chosen in the cycle after its slot fills, but not before
the carrier swap of the burst ahead of it, and its configuration is requested
in the same cycle. The time from the choice to its first sample at the Farrow
depends on where its loop state comes from, with the configuration beats
answered two cycles after the request as the top does. The next burst is
ready, and gets exactly 12 idle cycles, when its last sample enters the burst
buffer by the cycle in the table, one cycle after the engine takes it at its
sample pins, and the symbol buffer has its room. A burst that fills later
waits for its own path. At the full input rate a context that follows itself
is always ready, because its next slot fills behind the reads of the running
burst.

.. list-table:: Readiness of the next burst (last sample of the running burst at the Farrow in cycle ``t``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Loop state of the next context
     - Choice to first sample, cycles
     - Ready if filled by
     - First sample if filled in cycle ``b`` after that
   * - live, in the shadow registers, or zero-filled with no write-back
       (every burst at ``CONTEXTS`` = 2)
     - 16
     - ``t - 4``
     - ``b + 17``
   * - zero-filled after a write-back
     - up to 22
     - ``t - 10``
     - ``b + 23``
   * - prefetched from the loop-state macro
     - up to 25
     - ``t - 13``
     - ``b + 26``

The burst starts 10 cycles after the choice, when the sixth configuration
beat is in, and its first sample reaches the Farrow 6 cycles later through
the burst-buffer macro and queue. After a write-back of the shadow registers,
the loop state is ready 16 cycles after the choice for a zero fill and 19 for
a prefetch, which delays the start.

Every switch drains the loops, also when a context follows itself (A then A).
A context's output then depends only on its own samples and never on the
schedule, and the reference model runs one context at a time.

.. list-table:: Burst period and throughput at 137.5 MHz
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - Symbols a burst
     - Cycles a burst
     - Per engine, Msym/s
     - Bank, Msym/s
   * - 128 samples and 12 idle cycles
     - 64
     - 140
     - 62.86
     - 251.4
   * - with one hold bubble
     - 64
     - 141
     - 62.41
     - 249.6
   * - budget
     - 64
     - 142
     - 61.97
     - 247.9
   * - limit of 16 idle cycles a switch
     - 64
     - 144
     - 61.11
     - 244.4
   * - spacing at the upper clamp, average
     - 66.06
     - 144.13
     - 63.03
     - 252.1
   * - spacing at the lower clamp, average
     - 62.06
     - 140
     - 60.95
     - 243.8

The first four rows are at two samples a symbol. The budget of 142 cycles
covers the two holds that a burst can have within 1/128 of the nominal rate.
It gives 61.97 Msym/s an engine and 247.9 Msym/s for the bank, whatever the
value of ``CONTEXTS``. At ``CONTEXTS`` = 2 the bank serves eight transponders
at 15 Msym/s, and fewer, faster transponders up to that total.

At the clamps a symbol is 1/32 shorter or longer than two samples. At the
upper clamp the holds add 4.13 cycles a burst and the burst carries 2.06 more
symbols. At the lower clamp a burst carries 1.94 fewer symbols in 140 cycles,
because the transponder itself is that much slower, and the engine still takes
128 samples in 140 cycles. A loop that swings between its clamps stretches a
burst to at most 173 cycles, 50.9 Msym/s at 64 symbols a burst.

The workload run of each testbench (``+test=workload``) prints
``FIGURE symbol_rate_msps`` and ``FIGURE switch_idle_cycles``.

.. list-table:: Workload runs at ``CONTEXTS`` = 2
   :header-rows: 1
   :widths: 40 30 30

   * - Testbench
     - Symbol rate, Msym/s
     - Idle cycles a switch
   * - engine (``ctr_engine_tb``)
     - 62.85
     - 12
   * - top (``davos_ctr_tb``)
     - 251.64
     - 12

Loop latencies
--------------

Loop stability at the acquisition bandwidth limits each loop to 12 cycles.
The timing loop runs from the Farrow input to the corrected fractional
interval, the carrier loop from the derotator input to the corrected phase at
the sine-cosine table. Both latencies are asserted in the RTL.

.. list-table:: Timing loop, 10 cycles (sample at the Farrow input in cycle t)
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - t
     - ``mu`` from the NCO position, Lagrange coefficients
   * - t+1 to t+3
     - three Horner steps, one multiply-add each
   * - t+4
     - scale, round and saturate the interpolant
   * - t+5
     - Gardner strobe difference (the strobe is at the derotator input)
   * - t+6
     - products with the midpoint, I and Q
   * - t+7
     - sum of the I and Q products (timing error)
   * - t+8
     - proportional term and integrator
   * - t+9
     - interpolant spacing from both terms
   * - t+10
     - NCO steps with the corrected spacing

.. list-table:: Carrier loop, 11 cycles (strobe at the derotator input in cycle t)
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - t
     - strobe registered
   * - t+1
     - phase to the sine-cosine table, frame tracker and descrambler step
   * - t+2
     - four products
   * - t+3
     - add, round and saturate (symbol to the symbol buffer and the slicer)
   * - t+4 to t+6
     - slicer: magnitude and squared radius, ring and sector boundaries,
       decision
   * - t+7
     - cross products and miss distance
   * - t+8
     - phase error ``Im(y * conj(d))``, zero while coasting
   * - t+9
     - proportional term and integrator
   * - t+10
     - phase NCO update, with the pilot rotation and frequency integrator
   * - t+11
     - table reads the corrected phase

Loop state
----------

Every context owns 16 words of 64 bits in the loop-state macro at address
``{ctx[1:0], word[3:0]}``, at every value of ``CONTEXTS``, so the 1P 64x64
macro holds four contexts exactly. Words 0 to 3 are reserved for the timing
state (``TSTATE_W`` = 256 bits) and words 4 to 15 for the carrier state
(``CSTATE_W`` = 768 bits). The state in use is smaller, and only the words
that hold it are saved. The bits above them are asserted to be zero at every
swap.

.. list-table:: Saved loop state of one context
   :header-rows: 1
   :widths: 18 14 68

   * - Macro words
     - Bits used
     - Contents
   * - 0 to 2
     - 165 of 192
     - timing NCO position, loop filter (two registers), next interpolant
       type, Farrow history (three I and Q samples), Gardner strobe and
       midpoint
   * - 4 to 7
     - 253 of 256
     - carrier phase, frequency and integrator (96), frame tracker (81),
       descrambler registers (37), pilot sum (32), lock detector (7)

At a swap the unit loads ``state_in`` into its live registers, and the
context controller captures ``state_out`` (the value before the swap) into
its seven shadow words in the same cycle. During each burst the controller
first writes the shadow words back to the macro (7 cycles) and then
prefetches the next context into them (7 cycles and two of read latency).
The 16 cycles fit in any burst. Write-back comes first so that a schedule of
A, B, A never reads A's words before they are written. Two cases skip the
macro:

* When the next context is the one held in the shadow registers (A, B, A), it
  is loaded from the shadow registers, and its write-back and prefetch are
  skipped.
* When the next context is the one just served (A, A), the live registers are
  kept (``state_in`` = ``state_out``).

At ``CONTEXTS`` = 2 the next context is always either the live one or the one
in the shadow registers. The macro is still written when a context follows
itself, but the prefetch never reads it in normal operation. Prefetch reads
from the macro happen only at ``CONTEXTS`` 3 and 4. Runs at the chosen
setting therefore never exercise that read path. The engine testbench still
sees what was written, because a BIST session that begins with a read of
zeros reads the macro's words before March C- overwrites them.

Each local context has a fresh flag in flops. It is set by ``rst_n`` and at
the end of BIST, and cleared at the context's first swap. While it is set,
zeros are shifted into the shadow words instead of the prefetch, and the swap
loads zeros, whatever the source (live, shadow or macro). At the end of
BIST the live and shadow context tags are also invalidated, so no later swap
takes state from them. Shadow words whose tag is invalid hold no context, and
they are never written back, so the macro keeps the zeros that BIST left until
a context is swapped out behind another one. Every context therefore restarts acquisition
after a core reset or BIST, in step with the top, whose delivered-symbol
counts restart from zero at the same time.

The configuration of the next context is requested (``cfg_req``) when the
context is chosen, and each group applies it with the state at its swap.

Frames and frame-start messages
-------------------------------

The frame tracker of each context counts every output symbol of the context
(its symbol index, modulo 4096) and predicts the start of the next PLHEADER
from the length of the current frame. A frame of ``S`` slots with ``P`` pilot
blocks is ``90 + 90*S + 36*P`` symbols long, with ``P = floor((S-1)/16)`` when
pilots are on (DVB-S2 standard, section 5.5). Pilot block ``k`` (``k = 1..P``)
starts ``90 + 1440*k + 36*(k-1)`` symbols after the frame start. Pilot
symbols are sliced as QPSK.

.. list-table:: Frame lengths in symbols, pilots off and on
   :header-rows: 1
   :widths: 20 40 40

   * - Modulation
     - Normal frame
     - Short frame
   * - QPSK
     - 32,490 and 33,282
     - 8,190 and 8,370
   * - 8PSK
     - 21,690 and 22,194
     - 5,490 and 5,598
   * - 16APSK
     - 16,290 and 16,686
     - 4,140 and 4,212
   * - 32APSK
     - 13,050 and 13,338
     - 3,330 and 3,402

The header decoder sends the message of a frame once it has decoded that
frame's PLHEADER, and before it accepts the next symbol of the same context.
The top tags the message with its count of that context's delivered symbols
(12 bits, modulo 4096), so the tag ``T`` is the index of the first symbol
after the header. A message accepted in the same cycle as a symbol of the
same context is tagged with the count before that symbol. The engine's symbol
index and the top's count both restart from zero after a core reset and after
BIST, so they number the same symbols.

The engine holds one message pending per context. A second message
overwrites the first and sets the overwrite flag of the burst status. A
message with ``frm_lock`` = 0 or a dummy or reserved MODCOD is dropped. The
pending message is applied at the context's symbol index ``T + 512`` (modulo
4096). A message whose index has already passed when its context's next burst
starts is late. It is applied at the first symbol of that burst and sets the
late flag of the burst status. Applying a message sets the frame start
``S = T - 90`` and the modulation.

The application point is fixed by the tag, not by the arrival time, so the
output does not depend on latency. It must lie ahead of the engine when the
message arrives. The engine can run ahead of the top's count by at most the
symbols between its frame tracker and the symbol lanes:

* 256 entries of the symbol buffer macro and 6 in its read queue,
* the engine's and the top's pin registers, 16 entries in the symbol
  arbiter's queue for the engine, and the lane register.

That is fewer than 300 symbols, which leaves more than 200 symbols of margin
to ``T + 512`` and covers the few cycles of the message path. A message that
reaches the engine through the top is therefore never late, whatever the
sender's order, because the top tags it with its count at arrival. Only an
engine driven on its own ports, with a tag that has passed, sees a late
message, so the engine bench covers the late flag. Because
a late message cannot restart the descrambler in mid-frame, the pilot
estimate skips the rest of that frame.

From a predicted header start ``S'`` until the message of that frame is
applied, the context coasts. The phase detector gives zero error, so the
carrier loop runs on its frequency integrator, and the MER sums take no
symbols. An on-time message is applied at ``S' + 602``. If no message is
applied within 1,024 symbols of ``S'``, the context returns to its state
before its first message: QPSK decisions, no prediction and no ``sof`` or
``pilot`` flags. One missed PLHEADER therefore cannot switch off a context's
carrier loop for good. Because the first pilot block starts at
``S' + 1530``, every coast ends before any pilot block of an unconfirmed
frame.

Descrambler and pilot estimate
------------------------------

DVB-S2 scrambles every symbol after the PLHEADER, pilots included (DVB-S2
standard, section 5.5.4). Each context has its own Gold sequence, with the
x register started from the context's ``scramble_x_start`` configuration and
the y register all ones. Index 0 is the first symbol after the header
(``S + 90``). An on-time message is applied at index 512 of its frame, where
the descrambler loads both registers as they stand 512 steps after the
start, so the sequence is right from a context's first frame on. At each
predicted header it restarts from the start values.

The descrambler serves only the pilot estimate. Data symbols leave the bank
still scrambled, and the slicer needs no descrambling, because the scrambling
rotates by multiples of 90 degrees and every DVB-S2 constellation maps onto
itself under that rotation.

The pilot estimate sums the 36 descrambled symbols of a pilot block and
compares the phase of the sum with the pilots' nominal 45 degrees. At the end
of the block it rotates the phase NCO by the multiple of the ambiguity step
(90 degrees, or 45 degrees for 8PSK) nearest to that error, which removes the
ambiguity that the decision-directed loop leaves.

Memories
--------

.. list-table:: Macros in each engine (16 in the bank)
   :header-rows: 1
   :widths: 34 8 30 28

   * - Macro
     - Count
     - Use
     - Placement
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - burst buffer, port A writes, port B reads
     - north edge, pins facing south
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - symbol buffer, port A writes, port B reads
     - south edge, mirrored, pins facing north
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - loop state, 16 words a context
     - south edge, mirrored, pins facing north

Each local context owns 128 words of the burst buffer, its two slots at
address ``{slot, word[5:0]}`` within them. At ``CONTEXTS`` = 2 each context
has a macro of its own, picked by context bit 0, with address bit 7 at 0, so
both burst-buffer macros are used. At 3 and 4 context bit 1 picks the macro and
context bit 0 is address bit 7.

The macros read in 5.15 to 5.57 ns (2P) and 5.04 to 5.46 ns (1P) at the slow
corner (1.08 V, 125 C) over their Liberty tables, about 5.3 ns at a light
load. Of the 7.27 ns period, 0.22 ns goes to uncertainty and about 0.27 ns to
a 5% derate of the access, which leaves about 1.3 ns after the setup of the
capturing flop. Read data therefore goes straight into a flop placed at the
macro's pins, with no logic or mux in front of it. ``A_DLY`` and ``B_DLY``
are tied to 1 as the datasheet requires.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk``
     - 137.5 MHz
     - 7.2727 ns
     - engines, dispatch, register file, statistics, BIST
   * - ``reg_clk``
     - 27 MHz
     - 37.037 ns
     - register port front end
   * - ``tck``
     - 20 MHz
     - 50 ns
     - TAP

The three clocks are asynchronous to each other. There are no divided or
generated clocks. The crossings are the register-port handshake (``reg_clk``
to ``clk`` and back), the RUNBIST start and the BIST result (``tck`` to
``clk`` and back), and the resets. Each goes through ``ctr_sync`` or is held
data qualified by a synchronized handshake, and each has a ``set_max_delay``
bound.

Clock gates (``sg13g2_slgcp_1`` behind ``ctr_clock_gate``) stop the engine
datapath between bursts. At the top they clock each configuration and
statistics bank, and each entry of the lane and symbol queues, only when it
is written. ``scan_en`` opens every gate, and the engine's datapath gate is
held open while BIST runs. The table of pending frame-start messages runs on the
ungated clock, because messages arrive while the datapath is stopped.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck`` as IEEE 1149.1
requires, and the board samples them on the next rising edge. Their output
delay is therefore given against the falling edge, and they are valid at most
25 ns (half the period) after it. Counted from the rising edge, the same 50%
budget would leave no time for the clock to output.

Clock gating and power
----------------------

At the peak workload, most of the engine's power is the clock pins of flops that hold their
value. Run record P1 measured release 1.2 at 41.5 mW for ``ctr_engine`` and 192.2 mW for
``davos_ctr`` (typical corner, 1.2 V, 137.5 MHz, activity from the workload run on the layout's
netlist), of which 26.2 mW is the top's own logic. A flop of ``sg13g2_sdfrbpq_1`` draws about
5.3 uW with its data constant, and the clock tree adds about 2.1 uW a sink. The engine therefore
clocks each register bank only in the cycles that can load it. The gates are listed below with
the cause of P1 that calls for each. P1 bounds the saving of its three causes at 12.6 mW, and
the bound counts the Gardner and timing-loop stages, which keep their clock. The banks below
hold about 1,640 flops, 1,180 of them in banks that load in under a tenth of the cycles and 460
in symbol-rate stages that load in 43% of them. Less the cost of the 38 new gates and 22 new
enable flops, about 0.4 mW, the saving is predicted at about 9 mW an engine.

Every gate is a ``ctr_clock_gate`` (``sg13g2_slgcp_1``). Its enable comes straight from a flop,
which is loaded one cycle ahead with a decode that covers every cycle in which the bank can
load. The bank keeps its own load condition, so a gate that opens more often than needed costs
power but never changes a value. Each enable has an assertion in the RTL that the bank never
loads with its gate closed. ``scan_en`` opens every gate, so scan shift clocks every flop. In
capture the gates follow their enable flops, which the scan chains load.

.. list-table:: Engine clock gates
   :header-rows: 1
   :widths: 26 22 34 18

   * - Bank
     - Gate
     - Enable flop, loaded with
     - P1 cause
   * - loop-state shadow (448 flops)
     - ``u_context_ctrl.u_shadow_gate``
     - ``shadow_load``: write-back or prefetch phase, a read in flight, a first sample free to
       go, or a carrier swap one cycle away
     - 1
   * - configuration words (46)
     - ``u_context_ctrl.u_cfg_gate``
     - ``cfg_wait``, set from the request until the sixth beat
     - 1
   * - carrier context and configuration (41)
     - ``u_carrier_path.u_cfg_gate``
     - ``c_swap``, the last flop of the swap delay line
     - 1
   * - SRAM read data (32 or 64 per macro)
     - ``u_read_gate`` of each SRAM wrapper
     - the port's MEN, functional or BIST, of the cycle before
     - 1
   * - burst and symbol buffer queue entries (18 and 24 bits, 6 each)
     - ``g_entry[e].u_entry_gate``
     - a read two cycles ahead and the tail that the next cycle leaves
     - 2
   * - burst status word (66)
     - ``u_engine_stats.u_status_gate``
     - the next cycle's drain and beat decode
     - 2
   * - held frame-start messages (32)
     - ``u_frame_tracker.u_entry_gate`` (ungated clock)
     - ``frm_valid``, the message pin flop
     - 2
   * - late message copy (28)
     - ``u_frame_tracker.u_late_gate``
     - ``c_swap``
     - 2
   * - pilot angle stages (75) and rotation (32)
     - ``u_pilot_estimate.u_turn_gate``, ``u_fold_gate``, ``u_compare_gate``,
       ``u_rotation_gate``
     - a change of the pilot sum one, two and three cycles before, and the last pilot four or
       five cycles before
     - 2
   * - derotator stages and the flags beside them
     - ``u_derotator.u_table_gate``, ``u_product_gate``, ``u_round_gate``, and
       ``u_carrier_path.u_*_flags_gate``
     - the valid bit of the stage before
     - 3
   * - slicer and phase detector stages
     - ``u_slicer.u_fold_gate``, ``u_compare_gate``, ``u_decide_gate``,
       ``u_phase_detector.u_product_gate``, ``u_error_gate``
     - the valid bit of the stage before
     - 3
   * - carrier loop correction (32)
     - ``u_carrier_loop.u_correction_gate``
     - the phase detector's valid bit
     - 3

The symbol-rate gates of cause 3 let a stage hold its last symbol in the cycles without one.
Every reader of these stages takes them only with their valid bit, so the held values are never
used. The pilot angle stages read only the stage before, so a stage that is not clocked already
holds what a clock would give it, and the three enable flops reset to 1 so that the stages
settle after a reset as before.

The pilot sum, the lock and frame counters, and the loop registers of the timing and carrier
loops keep the datapath clock. They load once a symbol or once a sample, as do the Farrow and
the Gardner stages, whose samples arrive in most cycles of a burst.

The gates add no pipeline stage, so the loop latencies above, one sample a cycle per engine and
the 12 idle cycles of a switch are unchanged. A gated bank loads in the same cycle as before, so
a burst switch saves and restores the loop state as before, and the first sample after a gated
stretch finds its stage's gate open, because the stage's valid flop is the enable. BIST keeps
the datapath clock open (``bist_en``), and the read-data gates open on BIST accesses as on
functional ones. The enable flops run on the clock that their gate receives, and each gate
sits ahead of its bank in the tree, so the enable path has the gate's insertion delay less
than a flop-to-flop path for setup, and the same amount more for hold.

The SRAM enables are already asserted only on an access (P1), so the macros keep their control.
No operand isolation was added: once the derotator, slicer and phase detector stages hold their
value between symbols, their multipliers switch only once a symbol. The flow builds the tree as
before, with each gate as a node of the tree and its bank below it, and its buffering, sizing
and repair settings are unchanged.

Valid, pending and overwrite flags, and every enable flop, stay outside the banks that their gates
drive, on the clock that the gate receives. Each enable flop decodes flops of its own clock
domain: the SRAM wrappers, the queues and the context controller run on the engine's ungated
clock, and the carrier path's gates and their enable flops on the datapath clock, so no enable
needs its parent gate open a cycle early. Registers that reset keep their reset behind a gate,
the rotation of the pilot estimate among them.

Each write-back of the loop state starts after the previous burst's carrier swap, since a new
burst is chosen only once the swap is done. One read of the burst buffer fills one queue entry,
so one entry gate opens for each read. At ``CONTEXTS`` = 2 the shadow never needs a prefetch
read, because the other context's state is always in the shadow or fresh. The enable term for
reads in flight is therefore exercised only at three or more contexts.

The top's banks were already gated (see `Clocks`_), and the top is left as it is. The power
goals are 37.3 mW for ``ctr_engine`` and 173.0 mW for ``davos_ctr``, 90% of the figures of P1.
With the top's 26.2 mW unchanged, the top's goal needs each engine at 36.7 mW or less.

Resets
------

Each clock domain has its own active-low reset (``rst_n``, ``reg_rst_n``,
``trst_n``). A reset is asserted asynchronously and released through a
two-flop synchronizer in the domain that it resets, and each engine
synchronizes ``rst_n`` itself. The per-context configuration registers sit in
``clk`` but belong to the register port, so ``reg_rst_n`` reaches them
through a synchronizer of its own in ``clk``, which both asserts and releases
on the clock (see `Configuration reset`_). The TAP is the exception. Its
flops reset straight from ``trst_n``, because a release synchronizer would
make the TAP miss its first ``tck`` edges, and ``tms`` must be 1 while
``trst_n`` rises. No port accepts a transfer while the logic behind it is in
reset. The register file's completion flop (``access_done``) has no reset, so
it changes only at ``clk`` edges, and the register port's read data and
acknowledge, which load from it at the same edge, agree even when ``rst_n``
falls at that edge. ``rst_n`` clears the access that it follows, so it is 0
from the second edge of the reset on, and the acknowledge stays 0 until the
reset ends. ``make davos_ctr-read-cone`` checks both netlists for a flop with
an asynchronous clear or set in the read data's cone.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 62 24

   * - Reset
     - Effect
     - Minimum low time
   * - ``rst_n``
     - Clears the engines, the lane and symbol queues, the delivered-symbol
       counts, the drop counters and the statistics. Sets every fresh flag
       and drops every pending message, so every context reacquires. Ends a
       BIST run. The sample lanes, ``frm_ready`` and the symbol lanes are
       idle during the reset. A pending register request completes after
       it. The configuration registers keep their values.
     - 8 ``clk`` cycles, with ``clk`` running
   * - ``reg_rst_n``
     - Clears the register port and the configuration registers, so every
       context is disabled. Ends a BIST run. An access in progress is
       abandoned and ``reg_ack`` is 0 during the reset.
     - 4 ``reg_clk`` cycles and 8 ``clk`` cycles, with both running
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, which ends a
       BIST run.
     - 1 ``tck`` period, ``tms`` = 1 while ``trst_n`` rises

The lengths cover every synchronizer and pipeline that the reset must clear.
``rst_n`` passes through its two-flop synchronizers and then clears every
pipeline register. ``reg_rst_n`` is held long enough for the ``clk`` side of
a handshake in flight to return to idle before the port leaves reset. After
a BIST run ended by a reset of any domain, every context starts acquisition
again as at the normal end of BIST. The Davos-CTR interface gives the cycle
in which each port accepts again.

Configuration reset
~~~~~~~~~~~~~~~~~~~

The output of ``u_cfg_reset_sync`` clears the 376 configuration flops of the
eight contexts at once. The snapshot that answers an engine's configuration
request (``cfg_data`` and ``beats_left_data`` in ``ctr_regfile``) and the
register read data have no reset and load from those words at a ``clk``
edge. The clear reaches the words over paths of different delay, so a clear
that could start at any time would let a fall near an edge load a snapshot
with some bits old and some cleared (finding E4).

Neither stage of ``u_cfg_reset_sync`` therefore has a reset. The first stage
samples ``reg_rst_n`` as data, so it is an ordinary two-flop synchronizer of
the reset level, and its output falls only just after a ``clk`` edge. The
clear then reaches every word within that cycle, and every flop that reads
the words sees all of them old at one edge and all of them cleared at the
next. The output rises at the second ``clk`` edge after ``reg_rst_n`` rises.
``make davos_ctr-cfg-reset-reach`` (and ``-150``) times both steps on the layout (``scripts/cfg_reset_reach.tcl``, with the
preset and clear arcs followed, the SDC's uncertainty and 5% variation, at
both periods). The first stage's window comes from the port's delay to its
``D`` against the clock's insertion delay to it. The clear must settle within
one period of the second stage's edge at every flop that the second stage
reaches, found by query (619 endpoints, the snapshot, the read data and
``u_enable_sync`` among them), with no path short enough to reach one at
that same edge. Sign-off's own timing follows no clear arc, so this check is
the only one of that reach, and ``make signoff`` runs it.

Let C be the rising edge of ``clk`` at which the first stage takes the fall.
Counted at the ports, C is the last edge at or before the fall if the fall
comes at most 1.0 ns after it, the next edge if the fall comes more than
4.6 ns after the last one, and either edge in between. On the layout, by
static timing with the flop's setup and hold, the first stage surely takes a
fall that comes up to 3.38 ns after an edge at that edge and surely misses
one that comes 4.04 ns or more after it at the slow corner, and 1.41 ns and
1.68 ns at the fast corner, because the clock reaches the stage (4.50 ns at
the slow corner) later than the reset does (0.70 to 0.77 ns). The gate-level
simulation, whose flops sample at the clock edge itself, falls inside the
same bounds (release record R12). ``make davos_ctr-cfg-reset-reach`` fails if a
corner's window leaves them. The top's flow trims the clock tree's common
delay line once the engines are on their own trunks (``post_cts.tcl``), which
keeps the stage's clock, and so this window, inside the bounds. The release is
taken by the same stage with the same window, and the output rises at the
edge after the one that takes the rise.
The constraints bound ``reg_rst_n`` with a maximum delay of 40 ns and no hold
check, as an asynchronous input, which covers its new path into the first
stage's ``D``.

.. list-table:: Configuration reset, counted from edge C
   :header-rows: 1
   :widths: 22 39 39

   * - Edge
     - Configuration read (snapshot, register read)
     - Sample accepted on a lane
   * - C and earlier
     - old words
     - kept
   * - C + 1
     - old words
     - kept
   * - C + 2
     - cleared words
     - kept
   * - C + 3 and later
     - cleared words
     - dropped and counted in ``SAMPLE_DROPS``

The lanes take the enables through ``u_enable_sync``, whose first stage is
cleared by the configuration reset just after C + 1 and whose output stage
passes that on at C + 2. A sample accepted at edge n is therefore dropped
exactly when a configuration read at edge n - 1 takes the cleared words.
In zero-delay simulation the first stage takes the fall and the rise at the
first edge after them, so a bench that counts from the fall finds C there.
The gate-level rule above, counted at the ports, differs for a fall up to
4.6 ns after an edge, and the gate-level sweep of the fall (``make
reset-sdf``) checks it on the layout.

A sample kept at C + 1 or C + 2 can complete a burst, as under the earlier
rule. That burst runs on the words that its configuration read takes, which
are the cleared words once the read comes at C + 2 or later, and its symbols
are delivered. A burst left partly filled stays in its engine, with the
context's loop state, until the context is enabled again.

The change costs the configuration its clear without a clock. A
``reg_rst_n`` pulse while ``clk`` is stopped leaves the words as they were.
The minimum length already asks for 8 ``clk`` cycles with both clocks running,
so a reset within the specification is always seen. Between the fall and
C + 2 the words can still take a write that was in flight, and the clear
then removes it. The register port is in reset over that time, so no
access is acknowledged. In test mode the bypass gives ``cfg_rst_n`` straight
from ``reg_rst_n``, as before, and shift holds ``reg_rst_n`` inactive.

Two other fixes were set aside. Giving the snapshot the same asynchronous
clear only moves the mix one stage on, into ``cfg_data_r`` in each engine,
which has no reset and must not change. A synchronous clear of every word
needs a multiplexer on each of the 376 flops and a new gate enable, which no
metal-only change can give. The chosen change rewires three pins and adds
no cell: the first stage's ``D`` moves from its tie cell to ``reg_rst_n``,
and both reset pins move to that tie cell.

Test
----

Every flop except the TAP's is on a scan chain. There are 20 chains: four in
each engine (``scan_in[4e+3:4e]`` for engine ``e``) and four at the top
(``scan_in[19:16]``). The chains are stitched in the layout, and
``scan_out`` is tied low in the RTL. ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the engine's
pins, because a registered ``scan_en`` would start shifting a cycle late and
be shifted itself. ``scan_en`` reaches the flops and the clock gates' test
enables through a buffer tree. In test mode every reset synchronizer is
bypassed, so the flops' resets come straight from the reset ports, and a 0
shifted into a synchronizer cannot clear a domain. The TAP is not scanned,
because it controls test and resets from ``trst_n`` alone.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - as above
     - nothing, so every path is timed, the BIST enable transitions included
   * - ``shift``
     - ``clk`` and ``reg_clk`` at 25 MHz (40 ns), ``tck`` as above
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n``, ``reg_rst_n`` and
       ``trst_n`` inactive
   * - ``bist``
     - as above
     - the macros' BIST enables at 1 (the collar owns the macros)

Memory BIST
-----------

RUNBIST takes the bank out of service while it runs. You load RUNBIST into
the TAP's instruction register and go to Run-Test/Idle. BIST runs while the
TAP stays there, and leaving Run-Test/Idle ends it. The start crosses into
``clk`` and the following happens in order:

1. The sample lanes stop accepting. The frame-start port keeps accepting, and
   every message accepted during the drain and the run is discarded. The
   delivered-symbol counts are held at zero, so symbols delivered during the
   drain are not counted.
   ``frm_ready`` never depends on symbols moving, because the header decoder
   may hold the symbol lanes until it has sent a message, and the symbol
   buffers could never empty otherwise.
2. Each engine sees ``bist_req``, starts no new burst, finishes the current
   one and empties its symbol buffer. It then raises ``bist_ready``.
3. When all four engines are ready and no symbol is left in the symbol
   arbiter or on the symbol lanes, the collar takes the macros
   (``bist_en``). ``MEN`` and ``BIST_MEN`` are held low for one cycle before
   and after each change of ``BIST_EN``, as the datasheet requires.
4. March C- runs on all 16 macros in parallel, one element at a time. Its 10
   operations a word take at least 2,560 cycles on the 256-word macros
   (18.6 us). Each engine keeps a sticky fail flag per macro, cleared when
   ``bist_en`` rises.
5. The result (a done bit and one fail bit per engine) is captured in
   Capture-DR. ``ctr_mbist`` keeps a copy of the fail bits for the TAP,
   loaded as done rises and cleared by no reset. The TAP reads the copy
   only with its synchronized done, so a reset that clears ``BIST_STATUS``
   just before a capture gives done = 0 or the whole last result, never a
   done bit without its fail bits. When the run ends, every fresh flag is set, the live and
   shadow context tags are invalidated, pending messages are dropped, the
   delivered-symbol counts restart from zero and the lanes open again. Every
   context reacquires.

Leaving Run-Test/Idle early cuts the run short. A run cut short during the
drain still waits until every engine has drained and the symbol lanes are
empty. No engine then sees ``bist_req`` fall in the middle of a burst, and no
symbol is delivered after the delivered-symbol counts restart. ``rst_n`` ends
the run at once, and ``reg_rst_n`` or ``trst_n`` end it as leaving
Run-Test/Idle does.

Floorplan
---------

Engine
~~~~~~

The four macros line the north and south edges of the engine with their pins
facing one logic band in the middle. The burst buffers sit at the two ends of
the north edge. The symbol buffer (west) and the loop-state macro (east) sit
on the south edge, mirrored. The macros block Metal1 to Metal4 and have all
their pins on one edge, so the datapath routes in the band and around the
macro rows. Every macro has a halo of 12 um.

.. list-table:: Engine macros
   :header-rows: 1
   :widths: 20 30 18 10 22

   * - Macro
     - Size, um
     - Area, um2
     - Count
     - Total, um2
   * - 2P 256x32
     - 702.83 x 136.97
     - 96,266.6
     - 3
     - 288,799.9
   * - 1P 64x64
     - 784.48 x 64.36
     - 50,489.1
     - 1
     - 50,489.1
   * - total
     -
     -
     - 4
     - 339,289

Utilization is counted as placed standard cells (decap and spares included,
filler excluded) and macros, over the core area. The target is 52%, and the
outline is set from the measured placed area of the last signed-off layout.
The core is 1,540.32 um wide, which the macro rows fix, and its height is the
number of 3.78 um rows nearest to

``height = (placed cell area + 339,289 um2) / (0.52 * 1,540.32 um)``

Before a layout exists, the placed area is estimated from the synthesized
area ``A`` as ``1.25 * 1.065 * A`` (scan flops 14%, tie cells of unreset
registers 4%, clock tree and repair 7%, then decap 5.5% and spares 1%). The
sign-off command's own utilization figure leaves decap out and reads about
1.6 points lower. An outline sized from that figure would be about 30 um
lower than 52% needs, which would squeeze the engine's TopMetal2 fill under
its 25% minimum.

.. list-table:: Engine core at 52% utilization
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Sizing (run E3)
     - Measured (run E4)
   * - standard-cell area ``A`` of synthesis
     - 358,825 um2 (25,478 cells)
     - 358,825 um2 (25,478 cells)
   * - placed standard cells
     - 472,531 um2
     - 472,288 um2 (decap 24,621 and spares 9,146 included)
   * - macros
     - 339,289 um2
     - 339,289 um2
   * - core
     - 1,540.32 x 1,013.5 um
     - 1,540.32 x 1,013.04 um (268 rows)
   * - die
     - at most 1,600,000 um2
     - 1,555.68 x 1,028.16 um, 1,599,488 um2
   * - utilization
     - 52%
     - 52.01% (the command's figure: 50.43%)

The width follows from the macro rows. The south row needs
702.83 + 784.48 = 1,487.3 um and the north row 1,405.7 um, which leaves 53.0 um
between the south macros. The logic band between the halos is
1,013.04 - 2 x 136.97 - 2 x 12 = 715.1 um tall. The engine's outline adds a
margin of 7.68 um (east and west) and 7.56 um (north and south) to the core.
The floorplan check (``make ctr_engine-check``) computes this utilization and
fails outside 51% to 53%. On a placed database, which has no decap yet, it
adds the planned 5.5% of decap.

The engine's pins are on its west edge, centred in the logic band, at a pitch
of at most 4.2 um, on Metal3 and Metal5 in turn. The interface has 107
functional signals and 12 of clock, reset and test, 119 pins in all, which
take 500 um of the 715.1 um band. Every input pin has an antenna diode. The
engine routes signals on Metal2 to Metal5.

Top
~~~

The die is an L, a rectangle less its northeast corner, which the channelizer
takes. It is drawn as a polygon, so rows, straps and routing stop at the notch
by themselves and no pin can land on the notch's outer edges. The top-level
logic fills the elbow in the southwest corner. Engines 0 and 1 are stacked in
the west arm, mirrored (``MY``) so their pins face east. Engines 2 and 3 sit
in a row in the south arm, unmirrored, with their pins facing west. A routing
strip of 40 um runs along each arm on the notch side, and every channel
between engines, and between the elbow and its neighbours, is at most 40 um
wide. Placement rows exist only in the elbow, in the west strip beside the
pins of engines 0 and 1, and in the channels beside the pins of engines 2
and 3. The strip and those channels are held to 30% density, for buffers and
diodes, so that their tracks stay free for the engines' nets.

Two supply bands without rows run inside the core along the whole south edge
(79.38 um, 21 rows) and along the north edge of the west arm (75.6 um, 20
rows). They hold the TopMetal2 landing straps on which the chip's core ring
feeds the supply (see `Power grid`_). They are margins at the die's edge, not
channels between partitions, so the 40 um limit does not apply to them.

.. list-table:: Die from the engine outline of 1,555.68 x 1,028.16 um
   :header-rows: 1
   :widths: 14 70 16

   * - Direction
     - Sum
     - um
   * - width
     - margin 7.68 + engine + strip 40 + channel 40 + engine + channel 40 +
       engine + margin 7.68
     - 4,801.92
   * - height
     - margin 7.56 + south band 79.38 + engine + strip 40 + channel 40 +
       engine + channel 40 + engine + north band 75.6 + margin 7.56
     - 3,371.76

In each direction the die is three engine outlines plus the margins, strips,
channels and bands. The channels are rounded down to whole sites and rows,
which gives the die of 4,801.92 by 3,371.76 um, with the notch's inner corner
at (1,603.36, 1,155.10). The supply bands made the die 155 um taller than
without them. The engine's width is fixed by its macro rows.

The sample lanes enter on the notch's two inner edges next to the inner
corner, lanes 0 and 1 on the west arm and lanes 2 and 3 on the south arm.
Lanes 0 and 1 stand within the 40 um where the channel above the elbow meets
the notch, on Metal3 at a 0.84 um pitch, so they run west along that channel
and leave the west strip to the engines' nets. Lanes 2 and 3 stand over the
channel beside engine 2, on Metal4 at a 0.96 um pitch. The router takes the
area outside the die for an obstruction and marks a pin that touches it as a
short, so these pins stand 0.25 um inside the notch's edges, and the
channelizer's wires must reach them there. The
symbol lanes leave and the frame-start message enters on the south edge under
the elbow. The register port, TAP, test ports, ``clk`` and ``rst_n`` are on
the west edge, centred on the elbow.

The die margin along the notch's two edges is kept free of wires on Metal1
to Metal5, from 10 um past the sample-lane pins to the outer margins, and the
finish stage fills it up to the outline: Activ squares of 4 um that keep
1.1 um from the outline, and metal bars of 2 by 5 um that keep 0.6 um. The
kit's 800 um density windows step by 400 um from the die's southwest corner,
so the column of windows that starts at x = 1,600 um holds only the outer
3.36 um of the west arm's margin. The chip judges those windows with the
channelizer's shapes in them, and the block can only be held to its own
part, which without that fill read 0% Activ and 7.6% Metal2. Both levels
draw their die outline on prBoundary, so the kit's deck takes the L, not
its bounding box, as the block's area.

Nets to a far engine run over the near engine. In the west arm the nets of
engine 1 run north over engine 0 on TopMetal1 (vertical, 2.28 um pitch), and
in the south arm the nets of engine 3 run east over engine 2 on TopMetal2
(horizontal, 4 um pitch). They drop into the strip or channel beside their
engine's pins and carry antenna diodes at their loads.

* The engine keeps a corridor from 40 to 560 um east of its core's west
  (pin) edge free of TopMetal1 straps and fill. Mirrored in the west arm, it
  lies along the strip. Its 520 um hold about 228 TopMetal1 tracks,
  against the 119 nets of engine 1.
* A 40 um strip has about 183 vertical tracks (83 each on Metal2 and
  Metal4, 17 on TopMetal1). Engine 0's own 119 nets leave 64 of them for
  the nets of engine 1 as they reach the strip.
* Over engine 2 the nets of engine 3 use the TopMetal2 signal band that the
  engine keeps over its pin rows, less the supply strap pairs that cross
  it. The strip above the south arm has no placement rows and adds about
  190 horizontal tracks (95 each on Metal3 and Metal5).

TopMetal1 density in the engine is met outside the corridor. The engine
also fills TopMetal2 itself, because the top cannot fill over it, so that its
own GDS meets the TopMetal2 density (26.3% against the minimum of 25%). The
fill leaves two kinds of TopMetal2 channel free for the top, 3.5 um clear of
the fill:

* the signal band over the pin rows, 10 um wider than the pins on each side
  (264.1 to 771.6 um above the engine's lower edge),
* a channel for a pair of supply straps (10 um, 4 um apart) every 200 um from
  148 um above the lower edge.

The top's TopMetal2 straps and nets over an engine use only these channels.
The engine's own supply stays at TopMetal1 and below, as its sign-off limits
require, and its TopMetal2 density leaves no room for wider channels.
The engine's abstract holds every shape that it draws on TopMetal1 and
TopMetal2 and obstructs only those shapes, so the top's router sees the
corridor and the channels as free. Each fill piece is obstructed grown by
1.4 um on TopMetal1 and 1 um on TopMetal2: the router keeps 1.64 um and 2 um
from an obstruction, and the kit asks 3 um between fill and other metal on
those layers (TM1Fil.c, TM2Fil.c). For the Activ density the engine adds
Activ fill shapes beside its cells (30,753 um2), 1.1 um or more inside its
edge. The top's own Activ and GatPoly fill keeps 1.1 um from each engine's
outline, not only from its cells, whose rows start further in.

Power grid
~~~~~~~~~~

The peak workload draws 190.9 mW at 1.2 V: 41.5 mW (34.6 mA) in each engine
and 24.2 mW (20.2 mA) at the top. Sheet resistance is 21 mohm/sq on TopMetal1
and 14.5 mohm/sq on TopMetal2. A load spread evenly along a strap of length
``L`` and width ``W``, fed from one end, drops ``I * Rs * L / (2 * W)``.

The engine's grid has Metal1 rails, a mesh of Metal4 straps (1 um at a
25.2 um pitch) and Metal5 straps (2 um at a 50.4 um pitch), Metal5 straps
(2 um at a 12 um pitch) over the macros to their Metal4 supply pins, and
TopMetal1 strap pairs on both sides of the corridor. The pairs are 14 um
straps, 4 um apart, at a 100.8 um pitch, 11 pairs in all and 154 um of metal
per rail. They run the engine's full height to its die edges and are its
supply pins. Their width is set by the vertical current. An engine fed from
one end carries its 34.6 mA across 1,028 um, which drops
``0.0346 * 0.021 * 1,028 / (2 * 154)`` = 2.4 mV. The mesh carries the current
under the corridor, where there is no TopMetal1.

The top feeds the grid from two supply bands, one along the whole south edge
and one along the north edge of the west arm. Each band holds a pair of
TopMetal2 landing straps, 6 um apart: 29 um straps in the south band and 20 um
straps in the north band, VDD outer in the south band and VSS outer in the
north band. Every TopMetal2 strap stays under 30 um, above which the kit's rule
Slt.c.TM2 asks for slits. The engines' TopMetal2 is left as it is (fill, signal band and
strap channels), because landing channels cut out of it would bring its
density from 26.3% to about 19%, under the 25% minimum. The other way to make
room, freeing the engine's TopMetal2 signal band by moving the south arm's
far-engine nets into the strip, would have rerouted 119 nets through a strip
of about 190 tracks. The bands cost 155 um of die height instead.

TopMetal1 joins the bands to the engines:

* Engines 2 and 3 have TopMetal1 stubs in the south band in line with their
  pins, and bridges join the stubs to the pins' south ends. Their north ends
  face the strip and are not fed.
* The elbow has TopMetal1 pairs in line with the pins of engines 0 and 1,
  20 um straps (each pin's width plus 6 um outward), which run from the south
  band to the channel below engine 0. Five more pairs fill the width under the
  corridor at the same pitch.
* Bridges of the pins' width cross the channel above the elbow to engine 0,
  and the channel between engines 0 and 1 from pin to pin. The elbow's pairs
  go on in the north band above engine 1, and bridges join them to engine 1's
  pins. Every TopMetal1 strap of the west arm is so fed at both ends.
* One pair of 4 um straps runs in the west strip and in each channel of the
  south arm, from band to band where the die allows.

The top's own cells reach TopMetal1 through via stacks two cuts wide, which
leave most Metal2 and Metal4 tracks under the straps free. The strap pairs in
the engines' TopMetal2 strap channels (6 um, VDD lowest) stay, and join the
engines' straps across the arms. Signal wires on TopMetal2 keep 5 um from
every strap wider than 5 um, as the kit's rule TM2.bR asks of long parallel
runs.

The chip's core ring feeds each rail at six taps on TopMetal2 at the die's
edge: two on the north edge of the west arm, at a quarter and three quarters
of engine 1's width, and four on the south edge, at a quarter and three
quarters of engine 0's width (under the elbow) and at the middle of engines 2
and 3. At each tap the inner strap's rail reaches the edge by a 28 um finger
through a 40 um gap in the outer strap, and the outer strap's rail has a 28 um
pin on either side of the gap, so the ring joins both of its pieces. A tap
moves to the middle of the nearest span that no TopMetal1 strap crosses, so
that the gap cuts no vias. ``make davos_ctr-sources`` writes the pins' places
into the top's sign-off configuration, and ``make davos_ctr-def`` stops if
the configuration and the layout differ.

.. list-table:: Drop estimate at the peak workload's power, per rail
   :header-rows: 1
   :widths: 46 34 20

   * - Path
     - Figures
     - Drop
   * - engine 2 or 3, across its TopMetal1 from the south end
     - 34.6 mA, 1,028 um, 154 um per rail
     - 2.4 mV
   * - south landing strap, from a tap at an engine's middle
     - 17.3 mA each way, 778 um, 29 um
     - 3.4 mV
   * - west arm, engine 1, engine 0 and the elbow fed from both bands
     - 89.4 mA, 3,204 um of TopMetal1, 154 to 220 um per rail
     - 4.5 mV (in engine 0)
   * - north landing strap, two taps
     - 11.7 mA each way, 389 um, 20 um
     - 1.7 mV
   * - south landing strap under the elbow, two taps
     - 10.7 mA each way, 389 um, 29 um
     - 1.0 mV
   * - worst, engine 0 or engines 2 and 3
     -
     - about 6 to 7 mV (0.5%)

The west arm is worked as one line from band to band with each load spread
along its length (42.8 mA from the south and 46.8 mA from the north), which
puts the worst point in the upper half of engine 0.

The static IR-drop limit is 2% at 1.25 times the power of the peak workload.
The drop scales with the current, so this is 1.6% at the workload's own
power. The drops of the two levels add, so the limit is shared out between
them.

.. list-table:: IR-drop budget at the peak workload's power, per rail, of 1.2 V
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - Drop
   * - engine
     - 0.3%
     - 3.6 mV
   * - top
     - 1.3%
     - 15.6 mV
   * - total
     - 1.6%
     - 19.2 mV

The first full pass fed each tap onto a 6 um TopMetal2 strap and crossed the
engines on 2.2 um TopMetal1 pairs, and read 2.05% at the top (run record T4).
The measured drops of this grid are in the README and run record T6.

The peak workload runs every context at 32APSK with pilots and acquisition
bandwidth, with every sample lane valid in every cycle. It is the
testbench's workload run at both levels, and its activity sets the power.

Budgets
-------

Every functional engine input and output is registered at the engine's pins,
and the top registers its side, so every path between the levels runs flop
to flop. The engine's constraints set the input and output delay of every
port to 40% of the period (2.91 ns), measured from the engine's mean clock
arrival. That is the top's share of each path, and the engine keeps the
other 60% (4.36 ns) for its flop beside the pin. The engine's sign-off
configuration checks every port against the same 40%.

.. list-table:: Port budget check at the slow corner, 7.27 ns period
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Top side
     - Engine side
   * - share of the period
     - 2.91 ns
     - 4.36 ns
   * - uncertainty
     - 0.22 ns
     - 0.22 ns
   * - clock to output of a flop
     - 0.45 ns
     - 0.45 ns
   * - buffer driving 1.8 mm of TopMetal (0.2 pF)
     - 0.30 ns
     -
   * - pin to or from the flop beside it
     -
     - 0.10 ns
   * - setup of a flop
     - 0.15 ns
     - 0.15 ns
   * - 5% derate of the data path
     - 0.05 ns
     - 0.04 ns
   * - margin, before clock skew at the port registers
     - 1.74 ns
     - 3.40 ns

Each side carries both a clock to output and a setup, which covers either
direction. The longest top-level run is about 1.8 mm, from the elbow to the
pins of engine 1 or engine 3. A TopMetal1 run of that length has about 23 ohm
and 0.2 pF, so its RC delay is a few picoseconds and one strong buffer drives
it. The margins leave room for the skew between the top's clock tree and the
engines' trees, which is checked at the port registers.

Clock at the engines' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between the levels run flop to flop, and each level's sign-off
holds its own port registers within 0.5 ns of its mean clock arrival. The
boundary is timed like the inside of one level when each engine's registers
see the clock when the top's registers do on average. With ``T`` the mean
clock arrival at the top's own registers and ``L`` the mean insertion from an
engine's ``clk`` pin to its registers, the targets are:

.. list-table:: Clock targets at the engines' pins
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Target
   * - arrival at each engine's ``clk`` pin
     - ``T - L``, with ``L`` taken by query from the engine's views at each
       build (below): 2.264 ns at the slow corner and 0.975 ns at the fast
       one in release 1.4 (run R7; 2.437 and 1.041 ns in release 1.3.1)
   * - spread of the four pins
     - at most 0.2 ns
   * - each engine's mean register arrival against ``T``
     - within 0.25 ns, half the port skew of 0.5 ns that sign-off allows a
       level, at the slow and fast corners

Every arrival here is the midpoint of a pin's early and late arrival, so that
the 5% derates cancel, and ``T`` and ``L`` are means over register clock pins,
as ``make davos_ctr-clock`` takes them. ``L`` is never typed in: the top's flow
reads it from the engine's hand-off views (netlist, extracted parasitics and
constraints) at one corner, in a run of its own, with the pin driven at the
transition that the top's trunk gives it (``scripts/engine_insertion.tcl``).
Releases 1.0 to 1.3 typed ``L`` into the top's configuration, and release 1.3
left it stale after the engine's gated branches made its tree 0.35 ns longer.

The die is 4.8 mm wide and the clock enters on the west edge, so engine 3's
pin is about 4 mm from the port, and 1.6 mm of that crosses engine 2 where no
row can take a buffer. The tree builder balances the engines' pins by the
longest insertion in their Liberty view, with placement parasitics, through
the tree's long-wire buffers, and left them 0.5 to 2.4 ns apart once
extracted (run record T6). The top therefore builds the tree for its own
registers and feeds each engine's pin by a trunk of its own: a chain of
``sg13g2_buf_8`` from the clock port's net, one every 400 um where rows allow
and an ``sg13g2_buf_16`` as the driver of a span over an engine, with delay
buffers at the pin (``flow/davos_ctr/clock_balance.tcl``):

- after the tree, on placement estimates, buffers are added at each pin
  until the engine's registers land within 0.05 ns of ``T``;
- after global routing the same figures are measured and logged, not acted on:
  with the trunks held to TopMetal1 and TopMetal2 the global routes' estimate
  missed the extraction by up to 0.37 ns, and with free trunks by up to
  0.07 ns, which the trim below takes out (run records D9 and D10);
- on the routed design, the layout is extracted as sign-off extracts it
  (OpenROAD, the kit's rules, the technology LEF's via resistances), with the
  capacitance of sign-off's max-RC and min-RC corners, and delay buffers are
  added at an early pin or removed at a late one, the touched nets routed
  again, until every engine is within 0.05 ns at the slow corner; the stage
  then stops with an error if either target is missed at either corner.

Placement estimates put ``T`` 0.1 to 0.2 ns later than extraction, and the
trunks' long segments on TopMetal1 and TopMetal2 up to 0.1 ns slower, so the
trim on the routed design is the step that decides (run record D8). The trim's
figures agreed with sign-off's to 3 ps (run record D10).
``make davos_ctr-clock`` measures both targets in the flat design from the
sign-off run's parasitics and fails outside them.

.. list-table:: Cell budgets and measured sizes at ``CONTEXTS`` = 2
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Estimate
     - Synthesis
     - Placed (run E4, T6)
     - Placed over synthesis
   * - engine
     - 18,000
     - 25,478
     - 32,678
     - 1.28
   * - top
     - 13,000
     - 14,941
     - 29,563
     - 1.98
   * - bank (4 x engine + top)
     - 85,000
     - 116,853
     - 160,275
     -

Placed counts include decap and spares and leave filler out. ``CONTEXTS`` was
set to 2 because it comes nearest the estimate of 85,000 cells. Both levels
stay above the estimate at that setting, and the plan now uses the measured
size. The census by class is in run record T6. At the top, almost half of the
growth is hold cells and antenna diodes: the hold margin of the flow (0.2 ns)
and the diodes at the engines' pins and on long nets.

Decap cells take at least 5% of the placed standard-cell area and spare
cells about 1% of instances at each level, with no row more than 100 um from
a spare group. Every spare group at both levels holds a NAND2, a NOR2, an
inverter, a 2-input mux and a scan flop, with the tie cells that hold their
inputs.

Speed grades
------------

Release 1.4 adds a 150 MHz grade. One layout of each level is built for a
6.6667 ns core clock and signed off at both grades; the 137.5 MHz grade is
the one that the rest of this specification states.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 28 18 18 36

   * - Grade
     - ``clk``
     - Period
     - Sign-off configuration
   * - 137.5 MHz
     - 137.5 MHz
     - 7.2727 ns
     - ``signoff/ctr_engine.toml``, ``signoff/davos_ctr.toml``
   * - 150 MHz
     - 150 MHz
     - 6.6667 ns
     - ``signoff/ctr_engine_150.toml``, ``signoff/davos_ctr_150.toml``

The constraints take the core clock's period from one variable,
``CORE_PERIOD``, which each grade's sign-off configuration sets for every mode
and the flow sets for the build (``flow/*/config.mk``). Everything else is
the same in both grades:

- the slow corner (1.08 V, 125 C) with 5% on-chip variation and 0.22 ns of
  setup and 0.05 ns of hold uncertainty, and hold at the fast corner;
- the port budgets outside the block, in nanoseconds: 2.9 ns for the sample
  lanes, 3.3 ns for the frame-start port and 3.6 ns for the symbol lanes;
- the register port at half of ``reg_clk`` and the TAP at half of ``tck``,
  whose periods do not change; scan shift at 25 MHz; memory BIST at the core
  clock, so at 150 MHz in that grade;
- the function, the loop latencies (at most 12 cycles in each loop), the
  outlines of both levels and the positions of their ports.

Budgets at 150 MHz
~~~~~~~~~~~~~~~~~~

The partition's ports keep 40% of the period on each side (2.67 ns at the
top, 4.0 ns in the engine), and the budget check above becomes:

.. list-table:: Port budget check at the slow corner, 6.6667 ns period
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Top side
     - Engine side
   * - share of the period
     - 2.67 ns
     - 4.00 ns
   * - uncertainty, clock to output, wire or pin, setup, derate
     - 1.17 ns
     - 0.96 ns
   * - margin, before clock skew at the port registers
     - 1.50 ns
     - 3.04 ns

The top's own ports keep their budgets outside the block in nanoseconds, so
the time inside shrinks by the whole 0.61 ns: 3.77 ns after a sample lane's
inputs (4.37 ns at 137.5 MHz), 3.37 ns after the frame-start port's (3.97)
and 3.07 ns after ``symN_ready`` (3.67). The budgets count from the reference
register, whose clock is near the mean, and a capture register may see its
clock up to 0.5 ns earlier. Less 0.22 ns of uncertainty, up to 0.33 ns of a
scan flop's setup, up to 0.5 ns of that skew and the 5% derate, ``symN_ready``
leaves about 1.9 ns for logic. At 137.5 MHz it ran through about 2.5 ns: the
ready enabled the lane's pick, popped a queue, updated the queue's count and
the engine's credit, and counted the symbol for its context in the frame
dispatch, all in the cycle of the transfer (run record G1: -0.534 ns at
6.6667 ns, with its capture registers 0.46 ns before the reference).

In this grade each symbol lane has two entries: the output register, which
drives the port as the interface requires, and a skid register behind it. A
lane picks a symbol only while its skid register is empty, so the pick, the
queues and the engines' credit depend on flops alone; ``symN_ready`` reaches
only the enables of the two entries and the output register's input select.
A symbol picked while the output register is held goes to the skid register,
and moves to the output register in the cycle after the transfer, so a new
symbol still follows in the next cycle without a bubble. The frame dispatch
registers each lane's transfer and its context, and the clear that restarts
the counts after BIST, with ``rst_n`` resetting all three. Its stored counts
then follow the 1.3.1 counts by exactly one cycle: the stored count is
cleared when the registered clear is set, else it takes the registered
transfer. A message's tag is the stored count with the registered clear and
transfer of the previous cycle applied, which is the 1.3.1 count of the
message's cycle, the count before any symbol of that cycle, as the interface
states. A symbol taken in the last cycle of a BIST hold therefore stays
uncounted, as before. The sums come from flops, and ``frm_msg`` selects
among them as it selected the counts. The change is in both grades, as the
layout is one.

The sample lanes' context decode (3.77 ns) and the frame-start port's count
selection (3.37 ns) missed by 0.30 and 0.29 ns on release 1.3.1's layout,
with input buffers and fanouts sized for 7.2727 ns (run record G1). A build
for 6.6667 ns sizes them for this period.

Throughput, power, drop and clock at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst period is counted in cycles, so the throughput scales with the
clock:

.. list-table:: Burst period and throughput at 150 MHz
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - Symbols a burst
     - Cycles a burst
     - Per engine, Msym/s
     - Bank, Msym/s
   * - 128 samples and 12 idle cycles
     - 64
     - 140
     - 68.57
     - 274.3
   * - budget
     - 64
     - 142
     - 67.61
     - 270.4
   * - limit of 16 idle cycles a switch
     - 64
     - 144
     - 66.67
     - 266.7
   * - spacing at the upper clamp, average
     - 66.06
     - 144.13
     - 68.76
     - 275.0
   * - spacing at the lower clamp, average
     - 62.06
     - 140
     - 66.49
     - 266.0

The grade's goals are the specification's 61 and 244 Msym/s scaled by
150/137.5: 66.55 Msym/s an engine and 266.2 Msym/s for the bank, each bench
run at ``+period_ns=6.6667``, with at most 16 idle cycles a switch.

Dynamic power scales with the clock. From release 1.3.1's 31.51 mW (engine)
and 150.8 mW (top) at 137.5 MHz, the same activity at 150 MHz gives about
34.4 and 164.5 mW, within release 1.3's goals of 37.3 and 173.0 mW. The drop
scales with the current: 0.096% in the engine and 0.504% at the top become
about 0.105% and 0.55%, within 0.3% and 1.3%.

The clock-path slew limit stays 0.4 ns, and the grade's target is 0.36 ns
(10% in hand) at every tree pin, corner and mode, at both levels. The top's
worst pin was the far end of engine 3's trunk over engine 2, 1.6 mm with no
row under it, driven by an ``sg13g2_buf_8`` (0.398 ns, release 1.3.1). Each
trunk span longer than 600 um now has an ``sg13g2_buf_16`` as its driver;
the buffers on the clock port's net, which drives the top's own tree too,
stay ``sg13g2_buf_8`` (run record D12).
