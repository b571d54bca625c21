Release record R6: release 1.3.1
================================

Release 1.3.1 closes the engines' clock-pin targets of ``make davos_ctr-clock``, which release 1.3
missed at the slow corner (release record R5), at their cause (run records D8 to D11). The RTL
is release 1.3's (frozen at f9efdab), and so is the engine: its flow did not change, and its
database and views came out byte for byte as release 1.3's. The release commit is 53054f1. It
was cloned into an empty folder with an empty build folder, and ``make signoff`` ran once
(``SIGNOFF_JOBS`` 8). A second clean clone of the same commit built both levels, ran a whole run
of the engine, whose report the top reads, then ``signoff run --release`` on both levels and the
kit's extra DRC rules on the top's GDS (``signoff/davos_ctr_extra.toml``, ``--only drc``), each
with its own ``--out``. ``make handoff`` then ran on the first clone's build.

What changed since release 1.3
------------------------------

- The top's flow pads each engine's clock pin so that the engine's registers land on the top's
  mean register arrival, with the engine's insertion read from its views at each build
  (``scripts/engine_insertion.tcl``), never typed in. ``TOP_ENGINE_INSERTION`` is gone.
- Every arrival is the midpoint of early and late, and every mean is over register clock pins,
  as ``make davos_ctr-clock`` takes them.
- The route stage ends with a trim (``flow/davos_ctr/post_detail_route.tcl``): OpenROAD extracts
  the routed DEF with the kit's rules, as sign-off does; delay buffers are added at an early pin
  or removed at a late one, the touched nets are routed again, and the stage stops with an error
  if a target is missed at either corner.
- ``make davos_ctr-clock-judge-test`` shows the trim's judge failing on release 1.3's figures and
  on figures 1 ps over each limit; CI runs it (step ``clock-trim-check``).

Clean-checkout make signoff, commit 53054f1
-------------------------------------------

``make signoff`` took 1 h 51 min 53 s and ended with 15 steps passed and 1 failed. The one failure is the top's
sign-off, which is OPEN on the density windows alone and which the script accepts only as PASS::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN davos_ctr (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

The top's flow logged its trim at the route stage, on its own extraction::

    clock_balance.tcl: extracted round 1, slow: top mean 3.939 ns, insertion 2.435 ns, pins and offsets u_engine0 1.661 (+0.158), u_engine1 1.580 (+0.076), u_engine2 1.707 (+0.204), u_engine3 1.716 (+0.213), spread 0.137 ns
    clock_balance.tcl: extracted round 2, slow: top mean 3.939 ns, insertion 2.435 ns, pins and offsets u_engine0 1.471 (-0.032), u_engine1 1.479 (-0.025), u_engine2 1.518 (+0.014), u_engine3 1.527 (+0.024), spread 0.056 ns
    clock_balance.tcl: engine clock targets met on the extracted parasitics at both corners

and ``make davos_ctr-clock`` passed on sign-off's parasitics::

    target: engine clock pins within 0.2 ns of each other: 0.056 ns PASS      (slow)
    target: u_engine0 registers within 0.25 ns of the top's mean: -0.035 ns PASS
    target: u_engine1 registers within 0.25 ns of the top's mean: -0.023 ns PASS
    target: u_engine2 registers within 0.25 ns of the top's mean: +0.013 ns PASS
    target: u_engine3 registers within 0.25 ns of the top's mean: +0.022 ns PASS
    target: engine clock pins within 0.2 ns of each other: 0.069 ns PASS      (fast)
    target: u_engine0 registers within 0.25 ns of the top's mean: -0.016 ns PASS
    target: u_engine1 registers within 0.25 ns of the top's mean: -0.020 ns PASS
    target: u_engine2 registers within 0.25 ns of the top's mean: +0.022 ns PASS
    target: u_engine3 registers within 0.25 ns of the top's mean: +0.049 ns PASS

The other own checks passed: the engine's clock-path slew (0.249 ns) and floorplan (52.42% by the
specification's count), the top's clock-path slew (0.398 ns, see below), flat timing (func slow
setup +0.072 ns, fast hold +0.042 ns), the scan flush of every chain, four-state, density over
the outline (least Activ 33.01%, least metal 32.40%, Metal2), the strict antenna deck (0
markers) and the reset reach (either value only for a fall -0.52 to +0.42 ns around an edge at
the slow corner, inside the interface's 1.5 ns).

The top's clock-path slew reads 0.398 ns against 0.4 ns at ``u_engine3_clock_trunk8083/A``, the
far end of engine 3's trunk segment over engine 2, about 2,400 um of wire (Metal5 1,611 um,
TopMetal1 752 um), where no row can take a buffer. Release 1.3 read 0.327 ns at the same pin. The
segment and its ``sg13g2_buf_8`` driver are release 1.3's; the segment's wire now reads 0.257 pF
and 1,109 ohm against 0.236 pF and 1,080 ohm (sign-off's extraction before its max-RC scaling),
and the driver's output 0.218 ns against 0.207 ns.
The check passes with 2 ps in hand, and a stronger driver for the spans over the engines is left
for a later release (listed in the README).

Second clone
------------

The second clone's final database and DEF of the top are identical to the first's. There,
``--release`` failed on the top on the six window rules alone (69 min 16 s)::

    FAIL  drc          3 of 9 items passed, 4137 s
    SIGNOFF FAIL davos_ctr (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

``--release`` passed on the engine (10 min 15 s), whose database and views are release 1.3's::

    SIGNOFF PASS ctr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra rules on the top's GDS ran 59 min 32 s and found the
same six window rules and no other marker::

    OPEN  drc          3 of 9 items passed, 3570 s

Before and after
----------------

Release 1.3's figures are R5's, release 1.3.1's this run's. The engine is unchanged (R5's
figures hold: 31.51 mW, setup +0.856 ns, hold +0.036 ns, 33,004 placed cells). Clock figures are
the flat check's midpoints in ns.

.. list-table::
   :header-rows: 1

   * - Figure (davos_ctr)
     - R5, slow
     - R6, slow
     - R5, fast
     - R6, fast
   * - top's mean register arrival
     - 3.942
     - 3.939
     - 1.669
     - 1.664
   * - engine 0 pin
     - 1.858
     - 1.472
     - 0.778
     - 0.611
   * - engine 1 pin
     - 1.618
     - 1.480
     - 0.671
     - 0.605
   * - engine 2 pin
     - 1.817
     - 1.519
     - 0.781
     - 0.647
   * - engine 3 pin
     - 1.770
     - 1.528
     - 0.772
     - 0.674
   * - pins' spread (target 0.2)
     - 0.239
     - 0.056
     - 0.110
     - 0.069
   * - engine 0 registers against the top's mean (target 0.25)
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

.. list-table::
   :header-rows: 1

   * - Figure (davos_ctr)
     - R5
     - R6
   * - sign-off verdict
     - OPEN (drc: the six windows)
     - OPEN (drc: the six windows)
   * - power at the peak workload, typical (mW)
     - 151.0
     - 150.8
   * - clock power (mW)
     - 7.64
     - 7.50
   * - setup slack, slow, all modes (ns)
     - +0.085
     - +0.072
   * - hold slack, all corners and modes (ns)
     - +0.064
     - +0.049
   * - flat timing, func slow setup / fast hold (ns)
     - +0.084 / +0.042
     - +0.072 / +0.042
   * - clock-path slew, worst tree pin (ns, limit 0.4)
     - 0.327
     - 0.398
   * - static drop, VDD / VSS (%, limit 1.3)
     - 0.488 / 0.479
     - 0.47 / 0.504
   * - symbol rate (Msym/s)
     - 251.62
     - 251.62
   * - placed cells (sign-off count)
     - 23,030
     - 22,977
   * - cell area (um2)
     - 475,155
     - 473,816
   * - delay buffers at the engines' pins
     - 21
     - 9
   * - trunk buffers
     - 25
     - 25

The trunks kept their 25 buffers; the pins now carry 9 delay buffers (engine 0: 2, engine 1: 0,
engine 2: 6, engine 3: 1) against 21. Setup and hold margins are 13 and 15 ps below R5's, on the
two port paths of the top's own logic that D10 names; the trim does not move their budgets, and
the repair after the tree, which worked on other delay buffers at the pins, placed other cells
(run record D11). Power fell by 0.16 mW, 0.14 mW of it in the clock network, which has 12 fewer
buffers.

Recorded figures
----------------

The top's recorded figures in ``runs/signoff.csv`` were renewed from the first clone's build with
``signoff run signoff/davos_ctr.toml --only slack,power,routing,placement --record`` (own
``--out``): setup +0.072 ns, hold +0.049 ns, 150.8 mW, cell area 473,816 um2, wire 2,117,660 um.
The engine's recorded figures did not change.

Hand-off
--------

``make handoff`` on the first clone's build took 15 s and wrote 23 files of both levels, with
``MANIFEST.txt`` naming commit 53054f1 alone, each view taken from the release's databases and
sign-off runs::

    HANDOFF: MANIFEST.txt lists 23 files of ctr_engine, davos_ctr at 53054f1

The top's picture in ``doc/images`` comes from the same build; the engine's picture did not
change.

CI
--

``.ci/run`` with an empty ``HOME`` on a fresh clone of 53054f1: 16 passed, 0 failed, 951 s, with
the new step ``clock-trim-check``::

    JUDGE: release_1_3: 4 misses as expected: pins 0.239 ns apart at slow; u_engine0 registers +0.349 ns off the top's mean at slow; ...
    JUDGE: all cases as expected
