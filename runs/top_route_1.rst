top_route_1: the top's clock tree and global route
==================================================

This run took the placed top of ``top_place_4`` through the clock tree and into global route, against views of the partition's global-routed database (``l1d_part_route_1``), since the partition's detailed routing had not finished (``TOP_VIEWS_STAGE=6_grt``).

.. code-block:: text

   clock: 8 victim macros on clock_macro_victim_buffer, fed from clknet_leaf_7_clk (466.0 ps, registers' mean 612.8 ps, 20.5 um)
   clock: round 0, registers' mean arrival (slow, ps): clk 613.0 clk_cfg 81.3
   clock: round 2, registers' mean arrival (slow, ps): clk 613.0 clk_cfg 635.1
   clock: round 3, registers' mean arrival (slow, ps): clk 637.4 clk_cfg 635.1
   clock: u_victim_buf.g_rf[0].u_rf.u_macro/wclk arrives at 680.1 ps (slow)
   clock: u_part0 pin at 332.7 ps, its registers at 582.1 ps (slow)
   clock: u_part3 pin at 340.3 ps, its registers at 589.7 ps (slow)
   [INFO RSZ-0046] Found 1880 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 115 hold buffers.
   cells              32013
   setup_wns_slow_ps  -29.25
   hold_wns_fast_ps   -44.78

The chain ahead of ``clk_cfg`` brought its registers within 3 ps of the ``clk`` registers in two rounds, and the partitions' registers sit 48 to 70 ps ahead of the top's. The register files came 43 ps late: their buffer drives eight clock pins, far more than the 40 ps that the feed allows for buffer and wire.

The worst setup path starts at ``l2_rvalid`` (555 ps outside) and ends at the DMA slave's issue counters (``wb_issue_left``, ``rb_issue_left``) after nine levels of logic. Those counters are clocked at 577 ps, 100 ps before the register that the port budget counts from, so the path loses that much to skew. It needs a register stage on ``l2_rvalid`` ahead of the counters, or a later clock for them. Hold repair stopped at 115 buffers, because the remaining endpoints (spare flops' scan inputs at -44.8 ps and victim-buffer entry flags near -8 ps) could not be repaired without hurting setup.

Global route reported no overflow (M2 35.5 %, M7 5.4 % of the derated tracks). Its first run spent more than an hour in hold repair with routed parasitics, where each inserted buffer rerouted its long nets, and was stopped. The stage now repairs hold at the top with placement parasitics. That second run crashed in the detailed placement that follows hold repair, while the global router marked a moved cell's nets dirty:

.. code-block:: text

   [WARNING RSZ-0104] Net scan_in[9] only has one pin. Check if it is intended to be dangling.
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin
   Segmentation fault

The warnings just before it showed a fault of our own: the scan reorder after the tree had taken the port buffer of each of the top's four chains for a buffer between two flops and removed it, so the chains no longer started at their scan inputs. That is fixed in ``flow/common/scan.tcl``, and the top's placement and clock tree were built again with it (same timing: -29.3 ps setup, -44.8 ps hold at the fast corner). The reorder now keeps each port buffer and removes only the repair buffers between flops of the old order:

.. code-block:: text

   scan: chain 8 reordered by clock leaf, 1780 flops in 242 leaves, 7 buffers removed
   scan: chain 11 reordered by clock leaf, 107 flops in 8 leaves, 0 buffers removed
   PASS: l1d_top scan shift through all 12 chains

The scan shift simulation (``make scan-sim``, with the partition's global-routed netlist inside the top) passes every chain: the eight partition chains through ``u_part0`` to ``u_part3`` and the top's four. Whether the one-pin nets also caused the crash at global route was not tried in this session, so no figures after global-route repair are recorded here.
