Design review
=============

The plan was reviewed once, before any design work, by reviewers who had no part in writing it and who were given only the requirements and the plan. They worked concrete cases through it step by step (ordinary operation, limits, errors and mode changes, and the budgets), recomputed its budgets, and reported only faults that they could show with a failing case. The plan in ``doc/plan.rst`` carries every fix below. Later work that changes the architecture is reviewed in the same way.

A test named ``+test=NAME`` is a run of the top-level testbench ``tb/l1d_top_tb.sv`` with that plusarg. The protocol models run with ``make model``. The status column gives the state at commit ``cacd495``: the bench runs on the RTL with Verilator, the models with rumur, and the runs named in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - A narrow store to a word is followed one cycle later by a load or a narrow store to the same word. The first store is still merging and is neither in the macro nor in the store buffer, so the load returns the old byte, and the second store merges onto old data and later overwrites the first.
     - Every store enters the store buffer at the end of S2 with its strobes. S2 forwards by byte from every matching entry, youngest first, the merging entry included.
     - ``+test=hazards`` (back-to-back narrow stores and loads to one word)
     - passes (``hazards``, ``protocol``); pipeline model passes
   * - R2
     - serious
     - The pattern store, store, load, load, repeated at full rate. With two store-buffer entries the buffer is full at the second load, the drain takes the way, and the port delivers 4 accesses in 5 cycles (46 GB/s for the cluster).
     - Four entries. The drain takes priority over the core only when the buffer is full.
     - ``+test=workload`` (that pattern at full rate, and the throughput figure)
     - passes: 57.61 GB/s, hit latency 4 (``workload``)
   * - R3
     - serious
     - A way holding a dirty line is repartitioned while the core stores to that line. The engine reads word 0, a store hits and drains into word 0, and the engine writes back the old word and invalidates the line, so the store is lost.
     - The engine blocks the way, waits until S1, S2 and the store buffer hold no store to it, reads tag and line, invalidates, and only then releases the way.
     - ``+test=repartition`` (repartition under a store stream to the same way). Pipeline model.
     - passes (``repartition``, ``protocol``); pipeline model passes
   * - R4
     - serious
     - A dirty victim waits in the partition's victim line buffer because the top's victim buffer is full of flush lines. The core then misses on the same line, the miss request overtakes the victim, and L2 returns stale data.
     - A partition's miss requests and victim lines travel in one order, and the top takes a miss only after every earlier victim line is in the victim buffer. A miss to a line in the partition's own victim line buffers waits.
     - ``+test=victim_full`` (refetch of a just-evicted dirty line with the victim buffer full). Message model.
     - passes (``victim_full``, ``protocol``); message model passes
   * - R5
     - serious
     - A load misses and two loads follow. Since ``req_ready`` must be a register for the core port budget, two requests are taken behind the miss, and one of them is dropped or overwritten.
     - ``req_ready`` stays registered. A two-entry replay buffer holds both younger requests, and all are replayed in order after the fill.
     - ``+test=hazards`` (miss followed by back-to-back hits and misses)
     - passes (``hazards``, ``protocol``); pipeline model passes
   * - R6
     - minor
     - A load stream at one per cycle never leaves the way free, so a repartition never finishes.
     - The engine takes the way after waiting 16 cycles.
     - ``+test=repartition`` (repartition under a full load stream)
     - passes (``repartition``)
   * - R7
     - minor
     - Narrow stores were said to run one per cycle, but each reads every cache way and so never frees a drain slot.
     - Back-to-back narrow stores are specified at one per two cycles.
     - ``+test=hazards`` (narrow-store rate)
     - passes: one narrow store per 1.84 cycles (``hazards``)
   * - R8
     - serious
     - ``rst_n`` alone while an L2 read is outstanding and a write burst is half sent. After the reset a new read with the same ID takes the old data, the next write is one beat off, and a late write response frees an entry twice.
     - ``rst_n`` is ARESETn of the L2 master and the DMA slave, and ``rst_cfg_n`` that of the AXI4-Lite slave, so both sides of each interface drop outstanding transactions.
     - ``+test=resets`` (each reset alone in mid-traffic with transactions outstanding, then an access in the first cycle after; ``rst_n`` cutting a DMA write burst to each partition, then a single-beat DMA read of every partition with no write after the reset)
     - passes (``resets``); message model passes with ``rst_n`` at any time
   * - R9
     - serious
     - ``rst_cfg_n`` alone resets way modes and ``SPM_BASE`` held in the ``clk_cfg`` domain, so scratchpad ways become cache ways in mid-traffic without a repartition.
     - All configuration registers are ``clk`` registers reset by ``rst_n``. The ``clk_cfg`` domain holds only the AXI4-Lite slave.
     - ``+test=resets`` (``rst_cfg_n`` alone under core and DMA traffic)
     - passes (``resets``)
   * - R10
     - serious
     - Tag valid bits sit in the SRAM and survive ``rst_n``. A fill cut by a reset leaves a valid tag over mixed data, and at power-up or after scan the rows are random, so lookups hit stray lines.
     - After ``rst_n`` each partition writes all 64 sets of its tag macros invalid with correct parity, and keeps its ports not ready until that is done.
     - ``+test=resets`` (reset during a fill). Netlist simulation from random and all-ones starts.
     - passes in RTL simulation (``resets``); the gate simulation from random and all-ones starts is not run yet
   * - R11
     - serious
     - An L2 error response on a fill is written as good data and the replay hits it. A writeback error has nowhere to be reported.
     - The fill carries the L2 response. An error leaves the line invalid and answers the access with ``rsp_err``. Writeback errors are logged, sticky, and raise ``cfg_irq``.
     - ``+test=errors`` (L2 error injection on fills and writebacks, tag parity injection)
     - passes (``errors``, ``protocol``)
   * - R12
     - serious
     - The link was counted at 650 wires, but its channels carry 768 data bits and about 900 wires in all, 82 % of the M4 and M6 tracks of a 30 um strip.
     - One 256-bit inbound channel carries fill beats and DMA write data, and one 256-bit outbound channel carries victim beats and DMA read data. The link has 673 wires, and the strips are 40 um, so a link uses 46 % of their tracks.
     - top global route, overflow in the strips, with its record in ``runs/``
     - no overflow at the placed top's global route (north strip M4 421 of 833 and M6 236 of 625 tracks, south strip M4 419 and M6 219, ``top_route_3``), nor at the global route after the clock tree (``top_route_1`` to ``top_route_3``); detailed routing of the top ended with no violation (``top_route_3``)
   * - R13
     - serious
     - The top's items that the plan fixes (port buffers, the victim buffer's address match, link stages, hold buffers of the register file) already come to about 11,000 cells, so 13,500 will not hold.
     - Count at the first synthesis and placement. Link stages go only where a wire needs one. If the count is still high with the function complete, the planned size is corrected.
     - cell-count table at first synthesis and placement (plan, "Cell counts and VICTIM_ENTRIES")
     - measured: 21,638 cells at synthesis and 28,605 placed (``top_place_4``); planned size corrected in the plan
   * - R14
     - serious
     - The kit's macros need 50 ps of hold at every corner. About 740 macro inputs per partition at four or five hold buffers each add 3,000 to 3,700 cells. The 23,000 cells are counted as placed, so a netlist sized at synthesis places near 27,000.
     - ``VICTIM_ENTRIES`` is set on the placed count. The macros are clocked early where S1 allows, to cut hold buffers.
     - placed cell count and hold-buffer count of the partition
     - 22,701 placed, 24,597 with the clock tree and 908 hold cells, 25,225 after global route with 58 more, 25,309 at the final stage with the ECO's 71 port buffers and 8 hold cells (``l1d_part_route_4``; ``l1d_part_route_2`` had 1,051 and 693). Most hold cells sit on the core and link inputs, whose budget starts at 0 ps
   * - R15
     - serious
     - At about 2 W/mm2 over the partitions, the kit's recorded drops scale to 1.6 to 3.4 % for the top's grid, above a 1.5 % share, while a block fed over its own straps drops about 0.2 %.
     - 0.5 % goes to the partition and 2.0 % to the top, with bumps on a pitch of about 40 um as the top's sources.
     - IR run at both levels (sign-off ``ir``) and ``make check-ir-total``
     - partition 1.45 % on VDD and 1.27 % on VSS at the tag macros, above its 0.5 % share (``l1d_part_route_4``); the top has no figure, since its workload fails on its final netlist (``top_route_3``), and ``make check-ir-total`` fails for want of it
   * - R16
     - minor
     - Macro area was taken from the Liberty (5,805 um2) and not from the LEF outlines (5,969 um2), so a 150 x 120 um outline lands near 55.5 % utilization.
     - The outline is 150 x 126 um from the footprints (52.7 % on whole rows and sites), and is set again from the first placement.
     - utilization script on the placed partition (``scripts/check_floorplan.tcl``)
     - 51.6 % placed and 53.7 % at the final stage (``l1d_part_route_4``), checked in CI on the placed partition and by ``make check-targets`` on the final database
   * - R17
     - minor
     - At the top, 2 % of cell area buys about 59 spare groups, but covering the port margins and strips at 21 um pitch needs about 106.
     - At least 2 %, with smaller groups in margins, channel and strips. The plan has 122 groups at the top, 3.6 % of its cell area.
     - ``make check-targets`` (``scripts/check_targets.tcl``)
     - on the final databases: top 2.99 % (255 groups), every cell within 8.6 um of a group (``top_route_3``); partition 2.67 % (75 groups), every cell within 10.5 um (``l1d_part_route_4``)

Second review
-------------

The plan was read a second time, against the requirements, for cases where requests meet. The six cases below were found by reading, and each was then run on the design as it stood. The rules that settle them are in the plan and the interface note. The status column gives the state at the commit that adds this section, from the bench runs (Verilator) and the protocol models (rumur).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - serious
     - Way 3 is scratchpad. A core narrow store to byte 0 of word X reads the old word W0 in S1. While it is in S2, a full DMA write of W1 to X is granted. The store's entry then merges with W0 and later drains all 16 bytes, so bytes 1 to 15 of the DMA write are lost although the DMA got OKAY.
     - A DMA access to a row waits while a core store to the same way and row is in S1, in S2 or in the store buffer.
     - a phase of ``+test=dma`` (alone as ``+test=store_dma``); pipeline model, fault run 9
     - held for the plan; passed already on the RTL before the change, whose DMA writes merge through the store buffer in age order; passes with the rule (``dma``)
   * - C2
     - serious
     - A store misses in set 0 and the miss unit allocates way 3, with its L2 read outstanding. A repartition of way 3 to scratchpad then finds no store in the pipeline, invalidates set 0 and moves on. The fill returns and writes a valid tag, the replayed store makes the line dirty, and the way changes mode without writing it back.
     - No fill allocates into the way from the command on, and the engine waits for a fill already allocated to the way before the first set.
     - a phase of ``+test=repartition`` (alone as ``+test=walk_fill``)
     - held for the plan; passed already on the RTL before the change, whose engine waited for an idle miss unit; passes with the rule (``repartition``)
   * - C3
     - serious
     - Respin (a) lets the DMA win after three lost cycles. With the buffer full and a narrow store in S2, the drain must win in that cycle, so either the store has no entry or the DMA loses a fourth cycle. A load, load, full store pattern also takes every third cycle for a drain that the counter does not count.
     - A store is granted in S1 only while an entry will be free for it (entries in use plus a store in S2 at most three), so no store is lost under the respin, however the drains fall. Drains beat the core from three core entries, which keeps that stall short. The respin's rule is settled in the plan (Respin (a)).
     - a phase of ``+test=hazards`` (alone as ``+test=drain``); pipeline model runs ``bank_pipeline``, ``bank_pipeline_respin`` and ``bank_pipeline_respin_row``; pipeline fault run 16 (no stall for a free entry)
     - held; failed before the change (three buffered stores did not drain ahead of a load stream), passes now (``hazards``); both respin runs pass; fault run 16 is caught (store buffer overflow) since the respin's drain of DMA entries is registered, and passed while that drain was combinational
   * - C4
     - serious
     - All four ways are scratchpad and the core loads outside the scratchpad window. No tag can hit and the miss unit has no cache way to choose, so the port hangs until reset. A miss that waits while the last cache way is repartitioned hangs the same way.
     - A miss with no cache way outside a running repartition waits for it. With no cache way at all it is answered with ``rsp_err`` and L2 is not read.
     - a phase of ``+test=repartition`` (alone as ``+test=no_cache``)
     - held for the plan; passed already on the RTL before the change (``rsp_err`` with no cache way); passes (``repartition``)
   * - C5
     - serious
     - Respin (b) withholds flush lines at the top when four or fewer entries are free. A flush line already at the head of the partition's outbound channel then blocks the demand eviction behind it, and respin (b) changes only the top.
     - A partition asks the top for an entry before it sends any victim line, and the engine asks before it reads a flush line. A demand eviction takes over a waiting engine request, so respin (b) can withhold flush grants alone.
     - a phase of ``+test=victim_full`` (alone as ``+test=flush_demand``); link model run ``link_protocol_respin``, fault runs 13 and 14
     - held; failed before the change (a demand miss not served behind a walk), passes now (``victim_full``); link models pass and both fault runs are caught
   * - C6
     - serious
     - The DMA copies scratchpad data to L2 with its L2 write address issued first. Flush lines fill the victim buffer, partition 0's next victim beat is refused and holds its outbound channel, and the DMA read data that the copy needs is behind it. DMA, L2 and victim buffer wait on one another forever.
     - A victim line is sent only after the top has reserved its entry, so a victim beat never waits on the outbound channel.
     - ``+test=flush_dma``; link model runs ``link_protocol`` and ``link_protocol_dma``, fault run 13
     - held; failed before the change (a DMA burst not answered while a flush line waited for an entry), passes now (``flush_dma``); link models pass and fault run 13 is caught

Closure changes
---------------

The first routed top (run ``top_route_3``) missed setup by 243 ps, and the reading of its paths called for RTL changes after the top's RTL freeze at ``58c03ae``. The pipeline model of respin (a) called for one change in the partition after its freeze at ``cacd495``. Each change was read against the requirements and the interface note in the same way as the plan, and each row names the path or run that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - K1
     - serious
     - Every top register takes ``rst_n`` straight from its port, whose budget leaves 555 ps. On the final netlist of ``top_route_3`` 548 endpoints fail, worst -243.4 ps into ``u_cfg.miss_count``, with three hold cells on the reset. Synthesis had also merged the four partition copies of ``rst_n`` into one register.
     - One registered copy of ``rst_n`` for each partition, load-store port, east link stage and unit, each kept apart in synthesis. The units leave reset one cycle later.
     - ``+test=resets`` (each reset alone, in mid-traffic, and an access in the first cycle after it); the next top run
     - bench passes; timing in the next top run
   * - K2
     - serious
     - With registered resets, every unit still holds its state in the cycle after the first edge E with ``rst_n`` low, so a port can take a transfer while the logic behind it is being reset. The frozen top already did this at the load-store ports (``core 2 req_ready is 1 in reset``, edge 791, with the bench's check from E+1).
     - Every ready and valid output of the ``clk`` domain is masked with its unit's copy of ``rst_n``. An AXI4-Lite access whose response is not formed in the cycle after E gets SLVERR.
     - ``+test=resets``, with the check from E+1 and the ``straddle`` case at every edge of an access
     - passes; the frozen top fails the same check
   * - K3
     - serious
     - ``repart_busy`` of ``u_part3`` reaches ``u_cfg`` across the die in one cycle: 574 ps at the partition pin, 366 ps of wire and four hold cells (``top_route_3``).
     - Partition status is registered at the top. A ``command_pending`` bit holds ``REPART_STATUS`` busy from the command write, so a read right after a command never sees the engine idle. The bit falls one cycle later.
     - ``+test=repartition``, ``+test=registers``
     - passes
   * - K4
     - serious
     - The ``clk_cfg`` request registers feed the register decode and ``u_cfg.ack_rdata`` in one ``clk`` cycle: -222.5 ps on 99 endpoints (``top_route_3``).
     - The request is registered in ``clk`` before its decode. An AXI4-Lite response comes four ``clk_cfg`` cycles after its handshake instead of three.
     - ``+test=registers``, ``+test=resets``
     - passes
   * - K5
     - moderate
     - The victim buffer's grant select fans out into the 64-entry decode, the line store and the entry clock gates: -176.9 ps into ``entry_complete`` (``top_route_3``).
     - A victim-beat register follows the select, and the line store and entry state are written from it one cycle later. The earliest probe of a following miss still comes after the entry is valid.
     - ``+test=victim_full``, ``+test=flush_dma``, ``+test=protocol``
     - passes
   * - K6
     - minor
     - ``l2_rvalid`` was reported on a path into the DMA slave's issue counters.
     - None needed. No path leads from an L2 input into ``u_dma_slave`` on the final netlist of ``top_route_3``; the only path into the counters starts at a register with +141.8 ps.
     - path report on the final netlist of ``top_route_3``
     - no change
   * - K7
     - serious
     - Respin (a) holds the core for one cycle so that the DMA wins. With a drain that the buffer does not force ahead of the DMA, that cycle goes to a waiting drain of the DMA's way (a load, a full store and a load to the scratchpad word), and the DMA loses a fourth cycle. Gating the four drain grants in the respin instead needs more spares than the arbiter's group holds.
     - A drain that the buffer does not force gives way to the DMA as well as to the core (base change in ``l1d_bank_arb``).
     - pipeline fault run with ``DMA_BEFORE_DRAIN=false`` (13,743 states, fails "the DMA wins the cycle after its losses"); the bench
     - held; the fault run is caught and the respin runs pass with the new order; the bench passes (57.61 GB/s, hit latency 4)
   * - K8
     - serious
     - In the base a core load stream to scratchpad way w beats a DMA access to w every cycle, with no limit. A count of "three losses running" is defeated by a forced drain or a store to the DMA's row between the core's requests.
     - The respin counts the core's requests for the way and the waits for a store to the DMA's row, and holds the count through other waits. From the third counted cycle it holds the core and every drain of the way until the grant: at most 11 refused cycles for a read and 12 for a write, the core held at most 5 cycles running.
     - pipeline runs ``bank_pipeline_respin`` and ``bank_pipeline_respin_row``, fault runs 11 to 13; the respin's bench
     - the respin now counts every refused cycle of the DMA's request, so neither wait defeats the count (row D8); the bench measures the waits (plan, respin (a) table); the pipeline model has the earlier count
   * - K9
     - minor
     - A DMA write waits for a core store to any way, since the store buffer takes one store per cycle, so a stream of core stores to cache ways holds it without limit, in the base and in the respin.
     - Row D2: a core store and a DMA store enter in one cycle, and a DMA store needs two free entries. The pipeline model still finds a stream that holds a DMA write off without limit through that rule: loads and full stores at three entries, and narrow stores to a cache line at four (the design's size), whose trace repeats every four cycles.
     - pipeline model runs with ``WAIT_CACHE_STORES`` and ``LINE_NARROW_STORES`` (protocol models note); ``+test=dma_write_stream`` (full stores)
     - mended by row D7: the pipeline model (``bank_pipeline_line_stores``) bounds a DMA access beside a core on one cache line at 3 refused cycles, and the bench case passes
   * - K10
     - minor
     - The counter of respin (a) takes 3 flops and 18 gates (5 AO22, 6 NOR2, 4 inverters, 3 NAND2). The group beside the arbiter with the nearest grid group held two NOR2 and one AO22 too few.
     - The base's group beside the arbiter is a larger one of its own: 4 flops, 7 AO22, 8 NOR2, 6 inverters, 5 NAND2 and 2 buffers.
     - ``make spare-map`` on the partition's database
     - held in the flow; the partition is rebuilt with it
   * - K11
     - serious
     - The repartition command goes from the configuration registers at the west edge to the command pins of an east partition in one cycle: -123.0 ps at ``u_part3/repart_way[0]`` at the top's first global route (``top_route_4``).
     - A one-entry stage per partition holds each command, ready while empty. The command reaches its partition one cycle later, and ``command_pending`` keeps ``REPART_STATUS`` busy from the write.
     - ``+test=repartition``, ``+test=registers``; the next top run
     - bench passes; the top's second build did not reach a routed timing figure
   * - K12
     - minor
     - ``make reset-sim`` fails on the partition's final netlists (``l1d_part_route_5``, ``l1d_part_route_6``): the repartition engine's set counter turns unknown at the first edge after reset, and four ready outputs from the seventh cycle. Its next value is 1 for every binary value of the 22 unknown registers in its cone, but the command register ``way`` has no reset, and synthesis made its two bits the select of shared logic whose inputs are all equal; the cell models then give an unknown. The RTL is not at fault (a two-state run with random initial values gives the same traces for six seeds), and the netlist before commit 36aaa03 had the same cone, structured otherwise.
     - The command register (``way``, ``target_spm``) is reset, like the engine's other state: 73 cells more at synthesis.
     - ``make reset-sim`` on the rebuilt partition (``l1d_part_route_7``); the bench, coverage and mutants of sign-off's configuration
     - ``make reset-sim`` passes at both levels on ``l1d_part_route_7``'s netlist; its sign-off run passes ``bench``, ``coverage``, ``mutants``, ``equiv`` and ``rtl``
   * - K13
     - serious
     - The L2 master's inbound choice ``load_fill`` depends on ``in_free``, and so on the partitions' ready outputs (573 ps after the partition's clock pin at SS, then about 205 ps of wire across the die), and it selected the 128 low data bits as well as opening the clock gates: its buffer tree put four buffers ahead of the gates' enables, and a clock gate is clocked about 177 ps before the registers it feeds. Setup at ``u_l2_master.u_in_high_gate.u_icg/ENA`` was -27.4 ps at the first tree stage of ``top_route_7`` and -64.1 ps at its global route, and the ECO of ``top_route_6`` stopped at -20.1 ps on the same gate (RSZ-0062).
     - The data register's selects (``fill_pick``, ``dma_pick``) are computed without ``in_free``. Its clock gate opens only when ``in_free`` holds, and then they equal ``load_fill`` and ``load_dma``, so the register takes the same values; ``load_fill`` drives only the clock gates and the valid and skid state.
     - the bench (all 12 runs); the rebuilt top's tree and global route (``top_route_7``); the bench, coverage and mutants of the top's sign-off run
     - bench passes (57.61 GB/s, hit latency 4); the rebuilt top (``top_route_7``) reached -0.97 ps at its tree stage, and no clock gate's enable is among its worst paths at global route or after its ECO; the top's sign-off bench, coverage and mutants are run in CI

Port defects
------------

Six outcomes at the ports were found against the interface note and the requirements after both respins had been laid out, each with a case run on the RTL of both revisions. Each change below was read against the requirements and the interface note in the same way as the plan. Each case is a phase of the run named, which can also be run alone, and fails on the RTL before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - serious
     - Core 1 sends a full store to a random row of scratchpad way 2 in every cycle while a single-beat DMA read of way 2 waits. A drain that the buffer did not force gave way to every allowed DMA request, also one that then lost the way to the core, so neither used the way, the core's entries reached three and ``req_ready`` fell in 192 of 400 cycles (126 with loads and full stores mixed).
     - A drain yields only to a DMA request that the core's claim on the way does not hold off (``dma_yield`` in ``l1d_bank_arb``).
     - ``+test=dma`` (alone ``+test=stream_dma_read``)
     - passes on both revisions; fails before the change
   * - D2
     - serious
     - A single-beat DMA write to scratchpad way 3 while core 0 stores to a cache way, or to scratchpad way 2, in every cycle. The store buffer took one store per cycle and a DMA store waited for every core store in S1, so the write was answered after 356 cycles instead of 10.
     - The store buffer takes a core store and a DMA store in one cycle: the core's store takes the lowest free entry and the DMA's the highest, a DMA store is granted while two entries will be free, and it merges its word as it enters.
     - ``+test=dma`` (alone ``+test=dma_write_stream``), with full core stores; pipeline model (row K9)
     - passes on both revisions with full stores and fails before the change; the narrow-store stream of row K9 is row D7
   * - D3
     - serious
     - A 64-beat DMA read of way 3 held with ``dma_rready`` low, then 40 store misses of core 0 on sets whose lines are all dirty, and a repartition of a dirty cache way. The DMA slave issued read headers without room in its read data buffer, the response then waited at the partition's outbound register with the victim lines behind it, and none of the 40 misses was answered in 2,000 cycles.
     - A read header goes out only while the two-beat read data buffer has room for its response and every earlier one (``read_credit`` in ``l1d_dma_slave``).
     - ``+test=dma`` (alone ``+test=dma_rready_low``)
     - passes on both revisions; fails before the change
   * - D4
     - serious
     - A read of ``MISS_COUNT_1`` or a write of ``SPM_BASE_LO`` taken at the last ``clk_cfg`` edge at which ``rst_n`` is low, or a read held behind a write presented with it before ``rst_n`` falls. The slave decided SLVERR only for an access in flight or starting, so a held access started after the reset as a new one and was answered OKAY, and a write took effect.
     - A flag for each held access, set at any ``clk_cfg`` edge at which the registers are in reset, ends that access with SLVERR and no request.
     - ``+test=resets`` (alone ``+test=cfg_reset_edge``)
     - passes; fails before the change
   * - D5
     - serious
     - Core 1 holds a clean copy of a line, core 2 stores to it and its partition writes it back, then core 1 stores to it with no strobe set and its cache ways are flushed. The store set the dirty bit, so partition 1 wrote its stale copy over core 2's data in L2 (8 of 8 lines).
     - The dirty bit is set only by a store with a strobe set (``s2_strobed`` in ``l1d_lookup``).
     - ``+test=hazards`` (alone ``+test=empty_store``)
     - passes; fails before the change
   * - D6
     - serious
     - Respin (a): core 0 loads scratchpad way 1 in every cycle while single-beat DMA writes of way 1 come 2 to 9 cycles apart. The DMA's entries drained only beside the core or in a full buffer, so they filled the buffer, the next write was refused for want of an entry, and under the respin's priority the drains then ran while the core was held (writes 4 to 6 cycles over their time alone, the core without a response up to 4 cycles running).
     - A register notes a DMA entry waiting while the core's request is for the DMA's way, and the drains are then forced in the next cycle unless the DMA goes ahead. A write still uses its way twice, so requirement 6a's one stalled cycle is missed for writes (respin (a)'s goals and ``signoff/pending``).
     - respin (a)'s ``+test=respin_a``, which measures refused and stalled cycles for each access beside three core streams
     - replaced by row D8
   * - D7
     - serious
     - Partition 0 has ways 2 and 3 as scratchpad. Core 0 sends one narrow store to a cached line and then a full store to it in every cycle, and a single-beat DMA write of way 3 comes 50 cycles in. The narrow store's merge left two entries of the line's way, which drain one per cycle, so one store entered and one left in every cycle, and a DMA store, which needed the entries in use plus the stores in S2 to number at most two, was answered after 358 cycles instead of 10.
     - For a DMA store the drains of the same cycle that no DMA request can hold back (other ways, and forced drains) count as free entries (``drain_sure`` in ``l1d_bank_arb``, ``dma_room`` in ``l1d_store_buf``).
     - ``+test=dma`` (alone ``+test=dma_write_stream``), also with loads, full and narrow stores of one cached line in random order and 16 DMA writes one after another
     - passes on both revisions; fails before the change
   * - D8
     - serious
     - Respin (a): core 0 requests scratchpad way 1 in every cycle, loads, the pattern load, load, full store, or loads and narrow stores, on rows that the DMA does not use, while single-beat DMA writes of way 1 come 2 to 9 cycles apart. A write used its way to read its word and again to drain, and the forced drains for its entry also drained the core's stores ahead of it, so the core stalled 2 cycles running for one write beside the pattern, and up to 5 beside narrow stores.
     - In the base, a DMA write with every strobe set reads nothing and its entry drains ahead of the core's entries of its way (row D9 then made it lose in S1 to every core access to its way). Respin (a) counted a lost cycle for a refused DMA request and for a DMA entry waiting while the core reads its way, held the core for one cycle after three, and forced no drain while it was held.
     - respin (a)'s ``+test=respin_a``, with the pattern load, load, full store added, and with figures for writes with every strobe set
     - replaced by row D10
   * - D9
     - serious
     - Core 1 requests rows 0 to 127 of scratchpad way 2 in every cycle in the pattern load, load, full store, while the DMA writes rows 128 to 239 of the way in 16-beat bursts with every strobe set. A write that reads nothing lost in S1 only to a core store, so it was taken beside the core's loads, and its entry drained ahead of the core's entries in the full stores' cycles. The core's entries then forced drains, one lost core cycle for each DMA beat (301 stalled cycles in 1,500 requests).
     - Every core access to a scratchpad way claims it against every DMA access to it (``dma_conflict`` in ``l1d_bank_arb``), so in the base the DMA waits while the core wants its way.
     - ``+test=dma`` (alone ``+test=stream_dma_read``)
     - passes; fails before the change
   * - D10
     - serious
     - Respin (a): core 0 requests rows 0 to 127 of scratchpad way 1 in every cycle, loads and narrow stores at random, 8,000 in all, while about 600 single-beat DMA writes of rows 128 to 255 come one at a time, 2 to 9 cycles apart. A write with every strobe set was refused for a core store to its way and then for want of an entry, since the merging stores kept the buffer nearly full; after three refusals the core was held although the write took no cycle of its way in S1, and its entry later drained in a forced drain. 129 writes were refused more than three cycles, and the core stalled 1,058 cycles more than alone for 761 uses of the way.
     - The DMA port's valid, recorded in three flops, counts the refused cycles. The core is held after three (two for a DMA store that the core's request holds off), a DMA store then needs one free entry, a forced drain gives way to a DMA access that reads, and a fourth flop drains a waiting DMA entry with the core held one cycle. In the respin a write with every strobe set is claimed only by a core store.
     - respin (a)'s ``+test=respin_a`` and ``+test=respin_a_writes``, which count stalled cycles for each use of the way; the pipeline model
     - no write refused more than three cycles and one stalled cycle for each use beside loads and narrow stores (745 for 745); 2 cycles running beside narrow stores stand in the plan's respin (a) table as a miss, and 2 stalled cycles for one use of a write with every strobe set beside loads and full stores are row D11. The model's smallest passing bounds are a DMA wait of 3, a core hold of 2 and an entry wait of 1 with the DMA on its own rows
   * - D11
     - serious
     - Respin (a): way 1 of partition 3 is scratchpad; core 3 requests rows 0 to 127 of it in every cycle, loads and full stores at random, 3,000 in all, while the DMA writes rows 128 to 239 in 16-beat bursts with every strobe set, each after the previous one's response. A full core store claimed the way against the write, a write beside a core load needed two free entries, and after two refusals the core's full store was held for a write that reads nothing in S1, whose entry then drained in a later stolen cycle: 497 stalled cycles for 496 beats, none without the DMA. Separately, respin (a) missed setup by 420.7 ps on the spare chain from the DMA header's way through the store flag and the armed gates into the drains (``l1d_part_respin_11``).
     - A full core store claims the way against a full DMA write only on the DMA's row (a compare of the core's and the DMA's rows in S1); a DMA store needs two free entries only beside a core store; the armed state is a flop of its own, set from the history and the store flag in the cycle before.
     - respin (a)'s ``+test=respin_a`` (its ``respin_a_bursts`` case, alone ``+test=respin_a_bursts``); the pipeline model's respin runs and its fault 23 (no claim on the DMA's own row)
     - passes, 608 stalled cycles for 608 beats; fails before the change (497 for 496); every other respin (a) figure is unchanged or better; fault 23 ends in "load did not return the latest store"
