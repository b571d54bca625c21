T1: first placements and global routes of davos_ctr
===================================================

The top was first floorplanned on a stand-in abstract of the partition and then, from run 7 on,
on the partition's own views (1555.68 x 1047.06 um). The die is drawn as the L itself, a
polygon with the northeast corner notched, so no pin can land on the notch's outer edges.
With the real partition the die is 4801.92 x 3273.48 um, taller than the first estimate of
2,700 um because the partition is about 200 um taller than planned. Synthesis of the top's own
logic gave 19,886 cells (5,869 registers) at CONTEXTS = 4.

Timing was met at every probe once two faults were fixed:

* A sample lane's context went straight into a 32-bit drop counter (-2.82 ns at placement).
  The counter now counts a registered drop flag.
* The raw resets and test_mode reached 5,800 reset pins through the test-mode bypass against a
  one-period bound (-3.12 ns after the tree). Their only real timing is at the shift period,
  so they are now asynchronous inputs bounded by 40 ns, with the reason in the SDC.

Global routing was the limit. Engine 1's nets must pass engine 0 in the west arm, either in the
40 um strip or on TopMetal1 over engine 0. Run 4 failed with 238 nets against 224 tracks:
the abstract closed TopMetal1 everywhere but a 264 um corridor, because write_abstract_lef
merged the fill squares into blocks. With the fill taken out of a scratch copy of the abstract
(run 8) the global route completed with 731 tracks of overflow, 332 of them vertical in the
west strip.

==========================  =======  =======  =======
Figure                      Run 4    Run 6    Run 8
==========================  =======  =======  =======
Placement WNS (ns)          -2.93    -0.05    +0.34
Global route WNS (ns)       failed   +0.49    +0.41
Overflow, tracks            1,717    452      731
TopMetal1 resources         113k     297k     275k
==========================  =======  =======  =======

The next runs widen the partition's TopMetal1 corridor from 260 um to 520 um (about 228
tracks at the 2.28 um pitch, against about 119 nets of engine 1) and write the abstract so that
it obstructs only the partition's own TopMetal1 and TopMetal2 shapes.
