top_cts_1: first clock trees of the top
=======================================

These trials took the placed top of ``top_place_3`` through the clock-tree stage, against timing views written from the partition's first clock-tree database (mean register latency inside the partition 251 ps at the slow corner, 159 ps at the fast one).

The first trial took the partitions' clock pins off the tree with the register files, gave each partition a buffer beside its pin fed from the clock port's net, and delayed whichever registers came early by buffers ahead of their roots. It failed in the first round:

.. code-block:: text

   clock: round 0, mean arrivals (slow, ps): clk 489.0 clk_cfg 78.9 clock_block_u_part0 315.8 ...
   clock: round 1, mean arrivals (slow, ps): clk 776.9 clk_cfg 101.2 clock_block_u_part0 679.1 ...

The port's net then ran to four buffers at the partitions' pins, about 300 um apart, and its load slowed every tree behind it. The first round's figures had also been read before the new nets had parasitics.

In the second trial the partitions stay on the tree. Their views carry the latency inside the partition as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (226 to 315 ps), and the tree builder balanced the top's registers against them. Only ``clk_cfg``, whose tree is small, is delayed by a chain of buffers ahead of its root until it meets ``clk``. The chain's length is set from the delay of the first buffer, so two rounds reach it:

.. code-block:: text

   clock: round 0, registers' mean arrival (slow, ps): clk 615.3 clk_cfg 78.9
   clock: round 1, registers' mean arrival (slow, ps): clk 615.3 clk_cfg 101.7
   clock: round 2, registers' mean arrival (slow, ps): clk 615.3 clk_cfg 632.7
   clock: round 3, registers' mean arrival (slow, ps): clk 639.9 clk_cfg 632.7
   clock: u_part0 pin at 334.8 ps, its registers at 585.6 ps (slow)
   clock: u_part3 pin at 342.9 ps, its registers at 593.7 ps (slow)

The partitions' registers come within 46 to 70 ps of the top's mean. The register files, hung on the tree net three levels above the deepest leaf, were clocked at 795 to 811 ps, 160 ps late, because the deepest leaves of this tree lie behind the builder's own delay buffers. The feed of every macro group is now chosen by the arrival of its driver rather than by depth. The tree's insertion delay of about 620 ps comes from balancing the registers against the partitions, whose own trees add 250 to 290 ps behind pins that are up to 300 um from the clock port.

Neither trial went on to repair. The stage now runs as in the second trial, on the views of the final partition.
