top_route_3: the top against the partition of l1d_part_route_4
==============================================================

This run rebuilt the top of commit ``58c03ae`` from synthesis with the flow of commit ``8141553``:
synthesis and placement against views of the partition's placed database of ``l1d_part_route_4``,
and the clock tree, global route and detailed route against views of that run's global-routed
database (``TOP_VIEWS_STAGE=6_grt``). The floorplan puts every spread pin on its layer's tracks.

.. code-block:: text

   spares: 79 full and 176 small groups, 164.6 um2, 4.67 % of the cell area
   scan: chain 8 on clk has 1780 flops
   scan: chain 11 on clk_cfg has 107 flops
   notch: 316 nets split into a north and a south branch
   clock: victim macros now fed from delaynet_28_clk (353.7 ps, 27.7 um)
   clock: round 1, victim macros at 548.9 ps, -20.8 ps off their goal
   clock: round 4, registers' mean arrival (slow, ps): clk 621.8 clk_cfg 632.8
   clock: u_part0 pin at 310.1 ps, its registers at 565.2 ps (slow)
   clock: u_part3 pin at 321.0 ps, its registers at 576.1 ps (slow)

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS fast (ps)
     - parasitics
   * - placement
     - 28,751 own cells (1,512 spares, 3.50 % of the cell area)
     - +3.9 (ideal clocks)
     - 0
     -
     - placement
   * - clock tree
     - 31,586
     - -81.7
     - -5,266
     - -16.1
     - placement
   * - global route
     - 35,512
     - -237.3
     - -78,535
     - -155.4
     - global route

Global route had no overflow (21.3 % of the derated resources). The placed top's global route
(``make top-place``) put 421 and 419 nets on the 833 M4 tracks of the north and south strips, and
236 and 219 on their 625 M6 tracks. The clock tree's worst setup path
starts at a status output of ``u_part3``, whose link pins stand at the east end of the south strip:
476 ps from the partition's clock pin to ``repart_busy`` in its view, 276 ps of wire along the
strip, and 185 ps more of buffered wire into ``u_cfg`` at the west edge. At global route the worst
paths end in the configuration read data (``u_cfg.ack_rdata``, fed from the ``clk_cfg`` request
registers) and in the victim buffer, and hold repair inserted delay cells on paths that then miss
setup. The global-routed database of the run before this one (the top of ``top_route_2`` again,
with its pins on tracks: setup -221.5 ps, hold -122.9 ps, 35,271 cells) was read in a session of
its own, with its global route repeated:

.. code-block:: text

   failing setup endpoints (slow): 743
     242 rst_n port -> u_cfg        113 rst_n port -> u_victim_buf
     174 u_cfg_slave -> u_cfg       110 u_victim_buf -> u_victim_buf
   clock wire, global route against half-perimeter: 12,484 um against 8,652 um
   clknet_1_0_1_clk_regs   277.6 um against 116.6 um
   clknet_4_2_0_clk_regs   174.4 um against 88.3 um
   register clock arrival (slow): 10 % at 586 ps, mean 627 ps, 90 % at 653 ps, latest 740 ps

The clock nets of the register tree take 44 % more wire after global route than their
half-perimeter, and a subtree of about 30 leaf buffers in the spine between x = 8 and 80 um and
y = 177 and 233 um comes about 100 ps later than the registers' mean. Paths launched there (for
example ``u_victim_buf.out_ready[0]`` at 741 ps into ``entry_complete`` at 622 ps) lose that
skew, and the reset from the ``rst_n`` port, whose minimum input budget is 0 ps, needs up to
four delay cells to meet hold at those late registers, which then cost it setup.

Detailed routing (eight threads) ended clean in 1 hour 50 minutes, with no DRT-0255 at the notch:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 9206 violations.      (30 min 44 s)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1748 violations.      (45 min 34 s)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 1390 violations.      (18 min 29 s)
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 58 violations.        (11 min 5 s)
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 7 violations.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   Total wire length = 753892 um.
   Total number of vias = 383531.
   [INFO ANT-0002] Found 0 net violations.
