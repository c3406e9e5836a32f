l1d_part_route_3: a lower placement density for detailed routing
================================================================

This trial placed the partition of ``l1d_part_route_2`` again with a density of 0.5 instead of 0.6 and
one site of padding on each side of every cell, to see whether the first pass of detailed routing,
whose violations were mostly end-of-line keep-outs and spacing on M2 at cell pins, would go faster.
It was built in its own folder from the same commit and stopped after the first pass.

.. list-table::
   :header-rows: 1

   * - stage
     - density 0.6 (``l1d_part_route_2``)
     - density 0.5, padding 1 (this run)
   * - cells placed
     - 22,699
     - 22,813
   * - setup after the tree (ps)
     - +10.1
     - +5.8
   * - hold cells, tree and global route
     - 1,051 and 693
     - not counted and 104
   * - setup and hold (fast) at global route (ps)
     - +8.9 and +4.7
     - +11.3 and +5.0
   * - violations after the first pass
     - 8,797 in 29 minutes
     - 8,098 in 34 minutes

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8098.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    399      0     42      0     53      0      8      0      0
   Metal Spacing       65    144      0    338      0    198      0     61      0      1
   Recheck              3   1203      0    869      0    312      0     70      0     13
   Short                0    380     10     80      5    164     12    100      5     20
   eolKeepOut           0   2823      0    175      0    239      0     47      0      3

The spread cells took fewer hold buffers at global route, but the first pass of detailed routing was
neither faster nor much cleaner, and the M2 keep-outs stayed at 2,800. The crowding of cells is
therefore not what holds detailed routing back. The change was not kept, and the partition stays at a
density of 0.6 without padding.
