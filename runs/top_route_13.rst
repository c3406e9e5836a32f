top_route_13: the top's ECO rounds again with new clock rules, and respin (a) with a split drain gate
=====================================================================================================

This run continues from the build folder of ``top_route_12``: its partition (SIGNOFF PASS) and the
top's routed database before the ECO stay as they are, and the top's four ECO rounds, its corner
repair, final stage and sign-off run again. Respin (a) is made again on the same partition (run
``l1d_part_respin_8``).

What the top's sign-off of ``top_route_12`` missed
---------------------------------------------------

The paths and clock arrivals were read on that run's final database, with its extraction, in the
flow's timer (``report_checks``, clock arrivals at both corners):

- ``core0_req_valid`` to ``u_part0/core_req_valid`` (-30.5 ps at sign-off, -28.4 ps in the flow) and
  the same input of ``u_part2`` (-19.2) and ``u_part1`` (-3.6). The port's budget counts from the
  top's register mean, 642.6 ps at SS; ``u_part0``'s clock pin came at 381.4 ps and its registers,
  with the view's internal 236.8 ps, at 618.2 ps, 24 ps early. Against the partition's own budget
  (430 ps outside, from its own mean of 237 ps) the top adds the early clock and the 5 % derates on
  its whole clock latency of about 640 ps, against 237 ps inside the partition. The paths that the
  partitions launch kept 16 ps (``u_part1/in_ready`` into the DMA slave's read counters) to 295 ps,
  and their inputs 20.6 to 46.3 ps of hold at FF.
- ``l2_rvalid`` to the enable of ``u_l2_master.u_skid_gate`` (-9.6 ps): an OA211x2 drove 19.8 fF of
  wire to the gate, with an edge of 183 ps at the enable and a setup check of 87.5 ps there.
- Port skew at eight of the L2 master's write address registers (``write_addr[16..28]``, up to
  712.9 ps against the mean of 642.6 ps), on leaf nets of the configuration registers whose buffers
  stood about 30 um away, behind another leaf buffer and a clock repeater of the first round. The
  first round of this run, on the same routed database, moves them there: each misses setup by about
  30 ps at its first leaf, and the rule for such registers takes them to later leaves 25 to 37 um
  away, within the port window as then timed (``top_route_12``'s own log of that round was
  overwritten by this run). No leaf within 20 um had room for them in the later rounds.
  ``write_addr[22]`` also missed setup by 1.7 ps behind four HB4xp67 hold cells.
- The M2 short between ``net20907`` and ``out_data[676]`` was in the last round's own routing report
  (one violation after its eighth pass), and no round followed it.

The ECO's new rules (``flow/common/eco.tcl``, switched on by ``flow/top/eco_rules.tcl``)
----------------------------------------------------------------------------------------

- A partition whose inputs miss setup gets BUFx12 buffers ahead of its clock pin, about 23 ps each at
  SS and 14 ps at FF, as many as bring its inputs to 10 ps of slack, within the setup slack of the
  paths that it launches (plus 20 ps that the round's repair takes back) and the hold slack at its
  inputs. Rounds that move clocks only.
- A clock gate whose enable misses setup behind an edge over 100 ps gets a BUFx4f midway along the
  enable's net.

The partition's ECO rules leave both off, so its rounds are unchanged. Four passes were needed before
the rounds ran through; each stopped on a fault of this run's changes or uncovered by them:

1. Commit ``f8a133d`` also gave late port registers with no leaf to move to a leaf buffer of their
   own on a tree net up to three levels above their leaf, and routed the nets that a round's routing
   left with a violation again in the same session. In round 1 that second routing stopped the router
   on a held net whose guides no longer reached a partition pin (DRT-0218, ``out_data[654]``).
2. With the second routing only in the last round, on new guides (``f9a0715``), round 3 stopped
   without a message. The new leaf buffers had been fed from tree nets 50 to 70 um away, with edges of
   400 to 500 ps, and round 2 had moved their registers away again. The rule was taken out
   (``eafa499``).
3. Round 3 stopped again at the same place. Caught and printed, the error came from
   ``eco_clock_sink_slew``: its first leaf split asked odb for the net ``eco_clock_split_0``, which
   round 1 had made, and got none (each round counts its splits from 0). The split and own-buffer
   names now skip those that exist (``74a9859``); a guard against buffers without load, added first on
   a wrong reading (``e8c8a3f``), stays.
4. The last round's second routing, on new guides, stopped the router again (DRT-0053). It was taken
   out (``47ee797``): the last round now counts the nets it leaves with a violation.

Rounds 1 and 2 ran at ``eafa499``, round 3 at ``74a9859`` and the last round at ``47ee797``. The
changes between those commits touch only what stopped a later round, so the earlier rounds' databases
were kept (``make -o`` on their stamps), and the partition's ECO stamps, which include
``flow/common/eco.tcl``, were held the same way, since the partition's rules leave every new rule off.

Respin (a) (run ``l1d_part_respin_8``)
--------------------------------------

In ``l1d_part_respin_7`` one AO22x1 drove all 13 loads of the forced drain's complement (12.0 fF,
97.8 ps) on the drain's path into ``u_data0``'s address, 1.7 ps short. ``flow/respin/part_a.tcl``
now splits those loads along their wider spread into groups of at most six, each with its own AO22,
as it already did for loads of the true polarity: three AO22x1 for 5, 5 and 3 loads, 9.4, 9.9 and
14.9 um from the complement's driver. 37 spare cells, 62 nets routed again to 0 violations and 0
antenna violations, in 1,720 s at four threads.

``make signoff-respin-part``, after the setup row left ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN l1d_part_respin (not signed off): 29 passed; open: goals
   setup +6.4 ps (out_ready to u_miss.out_data[44], the base's own worst path), hold +5.8 ps
   equiv, frozen (0 cells added, moved, removed or resized), routing, drc, lvs, electrical, clocks pass
   goals: dma_read_wait 3, cluster_gbps 57.61, hit_latency 4 pass; dma_write_wait 5, core_stall_run 5
          and core_stall_per_dma 4 against 3, 1 and 1 (requirement 6a for DMA writes, pending)

The rounds (ps, setup at SS, hold at FF, each from the next round's separate extraction; the last
from the round's own extraction):

.. code-block:: text

   before    setup -69.5, hold -35.3 (top_route_12's routed top)
   round 1   9 clock buffers ahead of the four partitions, 1 enable buffer; 1,125 cells, 1,988 nets;
             setup -60.5 (TNS -696.9), hold -106.4
   round 2   1 more ahead of u_part0; 657 cells, 1,309 nets; setup -62.2 (TNS -1,043.6), hold -36.2
   round 3   66 cells, 156 nets; setup -26.8 (TNS -117.2), hold -55.5 (TNS -3,627.2)
   round 4   358 cells, 714 nets, 4 nets left with a violation; setup -9.4 (TNS -19.1), hold -55.1
             (own extraction)

The final stage gave 38,315 cells, 5,817.2 um2 of cells, utilization 58.75 %. The top's sign-off
(``signoff run signoff/l1d_top.toml -j 8``) was stopped once every check but ``drc`` had reported,
since the result was clear:

.. code-block:: text

   slack      setup -8.2 ps at SS, l2_wready to u_l2_master.u_wdata_gate.u_icg/ENA, 4 endpoints;
              hold -58.9 ps at FF, l2_awready to u_l2_master.write_addr[25], 15 endpoints
   clocks     port skew 128.8 ps at SS (u_l2_master.write_addr[16] at 786.8 ps, mean 658.0 ps), 24 of 1,420 over
   electrical clock-pin slew up to 458 ps at SS (u_victim_buf.g_entry[43].u_gate.u_icg/CLK), 28 pins over 320 ps
   routing    2 shorts (M2, M4) and 2 corner-spacing markers (M2)
   lvs        the command's wells item (1,948 n-wells, the tool row), and the two shorts
   pass       equiv, rtl, bench, coverage, mutants, gatesim, ir, power, macros, placement, grid, sdc and the rest

The partitions' clock delay took the core ports' valid inputs out of the worst paths, but the top as
a whole came out worse than ``top_route_12``'s (setup -30.5 ps, hold met, port skew 70.3 ps, one
short). The two rules were therefore switched off in ``flow/top/eco_rules.tcl`` (commit ``d9029d6``),
and ``top_route_12``'s final top, kept aside, was put back into the build folder as the base for
respin (b), the layer XOR and the hand-off. With the rules off, the flow of this commit repeats
``top_route_12``'s rounds: the other changes act only where a round stopped. The run's final
database and partial sign-off were kept outside the build folder and are not part of any result.
What a later pass needs is a rule for the partitions' clocks whose effect on the other rounds is
judged at global route, not in the ECO: the clock pins' arrival belongs in the tree stage.

Respin (b) on ``top_route_12``'s top (run ``top_respin_3``)
-----------------------------------------------------------

``make respin-b-route`` on the restored top: 0 routing and antenna violations, the corner repair kept
2 patches. ``signoff run signoff/l1d_top_respin.toml`` (without ``--record``):

.. code-block:: text

   SIGNOFF FAIL l1d_top_respin: 24 passed; failed: routing, slack, clocks, electrical, record; open: lvs, levels
   goals   pass: demand_miss_wait 0 (at most 3), cluster_gbps 57.61, hit_latency 4; drc passes
   slack   setup -114.5 ps at SS, u_part2/reserve_flush to u_victim_buf.open_count[5], 12 endpoints (-683.6 ps in all)
   electrical  3 pins over the 320 ps slew limit, up to 347.8 ps at spare_121_inverter0/A
   clocks, routing  the base's port skew (70.4 ps) and M2 short
   record  bench_demand_miss_wait is not yet recorded; levels: the respin partition is OPEN (goals)

The setup miss is on the path that respin (b)'s spare gates make into the victim buffer's open count;
it was not traced in this pass. The layer XOR of the top and the hand-off of both revisions did not
run; the partition's layer XOR (``make xor-part``) passed: 14 layers below M1 compared, 0 differ.
