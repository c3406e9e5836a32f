top_route_9b: three ECO rounds on top_route_9's routing, early port registers delayed
=====================================================================================

This run took ``top_route_9``'s routed and extracted database (``7_route.odb`` and its SPEF) through three
ECO rounds with the ECO of commit ``18afc43`` (``a8e0908`` in the second checkout where it ran), the
corner repair and the final stage, in a copy of ``top_route_9``'s build folder:

.. code-block:: text

   make -o build/l1d_top/7_route.odb -o build/l1d_top/7_route.spef (and the stages before, and the
        partition's files) TOP_ECO_ROUNDS=3 build/l1d_top/8_final.gds
   signoff run signoff/l1d_top.toml --only lock,design,size,structure,crossings,equiv,rtl,gatesim,
        placement,macros,grid,routing,power,ir,lvs,drc,corners,parasitics,slack,clocks,electrical,sdc,
        constrained,exceptions,levels -j 8 --out build/signoff/l1d_top_9b

The ECO rounds read ``l1d_part_route_10``'s final views, since they ran beside ``l1d_part_route_10b``;
the views of ``l1d_part_route_10b`` (the same LEF, a slow latency of 243.7 against 243.9 ps) replaced
them before the corner repair, so the final stage and sign-off read the signed-off partition's views,
and the top's GDS holds its layout. The sign-off run leaves out ``bench``, ``coverage`` and ``mutants``,
which read the RTL alone and passed on ``top_route_9``; it is no sign-off (``--only``).

ECO rounds
----------

.. code-block:: text

   round 1   277 slew and capacitance misses, 479 partition inputs over 150 ps; 361 nets buffered on
             routed wires, 14 clock repeaters, the L2 master's inbound gate delayed one buffer;
             35 port registers more than 47 ps from the mean: 28 moved to other leaves, and
             port_rst_n[0] (572.6 ps, mean 675.5 ps, no leaf within 20 um) given 4 clock buffers,
             six others 1 or 2; 1,479 cells, 2,673 nets; routing 4,934 ... 32 violations
             setup -59.3 ps, hold -8.0 (SS) / -20.5 ps (FF)
   round 2   8 misses, 82 partition inputs; 84 nets buffered, 5 clock repeaters, 11 registers moved,
             3 delayed; 183 cells, 385 nets; routing 2,071 ... 4 violations
             setup -23.7 ps, hold -2.9 (SS) / -17.4 ps (FF)
   round 3   2 misses, 7 partition inputs; 9 nets buffered; no port register out; 33 cells, 67 nets;
             routing 486 93 52 2 2 0 violations
             setup -19.8 ps, hold +10.6 (SS) / -4.5 ps (FF)
   repair    550 patches
   final     setup -19.8 ps (TNS -114.0 ps), hold +10.6 (SS) / -4.5 ps (FF)
             clk registers (slow, ps): 10 % 645.3, mean 679.2, 90 % 709.5, latest 734.9
   worst     status_repart_busy[3] -19.8 ps, u_cfg.wb_log[4] -18.9 ps, u_cfg.wb_log[28] -13.1 ps;
             partition inputs u_part1/core_req_addr[21] -5.3 ps, u_part3/core_req_wstrb[9] -5.2 ps
             (with the signed-off partition's views); hold status_parity_set[5]/SI -4.5 ps (FF),
             a register that round 1 moved to a later leaf

The third round took setup from -23.7 to -19.8 ps and left hold at the fast corner at -4.5 ps on a
scan input; the rounds delayed the early port registers as planned.

Sign-off, partial
-----------------

**SIGNOFF FAIL l1d_top: 20 passed; failed: routing; open: lvs, slack, clocks, electrical** (not run:
bench, coverage, mutants; ``build/signoff/l1d_top_9b``).

.. code-block:: text

   routing    0 violations, 0 shorts, 0 opens; failed only on its pending row, which has been removed
   drc        258 rules, 0 violations: pass
   slack      setup -19.8 ps at SS, u_part3/repart_busy to status_repart_busy[3], 24 of 13,792
              endpoints, TNS -133.7 ps; hold -4.5 ps at FF, part_repart_valid[0] to
              status_parity_set[5]/SI, 1 endpoint
   clocks     port skew passes at every corner; clock slew 69.8 ps at TT (at most 60) at
              u_victim_buf.victim_data[35], 1 of 5,758 pins
   electrical 2 pins over 320 ps: eco_slew_1_230758/A 519.7 ps, eco_slew_2_230761/A 403.6 ps at SS
   lvs        wells: 1,916 n-wells (the command's count of the partitions' taps); shorts and opens pass
   levels     the partition's report says SIGNOFF PASS (l1d_part_route_10b): pass
   ir, gatesim, equiv, rtl, macros, power, structure, placement, grid, sdc, constrained: pass

Against ``top_route_9``: the port skew (105.7 ps) and the three end-of-line errors are gone, setup went
from -27.0 to -19.8 ps with TNS from -56.8 to -133.7 ps (more endpoints near zero, the partitions'
inputs among them once the signed-off partition's views are read), and hold at FF went from +10.1 to
-4.5 ps at one scan input. ``flat-timing``, ``check-targets`` and ``check-ir-total`` were not run on
this pair.
