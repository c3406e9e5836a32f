l1d_part_route_5: port buffers, a grid for the tag macros and balanced clock gates
==================================================================================

This run rebuilt the partition with the RTL of commit ``36aaa03`` (the arbiter change that respin (a)
needs) and the flow of commit ``417ea63``. It answers the partition's misses of ``l1d_part_route_4``
by class: bare ports, port skew and clock slew, the slack left by the ECO, and the IR drop at the tag
macros. Two attempts on the way were stopped at global route; they are recorded here because they
decided the grid and the clock moves. Every stage ran on four threads, detailed routing and the ECO
on eight.

Power grid over the tag macros
------------------------------

Sign-off's current map of ``l1d_part_route_4`` (``build/signoff/l1d_part/ir/VDD.current.csv``) shows
where a tag macro's 5 mA goes, in the 16 x 8 um box around ``u_tag0``:

.. code-block:: text

   M4-M5 vias  16   5.07 mA   at most 0.49 mA each
   M5-M6 vias   3   3.67 mA   at most 2.08 mA each

A tag macro is 14.6 um wide and 6 um tall, so the core's M5 straps (one per net every 5.4 um) cross it
about three times, and one M6 strap of each net passes over it: three via stacks carry most of the
current into the M6 pins. The data macros, 16.7 x 42 um, have eight M6 crossings each and dropped
2.3 to 2.6 mV against the tags' 7.1 to 10.2 mV. Variants of the grid were compared on the power grid
alone with the flow's own drop analysis (``analyze_power_grid`` on the partition's power-grid stage,
every M6 shape a source, 6.58 mW in each data macro and 3.55 mW in each tag macro as sign-off's
workload gives). Without standard cells the figures come out about 38 times sign-off's, so only the
ratios count; the last column scales them to sign-off's 10.17 mV.

.. list-table::
   :header-rows: 1

   * - grid
     - tag macros (mV, model)
     - data macros (mV, model)
     - tag macros, scaled (%)
   * - as in ``l1d_part_route_4``
     - 395.7
     - 56.9
     - 1.45
   * - M6 pitch 2.7 um
     - 293.1
     - 43.1
     - 1.08
   * - tag M5 straps 0.12 um at 1.08 um
     - 175.9
     - 56.9
     - 0.65
   * - tag M5 straps 0.216 um at 1.08 um
     - 112.3
     - 56.9
     - 0.41
   * - tag M5 straps 0.408 um at 1.08 um
     - 99.8
     - 56.9
     - 0.37
   * - M6 pitch 2.7 um and tag M5 straps 0.216 um
     - 72.0
     - 43.1
     - 0.26

The first attempt took the last row. Its global route then routed data-macro write data round the
macros (below), so the M6 pitch went back to 5.4 um and the tag macros keep their own straps of
0.216 um at 1.08 um (40 % of M5 over the tags), which the model puts at about 0.41 % against the
0.5 % share.

Clock tree
----------

The port registers of the core port's entries hang behind clock gates that the tree builder balanced
only coarsely (60 ps late at the slow corner in ``l1d_part_route_4``), and leaf nets behind the store
buffer's slot gates reached 68 ps of clock slew at the typical corner. The tree now takes leaf
clusters of at most 12 registers within 25 um, the spare flops come off before the tree and join
their nearest leaf afterwards, and a clock gate whose registers are more than 15 ps off the
registers' mean moves to a tree net that switches earlier or later by the difference:

.. code-block:: text

   clock: 134 spare flops of clk on their nearest leaf net, the farthest 60.3 um from its driver
   clock: round 0, u_core_port.g_entry\[1\].u_gate.u_icg registers 19.5 ps off the mean, now fed from clk_regs (129.3 ps, 38.1 um)
   clock: round 0, u_store_buf.g_slot\[0\].u_gate.u_icg registers 23.1 ps off the mean, now fed from clk_regs (129.3 ps, 9.9 um)
   clock: clk registers (slow, ps): 10 % 265.2, mean 279.1, 90 % 292.9, latest 311.3 at spare_70_flop0/CLK

The first attempt also moved leaf buffers that were more than 15 ps late. It hung five of them on the
data and tag macros' feed nets (``clock_macro_way1``, ``clock_macro_tag``), whose macros then came
125 ps later at global route (361 ps) than at the tree (236 ps). Macro feed nets are no longer
candidates, and the partition moves no leaf buffers: without the moves its leaves spread 28 ps from
10 to 90 %.

Stopped at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - cells
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - hold cells at global route
   * - M6 at 2.7 um, leaf buffers moved
     - 26,850
     - -460.5
     - -47.0
     - about 1,500
   * - M6 at 2.7 um, no leaf moves, slew repaired after hold repair
     - 26,122
     - -485.5
     - -15.8
     - 29
   * - this run: M6 at 5.4 um, tag straps, larger arbiter group
     - 25,311
     - -3.3
     - -0.9
     - 94

Both stopped attempts failed on data-macro write data. The second one's worst path:

.. code-block:: text

   u_store_buf.slot_valid[0] -> ... -> place2009/Y (BUFx2) -> hold4624/Y (HB4xp67)  55.1 fF  1083.4 ps slew
                                                          -> u_data1.u_macro/wd_in[41]   -485.5 ps

``hold4624``, a delay cell from the tree stage's hold repair, stands at (46.7, 62.9) um, just east
of ``u_data1`` (27.8 to 44.5 um), and its load pin is on the macro's west edge at (27.8, 67.6) um.
The half-perimeter is 24 um; the global route gave the net 55 fF, about ten times as much wire. The
write data of a way's two macros reaches them through the 10 um channel between them, over the macro
on M6, and M6 pins at 2.7 um take 28 % of that layer's tracks against 14 % at 5.4 um. That is the
cause we take from this path; it was not isolated, since the run that followed also changed the
arbiter's spare group (placement changed with it). With the pitch back at 5.4 um, global route ended
at -3.3 ps. The slew at the macro pin breaks no limit, since the kit's macro pins carry none, so only
timing shows it.

This run
--------

Global route had no overflow. Detailed routing ended clean after its seventh pass, in 1 hour 6
minutes on eight threads (5,519 violations after the first pass, 1,006 after the second, 2 in the
sixth). The extracted routed database met setup and hold; the ECO's first round then repaired three
slew misses and 23 hold endpoints under the ECO's 6 ps margin, and routed its 63 nets clean. Its
second round was stopped to leave time for sign-off (``make part-gds PART_ECO_ROUNDS=1``).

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
     - 23,290 (520 port buffers)
     - 51.8 %
     - +14.7 (ideal clocks)
     -
     -
     - placement
   * - clock tree
     - 24,925
     - 53.2 %
     - +15.8
     - +2.9
     -
     - placement
   * - global route
     - 25,311
     - 53.6 %
     - -3.3
     - -0.9
     - 94
     - global route
   * - detailed route, extracted
     - 25,311
     - 53.6 %
     - +4.0
     - +0.2
     -
     - extracted
   * - ECO, first round
     - 25,341
     - 53.6 %
     - +3.7
     - +5.4
     - 27
     - extracted
   * - final
     - 25,341
     - 53.6 %
     - -3.1
     - +5.4
     -
     - extracted

The final stage reads the constraints again after the parasitics, so the port budgets count from
the registers' mean arrival on the extracted tree (273.7 ps against the tree stage's 279.1 ps). The
inputs with 700 ps of external delay then lose about 6 ps, and ``out_ready`` into
``u_miss.out_data[42]`` ends at -3.1 ps (TNS -14.4 ps on five endpoints), which the ECO's second
round would have seen. The final stage also reports the clock wire for the first time: 14,548 um of
routed clock wire against 10,075 um of half-perimeter, and the registers at 255.7 / 273.7 / 288.0 ps
(10 %, mean, 90 %), the latest a spare flop at 377.5 ps (``spare_61_flop0``, 104 ps after the mean,
on a leaf 60 um from its driver).

Sign-off
--------

``signoff run signoff/l1d_part.toml --record`` on the final GDS (eight jobs, about 21 minutes):

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.001871 ns, out_ready to u_miss.out_data[42]$_DFFE_PP_/D; 5 of 9204 endpoints miss
   OPEN  clocks    fail port_skew/func/SS/clk: 0.073392 ns (at most 0.05555), u_core_port.core_rsp_rdata[126]$_DFF_P_/CLK
                        at 0.3472, mean 0.2738; 161 of 1358 port registers over
                   fail slew/func/TT: 226.82 ps (at most 60), u_core_port.g_entry[0].full_q$_DFF_P_/CLK; 48 of 4293 pins over
   OPEN  ir        fail drop/VDD: 0.61157 % (at most 0.5), 4.28 mV at clock_macro_tag_buffer (75.276, 83.43)
                   fail drop/VSS: 0.66043 % (at most 0.5), 4.62 mV at clock_macro_tag_buffer (75.276, 83.7)
   FAIL  electrical  fail pending/*: nothing fails under the pending row l1d_part:electrical: remove the row
   PASS  lock, placement, size, structure, grid, design, parasitics, corners, crossings, lvs, equiv, rtl,
         routing, bench, coverage, macros, power, gatesim, drc, exceptions, constrained, sdc, mutants, goals
   SIGNOFF FAIL l1d_part (not signed off): 24 passed; failed: electrical; open: ir, slack, clocks

``electrical`` now passes on the design (every port buffered, no slew miss); it failed only because
its pending row had nothing left under it, and the row is removed. The tag macros themselves drop
2.7 to 2.9 mV (0.41 %), as the grid model foretold; the worst point moved to the tag macros' clock
buffer in the 10 um channel between the two tag pairs, which the tag grid's 2 um halo does not
cover. The slack miss is the ECO's timing of the port budgets before its parasitics (fixed in commit
``30fe445``). The clocks are worse than in ``l1d_part_route_4`` (60.2 ps and 67.7 ps): the leaf
buffer of the branch behind ``u_core_port.g_entry[0]``'s clock gate stands at (79.9, 98.8) um and
drives ``full_q`` at (81.1, 40.5) um, 58 um away; the late response registers hang on
``clknet_leaf_24_clk_regs`` four buffers below ``clk_regs``, a branch not yet traced.

Second ECO round
----------------

With the ECO reading the constraints after its parasitics (commit ``30fe445``), a second round ran on
the first round's database in a build folder of its own (``make PART_BUILD=build/l1d_part_e2
-o build/l1d_part_e2/7_eco1.odb -o build/l1d_part_e2/7_eco1.spef part-gds``, eight threads). It read
the same -3.09 ps as the final stage, changed 2 cells and 4 nets, and its detailed route ended with no
violation after about 45 minutes. Its final stage was run again at commit ``27e88ca`` and later (the
first one stopped with the session), and the result became the partition's database in
``build/l1d_part``:

.. code-block:: text

   7_eco_before.rpt   setup_wns_slow_ps -3.09    setup_tns_ps -14.42   hold_wns_fast_ps 5.36
   final.rpt          setup_wns_slow_ps  2.50    setup_tns_ps   0.0    hold_wns_slow_ps 15.86   hold_wns_fast_ps 6.11
                      cells 25,342, cell area 3,731.1 um2, utilization 53.57 %
                      clock_wire_um 14,547.5 against clock_hpwl_um 10,075.2

``signoff run signoff/l1d_part.toml -j 4`` on that GDS (36 minutes):

.. code-block:: text

   FAIL  slack       fail pending/*: nothing fails under the pending row l1d_part:slack: remove the row
   OPEN  clocks      port_skew/func/SS/clk 73.4 ps (at most 55.6), u_core_port.core_rsp_rdata[126]; 157 of 1358 over
                     slew/func/TT 226.82 ps (at most 60), u_core_port.g_entry[0].full_q; 48 of 4293 pins over
   OPEN  ir          drop/VDD 0.61157 %, drop/VSS 0.66043 % (at most 0.5) at clock_macro_tag_buffer (75.3, 83.4) um
   PASS  lock, placement, grid, size, structure, design, equiv, lvs, routing, macros, power, crossings,
         electrical, parasitics, rtl, corners, coverage, bench, exceptions, constrained, sdc, gatesim, drc,
         mutants, goals, record
   SIGNOFF FAIL l1d_part (not signed off): 26 passed; failed: slack; open: ir, clocks

Setup and hold now pass at every corner and mode (setup +3.6 ps, hold +6.1 ps as sign-off reads them),
and the slack row is removed from ``signoff/pending``. The clocks and the drop are unchanged, since
the ECO does not touch the tree or the grid; their causes were traced on this database:

.. code-block:: text

   capture clock of u_core_port.g_entry[0].full_q (slow):
     clkbuf_4_13__f_u_core_port.g_entry[0].u_gate.clk_gated/Y   11 loads  39.29 fF   28.2 ps
     u_core_port.g_entry[0].full_q$_DFF_P_/CLK                  slew 229.3 ps, wire 69.1 ps
   capture clock of u_core_port.core_rsp_rdata[126] (slow):
     clkbuf_2_2_0_clk_regs/Y -> clkbuf_4_11_0_clk_regs/Y        85.4 ps (48.3 ps on the sibling branch)
   registers more than 25 um from their leaf buffer: 161, the farthest 70.0 um
     (u_core_port.g_entry[1].full_q on clknet_4_9__leaf_u_core_port.g_entry[1].u_gate.clk_gated)

Behind a clock gate the tree builder lays an H-tree to 16 leaf buffers without clustering the sinks,
so the core port's entry registers and the store buffer's slot registers hang on leaf buffers up to
70 um away; spare flops on their nearest leaf reach 60 um. The run ``l1d_part_route_6`` takes both
causes to the tree stage.
