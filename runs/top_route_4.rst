top_route_4: the top with registered resets, a balanced tree and the fixed partition view
=========================================================================================

This run rebuilt the top with the RTL of commit ``cfff6b4`` (registered resets, partition status
registered at the top, the register read and the victim beat registered) and the flow of commit
``c9f3558`` and later, against the partition of ``l1d_part_route_5``: synthesis and placement against
the views of its placed database, and the clock tree and global route against the views of its
tree stage (``TOP_VIEWS_STAGE=5_cts``). Every partition view now has the same LEF, with the
partition's pins and obstructions over its whole outline on M1 to M6. Every stage ran on four
threads. The run stopped at global route, which found one path across the die that the RTL had to
answer; the top was then rebuilt from synthesis with the RTL of commit ``f8cd4ef`` (below).

Placement
---------

A first placement kept a spare flop in every small spare group of the margins, channel and strips.
The nearest clock leaf to some of them was 216 um away, and the placement's global route found 618
gcells of overflow, all on three nets through blocked gcells: two scan nets between a spare flop in
a port margin and the spine, and ``part_repart_valid[3]`` across the notch:

.. code-block:: text

   srcs: net:net22132   spare_85_flop0/SI at (6.2, 5.3) um <- wire22137/Y at (4.9, 137.3) um   221 gcells
   srcs: net:net22124   wire22128/A at (2.3, 314.7) um <- wire22129/Y at (4.8, 443.2) um       221 gcells
   srcs: net:part_repart_valid\[3\]                                                           176 gcells

The margins, channel and strips carry only buffers and repeaters, so their small groups now hold
gates alone. The placement that followed had no overflow:

.. code-block:: text

   cells: 30050 own cells, 4818.2 um2, and 6825 taps and end caps, 199.0 um2
   cells: 2256 spare cells, 171.1 um2, 3.55 % of the cell area
   timing: worst setup slack 22.6 ps, total negative slack 0.0 ps
   global route: overflow 0 in the north_strip, 0 in the south_strip, 0 in the notch, 0 elsewhere

Clock tree
----------

The 137 spare flops came off before the tree and joined their nearest leaf afterwards (the farthest
46.1 um from its driver). Clock gates, leaf buffers and the partitions' pins that were more than
15 ps off the registers' mean moved to other tree nets, 109 moves in three rounds:

.. code-block:: text

   clock: clk registers (slow, ps): 10 % 597.4, mean 622.7, 90 % 645.3, latest 696.3 at u_cfg.repart_spm[1]$_DFFE_PP_/CLK
   clock: clk_cfg registers (slow, ps): 10 % 628.9, mean 629.8, 90 % 631.6, latest 631.9
   clock: u_part0 pin at 392.3 ps, its registers at 640.0 ps (slow)
   clock: u_part1 pin at 448.2 ps, its registers at 695.9 ps (slow)
   clock: u_part2 pin at 377.8 ps, its registers at 625.5 ps (slow)
   clock: u_part3 pin at 432.8 ps, its registers at 680.5 ps (slow)

``top_route_3`` had its registers at 586, 627, 653 and 740 ps (10 %, mean, 90 %, latest). The spread
shrank, but the partitions' pins, 59 to 90 ps early after the builder, were moved to later nets up
to 212 um away and ended 3 to 73 ps late. An early block now gets delay buffers in front of its pin
instead (commit ``f8cd4ef``).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS slow / fast (ps)
     - parasitics
   * - placement
     - 30,050 own
     - +22.6 (ideal clocks)
     - 0
     -
     - placement
   * - clock tree
     - 34,247
     - +0.5
     - 0
     - -30.1 / -11.9
     - placement
   * - global route
     - 35,017
     - -123.0
     - -643
     - -13.1 / -15.8
     - placement for repair, global route for the figures
   * - ``top_route_3``, global route
     - 35,512
     - -237.3
     - -78,535
     - -155.4 (fast)
     - the same

Global route
------------

.. code-block:: text

   u_part3/repart_way[0] (l1d_part)       1589.72 1712.76 -123.04 (VIOLATED)
   u_part3/repart_valid (l1d_part)        1558.06 1588.67  -30.61 (VIOLATED)
   u_part3/core_req_addr[23] (l1d_part)   1348.83 1370.16  -21.33 (VIOLATED)
   part_rst_n[3]$_DFF_P_/D                 1661.03 1681.09  -20.07 (VIOLATED)
   u_l2_master.write_addr[11]$_DFFE_PP_/D  1631.09 1647.71  -16.62 (VIOLATED)

The total negative slack fell from -78.5 ns to -0.64 ns, and hold from -155 to -16 ps. The worst
path runs from the configuration registers at the west edge to the repartition command pins of
``u_part3`` at the east end of the south strip, in one cycle. Commit ``f8cd4ef`` registers each
command on the way to its partition. The reset copies of the east partitions (-20 ps) and the
L2 master's write address (-17 ps) are left to the ECO on routed parasitics.

Second build, with the command stage
------------------------------------

The top was rebuilt from synthesis with the RTL of commit ``f8cd4ef``. Its first placement stopped in
detailed placement on one repair buffer (``DPL-0036`` on ``wire18423``, beyond the placer's reach of
500 sites and 100 rows); the first detailed placement now reaches 1,500 sites and 300 rows (commit
``6020384``). The tree put buffers ahead of the early partitions' pins, and every partition's
registers came within 15 ps of the top's:

.. code-block:: text

   clock: round 0, u_part0 registers -121.6 ps early, 8 buffers ahead of its pin
   clock: round 0, u_part3 registers -58.7 ps early, 3 buffers ahead of its pin
   clock: clk registers (slow, ps): 10 % 611.4, mean 637.5, 90 % 659.3, latest 784.4 at port_rst_n[1]$_DFF_P_/CLK
   clock: u_part0 pin at 386.4 ps, its registers at 634.1 ps (slow)
   clock: u_part1 pin at 394.2 ps, its registers at 641.9 ps (slow)
   clock: u_part2 pin at 401.7 ps, its registers at 649.4 ps (slow)
   clock: u_part3 pin at 404.8 ps, its registers at 652.5 ps (slow)

After the tree, setup was -20.2 ps and hold -13.5 ps (slow) and -7.8 ps (fast), on 33,208 cells. The
latest register is a reset copy of a core port, alone in a port margin with no leaf near it.

Global route stopped with GRT-0116 (176 gcells of overflow on M5, all on one net):

.. code-block:: text

   srcs: net:clknet_leaf_20_clk
   clkbuf_leaf_20_clk/Y        (243.3, 276.3) um    north of the notch
   delaybuf_54_clk/A           (242.9, 289.6) um
   clock_delay_u_part3_0_0_buffer/A (242.9, 137.8) um    south of the notch, at u_part3's clock pin

The tree builder fed ``u_part3``'s clock pin from a leaf north of the notch, and the first delay
buffer ahead of the pin stands at the pin, so a two-pin clock net crosses the notch, where every
layer is blocked. In the first build the same pin's net found a way round. The clock of the east
partitions has to come along the strips, from a trunk that the flow lays itself (the designed clock
structure that this run did not yet have); the top was not routed in this pass.
