top_route_6: the top's tree against partition views with wires, hold repair that keeps setup margin
======================================================================================================

This run took the top of ``top_route_5`` (RTL of commit ``f8cd4ef``, the same placed database) from its
clock tree on, with the partition's views written with their parasitics (``flow/top/abstract.tcl``,
commit ``ee2b1f2``) and hold repair before routing that leaves 80 ps of setup slack
(``hold_setup_margin``). The tree and routing read the views of ``l1d_part_route_5``'s final database,
written again with the SPEF (latency 233.9 ps slow, 143.3 ps fast, for 174.9 and 102.4 before); its
ECO read those of ``l1d_part_route_7``:

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb TOP_VIEWS_STAGE=8_final top-gds
   (stopped once the routed database was extracted; build/l1d_part then became l1d_part_route_7)
   make ... the same -o options, and -o on build/l1d_top/5_cts.odb, 6_grt.odb, 7_route.odb and
        7_route.spef, TOP_VIEWS_STAGE=8_final top-gds

``top_route_5``'s databases were kept in ``build/l1d_top_r5``.

Clock tree
----------

With the partitions' latency 59 ps longer and their clock pins four times the load, the tree builder
balanced the register tree against the partitions with delay buffers, and the partitions' registers
came out 136 to 178 ps before the top's. The branch moves then put 9 to 11 buffers ahead of each
partition pin, which overshot (their delay at the pin's true load is more than the 15 ps a buffer that
the moves assume), and the next two rounds brought them back:

.. code-block:: text

   clock: round 0, u_part0 registers -177.5 ps early, 11 buffers ahead of its pin     (u_part1 -146.3, 9;
          u_part2 -136.4, 9; u_part3 -155.9, 10)
   clock: round 1, u_part0 registers 101.2 ps off the mean, now fed from clock_delay_u_part0_0_4 ...
   clock: round 2, u_part0 registers -28.1 ps early, 1 buffers ahead of its pin
   clock: u_part0 pin at 458.8 ps, its registers at 692.7 ps (slow)
   clock: u_part1 pin at 467.7 ps, its registers at 701.6 ps
   clock: u_part2 pin at 447.8 ps, its registers at 681.7 ps
   clock: u_part3 pin at 479.1 ps, its registers at 713.0 ps
   clock: clk registers (slow, ps): 10 % 663.2, mean 682.7, 90 % 697.7, latest 711.0
   clock: clk_cfg registers (slow, ps): 10 % 678.0, mean 679.7, 90 % 682.1, latest 682.2
   clock: 12 buffers of the tree with no load

The spread is as narrow as in ``top_route_5`` (35 ps from 10 % to 90 %), but the whole tree is about 190
ps later (mean 493 ps there): the builder's delay buffers and the buffers ahead of the partition pins
add insertion delay that the next pass should take out, by giving the builder the partitions' latency
so that it does not pad the register tree, or by starting the balance moves' count of buffers from the
pin's real load.

Stages
------

.. code-block:: text

   stage            setup slow   hold slow   hold fast   setup TNS   hold TNS    cells
   tree               -34.6        -7.3       -14.0        -138.9      -41.6     33,447
   global route       -59.4        -1.6       -21.7        -528.0     -104.7     34,573 (0 overflow, M7 6.0 %)
   detailed route     -73.9       -29.3       -35.9      -1,205.8     -507.0     (views of l1d_part_route_7)

Detailed route: 11,368, 1,590, 1,224, 73, 2, 2 and 0 violations in seven passes, 2 hours 31 minutes on
eight threads beside the partition's route (729,664 um of wire).

The hold left for the routed database is the price of the 80 ps setup margin at the tree and global
route: the repair there no longer takes setup slack, so the ECO has more hold to repair on routed
parasitics, which is where it should be repaired.

ECO, stopped
------------

The first ECO round (views of ``l1d_part_route_7``) buffered 42 bare ports, repaired 44 slew misses
with 46 buffers, resized 28 cells for setup and inserted 78 hold buffers: on estimates for the new nets
setup stopped at -20.1 ps (``u_l2_master.u_in_high_gate.u_icg/ENA``, a clock gate's enable; RSZ-0062)
and hold reached +0.2 ps. It changed 198 cells and 444 nets. With the neighbours of changed nets routed
again (0.5 um, the first version of that rule), 14,008 more nets went to the router, and its first
pass left 10,629 violations, about as many as the first routing's: a round would have taken as long as
a routing. It was stopped 45 minutes in, so that this session could land its results; the top has no
ECO, final stage or sign-off on this pass. The neighbour rule has since been taken out (run
``l1d_part_route_7b``).

What the next pass of the top needs, in one run from its grid stage: the denser grid above M6 (run
``top_route_5``, IR section), the tree without the builder's padding, and an ECO with every untouched net
held, once the corner-spacing errors of partial routing are understood.
