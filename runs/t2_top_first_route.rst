T2: first routed tops
=====================

The top went from synthesis to a filled GDS on the engine's views of commit 53a9d57 in about
20 minutes at four threads. Two routes were needed.

Run 1 placed the sample lanes on the notch's inner edges as the first floorplan did, with each
pin touching the notch. Detailed routing closed every wire, and 88 markers were left, one for
each sample-lane pin::

    [WARNING DRT-9950] 88 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: smp0_ctx[0]). No wire mends them.
    Violations left: 44 Short on Metal3, 44 Short on Metal4.

Global routing also read 567 tracks of overflow on 448 gcell edges, most of it in the west strip
between the elbow and engine 0, where lanes 0 and 1 entered beside the nets of engines 0 and 1.

Run 2 (commit 37759f0) moved lanes 0 and 1 into the 40 um where the channel above the elbow
meets the notch, lanes 2 and 3 over the channel beside engine 2, both on every second track and
0.25 um inside the notch's edges. Detailed routing then ended with no violation. Global routing
read 993 tracks over the adjusted capacity on 864 gcell edges, all with free tracks left, which
detailed routing absorbed. The flow's worst slack at the slow corner was -0.09 ns, on the scan
enable input, which sign-off holds constant.

.. list-table::
   :header-rows: 1

   * - Run
     - Sample-lane pins
     - GRT overflow (tracks, edges)
     - Router violations
     - Flow WNS (ns)
   * - 1
     - touching the notch, 1.68 and 1.92 um pitch
     - 567, 448
     - 88 (shorts with the notch)
     - -0.09
   * - 2
     - 0.25 um inside, 0.84 and 0.96 um pitch
     - 993, 864 (all with free tracks)
     - 0
     - -0.09

An attempt to widen the strip's TopMetal1 pair from 4 to 12 um (for the supply drop, see T4)
took the via stacks of the engines' nets out of the strip, and global routing failed with
2,466 tracks of overflow (GRT-0116). It was reverted.
