T6: closure of the top, class by class
======================================

This pass started from the top of run T5 (layout of commit b676dae), which was SIGNOFF OPEN on the
static drop and the density rules measured over the bounding box, with flat hold at -0.019 ns on two
outputs and 1,182 tracks of global-route overflow. It was built on the engine of run E4 and ended
with the flow of commits 0306185 and 8489ffd plus the hold and capacitance margins of the release
commit. Builds of the top take about four minutes, so every change below went through at least one
full build to GDS and a sign-off run of the checks it touched (``--only``, each into its own
folder). The final figures are those of the release record R1.

Static drop
-----------

T5 fed each tap onto a 6 um TopMetal2 strap over the engines and crossed each engine on 2.2 um
TopMetal1 pairs. The new supply puts two landing straps in a band along the south edge (29 um) and
along the north edge of the west arm (20 um), joins them by TopMetal1 stubs and bridges to the ends
of the engines' 14 um straps, and feeds each rail at six taps at the die's edge (two north, four
south). The specification works the estimate through at about 6 mV (0.5%).

The first floorplans failed in the grid builder twice, and each cause is now a comment where it is
handled. The builder places a strap only where its offset plus its width fits in the core, which
put the north straps 10 um inside the edge. It made no via within 4 um of an engine's TopMetal2
obstruction, so the south band grew to 21 rows to keep the inner strap 6 um from the engines. And it
trims each strap back to its last via, which took away the stubs whose far end meets only an
engine pin, so pdngen runs with ``-skip_trim``.

The quick runs first read 0.09%, because a run ``--only`` without ``levels`` takes no power from
the engines (macro power 0 mW). With ``levels``::

    PASS  ir           2 of 4 items passed
            drop/VDD: 0.273 % (at most 1.3), 3.28 mV at clkbuf_leaf_335_clk (1570.54, 1463.35)
            drop/VSS: 0.28792 % (at most 1.3), 3.46 mV at clkbuf_8_29__f_clk (1577.16, 1209.98)

which is under the estimate: the worst point is in the west strip beside engine 0, as the
specification's line model predicts. The two pending rows were removed.

Global routing
--------------

The overflow of T5 and of the first build of this pass (1,544 tracks on 1,415 edges, all vertical)
sat in two places. In the elbow it lay in columns at the 100.8 um pitch of the TopMetal1 straps,
where the via stacks from every rail to TopMetal1 were as wide as the straps and took every Metal2
and Metal4 track under them. In the west strip the capacity was short by one to three tracks per
gcell edge for the nets of engine 0. Stacks two cuts wide took the overflow to 236 tracks, all in
the strip. A region adjustment of 0 on Metal2 and Metal4 over the strip made it worse (1,749
tracks): it cuts further rather than giving tracks back. Layer adjustments of 0 on Metal2 and
Metal4 (the elbow keeps its own region adjustments) took it to 14 tracks, and stacks one cut wide to
0, before detailed routing, in the last three builds.

Clock trees
-----------

The new clock-tree slew check (``make davos_ctr-clock-slew``) failed on T5's layout with 0.880 ns at
the slow corner on the upper nets of the tree, where the builder had put ``sg13g2_buf_1`` and
``buf_2`` on wires of 0.9 to 2.2 mm. The top now limits clock-path transition to 0.4 ns in its SDC,
builds the tree from ``buf_4`` to ``buf_16`` and keeps the two weakest buffers out of the tree's
long-wire repair. The worst pin then read 0.309 ns at slow in every mode.

The flat clock measurement of T5 had the engines' registers between 2.54 and 4.13 ns, and this
pass's first builds put the engines' pins 0.5 to 2.4 ns apart once extracted, although they were
balanced with placement parasitics. The top now takes each engine's pin off the tree and feeds it by
a trunk of ``buf_8`` from the clock port, padded at the pin to the top's mean register arrival less
the engine's mean insertion (2.08 ns). The targets are in the specification (Clock at the engines'
pins), and ``make davos_ctr-clock`` fails outside them. On the layout before the trunk it failed::

    target: engine clock pins within 0.2 ns of each other: 2.404 ns FAIL
    target: u_engine3 registers within 0.25 ns of the top's mean: +3.236 ns FAIL

and on the first layout with the trunk it passed at both corners (slow: pins within 0.152 ns,
engines +0.044 to +0.196 ns from the top's mean).

Flat timing
-----------

The flat run of T5 measured the output budgets against a register clock pin inside ``u_engine1``,
because the sign-off helper picks the register nearest the mean of every register that it sees, and
flat those include the engines'. The port budgets are given against the clock pin of the top-level
register nearest the mean of the top's own registers, as the hierarchical sign-off picks it. The
flat run now reads the plain SDC written from the top's sign-off run, which names that pin. Flat on
the first layout with the trunk: func slow setup +0.345 ns, hold +0.105 ns; fast hold +0.046 ns.

Margins
-------

A layout with a hold margin of 0.2 ns in the flow had 4,230 hold cells, 14% of the top's
instances. With 0.1 ns it had 381, and sign-off read hold +0.085 ns and setup +0.255 ns, so the
larger margin bought nothing once the engines had their own trunk. The flow now uses 0.1 ns.

Sign-off read one lane register at 613 fF against its 600 fF limit at the slow corner, with no
capacitance margin and again with 15%, since sign-off takes 1.12 times the extracted capacitance
and detailed routing lengthens the long lane nets. With 30% it passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T5
     - This pass (first layout with the trunk)
   * - static drop, VDD and VSS
     - 1.3% (1.1% for T5)
     - 2.05%, 2.01%
     - 0.273%, 0.288%
   * - global-route overflow
     - none
     - 1,182 tracks on 997 edges
     - 0
   * - clock-tree slew, worst pin, slow
     - 0.4 ns
     - 0.880 ns
     - 0.309 ns
   * - engine clock pins, spread (flat, slow)
     - 0.2 ns
     - about 1.4 ns (registers 2.54 to 4.13 ns)
     - 0.152 ns
   * - flat hold, fast
     - at least 0
     - -0.019 ns
     - +0.046 ns
   * - setup and hold slack (sign-off)
     - at least 0
     - +0.222 ns, +0.150 ns
     - +0.345 ns, +0.140 ns
   * - placed cells, filler left out
     - about 85,000 in all
     - 27,395 (without decap)
     - 29,563 with the 0.2 ns hold margin, 25,641 with 0.1 ns

The density rules of the kit's deck, measured over the L's bounding box, were run again in the whole
sign-off of this pass, as the release record shows.

Census of the top
-----------------

The placed top of the final flow by class (``make davos_ctr-census``), against the layout with the
0.2 ns hold margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold margin 0.2 ns
     - Final flow (0.1 ns)
   * - logic
     - 9,185
     - 9,170
   * - flops
     - 4,701
     - 4,701
   * - repair buffers
     - 3,408
     - 3,685
   * - hold cells
     - 4,230
     - 506
   * - antenna diodes
     - 2,249
     - 2,268
   * - decap
     - 2,318
     - 2,144
   * - clock tree, trunks included
     - 1,797
     - 1,633
   * - port buffers
     - 707
     - 706
   * - tie cells
     - 470
     - 470
   * - spares
     - 354
     - 354
   * - clock gates
     - 144
     - 144
   * - total, filler left out
     - 29,563
     - 25,781

Synthesis gives 14,941 cells. The growth is the diodes at the engines' pins and on long nets
(2,268), repair buffers on the long nets between the elbow and the engines (3,685), decap, the
clock tree with the engines' trunks, the pin buffers and the hold cells.
