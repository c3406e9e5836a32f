Protocol models
===============

Two Murphi models check the rules that order misses, victim lines and fills between the partitions and the top, and the stalls and bypasses of the partition's bank pipeline. Both are run by Rumur at the smallest size at which requests collide. The message model ``model/murphi/link_protocol.m`` follows the link of the interface note (partition link section) at the granularity of messages and beats. The pipeline model ``model/murphi/bank_pipeline.m`` follows one partition cycle by cycle, with its tag, dirty, LRU, store buffer, replay buffer and victim line buffer state, and only the stalls and bypasses of the plan's bank pipeline.

Each model is run several times with different constants, because one run with everything took longer than five minutes. The message model runs with two data values and DMA reads, with a third line and DMA writes, with respin (b), and with ``rst_n``. The pipeline model runs with two sets of core addresses, once with the DMA on two rows of its own, once with DMA writes beside core traffic to a cached line, and twice with respin (a).

Running the models
------------------

``make model`` installs Rumur if it is missing, generates and compiles each verifier (``cc -O2 -mcx16``, ``MODEL_THREADS`` threads, four by default) in ``build/model/``, and fails unless every run ends without an error inside 300 seconds. It is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 10

   * - run
     - size
     - states
     - seconds
   * - ``link_protocol``
     - two partitions, three line addresses (two in partition 0, one in partition 1), two data values, victim buffer of 2 entries, 1 victim line buffer per partition, DMA reads to partition 0 with the L2 copy
     - 2,002,368
     - 61
   * - ``link_protocol_dma``
     - the same with three lines in partition 0, one data value, and DMA writes as well
     - 3,709,128
     - 136
   * - ``link_protocol_respin``
     - three lines in partition 0, one data value, DMA reads, respin (b) with ``FLUSH_HOLD`` 1
     - 565,716
     - 19
   * - ``link_protocol_reset``
     - two lines in partition 0, two data values, DMA reads and writes, ``rst_n`` at any time, no L2 copy
     - 5,211,840
     - 71
   * - ``bank_pipeline``
     - one set, two ways, lines 0 and 1 (stores to line 0 only), two bytes per word, two values per byte, store buffer of 2 entries, 1 victim line buffer, no DMA
     - 3,701,770
     - 60
   * - ``bank_pipeline_spm``
     - the same, with line 0 (loads and full stores) and the scratchpad word in place of lines 0 and 1, DMA reads and full and partial writes of that word
     - 3,357,264
     - 74
   * - ``bank_pipeline_dma_rows``
     - as ``bank_pipeline_spm`` without the engine, with a store buffer of 3 entries, and DMA reads and writes of two other rows of way 1
     - 683,132
     - 18
   * - ``bank_pipeline_line_stores``
     - as ``bank_pipeline_dma_rows`` with a store buffer of 4 entries, the core on line 0 alone with narrow stores as well, and the DMA's wait checked with ``DMA_WAIT`` 3
     - 405,379
     - 10
   * - ``bank_pipeline_respin``
     - as ``bank_pipeline_dma_rows`` with respin (a), ``DMA_WAIT`` 3, ``CORE_HOLD`` 2 and ``ENTRY_WAIT`` 1
     - 3,699,216
     - 97
   * - ``bank_pipeline_respin_row``
     - as ``bank_pipeline_spm`` without the engine, with a store buffer of 3 entries, respin (a), ``DMA_WAIT`` 6, ``CORE_HOLD`` 4 and ``ENTRY_WAIT`` 1, and DMA reads and writes of the core's scratchpad word
     - 1,823,796
     - 48

These figures come from one ``make model`` with ``MODEL_THREADS=4``, and the times vary between runs. Every run passes. The state counts of the two respin runs are from the rule before the one described below; on the present rule both runs pass in about a minute each, and their counts were not recorded.

``make model-faults`` runs each model once per entry of ``model/murphi/faults.txt``. Every entry sets the constant ``FAULT``, which removes one rule of the design, or sets ``DMA_BEFORE_DRAIN`` false for the first base order, with the constants of the run that the fault needs, and names the check that must fail. The target fails if a fault is missed or caught by another check. Single-threaded runs give the shortest trace, and the fired rules of each run are kept in ``build/model/faults/*.trace``. ``MODEL_THREADS`` also caps the threads of a fault run.

Message model
-------------

The model contains, for each partition, the cache state of its lines, the miss unit with its one outstanding miss, the victim line buffer, the reservation request, the repartition engine and the outbound channel register. The top has the victim buffer with its free count, the single write ID with its responses in order, one read ID per partition, and the DMA slave's order of outstanding requests. The core stores to a line it holds, misses on a line it does not hold (evicting one other line, dirty or clean), and the repartition engine copies dirty lines out as flush lines at any time. L2 holds one value per line.

A partition sends a victim line only after the top has reserved a victim-buffer entry for it. The miss unit asks once its dirty victim is in the victim line buffer, and the engine asks after blocking its line and reads the line only after the grant. A demand request is raised ahead of a flush request that is still waiting. The top counts reserved entries as occupied and grants in any order while one is free. A line leaves as two beats on the outbound channel, the top takes the beats of a reserved line at once, and the entry stays in use until its write response returns.

L2 takes write data in address order. The DMA copies a scratchpad line to L2 and may issue the L2 write address before its read of partition 0 returns, and every write of the victim buffer issued after that address then waits for the read data, which travels on the outbound channel behind any victim beat. A miss request is sent only when no victim beat of that partition is left untaken and its line is not in the partition's victim line buffers. The L2 read of a line waits while the line has an entry in the victim buffer. A fill is two beats, each with its own error flag, and DMA write data and DMA responses share the inbound and outbound channels with fill and victim beats. A message that arrives in a state that does not expect it fails an assertion.

The checks are these:

- data: a fill without an error returns the core's latest store to that line, and every line held in a cache has that value
- ownership: a line is dirty in at most one place (the cache, a victim line buffer before its first beat is taken, or the victim buffer)
- order: DMA responses return in request order, and a partition has one read in flight on its ID
- victim buffer: the free count equals the number of free entries, reserved entries are free ones, a first beat never finds none, and a write response always finds its entry being written
- respin (b): a demand line never waits behind a flush line or flush request that the top withholds while an entry is free for the demand line
- deadlock: from every state the link can drain (no miss, no victim line, no engine request, no DMA request left, every entry free), and no state exists in which every enabled rule leaves the state unchanged

What we found:

- The design as written passes all checks in all four runs.
- Without the reservation (fault 13) the link deadlocks as soon as flush and demand lines fill the victim buffer while the DMA copy's address is ahead of their writes. Partition 0's next victim beat holds the outbound channel, the DMA read data waits behind it, and the writes wait for that data.
- Respin (b) without the reservation stalls a flush line at the head of the outbound channel, and a demand eviction waits behind it with one entry free (fault 13 with ``RESPIN_B``). With the reservation a flush line reaches the channel only with its entry, so it never stalls there.
- A pending flush request must give way to a demand request (``reserve_flush`` may fall while ``reserve_valid`` stays 1). If the demand line waits until the flush request is granted, respin (b) holds the demand line behind the withheld request exactly as it did on the channel (fault 14). Without respin (b) the order of the two requests does not matter.
- The L2 read must wait for the write response of the same line. The miss waiting until its victim is in the victim buffer is not enough, because L2 may serve the read before it has taken the write.
- The partition's two rules against R4 overlap. A miss that waits until every earlier victim beat has been taken never finds its own line in a victim line buffer, and a miss that waits for its own line only is already safe, because the read then waits on the victim buffer. Removing either rule alone leaves exactly the same reachable states (faults 11 and 12), and removing both lets the fill overtake the victim (fault 1). We keep both, since each is cheap. A bench cannot tell them apart.
- An L2 write response with an error must free its entry. Otherwise two such errors fill the victim buffer at this size and the link deadlocks.
- Both sides of the L2 interface must drop outstanding transactions at ``rst_n``. A write response kept across the reset frees an entry that is already free, and a read response kept across it reaches a partition that has no miss.
- The partition must answer DMA requests in order. Answering a read while an earlier write still waits for its data breaks the order at the top, and DMA write data sent before the partition has taken the header arrives at a port that has none.

What we decided in writing it:

- Each partition has its own lines. The partitions are not coherent, so a line written through two of them has no defined latest value, and the victim buffer's address match is then only ever stricter than the model.
- Partition 0 has two lines and the DMA, and partition 1 one line. Two partitions with two lines each passed 60 million states without finishing in five minutes. Partition 1 still competes for every entry of the victim buffer and for the write ID.
- A line's data is one value in two beats, and L2 reads it when it sends the first beat. A beat with an error carries any value.
- The top takes a miss request and issues its L2 read in one step, and the link has no register stage. With a stage the top's own rule (no earlier victim beat still on its way) keeps the order, and this model does not check it.
- Demand victims and flush lines are the same message on the channel. The flush flag is carried for respin (b) and the check of fault 13.
- We use one victim line buffer per partition, as the design does. A dirty victim that finds it busy waits in the miss unit. An engine that holds a grant has the buffer ahead of the miss unit, so that its reserved entry is never held while a demand line waits for another.
- A demand eviction and a waiting flush request meet only with three lines in partition 0 (the engine's line, the victim and the missed line). The runs with three lines have one data value, which is enough because the DMA never touches line data and respin (b) only removes grants, so the data checks of ``link_protocol`` cover them.
- ``FLUSH_HOLD`` is 1 with 2 entries. The design keeps 4 of 64, one for each partition.
- The DMA issues the copy's L2 address only when no write of the victim buffer is outstanding. A write ahead of the address completes anyway, so this loses no deadlock. The copy only holds writes back, so it cannot break a safety check, and the reset run leaves it out.
- The grant and the engine's read of its line are one step when the victim line buffer is free.
- A write error loses the line, so the data check stops for that line until the core stores to it again. After ``rst_n`` the latest value of every line is what L2 holds.
- The second run has ``rst_n`` enabled. A reset leads back to a drained link from any state, so the deadlock check would pass trivially there, and only the first run checks for deadlock.
- DMA has one read and one write outstanding, one beat each, to partition 0.

What it leaves out: link register stages, bursts and the AXI address and data channels as separate handshakes, round-robin fairness of the grants, DMA to more than one partition, and parity errors.

Pipeline model
--------------

The pipeline model follows the base's bank arbiter, store buffer and DMA port, and with ``RESPIN_A`` the arbiter of respin (a). It takes the DMA store's room with the drains of the same cycle, DMA writes with every strobe set that read nothing, and DMA entries that drain ahead of the core's entries of their way.

One firing of the rule ``clock`` is one cycle. Its parameters are the core's request in that cycle (none, a load, a full store or a store of one byte), and the request is taken if ``req_ready`` was 1. The port register and replay buffer form one queue of two entries whose head is arbitrated in S1, S2 looks up the tags, forwards from the store buffer and answers, and ``req_ready`` is registered from the next state. The arbiter grants tag and data macros per way in the order fill write, victim read, store drain when the buffer is full or ``DRAIN_AHEAD`` entries hold core stores, the engine after its wait, the core, DMA, store drain and the engine. ``DRAIN_AHEAD`` is one less than the store buffer's size, 3 of 4 in the design. The core's request holds its ways against the DMA and the drains below it even when it is not granted, as in the design. A load or narrow store reads the data macros of every cache way it looks up, and a full store only the tags.

Each way drains its oldest DMA entry, or else its oldest entry once that entry has merged, so two entries can leave in one cycle and DMA entries go ahead of the core's entries of their way. A core store is granted in S1 only while the entries in use plus the stores in S2 leave one entry free. A DMA write needs two, so that a core store entering beside it still finds one, and the drains granted in the same cycle that no DMA request can hold back count as free entries. These are forced drains and drains of a way that the DMA does not read. A DMA write enters the store buffer whole at the end of S2, behind a core store of the same cycle, and the core's reference takes it there.

The DMA sends reads, writes of both bytes and writes of byte 0 alone. A read or a partial write reads way 1 in S1 and loses it to any core access of the way, to a fill, a victim read or a drain, and a partial write merges the word it read as it enters. A write of both bytes reads nothing. In the base it loses its way to any core access of way 1, and with respin (a) only to a core store to way 1. A DMA access is not granted while a store to its row is in S2 or the store buffer, its own earlier write included. A drain that the buffer does not force gives way to a DMA access that reads its way, but not to one that the core's claim on the way holds off. With ``DMA_BEFORE_DRAIN`` false such a drain goes ahead of the DMA, as in the first base.

With respin (a) the count of refused cycles follows the DMA's pending request, as the design's three flops of the port's valid do. When it reaches ``DMA_LIMIT`` (3 as in the design), or one less for a DMA write that the core's request holds off (any core request beside a partial write, a core store beside a full one), the core's request is held until the DMA is granted. While the DMA is about to go ahead, a forced drain gives way to a DMA access that reads and a DMA write needs one free entry. A DMA entry drains with the core held for one cycle after it has waited one cycle beside the core's read of way 1 (``entry_wait``), or at once beside a core store that finds no free entry, and never against a core full store.

A miss drains the store buffer, chooses the victim way by LRU among the cache ways not under repartition, reads a dirty victim into the victim line buffer, waits while its line is still in that buffer, requests the fill, writes the line and replays the missed request ahead of the two it cancelled. The repartition engine takes way 1 after waiting, holds it until no store to it is in S2 or the store buffer, reads a dirty line into the victim line buffer, writes the tag invalid, and changes the mode once no flush line is left in the partition. L2 behind the link returns the latest value of a line, or an error, at any time after the request, which the message model justifies.

The checks are these:

- every load returns, byte by byte, the value of the youngest earlier store (R1), against a reference updated in program order when a store answers
- every request is held somewhere until it is answered, and answers come in request order (R5)
- a store never drains into a line that has left the cache or into a way that left scratchpad mode, and the engine never drops a dirty line (R3)
- no fill writes a way under repartition, and a line is in at most one way
- the engine is refused its way for at most ``REPART_WAIT + SB_ENTRIES + 1`` cycles (R6)
- a DMA read returns the latest store to the scratchpad word, and a DMA write is seen by every later load
- with respin (a), the DMA is granted in every cycle in which it goes ahead, no store to its row is ahead of it and, for a write, the store buffer has room for it
- with respin (a), a DMA access is refused at most ``DMA_WAIT`` cycles, the core is held at most ``CORE_HOLD`` cycles running, and a DMA entry waits at most ``ENTRY_WAIT`` cycles running in which the DMA is neither granted nor drains an entry
- with ``WAIT_CACHE_STORES``, in the base as well, a DMA access beside a core that addresses only line 0 is refused at most ``DMA_WAIT`` cycles
- the store buffer, the replay queue and the victim line buffer never overflow
- a drain that the buffer does not force waits only for a DMA access that takes its way in that cycle
- no deadlock: a cycle without a new request moves a pipeline that holds work, unless it waits for the link or the engine is counting its wait

What we found:

- The design as written passes all checks in every pipeline run.
- With the drains of the same cycle counted as free entries, core traffic to a cache line no longer holds a DMA write off. With the core on line 0 alone, a DMA access waits at most 2 cycles with three entries and loads and full stores (8,630 states), and 3 cycles with narrow stores as well, at three entries (183,360 states) and at four (405,379 states, ``bank_pipeline_line_stores``). Each bound one lower fails. Without the count (fault 17) the core's loads and full stores of line 0 in turn hold a DMA write off without limit: the run with three entries fails ``DMA_WAIT`` 24 after 36 steps (10,614 states), with the core's load and full store repeating every two cycles from the DMA's request on.
- Only the drains that no DMA request can hold back may count. If the drain of the way that a partial DMA write reads also counts (fault 18), the drain yields to the write, and the write and a core store overflow the buffer (14 steps).
- The smallest bounds that pass with respin (a) are a DMA wait of 3 cycles, a core hold of 2 and an entry wait of 1 with the DMA on rows of its own, and 6, 4 and 1 on the core's row, where the DMA also waits for the core's stores to its row. Each bound one lower fails its check. A first version of the rule, in which a full DMA write went ahead only beside a core store, starved such a write behind a core store to its row that the core's loads kept in the buffer; the rule now holds the core for any DMA request after three refused cycles, and the bench has that case.
- A waiting DMA entry must drain with the core held (fault 21). Otherwise a core that loads the scratchpad word in every cycle keeps the entry's drain off way 1 for as long as it loads.
- DMA entries must drain ahead of the core's entries of their way (fault 20). In program order the cycle in which the core is held for the entry drains the core's older entry of way 1 instead, and the DMA's entry waits past ``ENTRY_WAIT``.
- With the present rule a waiting DMA entry drains within one cycle in both respin runs (``ENTRY_WAIT`` 1), also behind the DMA's own reads of its way, which the rule before let it wait for without a bound we could find.
- Without the wait for stores to the DMA's row (fault 9), a DMA access granted while a narrow store is in S2 or the store buffer reads the word without the store's byte, and a DMA write is overwritten by the stale bytes that the store merged.
- Without the stall of a core store in S1 until an entry is free (fault 16) the respin's run overflows the buffer: a DMA store beside a core request that is not a store takes the last free entry (row D11 of the design review), and the core's own room test is then what keeps its next store out. Before row D11 no check failed at these sizes, since a DMA store kept an entry free for the core beside any core request.
- With the respin a full core store and a full DMA write to other rows enter the buffer in one cycle. On the DMA's own row the core's store must still hold the write off: without that claim (fault 23) a core load after both returns the DMA's bytes, which the buffer forwards, while the DMA's entry drains first and the macro keeps the core's.
- With the respin a DMA write that goes ahead must find one free entry before the core is held for it. Granted on the core's rule instead (fault 22), the write and a core store overflow the buffer.
- A DMA write must leave an entry free for a core store that enters beside it (fault 10). Granted with one entry free, a DMA write and a core store go through S2 together, and the buffer overflows (14 steps, without the respin).
- A drain that the buffer does not force must give way only to a DMA access that the core's claim does not hold off (fault 14). Otherwise a full store to the scratchpad word, which claims way 1 without reading it, keeps a DMA read off, and the drain of way 1 waits for nothing (5 steps).
- With the first base order, in which a drain that the buffer does not force goes ahead of the DMA, the respin cannot give the DMA the cycle after its losses (6 steps). A drain that the buffer forces must give way as well in that cycle (fault 11, 6 steps).
- Cycles waiting for a store to the DMA's row must count (fault 13). Otherwise each core store to the row costs the DMA its S2, merge and drain cycles besides the one cycle that counts, and the DMA waits past the limit (9 steps).
- With the respin a full DMA write must not lose its way to core loads (fault 19): with the base's claim kept in the respin, the DMA is not granted in a cycle in which it goes ahead.
- With the stall for a free entry, removing the engine's hold of the core after its wait (fault 8) no longer fails a check at this size. A stream of full stores to the way waits for entries, and the engine gets the way in one of those cycles. The rule stays in the design, and fault 8 is recorded as a run that passes.
- With two entries and ``DRAIN_AHEAD`` 1 every store drains ahead of the core, so fault 7 runs with three entries.
- The engine's longest wait after its wait was two cycles in the first run and three in the second, where stores to way 0 keep entering the buffer while the stores to way 1 drain. Each lost cycle drains one store to the engine's way, so we check ``REPART_WAIT + SB_ENTRIES + 1``. With the design's 16 cycles and four entries the same argument gives the way to the engine by the 22nd cycle of asking.
- S2 must forward from the entry that entered the store buffer at the last edge and is still merging. Without it a load one cycle behind a narrow store reads the old byte, also when both come out of the replay buffer after a miss (fault 1).
- A repartition must not start on a way in which the miss unit has chosen its victim and not yet written the fill, or the fill lands in a way under repartition (fault 5). The plan states only that no fill allocates into such a way.
- A store must be able to drain in a cycle in which no core access is granted. If drains only use the slot left by a core access, a store stays in the buffer for as long as the core is idle, and the engine's hold and a miss's wait for the store buffer never end (fault 7).
- Two replay entries are enough. A third request is never taken behind a miss, because ``req_ready`` falls at the edge after the miss.

What we decided in writing it:

- One set and two ways. Way 0 stays a cache way and way 1 is the one that repartitions, in both directions. A line is one word of two bytes, so the victim read and the fill write take one cycle each (four in the design).
- Every store writes the inverse of the value it replaces, in program order, so that a lost, stale or reordered store always shows and the core needs no choice of values. In the first run only line 0 is stored to, and line 1, which always holds 0, only forces evictions. The second run replaces line 1 with the scratchpad word and keeps line 0 to full stores. Together they cover narrow stores to a cache line and to the scratchpad, but no single run has both. The run with both did not finish in five minutes.
- ``REPART_WAIT`` is 2 and the store buffer has two entries, three in the runs with DMA rows and the respin, and four in ``bank_pipeline_line_stores`` (16 and four in the design).
- The store-buffer match of S1 is taken as the set of entries present in S2, which includes the store that was in S2 one cycle earlier.
- The engine holds the way from its grant until the tag is written, and the core cannot enter S1 for the way during that time, so only S2 and the store buffer need checking for stores. The engine's wait for stores to its way includes a DMA write in S2, since a write of both bytes can be granted beside the engine.
- A DMA write writes the inverse of the bytes it sets. The core's reference takes it as it enters the store buffer, after a load granted beside it in S1 has been answered, since such a load reads the macro and no entry. A DMA access to a cache way gets its error without a grant. The DMA has one access in flight and sends the next only once a write has left S2, which is sooner than the design's DMA port.
- The first run has no DMA. With DMA reads, and with the drains per way and the stall for a free entry of this model, it explored 17 million states in five minutes on two threads without finishing. The second run has DMA reads and writes of the scratchpad word with the engine.
- The respin runs leave the engine out (``ENGINE_RUN`` false): way 1 is scratchpad from reset on. The design's engine never holds a scratchpad way, while the model's engine holds way 1 on its way back to cache, so the model's engine holds the DMA off and its cycles are left out of the respin's checks. ``bank_pipeline_dma_rows`` and ``bank_pipeline_respin`` give the DMA two rows of way 1 that the core does not address, so that only its own writes hold it back and its entries can wait beside its next access. ``bank_pipeline_respin_row`` gives the DMA the core's scratchpad word and checks its data as well.
- ``WAIT_CACHE_STORES`` keeps the core of the second run off the scratchpad word, so that only its traffic to line 0 and the DMA's own entries can refuse the DMA, and checks the DMA's wait in the base. ``LINE_NARROW_STORES`` adds narrow stores to line 0 to the second run's stream. ``bank_pipeline_line_stores`` sets both.
- The lost cycle of a waiting DMA entry takes the core's request for way 1 without a DMA request in S1, as the design does, whose DMA way decode is not qualified by the DMA's valid.
- The entry check counts cycles in which the DMA gets nothing, so that a DMA read that takes the freed cycle ahead of the entry counts as the DMA's win.
- Every request, store or load, gets one answer. A store answered with an error changes nothing.
- Deadlock is checked in the rule ``clock`` itself. Rumur's own check looks for states whose every rule leaves them unchanged, and DMA requests and repartition commands can keep changing a stuck pipeline's state, so that check alone missed the deadlock of fault 7. Rumur's liveness check did not finish the first run in five minutes and made the second run six times longer. The check we use is slightly stronger than freedom from deadlock, since it also asks that the store buffer drains while the core is idle.

What it leaves out: more than one set (the walk across sets), four-word lines, tag parity errors, more than one scratchpad row in a run that also checks data, the ``SPM_BASE`` decode, ``rst_n``, the engine in the respin runs, DMA in the first run, and the throughput of the drain rule (57.6 GB/s and the R2 pattern), which the workload run measures. Partial DMA writes set one of two bytes, so a write with some strobes clear is a single case. Runs with two store-buffer entries force every drain, so the order of the DMA and a drain that is not forced is checked only in ``bank_pipeline_dma_rows`` and the respin runs. The core's longest stall from all causes is not checked by ``make model``, and neither is the number of cycles that the core loses for each DMA access.

Fault runs
----------

Each entry removes one rule. The table gives the check that caught it, the states explored and the number of rule firings in the shortest trace. Pipeline faults 12 and 15 removed rules that the respin no longer has, and their numbers are not used.

.. list-table::
   :header-rows: 1
   :widths: 12 6 38 30 8 6

   * - model
     - fault
     - rule removed
     - check that fails
     - states
     - steps
   * - message
     - 1
     - the miss waits for its own victim line (both rules)
     - fill data is not the latest store
     - 3,048
     - 11
   * - message
     - 2
     - the L2 read waits for the write response of its line
     - fill data is not the latest store
     - 12,179
     - 15
   * - message
     - 3
     - the top counts reserved entries as occupied
     - reserved entries are free
     - 48,810
     - 21
   * - message
     - 4
     - the L2 side drops its writes at ``rst_n``
     - write response for an entry not being written
     - 4,343
     - 13
   * - message
     - 5
     - the L2 side drops its reads at ``rst_n``
     - fill beat without a miss
     - 58
     - 4
   * - message
     - 6
     - the partition honours ``in_err``
     - fill data is not the latest store
     - 55
     - 4
   * - message
     - 7
     - DMA write data follows the header
     - DMA data without a header
     - 62
     - 3
   * - message
     - 8
     - DMA requests are answered in order
     - DMA response out of order
     - 285
     - 5
   * - message
     - 9
     - a flushed line is no longer dirty in the cache
     - a line is dirty in at most one place
     - 378
     - 7
   * - message
     - 10
     - an entry is freed on an error response
     - the link drains
     - 1,377,888
     - 51
   * - message
     - 11, 12
     - one of the two rules of fault 1
     - none (passes)
     - 3,037,760 and 2,002,368
     - 
   * - message
     - 13
     - a victim line waits for its reservation
     - deadlock
     - 321,411
     - 32
   * - message
     - 13 with respin (b)
     - a victim line waits for its reservation
     - a demand line never waits behind a withheld flush line
     - 43,355
     - 20
   * - message
     - 14 with respin (b)
     - a demand request goes ahead of a waiting flush request
     - a demand line never waits behind a withheld flush line
     - 44,689
     - 20
   * - pipeline
     - 1
     - S2 forwards from the merging entry
     - load did not return the latest store
     - 12,817
     - 11
   * - pipeline
     - 2
     - the engine waits for stores to its way
     - store drains into a line that has left the cache
     - 215,189
     - 23
   * - pipeline
     - 3
     - the request taken at the edge of a miss is kept
     - every request taken is held until it is answered
     - 49
     - 3
   * - pipeline
     - 4
     - the engine goes ahead of the core after its wait
     - the engine gets its way within the limit
     - 49,027
     - 15
   * - pipeline
     - 5
     - a repartition waits for a fill into its way
     - fill into a way under repartition
     - 85,087
     - 17
   * - pipeline
     - 6
     - a miss waits for its line to leave the victim line buffer
     - load did not return the latest store
     - 341,712
     - 26
   * - pipeline
     - 7
     - a store drains with no core access granted (three entries)
     - the pipeline is stuck
     - 11,460
     - 11
   * - pipeline
     - 8
     - the engine keeps the core off the way after its wait
     - none (passes)
     - 3,701,906
     - 
   * - pipeline
     - 9
     - a DMA access waits for core stores to its row
     - DMA read did not return the latest store
     - 17,480
     - 8
   * - pipeline
     - 10
     - a DMA write waits in S1 for two free entries (two DMA rows)
     - store buffer overflow
     - 323,927
     - 14
   * - pipeline
     - first order
     - a drain that is not forced gives way to the DMA (with respin (a))
     - the DMA wins the cycle after its losses
     - 31,647
     - 6
   * - pipeline
     - 11
     - respin (a): a forced drain gives way to the DMA after its losses
     - the DMA wins the cycle after its losses
     - 55,202
     - 6
   * - pipeline
     - 13
     - respin (a): waits for a store to the DMA's row are lost cycles (the DMA on the core's row)
     - the DMA waits at most ``DMA_WAIT`` cycles
     - 196,108
     - 9
   * - pipeline
     - 14
     - a drain gives way only to a DMA access that the core's claim does not hold off (two DMA rows)
     - a drain waits only for a DMA access that takes its way
     - 6,293
     - 5
   * - pipeline
     - 16
     - a core store waits in S1 for a free entry (with respin (a))
     - store buffer overflow
     - 534,157
     - not recorded
   * - pipeline
     - 17
     - a DMA store counts the sure drains of its cycle as free entries (``bank_pipeline_line_stores``)
     - the DMA waits at most ``DMA_WAIT`` cycles
     - 195,708
     - 16
   * - pipeline
     - 18
     - only drains that no DMA request holds back count as free entries (two DMA rows)
     - store buffer overflow
     - 320,937
     - 14
   * - pipeline
     - 19
     - a full DMA write loses its way only to a core store (with respin (a))
     - the DMA wins the cycle after its losses
     - not recorded
     - not recorded
   * - pipeline
     - 20
     - DMA entries drain ahead of the core's entries of their way (with respin (a))
     - a DMA entry waits at most ``ENTRY_WAIT`` cycles for the DMA's next grant or drain
     - 473,064
     - 9
   * - pipeline
     - 21
     - respin (a): a waiting DMA entry drains with the core held
     - a DMA entry waits at most ``ENTRY_WAIT`` cycles for the DMA's next grant or drain
     - not recorded
     - not recorded
   * - pipeline
     - 22
     - respin (a): a DMA write that goes ahead needs one free entry
     - store buffer overflow
     - not recorded
     - not recorded
   * - pipeline
     - 23
     - respin (a): a full core store holds a full DMA write off on the DMA's row
     - load did not return the latest store
     - 608,031
     - not recorded

Scenarios for the bench
-----------------------

Each scenario comes from a trace of a fault run, written for the top-level ports. Way w is a cache way that is repartitioned in the scenario, and A and B are lines of one set that both map into the partition under test.

1. Narrow store and load back to back (pipeline fault 1, R1).

   1. Load A so that it is cached.
   2. Store one byte of word 0 of A, and in the next cycle load word 0 of A.
   3. Repeat with the store and the load taken behind a miss on B, so that both are replayed back to back.
   4. Repeat with a second narrow store to the other byte instead of the load, then load the word.
   5. Every load must return the new byte next to the old one, and the final word must hold both stores.

2. Three requests across a miss (pipeline fault 3, R5).

   1. With A not cached, drive loads of A, B and A in three consecutive cycles, keeping ``req_valid`` high while ``req_ready`` is 1.
   2. The first load misses, and ``req_ready`` falls one edge later.
   3. Repeat with one idle cycle after the first load, so that the second load is taken at the edge at which the miss is found.
   4. Every load must get exactly one response, in request order, with the right data.

3. Repartition behind a buffered store (pipeline faults 2 and 7, R3).

   1. Cache A in way w and store one byte of A, so that the store sits in the store buffer.
   2. In the next cycle write ``REPART_CMD`` for way w to scratchpad, and let the core either go idle or issue loads of A.
   3. The store must drain and the line must be written back with the new byte, and ``REPART_STATUS`` must fall.
   4. Read A again afterwards and compare.

4. Repartition under a steady stream (pipeline faults 4 and 8, R6).

   1. Cache A in way w and B in another way.
   2. Start a repartition of way w while the core issues one request per cycle: first loads of A and B, then full stores to A, then a mix with narrow stores so that the store buffer is full.
   3. ``REPART_STATUS`` must fall while the stream still runs. The engine waits at most 21 cycles for each set (16, and one for each store to way w in the store buffer or S2).
   4. Every store to A must be in L2 or in a later read of A.

5. Repartition against a fill in flight (pipeline fault 5).

   1. Let LRU point at way w and miss on a line, so that the miss unit chooses way w.
   2. Hold the L2 read response, write ``REPART_CMD`` for way w, then release the response.
   3. The fill must go into another cache way or the repartition must start only after the fill, and no line may stay valid in way w after the walk.

6. Refetch of a dirty line that is still in the partition (message fault 1, pipeline fault 6, R4).

   1. Fill the victim buffer by holding ``l2_awready`` or ``l2_bvalid`` low while other lines are evicted, until ``VICTIM_FREE`` reads 0.
   2. Store to A, then evict A (by misses that choose its way, or by a repartition of its way), so that A waits in a victim line buffer.
   3. Load A.
   4. No L2 read of A may be issued before the write of A, and the load must return the stored data once the victim buffer drains.

7. Refetch while the writeback is in flight (message fault 2).

   1. Store to A and evict it, and let the victim buffer take it.
   2. Hold the write response of A's write, then load A.
   3. The read of A must not appear on ``l2_ar*`` until the write response has returned, and the load must return the stored data.

8. Victim buffer full (message fault 3).

   1. Hold ``l2_awready`` low and evict dirty lines from all four partitions until ``VICTIM_FREE`` reads 0, then evict one more.
   2. Release the write channel.
   3. Every evicted line must reach L2 exactly once with its data, and ``VICTIM_FREE`` must return to 64.

9. Reset with L2 transactions outstanding (message faults 4 and 5, R8).

   1. Start a fill of A and hold its read data, and evict a dirty line whose write response is held.
   2. Assert ``rst_n`` for four cycles, with the L2 model dropping its outstanding transactions as its ARESETn requires.
   3. After the tag initialisation, miss on A again and evict a line.
   4. ``VICTIM_FREE`` must read 64 after the reset, the new fill must return L2's current data, and no response from before the reset may appear.

10. Fill error on the first beat (message fault 6, R11).

    1. Miss on A with ``SLVERR`` on the first beat of the fill and OKAY on the second.
    2. Repeat with the error on the second beat only.
    3. Each missed access must get ``rsp_err``, ``FILL_ERR_LOG_N`` must hold A, and the next load of A must miss and return good data.

11. DMA write with late data and a read behind it (message faults 7 and 8).

    1. Send a DMA write burst address to a scratchpad way of one partition and hold its write data for ten cycles.
    2. Send a DMA read burst to the same partition in the meantime, while that partition also has a miss in flight.
    3. Release the write data.
    4. Both bursts must complete with one response each, and the partition's DMA responses must keep request order.

12. Flush of dirty lines counted once (message fault 9).

    1. Make n lines of way w dirty.
    2. Repartition way w to scratchpad.
    3. ``FLUSH_LINES`` must grow by n, L2 must see exactly n writes with the stored data, and a later load of each line must miss.

13. Writeback errors in a row (message fault 10, R11).

    1. Answer every write with ``SLVERR`` while more than 64 dirty lines are evicted.
    2. ``WB_ERR_LOG`` must hold the first line, ``VICTIM_FREE`` must return to 64, and the core must keep running without a hang.

14. DMA behind the core on a scratchpad way, respin revision only (pipeline runs with the first order and faults 11, 13, 20 and 21).

    1. Set way w to scratchpad. Let a DMA read of row r wait while the core sends a load, a full store and a load to other rows of way w in consecutive cycles, so that the store's entry waits in the store buffer.
    2. Repeat with full stores to other rows of way w placed so that three core entries force drains in the DMA's fourth cycle.
    3. Repeat with the core's stores going to row r itself, full and narrow, one every fourth cycle, with loads of way w between them.
    4. Repeat each with a DMA write, and with the core's stores to a cache way between the loads.
    5. Let a DMA write to row r enter the store buffer behind two core stores to other rows of way w, load way w in every cycle from then on, and send a DMA read of row r, so that the read waits for the write's entry.
    6. Let a DMA write with every strobe set enter the store buffer behind a core store to another row of way w, and load way w in every cycle from then on with no further DMA access. The DMA's entry must drain ahead of the core's entry in the cycle in which the core is held, the fourth.
    7. In the first two cases the DMA must be granted in the fourth cycle, and the core's next request must wait exactly that cycle. No DMA access may wait more than the plan's worst case, every store and DMA write must land, and the core must see the DMA's data in program order.

15. DMA write beside core stores to a cached line (pipeline faults 17 and 18).

    1. Cache line A. Send one narrow store to A, then loads and full stores of A in turn in every cycle, and a DMA write to a scratchpad way 20 cycles in.
    2. Repeat with a DMA write that sets only some strobes, and with core stores to other rows of the DMA's way between the stores to A.
    3. The DMA write must be answered while the stream still runs, and every store must land.

