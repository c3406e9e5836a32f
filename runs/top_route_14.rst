top_route_14: both levels rebuilt from the RTL with the DMA store rules of rows D7 and D8
=======================================================================================

The RTL changed in the DMA's store path (rows D7 and D8 of the design review): a DMA store counts
the drains of its cycle that no DMA request can hold back as free entries, a DMA write with every
strobe set reads nothing, and DMA entries drain ahead of the core's entries of their way. Both levels
were laid out again from an empty build folder (``make signoff-build``, started at commit
``4f77bd5``). The checkout moved during the run; each later commit touched only files that no
running stage read, and stages already done were kept with ``make -o`` on their stamps where a later
commit changed a file that their stamp hashes but not their function.

- ``2502bc6``, read by the top's tree stage: the partitions' registers are aimed 15 ps after the top's
  register mean (``block_clock_lag`` in ``flow/top/settings.tcl``). The top's floorplan, power grid
  and placement, done before, were kept.
- ``b970871``, read by the ECO rounds: a port register of the top moves to a later leaf only within
  15 um.
- ``01cf502`` to ``f11bb8d``: the partition's own ECO rules (``flow/part/eco_rules.tcl``), with which
  its second round ran again from the first round's database, and the respin (a) script.

The partition
-------------

.. code-block:: text

   synthesis       24,067 cells (23,506 on the RTL before)
   clock tree      setup +12.5 ps, hold +4.8 ps (FF), utilization 53.7 %
   global route    overflow 0, setup -13.7 ps (out_ready into u_miss.out_data), hold -8.1 ps (FF)
   detailed route  30 minutes at eight threads, 0 violations
   ECO round 1     before: setup -28.8 ps, hold -22.4 ps (FF, at the data macros' write data);
                   159 hold buffers and 18 port registers moved; stopped once on DRT-1231
                   (u_dma_port.s2_wdata[80] SI) and ran again with that cell's nets
   ECO round 2     before: setup -84.1 ps at u_data1.u_macro/wd_in[1], behind three HB4xp67 hold
                   cells of 77, 81 and 166 ps that round 1 had put on the drain's data path with
                   115 to 162 ps of hold slack to spare
   final           setup -13.2 ps (out_ready to u_miss.out_data[60], through a 78 ps hold cell)

Its sign-off failed ``slack`` (-15.1 ps, 3 endpoints) and ``clocks``: port skew 75.2 ps at three
core-response registers (``core_rsp_rdata[72]``, ``[76]``, ``[80]``), which the round had left where
they were with no leaf with room within 20 um. The partition got ECO rules of its own
(``flow/part/eco_rules.tcl``, read only by the ECO stages): setup repaired to a margin, a hold cell on
a path that misses setup made a buffer where 20 ps of hold slack stays behind it (the top's rule), and
port registers moved within 30 um. The second round ran again from the first round's database:

.. code-block:: text

   round 2, margin 15 ps   42 hold cells made buffers; final setup -3.0 ps
   round 2, margin 25 ps   43 hold cells made buffers, 87 cells, 221 nets; final setup -4.2 ps,
                           hold +5.7 ps (FF), 27,678 cells, 3,927.7 um2, utilization 54.64 %

The two endpoints left are ``u_miss.out_data[52]`` and ``[64]`` from ``out_ready``, each through a
HB4xp67 (76.5 ps) between an OA22 and an OA222. The hold-cell rule follows only the chain of buffers
at an endpoint and stops at the first gate, so it does not reach them, and the repair's larger margin
did not move them either. The margin of 25 ps stays in the rules, since the final database was made
with it.

``signoff run signoff/l1d_part.toml`` on that database:

.. code-block:: text

   SIGNOFF FAIL l1d_part: 27 passed; failed: slack, record
   fail setup/func/SS: -0.005972 ns, out_ready to u_miss.out_data[52]; 2 of 9206 endpoints miss, by 0.01178 ns in all
   port skew 51.9 ps (at most 55.55), clock slew 41.2 ps at TT, IR drop VDD 0.457 % and VSS 0.462 %
   routing, drc (258 rules), lvs, equiv, rtl, gatesim, bench, coverage (lines 98.41 %, branches 96.55 %) pass
   mutants 27 of 30 and 18 of 20 (control) caught
   record: synth_cells 24,067 and cell_area_um2 3,927.7 against the 23,506 and 3,822.6 recorded

Respin (a) on this partition (run ``l1d_part_respin_9``)
--------------------------------------------------------

The first try on the partition before its second round ran again showed the script's counter wrong:
each count bit's next value lacked the bit itself, which the RTL's shift ORs in, so ``equiv`` found no
partner for the three count registers and left 300 registers unproved. With the bit kept
(``f11bb8d``) ``equiv`` passed on the logic alone, and the respin was made on the final partition:
36 spare cells (3 SDFHx1, 10 AO22x1, 9 NOR2xp33, 8 NAND2xp5, 6 INVx1), 64 nets routed again, 0 routing
and 0 antenna violations, 1,771 s at four threads.

.. code-block:: text

   equiv, frozen, routing, lvs pass
   fail setup/func/SS: -0.053906 ns, u_store_buf.g_slot[2].dma_q to spare_56_flop2/D; 42 of 9209 endpoints miss
   fail slew/func/SS: 2 pins over, spare_56_nor10/A 0.3672 ns and /B 0.3481 ns (at most 0.32)

The worst path runs from a slot's DMA flag through the drain's urgency, the respin's forced-drain AO22,
the drain grant and the DMA's grant into the counter's next state: the count reads the DMA's grant,
the deepest signal of the arbiter, and the base's new drain order and DMA room put more logic ahead
of that grant. The next endpoints are the address and enables of ``u_data2`` and ``u_data3`` on the
same path through the forced-drain gate. The slew misses are the wires from the four DMA-entry NOR2
gates beside the store buffer's slots to the pair NOR2 in the arbiter's group. Neither was traced
further in this run.

The top
-------

.. code-block:: text

   clock tree      partitions' registers 26 to 34 ps after the mean (699.3 ps); setup +10.9 ps, hold -20.2 ps (FF)
   global route    overflow 0, setup -49.7 ps (u_victim_buf.head[0] to u_cfg.wb_log[29]), hold -41.9 ps (FF)
   detailed route  about 60 minutes at eight threads
   extraction      the first one stopped without a message while the partition's ECO ran beside it,
                   and the second completed (37,775 nets)
   ECO round 1     before: setup -100.6 ps (TNS -2,760.8) at u_part3/dmareq_strb[10], hold -37.3 ps;
                   173 hold cells made buffers, 1,814 cells, 3,304 nets
   ECO round 2     before: setup -104.7 ps (TNS -1,091.2) at u_part3/dmareq_strb[11], hold -50.6 ps;
                   430 cells, 858 nets
   ECO round 3     before: setup -70.8 ps (TNS -708.3), hold +6.2 ps; 66 cells, 117 nets
   ECO round 4     before: setup -15.3 ps (TNS -66.0), hold +6.2 ps; 15 cells, 35 nets, 2 nets left
                   with a violation after its routing
   corner repair   747 patches kept over six rounds
   final           38,031 cells, 5,786.8 um2, utilization 58.73 %, setup -20.2 ps (5 endpoints,
                   TNS -67.1 ps), hold +6.2 ps (FF)

The worst endpoints at the final stage are ``u_l2_master.in_data_low[42]`` (-20.2 ps), then
``u_part0/core_req_valid`` (-14.7 ps) and ``u_part2/core_req_valid`` (-11.2 ps): the partitions' later
clock took about half of ``top_route_12``'s miss at the core ports' valid inputs. The DMA slave's
strobes into ``u_part3``, at about -100 ps before the first two rounds, were repaired by the third.

``signoff run signoff/l1d_top.toml -j 8`` on the final top (the checkout's pending list was still the
one before this record, so the verdict line is not quoted):

.. code-block:: text

   fail setup/func/SS: -0.024474 ns, l2_rvalid to u_l2_master.in_data_low[42]; 7 of 13796 endpoints miss, by 0.09009 ns in all
   fail port_skew/func/SS/clk: 0.062101 ns (at most 0.05555), u_dma_slave.g_slot[1].slot_data[97] at 0.6481, mean 0.7102; 169 of 1420 port registers over
   fail wells: 1904 n-wells reach no tap (the command's row)
   equiv, rtl, bench, coverage, gatesim, electrical, corners, parasitics, ir, power, macros, grid,
   placement, structure, crossings, sdc, constrained, exceptions and mutants pass; routing passes but
   for a pending row that nothing fails under any more; drc, levels and record had not reported when
   the session's time ran out, and their results are not known

The port-skew miss is the other way round from ``top_route_12``'s: the DMA slave's slot registers
and 168 more come early against a mean that the later partitions and their neighbours pulled to
710.2 ps. It was not traced.

Respin (b) on this top (run ``top_respin_4``)
----------------------------------------------

``make respin-b``: the west partitions' inverter and AO22 now stand by their pins, with the open flag
through a spare buffer of their own (``e1f70f8``). 13 spare gates, 35 nets routed again, 0 antenna
violations, and one violation left by the router:

.. code-block:: text

   violation type: Short
   	srcs: net:_15662_ net:respin_b_flush_open_west
   	bbox = (19.7550, 299.1960) - (19.8230, 299.2140) on Layer M2

The script keeps such a database as ``respin_b_failed.odb`` and writes no respin, so respin (b) has no
sign-off on this RTL.
