  // ADDRESSES
  localparam logic [37:14] SPM_BASE_MAIN = 24'hA9_696B;   // byte address 0x2A_5A5A_C000

  // core N keeps its cacheable data in region N + 1 of addr[37:32]
  function automatic waddr_t cache_addr(int core, int tag, int set, int word);
    return {6'(core + 1), 20'(tag), 6'(set), 2'(word)};
  endfunction

  function automatic waddr_t spm_addr(int way, int row);
    return {model.regs.spm_base, 2'(way), 8'(row)};
  endfunction

  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic strb_t random_narrow();
    strb_t strb;
    strb = $urandom;
    if (strb == 16'hffff) strb = 16'h7fff;
    return strb;
  endfunction

  function automatic bit cores_idle();
    for (int n = 0; n < 4; n++) if (!core_idle(n)) return 1'b0;
    return 1'b1;
  endfunction

  // CORE REQUESTS
  function automatic core_op core_push(int n, bit we, waddr_t addr, strb_t strb = 16'hffff, int gap = 0);
    core_op op;
    op = core_new(we, addr, strb, random_word());
    op.gap = gap;
    core_queue[n].push_back(op);
    return op;
  endfunction

  function automatic core_op core_load(int n, waddr_t addr, int gap = 0);
    return core_push(n, 1'b0, addr, 16'h0, gap);
  endfunction

  function automatic core_op core_store(int n, waddr_t addr, strb_t strb = 16'hffff, int gap = 0);
    return core_push(n, 1'b1, addr, strb, gap);
  endfunction

  // DMA BURSTS
  function automatic dma_burst dma_push(bit write, int part, int way, int offset, int size, int beats,
                                        logic [1:0] kind = BURST_INCR);
    dma_burst burst;
    burst = dma_make(write, part, way, offset, size, beats, kind);
    if (write) dma_write_queue.push_back(burst);
    else dma_read_queue.push_back(burst);
    return burst;
  endfunction

  // SEQUENCE STEPS
  // Steps with waits are class methods, so that each is compiled once
  // rather than copied into every test that calls it.
  class l1d_steps;

    // WAITING
    task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_cores(int limit = 20000);
      int start;
      start = edge_num;
      while (!cores_idle()) begin
        if (edge_num - start > limit) fail($sformatf("cores still busy after %0d edges", limit));
        @(posedge clk);
      end
    endtask

    task wait_core(int n, int limit = 20000);
      int start;
      start = edge_num;
      while (!core_idle(n)) begin
        if (edge_num - start > limit) fail($sformatf("core %0d still busy after %0d edges", n, limit));
        @(posedge clk);
      end
    endtask

    task wait_dma(int limit = 20000);
      int start;
      start = edge_num;
      while (!dma_idle()) begin
        if (edge_num - start > limit) fail($sformatf("DMA still busy after %0d edges", limit));
        @(posedge clk);
      end
    endtask

    task wait_all(int limit = 20000);
      int start;
      start = edge_num;
      while (!(cores_idle() && dma_idle() && l2_idle() && cfg_idle())) begin
        if (edge_num - start > limit)
          fail($sformatf("traffic still open after %0d edges (cores %0d, DMA %0d, L2 %0d, AXI4-Lite %0d)",
                         limit, cores_idle(), dma_idle(), l2_idle(), cfg_idle()));
        @(posedge clk);
      end
    endtask

    task wait_core_op(core_op op, int limit = 5000);
      int start;
      start = edge_num;
      while (!op.done && !op.dropped) begin
        if (edge_num - start > limit) fail($sformatf("%s not answered after %0d edges", core_op_text(op), limit));
        @(posedge clk);
      end
    endtask

    task wait_burst(dma_burst burst, int limit = 5000);
      int start;
      start = edge_num;
      while (!burst.done && !burst.dropped) begin
        if (edge_num - start > limit) fail($sformatf("DMA burst at 0x%04h not answered after %0d edges", burst.addr, limit));
        @(posedge clk);
      end
    endtask

    // loads one word of each line so that the lines are resident
    task warm_lines(int n, int tag, int first_set, int sets);
      for (int s = first_set; s < first_set + sets; s++) void'(core_load(n, cache_addr(n, tag, s, 0)));
    endtask

    // CONFIGURATION ACCESS
    task cfg_run(cfg_op op, int limit = 2000);
      int start;
      start = edge_num;
      cfg_queue.push_back(op);
      while (!op.done && !op.dropped) begin
        if (edge_num - start > limit) fail($sformatf("register access 0x%03h not answered after %0d edges", op.addr, limit));
        @(posedge clk);
      end
    endtask

    task cfg_wait_idle(int limit = 4000);
      int start;
      start = edge_num;
      while (!cfg_idle()) begin
        if (edge_num - start > limit) fail($sformatf("register accesses still open after %0d edges", limit));
        @(posedge clk);
      end
    endtask

    // returns once the access is taken and before its response
    task cfg_run_until_open(cfg_op op, int limit = 2000);
      int start;
      start = edge_num;
      cfg_queue.push_back(op);
      while (!(op.write ? (op.aw_done && op.w_done) : op.ar_done)) begin
        if (edge_num - start > limit) fail($sformatf("register access 0x%03h not taken after %0d edges", op.addr, limit));
        @(posedge clk);
      end
    endtask

    task cfg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
      cfg_op op;
      op = cfg_new(1'b1, addr, data, strb);
      cfg_run(op);
    endtask

    task cfg_read(logic [11:0] addr, output logic [31:0] data);
      cfg_op op;
      op = cfg_new(1'b0, addr);
      cfg_run(op);
      data = op.rdata;
    endtask

    task cfg_expect(logic [11:0] addr, logic [31:0] value);
      logic [31:0] data;
      cfg_read(addr, data);
      if (data != value) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
    endtask

    task set_spm_base(logic [37:14] base);
      cfg_write(REG_SPM_BASE_LO, {base[31:14], 14'd0});
      cfg_write(REG_SPM_BASE_HI, {26'd0, base[37:32]});
    endtask

    // REPARTITION
    task repart_start(int part, int way, bit to_spm);
      cfg_op op;
      op = cfg_new(1'b1, REG_REPART_CMD, {23'd0, to_spm, 2'd0, 2'(part), 2'd0, 2'(way)});
      cfg_run(op);
      if (op.resp != RESP_OKAY) fail($sformatf("repartition command for partition %0d way %0d refused", part, way));
    endtask

    task repart_wait(int part, int limit = 8000);
      int start;
      logic [31:0] data;
      start = edge_num;
      while (model.regs.repart_busy[part]) begin
        if (edge_num - start > limit) fail($sformatf("repartition of partition %0d not done after %0d edges", part, limit));
        cfg_read(REG_REPART_STATUS, data);
      end
      cfg_read(REG_WAY_MODE, data);
    endtask

    task repartition(int part, int way, bit to_spm);
      repart_start(part, way, to_spm);
      repart_wait(part);
    endtask

    // RESETS
    task apply_rst_n(int length);
      rst_n_next = 1'b0;
      cycles(length + 1);
      rst_n_next = 1'b1;
      cycles(1);
    endtask

    task apply_rst_cfg_n(int cfg_cycles);
      rst_cfg_n_next = 1'b0;
      cycles(2 * cfg_cycles + 2);
      rst_cfg_n_next = 1'b1;
      cycles(3);
    endtask

    // SETTLED STATE
    // With nothing open, every register is exact: counters against the L2
    // traffic, VICTIM_FREE back at 64 and the logs as the errors left them.
    task check_settled();
      logic [31:0] data;
      wait_all();
      cycles(SETTLE_EDGES);
      if (!l2_idle()) fail("L2 traffic started with every port idle");
      model.regs.settled = 1'b1;
      cfg_read(REG_SPM_BASE_LO, data);
      cfg_read(REG_SPM_BASE_HI, data);
      cfg_read(REG_WAY_MODE, data);
      cfg_read(REG_REPART_CMD, data);
      cfg_read(REG_REPART_STATUS, data);
      cfg_read(REG_IRQ_STATUS, data);
      cfg_read(REG_ERR_INJECT, data);
      for (int n = 0; n < 4; n++) begin
        cfg_read(REG_PARITY_LOG + 12'(4 * n), data);
        cfg_read(REG_FILL_ERR_LOG + 12'(4 * n), data);
        cfg_read(REG_MISS_COUNT + 12'(4 * n), data);
      end
      cfg_read(REG_WB_ERR_LOG, data);
      cfg_read(REG_FLUSH_LINES, data);
      cfg_read(REG_VICTIM_FREE, data);
      if (cfg_irq_seen != (model.regs.irq_status != '0))
        fail($sformatf("cfg_irq is %0d while IRQ_STATUS is 0x%03h", cfg_irq_seen, model.regs.irq_status));
      model.regs.settled = 1'b0;
    endtask

    // read-back of every word a core has stored, through its own port
    task read_back(int n);
      foreach (model.view[n].written[addr]) void'(core_load(n, addr));
      wait_core(n, 100000);
    endtask

    // PASS
    task finish_run();
      int responses;
      if (failed) return;
      responses = 0;
      for (int n = 0; n < 4; n++) responses += core_responses[n];
      $display("checked %0d core responses (%0d rsp_err), %0d DMA writes and %0d reads, %0d L2 reads (%0d failed), %0d L2 writes (%0d failed), %0d register accesses, %0d edges",
               responses, core_errors, dma_writes_done, dma_reads_done, l2_reads_done, l2_read_errors, l2_b_total, l2_write_errors,
               cfg_accesses, edge_num);
      if (link_checks_on) $display("checked %0d victim-buffer entry reservations", link_reservations);
      if (hit_latency_seen) $display("FIGURE hit_latency %0d", hit_latency_max);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass
