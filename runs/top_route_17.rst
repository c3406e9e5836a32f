top_route_17: the ECO rounds of both levels again, at commit e7530b8
=====================================================================

The flow's ECO changed at commit ``e7530b8``: port registers are found by their timer pins (the
search by name lost every register with a bracket in its name, among them the victim buffer's
``need_row`` registers of ``top_route_16``), endpoints that hold repair leaves short get delay cells,
the top's last round is followed by a routing clean-up (``7_clean``), and the partition's rounds move
registers that miss the setup margin to later leaves. The run took ``top_route_16``'s build folder,
whose stages before the ECO had the same inputs and were kept by their content stamps, and ran
``make signoff-build``, ``make signoff-top`` and ``make signoff-checks`` in a checkout of ``e7530b8``
(eight sign-off jobs): the partition's three ECO rounds from 12:50 (UTC), its final stage at 14:06,
the top's four rounds from 14:13, its final stage at 15:37, its sign-off from 15:38 to 16:07, the project's checks from 16:07 to 16:14. The respins on this base were made
at commit ``a59e33e`` with the make targets that ``make signoff`` calls, in a second checkout whose
build folder linked this run's two levels (runs ``l1d_part_respin_13`` and ``top_respin_8``).

The partition
-------------

.. code-block:: text

   ECO round 1     before: setup -68.6 ps, hold -57.0 ps (FF); 555 port registers more than 47 ps from
                   the mean (2,441 were found at all before the search by pins), 53 gated leaf buffers
                   of late port registers sized up, 12 port registers moved, 51 registers that miss
                   setup moved to later leaves; 699 cells new, resized or moved
   ECO round 2     before: setup -189.6 ps, hold -117.4 ps (FF); 21 registers moved to later leaves,
                   the outbound registers behind out_ready among them; 277 cells
   ECO round 3     before: setup -12.7 ps, hold -14.4 ps (FF); 17 cells
   final           setup -7.7 ps (TNS -25.7 ps), hold +5.4 ps (FF), 29,409 cells, 4,162.7 um2,
                   utilization 55.93 %

``signoff run signoff/l1d_part.toml -j 8``:

.. code-block:: text

   SIGNOFF FAIL l1d_part (not signed off): 26 passed; failed: clocks; open: slack, record
   fail setup/func/SS: -0.008819 ns, out_ready to u_miss.out_data[45]; 4 of 9208 endpoints miss, by 0.03023 ns in all
   fail port_skew/func/SS/clk: 0.059567 ns (at most 0.05555), u_core_port.g_entry[2].wdata_q[17] at 0.3597, mean 0.3001; 15 of 1359 port registers over
   hold/func/FF +5.4 ps; port skew 51.5 ps at TT, 47.8 ps at FF; clock slew 36.5 ps at TT
   IR drop 0.487 %; routing, drc, lvs, equiv, rtl, gatesim, bench pass
   coverage lines 98.41 %, branches 96.55 %; mutants 27 of 30 and 18 of 20 (control) caught
   record: synth_cells 24,265, cell_area_um2 4,162.7 and wire_length_um 353,431 against 23,506, 3,822.6 and 334,720

Of the ten outbound registers that missed setup in ``top_route_16``, the second round moved six to
later leaves 4 to 11 um away, three to a leaf, and found no later leaf with room within the port
registers' reach of 15 um for ``u_miss.out_data[42]``, ``[45]``, ``[54]`` and ``[79]``, which stay
5.8 to 8.8 ps short. Port skew, 53.6 ps on ``top_route_16``, is now 59.6 ps: the late port registers
are the core port's entries behind their clock gates, which the search by name had never listed; the
first round sized up 53 of their gated leaf buffers (BUFx12 to BUFx12f), and the entries' registers
came out 6 to 7 ps later than before, not earlier. Neither was repaired in this run.

A copy of this partition's first round, with the later rounds allowed a reach of 25 um for port
registers (commit ``462d783``, taken out again at ``a59e33e``), is run ``top_route_17b``: its final
stage met setup (+9.3 ps in the flow, and sign-off's ``slack`` passed), and port skew stayed at
60.3 ps. It was not taken as the base, since the top had been built on this partition.

The top
-------

.. code-block:: text

   ECO round 1     before: setup -220.0 ps, hold -33.9 ps (FF); 97 port registers more than 47 ps from
                   the mean, 52 moved to other leaves; 16 registers that miss setup moved to later
                   leaves; 2,303 cells new, resized or moved; 13 nets with a violation after its routing
   ECO round 2     before: setup -36.0 ps, hold -67.7 ps (FF); 9 port registers moved; 4 delay cells
                   ahead of endpoints that hold repair left short; 2 nets with a violation
   ECO round 3     before: setup -53.3 ps, hold -39.4 ps (FF); 30 port registers moved; 4 nets with a
                   violation
   ECO round 4     before: setup +4.8 ps, hold -36.0 ps (FF); 3 port registers moved; 8 cells new,
                   resized or moved, 22 nets routed again, 0 nets with a violation after its routing;
                   its own timing after routing: setup +4.9 ps, hold -12.1 ps (FF)
   routing clean   the last round's report names no net: nothing routed again (15:19)
   corner repair   748 patches; the check after it: 430 markers, 0 shorts, 1 corner spacing
   final           38,747 cells, 5,850.1 um2, utilization 58.77 %, setup +4.9 ps, hold -12.1 ps (FF)
                   (15:37)

``signoff run signoff/l1d_top.toml -j 8`` (from 15:38 to 16:07):

.. code-block:: text

   SIGNOFF FAIL l1d_top (not signed off): 24 passed; failed: drc, levels; open: routing, lvs, slack, clocks
   setup/func/SS +1.8 ps (core0_req_wdata[9] to u_part0/core_req_wdata[9])
   fail hold/func and hold/scan_shift at SS, TT and FF: -0.012053 ns at FF, u_cfg.spm_base[29] to u_cfg.flush_count[31]/SI; 3 of 13796 endpoints miss, by 0.03301 ns in all
   fail port_skew/func/SS/clk: 0.056909 ns (at most 0.05555), u_l2_master.probe_addr[12] at 0.72, mean 0.663; 1 of 1420 port registers over
   port skew at TT 50.2 ps and at FF 48.1 ps pass; clock slew 40.4 ps at TT
   fail rules/Corner_Spacing/M2: 1, _07563_ and net22011 at 71.814 209.187 um; shorts 0; opens 0
   fail drc M2.S.6: 1 at (71.81, 209.19)
   fail levels: build/signoff/l1d_part/report.json says FAIL
   fail wells: 1996 n-wells reach no tap (the command's row)
   record (19 items), electrical, equiv, rtl, bench, coverage (lines 99.14 %, branches 98.04 %), gatesim,
   mutants (29 of 30, 20 of 20 control), ir (1.507 %), power (334.5 mW), sdc, constrained, exceptions pass

The victim buffer's ``need_row`` registers, 69.4 ps early on ``top_route_16``, were found as port
registers and moved in the first rounds; one late register, ``u_l2_master.probe_addr[12]``, found no
leaf with room within 20 um in any round. The core request input that missed hold there now meets it.
The three scan inputs that miss hold were -36.0 ps before the last round. That round moved three port
registers to other leaves (``u_victim_buf.aw_ptr[0]`` and ``[1]`` to a later one, ``status_parity_way[1]``
to an earlier one), and its hold repair then found one endpoint short of the margin, at +8.6 ps: the
round times a leaf net whose loads changed on the parasitics of its old wire. Once routed, its own
extraction showed the three at -12.1 ps. The last round's routing left no violation, so the clean-up
stage routed nothing; the corner repair's checker found one corner-spacing marker that none of its
choices mended.

``make signoff-checks`` (16:07 to 16:14):

.. code-block:: text

   scan-sim        pass: every chain of both levels shifts (2 in the partition, 12 at the top)
   reset-sim       pass: 16 control output bits of the partition and 28 of the top known after reset
   flat-timing     MISS: func SS setup -37.3 ps, -30.3 ps across a partition boundary (core0_req_wdata[9]
                   to u_part0/u_core_port.g_entry[2].wdata_q[9], through three delay cells of the top and
                   three of the partition); func and scan_shift FF hold -15.0 ps (u_part0/u_lookup.parity_set[5]
                   to status_parity_set[5]); SS hold -10.1 ps (the scan inputs above)
   check-targets   MISS: partition utilization 55.9 % against 53.0 % +/- 2.0; notch share 16.3 %, both
                   channels 11.928 um, SLVT 0 %, spare share 2.57 % and 2.92 %, spare distance pass
   check-ir-total  pass: VDD 0.473 % + 1.507 % = 1.980 %, VSS 0.487 % + 0.831 % = 1.318 % (at most 2.5 %)
   check-well-taps pass: every n-well of both GDS reaches a tap

Respin (a) on this partition (run ``l1d_part_respin_13``)
----------------------------------------------------------

``make respin-a-all`` at commit ``a59e33e`` (the RTL of row D11): 74 spare cells connected (five
flops, 29 AO22, 18 NAND2, 15 NOR2, 6 inverters, a buffer), 151 nets routed again, 0 routing and 0
antenna violations (15:28). ``signoff run signoff/l1d_part_respin.toml -j 4 --out
build/signoff/l1d_part_respin``, against the pending list of ``a59e33e``:

.. code-block:: text

   SIGNOFF FAIL l1d_part_respin (not signed off): failed: clocks; open: slack, goals, record
   fail setup/func/SS: -0.46398 ns, u_core_port.issue_ptr[2] to u_data0.u_macro/addr_in[1]; 407 of 9213 endpoints miss, by 72.97 ns in all
   fail setup/func/TT: -0.028292 ns, the same path; 12 endpoints
   fail port_skew/func/SS/clk: 0.059349 ns, u_core_port.g_entry[2].wdata_q[17], late; 14 of 1359 port registers over (the base's)
   fail bench_max_core_stall_run: 2 (at most 1); bench_max_core_stall_per_dma 1 (at most 1) passes
   hold +5.6 ps (FF); equiv, frozen, routing, drc, lvs, rtl, bench, coverage, gatesim, ir (0.487 %) pass
   mutants 27 of 30 and 18 of 20 (control) caught

The same script on ``top_route_16``'s partition (run ``l1d_part_respin_12``, commit ``ada26f9``, in a
checkout whose build folder linked that partition) connected the same 74 cells and gave setup -423.0 ps
(410 endpoints, from ``u_core_port.issue_ptr[0]``) with every other check but ``goals`` and ``record``
passing. In both the worst paths run from the core's issue pointer through the S1 mux of the request's
write and full flags, four spare gates of the entry rule (``full_store_n``, ``entry_full``,
``entry_open``, ``request_entry``), the held core request, the arbiter's drain and room logic, and the
gated store term of ``dma_allowed``, into the data macros' address. The path through the armed state,
the worst of ``l1d_part_respin_11``, is gone now that the state is a flop.

Respin (b) on this top (run ``top_respin_8``)
----------------------------------------------

``make respin-b-route respin-b-gds`` at commit ``a59e33e``: 13 spare gates connected (5 NAND2, 5
AO22, a NOR2, an inverter and a buffer), 35 nets routed again, 0 routing and 0 antenna violations; the
corner repair kept 2 patches (16:14). ``signoff run signoff/l1d_top_respin.toml -j 6 --out
build/signoff/l1d_top_respin`` (16:17 to 16:58), against the pending list of ``a59e33e``:

.. code-block:: text

   SIGNOFF FAIL l1d_top_respin (not signed off): 24 passed; failed: drc, levels; open: routing, lvs, slack, clocks, record
   setup/func/SS +3.1 ps (core0_req_wdata[9] to u_part0/core_req_wdata[9])
   fail hold at SS, TT and FF in func and scan_shift: -0.011686 ns at FF, u_cfg.spm_base[29] to u_cfg.flush_count[31]/SI; 3 of 13796 endpoints
   fail port_skew/func/SS/clk: 0.057015 ns, u_l2_master.probe_addr[12] at 0.7216, mean 0.6646; 1 of 1420 over
   fail rules/Corner_Spacing/M2 and drc M2.S.6: the base's one violation at (71.81, 209.19) um
   fail levels: build/signoff/l1d_part_respin/report.json says FAIL
   fail wells: 1996 n-wells reach no tap (the command's row)
   record: bench_demand_miss_wait not yet recorded
   goals pass: bench_max_demand_miss_wait 0 (at most 3), throughput 57.61 GB/s, hit latency 4
   equiv, frozen, bench, mutants (one survivor: u_part1.u_miss.drained stuck at 1), ir, gatesim pass

The respin's own paths into the open count, -97.5 ps on ``top_respin_6``, meet setup: each west
partition's request now takes a NAND2 of its flush flag and the open flag's complement and an AO22, both
by the request's loads in the grant logic.

``make xor-part`` and ``make xor-top``: 14 layers below M1 compared at each level, 0 differ.
``make handoff`` wrote both revisions under ``build/handoff/`` with their manifest (16:21 to 16:41).

A trial of respin (b)'s script (run ``top_respin_7``) on ``top_route_16``'s top, routed and extracted by
the flow and timed there, gave the placements that the plan's respin (b) section lists: with the west
partitions' AO22 by the request's loads and an inverter of the flush flag by the pins, -80.4 ps from
``u_part2/reserve_flush``; with the NAND2 and AO22 both by the loads, +14.8 ps at the open count's
endpoints.

The pending list of this commit was checked against these databases with ``signoff run --only
slack,clocks`` on the partition and the top and ``--only slack,clocks,goals`` on respin (a), each in an
``--out`` folder of its own: every one of those checks is open, and none fails. ``routing``, ``drc``,
``lvs``, ``levels`` and ``record`` were not run again against it.
