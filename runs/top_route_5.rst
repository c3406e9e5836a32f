top_route_5: a clock tree that keeps off the notch, with trunks along the strips
=================================================================================

This run took the top of ``top_route_4`` (RTL of commit ``f8cd4ef``, the same placed database) from its
clock tree on, against the views of the partition's final database of ``l1d_part_route_5`` after its
second ECO round (``TOP_VIEWS_STAGE=8_final``), with one ECO round (``TOP_ECO_ROUNDS=1``):

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=1 top-gds

The ``-o`` options keep make from rebuilding the partition, whose settings had changed for
``l1d_part_route_6`` in its own folder. Every stage ran on four threads, detailed routing and the ECO
on eight. The clock code is that of commit ``b2254a4`` with the repeated trunks and the early
legalization described below.

Clock tree, four attempts
-------------------------

``top_route_4`` stopped at global route on a clock net from a leaf buffer north of the notch to
``u_part3``'s clock pin south of it (GRT-0116). The tree stage now moves a clock pin that sits across
a blocked area from its driver to the tree net nearest to it by the wire round the area, and stops if
any such pin remains (``clock_route_around``, ``clock_check_crossings``).

1. The first attempt stopped at that check: the move had found no tree net, since the drivers' arrivals
   were read before the timing graph was updated after the tree. The check did its work:

   .. code-block:: text

      clock: u_part3/clk lies 321.7 um round a blocked area from its driver on clknet_leaf_20_clk

2. With the graph updated, ``u_part3``'s pin moved to a net 212 um away along the south strip, through
   one BUFx12 beside the new driver. Global route then gave -102.0 ps of setup and -108.1 ps of hold at
   the fast corner on ``u_part3``'s inputs (TNS -15.1 ns): an unbuffered 212 um wire has about 85 ps of
   RC delay at every corner, so a pin balanced at the slow corner came late at the fast one.
3. Trunks got repeaters every 50 um along an L-shaped way that keeps clear of the notch and the blocks.
   Global route still gave -81.0 ps of hold on ``u_part3``'s inputs at the fast corner: the trunk's
   first buffer stood at (163.6, 276.2) um and its second at (163.6, 175.5) um, across the notch,
   since the tree builder had left the net's driver inside the notch until the stage's last
   legalization (146 ps of wire delay at the fast corner, 180 ps at the slow one):

   .. code-block:: text

      clock_trunk_0_buffer/Y   50.88 fF   146.35 ps (fast)   180.49 ps (slow)   -> clock_trunk_1_buffer

4. The tree builder's buffers are now legalized right after the tree, before any move reads their
   places, and the crossing check runs after the stage's last legalization. The trunks run along the
   strips:

   .. code-block:: text

      clock_trunk_0_buffer   (  81.0, 222.2)  fed from clknet_0_clk
      clock_trunk_1_buffer   (  81.0, 172.5)
      clock_trunk_2_buffer   (  94.5, 137.2)   south strip
      clock_trunk_3_buffer   ( 144.7, 137.4)
      clock_trunk_4_buffer   ( 194.5, 137.4)  -> u_part3's pin
      clock_trunk_6..8       ( 112.5 .. 212.5, 294.8)   north strip, to a far-register buffer
      clock_trunk_12..15     (  97.3 .. 197.3, 139.9)   south strip, to clkbuf_leaf_84_clk_regs

Figures of the fourth attempt:

.. code-block:: text

   clock: 137 spare flops of clk on their nearest leaf net, the farthest 40.5 um from its driver
   clock: 37 registers more than 25 um from their leaf buffer moved to 18 buffers of their own
   clock: clk registers (slow, ps): 10 % 468.3, mean 493.4, 90 % 507.5, latest 521.6 at u_l2_master.in_data_high[45]
   clock: clk_cfg registers (slow, ps): 10 % 484.9, mean 486.6, 90 % 489.0, latest 489.2
   clock: u_part0 pin at 334.4 ps, its registers at 509.3 ps (slow)
   clock: u_part1 pin at 336.2 ps, its registers at 511.1 ps (slow)
   clock: u_part2 pin at 327.1 ps, its registers at 502.0 ps (slow)
   clock: u_part3 pin at 325.7 ps, its registers at 500.6 ps (slow)

The latest register is 28 ps after the mean (``top_route_4``: 147 ps, a reset copy in a port margin),
and the partitions' registers are within 18 ps of the top's.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS slow / fast (ps)
   * - clock tree
     - 32,567
     - -15.0
     - -24.5
     - +9.6 / +4.3
   * - global route
     - 34,843
     - -41.5
     - -501.9
     - -7.4 / -10.3
   * - ``top_route_4``, first global route
     - 35,017
     - -123.0
     - -643
     - -13.1 / -15.8

Global route had no overflow on any layer (M2 35.8 %, M3 20.6 %, M4 23.1 %, M5 18.2 %, M6 14.8 %,
M7 6.0 % of the resources). The worst setup paths end in the DMA slave's issue counters
(``u_dma_slave.rb_issue_left[0]``, -41.5 ps) and the configuration's write-back log
(``u_cfg.wb_log[24]``, -29.3 ps); the worst hold paths are scan inputs in the L2 master and the victim
buffer (-10.3 ps at the fast corner). Both are left to the ECO on routed parasitics.

Detailed route
--------------

Detailed routing (eight threads, beside the partition's ECO) ended clean in 2 hours 21 minutes:

.. code-block:: text

   0th optimization iteration   11,701 violations   (37 min)
   1st                           1,809              (50 min)
   2nd                           1,286
   3rd                              46
   4th and 5th guides tiles          2
   6th stubborn tiles                0
   Total wire length = 730936 um, total number of vias = 374042, peak memory 21.1 GB

The first try of the ECO stopped at once: its make rule put ``timeout`` ahead of the environment
settings (fixed in the ECO's rule of ``mk/flow_top.mk``; the top's ECO had always been skipped before).

The tree stage leaves buffers with no load where a move took all of a buffer's pins away (13 at the
top, 4 in the partition of ``l1d_part_route_6``); they switch without a load and are not yet removed.
