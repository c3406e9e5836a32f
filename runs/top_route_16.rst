top_route_16: make signoff from an empty build folder at commit 617ec78
=======================================================================

``make signoff`` ran in a checkout of commit ``617ec78`` with an empty build folder, with the flow's
defaults: the partition's ECO in three rounds (``PART_ECO_ROUNDS``), the top's in four
(``TOP_ECO_ROUNDS``), eight sign-off jobs. The RTL is that of row D10 of the design review, as in
``top_route_15``. Start at 06:51 (UTC); partition final at 08:59, top final at 10:20, the partition's
sign-off beside the top's ECO, the top's sign-off from 10:21 to 10:53, ``make signoff-checks`` from
10:53 to 11:02. The respins were made on this run's base at the same commit with the make targets
that ``make signoff`` calls (``respin-a-all``, ``respin-b-route``, ``respin-b-gds``, ``xor-part``,
``xor-top``, ``handoff``) and signed off with the commands of ``signoff-respin-part`` and
``signoff-respin-top``, in a second checkout of ``617ec78`` whose build folder linked this run's two
base levels; they are runs ``l1d_part_respin_11`` and ``top_respin_6``. ``make signoff``'s own
respin step started at 11:02 and was stopped at 11:22, in respin (a)'s script and respin (b)'s corner
repair, once the second checkout had made the same respins, to keep the machine's memory for their
sign-off; so ``make signoff`` itself gave no verdict in this run.

The partition
-------------

.. code-block:: text

   clock tree      setup +0.8 ps, hold +4.8 ps (FF), utilization 53.97 %
   global route    overflow 0, setup -103.7 ps, hold -55.2 ps (FF)
   detailed route  0 violations, about 28 minutes at four threads
   ECO round 1     before: setup -68.6 ps, hold -57.0 ps (FF)
   ECO round 2     before: setup -229.3 ps, hold -115.7 ps (FF)
   ECO round 3     before: setup -9.5 ps, hold -12.4 ps (FF)
   final           setup -8.8 ps (TNS -70.6 ps), hold +5.2 ps (FF), 29,393 cells, 4,161.2 um2,
                   utilization 55.92 %

``signoff run signoff/l1d_part.toml -j 8``:

.. code-block:: text

   SIGNOFF OPEN l1d_part (not signed off): 27 passed; open: slack, record
   fail setup/func/SS: -0.01014 ns, out_ready to u_miss.out_data[79]; 10 of 9208 endpoints miss, by 0.08408 ns in all
   hold/func/FF +5.2 ps; port skew 53.6 ps (at most 55.55); clock slew 41.7 ps at TT
   IR drop 0.486 %; routing, drc, lvs, equiv, rtl, gatesim, bench pass
   coverage lines 98.41 %, branches 96.55 %; mutants 27 of 30 and 18 of 20 (control) caught
   record: synth_cells 24,265, cell_area_um2 4,161.2 and wire_length_um 353,140 against 23,506, 3,822.6 and 334,720

The ten endpoints are those of ``top_route_15``: the link input ``out_ready`` through a buffer tree
and an OA22 and OA222 at each bit into the outbound register's data.

The top
-------

.. code-block:: text

   clock tree      setup -16.7 ps, hold -60.5 ps (FF)
   global route    overflow 0, setup -101.9 ps, hold -59.3 ps (FF)
   detailed route  61 minutes at four threads, 0 violations
   ECO round 1     before: setup -224.5 ps, hold -33.9 ps (FF); 15 nets with a violation after its routing
   ECO round 2     before: setup -36.1 ps, hold -67.7 ps (FF); 2 nets with a violation after its routing
   ECO round 3     before: setup -45.7 ps, hold -28.6 ps (FF); 0 nets with a violation after its routing
   ECO round 4     before: setup +4.2 ps, hold -5.8 ps (FF, u_part3/core_req_addr[28]); 49 cells new,
                   resized or moved, 101 nets routed again, 4 nets with a violation after its routing
   corner repair   743 patches; the check after it: 462 markers, of which 2 shorts, the same 2 as before it
   final           38,736 cells, 5,844.2 um2, utilization 58.77 %, setup +5.4 ps, hold -5.2 ps (FF)

``signoff run signoff/l1d_top.toml -j 8``:

.. code-block:: text

   SIGNOFF FAIL l1d_top (not signed off): 23 passed; failed: electrical, record; open: routing, lvs, slack, clocks, levels
   setup/func/SS +6.5 ps (u_part1/in_ready to u_dma_slave.wb_issue_left[2])
   fail hold/func/FF and hold/scan_shift/FF: -0.003174 ns, core3_req_addr[28] to u_part3/core_req_addr[28]; 1 of 13796 endpoints miss
   fail port_skew/func/SS/clk: 0.069392 ns (at most 0.05555), u_victim_buf.need_row[4] at 0.5983, mean 0.6677; 16 of 1420 port registers over
   port skew at TT 52.6 ps and at FF 47.9 ps pass; clock slew 53.8 ps at TT
   fail shorts: _19391_ to _19396_ on M2 at 33.174 267.147 um, _00662_ to net21196 on M2 at 75.573 174.033 um
   fail wells: 1996 n-wells reach no tap (the command's row)
   electrical and record fail only on their pending rows, under which nothing failed any more (rows removed)
   drc, equiv, rtl, bench, coverage, gatesim, mutants, ir (1.494 %), power (334.4 mW), sdc, constrained, exceptions pass

The four ECO rounds closed setup at the top, which one round of ``top_route_15`` had left at -35.5 ps.
One hold endpoint remains: the last round's hold repair left ``u_part3/core_req_addr[28]`` at -5.8 ps,
while the same round turned the delay cells before other core request inputs of the partitions into
buffers for setup (their setup slack about +4.7 ps). Both shorts come from the last round's detailed
routing; the corner repair mends corner spacing alone. The early port registers of the victim buffer
were not traced.

``make signoff-checks``:

.. code-block:: text

   scan-sim        pass: every chain of both levels shifts (2 in the partition, 12 at the top)
   reset-sim       pass: 16 control output bits of the partition and 28 of the top known after reset
   flat-timing     MISS: func SS setup -31.6 ps, -23.9 ps across a partition boundary (core1_req_wdata[12]
                   to u_part1/u_core_port.g_entry[2].wdata_q[12], through three delay cells of the top and
                   three of the partition); func FF hold -11.0 ps (u_part0/u_lookup.parity_set[5] to
                   status_parity_set[5]), in both modes
   check-targets   MISS: partition utilization 55.9 % against 53.0 % +/- 2.0; notch share 16.3 %, both
                   channels 11.928 um, SLVT 0 %, spare share 2.57 % and 2.93 %, spare distance pass
   check-ir-total  pass: VDD 0.470 % + 1.494 % = 1.964 %, VSS 0.486 % + 0.831 % = 1.317 % (at most 2.5 %)
   check-well-taps pass: every n-well of the partition's GDS reaches a tap; of the top's 3,616 merged
                   n-wells 2,524 reach no tap that the top places itself and none reaches no tap of either master

Respin (a) on this partition (run ``l1d_part_respin_11``)
----------------------------------------------------------

``make respin-a-all``: 56 spare cells connected, 97 nets routed again, 0 routing and 0 antenna
violations. ``signoff run signoff/l1d_part_respin.toml -j 6 --out build/signoff/l1d_part_respin``:

.. code-block:: text

   SIGNOFF OPEN l1d_part_respin (not signed off): 27 passed; open: slack, goals, record
   fail setup/func/SS: -0.42068 ns, u_dma_port.s1_way[0] to u_data0.u_macro/addr_in[1]; 387 of 9212 endpoints miss, by 43.14 ns in all
   fail bench_max_core_stall_run: 2 (at most 1); bench_max_core_stall_per_dma: 2 (at most 1)
   hold +5.2 ps (FF), port skew 53.3 ps, IR drop 0.486 %

Respin (b) on this top (run ``top_respin_6``)
----------------------------------------------

``make respin-b-route respin-b-gds``: 13 spare gates connected, 35 nets routed again, 0 routing and
0 antenna violations. ``signoff run signoff/l1d_top_respin.toml -j 6 --out build/signoff/l1d_top_respin``:

.. code-block:: text

   SIGNOFF FAIL l1d_top_respin (not signed off): 25 passed; failed: routing, slack, clocks, record; open: lvs, levels
   fail setup/func/SS: -0.097545 ns, u_victim_buf.open_count[5] to u_victim_buf.open_count[2]; 5 of 13796 endpoints miss, by 0.2926 ns in all
   fail hold/func/FF and hold/scan_shift/FF: -0.00415 ns, core3_req_addr[28] to u_part3/core_req_addr[28]; 1 of 13796 endpoints miss
   fail port_skew/func/SS/clk: 0.06948 ns (at most 0.05555), u_victim_buf.need_row[4] at 0.603, mean 0.6725; 16 of 1420 port registers over
   fail shorts: _19391_ to _19396_ on M2 at 33.174 267.147 um, _00662_ to net21196 on M2 at 75.573 174.033 um
   fail record setup_slack_ns: -0.097545, recorded as 0.00631
   (the verdict above is against the pending list of 617ec78, which had no row for slack, clocks,
   routing or record of respin (b); the rows are added with these figures)
   fail wells: 1996 n-wells reach no tap (the command's row)
   mutants pass (one survivor: u_part1.u_miss.drained stuck at 1)

The worst setup path runs from ``open_count[5]`` through the respin's compare with ``FLUSH_OPEN`` of 5
(spare NAND2, NOR2 and NAND2 in series, then a spare BUFx2 with 26.9 fF on its net to the west
partitions) and the spare AO22 of partition 2's reserve request, then the grant logic, into the open
count again. The hold miss, the port skew and the shorts are the base's.

``make xor-part`` and ``make xor-top``: 14 layers below M1 compared at each level, 0 differ.
``make handoff`` wrote both revisions under ``build/handoff/`` with their manifest (11:05 to 11:29).
