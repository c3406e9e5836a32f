l1d_part_route_1: the partition of the second review through clock tree and global route
========================================================================================

This run took the partition of commit ``cacd495`` from synthesis through placement, the clock tree and global route with the shared stages in ``flow/common``, and into detailed routing. The macros hang on their own buffers, fed from tree nets chosen by arrival, and the scan chains are reordered by clock leaf.

.. code-block:: text

   spares: 77 groups, 101.8 um2, 3.02 % of the cell area
   scan: chain 0 on clk has 2147 flops
   clock: clk registers' mean arrival 273.7 ps (slow)
   clock: u_data0.u_macro/clk arrives at 201.2 ps (slow)
   clock: u_data4.u_macro/clk arrives at 215.7 ps (slow)
   clock: u_tag0.u_macro/clk arrives at 248.4 ps (slow)
   [INFO RSZ-0046] Found 1119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 808 hold buffers.
   [INFO RSZ-0046] Found 876 endpoints with hold violations.     (global route)
   [INFO RSZ-0032] Inserted 747 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - overflow
   * - placement
     - 22,699
     - 51.6 %
     - +23.5 (ideal clocks)
     -
     -
   * - clock tree
     - 24,490
     - 53.2 %
     - -3.9
     - +4.2
     -
   * - global route
     - 25,290
     - 53.7 %
     - +0.16
     - +4.9
     - 0

Global route used 30.4 % of the derated tracks, M3 the most at 44.1 %. The worst setup path at global route is ``miss_addr[35]``, a link output, whose flop also drives an internal path that took a 110 ps delay cell for hold, and which now drives 20 fF at the pin, the first stretch of the top's wire. The next are the victim beat registers, enabled from ``out_ready`` through a fanout of 104. Every one of the 1,555 hold cells is a delay cell. The delay cells sit on the core and link inputs, whose budget starts at 0 ps and which go straight into registers, and on shift paths between leaves; none is on a macro input.

The netlist of the global-routed database passed the project's scan shift simulation (chains of 2,147 and 2,146 flops, one inverting) and the four-state reset simulation (16 of 16 control bits known after reset). ``make check-targets`` on it found every cell within 10.4 um of a spare group, now that the 10 um channels between facing data macros have groups of their own, and 2.71 % of the cell area in spares.

Detailed routing did not finish in this session. Its first run stopped at the stage's 30-minute limit at 80 % of the first pass, and the limit of detailed routing is now two hours. The second run, started on eight threads, used about four cores and went slowly (the shared stage script set four threads for every stage, as run ``l1d_part_route_2`` later found):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 11166.     (30 minutes)
   [INFO DRT-0199]   Number of violations = 2161.      (1st iteration, 43 minutes)
   [INFO DRT-0199]   Number of violations = 1539.      (2nd iteration, 32 minutes)

The run then hit the two-hour limit in its fourth pass, at 30 % with 1,236 violations, and left no routed database:

.. code-block:: text

       Completing 30% with 1236 violations.
   make: *** [mk/flow_part.mk:88: build/l1d_part/7_route.odb] Error 124

Eleven thousand violations after the first pass are far more than the global route's 44 % on M3 would suggest, so the cause lies in pin access rather than in track demand. The likely places are the 10 um channels between facing data macros, where 148 pins on M4 meet in about 6 um of rows, now with a spare group in each, and the rows under the link pins. The next run reads the first pass's violation map before it changes anything. Nothing of this run has reached GDS, so no full sign-off run was made on it.
