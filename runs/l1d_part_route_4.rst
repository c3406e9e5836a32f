l1d_part_route_4: the partition to GDS
======================================

This run rebuilt the partition of commit ``cacd495`` from synthesis to GDS. Synthesis to detailed
routing used the flow of commit ``8141553``, whose floorplan stands the stacked macros of each way
pair and tag pair one 2.16 um grid step apart. The ECO, final and GDS stages first ran with the flow
of commit ``26e34ed``, which extracts the routed database in a session of its own, and then again
with that of commit ``51ed5cd`` (``make part-gds PART_ECO_ROUNDS=1``), whose ECO also buffers bare
ports and repairs slew; the GDS of that second version is the one signed off below. Every stage ran on four
threads, detailed routing and the ECO on eight. The figures are the stages' own reports
(``build/l1d_part/*.rpt``) and logs.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - hold cells added
     - parasitics
   * - placement
     - 22,701
     - 51.6 %
     - +27.1 (ideal clocks)
     -
     -
     - placement
   * - clock tree
     - 24,597
     - 53.3 %
     - +7.3
     - +4.0
     - 908
     - placement
   * - global route
     - 25,225
     - 53.7 %
     - +2.5
     - -17.8
     - 58
     - global route
   * - detailed route, extracted
     - 25,225
     - 53.7 %
     - -17.6
     - -20.4
     -
     - extracted
   * - ECO
     - 25,230
     - 53.7 %
     - +8.9
     - +0.4
     - 5
     - extracted
   * - final
     - 25,230
     - 53.7 %
     - +10.6
     - +1.8
     -
     - extracted

Global route had no overflow (36.5 % of the derated resources used, 382,964 um). Detailed routing
ended clean in 1 hour 4 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 5552 violations.      (16 min 26 s)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 989 violations.       (23 min 11 s)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 803 violations.       (14 min 42 s)
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 6 violations.         (8 min 5 s)
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 1 violations.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   Total wire length = 323866 um.
   Total number of vias = 306557.
   [INFO ANT-0002] Found 0 net violations.

The six M4 spacing violations at ``rd_out[0]`` of the upper stacked macros, which
``l1d_part_route_2`` could not clear in 64 passes, are gone with the 2.16 um gap. Against that run's
4 hours 11 minutes on four threads, routing took 1 hour 4 minutes on eight.

Extracted, the routed partition missed setup by 17.6 ps at one data-macro input and hold by 20.4 ps
at the core port's address inputs, whose budget starts at 0 ps:

.. code-block:: text

   u_data7.u_macro/wd_in[3] (fakeram_256x64) 1209.57 1227.20  -17.63 (VIOLATED)
   u_core_port.g_entry[1].addr_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  246.38  226.00  -20.37 (VIOLATED)
   eco: 0 nets with a violation left by detailed routing
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 7 cells new, resized or moved, 16 nets to route again

The ECO's detailed routing counted 244 violations after its first pass and none after its sixth, in
31 minutes; then the final stage's extraction gave (``build/l1d_part/final.rpt``):

.. code-block:: text

   setup_wns_slow_ps  10.57
   hold_wns_fast_ps   1.77
   u_data7.u_macro/wd_in[3] (fakeram_256x64) 1209.43 1198.86   10.57 (MET)
   u_store_buf.g_slot[3].dma_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  243.50  245.27    1.77 (MET)

These are the flow's own figures, with the functional constraints and the scan enable released.

The first full ``signoff run`` on that GDS passed slack (36 of 36 items: setup +10.6 ps, hold
+0.9 ps) but failed three checks:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 220 s
         fail slew/func/SS: 41 pins over; worst _38265_/B 0.3612 ns (at most 0.32)
         fail port_buffers: 53 ports meet logic with no buffer or pad between: core_req_addr[14], ...
   FAIL  clocks       7 of 10 items passed, 849 s
         fail port_skew/func/SS/clk: 0.060128 ns (at most 0.05555), u_core_port.g_entry[1].addr_q[22]$_DFF_P_/CLK at 0.3474, mean 0.2873
         fail slew/func/TT: 68.207 ps (at most 60), u_store_buf.g_slot[2].strb_q[12]$_SDFF_PN1_/CLK; 9 of 4291 pins over
   FAIL  ir           0 of 2 items passed, 1064 s
         fail drop/VDD: 1.453 % (at most 0.5), 10.2 mV at u_tag0.u_macro (62.665, 76.56)
         fail drop/VSS: 1.2743 % (at most 0.5), 8.92 mV at u_tag0.u_macro (62.665, 76.176)
   SIGNOFF FAIL l1d_part (not signed off): 24 passed; failed: ir, clocks, electrical, record

The partition's placement buffers no port, and setup repair takes out buffers where it finds them on
a critical path, so the ECO now gives a buffer to each port whose net reaches logic, repairs slew
and capacitance first, and repairs setup without removing buffers. Its first version moved an output
port onto the buffer's new net, so the old net kept the port's name (sign-off's equivalence check
then found loops through four outputs), and named the buffers after bus bits with bare brackets,
which the SPEF could not match; both were corrected before the version below.

The ECO now runs in two rounds. The first (``7_eco1``) on the routed database:

.. code-block:: text

   eco: 71 ports meet logic with no buffer between
   eco: 41 slew and capacitance misses
   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: 86 cells new, resized or moved, 171 nets to route again
   detailed routing: 976, 156, 148, 3, 2, 2, 0 violations after its seven passes
   extracted: setup_wns_slow_ps -18.66, hold_wns_fast_ps -17.42

The new nets were timed on wire-load estimates until they were routed, which is why the extracted
result misses. The second round, on that extracted database, stopped in setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_36730_/Y' and net '_18254_'
   at grid (29925, 17385): found route to 1 pins, expected 6

This is the driver whose rebuffering the first round had given up (RSZ-0075). The pass therefore
takes the first round to the final stage (``PART_ECO_ROUNDS=1``); its final extraction gave
(``build/l1d_part/final.rpt``) setup -18.66 ps on one endpoint (total -18.66 ps) and hold +0.66 ps
at the fast corner. The sign-off run on this GDS is recorded below.

The ECO first ran on the routed database of ``l1d_part_route_2`` once extraction had moved to a
session of its own: its first pass ended with 171 violations, against a million when the same
session had extracted the wires. On a small routed block, ``extract_parasitics`` ahead of
``detailed_route`` in one session gave 5,699 violations where there were none, and a connectivity
error (DRT-0206), which is the cause.

The ``signoff run signoff/l1d_part.toml --record`` on that GDS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place1639/A 0.3288 ns (at most 0.32), _29506_/B 0.3281 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.018662 ns (at least 0), u_store_buf.g_slot[3].way_q[1]$_DFFE_PP_/QN to u_data7.u_macro/wd_in[3]; 1 of 9202 endpoints miss
         fail hold/func/FF: -0.00106 ns (at least 0), core_req_addr[5] to u_core_port.g_entry[1].addr_q[5]$_DFF_P_/D; 1 of 9202 endpoints miss
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.060174 ns (at most 0.05555), u_core_port.g_entry[1].addr_q[22]$_DFF_P_/CLK at 0.3475, mean 0.2873; 76 of 1359 port registers over
         fail slew/func/TT: 67.738 ps (at most 60), u_store_buf.g_slot[2].strb_q[12]$_SDFF_PN1_/CLK; 9 of 4291 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.453 % (at most 0.5), 10.2 mV at u_tag0.u_macro (62.665, 76.56)
   PASS  drc          3 of 3 items passed (the deck ran on 39 of the die's 195 windows; 14987 markers
                      in 14 rules that stock blocks break too are not judged)
   figures: ... power_mw=73.514 period_ns=1.111 setup_slack_ns=-0.018662 hold_slack_ns=-0.00106 timed_endpoints=19362
   SIGNOFF FAIL l1d_part (not signed off): 23 passed; failed: slack, clocks, electrical; open: ir

The port buffers' check passes now, and so do ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``power``
and ``mutants``. ``make reset-sim`` and ``make scan-sim`` pass on the final netlist (16 of 16
control bits known; chains of 2,146 and 2,145 flops shift).
