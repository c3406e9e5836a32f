l1d_part_respin_1: respin (a) on the routed partition of l1d_part_route_6
=========================================================================

This run made respin (a) with ``flow/respin/part_a.tcl`` on the final database of ``l1d_part_route_6``
(``make respin-a RESPIN_A_BASE=build/l1d_part_r6/8_final.odb RESPIN_A_THREADS=4``, at commit
``2c647e1``'s script and limits), streamed it (``make respin-a-gds``), compared its layers below M1
with the base's (``make xor-part``) and judged it with its own configuration
(``signoff run signoff/l1d_part_respin.toml -D base=build/l1d_part_r6``). The patched RTL was
synthesized for the proofs with ``make respin-a-synth``.

The change
----------

The script finds the arbiter's signals in the flat netlist by their function over registers whose
names survive, and builds the DMA's count of lost cycles from the spare group beside the arbiter:

.. code-block:: text

   respin_a: arbiter's registers centred at 66.3 34.7 um
   respin_a: 2 loads of core_valid moved to the gated nets
   respin_a: 12 loads of drain_urgent moved to the gated nets
   respin_a: spare spare_56_flop3 SDFHx1_ASAP7_75t_L 2.7 um dma_lost_count[0], inverted on spare_56_flop3_scan_out
   respin_a: spare spare_56_flop2 SDFHx1_ASAP7_75t_L 4.0 um dma_lost_count[1], inverted on spare_56_flop2_scan_out
   respin_a: spare spare_56_flop1 SDFHx1_ASAP7_75t_L 5.4 um dma_lost_count[2], inverted on spare_56_flop1_scan_out
   ... 20 gates of spare_56 (inverters, AO22, NAND2, NOR2, one buffer), each within 6 um of the arbiter
   respin_a: 23 spare cells connected, 39 nets to route again
   respin_a: 0 detailed-routing violations
   respin_a: 0 antenna violations
   respin_a: written to build/l1d_part_respin in 4904 s

No cell was added, moved, resized or removed; the 39 nets lost their wires and were routed again
by the detailed router on the whole die (its first pass took 42 minutes on four threads, and the
earlier try on three threads stopped at its one-hour limit in the second pass).

Layer XOR
---------

.. code-block:: text

   make xor-part XOR_BASE_PART=build/l1d_part_r6/8_final.gds XOR_RESPIN_PART=build/l1d_part_respin/8_final.gds
   layer xor l1d_part: 14 layers below M1 compared, 0 differ, 0 failures

Sign-off
--------

``signoff run signoff/l1d_part_respin.toml -D base=build/l1d_part_r6 -j 4`` (31 minutes):

.. code-block:: text

   PASS  frozen     12 of 12 items passed (base layers, placement, clock tree, ports, pins, pin order, outline)
   PASS  goals      6 of 6 items passed
         figures: bench_dma_read_wait=4 bench_dma_write_wait=3 bench_cluster_gbps=57.61 bench_hit_latency=4
   PASS  equiv, rtl, gatesim, lvs, drc, routing, macros, power, bench, coverage, electrical, structure, design, ...
   FAIL  slack      setup/func/SS: -0.030327 ns, u_store_buf.slot_valid[0]$_SDFFE_PN0P_/QN to u_data6.u_macro/addr_in[3];
                    3 of 9207 endpoints miss
   FAIL  clocks     port skew 87.1 ps at u_core_port.core_rsp_rdata[126] (the base's)
   FAIL  ir         drop/VDD 0.52243 % at clkbuf_4_11_0_clk_regs (the base's)
   ERROR record     runs/signoff.csv has no row for l1d_part_respin
   SIGNOFF FAIL l1d_part_respin (not signed off): 26 passed; failed: ir, slack, clocks, record

The netlist is proved equal to the patched RTL (``equiv`` and ``rtl`` against ``make respin-a-synth``),
the layers below M1, the cells, their places and the clock tree are the base's, and the DMA's worst
wait for a contested scratchpad way is 4 cycles for a read and 3 for a write in the bench
(``+test=respin_a``), with the throughput and the hit latency unchanged. The clock and drop misses
are the base's, which the respin keeps by rule. Its own miss is setup on the arbiter's tightest
path: the gating of ``drain_urgent`` adds three spare stages, the last a BUFx2 that drives the twelve
loads it took over:

.. code-block:: text

   _26588_/Y (AO21x1)            0.6607 ns
   spare_56_nand0/Y (NAND2xp5)   0.6907      +29.9 ps
   spare_56_inverter2/Y (INVx1)  0.7132      +22.5 ps
   spare_56_buffer0/Y (BUFx2)    0.7664      +53.3 ps, 12 loads, 13.2 fF
   u_data6.u_macro/addr_in[3]    1.2735      slack -30.3 ps

Spreading the twelve loads over two spare drivers and taking the inverter out with an AND-type spare
is the next step for the script; the spare group beside the arbiter has the cells for it (34 cells,
23 used). The rows for the respin stand in ``signoff/pending``.

Spares left
-----------

``make spare-map SPARE_PART_DB=build/l1d_part_respin/8_final.odb SPARE_TOP_DB=build/l1d_top/6_grt.odb``:

.. code-block:: text

   spare_map: l1d_part: 75 groups, 944 cells, 920 free, 24 used, 0 undecided
   spare_map: l1d_top: 427 groups, 2256 cells, 2256 free, 0 used, 0 undecided   (top of top_route_5, no respin yet)

The 24 used cells are the 23 that the script connected and the group's tie-low cell, which feeds an
AO22's unused inputs.

After the run: a routed trial of the new gating
------------------------------------------------

The drain's driver (``_26588_``, at 96, 38 um) and its twelve loads (x 88 to 92, y 38 to 41 um) stand 25 to
30 um east of the arbiter's spare group (``spare_56``, about 66, 35 um), so the NAND2, inverter and buffer
there sent the signal out and back: +68.2 ps in the base became -30.3 ps. ``flow/respin/part_a.tcl`` now
splits the loads into two halves, each gated by an AO22 wired as an AND from the group nearest it
(``spare_20``), puts the core request's inverter and gate beside their driver and the match's NOR beside
the drivers it reads (``spare_21``), and keeps the counter in ``spare_56``: 22 cells. A routed trial on
the same base (two threads, 996 s, 40 nets routed again, 0 routing and 0 antenna violations), timed with
its own extraction at the slow corner:

.. code-block:: text

                                      base      this run    trial
   partition WNS                      +5.72      -30.33     +5.77
   through the drain (_26588_/Y)     +68.2       -30.3     +35.9
   through the match (_26688_/Y)     +47.9        -        +41.0
   through core_valid (_26304_/Y)   +143         +49.8     +74.9
   hold (FF, func)                    +5.79                 +5.83

The trial's netlist differs from this run's only in the drain (AO22 of the same two signals for the
NAND2, inverter and buffer), by a structural comparison; ``equiv`` was not run on it. On
``l1d_part_route_7`` the script connected 24 spares (21 loads of the drain there) and left three
end-of-line errors against held wires; that respin is not signed off.
