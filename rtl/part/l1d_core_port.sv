// Load-store port with the request queue, S1 decode and response register.
module l1d_core_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_port_n,     // rst_n at the partition pin
  input  logic          scan_en,

  // load-store port
  input  logic          core_req_valid,
  output logic          core_req_ready,
  input  logic          core_req_we,
  input  logic [37:4]   core_req_addr,
  input  logic [15:0]   core_req_wstrb,
  input  logic [127:0]  core_req_wdata,
  output logic          core_rsp_valid,
  output logic [127:0]  core_rsp_rdata,
  output logic          core_rsp_err,

  input  logic [37:14]  spm_base,
  input  logic [3:0]    way_spm,
  input  logic          init_done,

  // S1
  output logic          s1_valid,
  output logic          s1_store,
  output logic [3:0]    s1_tag_rd,
  output logic [3:0]    s1_data_rd,
  output logic [37:4]   s1_addr,
  output logic          s1_spm,
  output logic [3:0]    s1_spm_ways,    // way of a scratchpad access
  input  logic          s1_grant,

  // S2
  output logic          s2_valid,
  output logic          s2_cache,
  output logic          s2_spm,
  output logic [3:0]    s2_ways,
  output logic          s2_we,
  output logic          s2_narrow,
  output logic [37:4]   s2_addr,
  output logic [37:12]  s2_tag_n,       // inverted copy of the S2 tag
  output logic [15:0]   s2_wstrb,
  output logic [127:0]  s2_wdata,
  input  logic          s2_done,
  input  logic [127:0]  s2_rdata,

  // miss unit
  input  logic          miss_busy,
  input  logic          miss_done,
  input  logic          miss_fill_err
);

  localparam int ENTRIES = 3;

  // queue entries
  logic [ENTRIES-1:0]          entry_we;
  logic [ENTRIES-1:0][37:4]    entry_addr;
  logic [ENTRIES-1:0][15:0]    entry_wstrb;
  logic [ENTRIES-1:0][127:0]   entry_wdata;
  logic [ENTRIES-1:0]          entry_spm;         // address in the scratchpad window
  logic [ENTRIES-1:0]          entry_full;        // all sixteen strobes set
  logic [ENTRIES-1:0]          entry_fill_err;    // answer with an error, set by a failed fill
  logic [ENTRIES-1:0]          entry_clk;
  logic [ENTRIES-1:0]          entry_load;

  logic [ENTRIES-1:0] wr_ptr;      // one-hot
  logic [ENTRIES-1:0] rd_ptr;      // one-hot
  logic [ENTRIES-1:0] issue_ptr;   // one-hot
  logic [1:0]   count;
  logic [1:0]   unissued;
  logic [1:0]   count_next;
  logic [37:14] spm_base_q;

  logic         take;
  logic         retire;
  logic         s2_miss;
  logic         issue;
  logic         stall;

  logic         s1_we;
  logic         s1_in_window;
  logic         s1_fill_err;
  logic         s1_full;
  logic         s2_full;
  logic         s2_read;
  logic         s1_needs_data;
  logic [3:0]   cache_ways;
  logic         s1_cache;
  logic [3:0]   s1_spm_way;
  logic         s2_err;

  function automatic logic [ENTRIES-1:0] next_ptr(input logic [ENTRIES-1:0] ptr);
    return {ptr[ENTRIES-2:0], ptr[ENTRIES-1]};
  endfunction

  assign take    = core_req_valid && core_req_ready;
  assign retire  = s2_valid && s2_done;
  assign s2_miss = s2_valid && !s2_done;
  assign issue   = s1_valid && s1_grant;

  // QUEUE ENTRIES
  always_ff @(posedge clk) begin
    spm_base_q <= spm_base;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = take && wr_ptr[i];

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[i])
    );

    logic         we_q;
    logic [37:4]  addr_q;
    logic [15:0]  wstrb_q;
    logic [127:0] wdata_q;
    logic         spm_q;
    logic         full_q;

    always_ff @(posedge entry_clk[i]) begin
      we_q    <= core_req_we;
      addr_q  <= core_req_addr;
      wstrb_q <= core_req_wstrb;
      wdata_q <= core_req_wdata;
      spm_q   <= core_req_addr[37:14] == spm_base_q;
      full_q  <= core_req_wstrb == 16'hffff;
    end

    assign entry_we[i]    = we_q;
    assign entry_addr[i]  = addr_q;
    assign entry_wstrb[i] = wstrb_q;
    assign entry_wdata[i] = wdata_q;
    assign entry_spm[i]   = spm_q;
    assign entry_full[i]  = full_q;

    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        entry_fill_err[i] <= 1'b0;
      end else if (miss_done && rd_ptr[i]) begin
        entry_fill_err[i] <= miss_fill_err;
      end
    end
  end

  // POINTERS
  assign count_next = count + 2'(take) - 2'(retire);
  assign stall      = unissued != 2'd0 && !issue;

  // The ready and the response valid also see rst_n at the pin, so they fall one cycle after it
  // as they would without the local reset register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr         <= ENTRIES'(1);
      rd_ptr         <= ENTRIES'(1);
      issue_ptr      <= ENTRIES'(1);
      count          <= 2'd0;
      unissued       <= 2'd0;
      s2_valid       <= 1'b0;
      core_req_ready <= 1'b0;
    end else begin
      count          <= count_next;
      core_req_ready <= rst_port_n && init_done && count_next != 2'd3 && !stall && !s2_miss;

      if (take) begin
        wr_ptr <= next_ptr(wr_ptr);
      end

      if (retire) begin
        rd_ptr <= next_ptr(rd_ptr);
      end

      // A miss sends the missed request and every younger one back to S1
      if (s2_miss) begin
        issue_ptr <= rd_ptr;
        unissued  <= count + 2'(take);
        s2_valid  <= 1'b0;
      end else begin
        if (issue) begin
          issue_ptr <= next_ptr(issue_ptr);
        end
        unissued <= unissued + 2'(take) - 2'(issue);
        s2_valid <= issue;
      end
    end
  end

  // S1 DECODE
  always_comb begin
    s1_we        = 1'b0;
    s1_addr      = '0;
    s1_in_window = 1'b0;
    s1_fill_err  = 1'b0;
    s1_full      = 1'b0;
    s2_wstrb     = '0;
    s2_wdata     = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      s1_we        = s1_we | (entry_we[i] & issue_ptr[i]);
      s1_addr      = s1_addr | (entry_addr[i] & {34{issue_ptr[i]}});
      s1_in_window = s1_in_window | (entry_spm[i] & issue_ptr[i]);
      s1_fill_err  = s1_fill_err | (entry_fill_err[i] & issue_ptr[i]);
      s1_full      = s1_full | (entry_full[i] & issue_ptr[i]);
      s2_wstrb     = s2_wstrb | (entry_wstrb[i] & {16{rd_ptr[i]}});
      s2_wdata     = s2_wdata | (entry_wdata[i] & {128{rd_ptr[i]}});
    end
  end

  assign s1_needs_data = !(s1_we && s1_full);
  assign cache_ways    = ~way_spm;
  assign s1_spm_way    = 4'b1 << s1_addr[13:12];

  assign s1_valid  = unissued != 2'd0 && !miss_busy;
  assign s1_cache  = !s1_in_window && !s1_fill_err && cache_ways != 4'b0;
  assign s1_spm    = s1_in_window && !s1_fill_err && (way_spm & s1_spm_way) != 4'b0;
  assign s1_store  = s1_we && (s1_cache || s1_spm);

  assign s1_spm_ways = s1_spm ? s1_spm_way : 4'b0;

  assign s1_tag_rd  = s1_cache ? cache_ways : 4'b0;
  assign s1_data_rd = !s1_needs_data ? 4'b0
                    : s1_cache       ? cache_ways
                    : s1_spm         ? s1_spm_way
                    :                  4'b0;

  // S2 STATE
  // S2 takes the S1 request in every cycle, so that its lookup starts from flops and these
  // registers load without the grant. Their contents only count while s2_valid is set. The tag
  // is held a second time, inverted, for the compare of the upper 64-bit half.
  always_ff @(posedge clk) begin
    s2_addr  <= s1_addr;
    s2_tag_n <= ~s1_addr[37:12];
    s2_we    <= s1_we;
    s2_full  <= s1_full;
    s2_cache <= s1_cache;
    s2_spm   <= s1_spm;
    s2_err   <= !s1_cache && !s1_spm;
    s2_ways  <= s1_tag_rd;
  end

  assign s2_narrow = !s2_full;
  assign s2_read   = s2_valid && !s2_we && (s2_cache || s2_spm);

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
      core_rsp_err   <= 1'b0;
    end else begin
      core_rsp_valid <= rst_port_n && retire;
      core_rsp_err   <= retire && s2_err;
    end
  end

  // Data is zero for stores and errors. A miss does not retire, so its data is never seen.
  always_ff @(posedge clk) begin
    core_rsp_rdata <= s2_rdata & {128{s2_read}};
  end

endmodule
