// DMA port serving scratchpad requests from the link.
module l1d_dma_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,
  input  logic [3:0]          way_spm,

  // link
  input  logic                dmareq_valid,
  output logic                dmareq_ready,
  input  logic                dmareq_we,
  input  logic [13:4]         dmareq_addr,
  input  logic [15:0]         dmareq_strb,
  input  logic                wdata_valid,     // DMA write data beat from the inbound register
  input  logic [127:0]        wdata,

  // S1
  output logic                s1_valid,
  output logic                s1_store,
  output logic [3:0]          s1_data_rd,
  output logic [3:0]          s1_ways,
  output logic [1:0]          s1_way,
  output logic [7:0]          s1_row,
  input  logic                s1_grant,

  // S2
  input  logic [3:0][127:0]   data_rdata,
  output logic                s2_store,
  output logic [15:0]         s2_strb,
  output logic [127:0]        s2_wdata,
  output logic [127:0]        s2_word,

  // response
  output logic                rsp_valid,
  output logic [127:0]        rsp_data,
  output logic                rsp_err,
  input  logic                out_ready,       // link
  input  logic                rsp_slot,        // the outbound register takes a response when it loads
  input  logic                rsp_slot_free    // ... and it loads without out_ready
);

  logic         header_valid;
  logic         header_we;
  logic [1:0]   header_way;
  logic [7:0]   header_row;
  logic [15:0]  header_strb;
  logic         header_read;     // a read, or a write that merges into the word
  logic         data_valid;
  logic [127:0] data;
  logic         data_clk;
  logic         s2_valid;
  logic         s2_err;
  logic         rsp_clk;
  logic         header_done;

  assign header_done = s2_valid;

  // REQUEST REGISTERS
  // Ready is only set while the header register is empty, so the register follows the link
  // while ready and keeps what it holds at the edge where ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      data_valid   <= 1'b0;
      dmareq_ready <= 1'b0;
    end else begin
      if (dmareq_ready) begin
        header_valid <= dmareq_valid;
        dmareq_ready <= !dmareq_valid;
      end else begin
        header_valid <= header_valid && !header_done;
        dmareq_ready <= init_done && !(header_valid && !header_done);
      end

      if (wdata_valid) begin
        data_valid <= 1'b1;
      end else if (header_done) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dmareq_ready) begin
      header_we   <= dmareq_we;
      header_way  <= dmareq_addr[13:12];
      header_row  <= dmareq_addr[11:4];
      header_strb <= dmareq_strb;
      header_read <= !dmareq_we || dmareq_strb != 16'hffff;
    end
  end

  l1d_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wdata_valid),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= wdata;
  end

  // S1
  // The response register must be free when the access leaves S2.
  assign s1_valid   = header_valid && !s2_valid && !rsp_valid && (!header_we || data_valid);
  assign s1_way     = header_way;
  assign s1_row     = header_row;
  assign s1_store   = header_we && way_spm[header_way];
  assign s1_ways    = way_spm & (4'b1 << header_way);
  assign s1_data_rd = s1_ways & {4{header_read}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && s1_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_grant) begin
      s2_err <= !way_spm[header_way];
    end
  end

  // S2
  // No store to the row is pending at the grant, so the macro holds the current word. A write with
  // every strobe set reads nothing and takes no cycle of its way until its store-buffer entry drains.
  assign s2_word  = data_rdata[header_way];
  assign s2_store = s2_valid && header_we && !s2_err;
  assign s2_strb  = header_strb;
  assign s2_wdata = data;

  // RESPONSE REGISTER
  // The outbound register takes the response when it loads. out_ready only selects between
  // the two outcomes, so the pin stays one mux from the flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_ready) begin
      rsp_valid <= s2_valid || (rsp_valid && !rsp_slot);
    end else begin
      rsp_valid <= s2_valid || (rsp_valid && !rsp_slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_err <= 1'b0;
    end else if (s2_valid) begin
      rsp_err <= s2_err;
    end
  end

  l1d_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .clk_gated   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= (header_we || s2_err) ? 128'b0 : s2_word;
  end

endmodule
