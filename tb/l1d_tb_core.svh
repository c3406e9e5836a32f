  // CORE PORTS
  logic [3:0] core_req_valid;
  logic [3:0] core_req_ready;
  logic [3:0] core_req_we;
  logic [3:0][37:4] core_req_addr;
  logic [3:0][15:0] core_req_wstrb;
  logic [3:0][127:0] core_req_wdata;
  logic [3:0] core_rsp_valid;
  logic [3:0][127:0] core_rsp_rdata;
  logic [3:0] core_rsp_err;

  class core_op;
    bit we = 1'b0;
    waddr_t addr = '0;
    strb_t strb = '0;
    word_t data = '0;
    strb_t drive_strb = '0;
    word_t drive_data = '0;
    int gap = 0;                // idle cycles before it is driven
    bit exact = 1'b0;           // uncontended, so taken at once and answered after HIT_LATENCY
    bit hit_figure = 1'b0;      // counts for the hit latency figure
    bit record = 1'b0;          // outcome is checked by the test
    bit fill_err = 1'b0;
    bit spm_busy = 1'b0;
    int spm_way = 0;
    int spm_row = 0;
    int first_edge = 0;
    int accept_edge = 0;
    int rsp_edge = 0;
    outcome_e outcome_at_accept = OUTCOME_FREE;
    int epoch_at_accept = 0;
    bit accepted = 1'b0;
    bit done = 1'b0;
    bit dropped = 1'b0;
    bit err = 1'b0;
    word_t rdata = '0;
  endclass

  core_op core_queue[4][$];
  core_op core_inflight[4][$];
  core_op core_current[4];
  bit core_current_valid[4];
  bit core_random_on[4];
  int core_idle_percent[4];
  int core_responses[4];
  int core_errors;
  int core_release_edge;
  int spm_core_busy[4][4][256];

  // Workload mode counts latency misses instead of stopping, so that the
  // figures are still printed.
  bit core_exact_defer;
  int core_exact_misses;
  string core_exact_first;

  function automatic void core_init();
    core_req_valid = '0;
    core_req_we = '0;
    core_req_addr = '0;
    core_req_wstrb = '0;
    core_req_wdata = '0;
    core_release_edge = -100000;
    core_errors = 0;
    core_exact_defer = 1'b0;
    core_exact_misses = 0;
    core_exact_first = "";
    for (int n = 0; n < 4; n++) begin
      core_current_valid[n] = 1'b0;
      core_random_on[n] = 1'b0;
      core_idle_percent[n] = 0;
      core_responses[n] = 0;
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 256; r++) spm_core_busy[n][w][r] = 0;
    end
  endfunction

  function automatic core_op core_new(bit we, waddr_t addr, strb_t strb, word_t data);
    core_op op;
    op = new();
    op.we = we;
    op.addr = addr;
    op.strb = we ? strb : 16'h0;
    op.data = we ? data : '0;
    return op;
  endfunction

  function automatic bit core_idle(int n);
    return !core_current_valid[n] && core_queue[n].size() == 0 && core_inflight[n].size() == 0;
  endfunction

  function automatic string core_op_text(core_op op);
    string kind;
    kind = op.we ? "store" : "load";
    return $sformatf("%s addr 0x%010h strb %04h", kind, {op.addr, 4'h0}, op.strb);
  endfunction

  function automatic void core_exact_miss(int n, core_op op, string what);
    string text;
    text = $sformatf("core %0d %s: %s (taken at edge %0d, first driven at %0d, answered at %0d)",
                     n, core_op_text(op), what, op.accept_edge, op.first_edge, op.rsp_edge);
    if (!core_exact_defer) fail(text);
    if (core_exact_misses == 0) core_exact_first = text;
    core_exact_misses++;
  endfunction

  function automatic void core_release_busy(core_op op, int n);
    if (op.spm_busy) spm_core_busy[n][op.spm_way][op.spm_row]--;
    op.spm_busy = 1'b0;
  endfunction

  function automatic void core_flush(int n);
    if (core_current_valid[n]) begin
      core_current[n].dropped = 1'b1;
      core_release_busy(core_current[n], n);
    end
    core_current_valid[n] = 1'b0;
    foreach (core_inflight[n][i]) begin
      core_inflight[n][i].dropped = 1'b1;
      core_release_busy(core_inflight[n][i], n);
    end
    core_inflight[n].delete();
  endfunction

  // RESPONSE CHECK
  function automatic void core_check(int n, core_op op);
    outcome_e expect_outcome;
    outcome_e now_outcome;
    word_t expect_word;
    strb_t mask;
    int latency;
    bit spm;

    op.done = 1'b1;
    op.err = core_rsp_err[n];
    op.rdata = core_rsp_rdata[n];
    op.rsp_edge = edge_num;
    core_responses[n]++;
    if (op.err) core_errors++;
    core_release_busy(op, n);

    if (op.exact && (op.first_edge != op.accept_edge || op.rsp_edge != op.accept_edge + HIT_LATENCY - 1))
      core_exact_miss(n, op, "latency is not 4 cycles");
    if (edge_num >= figure_window_start && edge_num < figure_window_end) figure_window_bytes += 16;
    if (op.hit_figure) begin
      latency = op.rsp_edge - op.first_edge + 1;
      if (latency > hit_latency_max) hit_latency_max = latency;
      hit_latency_seen = 1'b1;
    end

    if ((op.we || op.err) && op.rdata != '0)
      fail($sformatf("core %0d %s: rsp_rdata 0x%032h is not 0 for a store or an error", n, core_op_text(op), op.rdata));
    if (op.record) return;

    if (op.fill_err) expect_outcome = OUTCOME_ERR;
    else begin
      now_outcome = model.regs.core_outcome(n, op.addr);
      if (now_outcome != op.outcome_at_accept || model.regs.mode_epoch[n] != op.epoch_at_accept) expect_outcome = OUTCOME_FREE;
      else expect_outcome = now_outcome;
    end
    if (expect_outcome == OUTCOME_ERR && !op.err) fail($sformatf("core %0d %s: rsp_err expected", n, core_op_text(op)));
    if (expect_outcome == OUTCOME_OK && op.err) fail($sformatf("core %0d %s: unexpected rsp_err", n, core_op_text(op)));
    if (op.err) return;

    spm = model.regs.is_spm(op.addr);
    if (op.we) model.commit_store(n, op.addr, op.data, op.strb);
    else if (spm) begin
      if (!model.spm.agrees(n, model.regs.spm_way(op.addr), model.regs.spm_row(op.addr), op.rdata, expect_word, mask))
        fail($sformatf("core %0d %s: scratchpad data 0x%032h, expected 0x%032h on bytes %04h", n, core_op_text(op),
                       op.rdata, expect_word, mask));
    end
    else begin
      expect_word = model.expected_load(n, op.addr);
      if (op.rdata != expect_word)
        fail($sformatf("core %0d %s: data 0x%032h, expected 0x%032h", n, core_op_text(op), op.rdata, expect_word));
    end
  endfunction

  // L2 HOOKS
  // A partition has one miss at a time and answers in order, so the miss
  // belongs to the oldest request that is still waiting.
  function automatic void core_miss_issued(int n, laddr_t addr);
    if (core_inflight[n].size() == 0)
      fail($sformatf("L2 read of line 0x%010h for partition %0d, which has no request waiting", {addr, 6'h0}, n));
    else if (line_of(core_inflight[n][0].addr) != addr)
      fail($sformatf("L2 read of line 0x%010h for partition %0d, whose oldest waiting request is %s", {addr, 6'h0}, n,
                     core_op_text(core_inflight[n][0])));
  endfunction

  function automatic void core_fill_error(int n, laddr_t addr);
    if (core_inflight[n].size() == 0 || line_of(core_inflight[n][0].addr) != addr)
      fail($sformatf("fill error on line 0x%010h of partition %0d matches no waiting request", {addr, 6'h0}, n));
    else core_inflight[n][0].fill_err = 1'b1;
  endfunction

  // SAMPLE
  function automatic void core_sample(int n);
    core_op op;
    if (clk_outputs_in_reset()) begin
      if (core_req_ready[n]) fail($sformatf("core %0d req_ready is 1 in reset", n));
      if (core_rsp_valid[n]) fail($sformatf("core %0d rsp_valid is 1 in reset", n));
    end
    if (!rst_at(edge_num)) begin
      core_flush(n);
      return;
    end
    if (edge_num - core_release_edge < TAG_INIT_CYCLES && core_req_ready[n])
      fail($sformatf("core %0d req_ready rose %0d edges after reset, before the tag sets were written",
                     n, edge_num - core_release_edge));

    if (core_rsp_valid[n]) begin
      if (core_inflight[n].size() == 0) fail($sformatf("core %0d response with no request outstanding", n));
      else begin
        op = core_inflight[n].pop_front();
        core_check(n, op);
      end
    end

    if (core_current_valid[n] && core_req_ready[n]) begin
      op = core_current[n];
      op.accepted = 1'b1;
      op.accept_edge = edge_num;
      op.outcome_at_accept = model.regs.core_outcome(n, op.addr);
      op.epoch_at_accept = model.regs.mode_epoch[n];
      core_inflight[n].push_back(op);
      core_current_valid[n] = 1'b0;
    end
  endfunction

  function automatic void core_sample_all();
    if (rst_at(edge_num) && !rst_at(edge_num - 1)) core_release_edge = edge_num;
    if (edge_num == figure_window_start) figure_window_start_ns = $realtime;
    if (edge_num == figure_window_end) figure_window_end_ns = $realtime;
    for (int n = 0; n < 4; n++) core_sample(n);
  endfunction

  // DRIVE
  function automatic void core_present(int n, core_op op);
    op.first_edge = edge_num + 1;
    op.drive_strb = op.strb;
    op.drive_data = op.data;
    if (!op.we) begin
      // a load's strobes and data carry noise that the port must ignore
      op.drive_strb = $urandom;
      op.drive_data = {$urandom, $urandom, $urandom, $urandom};
    end
    if (model.regs.is_spm(op.addr)) begin
      op.spm_busy = 1'b1;
      op.spm_way = model.regs.spm_way(op.addr);
      op.spm_row = model.regs.spm_row(op.addr);
      spm_core_busy[n][op.spm_way][op.spm_row]++;
    end
    core_current[n] = op;
    core_current_valid[n] = 1'b1;
  endfunction

  function automatic void core_drive(int n);
    core_op op;
    if (!rst_n || !rst_at(edge_num)) begin
      core_current_valid[n] = 1'b0;
    end
    else if (!core_current_valid[n]) begin
      if (core_queue[n].size() > 0) begin
        op = core_queue[n][0];
        if (op.gap > 0) op.gap--;
        else begin
          void'(core_queue[n].pop_front());
          core_present(n, op);
        end
      end
      else if (core_random_on[n] && $urandom_range(99) >= core_idle_percent[n]) begin
        op = core_generate(n);
        if (op != null) core_present(n, op);
      end
    end

    core_req_valid[n] = core_current_valid[n];
    if (core_current_valid[n]) begin
      core_req_we[n] = core_current[n].we;
      core_req_addr[n] = core_current[n].addr;
      core_req_wstrb[n] = core_current[n].drive_strb;
      core_req_wdata[n] = core_current[n].drive_data;
    end
    else begin
      // idle request fields carry noise that the port must ignore
      core_req_we[n] = $urandom_range(1);
      core_req_addr[n] = {$urandom, $urandom};
      core_req_wstrb[n] = $urandom;
      core_req_wdata[n] = {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void core_drive_all();
    for (int n = 0; n < 4; n++) core_drive(n);
  endfunction
