// DMA slave: AXI4 bursts split into one scratchpad access per beat.
module l1d_dma_slave (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4 slave
  input  logic              dma_awvalid,
  output logic              dma_awready,
  input  logic [3:0]        dma_awid,
  input  logic [15:0]       dma_awaddr,
  input  logic [7:0]        dma_awlen,
  input  logic [2:0]        dma_awsize,
  input  logic [1:0]        dma_awburst,
  input  logic              dma_wvalid,
  output logic              dma_wready,
  input  logic [127:0]      dma_wdata,
  input  logic [15:0]       dma_wstrb,
  output logic              dma_bvalid,
  input  logic              dma_bready,
  output logic [3:0]        dma_bid,
  output logic [1:0]        dma_bresp,
  input  logic              dma_arvalid,
  output logic              dma_arready,
  input  logic [3:0]        dma_arid,
  input  logic [15:0]       dma_araddr,
  input  logic [7:0]        dma_arlen,
  input  logic [2:0]        dma_arsize,
  input  logic [1:0]        dma_arburst,
  output logic              dma_rvalid,
  input  logic              dma_rready,
  output logic [3:0]        dma_rid,
  output logic [127:0]      dma_rdata,
  output logic [1:0]        dma_rresp,
  output logic              dma_rlast,

  // request headers to the partitions
  output logic [3:0]        req_valid,
  input  logic [3:0]        req_ready,
  output logic [3:0]        req_we,
  output logic [3:0][9:0]   req_addr,
  output logic [15:0]       req_strb,

  // write data to the inbound channel
  output logic              data_valid,
  output logic [1:0]        data_part,
  output logic [127:0]      data,
  input  logic              data_take,

  // responses from the outbound channels
  input  logic              resp_valid,
  input  logic [1:0]        resp_part,
  input  logic [127:0]      resp_data,
  input  logic              resp_err,
  output logic [3:0]        read_pending,
  output logic              read_room
);

  localparam logic [1:0] BURST_INCR = 2'b01;

  function automatic logic [15:0] next_beat(input logic [15:0] address, input logic [2:0] size);
    logic [15:0] bytes;
    bytes = 16'd1 << size;
    return (address & ~(bytes - 16'd1)) + bytes;
  endfunction

  // PORT REGISTERS
  logic        dma_aw_ready;
  logic        dma_w_ready;
  logic        dma_b_valid;
  logic        dma_ar_ready;
  logic        dma_r_valid;

  // WRITE BURST
  logic        wb_active;
  logic [15:0] wb_addr;             // beat whose header is out, or the next one
  logic [2:0]  wb_size;
  logic        wb_bad;
  logic [8:0]  wb_issue_left;
  logic [8:0]  wb_resp_left;
  logic        wb_err;
  logic [1:0]  wb_part;             // partition of the outstanding writes
  logic        aw_take;

  // READ BURST
  logic        rb_active;
  logic [3:0]  rb_id;
  logic [15:0] rb_addr;             // beat whose header is out, or the next one
  logic [2:0]  rb_size;
  logic        rb_bad;
  logic [8:0]  rb_issue_left;
  logic [8:0]  rb_resp_left;
  logic [1:0]  rb_part;             // partition of the outstanding reads
  logic        ar_take;

  // WRITE DATA FIFO
  logic [1:0][127:0] wf_data;
  logic [1:0][15:0]  wf_strb;
  logic              wf_head;
  logic [1:0]        wf_count;
  logic [1:0]        wf_accepted;   // beats at the head whose header was taken
  logic [1:0]        wf_count_next;
  logic [1:0]        wf_accepted_next;
  logic              w_push;
  logic              w_pop;
  logic              w_discard;

  // HEADERS
  logic        wh_valid;
  logic        wh_take;
  logic        wh_issue;
  logic [15:0] wh_addr_next;
  logic [1:0]  wh_part_next;
  logic        rh_valid;
  logic        rh_take;
  logic        rh_issue;
  logic [15:0] rh_addr_next;
  logic [1:0]  rh_part_next;
  logic        write_outstanding;
  logic        read_outstanding;
  logic        read_credit;         // room in the read data buffer for one more header

  // RESPONSES
  logic        resp_read;
  logic        resp_write;
  logic        r_local;
  logic        r_push;
  logic        r_drain;
  logic        r_skid_valid;
  logic [127:0] r_skid_data;
  logic [3:0]  r_skid_id;
  logic        r_skid_err;
  logic        r_skid_last;
  logic        r_err;
  logic [127:0] push_data;
  logic        push_err;
  logic        push_last;

  // PORT HANDSHAKES
  // rst_n is the top's registered copy, so the registers here clear one edge after
  // the first edge at which the port's rst_n is low. Ready and valid are masked
  // with the copy so that the port is quiet from that first edge on.
  assign dma_awready = dma_aw_ready && rst_n;
  assign dma_wready  = dma_w_ready && rst_n;
  assign dma_bvalid  = dma_b_valid && rst_n;
  assign dma_arready = dma_ar_ready && rst_n;
  assign dma_rvalid  = dma_r_valid && rst_n;

  assign aw_take = dma_awvalid && dma_aw_ready;
  assign ar_take = dma_arvalid && dma_ar_ready;

  // Headers count as outstanding from issue until their response.
  assign write_outstanding = wb_resp_left != wb_issue_left;
  assign read_outstanding  = rb_resp_left != rb_issue_left;

  // HEADER ISSUE
  // Reads and writes are never outstanding in one partition together, so a
  // response is routed by its partition alone. A burst that crosses into another
  // partition waits until its earlier beats are answered, to keep them in order.
  assign wh_take      = wh_valid && req_ready[wb_addr[15:14]];
  assign wh_addr_next = wh_take ? next_beat(wb_addr, wb_size) : wb_addr;
  assign wh_part_next = wh_addr_next[15:14];
  assign rh_take      = rh_valid && req_ready[rb_addr[15:14]];
  assign rh_addr_next = rh_take ? next_beat(rb_addr, rb_size) : rb_addr;
  assign rh_part_next = rh_addr_next[15:14];

  assign wh_issue = (!wh_valid || wh_take)
                 && wb_active && !wb_bad && wb_issue_left != 9'd0
                 && wf_count_next > wf_accepted_next
                 && (!write_outstanding || wb_part == wh_part_next)
                 && !(read_outstanding && rb_part == wh_part_next);

  // A read header goes out only while the read data buffer has room for its response and for
  // every earlier one, so that a response never waits at a partition's outbound register with
  // the partition's victim and flush lines behind it while rready is low.
  assign read_credit = 9'(dma_r_valid) + 9'(r_skid_valid) + (rb_resp_left - rb_issue_left) <= 9'd1;

  assign rh_issue = (!rh_valid || rh_take)
                 && rb_active && !rb_bad && rb_issue_left != 9'd0 && read_credit
                 && (!read_outstanding || rb_part == rh_part_next)
                 && !(write_outstanding && wb_part == rh_part_next)
                 && !(wh_issue && wh_part_next == rh_part_next);

  for (genvar p = 0; p < 4; p++) begin : g_req
    assign req_we[p]    = wh_valid && wb_addr[15:14] == 2'(p);
    assign req_valid[p] = req_we[p] || (rh_valid && rb_addr[15:14] == 2'(p));
    assign req_addr[p]  = req_we[p] ? wb_addr[13:4] : rb_addr[13:4];
  end

  assign req_strb = wf_strb[wf_head ^ wf_accepted[0]];

  // WRITE DATA
  // A beat goes to the inbound channel once the partition has taken its header.
  assign data_valid = wf_accepted != 2'd0 || wh_take;
  assign data_part  = wb_part;
  assign data       = wf_data[wf_head];

  assign w_push    = dma_wvalid && dma_w_ready;
  assign w_discard = wb_active && wb_bad && wb_issue_left != 9'd0 && wf_count != 2'd0;
  assign w_pop     = data_take || w_discard;

  assign wf_count_next    = wf_count + 2'(w_push) - 2'(w_pop);
  assign wf_accepted_next = wf_accepted + 2'(wh_take) - 2'(data_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wf_head     <= 1'b0;
      wf_count    <= 2'd0;
      wf_accepted <= 2'd0;
      dma_w_ready <= 1'b0;
    end else begin
      if (w_pop) begin
        wf_head <= !wf_head;
      end
      wf_count    <= wf_count_next;
      wf_accepted <= wf_accepted_next;
      dma_w_ready <= wf_count_next <= 2'd1;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_data;
    logic [15:0]  slot_strb;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_push && (wf_head ^ wf_count[0]) == 1'(slot)),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= dma_wdata;
      slot_strb <= dma_wstrb;
    end

    assign wf_data[slot] = slot_data;
    assign wf_strb[slot] = slot_strb;
  end

  // RESPONSE ROUTING
  assign resp_read  = resp_valid && read_outstanding && rb_part == resp_part;
  assign resp_write = resp_valid && !resp_read && write_outstanding && wb_part == resp_part;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_pending[p] = read_outstanding && rb_part == 2'(p);
    end
  end

  // WRITE BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active     <= 1'b0;
      wb_issue_left <= 9'd0;
      wb_resp_left  <= 9'd0;
      wh_valid      <= 1'b0;
      dma_aw_ready  <= 1'b0;
      dma_b_valid   <= 1'b0;
    end else begin
      if (aw_take) begin
        wb_active     <= 1'b1;
        wb_issue_left <= 9'(dma_awlen) + 9'd1;
        wb_resp_left  <= 9'(dma_awlen) + 9'd1;
      end else begin
        if (wh_issue || w_discard) begin
          wb_issue_left <= wb_issue_left - 9'd1;
        end
        if (resp_write || w_discard) begin
          wb_resp_left <= wb_resp_left - 9'd1;
        end
      end

      wh_valid <= (wh_valid && !wh_take) || wh_issue;

      if ((resp_write || w_discard) && wb_resp_left == 9'd1) begin
        dma_b_valid <= 1'b1;
      end else if (dma_bready) begin
        dma_b_valid <= 1'b0;
      end

      if (dma_b_valid && dma_bready) begin
        wb_active <= 1'b0;
      end

      dma_aw_ready <= !aw_take && !(wb_active && !(dma_b_valid && dma_bready));
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      dma_bid <= dma_awid;
      wb_addr <= dma_awaddr;
      wb_size <= dma_awsize;
      wb_bad  <= dma_awburst != BURST_INCR || dma_awsize > 3'd4;
      wb_err  <= dma_awburst != BURST_INCR || dma_awsize > 3'd4;
    end else begin
      wb_addr <= wh_addr_next;
      if (resp_write && resp_err) begin
        wb_err <= 1'b1;
      end
    end
    if (wh_issue) begin
      wb_part <= wh_part_next;
    end
  end

  // Responses are OKAY or SLVERR only.
  assign dma_bresp = {wb_err, 1'b0};

  // READ BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_active     <= 1'b0;
      rb_issue_left <= 9'd0;
      rb_resp_left  <= 9'd0;
      rh_valid      <= 1'b0;
      dma_ar_ready  <= 1'b0;
    end else begin
      if (ar_take) begin
        rb_active     <= 1'b1;
        rb_issue_left <= 9'(dma_arlen) + 9'd1;
        rb_resp_left  <= 9'(dma_arlen) + 9'd1;
      end else begin
        if (rh_issue || r_local) begin
          rb_issue_left <= rb_issue_left - 9'd1;
        end
        if (r_push) begin
          rb_resp_left <= rb_resp_left - 9'd1;
        end
        if (r_push && rb_resp_left == 9'd1) begin
          rb_active <= 1'b0;
        end
      end

      rh_valid <= (rh_valid && !rh_take) || rh_issue;

      dma_ar_ready <= !ar_take && !(rb_active && !(r_push && rb_resp_left == 9'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      rb_id   <= dma_arid;
      rb_addr <= dma_araddr;
      rb_size <= dma_arsize;
      rb_bad  <= dma_arburst != BURST_INCR || dma_arsize > 3'd4;
    end else begin
      rb_addr <= rh_addr_next;
    end
    if (rh_issue) begin
      rb_part <= rh_part_next;
    end
  end

  // READ DATA BUFFER
  // Two entries, so a grant given on this cycle's count can land next cycle
  // even when rready stays low.
  assign r_drain   = dma_r_valid && dma_rready;
  assign r_local   = rb_active && rb_bad && rb_issue_left != 9'd0
                  && !(dma_r_valid && r_skid_valid && !r_drain);
  assign r_push    = resp_read || r_local;
  assign push_data = resp_read && !resp_err ? resp_data : 128'b0;
  assign push_err  = r_local || resp_err;
  assign push_last = rb_resp_left == 9'd1;
  assign read_room = 2'(dma_r_valid) + 2'(r_skid_valid) + 2'(r_push) - 2'(r_drain) <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_r_valid  <= 1'b0;
      r_skid_valid <= 1'b0;
    end else if (!dma_r_valid || r_drain) begin
      dma_r_valid  <= r_skid_valid || r_push;
      r_skid_valid <= r_skid_valid && r_push;
    end else if (r_push) begin
      r_skid_valid <= 1'b1;
    end
  end

  logic r_out_clk;
  logic r_skid_clk;

  l1d_clock_gate u_r_out_gate (
    .clk         (clk),
    .enable      ((!dma_r_valid || r_drain) && (r_skid_valid || r_push)),
    .test_enable (scan_en),
    .clk_gated   (r_out_clk)
  );

  l1d_clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (r_push && (r_skid_valid || (dma_r_valid && !r_drain))),
    .test_enable (scan_en),
    .clk_gated   (r_skid_clk)
  );

  always_ff @(posedge r_out_clk) begin
    if (r_skid_valid) begin
      dma_rdata <= r_skid_data;
      dma_rid   <= r_skid_id;
      r_err     <= r_skid_err;
      dma_rlast <= r_skid_last;
    end else begin
      dma_rdata <= push_data;
      dma_rid   <= rb_id;
      r_err     <= push_err;
      dma_rlast <= push_last;
    end
  end

  assign dma_rresp = {r_err, 1'b0};

  always_ff @(posedge r_skid_clk) begin
    r_skid_data <= push_data;
    r_skid_id   <= rb_id;
    r_skid_err  <= push_err;
    r_skid_last <= push_last;
  end

endmodule
