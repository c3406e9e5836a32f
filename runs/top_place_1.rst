Top placement 1: nets through the notch, synthesis buffers and port paths
==========================================================================

The top was placed at full size (``make top-place``) from ``build/l1d_top/synth.v``, with the
partition's abstract written from its placed database ``build/l1d_part/4_place.odb`` (SHA-256
``c5f63cc5...``, recorded in ``build/l1d_top/abstract/source.txt``). Timing is at SS with ideal clocks
and placement parasitics. The partition's views come from a block without a clock tree, and the kit's
register file has a typical view only, so every figure here is an estimate.

Nets through the notch
----------------------

Trial placements of the same RTL, made with an abstract that had only the partition's ports and
outline, showed the first fault. The global router found no legal path for nets that feed both east
partitions, and routed them straight across the notch, where every layer is blocked::

   violation type: Vertical congestion
           srcs: net:net12307
           comment: capacity:0 usage:1 overflow:1
           bbox = (262.7700, 265.0500) - (263.3400, 265.6200) on Layer -

Such a net (``in_data``, ``in_dma``, ``in_last``, ``in_err``, ``dmareq_strb`` and ``spm_base`` go to all
four partitions) gets a Steiner tree whose trunk runs north to south at the partitions' east link pins,
and the router cannot leave the net's box to go round the spine. The placer's trial buffers made it
worse, because they left two-pin nets from a buffer in the north strip to a pin of ``u_part3``.

The fix has two parts. The placer keeps none of its trial buffers (``-keep_resize_below_overflow 0``),
so that every net is whole after global placement. Then every net with pins on both sides of the notch
gets, on each side that does not hold its driver, a buffer at the west end of that side's strip for the
loads east of the spine. Each branch then runs along its own strip.

.. list-table::
   :header-rows: 1

   * - global route overflow
     - no split (trial)
     - loads split, trial buffers kept (trial)
     - split by driver side (this run)
   * - in the notch
     - 4,576 (M3)
     - 1,400
     - 0
   * - in the strips
     - 0
     - 8 (south)
     - 0
   * - whole top
     - 4,576
     - 1,408
     - 0

In this run 332 nets were split.

Synthesis buffers and tie cells
-------------------------------

In the trials, ``l2_araddr[11]`` missed its 555 ps budget by 242 ps behind a chain of four BUFx2 that
ABC had built for the fanout of ``u_l2_master.probe_addr`` into the victim buffer's address match, and
one TIEHI cell drove every constant input of the block with 1.8 ns of slew. The stage now runs
``repair_tie_fanout`` and ``remove_buffers`` ahead of global placement, as the stock flow does, and
``repair_timing -setup`` after legalisation.

Port paths
----------

Before timing repair, 51 endpoints failed, all behind ``l2_rvalid``::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -126.973 |  -11707.4 |  -2996.9 |  51 | u_dma_slave.rb_issue_left\[7\]$_SDFFE_PN0P_/D

The path leaves the L2 read-valid input after its 555 ps budget and passes about twelve gates of the
DMA slave's issue logic, which decides from ``l2_rvalid`` whether the inbound channel is free for DMA
write data in the same cycle. The RTL therefore uses an L2 input unregistered in a deep decision. With
494 ps left inside the cycle the path needed about 620 ps, 127 ps too long. Repair brought it to
0.9 ps of slack. It stays the top's tightest path and has no margin for the clock tree, so the better
fix is in the RTL: register ``l2_rvalid`` (or the inbound channel's grant) before the DMA slave uses
it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells (no taps)
     - 28,771 (4,625.8 um2)
   * - taps and end caps
     - 6,825 (199.0 um2)
   * - spare cells
     - 726 (79.1 um2, 1.71 % of the cell area)
   * - SLVT cells
     - 0
   * - utilization, partitions and macros included
     - 69.2 % of 117,835 um2
   * - utilization of the top's own rows
     - 12.4 % of 38,809 um2
   * - worst setup slack at SS, before and after repair
     - -127.0 ps, then 0.9 ps
   * - total negative slack after repair
     - 0
   * - global route overflow
     - 0 everywhere
   * - nets crossing the middle of the north strip
     - M2 435 (of 1,036 tracks), M4 225 (of 833), M6 44 (of 625), M3 9, M5 1
   * - nets crossing the middle of the south strip
     - M2 383, M4 229, M6 73, M3 11, M5 1

An earlier run of the same stage, which stood all split buffers of a strip at one point, ended at
-3.7 ps. The buffers now stand in columns one row apart at the strip's west end.

Open
----

- The spare cells make up 1.71 % of the cell area, under the specification's 2 %, because repair
  doubled the top's cell area against the plan's 2,170 um2.
- The router put most of each link on M2, which the plan keeps for the repeaters' cells.
- The partitions' ``scan_en`` pin loads 5.5 pF in the abstract, so the top's buffers there show 4.4 ns
  of slew. The partition's own database has that net unbuffered.
- The own-cell count is above the plan's 13,500: about 2,300 port buffers, 8,000 buffers from the
  notch split and repair, and 540 tie cells come on top of the logic.
- The pins of ``u_part1`` and ``u_part3`` on M3 are off the top's tracks (see the record of the first
  top floorplan).
