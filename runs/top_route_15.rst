top_route_15: both levels rebuilt on the RTL of row D9
=====================================================

The RTL changed in the bank arbiter (row D9 of the design review): every core access to a scratchpad
way now claims it against every DMA access to it, so a DMA write with every strobe set waits while
the core wants its way. Respin (a)'s patch was rewritten for requirement 6a's DMA writes. Both levels
were laid out again from empty build folders, each level in a worktree of its own, so that no running
stage read a file that a later commit changed:

- the partition from ``771b730`` (a spare group of 36 cells by the store buffer; the ECO's hold-cell
  rule also walks the worst path), its last ECO round again from ``6c7e36f``;
- the top from ``3aec6b1`` (partitions aimed 40 ps after the mean; the ECO counts port registers as
  sign-off does and delays clock gates of early port registers), its ECO from ``6c7e36f``.

The partition
-------------

.. code-block:: text

   clock tree      setup +0.8 ps, hold +4.8 ps (FF), utilization 54.0 %
   global route    overflow 0, setup -103.7 ps (u_core_port.s2_addr[34] to u_store_buf.merge_word[0]),
                   hold -55.2 ps (FF, merge_word[70])
   detailed route  about 30 minutes at eight threads, 0 violations
   ECO round 1     before: setup -68.6 ps (merge_word[0]), hold -57.0 ps (FF); one stop on DRT-1231
                   (u_miss.out_data[192] SE), run again with that cell's nets
   ECO round 2     before: setup -245.0 ps (u_core_port.g_entry[0].spm_q), hold -114.0 ps (FF)
   final, 2 rounds setup -4.8 ps (out_ready to u_miss.out_data[45]), hold -13.7 ps (FF)
   ECO round 3     one leaf split for a clock edge (below); 34 cells, 129 nets
   final, 3 rounds setup -4.9 ps (out_ready to u_miss.out_data[45], 10 endpoints, TNS -31.8 ps),
                   hold +5.8 ps (FF), 29,449 cells, 4,166.2 um2, utilization 55.95 %

The merge word's gated clock came out far later once routed than the tree stage estimated. At global
route its gate ``u_store_buf.u_merge_gate`` was fed from ``clkbuf_leaf_0_clk`` 64 um away over a net
of 47.4 fF (13.9 fF in ``top_route_14``), its subtree's next net had 42.5 fF, and the merge word's
registers were clocked at 449 ps against a mean of about 300 ps. Hold repair then put delay cells on
the paths into the merge word, which set the worst setup paths. The new spare group stands at the
store buffer's centroid, beside that subtree's leaf buffers, and the nets there were routed round it.
It was not moved in this run.

The first round sized up the late leaf buffers of the core port's gated entries, which brought the
entries earlier and left their inputs 245 ps short. The second round repaired that to -4.8 ps. Its
sign-off failed ``slack`` (-5.8 ps setup, -13.7 ps hold at ``merge_word[116]/SI``), ``record`` and
``clocks``: a clock edge of 206 ps at TT at ``u_store_buf.merge_word[127]``, alone on a leaf net of
34 fF with the leaf's other two registers 23 um away. The partition's ECO now mends clock edges in
every round (``eco_clock_sink_slew_ps`` 65, ``eco_sink_slew_every_round``), and the ECO runs three
rounds by default (``PART_ECO_ROUNDS``). In this run the second round's database was taken as the
middle round and the last round run again from it; the last round split merge_word[127] onto a
buffer of its own.

``signoff run signoff/l1d_part.toml -j 8`` on the final partition (three rounds):

.. code-block:: text

   SIGNOFF OPEN l1d_part (not signed off): 27 passed; open: slack, record
   fail setup/func/SS: -0.00647 ns, out_ready to u_miss.out_data[45]; 10 of 9208 endpoints miss, by 0.04791 ns in all
   hold/func/FF +5.8 ps; port skew 54.7 ps (at most 55.55); clock slew 43.2 ps at TT
   IR drop VDD 0.473 % and VSS 0.487 % (at most 0.5); routing, drc, lvs, equiv, rtl, gatesim, bench pass
   coverage lines 98.41 %, branches 96.55 %; mutants 27 of 30 and 18 of 20 (control) caught
   record: synth_cells 24,265, cell_area_um2 4,166.2 and wire_length_um 353,380 against 23,506, 3,822.6 and 334,720

The ten endpoints left run from the link input ``out_ready`` through a buffer tree and an OA22 and
OA222 at each bit into the outbound register's data. No delay cell is left on them (the path walk of
the hold-cell rule swapped six delay cells elsewhere in the last round), and setup repair did not
shorten them.

The top
-------

.. code-block:: text

   clock tree      the top's mean 661.2 ps; the partitions' pins at 446 to 464 ps, their registers
                   25 ps after the aim of 40 ps after the mean; setup -16.7 ps, hold -60.5 ps (FF,
                   at the partitions' core address inputs)
   global route    overflow 0, setup -101.9 ps (dma_awvalid to u_dma_slave.wb_issue_left[8], through
                   four delay cells), hold -59.3 ps (FF, u_part3/core_req_addr[14])
   detailed route  about 80 minutes at eight threads beside the partition's ECO
   extraction      stopped at the settings' second line twice, without a message on the console: the
                   settings read the final views' latency, which did not exist yet (fixed in
                   ``260a2bf``; the earlier runs' silent stops of this extraction had the same cause)
   ECO round 1     before: setup -220.5 ps at u_part1/core_req_wdata[22] (TNS -38,368), hold -33.9 ps;
                   2,281 cells and 4,168 nets; a first attempt was stopped by the kernel's memory limit
                   during its routing, beside the partition's ECO and two runs of the respin script
   corner repair   529 patches
   final           38,398 cells, 5,811.5 um2, utilization 58.75 %, setup -35.5 ps (TNS -1,211.8 ps),
                   hold -67.2 ps (FF, at u_cfg's scan inputs)

With the time left, the top ran one ECO round (``TOP_ECO_ROUNDS=1``) on the partition's final views,
so the registers that the round moved to later leaves kept their hold misses, which the later rounds
repair. The partitions came out 41 to 51 ps after the top's mean at the final stage, later than aimed,
because the top's own tree was about 30 ps shorter than in ``top_route_14`` while the partitions' pins
cannot come earlier than about 445 ps. The early-gate rule found no gate of early port registers in the
round.

Respin (a) on this partition (run ``l1d_part_respin_10``)
---------------------------------------------------------

``flow/respin/part_a.tcl`` was rewritten for the rule of row D10 (``850f1c7``), and ``make respin-a``
ran on the final partition: 56 spare cells (4 SDFHx1, 18 AO22x1, 14 NAND2xp5, 14 NOR2xp33, 5 INVx1
and a BUFx2), 97 nets routed again, 0 routing and 0 antenna violations, 2,072 s at four threads.
``signoff run signoff/l1d_part_respin.toml -j 6``:

.. code-block:: text

   SIGNOFF FAIL l1d_part_respin (not signed off): 26 passed; failed: electrical; open: slack, goals, record
   equiv, frozen, routing, drc, lvs, bench, gatesim, mutants pass
   fail setup/func/SS: -0.41849 ns, u_dma_port.s1_way[0] to u_data2.u_macro/addr_in[3]; 388 of 9212 endpoints miss
   fail bench_max_core_stall_run: 2 (at most 1); bench_max_core_stall_per_dma: 2 (at most 1)
   electrical fails only on its pending row, which nothing fails under any more

The worst path runs from the DMA header's way through eight spare gates in series, in the groups
beside the arbiter (56), at grid points 11, 20 and 21, then through the arbiter's own logic and one
more spare AO22 into the data macros' address. The rule's depth and the distances between the groups
both count; neither was repaired in this run. The two goals that miss are the plan's respin (a)
table's.

Not run on this RTL: respin (b)'s sign-off, ``make signoff-checks``, the layer XORs and the hand-off.

``signoff run signoff/l1d_top.toml -j 8`` on the final top:

.. code-block:: text

   SIGNOFF FAIL l1d_top (not signed off): 23 passed; failed: routing, electrical, record; open: lvs, slack, clocks, levels
   fail setup/func/SS: -0.03547 ns, u_part1/in_ready to u_dma_slave.rb_issue_left[5]; 87 of 13796 endpoints miss
   fail hold/func/FF: -0.0672 ns, status_parity_set[6] to u_cfg.parity_log[15] SI; 63 of 13796 endpoints miss
   fail port_skew/func/SS/clk: 0.090404 ns (at most 0.05555), part_rst_n[0] at 0.757, mean 0.6666; 18 of 1420 port registers over
   fail slew/func/SS: 16 pins over; worst u_victim_buf.victim_data[116] D 0.358 ns (at most 0.32)
   fail shorts: _17891_ to _17894_ on M2 at 6.525 241.605 um, _03350_ to net24038 on M3 at 3.357 235.884 um
   fail wells: 1996 n-wells reach no tap (the command's row)
   drc, equiv, rtl, bench, coverage, gatesim, mutants, ir, power, sdc, constrained, exceptions pass

Respin (b) on this top (run ``top_respin_5``)
----------------------------------------------

``make respin-b``: 13 spare gates, 35 nets routed again, 0 routing and 0 antenna violations, 579 s;
the short of ``top_respin_4`` is gone. The corner repair was stopped once by the kernel's memory limit
beside the top's sign-off, and its step, the netlist and the extraction were run again by hand with the
target's own commands (8 patches). Only part of its sign-off ran (``--only
equiv,frozen,routing,slack,bench,goals``): ``equiv``, ``frozen`` and ``bench`` pass, and ``slack``
fails with setup -101.2 ps from ``u_victim_buf.open_count[5]`` to ``open_count[2]`` (125 endpoints)
besides the base's hold misses. The respin's gates on the open count were not traced.
