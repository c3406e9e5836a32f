top_route_7: the denser grid above M6, the inbound choice without the partitions' ready, held ECO
==================================================================================================

This run rebuilt the top from its floorplan with the grid above M6 of commit ``fb00d96`` (M7 strap
pairs at 5.4 um, M8 at 5.2 um, M9 at 20 um), and, after its first tree stage, from synthesis with the
RTL of commit ``2f3ea64`` (row K13 of the design review). Its placement, tree and routing read the
views of ``l1d_part_route_7``'s final database; its ECO, final stage and sign-off read those of
``l1d_part_route_9`` (the same pins and outline: the LEF view compared equal):

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=1 top-route
   make ... the same, and -o on build/l1d_top/4_place.odb, 5_cts.odb, 6_grt.odb and 7_route.odb, top-gds

``top_route_6``'s databases were kept in ``build/l1d_top_r6``.

First tree stage, and the RTL change
------------------------------------

The first build (RTL of ``f8cd4ef``) reached -27.4 ps at the tree stage and -85.9 ps at global route,
both at the clock gates of the L2 master's inbound register:

.. code-block:: text

   u_part1/dmareq_ready (l1d_part)          573.4 ps after the partition's clock pin
   wire21359, wire21358, wire21357          205.5 ps of repeated wire across the die
   _20574_ ... _22798_ (in_free, load_fill) 134 ps
   wire18411, load_slew18410/18408/18401    the buffer tree of load_fill, which also selected the
                                            128 low data bits: 95 ps
   u_l2_master.u_in_high_gate.u_icg/ENA     clocked at 457.8 ps against the registers' 635 ps,
                                            setup 67.1 ps: slack -27.4 ps (tree stage)

The data register's selects are now computed without ``in_free``, which holds whenever its gate opens
(K13); the bench passes all 12 runs with the same figures. The rebuilt top reached -0.97 ps at the
tree stage.

Clock tree
----------

.. code-block:: text

   clock: clk registers (slow, ps): 10 % 641.9, mean 668.9, 90 % 702.9, latest 720.7
   clock: clk_cfg registers (slow, ps): 10 % 677.6, mean 679.1, 90 % 680.5
   clock: u_part0 pin at 439.9 ps, its registers at 678.9 ps (u_part1 678.3, u_part2 664.4, u_part3 661.2)
   clock: 21 buffers of the tree with no load

The tree is 14 ps shallower than ``top_route_6``'s (mean 682.7 ps) but still about 175 ps deeper than
``top_route_5``'s; the builder's padding against the partitions' latency is not changed in this run.

Stages
------

.. code-block:: text

   stage            setup slow   hold slow   hold fast   setup TNS    hold TNS    cells
   tree               -0.97        -1.72       +2.21        -          -          33,360
   global route      -81.84       -12.28      -27.77     -1,999.5     -860.0      (0 overflow, 21.4 % usage)
   detailed route   -101.13       -16.68      -33.23     -2,945.4     -646.5      (routed, extracted)

Global route and routing read worse than the tree: the worst paths run from ``l2_awready`` (input,
555 ps after the registers' mean) through a hold buffer (HB4xp67, 110.6 ps) and two unbuffered nets of
23 and 26 loads into ``u_l2_master.write_addr``, whose registers are clocked 109 ps before the mean.
Detailed route: 12,493, 1,952, 1,282, 70, 4, 1, 1 and 0 violations, 2 hours 17 minutes on eight
threads beside the partition's ECO.

ECO, one round
--------------

The first try stopped in the new slew repair on a pin whose instance name the database escapes
(``g_east[3].u_out_pipe.out_data[237]$_DFF_P_/SI``), with nothing in its log; the stage now names
such pins, handles ports, leaves clock nets to the tree, and writes each failure to its log
(commit ``bb8ebf6``). The second:

.. code-block:: text

   eco: 42 ports meet logic with no buffer between
   eco: 147 slew and capacitance misses       (repair_design: 10 resized, 61 buffers in 59 nets)
   eco: 32 slew buffers on routed wires       (part_dmareq_valid[1] 284.5 um from its driver, one buffer)
   eco: clock buffer eco_clock_1 ahead of clkbuf_leaf_17_clk, 44.4 um from its driver, edge 152.3 ps
   setup repair: -100.7 -> +0.4 ps on estimates (21 resized, 2 cloned, 10 pin swaps)
   hold repair: 93 hold buffers
   eco: 257 cells new, resized or moved, 504 nets to route again
   held_route: 35889 nets held with 727897 shapes, 504 nets to route
   detailed route: 943, 146, 117, 57, 45, 45, 33, 33, 33 violations (eight passes, then stopped)

The round took 54 minutes. Its held routing left 33 violations: the router does not test corner
spacing against held wiring, and the patches now copied into the held wiring give it edges that the
merged wire does not have (``flow/common/held_route.tcl``).

Final stage
-----------

.. code-block:: text

   final      setup -23.72 ps (SS), hold +3.80 ps (SS), -4.15 ps (FF); setup TNS -1,155.5 ps,
              hold TNS -37.3 ps; 34,660 cells, 58.44 %
   clock: clk registers (slow, ps): 10 % 641.0, mean 673.4, 90 % 722.0, latest 737.0
   worst setup: l2_rvalid (555 ps after the registers' mean) -> input16634 (BUFx2, 16.6 fF) ->
              fill_pick's buffer tree (22 and 21 loads) -> u_l2_master.in_data_low[77], clocked at
              609.8 ps against the mean of 719.0 ps from which the input budget counts: -23.7 ps
   worst hold: u_cfg.inject_parity[3] -4.15 ps, u_cfg.spm_base[14] -4.03 ps (FF)

The L2 master's inbound registers are clocked about 110 ps before the registers' mean, and every input
budget counts from that mean, so the inputs from L2 lose that time; a second ECO round, or balancing
the port registers to the mean at the tree stage, is the next step.

Sign-off, without drc and the bench checks
------------------------------------------

``signoff run signoff/l1d_top.toml --only lock,design,size,structure,equiv,gatesim,crossings,placement,
macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals -j 8 --out build/signoff/l1d_top_r7``, beside the respin's sign-off. It is no sign-off
(``--only``); the bench, coverage and mutants run in CI on the same RTL.

.. code-block:: text

   PASS  lock, size, design, placement, structure, crossings, grid, equiv, parasitics, corners,
         macros, power, gatesim, exceptions, constrained, sdc
   FAIL  ir          only for its pending row: VDD 1.26 %, VSS 0.84 % against the top's 2.0 %
                     (6.76 / 6.32 % in top_route_5); the row is removed
   OPEN  slack       setup -22.3 ps (SS), 109 endpoints, l2_rvalid to u_l2_master.in_data_low[77];
                     hold -4.2 ps (FF), 18 endpoints, u_cfg.request_write to u_cfg.inject_parity[3]
   OPEN  clocks      port skew 56.9 ps against 55.6 ps at part_repart_way[1], 2 of 1,419 registers
   OPEN  electrical  5 pins over at SS: eco_slew_825504/A 569.8 ps (one buffer on a 284.5 um net),
                     clock_macro_victim_buffer/Y 364.6 ps
   OPEN  lvs         14 shorts left by the held ECO routing; wells: 1,908 n-wells (the command's
                     count of the partitions' taps, pending as 'tool:')
   FAIL  routing     Corner_Spacing M2 28, M3 45, M4 1; Lef58EolKeepOut M2 9; Short M2 14, M3 1
                     (15 shorts), all between ECO-routed nets and held wires; now pending
   FAIL  levels      only for its pending row: the partition's run passes; the row is removed
   ERROR goals       the run left out the bench, so bench_cluster_gbps was not measured
   SIGNOFF FAIL l1d_top (not signed off): 16 passed; failed: routing, ir, levels, goals;
                     open: lvs, slack, clocks, electrical

Flat timing and the project's checks
------------------------------------

``make flat-timing FLAT_TOP_DIR=build/signoff/l1d_top_r7`` (both final netlists, each partition copy with
its parasitics): FAIL. Setup -75.0 ps at SS in func, from ``u_dma_slave.wf_head`` into
``u_part1/u_dma_port.s2_strb[1]``: the top's ``notch_north_1217721`` (BUFx4) drives 40.9 fF of strip
wire into the partition's input hold buffer ``u_part1/hold4728`` (HB4xp67), which then takes 322.6 ps,
where the partition's timing view gave the top -22.3 ps at worst. Hold -10.0 ps at FF across a
partition boundary (3.8 ps at SS). ``make check-ir-total IR_TOP_REPORT=build/signoff/l1d_top_r7/report.json``
passes (VDD 0.464 + 1.264 = 1.728 %, VSS 0.416 + 0.845 = 1.261 %), and ``make check-targets`` passes on
``l1d_part_route_9`` with this run.
