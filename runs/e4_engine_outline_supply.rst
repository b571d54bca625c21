E4: engine outline at 52% and wide TopMetal1 straps
===================================================

The partition was rebuilt from commit 7194784 (RTL of commit ddcf798) and signed off whole with
``signoff run signoff/ctr_engine.toml``: SIGNOFF PASS, 30 checks passed, with the revised limits
(drop at most 0.3%, die area at most 1,600,000 um2).

Two things changed against E3. The outline is now set from E3's measured placed area (472,531 um2
of cells with decap and spares, and 339,289 um2 of macros), rounded to the nearest row, which gives
268 rows instead of 270. E3 had sized the core from the synthesized area with growth factors and
rounded up, and sat at 51.64% by the specification's count (50.11% by the command's, which leaves
decap out). And the TopMetal1 strap pairs grew from 2.2 um to 14 um, 154 um of metal per rail,
reaching the die's edges, so that the top can feed each engine from the ends of its straps.

The first build of this pass placed the pairs by their left edges where the grid builder takes an
offset as the centre line. The first strap east of the corridor then reached 5 um into it, and the
west pair 1 um past the core. The floorplan check on the placed database failed on it::

    FAIL corridor: 1 TopMetal1 shapes from 47.68 to 567.68 um

The offsets are now centre lines, each pair 2 um clear of the corridor, and the check passes. The
two-sided utilization check was seen to fail on a 55% target::

    FAIL utilization: 51.53% of the core for 29421 cells with the planned 5.5% of decap and 4 macros, target 55% within one point

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - E3
     - E4
   * - setup slack, slow corner
     - at least 0
     - +0.561 ns
     - +0.596 ns
   * - hold slack, fast corner
     - at least 0
     - +0.050 ns
     - +0.042 ns
   * - static drop
     - at most 0.3% (0.5% for E3)
     - 0.207%
     - 0.158% (1.90 mV)
   * - die
     - at most 1,600,000 um2
     - 1,555.68 x 1,035.72 um, 1,611,229 um2
     - 1,555.68 x 1,028.16 um, 1,599,488 um2
   * - utilization, specification's count
     - 52% within one point
     - 51.64%
     - 52.01%
   * - utilization, sign-off command's figure
     - reported
     - 50.11%
     - 50.43%
   * - placed cells with decap and spares, filler left out
     - reported
     - 32,552 (472,531 um2)
     - 32,678 (472,288 um2)
   * - clock insertion and skew, slow
     - reported
     - 2.00 ns, 0.212 ns
     - 2.157 ns, 0.183 ns
   * - clock-tree slew, worst pin, slow (own check)
     - at most 0.4 ns
     - 0.165 ns
     - 0.186 ns
   * - lines and branches, mutants
     - 90%, 85% and 70%
     - 98.07%, 98.19%, 90%, 85%
     - 98.07%, 98.19%, 90%, 85%

The census of the placed engine by class (``make ctr_engine-census``):

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Area, um2
   * - logic
     - 21,568
     - 202,743
   * - flops
     - 3,048
     - 193,872
   * - repair buffers
     - 2,916
     - 21,575
   * - decap
     - 2,062
     - 24,621
   * - clock tree
     - 1,061
     - 9,395
   * - tie cells
     - 1,006
     - 7,301
   * - spares
     - 568
     - 9,146
   * - hold cells
     - 271
     - 2,361
   * - port buffers
     - 111
     - 884
   * - antenna diodes
     - 66
     - 359
   * - clock gates
     - 1
     - 31
   * - total, filler left out
     - 32,678
     - 472,288

Synthesis gives 25,478 cells. The growth to 32,678 is decap (2,062), repair (2,916), the tree
(1,061), the tie cells of registers without a reset (about 1,000, which scan keeps), spares (568)
and the rest hold cells, port buffers and diodes. The same three mutants as in E3 survive.
