// L2 master: miss requests to line reads, fill delivery and line write-backs over AXI4.
module l1d_l2_master (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4 master to L2
  output logic              l2_arvalid,
  input  logic              l2_arready,
  output logic [1:0]        l2_arid,
  output logic [37:0]       l2_araddr,
  output logic [7:0]        l2_arlen,
  output logic [2:0]        l2_arsize,
  output logic [1:0]        l2_arburst,
  input  logic              l2_rvalid,
  output logic              l2_rready,
  input  logic [1:0]        l2_rid,
  input  logic [255:0]      l2_rdata,
  input  logic [1:0]        l2_rresp,
  input  logic              l2_rlast,
  output logic              l2_awvalid,
  input  logic              l2_awready,
  output logic [37:0]       l2_awaddr,
  output logic [7:0]        l2_awlen,
  output logic [2:0]        l2_awsize,
  output logic [1:0]        l2_awburst,
  output logic              l2_wvalid,
  input  logic              l2_wready,
  output logic [255:0]      l2_wdata,
  output logic              l2_wlast,
  input  logic              l2_bvalid,
  output logic              l2_bready,
  input  logic [1:0]        l2_bresp,

  // miss requests of the partitions
  input  logic [3:0]        miss_valid,
  output logic [3:0]        miss_ready,
  input  logic [3:0][31:0]  miss_addr,

  // inbound channels of the partitions
  output logic [3:0]        in_valid,
  input  logic [3:0]        in_ready,
  output logic [255:0]      in_data,
  output logic              in_dma,
  output logic              in_last,
  output logic              in_err,

  // DMA write data
  input  logic              dma_data_valid,
  input  logic [1:0]        dma_data_part,
  input  logic [127:0]      dma_data,
  output logic              dma_data_take,

  // victim buffer
  output logic              probe_load,
  output logic [31:0]       probe_addr,
  input  logic              probe_pending,
  input  logic              aw_valid,
  input  logic [31:0]       aw_addr,
  output logic              aw_take,
  input  logic              w_valid,
  input  logic [255:0]      w_data,
  input  logic              w_last,
  output logic              w_take,
  output logic              w_hint,
  output logic              b_valid,
  output logic              b_err,

  // fill error log
  output logic [3:0]        fill_err,
  output logic [31:0]       fill_err_addr
);

  // FIXED BURST FIELDS
  assign l2_arlen   = 8'd1;
  assign l2_arsize  = 3'd5;
  assign l2_arburst = 2'b01;
  assign l2_awlen   = 8'd1;
  assign l2_awsize  = 3'd5;
  assign l2_awburst = 2'b01;

  // PORT HANDSHAKES
  // rst_n is the top's registered copy, so the registers below clear one edge after
  // the first edge at which the port's rst_n is low. Valid and ready are masked with
  // the copy so that the port is quiet from that first edge on.
  logic l2_ar_valid;
  logic l2_r_ready;
  logic l2_aw_valid;
  logic l2_w_valid;
  logic l2_b_ready;

  assign l2_arvalid = l2_ar_valid && rst_n;
  assign l2_rready  = l2_r_ready && rst_n;
  assign l2_awvalid = l2_aw_valid && rst_n;
  assign l2_wvalid  = l2_w_valid && rst_n;
  assign l2_bready  = l2_b_ready && rst_n;

  // MISS REQUESTS
  // One miss at a time is probed against the victim buffer and then read.
  logic [3:0]        miss_take;
  logic [3:0]        miss_grant;
  logic              miss_idle;
  logic [1:0]        miss_last;
  logic [31:0]       read_addr;
  logic [1:0]        read_id;
  logic              read_wait;
  logic [3:0][31:0]  fill_addr;
  logic [31:0]       taken_addr;
  logic [1:0]        taken_part;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    pick = 4'b0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        pick = 4'b1 << index;
      end
    end
    return pick;
  endfunction

  assign miss_take  = miss_valid & miss_ready;
  assign miss_idle  = !probe_load && !read_wait && !l2_ar_valid && miss_ready == 4'b0;
  assign miss_grant = miss_idle ? round_robin(miss_valid, miss_last) : 4'b0;

  always_comb begin
    taken_addr = '0;
    taken_part = 2'd0;
    for (int n = 0; n < 4; n++) begin
      taken_addr = taken_addr | (miss_addr[n] & {32{miss_take[n]}});
      taken_part = taken_part | (2'(n) & {2{miss_take[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready  <= 4'b0;
      miss_last   <= 2'd0;
      probe_load  <= 1'b0;
      read_wait   <= 1'b0;
      l2_ar_valid <= 1'b0;
    end else begin
      miss_ready <= miss_grant;
      for (int n = 0; n < 4; n++) begin
        if (miss_grant[n]) begin
          miss_last <= 2'(n);
        end
      end

      probe_load <= miss_take != 4'b0;

      if (probe_load) begin
        read_wait <= 1'b1;
      end else if (read_wait && !probe_pending) begin
        read_wait <= 1'b0;
      end

      if (read_wait && !probe_pending) begin
        l2_ar_valid <= 1'b1;
      end else if (l2_arready) begin
        l2_ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take != 4'b0) begin
      read_addr <= taken_addr;
      read_id   <= taken_part;
    end
  end

  // Each partition's fill address is kept for the error log.
  for (genvar n = 0; n < 4; n++) begin : g_fill_addr
    logic        fill_clk;
    logic [31:0] address;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_take[n]),
      .test_enable (scan_en),
      .clk_gated   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      address <= miss_addr[n];
    end

    assign fill_addr[n] = address;
  end

  assign probe_addr = read_addr;
  assign l2_arid    = read_id;
  assign l2_araddr  = {read_addr, 6'b0};

  // READ DATA SKID
  logic         r_take;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_id;
  logic         skid_err;
  logic         skid_last;
  logic         fill_valid;
  logic [255:0] fill_data;
  logic [1:0]   fill_id;
  logic         fill_error;
  logic         fill_last;

  assign r_take     = l2_rvalid && l2_r_ready;
  assign fill_valid = skid_valid || r_take;
  assign fill_data  = skid_valid ? skid_data : l2_rdata;
  assign fill_id    = skid_valid ? skid_id : l2_rid;
  assign fill_error = skid_valid ? skid_err : l2_rresp[1];
  assign fill_last  = skid_valid ? skid_last : l2_rlast;

  // INBOUND CHANNEL
  // Fill beats and DMA write data share one register and take turns when both wait.
  // The choice reads only registered state: a beat that arrives from L2 in this
  // cycle goes ahead only when no DMA beat waits, and otherwise waits its turn in
  // the skid. l2_rvalid therefore does not reach the DMA slave's issue logic
  // through dma_data_take (the top's worst setup path in run top_route_1).
  logic in_free;
  logic load_fill;
  logic load_dma;
  logic fill_first;

  assign in_free       = in_valid == 4'b0 || (in_valid & in_ready) != 4'b0;
  assign load_dma      = in_free && dma_data_valid && !(skid_valid && fill_first);
  assign load_fill     = in_free && fill_valid && !load_dma;
  assign dma_data_take = load_dma;

  // The inbound register's contents are chosen without in_free. Its clock gate opens only
  // when in_free holds, and then dma_pick equals load_dma and fill_pick equals load_fill.
  // The partitions' ready outputs therefore reach only the valid register and the clock
  // gates' enables, and the 130 selects of the data register hang on fill_pick: on load_fill
  // their buffer tree put four buffers ahead of the clock gates' enables (run top_route_7,
  // clock tree stage, -27.4 ps at u_in_high_gate).
  logic dma_pick;
  logic fill_pick;

  assign dma_pick  = dma_data_valid && !(skid_valid && fill_first);
  assign fill_pick = fill_valid && !dma_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      l2_r_ready <= 1'b0;
      in_valid   <= 4'b0;
      fill_first <= 1'b1;
    end else begin
      if (skid_valid) begin
        skid_valid <= !load_fill;
        l2_r_ready <= load_fill;
      end else begin
        skid_valid <= r_take && !load_fill;
        l2_r_ready <= !(r_take && !load_fill);
      end

      if (load_fill) begin
        in_valid <= 4'b1 << fill_id;
      end else if (load_dma) begin
        in_valid <= 4'b1 << dma_data_part;
      end else if (in_free) begin
        in_valid <= 4'b0;
      end

      if (fill_valid && dma_data_valid && in_free) begin
        fill_first <= load_dma;
      end
    end
  end

  logic         skid_clk;
  logic         in_low_clk;
  logic         in_high_clk;
  logic [127:0] in_data_low;
  logic [127:0] in_data_high;

  l1d_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (r_take && !load_fill),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= l2_rdata;
    skid_id   <= l2_rid;
    skid_err  <= l2_rresp[1];
    skid_last <= l2_rlast;
  end

  // DMA write data uses only the low half.
  l1d_clock_gate u_in_low_gate (
    .clk         (clk),
    .enable      (load_fill || load_dma),
    .test_enable (scan_en),
    .clk_gated   (in_low_clk)
  );

  l1d_clock_gate u_in_high_gate (
    .clk         (clk),
    .enable      (load_fill),
    .test_enable (scan_en),
    .clk_gated   (in_high_clk)
  );

  always_ff @(posedge in_low_clk) begin
    in_data_low <= fill_pick ? fill_data[127:0] : dma_data;
    in_dma      <= dma_pick;
    in_last     <= fill_pick && fill_last;
    in_err      <= fill_pick && fill_error;
  end

  always_ff @(posedge in_high_clk) begin
    in_data_high <= fill_data[255:128];
  end

  assign in_data = {in_data_high, in_data_low};

  // FILL ERROR LOG
  always_comb begin
    fill_err_addr = '0;
    for (int n = 0; n < 4; n++) begin
      fill_err[n]   = in_valid[n] && in_ready[n] && !in_dma && in_err;
      fill_err_addr = fill_err_addr | (fill_addr[n] & {32{in_valid[n]}});
    end
  end

  // WRITE ADDRESS
  logic [31:0] write_addr;

  assign aw_take   = aw_valid && (!l2_aw_valid || l2_awready);
  assign l2_awaddr = {write_addr, 6'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_aw_valid <= 1'b0;
    end else if (aw_take) begin
      l2_aw_valid <= 1'b1;
    end else if (l2_awready) begin
      l2_aw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_addr <= aw_addr;
    end
  end

  // WRITE DATA
  // The victim buffer reads ahead on the last cycle's wready.
  logic wready_seen;

  assign w_take = w_valid && (!l2_w_valid || l2_wready);
  assign w_hint = !l2_w_valid || wready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_w_valid  <= 1'b0;
      wready_seen <= 1'b0;
    end else begin
      wready_seen <= l2_wready;
      if (w_take) begin
        l2_w_valid <= 1'b1;
      end else if (l2_wready) begin
        l2_w_valid <= 1'b0;
      end
    end
  end

  logic wdata_clk;

  l1d_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .clk_gated   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    l2_wdata <= w_data;
    l2_wlast <= w_last;
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_b_ready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      l2_b_ready <= 1'b1;
      b_valid    <= l2_bvalid && l2_b_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_err <= l2_bresp[1];
  end

endmodule
