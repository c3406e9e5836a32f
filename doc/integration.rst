Integration
===========

CASEMENT-L1D is the L1 data memory of one DSP cluster, and the die carries four of these blocks, one per cluster. The chip sees the top ``l1d_top``, a 312 x 456 um outline with a 230 x 100 um notch at the middle of its east edge for the cluster DMA engine. It holds four copies of the hardened partition ``l1d_part`` (150 x 126 um), one for each core, in mirrored pairs north and south of a west-east spine. We hand over the partition's views beside the top's, because the top's layout contains the partition's cell, and the top was built and timed against the partition's abstract and timing views.

Nothing is signed off yet, at either level, in the base or in the respin. Each figure below names the run that made it. Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated, and the timing figures rest on the kit's typical-only SRAM views, so they are estimates. The partition's current database is the final database of run ``l1d_part_route_5`` after its second ECO round (RTL of commit ``36aaa03``, flow of commit ``417ea63``, ECO of commit ``30fe445``). The top's newest database is the global route of run ``top_route_5`` (RTL of commit ``f8cd4ef``). The top's newest final database is still that of run ``top_route_3``, built before either.

The structure, floorplan and budgets are derived in the plan, and the behaviour at every port is specified in the interface note. This note refers to them for the detail.

Deliverables
------------

``make handoff`` writes both revisions under ``build/handoff/``, the base in ``base/`` and the respin in ``respin/``, each with the folders ``l1d_part/``, ``l1d_top/`` and ``constraints/``. A ``MANIFEST`` beside them holds the SHA-256 of every file, and a ``README.txt`` names the builds that each revision came from.

The base is taken from both levels' final stage and from the partition's final views, and make rebuilds these if they are out of date. The respin is taken from the final databases of the respin builds (``build/l1d_part_respin`` and ``build/l1d_top_respin``) as they stand, because they come from the respin scripts and not from the flow's own targets. The partition's respin views are written from its final database into ``build/l1d_part_respin/abstract``, the same way as the base's final views. The rule stops on any missing file and names it. It also stops if the respin's LEF differs from the base's, or if a revision's views were not written from that revision's partition database.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - ``l1d_part/``
     - ``l1d_top/``
   * - layout
     - ``l1d_part.gds``
     - ``l1d_top.gds``, with the partition's cell taken from the same revision's partition GDS
   * - netlist
     - ``l1d_part.v``
     - ``l1d_top.v``
   * - placement and routing
     - ``l1d_part.def``
     - ``l1d_top.def``
   * - parasitics
     - ``l1d_part_SS.spef``, ``l1d_part_TT.spef``, ``l1d_part_FF.spef``
     - ``l1d_top_SS.spef``, ``l1d_top_TT.spef``, ``l1d_top_FF.spef``
   * - abstract
     - ``l1d_part.lef``
     - none
   * - timing views
     - ``l1d_part_slow.lib``, ``l1d_part_typical.lib``, ``l1d_part_fast.lib``
     - none
   * - spares
     - ``spare_map.csv``
     - ``spare_map.csv``

Each spare map is written by ``make spare-map`` beside the level's final database and is copied from there. It has one line for each spare cell, with its group and the group's place, the cell's instance, master and place, and whether it is used or free. A used cell also lists its connections. The respin's maps therefore show the spares that are left after the respin (see `Spares`_).

The constraints of both levels go to each revision's ``constraints/`` in one folder, with ``common/``, because each mode's file reads the others by their path from the project's root. Both revisions have the same files, since the respin changes only metal. The partition's mode ``func`` is ``l1d_part.drive.sdc`` with ``l1d_part.func.sdc``, and ``scan_shift`` is ``l1d_part.drive.sdc`` with ``l1d_part.scan_shift.sdc``. The top's modes are ``l1d_top.func.sdc`` and ``l1d_top.scan_shift.sdc``, and both read ``l1d_top.ports.sdc``.

Note these limits of the views:

- The kit has no layout for its SRAM and register-file macros, so the cells ``fakeram_256x64``, ``fakeram7_64x28`` and ``fakeregfile_128x64`` are empty in every GDS file.
- The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction of its final database, copied under each corner's name.
- The netlists leave out the fill cells.
- The constraints read the sign-off command's ``sdc.tcl`` for ``at_mean_arrival`` (see `Ports and budgets`_), which is installed with that command and is not part of the hand-off.
- ``make handoff`` writes no abstract and no timing view of the top itself.
- The top's respin was built against the base partition's final views. Their LEF is the respin's file, but their timing views come from the base's database.
- Each respin target (``make respin-a``, ``make respin-b``) extracts its final database into ``8_final.spef`` in a session of its own, as the flow's final stage does.

Ports and budgets
-----------------

Every top port but the clock pins meets a buffer before any logic. The budgets of the four interfaces are the specification's, and those of the resets and scan ports are our own (half a period for a reset, a tenth of a cycle for a scan port in ``func``). Inputs and outputs have the same budget. Each budget is the delay outside the block, counted from the mean clock arrival at the block's own registers and not from the clock pin, since the constraints take their reference from the register nearest that mean (``at_mean_arrival``). Every minimum delay is 0. Every input is driven by a BUFx2 and every output is loaded with 5 fF in the constraints and in the sign-off configuration, so the chip's drivers must be at least as strong and its loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 22 9 33 12 24

   * - ports
     - pins
     - edge and layer
     - clock
     - input and output delay, ``func``
   * - ``core0_`` to ``core3_``
     - 4 x 311
     - north (0, 1) and south (2, 3), M5, at x = 56.0 to 85.8 um and 226.1 to 255.9 um
     - ``clk``
     - 390 ps
   * - ``dma_``
     - 362
     - west edge of the notch (x = 82 um), M4 and M6
     - ``clk``
     - 445 ps
   * - ``l2_``
     - 634
     - west, within the spine, M4 and M6
     - ``clk``
     - 555 ps
   * - ``cfg_``
     - 107
     - west, M4 and M6
     - ``clk_cfg``
     - 1,110 ps
   * - ``rst_n``
     - 1
     - west, M4
     - ``clk``
     - 555 ps (input)
   * - ``rst_cfg_n``
     - 1
     - west, M6
     - ``clk_cfg``
     - 1,111 ps (input)
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - 22
     - west, M4 and M6
     - ``clk``
     - 111 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - 2
     - west, M4 and M6
     - ``clk_cfg``
     - 222 ps
   * - ``scan_en``
     - 1
     - west, M4
     -
     - held at 0
   * - ``clk``, ``clk_cfg``
     - 2
     - west, M4 and M6
     -
     - see `Clocks`_

That is 2,376 signal pins. The places are those of the top's database of run ``top_route_5``, and the pin groups are derived in the plan, section "Top pins". In ``scan_shift`` every port has 5 ns of the 10 ns shift period outside. The core ports have no register at the top, so the path from a core pin runs through the top's port buffer and about 15 um of wire straight into the partition. The ports' signals and protocols are in the interface note, sections "Load-store ports", "L2 master", "DMA slave" and "AXI4-Lite configuration".

The partition's budgets are its own (plan, section "Port budgets"). They are not locked, and they stand in the partition's constraints and in its sign-off configuration (``signoff/l1d_part.toml``, ``[[timing.port]]``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - partition ports
     - pins
     - outside, ``func``
     - driver and load
   * - ``core_`` load-store port
     - 311
     - 430 ps
     - BUFx2, 5 fF
   * - link, ``rst_n``, ``scan_in`` and ``scan_out``
     - 671
     - 700 ps
     - BUFx2, 5 fF, and 20 fF on the link outputs in the constraints, for the top's wire to its first repeater
   * - every port, ``scan_shift``
     -
     - 5 ns
     - BUFx2, 5 fF

The 430 ps are the top's 390 ps and 40 ps for the top's port buffer and wire. The 700 ps give the top room for an east link's 240 um of repeated wire along a strip without a link stage. With ``clk`` and ``scan_en`` these are the partition's 984 signal pins. The partition's constraints put the BUFx2 on its clock pin as well, and hold ``scan_en`` at 0 in ``func``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - clock
     - pin
     - period
     - use
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - the partitions and every unit of the top but the AXI4-Lite slave
   * - ``clk_cfg``
     - ``clk_cfg``
     - 2.222 ns
     - the AXI4-Lite slave, top only
   * - ``scan_clk``
     - ``clk``
     - 10 ns
     - scan shift
   * - ``scan_clk_cfg``
     - ``clk_cfg``
     - 10 ns
     - scan shift

``clk_cfg`` is divided from ``clk`` in the SoC's clock controller. Each rising edge of ``clk_cfg`` coincides with every second rising edge of ``clk``, and no asynchronous crossing exists (plan, section "Clocks and modes"). The constraints declare both clocks at their pins with rising edges at time 0, and time the crossings as single-cycle paths of 1.111 ns. The chip must therefore bring the two clocks to the block's pins in phase. A skew between the two pins is covered only by the clock uncertainty (33 ps for setup, 8 ps for hold). In scan shift both pins carry the tester's 100 MHz clock.

The top's clock pins are on the west edge of the spine, ``clk`` at y = 289.45 um on M4 and ``clk_cfg`` at y = 289.23 um on M6 (database of run ``top_route_5``). The partition's ``clk`` pin is on its south edge at x = 69.08 um on M5, in its own R0 frame, beside ``rst_n`` and the scan pins at the east end of the link pins.

The partition's timing views carry its internal clock latency, the mean clock arrival at its registers from an ideal edge at its pin. The views were written from the partition's final database of run ``l1d_part_route_5`` after its second ECO round, on its extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - corner
     - partition latency
     - view
   * - slow (SS, 0.63 V, 100 C)
     - 174.9 ps
     - ``l1d_part_slow.lib``
   * - typical (TT, 0.70 V, 25 C)
     - 128.6 ps
     - ``l1d_part_typical.lib``
   * - fast (FF, 0.77 V, 0 C)
     - 102.4 ps
     - ``l1d_part_fast.lib``

The partitions stay on the top's clock tree. The tree builder balances the top's registers against the partitions' registers using these latencies. An early partition gets delay buffers ahead of its pin, and the east partitions' pins are fed through trunks of repeated buffers along the strips, which keep clear of the notch. ``clk_cfg`` gets a chain of buffers ahead of its root, which brings its registers to the mean arrival of the ``clk`` registers. The plan gives the method, section "Clock trees".

The figures of run ``top_route_5`` at its clock-tree stage (slow corner, placement parasitics) are the insertion delays that the chip's tree sees at the top's pins. They are estimates until the top is routed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - clock arrival from the pin, slow
   * - top's ``clk`` registers
     - mean 493.4 ps (10 % 468.3 ps, 90 % 507.5 ps, latest 521.6 ps)
   * - top's ``clk_cfg`` registers
     - mean 486.6 ps (484.9 to 489.0 ps)
   * - partition pins ``u_part0`` to ``u_part3``
     - 325.7 to 336.2 ps
   * - partitions' registers
     - 500.6 to 511.1 ps, within 18 ps of the top's mean

Resets
------

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``rst_cfg_n`` to ``clk_cfg``, and each must stay asserted for at least four cycles of its own clock. ``rst_n`` is also ARESETn of the L2 master and the DMA slave, and ``rst_cfg_n`` that of the AXI4-Lite slave. The contents of the registers are not defined after scan shift, so both resets must be asserted before functional operation.

- ``rst_n`` alone resets every ``clk`` register, in the partitions, the victim buffer, the L2 master, the DMA slave and the configuration registers. No ``clk`` port takes part in a transfer while it or a copy of it is low, every AXI4-Lite access then completes with SLVERR, and cached lines are lost, dirty ones included.
- ``rst_cfg_n`` alone resets only the AXI4-Lite slave. An access in flight is dropped, and way modes, ``SPM_BASE``, logs, counters and all core, DMA and L2 traffic carry on.

The outcomes at every port are in the interface note, section "Reset of one domain alone".

The top registers ``rst_n`` once for each partition near that partition's pin, for each core port, for each east link stage, and for the victim buffer, the L2 master, the DMA slave and the configuration registers. Each unit is reset by its own copy. The ``clk`` registers therefore clear one cycle after the first edge at which ``rst_n`` is low, and leave reset one cycle after ``rst_n`` rises. In the cycle in between, every ready and valid output of the domain is masked with its unit's copy. Each partition registers its ``rst_n`` pin once more for its own reset tree, so its units follow one cycle after the top's, while its core port's ready and valid are masked from the pin. After ``rst_n`` rises, each partition writes its 64 tag sets invalid, which takes 64 cycles, before its ports are ready. ``rst_cfg_n`` goes to the AXI4-Lite slave without a copy.

Supplies
--------

Both levels have one supply net, ``VDD``, and one ground net, ``VSS``. The partitions route signals on M1 to M6, the top on M1 to M7, and M8 and M9 carry power (plan, section "Layers and power grid").

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level
     - supply pins
     - grid
   * - partition
     - its M6 straps, 23 for each net, horizontal, 0.288 um wide at 5.4 um pitch, from x = 1.08 to 148.88 um
     - M1 and M2 rails, M5 straps 0.12 um wide at 5.4 um pitch, and M5 straps 0.216 um wide at 1.08 um pitch of their own over the tag macros
   * - top
     - its M9 straps, 1.6 um wide at 20 um pitch with ``VDD`` and ``VSS`` 10 um apart, 16 for ``VDD`` and 15 for ``VSS``, some of which the notch cuts in two (power grid stage of run ``top_route_7``)
     - M1 and M2 rails, M5 and M6 straps as the partition's, M7 strap pairs 0.544 um wide at 5.4 um pitch over the whole top, M8 strap pairs 1.6 um wide at 5.2 um pitch, and M9 strap pairs at 20 um pitch

The top's M7 straps run over the partitions and drop vias onto the partitions' M6 straps wherever they cross them (cut pitch 0.078 um), so every copy is joined from M7 over its whole area. The top's register files take their M4 supply bars up through M5 straps at 2.7 um pitch. We assume bumps on a pitch of about 40 um on the M9 straps. Sign-off feeds each level over its supply pins on their highest layer, so the top's figure assumes the chip holds every M9 strap at the supply along its length, and the partition's figure assumes the top holds its M6 straps.

The specification's limit is 2.5 % of static drop per rail. The drops of the levels add, and the plan shares the limit out as 0.5 % for the partition and 2.0 % for the top (plan, section "IR drop"). The runs take 4 mW for each ``fakeram_256x64``, 1 mW for each ``fakeram7_64x28`` and 3 mW for each ``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 50 26

   * - level
     - share
     - latest static drop
     - run
   * - partition
     - 0.5 %
     - 0.61 % on ``VDD`` (4.28 mV) and 0.66 % on ``VSS`` (4.62 mV), at the tag macros' clock buffer in the channel between the tag pairs
     - ``l1d_part_route_5``, both sign-off runs
   * - top
     - 2.0 %
     - no figure yet, since the top's workload has not run on a final netlist of this pass
     -
   * - together
     - 2.5 %
     - no figure yet (``make check-ir-total`` adds the two)
     -

Run ``l1d_part_route_6`` extends the tag grid into that channel. It has no drop figure yet.

Partition abstract
------------------

The LEF view ``l1d_part.lef`` is a ``CLASS BLOCK`` macro of 150 x 128 um. Its 984 signal pins are all on M5, 311 of the load-store port on the middle 60 um of the north edge and 673 of the link, clock, reset and scan on the west 75 um of the south edge (plan, section "Partition pins"). One layer keeps every pin on the top's tracks in the plain and the mirrored copies alike. ``VDD`` and ``VSS`` are the M6 straps above. The obstructions cover the whole outline on M1 to M6, so the top routes its own signals over a partition only on M7.

The obstructions do not follow the shapes of the stage that writes the view. The LEF therefore changes only if a pin moves, and every stage's view is the same file. The make rule compares every later view with the placed partition's and stops if they differ. The views of the placed, the tree-stage and the final partition of run ``l1d_part_route_5`` are the same file (``cmp``).

The Liberty views are written from the final database with ``write_timing_model``, one for each corner. Each one is written in a session of its own with only its corner loaded, because with several corners loaded every view took the slow corner's clock-to-output. The session reads the partition's constraints without their driving cells, because the model would otherwise count the clock pin's driver (a BUFx2) into every arc. The top is synthesized and placed against the views of the placed partition, builds its tree and routes against the views of a chosen stage (``TOP_VIEWS_STAGE``, the final views in run ``top_route_5``), and takes its ECO, final stage and sign-off against the final views. Every signal input of the timing views carries the kit's slew limit of 320 ps (``max_transition``), the limit of the partition's own port cells, so the top's timer and sign-off hold the top's nets into the partitions to it, and the top's ECO buffers those nets to 150 ps (``eco_block_input_slew_ps``). ``write_timing_model`` writes each input's setup and hold check as one nominal value from an ideal edge; a timer derates the views' output arcs as cell delays, but not their checks. The views therefore carry each input check as a table over the pin's own edge (5, 40, 80, 150 and 320 ps): the nominal value plus the difference between the pin's nominal slack from an ideal edge and its slack with the constraints' derates from that edge, timed in the same session with the port launched from the clock's ideal edge (``flow/top/abstract.tcl``, commit ``9bfe24d``). Without it, flat timing found ``u_part3/dmareq_strb[15]`` 44 ps worse than the view (run ``top_route_8``). An integrator who times the top against these views gets the partition's derated checks; one who times both netlists flat with ``make flat-timing`` gets the reference.

Scan
----

Scan flops are stitched by the flow after global placement. Each clock pin has its own chains, so no chain mixes ``clk`` and ``clk_cfg``. The chains are cut by place into strips from west to east, and after the tree each chain is ordered again leaf by leaf. The kit's scan flop (SDFH) has only an inverted output, so each chain inverts its data at every flop. There are 12 chains at the top, and chains 2N and 2N+1 run through partition N's chains 0 and 1 (interface note, section "Clocks, resets and scan").

We counted the chains by tracing each one from ``scan_out[k]`` back through buffers and partition instances to ``scan_in[k]``, on the partition's final database of run ``l1d_part_route_5`` after its second ECO round and on the top's global-routed database of run ``top_route_5``. The top's tree-stage database of the same run gives the same counts. Every scan flop of each database lies on a chain.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - top chain
     - clock
     - scan flops
     - spare flops
     - path
   * - 0, 2, 4, 6
     - ``clk``
     - 2,147
     - 52
     - chain 0 of ``u_part0`` to ``u_part3``, with 2 to 6 buffers at the top
   * - 1, 3, 5, 7
     - ``clk``
     - 2,146
     - 82
     - chain 1 of ``u_part0`` to ``u_part3``, with 2 to 6 buffers at the top
   * - 8
     - ``clk``
     - 1,884
     - 35
     - top's own registers
   * - 9
     - ``clk``
     - 1,884
     - 51
     - top's own registers
   * - 10
     - ``clk``
     - 1,883
     - 51
     - top's own registers
   * - 11
     - ``clk_cfg``
     - 107
     - 0
     - top's own registers

That is 4,293 scan flops in each partition and 5,758 of the top's own, 22,930 in all. At 100 MHz the longest chain loads in 21.5 us.

``scan_en`` is the only test control. At 1 it selects the scan input of every flop and holds every clock gate open through its test enable. It is 0 in ``func``, 1 in ``scan_shift``, and is not timed in either mode, so it must settle between shift and capture at the tester's pace. The block has no ``test_mode`` pin.

Spares
------

Spare gates and spare scan flops make up at least 2 % of each level's cell area, with a group within 15 um of every cell (plan, section "Spares"). The spare flops sit on the nearest clock leaf and on the scan chains. Every input of a spare gate is tied low.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - level
     - groups
     - cells
     - share of cell area
   * - partition
     - 56 on an 8 x 7 grid (2 flops, 10 gates and a tie pair each), 18 smaller ones in the channels between the data macros, and one larger group beside the bank arbiter
     - 75 groups, 944 cells, 134 flops
     - 2.75 % (3.04 % at placement)
   * - top
     - 137 full groups (one flop, five gates and a tie pair) in the spine west of the notch, one of them beside the victim buffer's free count, and 290 small ones (NAND2, NOR2 and a tie pair) in the port margins, the channel between the partitions, the strips and the register files' channel
     - 427 groups, 2,256 cells, 137 flops
     - 3.16 % at global route (3.55 % at placement in run ``top_route_4``)

The partition's figures are from its final database of run ``l1d_part_route_5`` after its second ECO round, and the top's from the global route of run ``top_route_5``. Every spare cell is still free in both. The distance to the nearest group has not been measured on these databases.

Two groups are kept for the respins. The group beside the bank arbiter, at (66.3, 34.7) um in the partition, holds 4 flops, 7 NAND2, 12 NOR2, 10 inverters, 13 AO22, 2 buffers and a tie pair, for respin (a)'s counter and its drain rule for the DMA's entries. The gates that respin (a) puts on existing signals come from the groups nearest those signals. The full group beside the victim buffer's free count, at (18.3, 301.3) um at the top, is one of the groups from which respin (b) takes its gates; the east partitions' gates come from the groups beside the inverters that carry their requests. The cells of each change are listed in the plan, sections "Respin (a)" and "Respin (b)".

``make spare-map`` writes the map of each level's spares beside its final database (``spare_map.csv``). Each row is one spare cell, with its group and the group's centre, its place, and whether it is free or used, and for a used cell the pins that it feeds. It fails, and writes no map, if any cell cannot be judged. The map handed over with the respin is the one made on the respin's final databases (``SPARE_PART_DB`` and ``SPARE_TOP_DB``). ``make spare-map-bad`` shows the map failing on a floating spare input and on a database without spares.

Open items
----------

The figures are from runs ``top_route_19`` and ``top_route_19b`` (``make signoff`` from an empty build
folder at ``52e77ec``, continued at ``56335b1`` and ``4b6770b`` on the same build folder), on
the RTL of row D10 of the design review, and from respin (a) made on that partition
(``l1d_part_respin_16``). The partition is signed off (SIGNOFF PASS). What stays open stands in the
pending list (``signoff/pending``) or below:

- The top (``top_route_19b``) is SIGNOFF FAIL on ``slack`` (setup -15.4 ps at the slow corner on 5
  endpoints, into ``u_cfg_slave.cfg_rvalid``) and ``clocks`` (port skew 81.0 ps on 2 of 1,420 port
  registers, ``u_cfg.miss_count[88]``); every other check passes, ``lvs`` included, now that the top
  places the partitions' tap master. The late status and configuration registers hang on leaves below
  ``clknet_leaf_17_clk``.
- ``l1d_part_respin:slack``, ``:electrical``, ``:goals`` and ``:record``: respin (a) (74 spare cells)
  passes ``equiv``, ``frozen``, ``clocks``, ``routing``, ``drc`` and ``lvs``, meets requirement 6a's one
  stalled cycle for each use of the way, and misses setup by 544.0 ps on its own gates, the slew limit
  at 7 pins, and the stall-run goal beside narrow stores (two cycles running).
- ``l1d_top_respin:record``: respin (b) on this top (``top_respin_10``, 13 spare gates, 35 nets routed
  again with no violation) passes ``equiv``, ``frozen``, ``lvs``, ``drc`` and ``goals`` and fails on the
  base top's setup and port skew and on the respin partition's verdict; its figure of the demand-miss
  wait is not yet recorded.
- The project's own checks on ``top_route_19b``: ``make flat-timing`` misses setup by 26.9 ps at the
  slow corner (from ``core2_req_wdata[88]`` into ``u_part2``) and hold by 14.8 ps at the fast one (from
  ``u_part0``'s ``u_miss.miss_sent`` into the top's ``status_miss_sent[0]``) on the flat netlist. On
  that netlist the partitions' registers come 34 to 71 ps after the top's own at the slow corner (means
  of 674 to 711 ps against 640 ps), so the mean from which the port budgets count lies later there than
  at the top alone, where the partitions are views. ``make check-targets``,
  ``scan-sim``, ``reset-sim`` and ``check-ir-total`` pass. The layer XORs of both levels show no
  difference below M1; the hand-off was not made on this base.
- Mutants that survive the benches are listed in the README; the locked planned sizes (46,000 cells for
  the partition and 27,000 for the top) are twice the specification's, so the size check is looser than
  the specification by that factor.
