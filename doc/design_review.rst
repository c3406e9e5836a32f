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
     - ``+test=resets`` (each reset alone in mid-traffic with transactions outstanding, then an access in the first cycle after)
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
     - Drains beat the core from three core entries, so an entry is free for the store in S2. The respin counts cycles lost to drains too. The pipeline model still loses a store under the respin's rule when a fill or a merging entry holds the drain back, so the respin's rule is not settled yet.
     - a phase of ``+test=hazards`` (alone as ``+test=drain``); pipeline model runs ``bank_pipeline`` and ``bank_pipeline_respin``
     - held; failed before the change (three buffered stores did not drain ahead of a load stream), passes now (``hazards``); the respin's rule is open (``bank_pipeline_respin`` fails)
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
