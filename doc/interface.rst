Davos-CTR interface
===================

Davos-CTR takes samples from the channelizer on four sample lanes, delivers
derotated symbols to the header decoder on two symbol lanes, and takes one
frame-start message per frame back from the header decoder. A host configures
and reads the bank through a four-phase register port, and a board test
controller reaches the memory BIST through an IEEE 1149.1 TAP.

Every port but the resets and the test ports belongs to one of three
asynchronous clocks: ``clk`` (137.5 MHz), ``reg_clk`` (27 MHz) and ``tck``
(20 MHz). Inputs are sampled and outputs
change on the rising edge of their clock, except ``tdo`` and ``tdo_en``, which
change on the falling edge of ``tck``.

The bank is built with two contexts an engine (``CONTEXTS`` = 2), so
contexts are numbered 0 to 7 at the ports. Context ``g`` is served by engine
``g mod 4``. The context fields are 4 bits wide, and anything sent for
contexts 8 to 15 is dropped and counted.

Ports
-----

.. list-table:: Core and test ports
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 bypasses every reset synchronizer (scan test only)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 20
     - 
     - scan chain inputs, bits 4e+3 to 4e for engine e, bits 19 to 16 for the top
   * - ``scan_out``
     - out
     - 20
     - 
     - scan chain outputs, low until the chains are stitched in the layout

Hold ``test_mode`` and ``scan_en`` low in normal operation.

The sample lanes enter on the two inner edges of the channelizer's notch,
lanes 0 and 1 on the west arm's edge and lanes 2 and 3 on the south arm's,
next to the inner corner. Their pins stand 0.25 um inside those edges, so
the channelizer's wires must extend 0.25 um past its own boundary to reach
them.

.. list-table:: Sample lane N (N = 0 to 3), clock ``clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``smpN_valid``
     - in
     - 1
     - a sample is offered
   * - ``smpN_ready``
     - out
     - 1
     - the lane accepts a sample in this cycle
   * - ``smpN_i``, ``smpN_q``
     - in
     - 8 each
     - sample, signed two's complement
   * - ``smpN_ctx``
     - in
     - 4
     - context of the sample

.. list-table:: Symbol lane N (N = 0 and 1), clock ``clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``symN_valid``
     - out
     - 1
     - a symbol is offered
   * - ``symN_ready``
     - in
     - 1
     - the receiver takes the symbol in this cycle
   * - ``symN_i``, ``symN_q``
     - out
     - 10 each
     - derotated symbol, signed two's complement
   * - ``symN_ctx``
     - out
     - 4
     - context of the symbol
   * - ``symN_sof``
     - out
     - 1
     - first symbol of a PLHEADER, as predicted by the frame tracker
   * - ``symN_pilot``
     - out
     - 1
     - symbol of a pilot block

.. list-table:: Frame-start message, clock ``clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``frm_valid``
     - in
     - 1
     - a message is offered
   * - ``frm_ready``
     - out
     - 1
     - the message is accepted in this cycle
   * - ``frm_msg``
     - in
     - 12
     - ``{ctx[3:0], modcod[4:0], short_frame, pilots, decoder_lock}``

.. list-table:: Fields of ``frm_msg``
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 11:8
     - ``ctx``
     - context of the frame
   * - 7:3
     - ``modcod``
     - DVB-S2 MODCOD, 1 to 11 QPSK, 12 to 17 8PSK, 18 to 23 16APSK, 24 to 28
       32APSK (0 and 29 to 31 are dummy or reserved)
   * - 2
     - ``short_frame``
     - 1 for a short FECFRAME
   * - 1
     - ``pilots``
     - 1 when the frame carries pilot blocks
   * - 0
     - ``decoder_lock``
     - 1 when the header decoder is locked

.. list-table:: Register port, clock ``reg_clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_clk``
     - in
     - 1
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous
   * - ``reg_req``
     - in
     - 1
     - request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1 after a read

.. list-table:: TAP, clock ``tck``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``tck``
     - in
     - 1
     - test clock
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - changes on the falling edge of ``tck``
   * - ``tdo_en``
     - out
     - 1
     - 1 in Shift-IR and Shift-DR, changes on the falling edge of ``tck``

Transfers
---------

Sample lanes, symbol lanes and the frame-start port move one item at every
rising edge of ``clk`` at which both valid and ready are 1. Once the sender
raises valid, it must hold valid and the data unchanged until the transfer.
``smpN_ready`` and ``frm_ready`` come straight from flops and never depend on
the valid of the same cycle. ``symN_valid`` and the symbol data come from the
lane's output register, and a new symbol follows in the next cycle without a
bubble.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Each port's timing is a budget of the clock period that the sender or the
receiver outside the block may use. Every budget is given against one
reference for each clock: the clock pin of the top-level register whose
clock arrival is nearest the mean arrival of the block's own registers in
that clock. The engines' registers and the macros do not count toward that
mean. The plain SDC views of the block name the pin for each clock, and
their header gives the mean arrival at the slow corner.

.. list-table:: Port budgets at 137.5 MHz (``clk``), 27 MHz (``reg_clk``) and 20 MHz (``tck``)
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Clock
     - Budget outside the block, after the reference edge
   * - ``smpN_*`` inputs, ``smpN_ready``
     - ``clk``
     - 2.9 ns
   * - ``frm_*`` inputs, ``frm_ready``
     - ``clk``
     - 3.3 ns
   * - ``symN_*`` outputs, ``symN_ready``
     - ``clk``
     - 3.6 ns
   * - register port
     - ``reg_clk``
     - half the period
   * - ``tms``, ``tdi``
     - ``tck``
     - half the period, after the rising edge
   * - ``tdo``, ``tdo_en``
     - ``tck``
     - half the period, after the falling edge

Sample lanes
~~~~~~~~~~~~

Each lane holds a queue of four samples for each engine. A lane accepts one
sample a cycle, and ``smpN_ready`` is low in a cycle in which any of its four
queues could be full. Each engine takes one sample a cycle from its four
queues in round-robin order, and only for a context with room in the engine.
A context with a lane of its own gets exactly 12 idle cycles a switch even
when its lane offers a sample in every cycle, and its ``smpN_ready`` is then
low for 12 + h of every 140 + h cycles on average, with h hold bubbles a
burst (none at two samples a symbol). At the bank's rated total, with no
lane above one sample a cycle, the lanes keep pace with the engines. When every lane offers a sample in every cycle,
an engine can wait for samples held behind another engine's full queue, and
its switches can then take more than 12 idle cycles.

You must send every sample of one context on one lane, because the top keeps
the order of samples within a lane and not between lanes. Which lane a
context uses is free, and several contexts may share a lane in any order.

A sample whose context is disabled (``enable`` = 0 in its ``LOOP`` register)
is accepted and dropped, and counted in ``SAMPLE_DROPS``. A sample for
contexts 8 to 15 is dropped and counted in the same way.

Symbol lanes
~~~~~~~~~~~~

Symbol lane 0 carries the symbols of engines 0 and 1 (contexts with
``g mod 4`` = 0 or 1), and symbol lane 1 those of engines 2 and 3. Each lane
alternates between its two engines whenever both have a symbol ready. The
symbols of one context always appear in order on their lane, and the order
between contexts is free. A burst gives 62 to 67 symbols at every
timing-loop setting, and an engine starts a burst only with room for 67
symbols in its symbol buffer, so no symbol is lost or overwritten. You may
hold ``symN_ready`` low for any time. The engines then stop once their symbol
buffers are full, and the sample lanes
close when the burst buffers fill in turn.

Frame-start messages
~~~~~~~~~~~~~~~~~~~~

``frm_ready`` is 1 in every cycle outside reset, so a message never waits for
a symbol to move. You must send the message of a frame after its PLHEADER has
been decoded and before you accept the next symbol of the same context.

The top counts the symbols of each context that are delivered on the symbol
lanes (12 bits, modulo 4096) and tags each accepted message with the count of
its context. A message accepted in the same cycle as a symbol of the same
context is tagged with the count before that symbol. The count of every
context restarts from zero after ``rst_n`` and after BIST, as the engines'
symbol indices do.

A message for contexts 8 to 15 is accepted, dropped and counted in
``MESSAGE_DROPS``. For BIST, a message is discarded and not counted from the
cycle in which the lanes close to the second cycle before ``smpN_ready`` is 1
again. A message in the cycle after that is tagged with a count that has
restarted from zero. The engine itself drops messages with ``decoder_lock`` = 0
or a dummy or reserved MODCOD.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   valid, and hold all four until ``reg_ack`` rises.
2. ``reg_ack`` rises when the access is complete. After a read, ``reg_rdata``
   is valid from then on and holds until the next read completes or
   ``reg_rst_n`` falls.
3. You lower ``reg_req``.
4. ``reg_ack`` falls at the first rising edge of ``reg_clk`` at which
   ``reg_req`` is 0. You may raise ``reg_req`` for the next access from the
   next cycle on.

With ``clk`` running at 137.5 MHz, ``reg_ack`` rises no later than the sixth
rising edge of ``reg_clk`` after the one at which ``reg_req`` is first
sampled 1. A new request raised soon after the previous ``reg_ack`` fell waits
inside the port until the previous handshake has returned to idle in ``clk``.
Every access is a whole 32-bit word.

A write to a register is complete in the register file when ``reg_ack`` rises.
The engine reads a context's configuration once for each burst of that
context, before the burst starts, and keeps it for the whole burst. A write
to a context that an engine is serving therefore takes effect at the first
burst of that context whose configuration is read after the write. ``LOOP``
and ``FRAME`` are read together but written separately, so a burst can start
between your two writes and use one new word and one old word. If both must
change together, disable the context, write both words and enable it again.

Register map
------------

Addresses are byte addresses. Unlisted addresses read as 0 and ignore writes.
Writes to read-only registers are ignored, and unused bits read as 0. The
configuration registers are cleared by ``reg_rst_n`` only, and every other
register by ``rst_n``.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x1D4C0C75, the same value as the TAP's IDCODE
   * - 0x004
     - ``CONTROL``
     - W
     - bit 0 is write-only: writing 1 clears ``SAMPLE_DROPS`` and
       ``MESSAGE_DROPS``. Reads 0.
   * - 0x008
     - ``SAMPLE_DROPS``
     - R
     - samples dropped (context disabled, or 8 to 15), saturating at
       0xFFFFFFFF. Samples discarded for BIST are not counted.
   * - 0x00C
     - ``MESSAGE_DROPS``
     - R
     - frame-start messages dropped (context 8 to 15), saturating at
       0xFFFFFFFF
   * - 0x010
     - ``BIST_STATUS``
     - R
     - Bits 15:0 hold the fail flags of the last completed run, bit
       ``4e + m`` for macro ``m`` of engine ``e`` (0 and 1 burst buffers, 2
       loop state, 3 symbol buffer). Bit 16 is done and bit 17 running.
   * - 0x014
     - ``MER_SUM``
     - R
     - error sum of the MER window closed by the last read of any context's
       ``MER_COUNT``

Context ``g`` (0 to 7) has eight words at ``0x400 + 0x20 * g``. The
configuration fields are those of the engine's 48-bit configuration word. The
words of contexts 8 to 15 (0x500 to 0x5FC) read as 0 and ignore writes, and
a read of their ``MER_COUNT`` sets ``MER_SUM`` to 0.

.. list-table:: Context registers, offset from ``0x400 + 0x20 * g``
   :header-rows: 1
   :widths: 10 18 14 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``LOOP``
     - RW
     - ``enable`` (bit 0), ``timing_kp_shift`` (4:1), ``timing_ki_shift``
       (8:5), ``carrier_kp_shift`` (12:9), ``carrier_ki_shift`` (16:13),
       ``carrier_kf_shift`` (20:17)
   * - 0x04
     - ``FRAME``
     - RW
     - ``scramble_x_start`` (17:0), ``lock_threshold`` (31:24)
   * - 0x08
     - ``LOCK``
     - R
     - From the context's last burst, carrier lock (bit 0), frame lock
       (bit 1), modulation (5:4, 0 QPSK, 1 8PSK, 2 16APSK, 3 32APSK) and the
       top 16 bits of the frequency integrator (31:16, signed).
   * - 0x0C
     - ``EVENTS``
     - R, clear on read
     - Bursts with a late message (7:0) and bursts in which a message
       overwrote a pending one (15:8), each saturating at 255.
   * - 0x10
     - ``MER_COUNT``
     - R, clear on read
     - Symbols counted in the MER sum since the last read (15:0),
       saturating at 65535.
   * - 0x14 to 0x1C
     - 
     - 
     - reserved, read 0

All registers reset to 0. A context is therefore disabled after
``reg_rst_n``, and its samples are dropped until you set ``enable``.

A MER window of a context runs from one read of its ``MER_COUNT`` to the
next. The read returns the window's symbol count, moves the window's error
sum into ``MER_SUM`` and starts a new window, so read ``MER_COUNT`` and then
``MER_SUM`` without reading another context's ``MER_COUNT`` in between. The
error sum saturates at 0xFFFFFFFF and is in the units of the engine's burst
status (squared error magnitude, LSB as in the reference model).

The statistics of a burst are updated when its engine has finished it,
which can be before its symbols are delivered, and at the latest 14 ``clk``
cycles after its last symbol is delivered. A burst whose status arrives in
the cycle in which you read ``EVENTS`` or ``MER_COUNT`` belongs to the new
window. BIST does not clear
the statistics.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock, except ``trst_n``, which resets the TAP's
flops directly, and the configuration registers, which ``reg_rst_n`` clears
through a two-flop synchronizer in ``clk`` at assertion too. No port accepts a transfer while the logic behind it is in
reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - Every core flop resets asynchronously, and the length leaves a margin
       of several cycles over the two-flop synchronizers of the top and the
       engines, which must both see the reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 8 ``clk`` cycles, with both running
     - The ``clk`` side of a handshake in flight returns to idle within
       4 ``clk`` cycles and must do so before the port leaves reset.
   * - ``trst_n``
     - 1 ``tck`` period, ``tms`` = 1 while ``trst_n`` rises
     - There is no synchronizer, so ``tms`` = 1 keeps the TAP in
       Test-Logic-Reset at the first edges after release.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the engines, the lane queues, the symbol queues, the
       delivered-symbol counts, the drop counters and the statistics. Every
       context reacquires. Ends a BIST run. ``smpN_ready``, ``frm_ready`` and
       ``symN_valid`` are 0 during the reset. ``smpN_ready`` and ``frm_ready``
       rise at the third or fourth rising edge of ``clk`` after ``rst_n``
       rises, and a transfer in the first cycle in which they are 1 is
       taken. ``rst_n`` clears the done bit and the fail flags in
       ``BIST_STATUS`` at once. A ``RUNBIST`` capture at the fourth rising
       edge of ``tck`` after the fall or later reads 0, and an earlier one
       reads either 0 or the whole result of the last completed run. Edges
       count, not time: while ``tck`` is stopped none comes. The configuration
       registers keep their values.
   * - ``reg_rst_n``
     - Clears the register port and the configuration registers, so every
       context is disabled, and the sample lanes drop every sample from the
       third rising edge of ``clk`` after the edge that takes the fall, as
       described below.
       Ends a BIST run. ``reg_rdata`` is cleared to 0. An access in
       progress is abandoned, and ``reg_ack`` is 0 during the reset even if
       it had already risen. If ``reg_req`` is still 1 when the reset ends, the
       request is made again as a new one. An access that has already
       reached the core when the reset falls still takes effect there
       unacknowledged: a ``CONTROL`` write with bit 0 set clears the drop
       counts, and a read of ``EVENTS`` or ``MER_COUNT`` closes its window,
       whose counts are then lost.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, which ends a
       BIST run.

The configuration words and the lanes' context enables take ``reg_rst_n``
through a two-flop synchronizer in ``clk``. Call C the rising edge of
``clk`` at which its first stage takes the fall. Counted at the ports, C is
the last edge at or before the fall if the fall comes at most 1.0 ns after
it, the next edge if the fall comes more than 4.6 ns after the last one, and
either edge in between.

.. list-table:: Register-port reset, counted from edge C
   :header-rows: 1
   :widths: 22 39 39

   * - Edge
     - Configuration read
     - Sample accepted on a lane
   * - C + 1 and earlier
     - old words
     - kept
   * - C + 2
     - cleared words
     - kept
   * - C + 3 and later
     - cleared words
     - dropped and counted in ``SAMPLE_DROPS``

A configuration read is an engine's request for a context's words, which
takes all of them at one edge, so it takes either every old word or every
cleared word and never a mix of the two. A sample is dropped exactly when a
configuration read at the edge before it takes the cleared words. Each sample
is decided once, at the edge that accepts it, from one flop for each context,
so it is either kept and processed or dropped and counted, and
``SAMPLE_DROPS`` counts exactly the samples dropped. Samples kept are
processed like any others. A burst that is complete, by samples accepted
before the fall or by samples kept as above, runs on the words that its
configuration read takes, by the table above. A burst that is still partly
filled stays in the engine and never runs on its own. If you enable its
context again, the first samples that you send complete it, and it uses the
words that it reads once it is complete. After the reset, write ``FRAME``
before the ``LOOP`` write that sets ``enable``, since a burst completed by
the first samples after that write otherwise reads the new ``LOOP`` with the
cleared ``FRAME``. The words clear only with ``clk`` running, so a
``reg_rst_n`` pulse while ``clk`` is stopped does not clear them, which the
minimum length above excludes. A write that was in flight when the reset
fell can still reach a word before C + 2 and is then cleared with it.

A register request whose access has not been made when ``rst_n`` falls
stays pending. ``reg_ack`` stays 0 until the core has left reset and made the
access, and then rises within six ``reg_clk`` cycles. An access made just
before ``rst_n`` fell may still be acknowledged in the first two ``reg_clk``
cycles of the reset. Either way ``reg_ack`` rises exactly once for the
request, and a configuration write takes effect, because ``rst_n`` does not
clear the configuration. A read of a register that ``rst_n`` clears returns
either its value before the reset or its reset value.

TAP
---

The TAP follows IEEE 1149.1 with the 16-state controller and a 4-bit
instruction register. It is reset by ``trst_n`` or by five rising edges of
``tck`` with ``tms`` = 1. Capture-IR loads 0001. Shift registers shift from
``tdi`` toward ``tdo``, least significant bit first.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 14 10 16 60

   * - Instruction
     - Code
     - Data register
     - Use
   * - ``IDCODE``
     - 0001
     - 32 bits
     - captures 0x1D4C0C75, selected in Test-Logic-Reset
   * - ``RUNBIST``
     - 0111
     - 5 bits
     - runs the memory BIST while the TAP is in Run-Test/Idle and captures
       the result
   * - ``BYPASS``
     - 1111
     - 1 bit
     - captures 0, also selected by every unlisted code

.. list-table:: RUNBIST result register
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Meaning
   * - 0
     - done: the last run completed
   * - 4:1
     - fail of engine 3 to 0 (bit ``e + 1`` for engine ``e``), valid when
       bit 0 is 1

To run BIST, load ``RUNBIST`` and go to Run-Test/Idle. The run starts each
time the TAP enters Run-Test/Idle with ``RUNBIST`` loaded, and stays in
progress while the TAP stays there:

1. The sample lanes close. Samples in the top's queues, and any accepted in
   the cycle in which the lanes close (the first cycle of the drain, after
   which ``smpN_ready`` stays 0 until the lanes open again), are discarded.
   They are not counted in ``SAMPLE_DROPS``, even when their context is
   disabled or out of range. Messages are accepted and discarded.
2. Each engine finishes its burst and empties its symbol buffer onto the
   symbol lanes. The drain ends when every engine has finished and the
   symbol lanes are empty, so you must keep taking symbols.
3. March C- runs on all 16 macros.
4. The lanes open again, the delivered-symbol counts restart from zero and
   every context reacquires.

Stay in Run-Test/Idle for at least 1,024 ``tck`` cycles (51.2 us), or poll
``BIST_STATUS`` until bit 16 is 1. Then go through Select-DR-Scan to
Capture-DR and shift out the five result bits. Leaving Run-Test/Idle earlier
cuts the run short, and done stays 0. A run cut short during the drain still
lets every engine finish its drain, and the symbol lanes empty, before the
sample lanes open again. Returning to Run-Test/Idle with ``RUNBIST`` still
loaded starts a new run, so leave through Update-DR,
Select-DR-Scan and Select-IR-Scan and load another instruction. A run is also
ended cleanly by any of the three resets. The cases in which entering
Run-Test/Idle starts no new run are listed under `Concurrent requests`_.

``tdo`` and ``tdo_en`` change only after the falling edge of ``tck`` and are
valid no later than 25 ns after it, so you sample them on the next rising
edge. Drive ``tms`` and ``tdi`` on the falling edge, as the standard does.

.. code-block:: text

                  fall          rise          fall          rise
                   |             |             |             |
   tck      _______               _____________               ____
                   |_____________|             |_____________|

   tms, tdi  ------X======= A ===========------X======= B =======
                                 ^ A sampled                 ^ B sampled

   tdo       ------X=========== bit n =========X======= bit n+1 ===
                   |<-- 25 ns -->|             |
                   valid at most 25 ns after the falling edge,
                   sampled by the board at the next rising edge

Concurrent requests
-------------------

The engines work on bursts of 128 samples of one context and switch
contexts between bursts. An engine reads a context's configuration when a
burst of it is complete and chosen to run next, which can be while the
previous burst still runs. The table below gives the outcome wherever two
requests reach one register, queue, engine or context at the same time. Where
you cannot choose the order from the ports, the table says that the order is
free and gives the result of each order.

The last column names the run of the top-level testbench (``davos_ctr_tb``,
selected with ``+test=``) that makes the two requests meet and checks the
result. Runs marked "engine" belong to the engine testbench
(``ctr_engine_tb``), which drives the engine's own ports. A seed is given
where the run makes the requests meet only at random.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Outcome
     - Bench run
   * - A write and a read of the same register
     - The port makes one access at a time, in the order of the handshakes.
       A read after the write's ``reg_ack`` returns the written value.
     - ``registers``
   * - A request raised while the previous handshake is still returning to
       idle in ``clk``
     - The request waits inside the port and is served when the previous
       handshake is idle.
     - ``concurrent``
   * - A write to ``LOOP`` or ``FRAME`` while a burst of that context runs
     - The running burst keeps the words it read before it started. Every
       burst whose last sample you send after the write's ``reg_ack`` rises
       uses the new word.
     - ``registers``
   * - A write to ``LOOP`` or ``FRAME`` while a complete burst of that
       context waits to start
     - The order is free. If the engine read the burst's configuration before
       the write, the burst uses the old word, otherwise the new one.
     - ``concurrent`` (the write swept cycle by cycle across the
       configuration read, both orders reached)
   * - A configuration read between your writes to ``LOOP`` and ``FRAME``
     - The burst uses one new and one old word, as described under
       `Register port`_.
     - ``concurrent``
   * - A write to ``LOOP`` that changes ``enable`` while samples of that
       context arrive
     - Samples accepted after the write's ``reg_ack`` rises follow the new
       ``enable``. For samples accepted before, the order is free. Samples
       already accepted stay in the engine and are processed, and the
       context keeps its loop state, so the first samples after you enable
       it again complete a burst that was partly filled before.
     - ``concurrent``
   * - A read of ``LOCK`` as a burst status of that context completes
     - The order is free. The read returns the status of the last burst that
       was complete before the read, which is either the new or the previous
       one.
     - ``concurrent``
   * - A read of ``EVENTS`` or ``MER_COUNT`` in the cycle in which a burst
       status of that context completes
     - The read returns the counts before the update, and the update starts
       the new window, so nothing is lost or counted twice.
     - ``concurrent``, which aims a read at the update of each burst of one
       stream, overwrite counts included. A late count cannot be made from
       the top's ports, since the top tags each message with its own count
       of delivered symbols, so engine ``messages`` covers it.
   * - A read of another context's ``MER_COUNT`` between a ``MER_COUNT``
       read and the ``MER_SUM`` read
     - ``MER_SUM`` is shared by all contexts and then holds the sum of the
       later window. The sum of the earlier window is lost.
     - ``concurrent``
   * - A write of 1 to ``CONTROL`` while samples or messages are dropped
     - Drops before the write are cleared, and drops from the write on are
       counted. For a drop in the same ``clk`` cycle as the write, the order
       is free.
     - ``concurrent``, which meets the same cycle at random
   * - Samples dropped on several lanes in one cycle
     - Each one is counted in ``SAMPLE_DROPS``.
     - ``irregular`` (seed 2), at random
   * - Two or more lanes with samples for one engine
     - The engine takes one sample a cycle in round-robin order over the
       lanes. The order between lanes is free, and within a lane it is kept.
     - ``workload``
   * - A lane with samples for an engine that has no room and for other
       engines
     - The lane closes as soon as any of its four queues could fill, so the
       samples for the other engines on that lane wait too.
     - ``workload``, ``irregular``
   * - Samples for a context whose burst is being read or switched in
     - The samples go to the context's other burst slot and, once that is
       full, into the entries of the running burst that have already been
       read, and the lane does not wait. It waits only when 248 of the
       context's 256 entries hold samples not yet read.
     - ``workload``, ``start`` (each context following itself at the full
       input rate)
   * - Two engines with symbols for one symbol lane
     - The lane alternates between them, one symbol a cycle.
     - ``workload``, ``start`` (2, 3 or 4 engines starting their first bursts in
       one cycle or a few cycles apart)
   * - A configuration request from each of several engines in one cycle
     - Each engine has its own answer path, so all are served at once.
     - ``workload``, ``start`` (2, 3 or 4 engines starting their first bursts in
       one cycle or a few cycles apart)
   * - A frame-start message and a symbol of the same context in one cycle
     - The message is tagged with the count before that symbol.
     - ``message_order``
   * - A frame-start message for a context during its burst switch, or while
       its burst runs
     - The message is taken as at any other time. The engine keeps one
       pending message per context apart from the burst, and applies it at
       symbol ``T + 512`` whatever the schedule.
     - ``irregular`` (seed 2) and ``reset_domains`` (seed 4) meet the
       switch at random. Every traffic run meets a running burst.
   * - Two frame-start messages for one context before the first is applied
     - The second replaces the first, and the next burst of the context
       reports the overwrite (``EVENTS`` bits 15:8). If the engine has
       already applied the first, the second waits as usual and nothing is
       counted. A message that the engine drops (``decoder_lock`` = 0 or a
       dummy MODCOD) neither replaces a pending one nor counts.
     - engine ``messages``
   * - A message whose symbol ``T + 512`` the engine has already passed
     - It is applied at the first symbol of the context's next burst that
       starts after the message reaches the engine, and counted in
       ``EVENTS`` bits 7:0. For a message that arrives just as such a burst
       starts, the order is free, and that burst or the following one
       applies it. An overwrite is reported by the same rule.
     - engine ``messages``
   * - ``RUNBIST`` while samples, symbols and messages flow
     - Handled as described under `TAP`_. Samples in the top's queues and
       in the engines, in complete or partly filled bursts, are discarded.
       Symbols already made are delivered and not counted for tags. A
       message accepted before the lanes closed and not yet applied is
       dropped when the run ends, because every context reacquires.
     - ``bist`` (a symbol lane waits for a message as the run starts),
       ``bist_concurrent`` (a sample offered as the lanes close, swept
       across the close)
   * - A frame-start message during the drain or the run
     - The message is accepted and discarded, also for contexts 8 to 15,
       and is not counted in ``MESSAGE_DROPS``. ``frm_ready`` stays 1, so
       a receiver that holds a symbol lane until its message is taken lets
       the drain finish.
     - ``bist_reset``, ``bist_concurrent`` (contexts 8 to 15 and the
       ``MESSAGE_DROPS`` count)
   * - A register access during a run
     - Every register works as usual, and ``BIST_STATUS`` shows bit 17 until
       the run ends. A configuration write is kept and used by the bursts
       after the run.
     - ``bist``, ``bist_reset`` for ``BIST_STATUS``, ``bist_concurrent``
       for the other registers and a configuration used after the run
   * - A BIST start from the register port
     - There is none. BIST starts only from the TAP, and a write to
       ``BIST_STATUS`` is ignored.
     - ``registers``
   * - Capture-DR of the ``RUNBIST`` result as the run completes
     - You capture either done = 0 with no fail bits or the whole result.
     - ``bist_concurrent`` (the capture swept across the completion, both
       outcomes reached)
   * - Entering Run-Test/Idle with ``RUNBIST`` again before a run cut short
       in its drain has drained
     - The run goes on as if you had not left, and completes.
     - ``bist_concurrent``
   * - Entering Run-Test/Idle with ``RUNBIST`` while ``rst_n`` or
       ``reg_rst_n`` is low
     - No run starts, and you must leave Run-Test/Idle and enter it again
       after the reset. After ``reg_rst_n`` the done bit and fail flags of
       the previous run still show. This holds for a ``reg_rst_n`` that falls
       at least 3 ``clk`` cycles before the TAP enters Run-Test/Idle. One
       that falls later can let the run start, and then ends it with done = 0
       and the previous result cleared.
     - ``bist_concurrent``
   * - ``rst_n`` during a transfer
     - Items in the top's queues and the engines are lost. A pending
       register request completes after the reset. A sample or message held
       over the reset is taken in the first cycle in which its port is
       ready.
     - ``bist`` (core resets after the BIST run), ``reset_transfer``
   * - ``reg_rst_n`` during a register access
     - The access is abandoned and ``reg_ack`` is 0. A request still held
       when the reset ends is made again. A write cut by the reset is lost.
     - ``reset_transfer``
   * - ``reg_rst_n`` while samples flow
     - Samples accepted up to C + 2 are kept, and every sample from C + 3 on
       is dropped and counted, where C is the edge that takes the fall as
       described under `Resets`_. Bursts complete by then still run, on the
       old words if their configuration is read at C + 1 or earlier and on
       the cleared words from C + 2, never on a mix. Partly filled bursts
       stay in the engines.
     - ``concurrent``, ``reset_sweep``, and the gate-level sweep of the
       fall on the layout (``make reset-sdf``)
   * - ``trst_n`` while traffic flows
     - Only the TAP is reset. Traffic and registers carry on.
     - ``reset_domains`` (the TAP checks follow its resets)
   * - ``rst_n``, ``reg_rst_n`` and ``trst_n`` together
     - Each has its own effect as listed under `Resets`_.
     - ``reset_domains``, ``reset_transfer``
   * - ``trst_n`` or any other reset during BIST, or leaving Run-Test/Idle
       during the drain
     - The run ends cleanly, done stays 0 and every context reacquires. A
       run cut short in the drain still lets every engine drain first. A
       ``reg_rst_n`` pulse ends the run even if it is over before the drain
       ends. ``trst_n`` counts as leaving Run-Test/Idle, so entering it again
       with ``RUNBIST`` before the drain has drained lets the run go on, as
       in the row above. A reset or an exit that reaches the BIST controller
       after the last March C- element, while bit 17 still reads 1, leaves
       done = 1 with the run's result, which is then complete.
     - ``bist_reset`` (also ``reg_rst_n`` pulses inside a drain held by the
       symbol lanes, and falls 0 to 9 ``clk`` cycles after the entry)
