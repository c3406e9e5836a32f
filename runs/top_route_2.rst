top_route_2: the top through its clock tree, global route and into detailed routing
==================================================================================

This run took the top of commit ``58c03ae`` (the L2 master's inbound choice from registered state)
from synthesis through placement against views of the placed partition, and through its clock tree
and global route against views of the partition's global-routed database of ``l1d_part_route_2``
(``TOP_VIEWS_STAGE=6_grt``).

.. code-block:: text

   cells: 28774 own cells, 4693.8 um2, and 6825 taps and end caps, 199.0 um2
   cells: 1512 spare cells, 164.6 um2, 3.51 % of the cell area
   timing: worst setup slack 1.1 ps, total negative slack 0.0 ps
   clock: round 0, victim macros at 642.9 ps, 98.6 ps off their goal
   clock: victim macros now fed from delaynet_25_clk (354.4 ps, 29.8 um)
   clock: round 1, victim macros at 550.2 ps, 5.9 ps off their goal
   clock: round 3, registers' mean arrival (slow, ps): clk 596.6 clk_cfg 584.9
   clock: u_part0 pin at 285.9 ps, its registers at 536.6 ps (slow)
   clock: u_part3 pin at 316.7 ps, its registers at 567.4 ps (slow)

The register files now come within 6 ps of their goal, 50 ps ahead of the registers' mean, and
``clk_cfg`` comes up to ``clk`` from below in four rounds. The worst setup path of ``top_route_1``
(``l2_rvalid`` into the DMA slave's issue counters, -29 ps) is gone.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS fast (ps)
     - parasitics
   * - placement
     - 28,774
     - +1.1 (ideal clocks)
     - 0
     -
     - placement
   * - clock tree
     - 31,540
     - -13.9
     - -33.9
     - -59.4
     - placement
   * - global route
     - 35,161
     - -257.2
     - -63,915
     - -95.3
     - global route

Global route had no overflow (M2 35.0 %, M4 24.2 %, M7 5.8 % of the derated tracks). The stage first
ran hold and setup repair on routed parasitics and was stopped after 20 minutes in setup repair, then
crashed in the detailed placement inside an incremental global route (GRT addDirtyNet, as in
``top_route_1``). It now repairs on placement parasitics and routes once, and the figures above are
from that run, reported on routed parasitics.

The two parasitic estimates disagree by 240 ps. The tree and the repeaters were placed on Steiner
estimates that cross the partitions, while the router has to take long nets and clock branches
round them, since the partitions block M1 to M6 and the top routes up to M7:

.. code-block:: text

   Startpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cfg.ack_err$_DFFE_PP_
        1   18.8   96.7  476.3  807.3 v u_part3/repart_busy (l1d_part)
        1   54.9   17.2   41.2  939.5 v wire25146/Y (BUFx16f_ASAP7_75t_L)
        1   14.2   48.5  382.4 1321.9 v wire21031/Y (BUFx16f_ASAP7_75t_L)
   ...
                            -257.2   slack (VIOLATED)

   (hold, fast corner: a clock branch with 51 fF of wire)
        2   51.1   11.3   17.4  233.5 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
        1   10.4   21.5  153.4  386.8 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
                             -95.2   slack (VIOLATED)

Hold repair inserted 10 buffers after the tree and 1 at global route, against 1,592 and 1,894
endpoints within the margin (RSZ-0064). Most of those endpoints also have little setup slack, so a
hold buffer would break setup. The top's tree and its long-net repeaters have to follow the
channels, the strips and the spine: an own trunk along them, with the tree builder below it, and
repair on routed parasitics.

Detailed routing reported DRT-0255 (no path) in its first pass on 13 nets at the notch edge, the DMA
ports and a hold buffer at the end of a row there:

.. code-block:: text

   Failed to find a path between pin dma_awlen[0] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net dma_awlen[0] in worker of routeBox ( 79800 191520 ) ( 83790 195510 ).
   Failed to find a path between pin hold26035/A and source aps:
   ( 482 676 5 ) (Idx) / ( 81776 178928 ) (coords)

Two trials on copies of the global-routed database did not clear it: the DMA pins set 0.2 um back
from the notch edge, and then the M5 strap pair that runs 0.5 um inside the notch edge, with its via
stacks, taken out as well. Both changes were withdrawn from the flow. Reading the pins afterwards showed
178 of the 181 DMA pins on each of M4 and M6 off their layer's tracks (the pins are spread evenly
along the notch edge, and ``place_pin`` keeps such a location as given), and 47 of the west edge's
M6 pins as well, against none of the pins placed on the outer edges. The floorplan now puts every
spread pin on the nearest track of its layer; a floorplan of that version has all 566 M4 and M6
pins on track. Whether that clears DRT-0255 needs the next routing run of the top.
