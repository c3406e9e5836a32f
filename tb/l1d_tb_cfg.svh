  // AXI4-LITE PORT
  logic cfg_awvalid;
  logic cfg_awready;
  logic [11:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [11:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;

  class cfg_op;
    bit write = 1'b0;
    logic [11:0] addr = '0;
    logic [31:0] data = '0;
    logic [3:0] strb = '0;
    int aw_delay = 0;           // clk_cfg cycles before the address is driven
    int w_delay = 0;            // clk_cfg cycles before the data is driven
    int ready_delay = 0;        // clk_cfg cycles with bready or rready low
    bit with_next = 1'b0;       // driven together with the read queued after it
    bit pipelined = 1'b0;       // may start while earlier accesses of its kind are open
    bit record = 1'b0;          // outcome is checked by the test
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit ar_done = 1'b0;
    int handshake_edge = 0;
    int rsp_edge = 0;
    int miss_at_start[4];
    bit done = 1'b0;
    bit dropped = 1'b0;
    logic [1:0] resp = '0;
    logic [31:0] rdata = '0;
  endclass

  cfg_op cfg_queue[$];
  cfg_op cfg_write_op;          // write in its address and data phase
  cfg_op cfg_read_op;           // read in its address phase
  bit cfg_write_active;
  bit cfg_read_active;
  cfg_op cfg_b_wait[$];         // writes waiting for their response
  cfg_op cfg_r_wait[$];         // reads waiting for their data
  bit cfg_random_on;
  int cfg_accesses;
  int cfg_release_edge;
  logic cfg_irq_seen;           // cfg_irq at the last clk_cfg edge
  logic [31:0] cfg_flush_seen;

  // AXI HOLD CHECKS
  bit cfg_b_stall;
  logic [1:0] cfg_b_held;
  bit cfg_r_stall;
  logic [33:0] cfg_r_held;

  function automatic void cfg_init();
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
    cfg_write_active = 1'b0;
    cfg_read_active = 1'b0;
    cfg_random_on = 1'b0;
    cfg_accesses = 0;
    cfg_release_edge = -100000;
    cfg_irq_seen = 1'b0;
    cfg_flush_seen = '0;
    cfg_b_stall = 1'b0;
    cfg_r_stall = 1'b0;
  endfunction

  function automatic int cfg_open_writes();
    return (cfg_write_active ? 1 : 0) + cfg_b_wait.size();
  endfunction

  function automatic int cfg_open_reads();
    return (cfg_read_active ? 1 : 0) + cfg_r_wait.size();
  endfunction

  function automatic bit cfg_idle();
    return cfg_queue.size() == 0 && cfg_open_writes() == 0 && cfg_open_reads() == 0;
  endfunction

  function automatic bit cfg_irq_write_open();
    if (cfg_write_active && {cfg_write_op.addr[11:2], 2'b00} == REG_IRQ_STATUS) return 1'b1;
    foreach (cfg_b_wait[i]) if ({cfg_b_wait[i].addr[11:2], 2'b00} == REG_IRQ_STATUS) return 1'b1;
    return 1'b0;
  endfunction

  function automatic cfg_op cfg_new(bit write, logic [11:0] addr, logic [31:0] data = '0, logic [3:0] strb = 4'hf);
    cfg_op op;
    op = new();
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    return op;
  endfunction

  function automatic void cfg_drop_active();
    if (cfg_write_active) cfg_write_op.dropped = 1'b1;
    if (cfg_read_active) cfg_read_op.dropped = 1'b1;
    foreach (cfg_b_wait[i]) cfg_b_wait[i].dropped = 1'b1;
    foreach (cfg_r_wait[i]) cfg_r_wait[i].dropped = 1'b1;
    cfg_b_wait.delete();
    cfg_r_wait.delete();
    cfg_write_active = 1'b0;
    cfg_read_active = 1'b0;
    cfg_b_stall = 1'b0;
    cfg_r_stall = 1'b0;
  endfunction

  // OUTCOME OF ONE ACCESS
  function automatic void cfg_check_read(cfg_op op);
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [11:0] offset;
    int index;
    offset = {op.addr[11:2], 2'b00};
    index = int'(offset[3:2]);
    model.regs.predict(op.addr, op.handshake_edge, expect_value, mask);
    if (((op.rdata ^ expect_value) & mask) != '0)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h on bits %08h", op.addr, op.rdata, expect_value, mask));
    if (!model.regs.settled) begin
      if (offset >= REG_MISS_COUNT && offset < REG_MISS_COUNT + 16 &&
          (op.rdata < op.miss_at_start[index] || op.rdata > l2_ar_count[index] + 1))
        fail($sformatf("MISS_COUNT_%0d reads %0d while the L2 saw %0d to %0d reads of partition %0d",
                       index, op.rdata, op.miss_at_start[index], l2_ar_count[index], index));
      if (offset == REG_VICTIM_FREE && op.rdata > VICTIM_LINES - l2_writes_held_since(op.handshake_edge))
        fail($sformatf("VICTIM_FREE reads %0d while %0d L2 writes hold entries", op.rdata, l2_writes_held_since(op.handshake_edge)));
      if (offset == REG_FLUSH_LINES) begin
        if (op.rdata < cfg_flush_seen) fail($sformatf("FLUSH_LINES went down from %0d to %0d", cfg_flush_seen, op.rdata));
        cfg_flush_seen = op.rdata;
      end
    end
    if (offset == REG_REPART_STATUS) begin
      for (int p = 0; p < PARTS; p++)
        if (model.regs.repart_busy[p] && !op.rdata[p] && op.handshake_edge > model.regs.repart_cmd_edge[p])
          model.regs.repart_seen_idle(p, edge_num);
    end
  endfunction

  function automatic void cfg_apply_write(cfg_op op);
    logic [11:0] offset;
    logic [31:0] bits;
    int part;
    offset = {op.addr[11:2], 2'b00};
    for (int b = 0; b < 4; b++) bits[8*b +: 8] = {8{op.strb[b]}};
    if (offset == REG_SPM_BASE_LO || offset == REG_SPM_BASE_HI) model.regs.write_spm_base(op.addr, op.data, op.strb);
    else if (offset == REG_IRQ_STATUS) model.regs.irq_clear(op.data & bits, edge_num);
    else if (offset == REG_REPART_CMD && op.strb == 4'hf) begin
      part = int'(op.data[5:4]);
      if (op.data[8] && !model.regs.way_spm[part][op.data[1:0]]) model.spm.forget_way(part, int'(op.data[1:0]));
      model.regs.repart_start(part, int'(op.data[1:0]), op.data[8], edge_num);
    end
  endfunction

  function automatic void cfg_complete(cfg_op op, logic [1:0] resp, logic [31:0] rdata);
    outcome_e outcome;
    bit in_reset;
    bit out_of_reset;
    logic [11:0] offset;
    op.done = 1'b1;
    op.resp = resp;
    op.rdata = rdata;
    op.rsp_edge = edge_num;
    cfg_accesses++;
    offset = {op.addr[11:2], 2'b00};
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail($sformatf("register 0x%03h answered with response %0d", op.addr, resp));

    in_reset = !rst_high_between(op.handshake_edge - 2, edge_num);
    out_of_reset = !rst_low_between(op.handshake_edge - 1, edge_num);
    if (in_reset) begin
      if (resp != RESP_SLVERR)
        fail($sformatf("register %s 0x%03h in rst_n answered OKAY, not SLVERR", op.write ? "write" : "read", op.addr));
      return;
    end
    if (!out_of_reset) return;

    if (!model.regs.mapped(op.addr)) outcome = OUTCOME_ERR;
    else if (op.write && offset == REG_REPART_CMD && op.strb == 4'hf) outcome = model.regs.repart_cmd_outcome(int'(op.data[5:4]), op.handshake_edge);
    else outcome = OUTCOME_OK;
    if (!op.record) begin
      if (outcome == OUTCOME_ERR && resp != RESP_SLVERR)
        fail($sformatf("register %s 0x%03h answered OKAY, not SLVERR", op.write ? "write" : "read", op.addr));
      if (outcome == OUTCOME_OK && resp != RESP_OKAY)
        fail($sformatf("register %s 0x%03h answered SLVERR", op.write ? "write" : "read", op.addr));
    end
    if (resp != RESP_OKAY) return;
    if (op.write) cfg_apply_write(op);
    else if (!op.record) cfg_check_read(op);
    else if (offset == REG_REPART_STATUS) cfg_check_read(op);
  endfunction

  // SAMPLE
  function automatic void cfg_sample();
    bit outputs_in_reset;
    // the slave's registers clear at the first clk_cfg edge with rst_cfg_n low
    outputs_in_reset = !rst_cfg_at(edge_num - 2);
    if (outputs_in_reset && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail($sformatf("AXI4-Lite ready or valid is 1 in rst_cfg_n (aw %0d w %0d ar %0d b %0d r %0d)",
                     cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
    if (outputs_in_reset && cfg_irq) fail("cfg_irq is 1 in rst_cfg_n");
    cfg_irq_seen = cfg_irq;
    if (!rst_cfg_at(edge_num)) begin
      cfg_drop_active();
      return;
    end
    if (!rst_cfg_at(edge_num - 2)) cfg_release_edge = edge_num;

    // cfg_irq follows IRQ_STATUS once nothing has moved for a while
    if (edge_num - cfg_release_edge >= 8 && edge_num - model.regs.irq_activity_edge >= SETTLE_EDGES &&
        !model.regs.irq_unknown && !cfg_irq_write_open()) begin
      if (cfg_irq != (model.regs.irq_status != '0))
        fail($sformatf("cfg_irq is %0d while IRQ_STATUS is 0x%03h", cfg_irq, model.regs.irq_status));
    end

    if (cfg_b_stall && (!cfg_bvalid || cfg_bresp != cfg_b_held)) fail("AXI4-Lite write response changed or withdrawn before bready");
    cfg_b_stall = cfg_bvalid && !cfg_bready;
    cfg_b_held = cfg_bresp;
    if (cfg_r_stall && (!cfg_rvalid || {cfg_rdata, cfg_rresp} != cfg_r_held)) fail("AXI4-Lite read data changed or withdrawn before rready");
    cfg_r_stall = cfg_rvalid && !cfg_rready;
    cfg_r_held = {cfg_rdata, cfg_rresp};

    if (cfg_bvalid && cfg_b_wait.size() == 0) fail("AXI4-Lite write response with no complete write");
    if (cfg_rvalid && cfg_r_wait.size() == 0) fail("AXI4-Lite read data with no read");
    if (cfg_bvalid && cfg_bready && cfg_b_wait.size() > 0) cfg_complete(cfg_b_wait.pop_front(), cfg_bresp, '0);
    if (cfg_rvalid && cfg_rready && cfg_r_wait.size() > 0) cfg_complete(cfg_r_wait.pop_front(), cfg_rresp, cfg_rdata);

    if (cfg_write_active) begin
      if (cfg_awvalid && cfg_awready) begin
        cfg_write_op.aw_done = 1'b1;
        cfg_write_op.handshake_edge = edge_num;
      end
      if (cfg_wvalid && cfg_wready) begin
        cfg_write_op.w_done = 1'b1;
        cfg_write_op.handshake_edge = edge_num;
      end
      if (cfg_write_op.aw_done && cfg_write_op.w_done) begin
        cfg_b_wait.push_back(cfg_write_op);
        cfg_write_active = 1'b0;
      end
    end
    if (cfg_read_active && cfg_arvalid && cfg_arready) begin
      cfg_read_op.ar_done = 1'b1;
      cfg_read_op.handshake_edge = edge_num;
      cfg_r_wait.push_back(cfg_read_op);
      cfg_read_active = 1'b0;
    end
  endfunction

  // DRIVE
  function automatic bit cfg_idle_but_queue();
    return cfg_open_writes() == 0 && cfg_open_reads() == 0;
  endfunction

  function automatic void cfg_activate(cfg_op op);
    for (int p = 0; p < 4; p++) op.miss_at_start[p] = l2_ar_count[p];
    if (op.write) begin
      cfg_write_op = op;
      cfg_write_active = 1'b1;
    end
    else begin
      cfg_read_op = op;
      cfg_read_active = 1'b1;
    end
  endfunction

  // One access at a time, unless an access is marked pipelined and only
  // accesses of its own kind are open.
  function automatic bit cfg_may_start(cfg_op op);
    if (op.write) return !cfg_write_active && cfg_open_reads() == 0 && (cfg_open_writes() == 0 || op.pipelined);
    return !cfg_read_active && cfg_open_writes() == 0 && (cfg_open_reads() == 0 || op.pipelined);
  endfunction

  function automatic void cfg_drive();
    cfg_op op;
    if (!rst_cfg_n || !rst_cfg_at(edge_num)) begin
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      return;
    end
    if (cfg_queue.size() > 0) begin
      op = cfg_queue[0];
      if (op.write && op.with_next && cfg_queue.size() > 1 && !cfg_queue[1].write) begin
        if (cfg_idle_but_queue()) begin
          cfg_activate(cfg_queue.pop_front());
          cfg_activate(cfg_queue.pop_front());
        end
      end
      else if (cfg_may_start(op)) cfg_activate(cfg_queue.pop_front());
    end
    else if (cfg_random_on && !cfg_read_active && cfg_open_writes() == 0 && $urandom_range(99) < 10) begin
      op = cfg_generate();
      if (op != null && cfg_may_start(op)) cfg_activate(op);
    end

    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (cfg_write_active) begin
      if (!cfg_write_op.aw_done) begin
        if (cfg_write_op.aw_delay > 0) cfg_write_op.aw_delay--;
        else cfg_awvalid = 1'b1;
      end
      if (!cfg_write_op.w_done) begin
        if (cfg_write_op.w_delay > 0) cfg_write_op.w_delay--;
        else cfg_wvalid = 1'b1;
      end
      cfg_awaddr = cfg_write_op.addr;
      cfg_wdata = cfg_write_op.data;
      cfg_wstrb = cfg_write_op.strb;
    end
    else begin
      cfg_awaddr = $urandom;
      cfg_wdata = $urandom;
      cfg_wstrb = $urandom;
    end
    cfg_bready = 1'b0;
    if (cfg_b_wait.size() > 0) begin
      if (cfg_b_wait[0].ready_delay > 0) cfg_b_wait[0].ready_delay--;
      else cfg_bready = 1'b1;
    end

    cfg_arvalid = cfg_read_active;
    cfg_araddr = cfg_read_active ? cfg_read_op.addr : 12'($urandom);
    cfg_rready = 1'b0;
    if (cfg_r_wait.size() > 0) begin
      if (cfg_r_wait[0].ready_delay > 0) cfg_r_wait[0].ready_delay--;
      else cfg_rready = 1'b1;
    end
  endfunction
