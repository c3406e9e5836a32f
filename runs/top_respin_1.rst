top_respin_1: respin (b) on top_route_8's third ECO round
=========================================================

This run made respin (b) with ``flow/respin/top_b.tcl`` on the top's final database of
``top_route_8`` (third ECO round, ``build/l1d_top``), with its changed nets routed round the others'
wires held, streamed it with the respin partition's GDS (``l1d_part_respin_3``), compared its layers
below M1 with the base's, and judged it with its own configuration without drc and the bench checks:

.. code-block:: text

   make respin-b
   make respin-b-gds
   make xor-top
   signoff run signoff/l1d_top_respin.toml --only lock,design,size,structure,equiv,frozen,placement,
       macros,grid,routing,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
       levels -j 6 --out build/signoff/l1d_top_respin

The netlist that ``equiv`` proves the database against came from ``make respin-b-synth`` on this pass
(RTL of the base with ``eco/respin_b/rtl.patch``).

The change
----------

.. code-block:: text

   respin_b: partition 0: 1 loads of its request moved to respin_b_part0_reserve_valid
   respin_b: partition 1: 1 loads of its request moved to respin_b_part1_reserve_valid_n
   respin_b: partition 2: 1 loads of its request moved to respin_b_part2_reserve_valid
   respin_b: partition 3: 1 loads of its request moved to respin_b_part3_reserve_valid_n
   respin_b: 13 spare gates connected, 33 nets to route again
   respin_b: 0 detailed-routing violations      (50, 3, 1, 0 in four passes)
   respin_b: 0 antenna violations
   respin_b: written to build/l1d_top_respin in 552 s
   layer xor l1d_top: 14 layers below M1 compared, 0 differ, 0 failures

Sign-off, partial
-----------------

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, frozen, grid, macros, parasitics, corners
   FAIL  slack       setup -6.2 ps (SS), 3 endpoints, the base's path from u_dma_slave.wf_head into
                     u_part3/dmareq_strb[15] (the base's own miss)
   FAIL  electrical  6 pins over at SS: eco_slew_1_126717/A 691.9 ps (the base's), and the respin's
                     spare_114_andor0/A2 at 475.4 ps, the AO22 spare that gates partition 3's request,
                     8.8 um from the point that the script asked for
   FAIL  lvs         shorts pass; wells: 1,908 n-wells (the command's count of the partitions' taps)
   FAIL  clocks      port skew 56.5 ps against 55.6 ps at the base's part_repart_way[1]
   FAIL  routing     Corner_Spacing M2 94, M3 277, M4 2 (the base's 362 and the respin's), no short
   PASS  constrained, sdc, levels
   SIGNOFF FAIL l1d_top_respin (not signed off): 15 passed; failed: routing, lvs, slack, clocks,
                     electrical

``frozen`` passes: every cell, its place, the clock tree, the ports, pins and outline are the base's,
and the layer XOR finds no difference below M1. The misses are the base's, except the respin's own
AO22 input at 475.4 ps and the corner-spacing errors of its 33 nets; their rows now stand in
``signoff/pending``. Bench, coverage, mutants, drc, gatesim, rtl and power were not run on it.
