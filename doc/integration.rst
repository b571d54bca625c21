Davos-CTR integration notes
===========================

Davos-CTR is delivered as one hardened block, ``davos_ctr``, in IHP SG13G2. It
contains four copies of the hardened partition ``ctr_engine``, which are
merged into the block's GDS. These notes are for the engineer who places the
block in the chip. The ports, registers and handshakes are specified in the
Davos-CTR interface, and the sizes and budgets behind the figures below in
the Davos-CTR specification. The figures come from the layouts of the
release commit named in the README, with the runs named in each table.

Outline and pins
----------------

The block is an L: a rectangle of 4,801.92 by 3,371.76 um less its northeast
corner, which the channelizer takes. The notch is everything with
``x > 1,603.36 um`` and ``y > 1,155.10 um``, in the block's own coordinates
with the origin at the southwest corner. The block draws nothing in the
notch, and its GDS and DEF hold the L as a polygon. The channelizer may
use every layer in the notch.

.. list-table:: Pin places
   :header-rows: 1
   :widths: 30 26 44

   * - Pins
     - Edge
     - Layer and pitch
   * - sample lanes 0 and 1 (``smp0_*``, ``smp1_*``)
     - notch's west edge (``x`` = 1,603.36), next to its inner corner
     - Metal3, 0.84 um, pins 0.25 um inside the edge
   * - sample lanes 2 and 3
     - notch's south edge (``y`` = 1,155.10), next to its inner corner
     - Metal4, 0.96 um, pins 0.25 um inside the edge
   * - symbol lanes, frame-start message
     - south edge, under the elbow
     - Metal4
   * - register port, TAP, test ports, ``clk``, ``rst_n``
     - west edge, centred on the elbow
     - Metal3
   * - ``VDD``, ``VSS``
     - north edge of the west arm and south edge
     - TopMetal2, see `Supply`_

The sample-lane pins stand 0.25 um inside the notch's edges, because the
router treats the area outside the die as an obstruction. The channelizer's
wires must reach them there. The block routes signals on Metal2 to
TopMetal2. Over the engines only TopMetal1 (in a corridor) and TopMetal2 (in
a signal band) carry the top's nets, and ``ctr_engine`` itself routes on
Metal2 to Metal5 with its supply on Metal1 to TopMetal1.

Supply
------

The chip's core ring must feed each rail at six taps on TopMetal2, on the
die's edge. The taps are pins of the block (``VDD`` and ``VSS``) 4 um deep.

.. list-table:: Supply taps (x of the pin's centre, um)
   :header-rows: 1
   :widths: 14 16 34 36

   * - Tap
     - Edge
     - VDD
     - VSS
   * - north1
     - north
     - 423.28 (one 28 um pin)
     - 389.28 and 457.28 (two 28 um pins)
   * - north2
     - north
     - 1,128.88
     - 1,094.88 and 1,162.88
   * - south1
     - south
     - 389.28 and 457.28
     - 423.28
   * - south2
     - south
     - 1,094.88 and 1,162.88
     - 1,128.88
   * - south3
     - south
     - 2,345.92 and 2,413.92
     - 2,379.92
   * - south4
     - south
     - 3,941.44 and 4,009.44
     - 3,975.44

Each band along an edge holds two TopMetal2 landing straps, 29 um wide in
the south band and 20 um in the north band. VDD is the outer strap in the
south and VSS in the north. At each tap the inner strap's rail reaches the
edge through a 40 um gap in the outer strap, and the outer strap's rail has a
pin on either side of the gap. The ring must join both pins of such a tap.

.. list-table:: Supply current and drop at the peak workload (150.8 mW, 1.2 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Source
   * - current per rail
     - 126 mA
     - sign-off power, release record R6
   * - current of taps south3 and south4
     - about 35 mA each
     - specification's estimate
   * - current of taps south1 and south2
     - about 21 mA each
     - specification's estimate
   * - current of taps north1 and north2
     - about 23 mA each
     - specification's estimate
   * - drop inside ``ctr_engine``
     - 0.096%, 1.15 mV (limit 0.3%)
     - sign-off ``ir``, release records R5 and R6
   * - drop of ``davos_ctr`` from the taps
     - VDD 0.47%, VSS 0.504%, 6.05 mV (limit 1.3%)
     - sign-off ``ir``, release record R6
   * - both levels at 1.25 times the peak power
     - 0.75% (limit 2%)
     - sum of the two rows above

The block's drop limit is 1.6% at the workload's power (2% at 1.25 times
it), shared as 0.3% inside each engine and 1.3% at the top. The core ring
and the chip's package must hold their own drop at the taps within what is
left of the chip's budget. The static analysis takes each tap as an ideal
source, so the ring must feed the taps of one rail at one potential.

Clocks
------

``clk`` (137.5 MHz), ``reg_clk`` (27 MHz) and ``tck`` (20 MHz) are
asynchronous to each other, and the block has no generated clock. In the
shift mode ``clk`` and ``reg_clk`` run at 25 MHz.

Speed grades
~~~~~~~~~~~~

From release 1.4 the same layout of each level is signed off at two speed
grades of ``clk``, and you choose the grade by the SDC views that you time
the block with:

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 20 20 60

   * - Grade
     - ``clk`` period
     - SDC views
   * - 137.5 MHz
     - 7.2727 ns
     - ``LEVEL_{func,shift,bist}.sdc``
   * - 150 MHz
     - 6.6667 ns
     - ``LEVEL_{func,shift,bist}_150.sdc``

Both grades keep the port budgets outside the block in nanoseconds (2.9 ns
for the sample lanes, 3.3 ns for the frame-start port, 3.6 ns for the symbol
lanes), the register port and the TAP at half of their own periods, scan
shift at 25 MHz, and every other view: one GDS, netlist, abstract, timing
model and set of parasitics serves both. Memory BIST runs at the core clock,
so at 150 MHz in the faster grade. At 150 MHz the bank carries at least
266.2 Msym/s at the peak workload (274.5 in the workload run) and draws
proportionally more power; the release record gives both grades' figures.

Every port budget is given against one reference in each clock: the clock
pin of the top-level register nearest the mean clock arrival of the block's
own registers (the engines' registers and the macros are not counted), at
each corner. The plain SDC views name that pin for each clock (``-clock
clk -reference_pin ...``), and their header gives the mean arrival. A chip
timer that reads the views with the block's SPEF times the ports against
the same reference as the block's sign-off. The mean arrivals at the slow
corner are in the SDC views' headers and in the release record.

The engines' clock pins are fed by a trunk of their own and padded so that
each engine's registers see ``clk`` within 0.25 ns of the top's registers'
mean, at the slow and fast corners. In release 1.4 every engine's registers
are within 0.050 ns of the mean at the slow corner and 0.058 ns at the fast
one. The flat measurement of every ``clk`` register is made by ``make
davos_ctr-clock``.

A chip timer that reads the engines by their Liberty views (``ctr_engine_*.lib``)
sees each engine's insertion from its ``clk`` pin in the views' clock-tree path
arcs, which give the earliest and the latest register, not the mean. The mean
insertion that the top pads for is read from the engine's views by
``scripts/engine_insertion.tcl`` and given below with the figures of the flat
check, all midpoints of the early and late arrival.

.. list-table:: ``clk`` at the block's registers, flat, release record R7 (the same at both grades)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - mean arrival, top-level registers, from the ``clk`` port
     - 3.854 ns (skew 0.332 ns)
     - 1.621 ns (skew 0.115 ns)
   * - engines' ``clk`` pins, from the ``clk`` port
     - 1.542 to 1.619 ns (spread 0.077 ns)
     - 0.639 to 0.706 ns (spread 0.068 ns)
   * - engine's mean insertion, ``clk`` pin to registers (its views)
     - 2.264 ns
     - 0.975 ns
   * - engine's registers, earliest to latest, from the ``clk`` port
     - 2.972 to 3.976 ns
     - 1.271 to 1.719 ns
   * - engines' mean register arrival against the top's mean
     - -0.050 to +0.025 ns
     - -0.009 to +0.058 ns

The crossings are the register-port handshake between ``reg_clk`` and
``clk``, the RUNBIST start and result between ``tck`` and ``clk``, and the
three resets. Each is synchronized inside the block and bounded with a
``set_max_delay`` in the SDC views. The chip needs no constraint of its own
between the three clocks.

Resets, test and the TAP
------------------------

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low and asserted
asynchronously. ``rst_n`` and ``reg_rst_n`` are released through
synchronizers inside the block, and their minimum lengths are in the
interface (Resets). ``trst_n`` resets the TAP's flops directly, so ``tms``
must be 1 while ``trst_n`` rises.

``reg_rst_n`` disables every context. It reaches the configuration
through a synchronizer in ``clk`` at assertion too, so the
words clear and the sample lanes close two and three ``clk`` edges after the
edge that takes the fall (interface, Resets). If no sample may pass the reset
at all, keep the sample lanes idle through the third rising edge of ``clk``
after you assert ``reg_rst_n``. The configuration clears only with ``clk``
running, so at power-up hold ``reg_rst_n`` low until ``clk`` has run for
8 cycles. After the reset, write each context's ``FRAME`` before the
``LOOP`` write that enables it.

In normal operation ``test_mode`` and ``scan_en`` must be low. For scan
test, raise ``test_mode`` first, which bypasses every reset synchronizer,
hold the resets inactive, then shift with ``scan_en`` = 1 at up to 25 MHz on
``clk`` and ``reg_clk``. There are 20 chains. Chains 0 to 15 run in the
engines (``scan_in[4e+3:4e]`` for engine ``e``), chains 16 to 18 in the top
on ``clk``, and chain 19 in the top on ``reg_clk``. ``scan_out`` of every
chain is a plain port. The TAP is not scanned. In test mode a reset reaches
every flop it clears directly, through the bypass, so move ``rst_n``,
``reg_rst_n`` or ``trst_n`` only while the scan clocks are stopped, and pulse
no clock until 40 ns after the change (50 ns for ``trst_n``).

The TAP has BYPASS, IDCODE and RUNBIST, and can stand in a board chain like
any IEEE 1149.1 device. ``tdo`` changes on the falling edge of ``tck``.
RUNBIST takes the bank out of service: the sample lanes stop, the engines
drain, March C- runs on all 16 SRAMs, and every context reacquires
afterwards. The order of operations is in the specification (Memory BIST).

Fill and density
----------------

The block's GDS holds its own metal fill on Metal1 to TopMetal2 and Activ
and GatPoly fill beside the cells, and the engines' GDS hold theirs. The
block's Activ and GatPoly fill keeps 1.1 um from each engine's outline, and
its wires over an engine keep 3 um from the engine's TopMetal1 and TopMetal2
fill. The chip must not fill over the block. Both GDS carry their die outline on
prBoundary (189/0) in their top cell, the L for ``davos_ctr`` and the
rectangle for ``ctr_engine``, so the kit's density deck takes the outline,
9,100,801.77 um2 for the block, as the area of the design.

The die margin along the notch's two edges (7.68 um on the west arm, 7.56 um
on the south arm) holds no wire on Metal1 to Metal5, from 10 um past the
sample-lane pins to the outer margins. It is filled up to the outline:
Activ squares of 4 um keep 1.1 um from it and metal bars of 2 by 5 um keep
0.6 um, so the channelizer may draw up to the notch edges without a spacing
conflict. Next to the sample-lane pins the margin also carries their wires,
and the fill takes only the room that they leave, 0.6 um clear of them.

The kit's density windows are 800 by 800 um, stepped by 400 um from the
block's southwest corner. A window that crosses a notch edge is judged in
the chip, with the channelizer's shapes in its part of the window. The
block alone fails those windows in the deck, which counts the notch as
empty (AFil.g2 and M1Fil.h to M5Fil.h, 102 windows in all), while over the
block's own part each reads well above the minimum:

.. list-table:: Windows across the notch edges, the block's part, release record R6
   :header-rows: 1
   :widths: 34 33 33

   * - Layer
     - Windows with more than the margin inside, least
     - Windows with only the 3.36 um margin inside
   * - Activ (AFil.g2, at least 25%)
     - 33.01%
     - 49.3% to 53.8%
   * - Metal1 to Metal5 (M1Fil.h to M5Fil.h, at least 25%)
     - 40.61% (Metal2)
     - 57.0% to 57.4%

The column of windows that starts at ``x`` = 1,600 um holds only the outer
3.36 um of the west arm's margin, 2,688 um2 of each window. The channelizer
must bring its own part of every window that crosses a notch edge to the
kit's window minima (25% Activ, 25% on each of Metal1 to Metal5) and keep
it under the maxima (65% and 75%). The block's part then keeps the whole
window within the rules. The global densities over the outline meet the
kit's rules in the deck itself (Activ 35.94% against 35%).

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final
databases and the sign-off runs of ``make signoff``, and writes
``MANIFEST.txt`` with each file's size, sha256, commit and source run.

.. list-table:: Views
   :header-rows: 1
   :widths: 40 60

   * - File
     - What it is
   * - ``ctr_engine/ctr_engine.gds``
     - the routed, filled partition
   * - ``ctr_engine/ctr_engine.lef``
     - its abstract, with every TopMetal1 and TopMetal2 shape it draws as an
       obstruction and its supply pins on TopMetal1
   * - ``ctr_engine/ctr_engine_{slow,typ,fast}.lib``
     - its timing model at each corner, each written in a session of its
       own
   * - ``ctr_engine/ctr_engine.v``
     - its final netlist, as signed off
   * - ``ctr_engine/ctr_engine_{slow,typ,fast}.spef``
     - its parasitics at each corner
   * - ``ctr_engine/ctr_engine_{func,shift,bist}.sdc``
     - its constraints in each mode, plain SDC, at 137.5 MHz
   * - ``ctr_engine/ctr_engine_{func,shift,bist}_150.sdc``
     - the same at 150 MHz
   * - ``ctr_engine/ctr_engine_spares.txt``
     - its spare-cell groups with their places and instance names
   * - ``davos_ctr/davos_ctr.gds``
     - the routed, filled block with the four engines merged
   * - ``davos_ctr/davos_ctr.v``
     - the final netlist, with ``ctr_engine`` as a module reference
   * - ``davos_ctr/davos_ctr_{slow,typ,fast}.spef``
     - the top's parasitics at each corner
   * - ``davos_ctr/davos_ctr_{func,shift,bist}.sdc``
     - the constraints in each mode, plain SDC, at 137.5 MHz
   * - ``davos_ctr/davos_ctr_{func,shift,bist}_150.sdc``
     - the same at 150 MHz
   * - ``davos_ctr/davos_ctr_spares.txt``
     - the top's spare-cell groups, with any spare cell that an ECO has
       wired in listed as in use. The flops of the groups in the west strip
       and the channel between engines 2 and 3 have their clock pin tied
       low, so an ECO that takes one connects it to the nearest clock leaf.
   * - ``davos_ctr/davos_ctr.def``
     - the top's final DEF

The release record in ``runs/`` lists the manifest of the release commit.

What is open
------------

The README's status says what is signed off and lists every open item with
the record that holds its figures. At this writing the open item of ``davos_ctr`` at both grades is
the density windows across the notch edges, as above. The top's clock-path
slew reads 0.268 ns at its worst tree pin, within the 0.4 ns limit and the
grade's 0.36 ns target.
