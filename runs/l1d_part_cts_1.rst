l1d_part_cts_1: first clock trees of the partition
==================================================

These runs took the placed partition of RTL ``ca0651e`` (``l1d_part_place_2``) through the clock tree with timing repair at the slow and fast corners together. The first run used the tree builder as it comes, with the macros' clock pins left on the clock net and ``repair_timing -hold`` limited to buffers.

.. code-block:: text

   [INFO RSZ-0046] Found 3662 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5089 hold buffers.
   cells              34644
   utilization_pct    57.36
   setup_wns_slow_ps  19.23
   hold_wns_fast_ps   2.98

The tree came out with 271 ps of skew. The worst of it was a data macro, clocked at 410 ps against 139 ps for the earliest registers, because the macros were hung on a leaf net 45 to 69 um away. Late macros need hold buffers on every input. The hold buffers split into chains ending at flop data pins (530), scan inputs (1,973) and macro inputs (499), with about four buffers in each chain.

Three changes followed, each against one of those causes:

- The macros come off the clock net before the tree is built, and each group (a way's two macros, the four tag macros) gets its own buffer beside its pins, fed from a tree net that switches early enough to clock the macros ahead of the registers.
- Each scan chain is reordered by clock leaf after the tree, so that neighbours in a chain share a leaf buffer.
- The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform's pattern for small drives excludes, are freed for hold repair alone, with a hold margin of 5 ps in place of 10.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - endpoints with hold misses
     - cells
     - setup WNS (ps)
     - hold WNS fast (ps)
   * - stock tree
     - 5,089
     - 3,662
     - 34,644
     - +19.2
     - +3.0
   * - macros hung on their own buffers
     - 2,957
     - 1,358
     - 27,235
     - +20.7
     - +7.9
   * - and chains by leaf, delay cells
     - 886
     - 1,047
     - 25,164
     - +20.7
     - +3.4

With the macros on their own buffers no hold buffer remains on a macro input. The buffers that remain sit mostly on the link and core inputs, whose port budget starts at 0 ps of minimum delay and which go straight into registers. The macros arrived 15 to 25 ps ahead of the registers' mean of 283 ps with the feed chosen by tree depth, so the feed is now chosen by the arrival of its driver, for about 50 ps of lead.

The global route of the last database had no overflow (30.4 % of the derated tracks in use, M3 the fullest at 40.7 %) and +5.6 ps of setup slack after repair. Pin access before global routing took ten minutes on this block and is left to the detailed router. Detailed routing was stopped after 50 % of its first pass, when the RTL for the second review was ready, so nothing of this run was routed.
