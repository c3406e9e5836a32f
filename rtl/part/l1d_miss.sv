// Miss unit with the victim line buffers, the fill buffer and the link channels.
module l1d_miss #(
  parameter int VICTIM_ENTRIES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,

  // miss hand-off from S2
  input  logic                miss_start,
  input  logic [37:6]         s2_line,
  input  logic                miss_parity,
  input  logic [1:0]          miss_parity_way,
  input  logic [3:0]          miss_valid_ways,
  output logic                busy,
  output logic                done,
  output logic                fill_err,

  // victim choice
  output logic [5:0]          set,
  input  logic [2:0]          lru,
  input  logic [3:0]          dirty,
  input  logic [3:0]          way_spm,
  input  logic [3:0]          walk_ways,
  input  logic [3:0]          store_way_busy,
  input  logic                store_entering,
  output logic [3:0]          fill_ways,       // way that the miss fills, from its choice on

  // fill and invalidation writes
  output logic [3:0]          fill_tag_we,
  output logic [27:0]         fill_tag_wdata,
  output logic [3:0]          fill_data_we,
  output logic [7:0]          fill_row,
  output logic [127:0]        fill_wdata,

  // line reads
  output logic                line_valid,
  output logic [1:0]          line_way,
  output logic [7:0]          line_row,
  output logic                line_tag,
  input  logic                line_grant,
  input  logic [3:0][27:0]    tag_rdata,
  input  logic [3:0][127:0]   data_rdata,
  output logic                line_parity_err,
  output logic [5:0]          line_parity_set,
  output logic [1:0]          line_parity_way,

  // flush lines of the repartition engine
  input  logic                flush_ask,
  output logic                flush_granted,
  input  logic                flush_req,
  input  logic [1:0]          flush_way,
  input  logic [5:0]          flush_set,
  output logic                flush_done,
  output logic                flush_outstanding,

  // DMA write data and responses
  output logic                dma_wdata_valid,
  output logic [127:0]        dma_wdata,
  input  logic                dma_rsp_valid,
  input  logic [127:0]        dma_rsp_data,
  input  logic                dma_rsp_err,
  output logic                dma_rsp_slot,
  output logic                dma_rsp_slot_free,

  // link
  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [37:6]         miss_addr,
  output logic                miss_sent,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [255:0]        in_data,
  input  logic                in_dma,
  input  logic                in_last,
  input  logic                in_err,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic [37:6]         out_addr,
  output logic                out_dma,
  output logic                out_flush,
  output logic                out_last,
  output logic                out_err,
  output logic                reserve_valid,
  output logic                reserve_flush,
  input  logic                reserve_ready
);

  localparam int N = VICTIM_ENTRIES;

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATE,  // tag parity error: drop the line, then replay
    DRAIN,       // store buffer empties of cache ways, then the victim is chosen
    VICTIM,      // dirty victim read into a victim line buffer
    SEND,        // every earlier victim line has left
    FILL,        // request on the link while miss_valid is set, then the two beats
    WRITE
  } state_t;

  function automatic logic [1:0] next_entry(input logic [1:0] index);
    return (index == 2'(N - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  state_t       state;
  logic [5:0]   line_set;
  logic [1:0]   victim;
  logic [3:0]   valid_ways;
  logic [1:0]   word;
  logic [3:0]   cache_ways;
  logic [3:0]   eligible;
  logic [1:0]   choice;
  logic         drained;
  logic         victim_dirty;

  // line reader
  logic         read_active;
  logic         read_flush;
  logic [1:0]   read_way;
  logic [5:0]   read_set;
  logic [2:0]   read_issue;
  logic         capture;
  logic [1:0]   capture_word;
  logic         read_start_miss;
  logic         read_start_flush;
  logic         tag_bad;
  logic         read_finish;
  logic [27:0]  read_tag;
  logic [127:0] read_word;
  logic         read_done_flush;

  // victim line buffers
  logic [N-1:0]               entry_valid;
  logic [N-1:0]               entry_flush;
  logic [N-1:0][37:6]         entry_addr;
  logic [N-1:0][3:0][127:0]   entry_data;
  logic [N-1:0][255:0]        entry_first;
  logic [N-1:0][255:0]        entry_second;
  logic [N-1:0]               alloc_sel;
  logic [N-1:0]               send_sel;
  logic [N-1:0]               out_sel;
  logic                       alloc_busy;
  logic                       send_ready;
  logic                       send_flush;
  logic [37:6]                send_addr;
  logic [255:0]               send_first;
  logic [255:0]               send_second;
  logic                       out_holds_send;
  logic [1:0]                 alloc_ptr;
  logic [1:0]                 send_ptr;
  logic [1:0]                 out_entry;
  logic                       second_beat;

  // inbound register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_dma;
  logic         beat_last;
  logic         beat_err;

  // outbound register, next beat
  logic                       out_load;
  logic                       next_valid;
  logic                       next_dma;
  logic                       next_flush;
  logic                       next_last;
  logic                       next_err;
  logic                       next_second;
  logic [1:0]                 next_send_ptr;
  logic [255:0]               next_data;
  logic [37:6]                next_addr;
  logic [N-1:0]               out_leaving;

  // victim-buffer reservations
  logic         reserve_taken;     // reserve_ready, registered at the pin
  logic         reserve_open;
  logic         demand_grant;
  logic         engine_grant;
  logic         demand_granted;    // held for the demand line
  logic         engine_granted;    // held for the next flush line
  logic         demand_owed;       // the dirty victim is chosen and not yet sent
  logic         demand_want;
  logic         engine_want;
  logic         send_line;
  logic         demand_sent;

  // fill buffer
  logic [255:0] fill_low;
  logic [255:0] fill_high;
  logic         fill_low_clk;
  logic         fill_high_clk;
  logic         fill_beat;

  assign busy       = state != IDLE;
  assign done       = state == INVALIDATE
                   || (state == DRAIN && drained && cache_ways == 4'b0)
                   || (state == WRITE && (fill_err || word == 2'd3));
  assign set        = line_set;
  assign cache_ways = ~way_spm;
  assign eligible   = cache_ways & ~walk_ways;
  assign drained    = !store_entering && (store_way_busy & cache_ways) == 4'b0;
  assign fill_ways  = (state == VICTIM || state == SEND || state == FILL || state == WRITE)
                    ? 4'b1 << victim : 4'b0;

  assign victim_dirty = drained && cache_ways != 4'b0 && eligible != 4'b0
                     && valid_ways[choice] && dirty[choice];

  // VICTIM CHOICE
  // An invalid way goes first, otherwise the LRU tree, skipping a side with no eligible way.
  always_comb begin
    logic [3:0] invalid;
    logic       right;
    invalid = eligible & ~valid_ways;
    right   = eligible[3:2] != 2'b0 && (lru[0] || eligible[1:0] == 2'b0);
    choice  = 2'd0;
    if (invalid != 4'b0) begin
      for (int w = 3; w >= 0; w--) begin
        if (invalid[w]) begin
          choice = 2'(w);
        end
      end
    end else begin
      if (right) begin
        choice = ((lru[2] && eligible[3]) || !eligible[2]) ? 2'd3 : 2'd2;
      end else begin
        choice = ((lru[1] && eligible[1]) || !eligible[0]) ? 2'd1 : 2'd0;
      end
    end
  end

  // MISS STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      miss_valid <= 1'b0;
      miss_sent  <= 1'b0;
      fill_err   <= 1'b0;
      word       <= 2'd0;
    end else begin
      miss_sent <= miss_valid && miss_ready;

      // miss_ready only ends the request and marks it sent
      if (miss_valid) begin
        miss_valid <= !miss_ready;
      end else begin
        miss_valid <= state == SEND && entry_valid == '0 && !read_active;
      end

      case (state)
        IDLE: begin
          fill_err <= 1'b0;
          word     <= 2'd0;
          if (miss_start && miss_parity) begin
            state <= INVALIDATE;
          end else if (miss_start) begin
            state <= DRAIN;
          end
        end

        INVALIDATE: begin
          state <= IDLE;
        end

        // With no eligible way the miss waits for the walk to end, or replays into an error.
        DRAIN: begin
          if (drained) begin
            if (cache_ways == 4'b0) begin
              state <= IDLE;
            end else if (victim_dirty) begin
              state <= VICTIM;
            end else if (eligible != 4'b0) begin
              state <= SEND;
            end
          end
        end

        VICTIM: begin
          if (read_finish && !read_flush) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (entry_valid == '0 && !read_active) begin
            state <= FILL;
          end
        end

        // The beats come only after the request is taken.
        FILL: begin
          if (fill_beat) begin
            fill_err <= fill_err || beat_err;
            if (beat_last) begin
              state <= WRITE;
            end
          end
        end

        WRITE: begin
          word <= word + 2'd1;
          if (fill_err || word == 2'd3) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MISSED LINE
  // The set is taken from S2 in every idle cycle, so that the victim choice can read it in the
  // cycle after the miss. The missed request waits in S1 until its replay, and S2 takes it again
  // from the second cycle on, so the link address is loaded in SEND. Neither register waits for
  // the hit, which keeps them off its fanout.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      line_set   <= s2_line[11:6];
      valid_ways <= miss_valid_ways;
      victim     <= miss_parity_way;
    end else if (state == DRAIN) begin
      victim <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      miss_addr <= s2_line;
    end
  end

  // FILL AND INVALIDATION WRITES
  // Parity is even over valid and tag, and an invalid line is written as all zeros.
  always_comb begin
    fill_tag_we    = 4'b0;
    fill_data_we   = 4'b0;
    fill_tag_wdata = 28'b0;
    if (state == INVALIDATE) begin
      fill_tag_we = 4'b1 << victim;
    end
    if (state == WRITE) begin
      if (word == 2'd0) begin
        fill_tag_we = 4'b1 << victim;
      end
      if (!fill_err) begin
        fill_data_we   = 4'b1 << victim;
        fill_tag_wdata = {^{1'b1, miss_addr[37:12]}, 1'b1, miss_addr[37:12]};
      end
    end
  end

  assign fill_row   = {miss_addr[11:6], word};
  always_comb begin
    case (word)
      2'd0:    fill_wdata = fill_low[127:0];
      2'd1:    fill_wdata = fill_low[255:128];
      2'd2:    fill_wdata = fill_high[127:0];
      default: fill_wdata = fill_high[255:128];
    endcase
  end

  // INBOUND REGISTER
  // The partition takes every beat, so the register loads in every cycle and in_ready only
  // waits for the tag initialisation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_ready   <= init_done;
      beat_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_dma  <= in_dma;
    beat_last <= in_last;
    beat_err  <= in_err;
  end

  assign dma_wdata_valid = beat_valid && beat_dma;
  assign dma_wdata       = beat_data[127:0];

  // FILL BUFFER
  assign fill_beat = beat_valid && !beat_dma;

  l1d_clock_gate u_fill_low_gate (
    .clk         (clk),
    .enable      (fill_beat && !beat_last),
    .test_enable (scan_en),
    .clk_gated   (fill_low_clk)
  );

  l1d_clock_gate u_fill_high_gate (
    .clk         (clk),
    .enable      (fill_beat && beat_last),
    .test_enable (scan_en),
    .clk_gated   (fill_high_clk)
  );

  always_ff @(posedge fill_low_clk) begin
    fill_low <= beat_data;
  end

  always_ff @(posedge fill_high_clk) begin
    fill_high <= beat_data;
  end

  // LINE READER
  // No flush line starts between a miss's victim choice and its request, so the request waits
  // only for lines that were read before it. A miss waiting in DRAIN for the end of a walk must
  // let the walk's flush lines through.
  assign read_start_miss  = state == VICTIM && !read_active && !alloc_busy;
  assign read_start_flush = flush_req && engine_granted && !read_active && !alloc_busy
                          && !read_done_flush
                          && (state == IDLE || state == DRAIN || (state == FILL && !miss_valid));

  assign line_valid = read_active && !read_issue[2];
  assign line_way   = read_way;
  assign line_row   = {read_set, read_issue[1:0]};
  assign line_tag   = read_issue == 3'd0;

  assign read_tag    = tag_rdata[read_way];
  assign read_word   = data_rdata[read_way];
  assign tag_bad     = read_active && capture && capture_word == 2'd0 && ^read_tag;
  assign read_finish = read_active && capture && (capture_word == 2'd3 || tag_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active     <= 1'b0;
      read_flush      <= 1'b0;
      read_issue      <= 3'd0;
      capture         <= 1'b0;
      read_done_flush <= 1'b0;
    end else begin
      capture         <= line_valid && line_grant;
      read_done_flush <= read_finish && read_flush;

      if (read_start_miss || read_start_flush) begin
        read_active <= 1'b1;
        read_flush  <= !read_start_miss;
        read_issue  <= 3'd0;
      end else if (read_finish) begin
        read_active <= 1'b0;
      end else if (line_valid && line_grant) begin
        read_issue <= read_issue + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start_miss) begin
      read_way <= victim;
      read_set <= line_set;
    end else if (read_start_flush) begin
      read_way <= flush_way;
      read_set <= flush_set;
    end
    if (line_valid && line_grant) begin
      capture_word <= read_issue[1:0];
    end
  end

  assign flush_done      = read_done_flush;
  assign line_parity_err = tag_bad;
  assign line_parity_set = read_set;
  assign line_parity_way = read_way;

  // VICTIM LINE BUFFERS
  always_comb begin
    alloc_busy  = 1'b0;
    send_ready  = 1'b0;
    send_flush  = 1'b0;
    send_addr   = '0;
    send_first  = '0;
    send_second = '0;
    for (int e = 0; e < N; e++) begin
      alloc_busy  = alloc_busy | (alloc_sel[e] & entry_valid[e]);
      send_ready  = send_ready | (send_sel[e] & entry_valid[e]);
      send_flush  = send_flush | (send_sel[e] & entry_flush[e]);
      send_addr   = send_addr | (entry_addr[e] & {32{send_sel[e]}});
      send_first  = send_first | entry_first[e];
      send_second = send_second | entry_second[e];
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic [37:6] addr_q;
    logic        flush_q;

    assign alloc_sel[e]    = alloc_ptr == 2'(e);
    assign send_sel[e]     = send_ptr == 2'(e);
    assign out_sel[e]      = out_entry == 2'(e);
    assign entry_first[e]  = {entry_data[e][1], entry_data[e][0]} & {256{send_sel[e]}};
    assign entry_second[e] = {entry_data[e][3], entry_data[e][2]} & {256{send_sel[e]}};

    for (genvar k = 0; k < 4; k++) begin : g_word
      logic         word_clk;
      logic [127:0] word_q;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_active && capture && capture_word == 2'(k) && alloc_sel[e]),
        .test_enable (scan_en),
        .clk_gated   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= read_word;
      end

      assign entry_data[e][k] = word_q;
    end

    always_ff @(posedge clk) begin
      if (read_active && capture && capture_word == 2'd0 && alloc_sel[e]) begin
        addr_q  <= {read_tag[25:0], read_set};
        flush_q <= read_flush;
      end
    end

    assign entry_addr[e]  = addr_q;
    assign entry_flush[e] = flush_q;
  end

  assign flush_outstanding = (entry_valid & entry_flush) != '0 || (read_active && read_flush);

  // VICTIM-BUFFER RESERVATIONS
  // A victim line leaves only on an entry that the top has reserved for it. reserve_ready only
  // reaches a flop, so reserve_valid stays up for one cycle after the handshake, and the top
  // does not take that cycle for a new request. The demand line asks as soon as its victim is
  // chosen and ahead of the engine.
  assign reserve_open = reserve_valid && !reserve_taken;
  assign demand_grant = reserve_taken && !reserve_flush;
  assign engine_grant = reserve_taken && reserve_flush;
  assign demand_want  = demand_owed && !demand_granted && !demand_grant;
  assign engine_want  = flush_ask && !engine_granted && !engine_grant && !read_done_flush;

  assign flush_granted = engine_granted;

  // A line dropped for a tag parity error, or found clean by the engine, leaves its reservation
  // to the next line of the same requester.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_taken  <= 1'b0;
      reserve_valid  <= 1'b0;
      reserve_flush  <= 1'b0;
      demand_owed    <= 1'b0;
      demand_granted <= 1'b0;
      engine_granted <= 1'b0;
    end else begin
      reserve_taken <= reserve_ready;

      if (state == DRAIN && victim_dirty) begin
        demand_owed <= 1'b1;
      end else if (demand_sent || (read_finish && !read_flush && tag_bad)) begin
        demand_owed <= 1'b0;
      end

      // A demand line takes over an open engine request, because the top may hold back flush
      // grants. A grant is seen one cycle after reserve_ready and goes to the owner of the
      // request at that time, and the engine asks again after it.
      if (!reserve_open) begin
        reserve_valid <= demand_want || engine_want;
        reserve_flush <= !demand_want;
      end else if (demand_want) begin
        reserve_flush <= 1'b0;
      end

      if (demand_grant) begin
        demand_granted <= 1'b1;
      end else if (demand_sent) begin
        demand_granted <= 1'b0;
      end

      if (engine_grant) begin
        engine_granted <= 1'b1;
      end else if (read_finish && read_flush && !tag_bad) begin
        engine_granted <= 1'b0;
      end
    end
  end

  // OUTBOUND CHANNEL
  // A line's two beats go out back to back, and a DMA response may go between two lines.
  // The next beat is prepared from flops alone, and out_ready only enables the outbound register
  // and the state that advances with it.
  assign out_load       = out_ready || !out_valid;
  assign out_holds_send = out_valid && out_last && !out_dma && out_entry == send_ptr;
  assign out_leaving    = out_sel & {N{out_valid && out_last && !out_dma}};
  assign send_line      = send_ready && !out_holds_send && (send_flush || demand_granted);
  assign demand_sent    = out_load && !second_beat && !dma_rsp_valid && send_line && !send_flush;

  assign dma_rsp_slot      = !second_beat;
  assign dma_rsp_slot_free = !second_beat && !out_valid;

  always_comb begin
    next_valid    = 1'b1;
    next_dma      = 1'b0;
    next_flush    = out_flush;
    next_last     = 1'b0;
    next_err      = 1'b0;
    next_second   = second_beat;
    next_send_ptr = send_ptr;
    next_data     = send_first;
    next_addr     = out_addr;
    if (second_beat) begin
      next_last     = 1'b1;
      next_second   = 1'b0;
      next_send_ptr = next_entry(send_ptr);
      next_data     = send_second;
    end else if (dma_rsp_valid) begin
      next_dma   = 1'b1;
      next_flush = 1'b0;
      next_err   = dma_rsp_err;
      next_data  = {128'b0, dma_rsp_data};
    end else if (send_line) begin
      next_flush  = send_flush;
      next_second = 1'b1;
      next_addr   = send_addr;
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      alloc_ptr   <= 2'd0;
      send_ptr    <= 2'd0;
      second_beat <= 1'b0;
      out_valid   <= 1'b0;
      out_dma     <= 1'b0;
      out_flush   <= 1'b0;
      out_last    <= 1'b0;
      out_err     <= 1'b0;
    end else begin
      if (out_ready) begin
        entry_valid <= (entry_valid | (alloc_sel & {N{read_finish && !tag_bad}})) & ~out_leaving;
      end else begin
        entry_valid <= entry_valid | (alloc_sel & {N{read_finish && !tag_bad}});
      end

      if (read_finish && !tag_bad) begin
        alloc_ptr <= next_entry(alloc_ptr);
      end

      if (out_load) begin
        out_valid   <= next_valid;
        out_dma     <= next_dma;
        out_flush   <= next_flush;
        out_last    <= next_last;
        out_err     <= next_err;
        second_beat <= next_second;
        send_ptr    <= next_send_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data  <= next_data;
      out_addr  <= next_addr;
      out_entry <= send_ptr;
    end
  end

endmodule
