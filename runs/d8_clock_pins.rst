D8 to D11: the engines' clock pins
==================================

Release 1.3 (commit 2a3caf7, run record R5) missed ``make davos_ctr-clock`` at the slow corner:
the engines' pins 0.239 ns apart against 0.2 ns, and engines 0, 2 and 3 +0.349, +0.308 and
+0.261 ns after the top's mean register arrival against 0.25 ns. The fast corner met both targets.
D8 reads the cause from release 1.3's own layout before any change; D9 to D11 are the development
builds that decided the fix. All four ran on the RTL of release 1.3 (frozen at f9efdab) and on
the engine of release 1.3, whose views were not rebuilt.

D8: diagnosis on release 1.3's layout
-------------------------------------

Inputs: the flow's ``6_final.odb`` of the clean build of 2a3caf7, sign-off's parasitics of that
build, and the engine's views of the same build. ``scripts/clock_trunk_report.tcl`` (new) walks
each engine's chain of buffers from its pin back to the clock port and gives, at each buffer's
input and at the pin, the midpoint of the early and late arrival by placement estimate and by
sign-off's extraction, and the routed wire of each segment by layer. Its tables for both corners
are in ``runs/d8_trunks.txt``. The engine's insertion came from its views by query
(``scripts/engine_insertion.tcl``, new): 2.437 ns at the slow corner and 1.041 ns at the fast one,
against 2.433 and 1.038 ns in the flat check, whose four engines read the same value.

Sign-off's parasitics files scale the capacitance unit by 1.12 at the slow corner and by 0.88 at
the fast one (its max-RC and min-RC corners); the wire values are otherwise the same file.

The engines' registers at the slow corner, broken down (ns):

.. list-table::
   :header-rows: 1

   * - Cause
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
   * - target formula: late arrival against a midpoint ``L``
     - +0.116
     - +0.116
     - +0.116
     - +0.116
   * - padding overshoot at the tree's stage
     - +0.062
     - -0.022
     - +0.026
     - -0.022
   * - ``L`` typed in (2.43 ns) against the query (2.437 ns)
     - +0.007
     - +0.007
     - +0.007
     - +0.007
   * - repair and routing after the tree's stage, by placement estimate
     - +0.021
     - +0.000
     - +0.022
     - +0.003
   * - top's mean, extraction less placement estimate (4.049 to 3.942 ns)
     - +0.107
     - +0.107
     - +0.107
     - +0.107
   * - pin, extraction less placement estimate
     - +0.038
     - -0.096
     - +0.032
     - +0.052
   * - sum: registers' offset by the report
     - +0.351
     - +0.112
     - +0.310
     - +0.263
   * - registers' offset in the flat check (release 1.3's clean run)
     - +0.349
     - +0.109
     - +0.308
     - +0.261

The tree stage's rows come from its log, whose late figures are turned into midpoints by the
derate of 1.05; the last two rows differ by the flat check's ``L`` of 2.433 ns.

1. **Target formula.** ``post_cts.tcl`` padded each pin until its *late* arrival (5% derate)
   reached the top's *late* mean less ``L``, and ``L`` = 2.43 ns was a midpoint figure from the
   flat check. On a clock path the late arrival is 1.05 times the midpoint, so the registers
   landed ``0.05 L`` = 0.116 ns late by construction, at every engine (the tree stage's log:
   target 1.811 ns = 4.241 - 2.43, where 4.241 ns is the late mean and 4.039 ns its midpoint).
2. **Overshoot.** Padding stopped at the first buffer past the target less 0.03 ns; one
   ``sg13g2_buf_8`` adds 0.095 to 0.10 ns, so the pins stood up to 0.065 ns past it.
3. **The top's mean.** Placement estimates put it 0.107 ns later than extraction at the slow
   corner and 0.177 ns later at the fast one, the same for every engine.
4. **The trunks.** On Metal5, each 400 um segment read 0.005 to 0.03 ns more once extracted with
   max RC, 0.03 to 0.05 ns over a trunk. Engine 1's segment between buffers 1,376 um apart, over
   engine 0, ran on TopMetal1 (1,358 um) and TopMetal2 (159 um): estimate 0.346 ns, extraction
   0.261 ns. Engine 3's segment over engine 2, 2,374 um of wire on Metal5 (1,602 um) and
   TopMetal1 (772 um), agreed (0.332 and 0.339 ns). The estimate prices a layer that the router may not take, and the two
   thick metals have about a fiftieth of Metal5's resistance, so each engine moved by a different
   amount: -0.096 to +0.052 ns at its pin.
5. **The engine's tree.** The engine's insertion is the same in all four engines, and the targets
   hold for any ``L`` that the top pads to. A shorter engine tree would need a rebuilt and
   signed-off engine and would close nothing that padding to a queried ``L`` does not, so it was
   not pursued.

Fixes that the diagnosis supports, all in one flow change: ``L`` by query at each build;
arrivals and means as midpoints, as the check takes them; a trim on the routed design against
extraction, which stops with an error if a target is missed. The candidates still open after D8
were a fixed layer range for the trunks, for estimates that agree with extraction, and padding
again on global routes; D9 and D10 judged them.

D9: trunks held to TopMetal1 and TopMetal2, padding at every stage
------------------------------------------------------------------

Separate build of the top (``make davos_ctr-finish``, 5 min 1 s) with: the nets between trunk
buffers held to TopMetal1-TopMetal2 (``set_net_routing``); padding on placement estimates, again
on global routes, and a trim on the routed design with laypnr's own extraction; ``L`` by query.

- Global routes: engine 3's pin read +0.554 ns late; the 1,600 um segment over engine 2 priced
  2,025 ohm and 0.40 pF. The padding there removed delay buffers, and the resizer refused the one
  that drives each pin (RSZ-0097: its net holds the pin's dont_touch antenna diode).
- Trim: the flow ended with the engines at +0.062, +0.039, +0.121 and -0.013 ns by laypnr's
  extraction.
- Sign-off's parasitics, slack and electrical (``--only``, own ``--out``) and
  ``make davos_ctr-clock`` on that layout: pins 0.259 ns apart at the slow corner (**FAIL**),
  registers +0.011, +0.002, +0.096 and -0.163 ns; the fast corner passed (0.144 ns;
  -0.099 to +0.046 ns). Setup **-0.128 ns** from ``frm_msg[11]`` into the frame dispatch, whose
  registers' clocks came 0.25 ns after the top's mean (R5: at most 0.13 ns).
- laypnr's extraction of engine 3's segment over engine 2 gave 0.378 pF and 47 ohm where
  sign-off's OpenROAD extraction of the same wires gave 0.227 pF (0.254 pF at max RC) and 255 ohm
  (the technology LEF's 20 ohm per Via1 to Via4 cut): engine 3's pin 0.143 ns later than sign-off
  reads it.
- Placement estimates against sign-off's extraction at the pins: -0.123 to +0.009 ns, no closer
  than release 1.3's free routing (-0.096 to +0.052 ns).

Decisions: the layer range goes (no better estimate, a worse top tree and setup); the trim's
parasitics come from OpenROAD's extraction of the DEF, as sign-off's do
(``scripts/extract_def.tcl``); global routes are measured and logged, not acted on.

D10: free trunks, trim on OpenROAD's extraction
-----------------------------------------------

Separate build (5 min 15 s) with D9's decisions. The stages logged, at the slow corner
(engines 0 to 3, registers' offset from the top's mean, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top's mean
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
     - Pins' spread
   * - tree, placement estimate, after padding
     - 4.144
     - -0.048
     - -0.019
     - -0.006
     - -0.025
     - 0.042
   * - global routes, estimate (not acted on)
     - 3.870
     - +0.124
     - +0.140
     - +0.235
     - +0.177
     - 0.111
   * - routed, extraction, before the trim
     - 3.939
     - +0.158
     - +0.076
     - +0.204
     - +0.213
     - 0.137
   * - routed, after the trim (6 delay buffers removed)
     - 3.939
     - -0.032
     - +0.076
     - +0.014
     - +0.024
     - 0.108

Engine 1 stayed at +0.076 ns, over the trim's aim of 0.05 ns, because only the delay buffer that
drives its pin was left, which the resizer would not remove. The global routes' estimate came
within 0.07 ns of the extraction at every pin, far closer than under D9's layer range.

Sign-off (parasitics, slack, electrical) and ``make davos_ctr-clock`` on D10's layout: **PASS**
at both corners. Slow: pins 0.108 ns apart, registers -0.034, +0.074, +0.013 and +0.022 ns.
Fast: 0.064 ns, -0.015 to +0.049 ns. The trim's own figures agreed with sign-off's to 3 ps.
Setup +0.072 ns (``sym0_ready`` into the frame dispatch's delivered count, the path of R5 and
D6) and hold +0.049 ns (``smp2_i[1]`` into a lane entry at the fast corner, as in D6), both on
ports of the top's own logic that no engine clock reaches; R5 read +0.085 and +0.064 ns on the
same two paths.

D11: the delay buffer at the pin
--------------------------------

D10 with the trim able to remove the delay buffer that drives a pin: the pin and its antenna
diode move to the buffer's input net, the diode's dont_touch lifted for the move and set again.
The first try stopped the route stage (ODB-0370: the diode's dont_touch held its connection);
the lifted flag fixed it.

The rebuilt route stage (the flow from global routing on) logged, at the slow corner: before the
trim +0.158, +0.076, +0.204 and +0.213 ns, as in D10; the trim removed two delay buffers at
engines 0, 2 and 3 and the one at engine 1's pin, and routed the touched nets again; after it
-0.031, -0.023, +0.015 and +0.025 ns with the pins 0.056 ns apart, and at the fast corner
-0.019 to +0.051 ns, 0.070 ns apart. The whole top build takes about 5 minutes.

Sign-off (parasitics, slack, electrical, 64 s) and ``make davos_ctr-clock`` on D11's layout:
**PASS** at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (flat check)
     - R5, slow
     - D11, slow
     - R5, fast
     - D11, fast
   * - pins' spread (target 0.2 ns)
     - 0.239
     - 0.056
     - 0.110
     - 0.069
   * - engine 0 registers against the top's mean (target 0.25 ns)
     - +0.349
     - -0.035
     - +0.147
     - -0.016
   * - engine 1
     - +0.109
     - -0.023
     - +0.040
     - -0.020
   * - engine 2
     - +0.308
     - +0.013
     - +0.150
     - +0.022
   * - engine 3
     - +0.261
     - +0.022
     - +0.141
     - +0.049

Setup +0.072 ns and hold +0.049 ns, on D10's two port paths. Both paths start at a port of the
top's own logic and end at a register of the top's tree, and their budgets count from the top's
mean arrival, which the trim does not move: the 13 ps of setup and 15 ps of hold against R5 come
from the timing repair after the tree, which worked on a netlist with other delay buffers at the
pins and moved other cells. D6 read +0.050 ns of hold on the same kind of path. The flow keeps
its margins (``SETUP_SLACK_MARGIN`` 0.15 ns, ``HOLD_SLACK_MARGIN`` 0.1 ns) as they were.

D11's flow is the one committed for release 1.3.1.

D12: every trunk and delay buffer an ``sg13g2_buf_16``
------------------------------------------------------

After release 1.3.1 (record R6), whose top reads a clock-path slew of 0.398 ns against 0.4 ns at
the far end of engine 3's trunk over engine 2, a separate build of commit a05636c ran with
``TOP_ENGINE_CLOCK_BUFFER=sg13g2_buf_16`` on the make command line (5 min 33 s), then sign-off's
parasitics, slack and electrical (own ``--out``), ``make davos_ctr-clock`` and the slew check of
the func mode at both corners on that run:

- the trim met its targets, and so did the flat check: slow 0.048 ns apart, -0.032 to
  +0.016 ns; fast 0.041 ns, +0.027 to +0.068 ns;
- setup +0.067 ns, hold +0.052 ns;
- the trunk's far end fell below 0.36 ns (90% of the limit, the report's threshold), but the top's
  own tree broke the limit at the slow corner: ``clkbuf_22_3_0_clk/A`` 0.668 ns and
  ``clkbuf_21_6_0_clk/X`` 0.504 ns (**FAIL**). The cause in the tree was not read: the setting
  also changes the first trunk buffers on the clock port's net, which drives the top's tree too,
  and the buffers that pad the top's port registers.

Not kept. A stronger driver for the spans over the engines alone, with the port's net left as it
is, is the step that this build points to; it was not tried.
