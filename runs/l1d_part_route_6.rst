l1d_part_route_6: far registers on their own clock buffers, late leaves moved, the tag channel strapped
======================================================================================================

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
