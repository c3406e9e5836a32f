  // DMA PORT
  logic dma_awvalid;
  logic dma_awready;
  logic [3:0] dma_awid;
  logic [15:0] dma_awaddr;
  logic [7:0] dma_awlen;
  logic [2:0] dma_awsize;
  logic [1:0] dma_awburst;
  logic dma_wvalid;
  logic dma_wready;
  logic [127:0] dma_wdata;
  logic [15:0] dma_wstrb;
  logic dma_wlast;
  logic dma_bvalid;
  logic dma_bready;
  logic [3:0] dma_bid;
  logic [1:0] dma_bresp;
  logic dma_arvalid;
  logic dma_arready;
  logic [3:0] dma_arid;
  logic [15:0] dma_araddr;
  logic [7:0] dma_arlen;
  logic [2:0] dma_arsize;
  logic [1:0] dma_arburst;
  logic dma_rvalid;
  logic dma_rready;
  logic [3:0] dma_rid;
  logic [127:0] dma_rdata;
  logic [1:0] dma_rresp;
  logic dma_rlast;

  class dma_burst;
    bit write = 1'b0;
    logic [3:0] id = '0;
    logic [15:0] addr = '0;
    int beats = 0;
    int size = 0;
    logic [1:0] kind = '0;
    int part = 0;
    int way = 0;
    int rows[$];
    word_t data[$];
    strb_t strb[$];
    bit record = 1'b0;          // outcome is checked by the test
    bit w_after_aw = 1'b0;      // hold the data until the address is taken
    int w_hold = 0;             // cycles between the address and the first data beat
    int w_release_edge = 0;
    bit busy = 1'b0;
    bit addr_done = 1'b0;
    int addr_edge = 0;
    outcome_e outcome_at_addr = OUTCOME_FREE;
    int epoch_at_addr = 0;
    int beats_sent = 0;
    int beats_done = 0;
    bit done = 1'b0;
    bit dropped = 1'b0;
    int end_edge = 0;
    logic [1:0] bresp = '0;
    logic [1:0] rresp[$];
    word_t rdata[$];
  endclass

  dma_burst dma_write_queue[$];
  dma_burst dma_read_queue[$];
  dma_burst dma_aw_current;
  bit dma_aw_valid;
  dma_burst dma_w_list[$];      // address driven, data still to send
  dma_burst dma_b_list[$];      // address taken, response awaited
  bit dma_w_valid;
  dma_burst dma_ar_current;
  bit dma_ar_valid;
  dma_burst dma_r_list[$];
  int spm_dma_write_busy[4][4][256];
  int spm_dma_read_busy[4][4][256];

  // KNOBS
  int dma_bready_percent;
  int dma_rready_percent;
  int dma_wvalid_percent;
  int dma_max_writes;
  int dma_max_reads;
  bit dma_random_on;
  int dma_random_percent;

  // COUNTS
  int dma_writes_done;
  int dma_reads_done;

  // AXI HOLD CHECKS
  bit dma_b_stall;
  logic [5:0] dma_b_held;
  bit dma_r_stall;
  logic [134:0] dma_r_held;

  function automatic void dma_init();
    dma_awvalid = 1'b0;
    dma_awid = '0;
    dma_awaddr = '0;
    dma_awlen = '0;
    dma_awsize = '0;
    dma_awburst = '0;
    dma_wvalid = 1'b0;
    dma_wdata = '0;
    dma_wstrb = '0;
    dma_wlast = 1'b0;
    dma_bready = 1'b0;
    dma_arvalid = 1'b0;
    dma_arid = '0;
    dma_araddr = '0;
    dma_arlen = '0;
    dma_arsize = '0;
    dma_arburst = '0;
    dma_rready = 1'b0;
    dma_bready_percent = 100;
    dma_rready_percent = 100;
    dma_wvalid_percent = 100;
    dma_max_writes = 4;
    dma_max_reads = 4;
    dma_random_on = 1'b0;
    dma_random_percent = 20;
    dma_writes_done = 0;
    dma_reads_done = 0;
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 256; r++) begin
          spm_dma_write_busy[p][w][r] = 0;
          spm_dma_read_busy[p][w][r] = 0;
        end
    dma_flush();
  endfunction

  function automatic void dma_release(dma_burst burst);
    if (!burst.busy) return;
    foreach (burst.rows[i]) begin
      if (burst.write) spm_dma_write_busy[burst.part][burst.way][burst.rows[i]]--;
      else spm_dma_read_busy[burst.part][burst.way][burst.rows[i]]--;
    end
    burst.busy = 1'b0;
  endfunction

  function automatic void dma_drop(dma_burst burst);
    burst.dropped = 1'b1;
    dma_release(burst);
  endfunction

  function automatic void dma_flush();
    if (dma_aw_valid) dma_drop(dma_aw_current);
    if (dma_ar_valid) dma_drop(dma_ar_current);
    foreach (dma_w_list[i]) dma_drop(dma_w_list[i]);
    foreach (dma_b_list[i]) dma_drop(dma_b_list[i]);
    foreach (dma_r_list[i]) dma_drop(dma_r_list[i]);
    dma_aw_valid = 1'b0;
    dma_ar_valid = 1'b0;
    dma_w_valid = 1'b0;
    dma_w_list.delete();
    dma_b_list.delete();
    dma_r_list.delete();
    dma_b_stall = 1'b0;
    dma_r_stall = 1'b0;
  endfunction

  function automatic bit dma_idle();
    return dma_write_queue.size() == 0 && dma_read_queue.size() == 0 && !dma_aw_valid && !dma_ar_valid &&
           dma_w_list.size() == 0 && dma_b_list.size() == 0 && dma_r_list.size() == 0;
  endfunction

  // BURST CONSTRUCTION
  // Beat addresses follow AXI4: the first beat at the start address, the
  // others at the start aligned to the size plus the beat number times the size.
  function automatic logic [15:0] dma_beat_addr(logic [15:0] start, int size, int beat);
    logic [15:0] aligned;
    aligned = start & ~((16'd1 << size) - 16'd1);
    if (beat == 0) return start;
    return aligned + 16'(beat << size);
  endfunction

  function automatic strb_t dma_lane(logic [15:0] beat_addr, int size);
    strb_t lane;
    int first;
    int last;
    first = int'(beat_addr[3:0]);
    last = ((first >> size) << size) + (1 << size) - 1;
    lane = '0;
    for (int b = first; b <= last && b < 16; b++) lane[b] = 1'b1;
    return lane;
  endfunction

  function automatic dma_burst dma_make(bit write, int part, int way, int offset, int size, int beats,
                                        logic [1:0] kind = BURST_INCR);
    dma_burst burst;
    logic [15:0] beat_addr;
    strb_t lane;
    burst = new();
    burst.write = write;
    burst.id = 4'($urandom);
    burst.addr = {part[1:0], way[1:0], offset[11:0]};
    burst.beats = beats;
    burst.size = size;
    burst.kind = kind;
    burst.part = part;
    burst.way = way;
    burst.w_after_aw = $urandom_range(1);
    for (int i = 0; i < beats; i++) begin
      beat_addr = (kind == BURST_INCR) ? dma_beat_addr(burst.addr, size, i) : burst.addr;
      burst.rows.push_back(int'(beat_addr[11:4]));
      if (write) begin
        lane = dma_lane(beat_addr, size);
        burst.data.push_back({$urandom, $urandom, $urandom, $urandom});
        case ($urandom_range(3))
          0: burst.strb.push_back(lane & 16'($urandom));
          default: burst.strb.push_back(lane);
        endcase
      end
    end
    return burst;
  endfunction

  // SAMPLE
  function automatic void dma_finish_write(dma_burst burst);
    outcome_e outcome;
    outcome_e now_outcome;
    burst.done = 1'b1;
    burst.bresp = dma_bresp;
    burst.end_edge = edge_num;
    dma_writes_done++;
    if (dma_bid != burst.id) fail($sformatf("dma_bid %0d, expected %0d of the oldest write", dma_bid, burst.id));
    if (burst.beats_sent != burst.beats)
      fail($sformatf("DMA write response after %0d of %0d data beats", burst.beats_sent, burst.beats));
    if (dma_bresp != RESP_OKAY && dma_bresp != RESP_SLVERR) fail($sformatf("dma_bresp %0d is neither OKAY nor SLVERR", dma_bresp));
    if (burst.kind != BURST_INCR) outcome = OUTCOME_ERR;
    else begin
      now_outcome = model.regs.way_outcome(burst.part, burst.way);
      if (now_outcome != burst.outcome_at_addr || model.regs.mode_epoch[burst.part] != burst.epoch_at_addr) outcome = OUTCOME_FREE;
      else outcome = now_outcome;
    end
    if (!burst.record) begin
      if (outcome == OUTCOME_ERR && dma_bresp != RESP_SLVERR)
        fail($sformatf("DMA write to 0x%04h (way %0d of partition %0d, burst %0d) not answered SLVERR",
                       burst.addr, burst.way, burst.part, burst.kind));
      if (outcome == OUTCOME_OK && dma_bresp != RESP_OKAY)
        fail($sformatf("DMA write to 0x%04h (scratchpad way %0d of partition %0d) answered SLVERR",
                       burst.addr, burst.way, burst.part));
      if (burst.kind == BURST_INCR) begin
        for (int i = 0; i < burst.beats; i++) begin
          if (dma_bresp == RESP_OKAY) model.spm.write(burst.part, burst.way, burst.rows[i], burst.data[i], burst.strb[i]);
          else if (outcome == OUTCOME_FREE) model.spm.unknown(burst.part, burst.way, burst.rows[i], burst.strb[i]);
        end
      end
    end
    dma_release(burst);
  endfunction

  function automatic void dma_read_beat(dma_burst burst);
    outcome_e outcome;
    outcome_e now_outcome;
    word_t expect_word;
    strb_t mask;
    int beat;
    beat = burst.beats_done;
    burst.rresp.push_back(dma_rresp);
    burst.rdata.push_back(dma_rdata);
    if (dma_rid != burst.id) fail($sformatf("dma_rid %0d, expected %0d of the oldest read", dma_rid, burst.id));
    if (dma_rlast != (beat == burst.beats - 1))
      fail($sformatf("dma_rlast %0d on beat %0d of a %0d-beat read", dma_rlast, beat, burst.beats));
    if (dma_rresp != RESP_OKAY && dma_rresp != RESP_SLVERR) fail($sformatf("dma_rresp %0d is neither OKAY nor SLVERR", dma_rresp));
    if (burst.kind != BURST_INCR) outcome = OUTCOME_ERR;
    else begin
      now_outcome = model.regs.way_outcome(burst.part, burst.way);
      if (now_outcome != burst.outcome_at_addr || model.regs.mode_epoch[burst.part] != burst.epoch_at_addr) outcome = OUTCOME_FREE;
      else outcome = now_outcome;
    end
    if (burst.kind == BURST_INCR && dma_rresp == RESP_SLVERR && dma_rdata != '0)
      fail($sformatf("DMA read beat %0d of 0x%04h answered SLVERR with rdata 0x%032h, not 0", beat, burst.addr, dma_rdata));
    if (!burst.record) begin
      if (outcome == OUTCOME_ERR && dma_rresp != RESP_SLVERR)
        fail($sformatf("DMA read beat %0d of 0x%04h (way %0d of partition %0d, burst %0d) not answered SLVERR",
                       beat, burst.addr, burst.way, burst.part, burst.kind));
      if (outcome == OUTCOME_OK && dma_rresp != RESP_OKAY)
        fail($sformatf("DMA read beat %0d of 0x%04h (scratchpad way %0d of partition %0d) answered SLVERR",
                       beat, burst.addr, burst.way, burst.part));
      if (dma_rresp == RESP_OKAY && burst.kind == BURST_INCR &&
          !model.spm.agrees(burst.part, burst.way, burst.rows[beat], dma_rdata, expect_word, mask))
        fail($sformatf("DMA read beat %0d of 0x%04h (partition %0d way %0d row %0d): data 0x%032h, expected 0x%032h on bytes %04h",
                       beat, burst.addr, burst.part, burst.way, burst.rows[beat], dma_rdata, expect_word, mask));
    end
    burst.beats_done++;
    if (burst.beats_done == burst.beats) begin
      burst.done = 1'b1;
      burst.end_edge = edge_num;
      dma_reads_done++;
      void'(dma_r_list.pop_front());
      dma_release(burst);
    end
  endfunction

  function automatic void dma_sample();
    dma_burst burst;
    if (clk_outputs_in_reset()) begin
      if (dma_awready || dma_wready || dma_bvalid || dma_arready || dma_rvalid)
        fail($sformatf("DMA slave ready or valid is 1 in reset (aw %0d w %0d b %0d ar %0d r %0d)",
                       dma_awready, dma_wready, dma_bvalid, dma_arready, dma_rvalid));
    end
    if (clk_outputs_just_out_of_reset() && (dma_awready || dma_arready))
      fail($sformatf("DMA slave address ready is 1 at the first edge after rst_n rose (aw %0d ar %0d)",
                     dma_awready, dma_arready));
    if (!rst_at(edge_num)) begin
      dma_flush();
      return;
    end

    if (dma_b_stall && (!dma_bvalid || {dma_bid, dma_bresp} != dma_b_held))
      fail("DMA write response changed or withdrawn before bready");
    dma_b_stall = dma_bvalid && !dma_bready;
    dma_b_held = {dma_bid, dma_bresp};
    if (dma_r_stall && (!dma_rvalid || {dma_rid, dma_rdata, dma_rresp, dma_rlast} != dma_r_held))
      fail("DMA read data changed or withdrawn before rready");
    dma_r_stall = dma_rvalid && !dma_rready;
    dma_r_held = {dma_rid, dma_rdata, dma_rresp, dma_rlast};

    if (dma_bvalid && dma_bready) begin
      if (dma_b_list.size() == 0) fail("DMA write response with no write outstanding");
      else begin
        burst = dma_b_list.pop_front();
        dma_finish_write(burst);
      end
    end
    if (dma_rvalid && dma_rready) begin
      if (dma_r_list.size() == 0) fail("DMA read data with no read outstanding");
      else dma_read_beat(dma_r_list[0]);
    end

    if (dma_aw_valid && dma_awready) begin
      dma_aw_current.addr_done = 1'b1;
      dma_aw_current.addr_edge = edge_num;
      dma_aw_current.outcome_at_addr = model.regs.way_outcome(dma_aw_current.part, dma_aw_current.way);
      dma_aw_current.epoch_at_addr = model.regs.mode_epoch[dma_aw_current.part];
      dma_b_list.push_back(dma_aw_current);
      dma_aw_valid = 1'b0;
    end
    if (dma_w_valid && dma_wready) begin
      burst = dma_w_list[0];
      burst.beats_sent++;
      dma_w_valid = 1'b0;
      if (burst.beats_sent == burst.beats) void'(dma_w_list.pop_front());
    end
    if (dma_ar_valid && dma_arready) begin
      dma_ar_current.addr_done = 1'b1;
      dma_ar_current.addr_edge = edge_num;
      dma_ar_current.outcome_at_addr = model.regs.way_outcome(dma_ar_current.part, dma_ar_current.way);
      dma_ar_current.epoch_at_addr = model.regs.mode_epoch[dma_ar_current.part];
      dma_r_list.push_back(dma_ar_current);
      dma_ar_valid = 1'b0;
    end
  endfunction

  // DRIVE
  function automatic void dma_mark_busy(dma_burst burst);
    foreach (burst.rows[i]) begin
      if (burst.write) spm_dma_write_busy[burst.part][burst.way][burst.rows[i]]++;
      else spm_dma_read_busy[burst.part][burst.way][burst.rows[i]]++;
    end
    burst.busy = 1'b1;
  endfunction

  function automatic int dma_writes_open();
    return (dma_aw_valid ? 1 : 0) + dma_b_list.size();
  endfunction

  function automatic int dma_reads_open();
    return (dma_ar_valid ? 1 : 0) + dma_r_list.size();
  endfunction

  function automatic void dma_drive();
    dma_burst burst;
    bit w_ready_to_go;
    if (!rst_n || !rst_at(edge_num)) begin
      dma_awvalid = 1'b0;
      dma_wvalid = 1'b0;
      dma_arvalid = 1'b0;
      dma_bready = 1'b0;
      dma_rready = 1'b0;
      dma_aw_valid = 1'b0;
      dma_w_valid = 1'b0;
      dma_ar_valid = 1'b0;
      return;
    end

    if (!dma_aw_valid && dma_writes_open() < dma_max_writes) begin
      burst = null;
      if (dma_write_queue.size() > 0) burst = dma_write_queue.pop_front();
      else if (dma_random_on && $urandom_range(99) < dma_random_percent) burst = dma_generate(1'b1);
      if (burst != null) begin
        dma_mark_busy(burst);
        burst.w_release_edge = edge_num + burst.w_hold;
        dma_aw_current = burst;
        dma_aw_valid = 1'b1;
        dma_w_list.push_back(burst);
      end
    end
    if (!dma_ar_valid && dma_reads_open() < dma_max_reads) begin
      burst = null;
      if (dma_read_queue.size() > 0) burst = dma_read_queue.pop_front();
      else if (dma_random_on && $urandom_range(99) < dma_random_percent) burst = dma_generate(1'b0);
      if (burst != null) begin
        dma_mark_busy(burst);
        dma_ar_current = burst;
        dma_ar_valid = 1'b1;
      end
    end

    if (!dma_w_valid && dma_w_list.size() > 0) begin
      w_ready_to_go = (!dma_w_list[0].w_after_aw || dma_w_list[0].addr_done) && edge_num >= dma_w_list[0].w_release_edge;
      if (w_ready_to_go && $urandom_range(99) < dma_wvalid_percent) dma_w_valid = 1'b1;
    end

    dma_awvalid = dma_aw_valid;
    if (dma_aw_valid) begin
      dma_awid = dma_aw_current.id;
      dma_awaddr = dma_aw_current.addr;
      dma_awlen = 8'(dma_aw_current.beats - 1);
      dma_awsize = 3'(dma_aw_current.size);
      dma_awburst = dma_aw_current.kind;
    end
    dma_wvalid = dma_w_valid;
    if (dma_w_valid) begin
      burst = dma_w_list[0];
      dma_wdata = burst.data[burst.beats_sent];
      dma_wstrb = burst.strb[burst.beats_sent];
      dma_wlast = burst.beats_sent == burst.beats - 1;
    end
    else begin
      dma_wdata = {$urandom, $urandom, $urandom, $urandom};
      dma_wstrb = $urandom;
      dma_wlast = $urandom;
    end
    dma_arvalid = dma_ar_valid;
    if (dma_ar_valid) begin
      dma_arid = dma_ar_current.id;
      dma_araddr = dma_ar_current.addr;
      dma_arlen = 8'(dma_ar_current.beats - 1);
      dma_arsize = 3'(dma_ar_current.size);
      dma_arburst = dma_ar_current.kind;
    end
    dma_bready = $urandom_range(99) < dma_bready_percent;
    dma_rready = $urandom_range(99) < dma_rready_percent;
  endfunction
