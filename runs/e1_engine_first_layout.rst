E1: first layouts of ctr_engine
===============================

The partition went from its first synthesis to a filled GDS in about six minutes a run at four
threads. Synthesis gave 25,823 cells (3,110 registers) and 364,158 um2 of cells beside
339,289 um2 of macros. The outline script sized the core from that area with a growth factor of
1.25 for scan, the clock tree, repair, decap and spares, which gave a core of 1540.32 x 1031.94
um and a final utilization of 51.6% (cells, decap and spares and macros over the core).

Timing was never the limit. Placement with ideal clocks read -0.40 ns, repair after the clock
tree and at global route brought it to +0.23 ns, and the finish stage read +0.17 ns. Global
routing used 19.8% of the resources (Metal2 32.5%) with no overflow, and detailed routing ended
with no violations.

Two faults were found and fixed on the way:

* The first TopMetal1 straps (2.0 um) got no via to the Metal5 straps over the macros
  (PDN-0110). Straps of 2.2 um connect.
* The TopMetal1 corridor left for the top's nets starved the Metal1 rails beside it. A Metal4
  mesh at 25.2 um and a TopMetal1 strap pair on each side of the corridor took the worst
  vectorless drop from 164 mV to 10.4 mV. Under a flat 20% toggle rate the drop is 1.4 mV
  (0.11%), against the partition's share of 0.5%. The vectorless figure is pessimistic because
  the timer lets XOR trees toggle several times a cycle.

The kit's density deck still fails on the filled GDS: Activ 33.8% (minimum 35%), Metal2 34.1%
global and one 800 um window at 24.4% (minimum 25%), and TopMetal2 0% (minimum 25%). Plain
fill cells carry 32.6% Activ and the free area outside the cells holds under 1% more, so Activ
needs decap in place of some fill or fill shapes beside the macros. TopMetal2 must be filled in
the partition itself, in bands that leave the top's TopMetal2 corridors and straps free.

=========================  ==========  ==========
Figure                     First run   Last run
=========================  ==========  ==========
Core (um)                  1540 x 1081 1540 x 1032
Utilization, final         53.9%       51.6%
Finish setup slack (ns)    +0.26       +0.17
Worst drop, vectorless     164 mV      10.4 mV
Router violations          0           0
=========================  ==========  ==========
