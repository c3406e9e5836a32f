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

The ECO was skipped (``make top-gds TOP_VIEWS_STAGE=6_grt TOP_ECO=skip PART_ECO_ROUNDS=1``), so
the final stage took the routed database as it was, with the views of the partition's final
database of ``l1d_part_route_4``. Its extraction gave (``build/l1d_top/final.rpt``):

.. code-block:: text

   setup_wns_slow_ps  -243.38
   hold_wns_slow_ps   -129.68
   hold_wns_fast_ps   -89.91
   setup_tns_ps       -121192.03

``make check-targets`` on both final databases passed all ten targets (notch 16.3 % of the
bounding box, channels 11.928 um, no SLVT, spares 2.99 % of the top's cell area with every cell
within 8.6 um of a group). ``make scan-sim`` shifted all 12 chains; ``make reset-sim`` found
``cfg_irq``, ``l2_awvalid`` and ``l2_rready`` unknown after reset. ``make flat-timing``:

.. code-block:: text

   flat: func SS setup: worst slack -222.9 ps, worst across a partition boundary -176.6 ps
   flat: func SS hold: worst slack -63.7 ps, worst across a partition boundary -25.1 ps
   flat: func FF hold: worst slack -74.4 ps, worst across a partition boundary -48.5 ps
   flat: scan_shift SS setup: worst slack 4185.8 ps, worst across a partition boundary 4256.5 ps

The ``signoff run signoff/l1d_top.toml --record`` on the final GDS:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail undriven: 16 undriven nets and pins not listed under [[allow]] what = "undriven": _20122_.B, _20157_.B, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 161 pins over; worst _36473_/A 1.3 ns (at most 0.32)
   FAIL  slack        22 of 36 items passed
         fail setup/func/SS: -0.24143 ns (at least 0), rst_n to u_cfg.miss_count[36]$_SDFFE_PN0P_/D; 875 of 13048 endpoints miss
         fail hold/func/SS: -0.12968 ns (at least 0), u_part0/miss_addr[9] to u_l2_master.g_fill_addr[0].address[3]$_DFF_P_/D; 1028 of 13048 endpoints miss
   FAIL  equiv        3 of 6 items passed
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           (the same)
   FAIL  macros       fail lef/l1d_part: 10 differences from the LEF that the layout was made with
   FAIL  gatesim      fail final/test=workload: cfg_irq is 1 while IRQ_STATUS is 0x000 (edge 85)
   FAIL  lvs          fail wells: 1808 n-wells reach no tap; fail shorts: 1 shorts: VDD to VSS to clknet_4_0_0_clk_regs to net22974
   FAIL  clocks       fail port_skew/func/SS/clk: 0.094034 ns (at most 0.05555), spare_80_flop0/CLK at 0.7237, mean 0.6297
   FAIL  constrained  fail endpoints/func: 2 endpoints are unconstrained: l2_araddr[19], u_l2_master.g_fill_addr[3].address[28]$_DFF_P_/D
   FAIL  rtl          fail outputs: 2 of 1078 outputs differ from the RTL: l2_araddr[19], l2_bready
   PASS  drc          3 of 3 items passed, 3972 s (the deck ran on 295 of the die's 1472 windows;
                      119842 markers in 18 rules that stock blocks break too are not judged)
   PASS  lock, size, placement, design, grid, crossings, parasitics, corners, bench, coverage,
         routing, exceptions, sdc, mutants, goals
   ERROR levels       (the partition's run is not a pass)
   SIGNOFF FAIL l1d_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, macros,
         power, ir, lvs, slack, clocks, electrical, constrained, levels

The undriven pins come from the scan reorder at the clock tree, which removed every buffer
between two flops of the old chain order while 18 of them also drove logic; ``equiv``, ``rtl``,
``gatesim``, ``power``, ``ir``, ``constrained`` and the reset simulation fail behind them. The
reorder is corrected in commit ``4a40066``.
