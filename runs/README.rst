Runs
====

Each row is a run that reached a stage or decided something, with its record beside this file. Timing
is in ps at the slow corner (SS), with ideal clocks and placement parasitics until the clock tree is
built. Overflow is the global router's total. Figures rest on the kit's typical-only macro views, and
at the top on the partition's abstract, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``l1d_part_synth_1``
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 3,153.4 of cells
   * - ``l1d_part_place_1``
     - partition
     - placement
     - -39.8
     - -186.4
     - not run
     - not run
     - not run
     - 3,489.6 of cells
   * - ``l1d_part_place_ve1``
     - partition
     - placement, ``VICTIM_ENTRIES`` = 1
     - -17.8
     - -85.4
     - not run
     - not run
     - not run
     - 3,248.2 of cells
   * - ``l1d_part_place_2``
     - partition
     - placement, commit ``ccbde00``
     - +55.7
     - 0
     - not run
     - not run
     - not run
     - 3,459.6 of cells
   * - ``top_floorplan_1``
     - top
     - floorplan, stopped at ``u_part1``
     -
     -
     -
     -
     -
     -
   * - ``top_place_1``
     - top
     - placement and one global route
     - 0.9
     - 0
     - not run
     - 0
     - not run
     - 4,625.8 of the top's own cells
   * - ``top_place_2``
     - top
     - placement and one global route
     - 3.5
     - 0
     - not run
     - 0
     - not run
     - 4,694.5 of the top's own cells
   * - ``top_place_3``
     - top
     - placement and one global route, commit ``ccbde00``
     - +1.1
     - 0
     - not run
     - 0
     - not run
     - 4,754.6 of the top's own cells
   * - ``l1d_part_cts_1``
     - partition
     - clock tree and global route, commit ``ca0651e``; detailed route stopped
     - +5.6 (global route)
     - 0
     - +5.0 (fast)
     - 0
     - not run
     - 3,765.6 of cells
   * - ``top_cts_1``
     - top
     - clock tree trials, no repair
     -
     -
     -
     -
     -
     -
   * - ``top_place_4``
     - top
     - placement and one global route, commit ``cacd495``
     - +3.1
     - 0
     - not run
     - 0
     - not run
     - 4,675.1 of the top's own cells
   * - ``l1d_part_route_1``
     - partition
     - global route, commit ``cacd495``; detailed route stopped at its two-hour limit (1,236 violations in the 4th pass)
     - +0.16 (global route)
     - 0
     - +4.9 (fast)
     - 0
     - see stage reached
     - 3,754.8 of cells
   * - ``top_route_1``
     - top
     - clock tree and global route, commit ``cacd495``; global-route repair crashed, chains cut at their port buffers
     - -29.3 (clock tree)
     - -654.9
     - -44.8 (fast)
     - 0
     - not run
     - 5,135.7 of the top's own cells
   * - ``l1d_part_route_2``
     - partition
     - detailed route, flow of commit ``207ec63``; six macro-pin violations from the sixth pass on
     - +8.9 (global route)
     - 0
     - +4.7 (fast)
     - 0
     - 8,797 after the first pass, 6 after the sixth
     - 3,791.6 of cells
   * - ``l1d_part_route_3``
     - partition
     - trial of density 0.5 with padding, stopped after the first pass of detailed routing
     - +11.3 (global route)
     - 0
     - +5.0 (fast)
     - 0
     - 8,098 after the first pass
     - 3,723.9 of cells
   * - ``top_route_2``
     - top
     - clock tree and global route, RTL of commit ``58c03ae``; detailed route stopped by DRT-0255 at the notch pins
     - -257.2 (global route, routed parasitics)
     - -63,915
     - -95.3 (fast)
     - 0
     - stopped in the first pass
     - 5,459.4 of the top's own cells
   * - ``l1d_part_route_4``
     - partition
     - GDS and full sign-off; stacked macros 2.16 um apart, ECO on a separately extracted database, then again with port buffers (first ECO round)
     - -18.7 (final, extracted; +10.6 with the first ECO)
     - -18.7
     - +0.7 (fast)
     - 0
     - 0 after the sixth pass; each ECO's routing 0
     - 3,758.9 of cells
   * - ``top_route_3``
     - top
     - GDS and full sign-off, ECO skipped; tree and routing against the partition's global-routed views
     - -243.4 (final, extracted)
     - -121,192
     - -89.9 (fast)
     - 0
     - 0 after the sixth pass
     - 5,504.0 of the top's own cells
   * - ``l1d_part_route_5``
     - partition
     - stopped at global route: M6 pins at 2.7 um, leaf buffers moved
     - -460.5 (global route)
     - -3,204
     - -47.0 (fast)
     - 0
     - not routed
     - 3,884.3 of cells
   * - ``l1d_part_route_5``
     - partition
     - stopped at global route: M6 pins at 2.7 um, no leaf moves
     - -485.5 (global route)
     - -2,952
     - -15.8 (fast)
     - 0
     - not routed
     - 3,834.8 of cells
   * - ``l1d_part_route_5``
     - partition
     - GDS and full sign-off; ports buffered at placement, tag macro straps, balanced clock gates, one ECO round
     - -3.1 (final, extracted; +3.7 at the ECO)
     - -14.4
     - +5.4 (fast)
     - 0
     - 0 after the seventh pass; the ECO's routing 0
     - 3,731.0 of cells
   * - ``top_route_4``
     - top
     - global route, RTL of commit ``cfff6b4``, balanced tree, fixed partition LEF
     - -123.0 (global route, placement parasitics for repair)
     - -643
     - -15.8 (fast)
     - 0
     - not routed
     - 5,421.1 of the top's own cells
   * - ``top_route_4``
     - top
     - rebuilt with the repartition command stage (RTL of commit ``f8cd4ef``); partitions balanced at the tree; global route stopped by GRT-0116 on a clock net across the notch
     - -20.2 (clock tree)
     - -84
     - -7.8 (fast, clock tree)
     - 176
     - not routed
     - 5,241.5 of the top's own cells at the tree
   * - ``l1d_part_route_5``
     - partition
     - second ECO round (constraints read after the parasitics); its final stage and sign-off
     - +2.5 (final, extracted)
     - 0
     - +6.1 (fast)
     - 0
     - 0
     - 3,731.1 of cells
   * - ``l1d_part_route_6``
     - partition
     - GDS and full sign-off; far registers on their own clock buffers, late leaves moved, tag grid in the tag channel, two ECO rounds
     - +4.7 (final, extracted)
     - 0
     - +5.8 (fast)
     - 0
     - 0 after the seventh pass; the ECO's routing 0
     - 3,721.8 of cells
   * - ``l1d_part_respin_1``
     - partition, respin (a)
     - 23 spare cells and 39 nets on ``l1d_part_route_6``; layer XOR and full sign-off
     - -30.3 (sign-off)
     - -60.2
     - +5.3
     -
     - 0
     - 3,721.8 of cells
   * - ``top_route_5``
     - top
     - tree kept off the notch with trunks along the strips; detailed route; the ECO's route stopped; final stage and a sign-off run without ``drc``
     - -77.9 (final, extracted; -41.5 at global route)
     - -2,683
     - -11.6 (fast)
     - 0
     - 0 after the sixth pass
     - 5,406.1 of the top's own cells
   * - ``l1d_part_route_7``
     - partition
     - rebuilt from RTL (K12) with the tag block as a move area and no tree buffer in the tag channel; ECO rounds with held routing; sign-off recorded
     - +26.5 (final, extracted)
     - 0
     - +6.0 (fast)
     - 0
     - 0 in detailed routing; sign-off finds 43 corner-spacing errors from the held ECO routing
     - 3,739.0 of cells
   * - ``top_route_6``
     - top
     - from the tree with partition views that carry their wires and hold repair keeping 80 ps of setup slack; detailed route; the ECO stopped in its route
     - -73.9 (routed, extracted)
     - -1,206
     - -35.9 (fast)
     - 0
     - 0 after the seventh pass
     - 5,385.2 of the top's own cells (global route)
   * - ``l1d_part_route_7b``
     - partition
     - ``l1d_part_route_7``'s ECO rounds again with the neighbours of changed nets routed (0.5 um rule); final stage; sign-off's routing and drc checks
     - +16.3 (final, extracted)
     - 0
     - +4.0 (fast)
     - 0
     - 0 in detailed routing; sign-off finds 628 corner-spacing errors and 2 open nets
     - 
   * - ``l1d_part_route_8``
     - partition
     - ``l1d_part_route_7``'s routed database through the ECO with slew buffers on routed wires and clock buffers on long branches, held routing; final stage; sign-off
     - +27.5 (final, extracted)
     - 0
     - +6.05 (fast)
     - 0
     - 0 in detailed routing; sign-off finds 42 corner-spacing and 3 end-of-line errors from the held ECO routing
     - 3,739.2 of cells
   * - ``l1d_part_route_9``
     - partition
     - ``l1d_part_route_8``'s ECO with the whole block routed again; final stage; sign-off recorded: SIGNOFF PASS
     - +27.2 (sign-off)
     - 0
     - +5.4 (fast, sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 3,741.3 of cells
   * - ``top_route_7``
     - top
     - rebuilt with K13 and the denser grid above M6; tree, global route, detailed route, one held ECO round, final stage; sign-off without drc and the bench checks
     - -23.7 (final, extracted)
     - -1,155
     - -4.15 (fast)
     - 0
     - 0 after the first routing; 33 after the held ECO routing (14 shorts in lvs)
     - 34,660 cells at the final stage
   * - ``l1d_part_respin_2``
     - partition respin (a)
     - respin (a) on ``l1d_part_route_9`` with the whole block routed again; sign-off recorded
     - -90.4 (sign-off)
     - -1,139
     - pass
     - 0
     - 0 (sign-off routing and drc pass)
     - 24 spare cells used
   * - ``l1d_part_respin_3``
     - partition respin (a)
     - respin (a) on ``l1d_part_route_9``, the drain's complement on an AO22 beside its loads; sign-off recorded: SIGNOFF PASS
     - +18.8 (sign-off)
     - 0
     - +6.0 (fast, sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 25 spare cells used
   * - ``top_route_8``
     - top
     - ``top_route_7``'s first ECO round through a second (held; the whole die's routing stopped on DRT-1231) and a third round (held, nets over new cells routed again); final stage; sign-off without drc and the bench checks
     - -6.2 (final, extracted)
     - -13.2
     - +5.78 (fast)
     - 0
     - 156 after the second round's held routing; 0 after the third
     - 36,389 cells at the final stage
   * - ``l1d_part_route_10``
     - partition
     - the whole partition from an empty build folder in ``make signoff``, with the tag macros' one-row supply vias; sign-off: clocks (port skew 60.5 ps) and record fail
     - +3.0 (sign-off)
     - 0
     - +5.1 (fast, sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 3,776.5 of cells
   * - ``top_route_9``
     - top
     - the whole top from an empty build folder in ``make signoff`` (3 h 4 min with the partition and the project's checks); two ECO rounds and the corner repair; sign-off: drc passes
     - -27.0 (sign-off)
     - -56.8
     - +9.9 (slow, sign-off)
     - 0
     - 3 end-of-line errors on M2 (sign-off routing)
     - 37,738 cells at the final stage
   * - ``l1d_part_route_10b``
     - partition
     - both ECO rounds again on ``l1d_part_route_10``'s routing, gated port registers' leaves sized up and at most three moved registers a leaf; final stage; sign-off recorded: SIGNOFF PASS
     - +9.8 (sign-off)
     - 0
     - +3.6 (fast, sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 3,778.3 of cells
   * - ``top_route_9b``
     - top
     - three ECO rounds on ``top_route_9``'s routing (early port registers delayed), the corner repair and the final stage against ``l1d_part_route_10b``'s views; sign-off without the bench checks
     - -19.8 (sign-off)
     - -133.7
     - -4.5 (fast, sign-off)
     - 0
     - 0 (sign-off routing)
     - 37,822 cells at the final stage
   * - ``l1d_part_respin_4`` to ``_6``
     - partition, respin (a)
     - respin (a) on ``l1d_part_route_10b``: the script of ``_respin_3`` (setup -30.2 ps on the core's issue path), then the core's way read from one polarity, then from its buffered copies with the blocked inverter beside its NOR; sign-off recorded: SIGNOFF PASS
     - +2.8 (sign-off)
     - 0
     - +3.6 (fast, sign-off)
     - 0
     - 0 (sign-off routing and drc pass); layer xor 0 differences
     - 3,778.3 of cells
   * - ``top_route_10``
     - top
     - three passes of the ECO rounds with the top's own rules on ``top_route_9``'s routing, the last with four rounds, the corner repair and the final stage against ``l1d_part_route_10b``'s views; sign-off: ``slack``, ``electrical``, ``routing`` and ``drc`` pass, port skew 56.3 ps
     - +6.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 37,816 cells at the final stage
   * - ``top_route_11``
     - both levels
     - ``make signoff`` from an empty build folder: the partition equal to ``l1d_part_route_10b`` byte for byte (SIGNOFF PASS), the top's four ECO rounds with early port registers delayed before the last round; the top's sign-off passes every check but the command's ``lvs`` wells item; respin (a) on its partition (SIGNOFF PASS, equal to ``l1d_part_respin_6``)
     - +6.4 (top, sign-off)
     - 0
     - +9.9 (top, sign-off)
     - 0
     - 0 (sign-off routing and drc pass at both levels)
     - 37,879 cells at the top's final stage
   * - ``top_respin_2``
     - top, respin (b)
     - respin (b) on ``top_route_11`` (12 spare gates, 32 nets routed again, corner repair); sign-off recorded: 28 checks pass, ``goals`` fails (no ``bench_demand_entry_wait`` figure from the bench), ``lvs`` open on the command's row
     - +6.3 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 37,879 cells
   * - ``top_route_12``
     - both levels
     - ``make signoff`` from an empty build folder on the mended RTL (restarted once after the partition's first ECO round stopped on DRT-1231); the partition's sign-off passes with its record renewed; the top's four ECO rounds leave setup missed at ``u_part0/core_req_valid``
     - partition +6.4 (sign-off); top -28.4 (flow, last ECO round)
     - top -56.0
     - partition +5.0 (sign-off); top +10.1 (flow)
     - 0
     - 0 (partition sign-off routing and drc pass)
     - partition 26,406 cells at the final stage
   * - ``l1d_part_respin_7``
     - partition, respin (a)
     - respin (a) with the drain rule for the DMA's entries on ``top_route_12``'s partition (35 spare cells, 60 nets routed again); sign-off recorded: ``equiv``, ``frozen``, ``routing`` and ``drc`` pass, setup -1.7 ps into ``u_data0``'s address, ``goals`` open for DMA writes; a second mapping (terms nearest the valid flags) gave -7.5 ps and was dropped
     - -1.7 (sign-off)
     - -3.1
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 3,822.6 of cells with the spares

   * - ``l1d_part_respin_8``
     - partition, respin (a)
     - respin (a) on ``top_route_12``'s partition with the drain's complement split over three AO22 (37 spare cells, 62 nets routed again); sign-off: 29 checks pass, ``goals`` open for DMA writes
     - +6.4 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off routing and drc pass)
     - 3,822.6 of cells with the spares
   * - ``top_route_13``
     - top
     - the top's four ECO rounds again on ``top_route_12``'s routed top, with the partitions' clock pins delayed and a clock gate's enable buffered; sign-off (stopped before ``drc``) worse than ``top_route_12``'s in hold, port skew, clock slew and shorts, so the rules are off and ``top_route_12``'s top stands
     - -8.2 (sign-off)
     - -16.6 (sign-off)
     - -58.9 (sign-off, FF)
     - 0
     - 2 shorts, 2 corner-spacing markers (sign-off)
     - 38,315 cells at the final stage
   * - ``top_respin_3``
     - top, respin (b)
     - respin (b) on ``top_route_12``'s top (``make respin-b-route``, 0 routing violations, corner repair with 2 patches); sign-off FAIL: ``goals`` and ``drc`` pass, setup -114.5 ps into ``u_victim_buf.open_count[5]`` from ``u_part2/reserve_flush`` (12 endpoints, not traced), 3 slew misses at a spare inverter, the base's port skew and short
     - -114.5 (sign-off)
     - -683.6 (sign-off)
     - not read
     - 0
     - 1 short (the base's)
     - 37,952 cells of the base and the spares
   * - ``top_route_14``
     - partition
     - RTL of rows D7 and D8 from an empty build folder, with the partition's own ECO rules in the second round (margin 25 ps); sign-off FAIL: ``slack`` (2 endpoints from ``out_ready``) and ``record``, port skew 51.9 ps, 27 checks pass
     - -6.0 (sign-off)
     - -11.8 (sign-off)
     - +5.7 (flow, FF)
     - 0
     - 0 (sign-off)
     - 27,678 cells, 3,927.7 um2 at the final stage
   * - ``l1d_part_respin_9``
     - partition, respin (a)
     - respin (a) of rows D8 on ``top_route_14``'s partition, 36 spare cells, 0 routing violations; ``equiv``, ``frozen`` and ``routing`` pass, setup and 2 slew misses on the respin's own gates
     - -53.9 (sign-off)
     - not read
     - not read
     - 0
     - 0 (routing check)
     - 36 spare cells
   * - ``top_route_14``
     - top
     - tree with the partitions aimed 15 ps after the mean, four ECO rounds, final; sign-off fails ``slack`` and port skew (62.1 ps, early registers)
     - -24.5 (sign-off)
     - -90.1 (sign-off)
     - +6.2 (flow, FF)
     - 0
     - 747 corner patches kept by the corner repair
     - 38,031 cells at the final stage
   * - ``top_respin_4``
     - top, respin (b)
     - respin (b) on ``top_route_14``'s top with the west gates by the partitions' pins: one M2 short left by the routing of the changed nets, database kept aside, no sign-off
     -
     -
     -
     - 0
     - 1 short
     - 13 spare gates
   * - ``top_route_15``
     - partition
     - RTL of row D9 from an empty build folder with a spare group by the store buffer, three ECO rounds (the last run again with clock edges mended); sign-off OPEN: ``slack`` (10 endpoints from ``out_ready``) and ``record``, port skew 54.7 ps, 27 checks pass
     - -6.5 (sign-off)
     - -47.9 (sign-off)
     - +5.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,449 cells, 4,166.2 um2 at the final stage
   * - ``l1d_part_respin_10``
     - partition, respin (a)
     - respin (a) of row D10 on ``top_route_15``'s partition, 56 spare cells, 0 routing violations; ``equiv``, ``frozen``, ``routing``, ``drc`` and ``bench`` pass, setup misses on the respin's own gates, two goals miss
     - -418.5 (sign-off)
     - -43,320 (sign-off)
     - not read
     - 0
     - 0 (sign-off)
     - 56 spare cells
   * - ``top_route_15``
     - top
     - tree with the partitions aimed 40 ps after the mean, one ECO round, corner repair, final; sign-off fails ``slack``, ``clocks`` (port skew 90.4 ps), ``electrical`` (16 slew misses) and ``routing`` (2 shorts, 7 spacing misses)
     - -35.5 (sign-off)
     - -1,144 (sign-off)
     - -67.2 (sign-off, FF)
     - 0
     - 9 (sign-off ``routing``: 2 shorts)
     - 38,398 cells at the final stage
   * - ``top_respin_5``
     - top, respin (b)
     - respin (b) on ``top_route_15``'s top, 0 routing violations, 8 corner patches; partial sign-off: ``equiv``, ``frozen`` and ``bench`` pass, ``slack`` fails
     - -101.2 (sign-off)
     - -1,886 (sign-off)
     - -67.3 (sign-off, FF)
     - 0
     - 0 (routing step)
     - 13 spare gates
   * - ``top_route_16``
     - partition
     - ``make signoff`` at ``617ec78`` from an empty build folder, three ECO rounds; sign-off OPEN: ``slack`` (10 endpoints from ``out_ready``) and ``record``, port skew 53.6 ps, 27 checks pass
     - -10.1 (sign-off)
     - -84.1 (sign-off)
     - +5.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,393 cells, 4,161.2 um2 at the final stage
   * - ``l1d_part_respin_11``
     - partition, respin (a)
     - respin (a) of row D10 on ``top_route_16``'s partition, 56 spare cells, 0 routing violations; sign-off OPEN: ``slack``, ``goals`` and ``record``, 27 checks pass
     - -420.7 (sign-off)
     - -43,140 (sign-off)
     - +5.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 56 spare cells
   * - ``top_route_16``
     - top
     - ``make signoff`` at ``617ec78`` from an empty build folder, four ECO rounds, corner repair, final; sign-off fails ``slack`` (hold, 1 endpoint), ``clocks`` (port skew 69.4 ps), ``routing`` (2 shorts); setup passes; ``make signoff-checks`` misses ``flat-timing`` and ``check-targets``
     - +6.5 (sign-off)
     - 0 (sign-off)
     - -3.2 (sign-off, FF)
     - 0
     - 2 (sign-off ``routing``: 2 shorts)
     - 38,736 cells, 5,844.2 um2 at the final stage
   * - ``top_respin_6``
     - top, respin (b)
     - respin (b) on ``top_route_16``'s top, 13 spare gates, 0 routing violations of its own; sign-off fails ``slack``, ``clocks``, ``routing`` and ``record``, the last three and the hold miss from the base
     - -97.5 (sign-off)
     - -292.6 (sign-off)
     - -4.2 (sign-off, FF)
     - 0
     - 2 (sign-off ``routing``: the base's 2 shorts)
     - 13 spare gates
   * - ``top_route_17``
     - partition
     - the three ECO rounds again with the flow of ``e7530b8`` (port registers found by their pins, setup moves to later leaves) on ``top_route_16``'s routed partition; sign-off FAIL: ``clocks`` (port skew 59.6 ps, no pending row then), ``slack`` (4 endpoints from ``out_ready``) and ``record`` open, 26 checks pass
     - -8.8 (sign-off)
     - -30.2 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,409 cells, 4,162.7 um2 at the final stage
   * - ``top_route_17b``
     - partition
     - ``top_route_17``'s first round, then the later rounds with a port reach of 25 um (commit ``462d783``, not kept); sign-off: setup and hold pass, ``clocks`` fails (port skew 60.3 ps); not taken as the base
     - +9.3 (sign-off)
     - 0 (sign-off)
     - +6.0 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,430 cells, 4,164.1 um2 at the final stage
   * - ``l1d_part_respin_12``
     - partition, respin (a)
     - respin (a) of row D11 (``ada26f9``) on ``top_route_16``'s partition, 74 spare cells, 0 routing violations; sign-off OPEN: ``slack``, ``goals`` (stall run 2) and ``record``, ``equiv`` and 26 more checks pass
     - -423.0 (sign-off)
     - -62,760 (sign-off)
     - +5.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 74 spare cells
   * - ``l1d_part_respin_13``
     - partition, respin (a)
     - respin (a) of row D11 (``a59e33e``) on ``top_route_17``'s partition, 74 spare cells, 0 routing violations; sign-off: ``clocks`` (the base's port skew), ``slack``, ``goals`` and ``record``
     - -464.0 (sign-off)
     - -72,970 (sign-off)
     - +5.6 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 74 spare cells
   * - ``top_route_17``
     - top
     - the four ECO rounds, the routing clean-up, corner repair and final stage again with the flow of ``e7530b8`` on ``top_route_16``'s routed top and ``top_route_17``'s partition; sign-off fails ``slack`` (hold, 3 scan inputs), ``clocks`` (port skew 56.9 ps), ``routing`` and ``drc`` (1 corner spacing), ``lvs`` (wells row) and ``levels``; setup passes, 0 shorts; ``make signoff-checks`` misses ``flat-timing`` and ``check-targets``
     - +1.8 (sign-off)
     - 0 (sign-off)
     - -12.1 (sign-off, FF)
     - 0
     - 1 (sign-off ``routing``: 1 corner spacing)
     - 38,747 cells, 5,850.1 um2 at the final stage
   * - ``top_respin_7``
     - top, respin (b)
     - trial of respin (b)'s script on ``top_route_16``'s top, routed and extracted by the flow and timed there, no sign-off: the west gates by the request's loads
     - +14.8 at the open count (flow)
     -
     -
     - 0
     - 0 (routing step)
     - 13 spare gates
   * - ``top_respin_8``
     - top, respin (b)
     - respin (b) (``a59e33e``) on ``top_route_17``'s top, 13 spare gates, 0 routing violations of its own; setup passes; sign-off fails ``drc`` and ``levels``, ``slack``, ``clocks``, ``routing``, ``lvs`` and ``record`` open, the misses the base's
     - +3.1 (sign-off)
     - 0 (sign-off)
     - -11.7 (sign-off, FF)
     - 0
     - 1 (sign-off ``routing``: the base's corner spacing)
     - 13 spare gates
   * - ``top_route_18a``
     - partition
     - the partition's rounds again at ``fe03c6a`` on ``top_route_17``'s routed partition, late gated port registers allowed onto any net of their gate's subtree: 439 port registers more than 47 ps from the mean after the first round; the last round stopped in global routing (GRT-0232); not kept
     - -25.0 (flow, before the last round)
     -
     - -9.3 (flow, FF, before the last round)
     - GRT-0232 in the last round
     - not run
     - not written
   * - ``top_route_18``
     - partition
     - the later ECO rounds again with the flow of ``ef16a0c`` on ``top_route_17b``'s first round (moves of late gated port registers to leaves of their gate, hold mending at the inputs of registers whose clock the last round changed); SIGNOFF PASS (28 checks pass), record renewed
     - +4.4 (sign-off)
     - 0 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,434 cells, 4,164.0 um2 at the final stage
   * - ``l1d_part_respin_14``
     - partition, respin (a)
     - respin (a) of row D11 on ``top_route_18``'s partition, 74 spare cells, 0 routing violations; sign-off OPEN: ``slack``, ``goals`` (stall run 2) and ``record``, ``equiv``, ``clocks`` and 25 more checks pass
     - -467.1 (sign-off)
     - -73,010 (sign-off)
     - +5.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 74 spare cells
   * - ``top_route_18``
     - top
     - the four ECO rounds, the routing clean-up, corner repair and final stage again with the flow of ``ef16a0c`` on ``top_route_17``'s routed top and ``top_route_18``'s partition; SIGNOFF OPEN (29 checks pass, ``lvs`` open on the command's wells row); ``make signoff-checks`` misses ``flat-timing`` and ``check-targets``
     - +6.0 (sign-off)
     - 0 (sign-off)
     - +2.9 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 38,809 cells, 5,855.4 um2 at the final stage
   * - ``top_respin_9``
     - top, respin (b)
     - respin (b) on ``top_route_18``'s top, 13 spare gates, 0 routing violations, no corner-spacing marker after its corner repair; SIGNOFF OPEN (28 checks pass; ``lvs`` on the command's row, ``levels`` on the respin partition's OPEN, ``record`` on one bench figure)
     - +3.3 (sign-off)
     - 0 (sign-off)
     - +3.1 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 13 spare gates
   * - ``top_route_19``
     - partition
     - ``make signoff`` from an empty build folder at ``52e77ec`` (via resistance in every extraction, the top on the partitions' tap master, a 150 x 128 um outline); partition to GDS in 1 hour 42 minutes; SIGNOFF FAIL on port skew (57.45 ps, 17 of 1,359 port registers on leaves that the tree's balancing had hung on another leaf) and ``record``; stopped in the top's first ECO round
     - +20.2 (flow, final)
     -
     - +6.0 (flow, FF)
     - 0
     - 0 (sign-off)
     - 27,609 cells, 3,936.8 um2 at the final stage, utilization 53.76 %
   * - ``l1d_part_respin_15``
     - partition, respin (a)
     - respin (a) of row D11 on ``top_route_19``'s partition, 74 spare cells, 0 routing violations; ``signoff run --only slack``
     - -540.9 (sign-off)
     -
     -
     - 0
     - not run
     - 74 spare cells
   * - ``top_route_19b``
     - partition
     - ``top_route_19``'s first ECO round, the later rounds with the leaf sizing of ``56335b1``; SIGNOFF PASS (28 checks pass), record renewed; its last round put 1,941 delay cells through the guard fault that ``4b6770b`` mends
     - +24.1 (sign-off)
     - 0 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 29,523 cells, 4,047.9 um2 at the final stage, utilization 54.36 %
   * - ``l1d_part_respin_16``
     - partition, respin (a)
     - respin (a) of row D11 on ``top_route_19b``'s partition, 74 spare cells, 151 nets routed again, 0 routing violations; SIGNOFF FAIL: ``electrical`` (7 pins over the slew limit, 357.4 ps at ``spare_20_nor0/B``), ``slack``, ``goals`` (stall run 2) and ``record`` open, 26 checks pass
     - -544.0 (sign-off)
     - -100,500 (sign-off)
     - +5.2 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 74 spare cells
   * - ``top_route_19b``
     - top
     - ``top_route_19``'s routed top, the four ECO rounds at ``56335b1`` and the last again at ``4b6770b`` (the guard fault had put 2,696 delay cells), routing clean-up, corner repair and final stage; SIGNOFF FAIL (28 checks pass; ``slack`` -15.4 ps, ``clocks`` port skew 81.0 ps; ``lvs`` passes); ``make signoff-checks``: ``flat-timing`` misses (setup -26.9 ps, hold -14.8 ps at FF), ``check-targets``, ``scan-sim``, ``reset-sim`` and ``check-ir-total`` pass
     - -15.4 (sign-off)
     - -30.5 (sign-off)
     - +8.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 38,858 cells, 5,851.6 um2 at the final stage
   * - ``top_route_19c``
     - top
     - the top's rounds from the second again with the leaf sizing of ``38017ab``; the late status registers still took own clock buffers and came later (701 to 708 ps, mean 639.4 ps); stopped in the third round, rule taken out
     - -19.9 (flow, before the third round)
     -
     - -10.1 (flow, FF)
     - not run
     - not run
     - not written
   * - ``top_route_19d``
     - top
     - the top's rounds from the second again with moves onto the net ahead of a leaf (``f16c278``); the clock-edge rule moved the registers back; the last round stopped in global routing with congestion (GRT-0116); rule taken out
     - -0.7 (flow, before the last round)
     -
     - -22.2 (flow, FF, before the last round)
     - GRT-0116 in the last round
     - not run
     - not written
   * - ``top_respin_10``
     - top, respin (b)
     - respin (b) on ``top_route_19b``'s top, 13 spare gates, 35 nets routed again, 0 routing violations; SIGNOFF FAIL (27 checks pass; ``slack`` and ``clocks`` as the base's, ``levels`` on the respin partition's FAIL; ``record`` open)
     - -15.6 (sign-off)
     - -31.3 (sign-off)
     - +9.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 13 spare gates
