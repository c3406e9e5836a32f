top_route_19: make signoff from an empty build folder at commit 52e77ec, and its continuation top_route_19b
=========================================================================================================

Commit ``52e77ec`` changed the flow in three places: every extraction of the flow (the ECO rounds,
the final stage and the partition's timing views) sets the kit's via resistances on the cut layers
first, as sign-off's extraction does; the top places the partitions' tap master
(``TAPCELL_ASAP7_75t_R``); the partition's outline is 150 x 128 um, the largest of the planned die
area, since at 150 x 126 um the final utilization had come to 55.9 % (``top_route_18``).

``top_route_19`` is ``make signoff`` in a checkout of ``52e77ec`` with an empty build folder on this
machine (15 cores, the flow's defaults), started at 06:13 (UTC). It was stopped at 08:16, in the
top's first ECO round, once the partition's sign-off had failed on port skew (below).

``top_route_19b`` continued on a copy of that build folder: the partition's later ECO rounds with the
flow of ``56335b1`` (a late port register's leaf buffers sized up, below), then the top's ECO rounds
and the rest of ``make signoff``. Its top's last ECO round was run again with the flow of
``4b6770b``, which mends a fault of the last round that this run showed (below). Stages were reused
by rewriting their content stamps where the change could not alter their result:

- the partition's first ECO round (from ``top_route_19``): the sizing rule of ``56335b1`` is off in
  the first round's rules, and the guard of ``4b6770b`` runs only in a last round;
- the partition's later rounds and final stage (from ``top_route_19b`` at ``56335b1``): these ran
  before ``4b6770b``, and the partition's last round put 1,941 delay cells through the fault that
  ``4b6770b`` mends. With the flow of this commit that round would put none; the partition kept them,
  and was signed off with them;
- the top's first three ECO rounds (from ``top_route_19b`` at ``56335b1``): the guard runs only in
  the last round.

The top's stages before its ECO are those of ``top_route_19``, whose inputs are the same at every
later commit.

The partition
-------------

.. code-block:: text

   placement       24,548 cells, utilization 51.52 % (limit 53 % +/- 2)
   clock tree      setup +0.4 ps, hold +4.7 ps (FF), utilization 53.02 %
   global route    setup -8.5 ps, hold -6.3 ps (FF), utilization 53.67 %
   detailed route  0 violations, 26 minutes at eight threads
   ECO round 1     before: setup -12.9 ps, hold -2.6 ps (FF); 16 registers that miss setup moved to
                   later leaves, 2 gated leaf buffers sized up; 68 cells
   ECO round 2     before: setup -14.3 ps, hold -10.7 ps (FF); 85 port registers more than 47 ps
                   from the mean (top_route_19), 11 with the sizing rule (top_route_19b)
   ECO round 3     before: setup -39.2 ps (top_route_19), -37.2 ps (top_route_19b)

``top_route_19`` (flow of ``52e77ec``): final stage setup +20.2 ps, hold +6.0 ps (FF), 27,609 cells,
utilization 53.76 %. ``signoff run signoff/l1d_part.toml -j 8``:

.. code-block:: text

   SIGNOFF FAIL l1d_part (not signed off): 27 passed; failed: clocks, record
   fail port_skew/func/SS/clk: 0.05745 ns (at most 0.05555), u_core_port.core_rsp_rdata[59]$_DFF_P_/CLK
        at 0.3383, mean 0.2809; 17 of 1359 port registers over
   fail cell_area_um2: 3936.8, recorded as 4164 (within 83.3)
   fail wire_length_um: 3.3104e+05, recorded as 3.5362e+05 (within 7.07e+03)

The late registers hung on seven leaf buffers (``clkbuf_leaf_14`` to ``_17`` and ``_20`` to
``_22``) that the tree's balancing had put on the net of another leaf buffer,
``clkbuf_leaf_19_clk_regs`` (a BUFx8 with 19 registers, 26 loads): the clock tree log has them
"now fed from clknet_leaf_19_clk_regs (251.7 ps)" in its third round, when they were 21 to 33 ps
early. Routed, their registers came at 328 to 334 ps against a mean of 280.7 ps by the ECO's timer,
and its last round found no leaf with room within reach for 47 of them. Commit ``56335b1`` sizes the
leaf buffer of such a register up to BUFx12f, and the leaf buffer ahead of it where its leaf hangs on
another leaf net, where the timer reads the register earlier. In ``top_route_19b``'s second round it
sized ``clkbuf_leaf_22`` (329.5 to 318.9 ps) and ``clkbuf_leaf_19`` (318.9 to 301.7 ps), and moved 10
registers; the last round found no port register more than 47 ps from the mean.

That last round then put 1,941 delay cells ahead of hold endpoints: its guard for registers whose
clock the round changed passed an empty list to the hold mending, which reads an empty list as every
endpoint within 25 ps of the margin. Commit ``4b6770b`` returns at once when no clock changed.

``top_route_19b`` (flow of ``56335b1``): final stage setup +24.1 ps, hold +5.4 ps (FF), 29,523 cells,
4,047.9 um2, utilization 54.36 %. ``signoff run signoff/l1d_part.toml -j 8`` failed only on
``record`` (cell area 4,047.9 against 4,164 recorded, wire length 332,342 um against 353,620, both
from the new outline), and ``signoff run signoff/l1d_part.toml -j 8 --record`` gave:

.. code-block:: text

   SIGNOFF PASS l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS +24.1 ps (u_core_port.g_entry[1].addr_q[12] to u_data0.u_macro/addr_in[0])
   hold/func/FF +5.4 ps (u_miss.g_entry[0].g_word[2].word_q[53] to u_miss.out_data[53])
   port_skew/func/SS 38.6 ps (u_core_port.core_rsp_rdata[64], 0 of 1359 over); clock slew 37.0 ps at TT
   IR drop VDD 0.431 %, VSS 0.401 %; drc 0, routing 0 violations; lvs passes (wells: 0 n-wells)
   utilisation 54.36 %, die 150 x 128 um (19,200 um2), 29,523 cells

Respin (a)
----------

``make respin-a-all`` ran on ``top_route_19``'s partition in a second checkout (``l1d_part_respin_15``,
``signoff run --only slack``) and on ``top_route_19b``'s partition in the run's own checkout
(``l1d_part_respin_16``), each in about 31 minutes at four threads: 74 spare cells connected, 151
nets routed again, 0 routing and 0 antenna violations. ``make signoff-respin-part`` on
``l1d_part_respin_16``:

.. code-block:: text

   SIGNOFF FAIL l1d_part_respin (not signed off): 26 passed; failed: electrical; open: slack, goals, record
   fail slew/func/SS: 7 pins over; worst spare_20_nor0/B 0.3574 ns (at most 0.32), _27371_/B 0.3226 ns
   fail setup/func/SS: -0.54398 ns, u_core_port.issue_ptr[0] to u_data6.u_macro/addr_in[6];
        407 of 9213 endpoints miss, by 100.5 ns in all
   fail setup/func/TT: -0.086356 ns, 63 of 9213 endpoints
   fail bench_max_core_stall_run: 2 (at most 1)
   hold/func/FF +5.2 ps; equiv, frozen, bench, mutants, clocks, drc, lvs and 19 more pass

``l1d_part_respin_15`` gave setup -540.9 ps at SS (407 endpoints) and -82.5 ps at TT. Its worst
path, from ``u_core_port.issue_ptr[0]`` to ``u_data0.u_macro/addr_in[0]``, arrives at 1.800 ns
against 1.259 ns required: the issue pointer and the S1 mux (OA222 and an inverter) reach the entry
rule at 0.603 ns; six spare gates (``spare_10_nand0`` 139 ps with a 232 ps edge, ``spare_10_andor0``,
``spare_56_nand2``, ``spare_56_andor11``, ``spare_56_andor10`` and later ``spare_20_andor0``) take
0.41 ns of the path; the base's arbiter, drain and address logic after the held request take 0.83 ns.
The new base's better slack elsewhere (setup +24.1 ps against +4.4 ps) does not reach this path: the
rule puts the request's write and full flags, which come through the S1 mux, ahead of the core's
request, and the base's own path from the request to the macros' address has no room for six spare
gates.

The top
-------

The top's stages up to detailed routing are ``top_route_19``'s: its outline is 311.958 x 456 um with
the partitions 128 um tall, its tap cells ``TAPCELL_ASAP7_75t_R``, and detailed routing took 61
minutes to 0 violations. The ECO rounds of ``top_route_19b``:

.. code-block:: text

   ECO round 1     before: setup -173.4 ps, hold -17.2 ps (FF); 38,454 cells after it
   ECO round 2     before: setup -33.9 ps, hold -24.0 ps (FF); 94 port registers more than 47 ps from
                   the mean, 30 moved, 12 own clock buffers on clknet_leaf_17_clk
   ECO round 3     before: setup -12.9 ps, hold -8.5 ps (FF); 6 more own buffers on clknet_leaf_17_clk
   ECO round 4     before: setup -0.7 ps, hold -9.0 ps (FF); 7 port registers more than 47 ps from the
                   mean (status_way_spm[0] at 719.5 ps, mean 639.8 ps), no leaf with room within 20 um
   final           setup -15.4 ps, hold +8.8 ps (FF), 38,858 cells, 5,851.6 um2, utilization 59.13 %

With the flow of ``56335b1`` the fourth round had put 2,696 delay cells through the guard fault
(41,554 cells, setup -45.5 ps after its routing clean-up); that round, the routing clean-up, corner
repair and final stage were run again at ``4b6770b`` (the figures above). ``signoff run
signoff/l1d_top.toml -j 8``:

.. code-block:: text

   SIGNOFF FAIL l1d_top (not signed off): 28 passed; failed: slack, clocks
   fail setup/func/SS: -0.015395 ns, cfg_rst_n$_DFF_P_/QN to u_cfg_slave.cfg_rvalid$_SDFFE_PN0P_/D;
        5 of 13796 endpoints miss, by 0.03053 ns in all
   fail port_skew/func/SS/clk: 0.081028 ns (at most 0.05555), u_cfg.miss_count[88]$_SDFFE_PN0P_/CLK
        at 0.7213, mean 0.6403; 2 of 1420 port registers over (also at TT and FF)
   hold/func/FF +8.8 ps; clock slew 43.7 ps at TT; IR drop VDD 1.198 %, VSS 0.799 %
   lvs passes, wells included: the top now places the partitions' tap master
   drc, routing, equiv, bench, goals, coverage (lines 99.14 %, branches 98.04 %) and 21 more pass

The late registers (``status_way_spm``, ``status_parity_set``, ``u_cfg.parity_log[0]``,
``u_cfg.miss_count[88]``, ``u_cfg.inject_parity[1]``) hang on leaves below ``clknet_leaf_17_clk``, a
net that drives leaf buffers alone. The second and third rounds gave them own clock buffers fed from
that net, and they came later in each round (695, 708 and 720 ps by the ECO's timer).

``make signoff-checks`` on ``top_route_19b``:

.. code-block:: text

   scan-sim        pass (2 chains of 2,148 flops in the partition, 12 chains at the top)
   reset-sim       pass (16 and 28 control output bits known after reset)
   flat-timing     MISS: func SS setup -26.9 ps (-25.2 ps across a boundary, core2_req_wdata[88] to
                   u_part2/u_core_port.g_entry[2].wdata_q[88]); func and scan_shift FF hold -14.8 ps
                   (u_part0/u_miss.miss_sent to status_miss_sent[0]); SS hold +14.6 ps
   check-targets   pass: partition utilization 54.4 % (53.0 % +/- 2.0); channels 11.928 um; notch 16.2 %;
                   SLVT 0 %; spare share 2.64 % and 2.92 %; spare distance 10.6 and 7.0 um at most
   check-ir-total  pass: VDD 0.431 % + 1.198 % = 1.629 %, VSS 0.401 % + 0.799 % = 1.200 %
   check-well-taps MISS: it looked for the top's former tap master, of which the top now places none;
                   the check stood in for lvs's wells item, which now passes, and was taken out

A timing run of the flat netlist at the slow corner (the flat check's session, with each register's
clock arrival read afterwards) gave the registers' mean clock arrival by scope: the top 640.1 ps
(5,760 registers), ``u_part0`` 678.5, ``u_part1`` 711.1, ``u_part2`` 674.1 and ``u_part3`` 687.2 ps
(4,296 each), 675.8 ps in all. The constraints count the port budgets from the registers' mean
arrival: on the flat netlist the worst setup path's input starts at 720.6 ps, at the top alone the
mean is the top's own registers' (640.3 ps at sign-off), so a path across the boundary is budgeted
differently in the two. The partitions' registers come later than the top's because the top's tree
does not bring the partitions' clock pins early enough for their own latency; this was not mended.

Two more passes on the top's later ECO rounds
---------------------------------------------

Both ran in a copy of ``top_route_19b``'s build folder from the top's second round, with the content
stamps of the partition's rounds and of the top's first round written anew (the new rules act from
the second round on and only at the top; the partition's own buffers are off, so the order of the
rules does not reach it).

``top_route_19c`` (``38017ab``: a late port register's leaf buffer, and the one ahead of it where
leaves cascade, sized up before an own buffer, at the top from the second round): the second round
sized ``clkbuf_leaf_51``, ``_56`` and ``_36`` (10 to 11 ps each) and still gave five own buffers on
``clknet_leaf_17_clk``; in the third round the same registers came at 701 to 708 ps (mean 639.4 ps)
and took six more. Stopped in the third round.

``top_route_19d`` (``f16c278``: such a register may hang on the net ahead of its leaf buffer, three a
net, and the top's own buffers off): the second round moved ``status_parity_set[4]``, ``[5]`` and
``status_parity_way[0]`` onto ``clknet_leaf_17_clk`` (654.4 ps, mean 638.2 ps) and sized three leaves;
the third round sized ``clkbuf_leaf_17_clk`` (705.0 to 692.6 ps at ``u_cfg.parity_log[0]``) and
moved two more registers there, but its clock-edge rule moved the registers on that net back below a
leaf (clock edge 112 ps there, against the rule's 65 ps). The last round (before: setup -0.7 ps, hold
-22.2 ps at FF) stopped in its incremental global routing:

.. code-block:: text

   eco: 83 cells new, resized or moved, 172 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Neither pass reached a final stage, and both rules were taken out again (``951398c``). The next step
for these registers is a move that keeps the clock edge of the net it joins within the edge rule,
or a tree that gives them a leaf near the mean; neither was made.

Respin (b) and the layer XORs
-----------------------------

``make xor-part`` on ``top_route_19b``'s partition and ``l1d_part_respin_16``: 14 layers below M1
compared, 0 differ; ``make xor-top`` on ``top_route_19b``'s top and ``top_respin_10``: 14 layers
compared, 0 differ. ``make respin-b-route`` and ``make signoff-respin-top`` on ``top_route_19b``'s top
(``top_respin_10``): 13 spare gates connected, 35 nets routed again, 0 routing and 0 antenna
violations, in 426 s.

.. code-block:: text

   SIGNOFF FAIL l1d_top_respin (not signed off): 27 passed; failed: slack, clocks, levels; open: record
   fail setup/func/SS: -0.01558 ns, cfg_rst_n$_DFF_P_/QN to u_cfg_slave.cfg_rvalid$_SDFFE_PN0P_/D
   fail port_skew/func/SS/clk: 0.080479 ns (at most 0.05555), u_cfg.miss_count[88]; 2 of 1420 over
   fail l1d_part: build/signoff/l1d_part_respin/report.json says FAIL
   equiv, frozen, electrical, lvs, drc (2,168 s), goals and 21 more pass
