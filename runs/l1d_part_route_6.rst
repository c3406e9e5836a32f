l1d_part_route_6: far registers on their own clock buffers, late leaves moved, the tag channel strapped
=======================================================================================================

This run rebuilt the partition from its floorplan, with the RTL of commit ``36aaa03`` (unchanged
since ``l1d_part_route_5``), in a build folder of its own (``make PART_BUILD=build/l1d_part_r6 part-gds``),
so that ``build/l1d_part`` kept the signed-off timing of ``l1d_part_route_5`` for the top. It answers the
two classes that ``l1d_part_route_5`` left open, the clocks and the drop at the tag channel, each at the
stage where it arises. Every stage ran on four threads, detailed routing and the ECO on eight.

The tree stage ran with the clock code of commit ``b2254a4`` before its trunk buffers: a move of more
than 60 um was left out then ("no tree net within 60 um"), where the commit feeds it through a trunk.
The power grid and the settings are those of commit ``6006b85``.

Causes, read on ``l1d_part_route_5``
------------------------------------

.. code-block:: text

   capture clock of u_core_port.g_entry[0].full_q (slow):
     clkbuf_4_13__f_u_core_port.g_entry[0].u_gate.clk_gated/Y   11 loads  39.29 fF
     u_core_port.g_entry[0].full_q$_DFF_P_/CLK                  slew 229.3 ps, wire 69.1 ps
   registers more than 25 um from their leaf buffer: 161, the farthest 70.0 um, all behind the core
   port's entry gates and the store buffer's slot gates, and spare flops up to 60 um
   capture clock of u_core_port.core_rsp_rdata[126] (slow):
     clkbuf_2_2_0_clk_regs/Y -> clkbuf_4_11_0_clk_regs/Y        85.4 ps (48.3 ps on the sibling branch)
   sign-off's drop: 4.28 mV (VDD), 4.62 mV (VSS) at clock_macro_tag_buffer (75.3, 83.4) um

Behind a clock gate the tree builder lays an H-tree to 16 leaf buffers and does not cluster the
sinks, so a leaf buffer there drives registers across the core port. The tag grid's 2 um halo left
the middle 6 um of the 10 um channel between the tag pairs with one core strap and no via from the
tag grid to the channel's rails.

Fixes
-----

- Tree stage: registers more than a cluster's diameter (25 um) from their leaf buffer are grouped,
  at most 12 within 12.5 um, and each group gets a BUFx4 beside it in parallel with the leaf buffer
  (``clock_split_far_sinks``): 157 registers on 53 buffers.
- Tree stage: leaf buffers whose registers are more than 15 ps after the mean move to an earlier tree
  net, as at the top (``branch_move_leaves`` 1).
- Power grid: the tag grid reaches 4 um into the channel from each side (halo 4.0, 2.0, 4.0, 2.0 um)
  and drops vias to the M2 rails (``add_pdn_connect -grid tags -layers {M2 M5}``); a trial of the grid
  alone gave four more M5 straps over the channel and no channel left unconnected (a halo of 5 um
  left one, ``PDN-0179``).

Figures
-------

.. code-block:: text

   placement     23,290 cells, 51.83 %, +14.7 ps (as l1d_part_route_5: the grid change moves no cell)
   clock tree    25,043 cells, setup +18.3 ps, hold -1.5 / -0.7 ps (slow / fast)
                 registers (slow): 10 % 265.2, mean 280.8, 90 % 294.3, latest 319.0 ps at spare_49_flop0
   global route  25,261 cells, setup +9.1 ps, hold +14.5 / -13.2 ps
   detailed route  0 violations after 7 passes, 1 hour 9 minutes, 303,048 vias
   ECO, first round   before: setup -0.47 ps, hold -3.39 ps (fast); 121 cells, 242 nets routed again
                      after:  setup +5.74 ps, hold +5.07 ps (fast)
   ECO, second round  10 cells for the 6 ps hold margin; after: setup +4.74 ps, hold +5.79 ps (fast)
   final              25,392 cells, 3,721.8 um2, 53.52 %; setup +4.74 ps, hold +18.29 / +5.79 ps
                      clock wire 14,628.4 um against 10,207.9 um of half-perimeter
                      registers (slow): 10 % 256.0, mean 275.9, 90 % 293.9, latest 367.1 ps at spare_47_flop1
                      registers more than 25 um from their leaf buffer: 11, the farthest 31.3 um (161 and 70.0 um before)

Sign-off
--------

``signoff run signoff/l1d_part.toml -D build=build/l1d_part_r6 --out build/signoff/l1d_part_r6 -j 3``:

.. code-block:: text

   OPEN  ir       fail drop/VDD: 0.52243 % (at most 0.5), 3.66 mV at clkbuf_4_11_0_clk_regs (77.382, 78.03)
                  drop/VSS passes
   OPEN  clocks   fail port_skew/func/SS/clk: 0.08692 ns (at most 0.05555), u_core_port.core_rsp_rdata[126] at 0.363,
                       mean 0.2761; 123 of 1358 port registers over (TT 79.5 ps, FF 74.1 ps)
                  slew/func/TT and slew/scan_shift/TT pass (226.8 ps in l1d_part_route_5)
   PASS  slack (36 of 36), electrical, equiv, rtl, lvs, routing, macros, power, crossings, corners, parasitics,
         coverage, bench, exceptions, constrained, sdc, placement, size, grid, structure, design, lock

The far-register buffers cured the clock slew: no clock pin is over 60 ps at the typical corner. The
tag grid in the channel took VSS under its share and VDD from 0.61 % to 0.52 %; the worst point is
now an H-tree buffer of the register tree that the tree builder placed in the tag channel.

The port skew got worse, at the same registers. The leaf buffer of the response registers
(``clkbuf_leaf_24_clk_regs`` at (86.1, 95.3) um, north of the tag macros) was 29.8 ps late at the tree
stage and moved to ``clknet_4_8_0_clk_regs``, whose driver stands at (78.1, 47.8) um, south of them:
55.5 um by the placement estimate. Routed, that stage takes 121.7 ps at the slow corner
(``clkbuf_4_8_0_clk_regs`` drives 40.9 fF), since the wire goes round the tag macros and their dense
M5 straps:

.. code-block:: text

   clkbuf_2_2_0_clk_regs/Y    4 loads  12.42 fF   35.0 ps   1292.2
   clkbuf_4_8_0_clk_regs/Y    9 loads  40.87 fF   33.2 ps   1325.4
   clkbuf_leaf_24_clk_regs/Y 19 loads  12.95 fF  121.7 ps   1447.0   (includes the wire from clkbuf_4_8_0)
   u_core_port.core_rsp_rdata[126]$_DFF_P_/CLK                      1449.2

Both remaining misses sit at the tag macros. The next pass of the partition needs the tree's moves to
count the tag macros (and their M5 grid) as areas that a clock wire goes round, as the top counts the
notch, and the tree's buffers kept out of the tag channel; this pass did not make it, since the top's
route and ECO took the rest of the session.
