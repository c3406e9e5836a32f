l1d_part_route_2: the partition through detailed routing
=========================================================

This run rebuilt the partition of commit ``cacd495`` from synthesis with the flow of commit ``207ec63``.
Against ``l1d_part_route_1`` the global router keeps more of M2 and M3 for the detailed router
(adjustments of 0.6 and 0.45, 0.2 above), the macro clock groups are measured after they are hung
on the tree and move to an earlier tree net when they come more than 10 ps late, and detailed
routing writes its violations after every pass.

.. code-block:: text

   clock: round 0, tag macros at 279.8 ps, 56.1 ps off their goal
   clock: tag macros now fed from clk_regs (104.8 ps, 24.0 um)
   clock: clk registers' mean arrival 283.7 ps (slow)
   clock: u_data0.u_macro/clk arrives at 235.6 ps (slow)
   clock: u_data6.u_macro/clk arrives at 207.0 ps (slow)
   clock: u_tag0.u_macro/clk arrives at 228.3 ps (slow)

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - hold cells added
   * - placement
     - 22,699
     - 51.6 %
     - +23.5 (ideal clocks)
     -
     -
   * - clock tree
     - 24,732
     - 53.4 %
     - +10.1
     - +3.7
     - 1,051
   * - global route
     - 25,573
     - 53.9 %
     - +8.9
     - +4.7
     - 693

Global route had no overflow, with M3 the fullest layer at 50.0 % of its derated tracks (M2 38.1 %,
M4 35.9 %, M5 35.3 %, M6 27.3 %). The macros are clocked 39 to 77 ps ahead of the registers' mean.

Detailed routing was started on eight threads but ran on four, because the shared stage script set four threads for every stage (fixed in commit ``2ffc8f4``). It took 4 hours 11 minutes, and its passes took:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0
     - 8,797
     - 29
   * - 1
     - 1,325
     - 42
   * - 2
     - 868
     - 32
   * - 3
     - 30
     - 14
   * - 4 and later
     - 11, then 6 from the sixth pass to the 64th
     - under 1 to 14 each

The first pass left mostly end-of-line keep-outs on M2 (2,742) and rechecks on M2 and M3. After the
second pass the violations sat in the tag channel and its north mouth (x = 70 to 80 um), around the
tag macros and under the link pins. From the sixth pass on the same six remained, one at every
stacked pair of macros:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_data5.u_macro net:u_data7.rdata\[0\]
       bbox = (122.1040, 80.8800) - (122.1280, 80.9280) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_tag0.u_macro net:u_tag1.rdata\[0\]
       bbox = (69.9440, 81.6000) - (69.9800, 81.6480) on Layer M4

``rd_out[0]`` of a macro lies 0.048 um above its bottom edge, and the ways of a block and the two tag
pairs were abutted, so the wire that reaches that pin of the upper macro is too close to the lower
macro's M4 obstruction. No routing can clear this. The floorplan now stands the stacked macros one
2.16 um grid step apart (commit ``1a5ae6e``), which a later run has to confirm.

Extracted after detailed routing, at the start of the ECO stage (commit ``371eb97``), the partition
met setup and missed hold by 2 ps on three data-macro inputs:

.. code-block:: text

   setup_wns_slow_ps  4.92
   hold_wns_fast_ps   -2.04
   hold_tns_ps        -4.07
   u_data1.u_macro/wd_in[17] (fakeram_256x64)  234.71  232.67   -2.04 (VIOLATED)
   u_data0.u_macro/wd_in[36] (fakeram_256x64)  234.79  233.56   -1.24 (VIOLATED)
   u_data1.u_macro/wd_in[14] (fakeram_256x64)  234.71  233.91   -0.80 (VIOLATED)
   eco: 6 nets with a violation left by detailed routing
   eco: 3 cells new, resized or moved, 12 nets to route again

Setup lost 4 ps from global route to extraction, and the hold on three inputs of way 0 fell 2 ps
short, so the ECO inserted three hold cells and cleared the wires of 12 nets, the six nets of the
macro-pin violations among them. Its detailed routing then went wrong:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 461554 violations.
       Completing 80% with 1011378 violations.

A million violations can't come from 12 nets, so the router saw most of the existing wiring as
unrouted or in conflict. The stage opens an incremental global route in a fresh session around the
repair, which may have given every net new guides; that is the first thing to check. The stage was
stopped with the session, and no ECO, final or GDS database came out of this run.
