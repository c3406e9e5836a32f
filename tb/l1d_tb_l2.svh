  // L2 PORT
  logic l2_arvalid;
  logic l2_arready;
  logic [1:0] l2_arid;
  logic [37:0] l2_araddr;
  logic [7:0] l2_arlen;
  logic [2:0] l2_arsize;
  logic [1:0] l2_arburst;
  logic l2_rvalid;
  logic l2_rready;
  logic [1:0] l2_rid;
  logic [255:0] l2_rdata;
  logic [1:0] l2_rresp;
  logic l2_rlast;
  logic l2_awvalid;
  logic l2_awready;
  logic [37:0] l2_awaddr;
  logic [7:0] l2_awlen;
  logic [2:0] l2_awsize;
  logic [1:0] l2_awburst;
  logic l2_wvalid;
  logic l2_wready;
  logic [255:0] l2_wdata;
  logic l2_wlast;
  logic l2_bvalid;
  logic l2_bready;
  logic [1:0] l2_bresp;

  class l2_read;
    int id = 0;
    laddr_t addr = '0;
    line_t data = '0;
    logic [1:0] resp[2];
    bit err = 1'b0;
    int ready_edge = 0;
    int beat = 0;
  endclass

  class l2_write;
    laddr_t addr = '0;
    int aw_edge = 0;
    line_t data = '0;
    bit err = 1'b0;
    int ready_edge = 0;
  endclass

  l2_read l2_reads[4][$];       // accepted reads of each ID, in order
  l2_read l2_r_current;
  bit l2_r_valid;
  int l2_r_active;              // ID whose burst has its second beat left
  laddr_t l2_aw_queue[$];       // addresses waiting for their data
  int l2_aw_edges[$];
  beat_t l2_w_beats[$];         // data beats waiting for their address
  int l2_w_index;
  l2_write l2_b_queue[$];       // complete writes waiting for their response
  bit l2_b_valid;

  // COUNTS
  int l2_ar_count[4];
  int l2_aw_count;
  int l2_line_reads[laddr_t];     // L2 reads by line since the start
  int l2_b_count;
  int l2_r_beats;
  int l2_w_beat_count;
  laddr_t l2_written_lines[$];  // every line address written since reset
  int l2_fill_edge[laddr_t];    // edge of the last beat of each line's latest fill
  int l2_reads_done;            // over the whole run
  int l2_read_errors;
  int l2_b_total;
  int l2_write_errors;

  // KNOBS
  int l2_arready_percent;
  int l2_awready_percent;
  int l2_wready_percent;
  int l2_rvalid_percent;
  int l2_bvalid_percent;
  int l2_read_latency_min;
  int l2_read_latency_max;
  int l2_write_latency_min;
  int l2_write_latency_max;
  bit l2_hold_r;
  bit l2_hold_b;
  bit l2_hold_ar;
  bit l2_interleave;
  int l2_w_budget;              // data beats still accepted, or -1 for no limit
  int l2_r_budget;              // read beats still returned, or -1 for no limit
  bit l2_w_stop_mid;            // stop taking data in the middle of a line
  laddr_t l2_hold_b_lines[$];   // write responses held for these lines
  laddr_t l2_guard_lines[$];    // dirty lines that L2 must not read before their write response
  bit l2_hold_aw;
  int l2_aw_budget;             // write addresses still accepted, or -1 for no limit
  int l2_read_error_percent;
  int l2_write_error_percent;
  laddr_t l2_read_error_lines[$]; // the next read of each gets an error
  int l2_read_error_beats[$];
  logic [1:0] l2_read_error_codes[$];
  laddr_t l2_write_error_lines[$]; // the next write of each gets an error

  // AXI HOLD CHECKS
  bit l2_ar_stall;
  logic [52:0] l2_ar_held;
  bit l2_aw_stall;
  logic [50:0] l2_aw_held;
  bit l2_w_stall;
  logic [256:0] l2_w_held;

  function automatic void l2_init();
    l2_arready = 1'b0;
    l2_awready = 1'b0;
    l2_wready = 1'b0;
    l2_rvalid = 1'b0;
    l2_rid = '0;
    l2_rdata = '0;
    l2_rresp = '0;
    l2_rlast = 1'b0;
    l2_bvalid = 1'b0;
    l2_bresp = '0;
    l2_default_knobs();
    l2_reads_done = 0;
    l2_read_errors = 0;
    l2_b_total = 0;
    l2_write_errors = 0;
    l2_flush();
  endfunction

  function automatic void l2_default_knobs();
    l2_arready_percent = 100;
    l2_awready_percent = 100;
    l2_wready_percent = 100;
    l2_rvalid_percent = 100;
    l2_bvalid_percent = 100;
    l2_read_latency_min = 2;
    l2_read_latency_max = 6;
    l2_write_latency_min = 1;
    l2_write_latency_max = 4;
    l2_hold_r = 1'b0;
    l2_hold_b = 1'b0;
    l2_hold_ar = 1'b0;
    l2_hold_aw = 1'b0;
    l2_aw_budget = -1;
    l2_interleave = 1'b0;
    l2_w_budget = -1;
    l2_r_budget = -1;
    l2_w_stop_mid = 1'b0;
    l2_read_error_percent = 0;
    l2_write_error_percent = 0;
  endfunction

  function automatic void l2_flush();
    for (int i = 0; i < 4; i++) begin
      l2_reads[i].delete();
      l2_ar_count[i] = 0;
    end
    l2_r_valid = 1'b0;
    l2_r_active = -1;
    l2_aw_queue.delete();
    l2_aw_edges.delete();
    l2_w_beats.delete();
    l2_w_index = 0;
    l2_b_queue.delete();
    l2_b_valid = 1'b0;
    l2_aw_count = 0;
    l2_b_count = 0;
    l2_r_beats = 0;
    l2_w_beat_count = 0;
    l2_written_lines.delete();
    l2_fill_edge.delete();
    l2_ar_stall = 1'b0;
    l2_aw_stall = 1'b0;
    l2_w_stall = 1'b0;
    l2_guard_lines.delete();
  endfunction

  // each core keeps its cacheable data in region core + 1 of addr[37:32]
  function automatic int region_owner(laddr_t addr);
    int region;
    region = int'(addr[37:32]);
    if (region >= 1 && region <= 4) return region - 1;
    return -1;
  endfunction

  function automatic int l2_reads_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) count += l2_reads[i].size();
    return count;
  endfunction

  function automatic int l2_writes_outstanding();
    return l2_aw_queue.size() + l2_b_queue.size();
  endfunction

  function automatic bit l2_idle();
    return l2_reads_outstanding() == 0 && l2_writes_outstanding() == 0 && l2_w_beats.size() == 0;
  endfunction

  // writes whose address L2 took before the given edge and that still
  // have no response, each holding a victim buffer entry
  function automatic int l2_writes_held_since(int edge_index);
    int count;
    count = 0;
    foreach (l2_aw_edges[i]) if (l2_aw_edges[i] < edge_index) count++;
    foreach (l2_b_queue[i]) if (l2_b_queue[i].aw_edge < edge_index) count++;
    return count;
  endfunction

  function automatic bit l2_write_pending(laddr_t addr);
    foreach (l2_aw_queue[i]) if (l2_aw_queue[i] == addr) return 1'b1;
    foreach (l2_b_queue[i]) if (l2_b_queue[i].addr == addr) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit l2_line_held(laddr_t addr);
    foreach (l2_hold_b_lines[i]) if (l2_hold_b_lines[i] == addr) return 1'b1;
    return 1'b0;
  endfunction

  // L2 takes no write address or data until the given number of lines
  // is allowed, or -1 for no limit
  function automatic void l2_allow_writes(int lines);
    l2_aw_budget = lines;
    l2_w_budget = lines < 0 ? -1 : 2 * lines;
  endfunction

  function automatic int l2_latency(int low, int high);
    if (high <= low) return low;
    return low + $urandom_range(high - low);
  endfunction

  // SAMPLE
  function automatic void l2_sample_ar();
    l2_read read;
    int id;
    laddr_t addr;
    if (l2_ar_stall && (!l2_arvalid || {l2_arid, l2_araddr, l2_arlen, l2_arsize, l2_arburst} != l2_ar_held))
      fail("l2 read address changed or withdrawn before arready");
    l2_ar_stall = l2_arvalid && !l2_arready;
    l2_ar_held = {l2_arid, l2_araddr, l2_arlen, l2_arsize, l2_arburst};
    if (!(l2_arvalid && l2_arready)) return;

    if (l2_arlen != 8'd1 || l2_arsize != 3'd5 || l2_arburst != BURST_INCR)
      fail($sformatf("l2 read burst len %0d size %0d burst %0d, expected 1, 5, INCR", l2_arlen, l2_arsize, l2_arburst));
    if (l2_araddr[5:0] != 6'd0) fail($sformatf("l2_araddr 0x%010h is not line aligned", l2_araddr));
    id = int'(l2_arid);
    addr = l2_araddr[37:6];
    if (l2_reads[id].size() > 0) fail($sformatf("second L2 read outstanding for partition %0d", id));
    if (l2_write_pending(addr))
      fail($sformatf("L2 read of line 0x%010h while its write has no response", l2_araddr));
    foreach (l2_guard_lines[i])
      if (l2_guard_lines[i] == addr) fail($sformatf("L2 read of line 0x%010h before its dirty data was written back", l2_araddr));

    read = new();
    read.id = id;
    read.addr = addr;
    read.data = model.l2.read_line(addr);
    read.resp[0] = RESP_OKAY;
    read.resp[1] = RESP_OKAY;
    read.err = 1'b0;
    foreach (l2_read_error_lines[i]) begin
      if (l2_read_error_lines[i] == addr) begin
        read.resp[l2_read_error_beats[i]] = l2_read_error_codes[i];
        read.err = 1'b1;
        l2_read_error_lines.delete(i);
        l2_read_error_beats.delete(i);
        l2_read_error_codes.delete(i);
        break;
      end
    end
    if (!read.err && l2_read_error_percent > 0 && $urandom_range(99) < l2_read_error_percent) begin
      read.resp[$urandom_range(1)] = $urandom_range(1) ? RESP_SLVERR : RESP_DECERR;
      read.err = 1'b1;
    end
    read.ready_edge = edge_num + l2_latency(l2_read_latency_min, l2_read_latency_max);
    read.beat = 0;
    l2_reads[id].push_back(read);
    l2_ar_count[id]++;
    if (l2_line_reads.exists(addr)) l2_line_reads[addr]++;
    else l2_line_reads[addr] = 1;
    model.regs.miss_requests[id]++;
    core_miss_issued(id, addr);
  endfunction

  function automatic void l2_sample_r();
    l2_read read;
    if (!(l2_r_valid && l2_rready)) return;
    read = l2_r_current;
    l2_r_valid = 1'b0;
    l2_r_beats++;
    read.beat++;
    if (read.beat < 2) begin
      l2_r_active = read.id;
      return;
    end
    l2_r_active = -1;
    l2_fill_edge[read.addr] = edge_num;
    void'(l2_reads[read.id].pop_front());
    l2_reads_done++;
    if (read.err) l2_read_errors++;
    if (read.err) begin
      model.fill_error(read.id, read.addr, edge_num);
      core_fill_error(read.id, read.addr);
    end
  endfunction

  function automatic void l2_sample_aw();
    if (l2_aw_stall && (!l2_awvalid || {l2_awaddr, l2_awlen, l2_awsize, l2_awburst} != l2_aw_held))
      fail("l2 write address changed or withdrawn before awready");
    l2_aw_stall = l2_awvalid && !l2_awready;
    l2_aw_held = {l2_awaddr, l2_awlen, l2_awsize, l2_awburst};
    if (!(l2_awvalid && l2_awready)) return;
    if (l2_awlen != 8'd1 || l2_awsize != 3'd5 || l2_awburst != BURST_INCR)
      fail($sformatf("l2 write burst len %0d size %0d burst %0d, expected 1, 5, INCR", l2_awlen, l2_awsize, l2_awburst));
    if (l2_awaddr[5:0] != 6'd0) fail($sformatf("l2_awaddr 0x%010h is not line aligned", l2_awaddr));
    l2_aw_queue.push_back(l2_awaddr[37:6]);
    if (l2_aw_budget > 0) l2_aw_budget--;
    l2_aw_edges.push_back(edge_num);
    l2_aw_count++;
    if (l2_writes_outstanding() > VICTIM_LINES)
      fail($sformatf("%0d L2 writes outstanding, more than the victim buffer holds", l2_writes_outstanding()));
  endfunction

  // A written line carries every store its core made to it before the
  // eviction. A later store to the line waits for the refill, which waits
  // for this write's response, so the core's view is exact here.
  function automatic void l2_check_writeback(l2_write write);
    int owner;
    word_t expect_word;
    owner = region_owner(write.addr);
    if (owner < 0) return;
    if (!model.view[owner].write_back(write.addr))
      fail($sformatf("L2 write of line 0x%010h, which core %0d has not stored to since it was last written",
                     {write.addr, 6'h0}, owner));
    for (int w = 0; w < 4; w++) begin
      expect_word = model.expected_load(owner, {write.addr, 2'(w)});
      if (write.data[128*w +: 128] != expect_word)
        fail($sformatf("L2 write of line 0x%010h carries 0x%032h in word %0d, where core %0d stored 0x%032h",
                       {write.addr, 6'h0}, write.data[128*w +: 128], w, owner, expect_word));
    end
  endfunction

  function automatic void l2_sample_w();
    l2_write write;
    if (l2_w_stall && (!l2_wvalid || {l2_wlast, l2_wdata} != l2_w_held))
      fail("l2 write data changed or withdrawn before wready");
    l2_w_stall = l2_wvalid && !l2_wready;
    l2_w_held = {l2_wlast, l2_wdata};
    if (l2_wvalid && l2_wready) begin
      if (l2_wlast != (l2_w_index == 1)) fail($sformatf("l2_wlast is %0d on beat %0d of a line", l2_wlast, l2_w_index));
      l2_w_beats.push_back(l2_wdata);
      l2_w_index = 1 - l2_w_index;
      l2_w_beat_count++;
      if (l2_w_budget > 0) l2_w_budget--;
      if (l2_w_stop_mid && l2_w_index == 1) l2_w_budget = 0;
    end

    while (l2_aw_queue.size() > 0 && l2_w_beats.size() >= 2) begin
      write = new();
      write.addr = l2_aw_queue.pop_front();
      write.aw_edge = l2_aw_edges.pop_front();
      write.data[255:0] = l2_w_beats.pop_front();
      write.data[511:256] = l2_w_beats.pop_front();
      write.err = 1'b0;
      foreach (l2_write_error_lines[i]) begin
        if (l2_write_error_lines[i] == write.addr) begin
          write.err = 1'b1;
          l2_write_error_lines.delete(i);
          break;
        end
      end
      if (!write.err && l2_write_error_percent > 0 && $urandom_range(99) < l2_write_error_percent) write.err = 1'b1;
      l2_check_writeback(write);
      if (!write.err) model.l2.write_line(write.addr, write.data);
      write.ready_edge = edge_num + l2_latency(l2_write_latency_min, l2_write_latency_max);
      l2_b_queue.push_back(write);
      l2_written_lines.push_back(write.addr);
    end
  endfunction

  function automatic void l2_sample_b();
    l2_write write;
    if (!(l2_b_valid && l2_bready)) return;
    write = l2_b_queue.pop_front();
    l2_b_valid = 1'b0;
    l2_b_count++;
    l2_b_total++;
    foreach (l2_guard_lines[i]) begin
      if (l2_guard_lines[i] == write.addr) begin
        l2_guard_lines.delete(i);
        break;
      end
    end
    if (write.err) l2_write_errors++;
    if (write.err) model.writeback_error(write.addr, region_owner(write.addr), edge_num);
  endfunction

  function automatic void l2_sample();
    if (clk_outputs_in_reset()) begin
      if (l2_arvalid || l2_awvalid || l2_wvalid || l2_rready || l2_bready)
        fail($sformatf("L2 master valid or ready is 1 in reset (ar %0d aw %0d w %0d r %0d b %0d)",
                       l2_arvalid, l2_awvalid, l2_wvalid, l2_rready, l2_bready));
    end
    if (!rst_at(edge_num)) begin
      l2_flush();
      return;
    end
    l2_sample_r();
    l2_sample_b();
    l2_sample_ar();
    l2_sample_aw();
    l2_sample_w();
  endfunction

  // DRIVE
  function automatic void l2_pick_read();
    int candidates[$];
    int pick;
    if (l2_r_valid || l2_hold_r || l2_r_budget == 0) return;
    if ($urandom_range(99) >= l2_rvalid_percent) return;
    if (l2_r_active >= 0 && !l2_interleave) candidates.push_back(l2_r_active);
    else begin
      for (int i = 0; i < 4; i++)
        if (l2_reads[i].size() > 0 && l2_reads[i][0].ready_edge <= edge_num) candidates.push_back(i);
    end
    if (candidates.size() == 0) return;
    pick = candidates[$urandom_range(candidates.size() - 1)];
    l2_r_current = l2_reads[pick][0];
    l2_r_valid = 1'b1;
    if (l2_r_budget > 0) l2_r_budget--;
  endfunction

  function automatic void l2_drive();
    if (!rst_n || !rst_at(edge_num)) begin
      l2_arready = 1'b0;
      l2_awready = 1'b0;
      l2_wready = 1'b0;
      l2_rvalid = 1'b0;
      l2_bvalid = 1'b0;
      l2_r_valid = 1'b0;
      l2_b_valid = 1'b0;
      return;
    end
    l2_arready = !l2_hold_ar && $urandom_range(99) < l2_arready_percent;
    l2_awready = !l2_hold_aw && l2_aw_budget != 0 && $urandom_range(99) < l2_awready_percent;
    l2_wready = l2_w_budget != 0 && $urandom_range(99) < l2_wready_percent;

    l2_pick_read();
    l2_rvalid = l2_r_valid;
    if (l2_r_valid) begin
      l2_rid = l2_r_current.id[1:0];
      l2_rdata = l2_r_current.data[256*l2_r_current.beat +: 256];
      l2_rresp = l2_r_current.resp[l2_r_current.beat];
      l2_rlast = l2_r_current.beat == 1;
    end
    else begin
      l2_rid = $urandom;
      l2_rdata = {8{$urandom}};
      l2_rresp = $urandom;
      l2_rlast = $urandom;
    end

    if (!l2_b_valid && !l2_hold_b && l2_b_queue.size() > 0 && l2_b_queue[0].ready_edge <= edge_num &&
        !l2_line_held(l2_b_queue[0].addr) && $urandom_range(99) < l2_bvalid_percent)
      l2_b_valid = 1'b1;
    l2_bvalid = l2_b_valid;
    l2_bresp = l2_b_valid ? (l2_b_queue[0].err ? RESP_SLVERR : RESP_OKAY) : 2'($urandom);
  endfunction
