Davos-CTR runs
==============

One row per run that reached a stage worth recording. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.22 ns of setup uncertainty. "Placed" slack uses ideal
clocks. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GRT overflow
     - DRC markers
     - Cell area (um2)
   * - E1
     - ctr_engine
     - b05bf72 to 0cb7fde
     - GDS
     - +0.33 (finish)
     - 0
     - n/a
     - 0
     - density only
     - 365,724 (synthesis)
   * - E2
     - ctr_engine
     - 0383426
     - GDS, whole sign-off
     - +0.144 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 4 (density rules)
     - 456,470 (placed, sign-off)
   * - T1 (run 7)
     - davos_ctr
     - f2616da
     - global route
     - +0.62 (after tree repair, placement parasitics)
     - 0
     - +0.20
     - 2,176 (failed)
     - not run
     - 548,041 (placed)
   * - T1 (run 8)
     - davos_ctr
     - f2616da
     - global route, scratch abstract
     - +0.41
     - 0
     - n/a
     - 731
     - not run
     - 548,041 (placed)
