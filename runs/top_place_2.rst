Top placement 2: spare share and the links' layers
==================================================

The second placement of the top changed two things that the first left open. The same run also
connects supply pins after the last repair, puts one full spare group by the victim buffer's free
count, and gives M8 and M9 their resistance in the power grid stage. The top's RTL was unchanged, but
the partition had been placed again, so this run's abstract comes from a newer
``build/l1d_part/4_place.odb`` (SHA-256 ``94ed6454...``, against ``c5f63cc5...`` in the first). Timing
is at SS with ideal clocks and placement parasitics, and every figure is an estimate.

Spare share
-----------

The first placement had 123 spare groups on a 21.2 um grid, 79.1 um2, which was 2.31 % of the cell
area at global placement and 1.71 % once repair had added its buffers. The specification asks for 2 %
and the plan for about 3.5 %. The top's cell area came out near 4,600 um2, twice the plan's 2,170 um2,
so the planned groups no longer reach the share.

The place stage now shrinks the grid pitch of every region below 21.2 um until the groups make up
4.5 % of the cell area at global placement (``spare_share``), which leaves about 3.5 % after repair.
The pitch came to 14.7 um.

Links on M2
-----------

In the first placement the global router took most of each east link onto M2, which the plan keeps for
the repeaters' cells (435 of the 704 nets across the middle of the north strip). The report's global
route now holds back 90 % of M2 in the strips (``strip_m2_adjustment``), and the links moved to M4 and
M6 with no overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - spare groups (full, small)
     - 123 (37, 86)
     - 237 (79, 158)
   * - spare cells and area
     - 726, 79.1 um2
     - 1,422, 154.3 um2
   * - spare share of the placed cell area
     - 1.71 %
     - 3.29 %
   * - top's own cells (no taps)
     - 28,771 (4,625.8 um2)
     - 29,435 (4,694.5 um2)
   * - utilization, partitions and macros included
     - 69.2 %
     - 69.3 %
   * - worst setup slack at SS after repair
     - 0.9 ps
     - 3.5 ps (TNS 0)
   * - worst setup slack before repair
     - -127.0 ps (51 endpoints)
     - -214.7 ps (80 endpoints)
   * - global route overflow
     - 0
     - 0
   * - north strip middle, M2 / M4 / M6 nets
     - 435 / 225 / 44
     - 66 / 412 / 228 (of 1,036 / 833 / 625 tracks)
   * - south strip middle, M2 / M4 / M6 nets
     - 383 / 229 / 73
     - 52 / 416 / 216

Of the 29,435 own cells, 7,976 are buffers from port buffering (2,320), the notch split (333 nets)
and repair, 772 are tie cells (474 of them in spare groups), 5,407 are flops (237 spare) and 80 are
clock gates. No cell is SLVT. ``signoff run --early`` on the placed database, in a configuration that
adds the port entries listed below, passed lock, placement (taps), exceptions, constrained and sdc.

Worst paths
-----------

Before repair the worst endpoint was ``u_cfg.repart_valid[3]``, 214.7 ps short. The repartition
handshake registers of ``l1d_cfg`` for ``u_part3`` stand by that partition's link pins at the east end of
the south strip, while the logic that joins them stands in the spine, so its paths cross the strip
twice. In the run before this one, whose figures were otherwise close to these, such a path went
through ten repeaters (about 600 ps of 1,048 ps) and ended with 5.6 ps of slack after repair.

After repair the tightest paths are these, and all will lose slack to the clock tree:

- ``u_cfg_slave.req_addr[3]`` (``clk_cfg``) to ``u_cfg.ack_rdata[5]`` (``clk``), 3.5 ps, the register read
  across the two clocks, which has one ``clk`` period.
- ``l2_rvalid`` into the DMA slave's ``wb_issue_left`` and ``rb_issue_left``, whose issue logic decides
  from the unregistered L2 read-valid input whether the inbound channel is free. This path was the
  worst in the first placement, 127 ps short before repair.
- ``rst_n`` into the same issue registers. The reset goes straight from the port to the reset logic of
  the top's own flops, so its buffer tree (about 360 ps through BUFx24 and BUFx16 repeaters in the run
  before this one) and the logic must fit into the 494 ps that the 555 ps budget leaves. Only the
  partitions get a registered copy of ``rst_n``, and a register at the port for the top's own logic
  would give the tree a whole cycle.

Open
----

- The partition pins of ``u_part1`` and ``u_part3`` on M3 stay off the top's tracks (469 each, the
  clock pin included), and ``make top-check`` fails on them until the partition moves its pins to M5.
- Max slew: 12 pins fail. The four buffers that drive the partitions' ``scan_en`` pins show 4.7 ns,
  because the abstract gives that pin 5.9 pF, and spare flops' ``SE`` pins on the same nets show up to
  346 ps against 320 ps.
- The sign-off configuration needs port entries for the resets, the scan ports in ``func``, the clock
  drivers and every port in ``scan_shift``. The early run above used these:

  ::

     rst_n      func        input [0, 0.555] ns
     rst_cfg_n  func        input [0, 1.111] ns
     scan_*     func        input and output [0, 0.111] ns
     clk*                   driver BUFx2_ASAP7_75t_L
     *          scan_shift  input and output [0, 5.0] ns

  with driver BUFx2_ASAP7_75t_L and 5 fF loads on each.
- Clock tree, hold repair, routing and the IR analysis of the top's grid have not been run.
