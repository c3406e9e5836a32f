Interface
=========

CASEMENT-L1D is seen from outside through four load-store ports, one AXI4 master to L2, one AXI4 slave for the cluster DMA and one AXI4-Lite slave for configuration. This note gives every port and register, and the outcome wherever two requests can meet on one address or resource. It is written so that a testbench can be built from it alone.

All signals are active high unless the name ends in ``_n``. Every interface but AXI4-Lite is synchronous to ``clk``. A transfer on a valid/ready pair happens at a rising edge of its clock at which both are 1. Bit vectors are little-endian, so byte ``b`` of a 128-bit word is bits ``8b+7:8b``.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns)
   * - ``clk_cfg``
     - in
     - AXI4-Lite clock, 450 MHz, divided from ``clk`` in the SoC. Its rising edges coincide with every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, synchronous to ``clk``, active low. It is ARESETn of the L2 master and DMA slave interfaces.
   * - ``rst_cfg_n``
     - in
     - reset of the ``clk_cfg`` domain, synchronous to ``clk_cfg``, active low. It is ARESETn of the AXI4-Lite interface.
   * - ``scan_en``
     - in
     - scan shift enable. It is 0 in functional operation.
   * - ``scan_in[11:0]``
     - in
     - scan chain inputs. Chains 0 to 7 belong to the partitions (chains 2N and 2N+1 to partition N), chains 8 to 10 to the top's ``clk`` registers and chain 11 to its ``clk_cfg`` registers.
   * - ``scan_out[11:0]``
     - out
     - scan chain outputs, in the same order

A reset must stay asserted for at least four cycles of its own clock. In scan shift, both clock ports carry the tester's 100 MHz clock and ``scan_en`` is 1. The contents of the scan chains are not defined after shift, so ``rst_n`` and ``rst_cfg_n`` must be asserted before functional operation.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone resets every ``clk`` register. The top registers ``rst_n`` once for each partition, each load-store port, each east link stage, the victim buffer, the L2 master, the DMA slave and the configuration registers, and every unit is reset by its own copy. The ``clk`` registers therefore clear one cycle after the first edge at which ``rst_n`` is low, and they leave reset one cycle after ``rst_n`` rises. Each partition registers its ``rst_n`` pin once more, so the partitions' units clear and leave reset one cycle after the top's.

We call E the first rising edge of ``clk`` at which ``rst_n`` is low. A transfer at edge E is dropped with the rest of the traffic in flight. In the cycle after E the units still hold their state from before the reset, so every ready and valid output of the ``clk`` domain is masked with its unit's copy of ``rst_n``, which is already low. From that cycle until the copies rise again:

- the load-store ports hold ``req_ready`` and ``rsp_valid`` at 0, and requests in flight get no response,
- the DMA slave holds every ready and valid output at 0, and transactions in flight get no response,
- the L2 master holds every valid and ready output at 0, and its outstanding reads and writes are dropped, since the L2 side is reset by the same ARESETn,
- every AXI4-Lite access whose response is not yet valid in the cycle after edge E completes with SLVERR, and a response that is already valid keeps its value. An access that the slave takes, or holds behind another, at a ``clk_cfg`` edge at which the configuration registers are in reset never reaches them, so a write so answered has no effect.

So no port takes part in a transfer after edge E while ``rst_n`` or a copy of it is low, whatever the other side drives.

Lines held in the caches, in the partitions' victim line buffers and in the victim buffer are lost at ``rst_n``, dirty ones included. After ``rst_n`` rises, the way modes are all cache, ``SPM_BASE`` is 0 and every counter and log is 0. Each partition then writes its 64 tag sets invalid, which takes 64 cycles, and keeps its load-store port and its DMA path not ready until that is done. We call R the first edge at which ``rst_n`` is high again. The DMA slave may accept an address from edge R+2 on, and it then waits for the partition.

``rst_cfg_n`` alone resets only the AXI4-Lite slave. An access outstanding at that moment is dropped, and it may or may not have taken effect. ``cfg_irq`` is 0 from the first ``clk_cfg`` edge at which ``rst_cfg_n`` is low. Way modes, ``SPM_BASE``, logs and counters keep their values, and core, DMA and L2 traffic continues undisturbed.

Load-store ports
----------------

Each core N has one port with the prefix ``coreN_``, served by partition N. The partition's own port has the same names with the prefix ``core_``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - dir
     - description
   * - ``req_valid``
     - in
     - request valid. A request that has not been taken may be changed or withdrawn.
   * - ``req_ready``
     - out
     - request ready, driven by a register and masked at the top with the port's copy of ``rst_n``
   * - ``req_we``
     - in
     - 1 for a store, 0 for a load
   * - ``req_addr[37:4]``
     - in
     - address of the 16-byte word
   * - ``req_wstrb[15:0]``
     - in
     - byte strobes of a store. A store with no strobe set is legal, writes no byte and leaves its line clean. On a miss it still fetches the line and counts in ``MISS_COUNT_N``. Ignored for a load.
   * - ``req_wdata[127:0]``
     - in
     - store data
   * - ``rsp_valid``
     - out
     - response valid for one cycle. The core always takes a response.
   * - ``rsp_rdata[127:0]``
     - out
     - load data. It is 0 for a store and for an error response.
   * - ``rsp_err``
     - out
     - error response, valid with ``rsp_valid``

Every request, load or store, gets exactly one response, and responses come in request order. A request with ``rsp_err`` set changes nothing.

Address decode
~~~~~~~~~~~~~~

An address is a scratchpad address when ``req_addr[37:14]`` equals ``SPM_BASE[37:14]``. It selects way ``req_addr[13:12]`` at row ``req_addr[11:4]``, with no tag check. If that way is in scratchpad mode, the access is served from its data macros. If it is a cache way, the response has ``rsp_err`` set.

Every other address is cacheable. The cache is 4-way set associative over the ways in cache mode, with 64-byte lines, set ``addr[11:6]``, word ``addr[5:4]`` and tag ``addr[37:12]``. It is write-back and write-allocate, so a store miss fetches the line and then writes it. The victim is the lowest-numbered invalid cache way if the set has one, and otherwise is chosen by a 3-bit tree pseudo-LRU among the cache ways, so with four cache ways the two lines used last in a set are never the next victim. With fewer than four eligible cache ways, the tree walk takes the other side of a node whose side holds none, and a way under repartition is not eligible. The tree is updated on every cache hit, load or store, the replay of a miss included, and not on the miss itself. When no way is in cache mode, a cacheable access gets ``rsp_err``.

Timing
~~~~~~

A request that the core drives after edge N and that is taken at edge N+1 gives its response in the cycle after edge N+3, and the core samples it at edge N+4. This 4-cycle latency holds without contention for every load hit, scratchpad read and store that hits. Loads and full stores (all 16 strobes set) in any mix run at one request per cycle. Narrow stores (fewer than 16 strobes) that hit a cache way read and merge the old word, and a stream of them runs at one per two cycles on average.

``req_ready`` is a register output. When the pipeline stops, for a miss or because a higher priority requester holds a way, ``req_ready`` falls at the next edge. Requests already taken are kept and served in order, so the core never needs to resend.

Latency grows with contention for a way (fill writes, victim reads, a full store buffer, the repartition engine and, for DMA, the core) and with misses. A DMA write needs a free store-buffer entry and, unless all its strobes are set, a cycle of its way to read the word it merges into. A miss is served after the line's fill, which includes the L2 read latency and, for a dirty victim, the time to move the victim into a victim line buffer.

Program order
~~~~~~~~~~~~~

A load returns, byte by byte, the value of the youngest earlier store of the same core to that byte, wherever that store is (store buffer, cache, victim line buffer, victim buffer or L2). Stores of one core take effect in program order.

The four partitions are not coherent with each other. A line that is written through one partition and read or written through another gives a free outcome until the writer's copy has been written back and the reader's copy has been evicted. Software uses separate lines, or the scratchpads and the DMA, to share data.

L2 master
---------

A 256-bit AXI4 master with the prefix ``l2_``. It reads whole lines for fills and writes whole lines from the victim buffer. Every burst is two beats of 32 bytes, INCR, aligned to 64 bytes.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - description
   * - ``l2_arvalid``, ``l2_arready``
     - out, in
     - read address handshake
   * - ``l2_arid[1:0]``
     - out
     - the partition that missed. Reads of one partition return in order.
   * - ``l2_araddr[37:0]``
     - out
     - line address, bits 5:0 are 0
   * - ``l2_arlen[7:0]``, ``l2_arsize[2:0]``, ``l2_arburst[1:0]``
     - out
     - fixed at 1, 5 and INCR (01)
   * - ``l2_rvalid``, ``l2_rready``
     - in, out
     - read data handshake
   * - ``l2_rid[1:0]``, ``l2_rdata[255:0]``, ``l2_rresp[1:0]``, ``l2_rlast``
     - in
     - read data. The first beat carries bytes 31:0 of the line.
   * - ``l2_awvalid``, ``l2_awready``
     - out, in
     - write address handshake
   * - ``l2_awaddr[37:0]``
     - out
     - line address, bits 5:0 are 0
   * - ``l2_awlen[7:0]``, ``l2_awsize[2:0]``, ``l2_awburst[1:0]``
     - out
     - fixed at 1, 5 and INCR (01)
   * - ``l2_wvalid``, ``l2_wready``
     - out, in
     - write data handshake. All 32 byte strobes are implied set, so there is no ``wstrb``.
   * - ``l2_wdata[255:0]``, ``l2_wlast``
     - out
     - write data, first beat bytes 31:0
   * - ``l2_bvalid``, ``l2_bready``, ``l2_bresp[1:0]``
     - in, out, in
     - write response. All writes use one ID, so responses return in order.

``l2_rready`` and ``l2_bready`` may be held low for some cycles when a partition's link is busy. The master never issues a write whose data it does not already hold, and it may send write data before or after the address. A read response with ``rresp`` of SLVERR or DECERR on either beat leaves the line invalid, answers the missed access with ``rsp_err`` and is logged in ``FILL_ERR_LOG``. A write response with an error is logged in ``WB_ERR_LOG``, and the line is lost.

DMA slave
---------

A 128-bit AXI4 slave with the prefix ``dma_`` and 4-bit IDs, through which the cluster DMA reaches the scratchpads. It decodes a 64 KB window: ``addr[15:14]`` is the partition, ``addr[13:12]`` the way and ``addr[11:0]`` the byte offset in the way.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - signal
     - dir
     - description
   * - ``dma_awvalid``, ``dma_awready``
     - in, out
     - write address handshake
   * - ``dma_awid[3:0]``, ``dma_awaddr[15:0]``, ``dma_awlen[7:0]``, ``dma_awsize[2:0]``, ``dma_awburst[1:0]``
     - in
     - write address
   * - ``dma_wvalid``, ``dma_wready``
     - in, out
     - write data handshake
   * - ``dma_wdata[127:0]``, ``dma_wstrb[15:0]``, ``dma_wlast``
     - in
     - write data
   * - ``dma_bvalid``, ``dma_bready``
     - out, in
     - write response handshake
   * - ``dma_bid[3:0]``, ``dma_bresp[1:0]``
     - out
     - write response
   * - ``dma_arvalid``, ``dma_arready``
     - in, out
     - read address handshake
   * - ``dma_arid[3:0]``, ``dma_araddr[15:0]``, ``dma_arlen[7:0]``, ``dma_arsize[2:0]``, ``dma_arburst[1:0]``
     - in
     - read address
   * - ``dma_rvalid``, ``dma_rready``
     - out, in
     - read data handshake
   * - ``dma_rid[3:0]``, ``dma_rdata[127:0]``, ``dma_rresp[1:0]``, ``dma_rlast``
     - out
     - read data

Bursts are INCR with any length up to 256 beats and any size up to 16 bytes. The address of each beat is the start address aligned down to the size and then incremented by the size, as AXI4 defines. Each beat is one access to the 16-byte word that holds it. A read beat returns that whole word, and a write beat writes the bytes whose strobes are set. A burst of type FIXED or WRAP gets SLVERR (``rdata`` 0) on every beat and changes nothing.

A beat that addresses a way in cache mode gets SLVERR (``rdata`` 0) and changes nothing, while the other beats of the burst are served. The write response is SLVERR if any beat of the burst got SLVERR, and OKAY otherwise. The slave serves one write burst and one read burst at a time, and gives write responses in the order of the write addresses and read data in the order of the read addresses. It sends a read beat to a partition only while its two-beat read data buffer has room for that beat's data and every earlier one, so ``rready`` held low stops the read burst and no other traffic. A read and a write outstanding at the same time are not ordered against each other. Accesses of the DMA to one partition take effect in the order in which the slave issues them.

AXI4-Lite configuration
-----------------------

A 32-bit AXI4-Lite slave with the prefix ``cfg_``, clocked by ``clk_cfg``. It forwards each access to the configuration registers, which are ``clk`` registers reset by ``rst_n``, and returns their response. One access is handled at a time, and a write is handled before a read that arrives in the same cycle.

The configuration registers take each request into a ``clk`` register before they decode it. With ``rready`` or ``bready`` held at 1, the response handshake therefore comes four ``clk_cfg`` cycles after the read address handshake, or after the later of the write address and write data handshakes. An access that waits for another, such as a read that arrives with a write, starts after that access's response handshake, and its own response comes four ``clk_cfg`` cycles later.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - description
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``
     - in, out, in
     - write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - in, out, in, in
     - write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - out, in, out
     - write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``
     - in, out, in
     - read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out, in, out, out
     - read data
   * - ``cfg_irq``
     - out
     - interrupt, a ``clk_cfg`` register. It is 1 while any bit of ``IRQ_STATUS`` is 1, and 0 from the first ``clk_cfg`` edge at which ``rst_cfg_n`` is low.

Registers
~~~~~~~~~

Offsets are bytes, and bits 1:0 of an address are ignored. Writes honour the byte strobes. A byte whose strobe is clear keeps its value in a RW register and is written as 0 in a WO or RW1C register, so a ``REPART_CMD`` write with no strobe set starts nothing. A read or write of an offset that is not listed gets SLVERR. A write to a read-only register is ignored and answered OKAY. Every register resets to the value given at ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 10 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``SPM_BASE_LO``
     - RW
     - 0
     - bits 31:14 are ``SPM_BASE[31:14]``. Bits 13:0 read 0.
   * - 0x004
     - ``SPM_BASE_HI``
     - RW
     - 0
     - bits 5:0 are ``SPM_BASE[37:32]``. Bits 31:6 read 0.
   * - 0x010
     - ``WAY_MODE``
     - RO
     - 0
     - bit 4N+w is 1 when way w of partition N is in scratchpad mode
   * - 0x014
     - ``REPART_CMD``
     - WO
     - 0
     - a write starts a repartition: bits 1:0 way, bits 5:4 partition, bit 8 target mode (1 scratchpad, 0 cache). Reads 0.
   * - 0x018
     - ``REPART_STATUS``
     - RO
     - 0
     - bit N is 1 while partition N is repartitioning. It rises with the write that starts the command and falls one ``clk`` cycle after the engine has finished, because the engine's status is registered once at the top.
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit N: tag parity error in partition N. Bit 4+N: fill error of partition N. Bit 8: writeback error. Writing 1 clears a bit and releases its log. A log keeps its value after its status bit is cleared, until it takes the next error of its kind.
   * - 0x024
     - ``ERR_INJECT``
     - WO
     - 0
     - writing 1 to bit N makes partition N write its next tag with inverted parity. Reads 0.
   * - 0x030 + 4N
     - ``PARITY_LOG_N``
     - RO
     - 0
     - first tag parity error of partition N since its status bit was cleared: bits 5:0 set, bits 9:8 way
   * - 0x040 + 4N
     - ``FILL_ERR_LOG_N``
     - RO
     - 0
     - ``addr[37:6]`` of the first fill error of partition N since its status bit was cleared
   * - 0x050
     - ``WB_ERR_LOG``
     - RO
     - 0
     - ``addr[37:6]`` of the first writeback error since bit 8 was cleared
   * - 0x060
     - ``FLUSH_LINES``
     - RO
     - 0
     - number of flush lines that the victim buffer has accepted from repartition engines, wrapping at 2\ :sup:`32`
   * - 0x064
     - ``VICTIM_FREE``
     - RO
     - 64
     - free entries in the victim buffer
   * - 0x070 + 4N
     - ``MISS_COUNT_N``
     - RO
     - 0
     - miss requests sent by partition N, wrapping at 2\ :sup:`32`

A command reaches its partition one ``clk`` cycle after the write, through a register stage at the top. A write to ``REPART_CMD`` while partition N is repartitioning is ignored and answered with SLVERR. A command that asks a way for the mode it already has completes without a walk.

Software changes ``SPM_BASE`` only while no core has a scratchpad access outstanding. Accesses in flight during the change give a free outcome.

Repartition
-----------

A repartition changes the mode of one way of one partition. From cache to scratchpad, the engine first waits until a fill already allocated to the way has written its tag or ended with an L2 error, and no new fill allocates into the way from the command on. The engine then walks the 64 sets of the way one at a time. For each set it blocks core and DMA access to the way, waits until no store to that way is in the pipeline or the store buffer, reads the tag and, for a valid dirty line, the four words into a victim line buffer, writes the tag invalid and releases the way. A dirty line needs a victim-buffer entry from the top. The engine asks for it before it blocks the way, so that the core keeps the way while the entry is pending, and blocks the way once the entry is granted. Only a line that a store makes dirty after the engine has blocked the way waits for its entry with the way blocked. Dirty lines go to the victim buffer as flush lines and are written to L2. No fill allocates into the way during the walk. When every set is done and every flush line of the walk has left the partition, the way changes mode and ``REPART_STATUS`` bit N falls.

From scratchpad to cache, the engine writes the 64 tags of the way invalid and then changes the mode.

The engine waits 16 cycles for a way that the core keeps busy, after which it takes the way ahead of the core. A store buffer with three or more entries still drains ahead of the engine, so the engine can wait up to 21 cycles for the way in all. The first set can also wait for a fill already allocated to the way, and a dirty line for its victim-buffer entry. The contents of a way's data macros are not defined after it becomes scratchpad, so software writes a scratchpad before reading it.

Interrupts and errors
---------------------

Errors are reported and never dropped.

- A tag parity error on a lookup invalidates that line, without writing it back, sets ``IRQ_STATUS`` bit N and ``PARITY_LOG_N``, and the access continues as a miss. Parity is checked on the tag word of every cache way that a lookup reads, valid or not.
- An L2 read error on a fill answers the missed access with ``rsp_err``, leaves the line invalid, and sets bit 4+N and ``FILL_ERR_LOG_N``. The requests behind it are served normally.
- An L2 write error sets bit 8 and ``WB_ERR_LOG``.

Each log keeps its first error until software clears the status bit. A tag parity or fill error is in ``IRQ_STATUS`` before the access that met it is answered, and a write-back error within two ``clk`` cycles of its L2 write response. ``cfg_irq`` follows within three ``clk`` cycles and stays 1 while any status bit is 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a store, then a load or store of the same core to the same word, back to back
     - The load sees the store, and the second store merges onto the first. Narrow stores behave the same.
   * - core and DMA on one scratchpad word, both outstanding
     - The order is free. The result is as if the two accesses were done one at a time, and a byte written by only one of them takes its value. A DMA read never returns a mix of bytes from a core store's before and after. When core and DMA want one way in the same cycle, the core wins. A DMA write with all 16 strobes set reads nothing, but it also waits while the core's request of the same cycle is for its way, a load as well as a store. In the respin revision a DMA write with all 16 strobes set waits only for a core store to its way that merges or is to its row, and is taken beside a core load or a full core store to another row. After three refused cycles of a DMA request (two for a DMA store that the core's request holds off) the core's request waits until the DMA request is granted. A DMA write waiting in the store buffer drains with the core's request held for one cycle, after it has waited one cycle while the core reads its way, or at once when a core store finds no free entry.
   * - core and DMA on different ways of one partition
     - Both are served in the same cycle, a core store and a DMA write included.
   * - a load that misses on a dirty line this partition has just evicted
     - The load returns the evicted dirty data. The miss waits while the line is in a victim line buffer, and the L2 read waits while the line's write is in the victim buffer without its response.
   * - fill and writeback of one line
     - L2 sees the write before the read.
   * - victim buffer full
     - Victim and flush lines wait in the partitions' victim line buffers. A partition's miss request waits until every victim line that the partition sent before it is in the victim buffer.
   * - repartition from cache to scratchpad under core traffic to the way
     - Stores to the way are never lost. A store to a set that the engine has not reached yet is written back when it gets there. Hits are served until the engine reaches their set, and misses allocate into the other cache ways.
   * - scratchpad or DMA access to a way whose mode changes
     - The mode at the access's pipeline grant decides, so an access in flight at the change may be served either way.
   * - two repartition commands to one partition
     - The second gets SLVERR while the first runs.
   * - ``rst_n`` with any traffic outstanding
     - See reset of one domain alone. Nothing is answered after the reset, and the first request after it is served normally.
   * - ``rst_cfg_n`` with an AXI4-Lite access outstanding
     - The access is dropped and may or may not take effect. Other traffic continues.
   * - the same line written through two partitions
     - Free outcome, since the partitions are not coherent.
   * - a core store and a DMA access to one scratchpad word, with the store granted first
     - The DMA access waits until the store has left the store buffer. A DMA write then keeps every byte that the store did not write, and a DMA read returns the store's bytes.
   * - a fill in flight into a way when a repartition of that way to scratchpad is ordered
     - The engine starts the walk after the fill has written its tag. A store replayed after the fill is written back when the engine reaches its set, and the fill never writes into the way once it is scratchpad.
   * - a core access outside the scratchpad window while no way is a cache way
     - The access is answered with ``rsp_err``, L2 is not read and nothing is logged. A store so answered writes nothing. The requests behind it are served normally.
   * - a miss while every cache way is under repartition to scratchpad
     - The miss waits for the repartition to end, and is then answered with ``rsp_err`` if no cache way is left.
   * - a victim line, demand or flush, while the victim buffer has no free entry
     - The line waits in the partition until the top grants it an entry. The partition's DMA responses pass it on the outbound channel, so DMA read data never waits for L2 write responses.

Partition link
--------------

Each partition ``u_partN`` connects to the top by one link. Every link signal starts and ends at a register inside the partition. The channels use valid and ready, and a beat is transferred at an edge where both are 1. The names below are the partition's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - description
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - miss request handshake
   * - ``miss_addr[37:6]``
     - out
     - line address of the miss
   * - ``in_valid``, ``in_ready``
     - in, out
     - inbound data channel: fill beats and DMA write data
   * - ``in_data[255:0]``
     - in
     - a fill beat (first beat bytes 31:0 of the line), or DMA write data in bits 127:0
   * - ``in_dma``
     - in
     - 1 for DMA write data, 0 for a fill beat
   * - ``in_last``
     - in
     - second beat of a fill
   * - ``in_err``
     - in
     - L2 error on this fill beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - outbound data channel: victim beats and DMA responses
   * - ``out_data[255:0]``
     - out
     - a victim beat (first beat bytes 31:0 of the line), or DMA read data in bits 127:0
   * - ``out_addr[37:6]``
     - out
     - line address of a victim beat
   * - ``out_dma``
     - out
     - 1 for a DMA response, 0 for a victim beat
   * - ``out_flush``
     - out
     - the victim beat belongs to a flush line from the repartition engine
   * - ``out_last``
     - out
     - second beat of a victim line
   * - ``out_err``
     - out
     - SLVERR for a DMA response
   * - ``dmareq_valid``, ``dmareq_ready``
     - in, out
     - DMA request header handshake
   * - ``dmareq_we``, ``dmareq_addr[13:4]``, ``dmareq_strb[15:0]``
     - in
     - write flag, way and row, byte strobes
   * - ``spm_base[37:14]``
     - in
     - ``SPM_BASE``
   * - ``way_spm[3:0]``
     - out
     - way modes, bit w is 1 for scratchpad
   * - ``repart_valid``, ``repart_ready``
     - in, out
     - repartition command handshake
   * - ``repart_way[1:0]``, ``repart_spm``
     - in
     - way and target mode
   * - ``repart_busy``
     - out
     - a repartition is running
   * - ``inject_parity``
     - in
     - one-cycle pulse that arms an inverted parity on the next tag write
   * - ``parity_err``, ``parity_set[5:0]``, ``parity_way[1:0]``
     - out
     - one-cycle pulse on a tag parity error, with its set and way
   * - ``miss_sent``
     - out
     - one-cycle pulse for each miss request taken by the top
   * - ``reserve_valid``, ``reserve_ready``
     - out, in
     - victim-buffer entry request handshake, one entry for each transfer
   * - ``reserve_flush``
     - out
     - the entry is for a flush line of the repartition engine

The link's rules are these.

- A DMA request gets exactly one response beat on the outbound channel (``out_dma`` 1), in request order. A write's response carries no data.
- The top sends a DMA write's data beat on the inbound channel only after the partition has taken its header. The partition always takes a fill beat of its outstanding miss.
- A partition has at most one miss outstanding. Its miss requests and victim lines travel in one order: a miss request is sent only after every earlier victim beat has been taken by the top, and the top takes a miss request only when no earlier victim beat of that partition is still on the way to the victim buffer.
- A victim line is two beats with the same ``out_addr`` and ``out_flush``, the second with ``out_last``.
- A partition sends a victim line only after the top has granted it a victim-buffer entry. The top counts granted entries as occupied, grants whenever an entry is free and not yet granted, and takes the beats of a granted line without waiting. A partition has at most one entry request outstanding, and a demand eviction asks ahead of the repartition engine. A demand eviction also takes over an engine request that is waiting for its grant: ``reserve_flush`` falls while ``reserve_valid`` stays 1, the next grant that the partition sees belongs to the demand line, and the engine asks again. A grant that the top gives in the cycle of the takeover, while it still sees ``reserve_flush`` at 1, therefore goes to the demand line, which may take any entry. A request never changes from demand to flush. The top can therefore withhold flush grants without ever holding a demand line. An entry granted for a line that is dropped before it is sent (a tag parity error) is kept for that requester's next line.
- ``reserve_valid`` is registered, and ``reserve_ready`` goes straight into a register, so the partition sees a grant one cycle late. ``reserve_valid`` therefore stays 1 for one cycle after the grant, and the top ignores that cycle: it gives ``reserve_ready`` as a one-cycle pulse and grants a partition at most once in three cycles. The top grants one entry per cycle, round-robin among the partitions.

Partitions also have ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``.
