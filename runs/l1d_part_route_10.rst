l1d_part_route_10: the whole partition from a clean build folder, with the tag macros' new supply vias
=====================================================================================================

This run built the partition from an empty build folder as the first half of ``make signoff``, started at
commit ``398df21`` (the grid fix of commit ``442151d``); the commits made while it ran (``4473984``, the
test case of ``part-pdn-bad``, and ``5050a52``, respin (b)'s script) changed none of its stages' inputs:

.. code-block:: text

   make signoff          (signoff-build: make -k -j2 signoff-part build/l1d_top/8_final.gds)
   signoff run signoff/l1d_part.toml -j 8          (signoff-part, out build/signoff/l1d_part)

Stages
------

The partition's stages ran beside the top's, eight threads each for routing and the ECO:

.. code-block:: text

   stage                 ended      setup slow   hold slow   hold fast
   synthesis, floorplan  17:51:50
   power grid            17:52:17   pdn: 800 vias given an M4 box of 72 nm (1 via types);
                                         0 even-multiple M4 boxes left
   placement             17:54:01
   clock tree            17:58:01     +12.63       +8.77       +4.73
   global route          18:04:37
   detailed route        18:32:22   0 violations (27 minutes)
   ECO round 1           18:50:48     +2.73       -11.11      -22.38   285 cells, 575 nets
   ECO round 2           19:10:45     +2.42       +14.75      +5.06    19 cells, 38 nets
   final, GDS            19:12:24     +2.42       +14.75      +5.06    25,783 cells, 53.82 %
   registers (slow): 10 % 263.2, mean 285.6, 90 % 321.4, latest 346.3
                     at u_core_port.g_entry[0].addr_q[12]

From an empty folder to the partition's GDS took 1 hour 21 minutes. The first ECO round started from
hold -34.1 ps (SS) and -29.6 ps (FF) with 6,088 ps of hold TNS on the routed database: 615 endpoints,
the core port's entry registers at their inputs among them. Its hold repair put in 85 buffers and
ended at +6.0 ps on its estimates; routed, one endpoint was left at -22.4 ps (a scan input), which
the second round repaired. The first round also moved 61 late port registers of the ungated tree to
earlier leaf nets (the move of commit ``d742a97``, first run on the partition here).

Sign-off
--------

**SIGNOFF FAIL l1d_part: 27 passed; failed: clocks, record.**

.. code-block:: text

   clocks    port_skew/func/SS/clk 60.5 ps (at most 55.6), u_core_port.g_entry[0].addr_q[12] at
             346.3 ps, mean 285.7 ps; 14 of 1,358 port registers over (TT 48.5, FF 47.2 ps pass);
             clock slew 53.7 ps at TT (at most 60)
   record    setup_slack_ns 0.003019, recorded as 0.027204 (l1d_part_route_9)
   slack     setup +3.0 ps (u_miss.miss_addr[24] to the port), hold +5.1 ps at FF: pass
   ir        VDD 0.455 %, VSS 0.409 % (at most 0.5), at clock_macro_way3_buffer: pass
   drc       258 rules, 0 violations: pass
   routing, lvs, electrical, equiv, rtl, gatesim, bench, coverage, mutants, power: pass

The grid's one cut row at the tag macros kept the drop within the share: the worst VDD drop is at the
way-3 macros' clock buffer (0.455 %), against 0.464 % on ``l1d_part_route_9`` with two rows.

The fourteen late port registers are the core port's entry registers behind their entries' clock
gates (``u_core_port.g_entry[0..1]``: full, write, scratchpad and address bits), each gate's subtree
three buffer levels deep and ending in a BUFx4 leaf with seven registers (``clock_split_21_buffer``,
``clock_split_19_buffer``). The clock tree's estimate had them at 307.1 ps against a mean of 283.7 ps;
routed, they came 39 ps later. The ECO's late port register move looks only at the ungated tree,
where it found one register over its threshold (``core_rsp_err``, no leaf within 20 um). On the final
database with its extraction, a BUFx12f in place of ``clock_split_21_buffer`` and
``clock_split_19_buffer`` brought their registers 14.3 ps earlier, and ``l1d_part_route_10b`` puts that
rule into the ECO.

The setup slack fell from +27.2 to +3.0 ps, at the miss address output ports. It was +3.3 ps on the
routed database before the ECO: their registers' clocks come about 50 ps after the mean (the ECO's
second round found ``u_miss.miss_addr[26]`` at 336.6 ps with no earlier leaf within 20 um), and an
output's budget counts from the mean. No endpoint misses.
