// Tag compare, way select and forwarding in S2, with the LRU and dirty state.
module l1d_lookup (
  input  logic                clk,
  input  logic                rst_n,

  // macro read data
  input  logic [3:0][27:0]    tag_rdata,
  input  logic [3:0][127:0]   data_rdata,

  // core lane, S2
  input  logic                s2_valid,
  input  logic                s2_cache,
  input  logic                s2_spm,
  input  logic [3:0]          s2_ways,
  input  logic                s2_we,
  input  logic                s2_strobed,      // a store with a strobe set
  input  logic [37:6]         s2_addr,
  input  logic [37:12]        s2_tag_n,        // inverted copy of the tag
  input  logic [15:0]         fwd_sel,
  input  logic [127:0]        fwd_data,
  output logic                s2_done,
  output logic [127:0]        s2_word,
  output logic                s2_store,
  output logic                alloc,
  output logic [1:0]          alloc_way,

  // miss hand-off
  output logic                miss_start,
  output logic                miss_parity,
  output logic [1:0]          miss_parity_way,
  output logic [3:0]          miss_valid_ways,

  // tag writes clear the dirty bit of their line
  input  logic [3:0]          tag_we,
  input  logic [3:0][5:0]     tag_addr,

  input  logic [5:0]          miss_set,
  output logic [2:0]          miss_lru,
  output logic [3:0]          miss_dirty,
  input  logic [5:0]          repart_set,
  output logic [3:0]          repart_dirty,

  // parity error of a line read
  input  logic                line_parity_err,
  input  logic [5:0]          line_parity_set,
  input  logic [1:0]          line_parity_way,

  output logic                parity_err,
  output logic [5:0]          parity_set,
  output logic [1:0]          parity_way
);

  logic [3:0]   tag_valid;
  logic [3:0]   hit_way;
  logic [3:0]   hit_high;
  logic [3:0]   spm_way;
  logic [3:0]   select_low;
  logic [3:0]   select_high;
  logic [3:0]   parity_bad;
  logic         lookup_hit;
  logic [1:0]   hit_index;
  logic [1:0]   bad_index;
  logic [5:0]   set;

  logic         update_hit;
  logic         update_store;
  logic [1:0]   update_way;
  logic [5:0]   update_set;
  logic [63:0]  lru_pair;
  logic [63:0]  lru_low;
  logic [63:0]  lru_high;

  assign set = s2_addr[11:6];

  // TAG COMPARE
  // Parity is even over the whole tag word, so a good word XORs to zero.
  // Each 64-bit half of the way select has its own compare, which halves the load on a hit. The
  // upper half compares against the inverted copy of the tag, which keeps synthesis from merging
  // the two compares back into one.
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign tag_valid[w]       = s2_ways[w] && tag_rdata[w][26];
    assign hit_way[w]         = tag_valid[w] && tag_rdata[w][25:0] == s2_addr[37:12];
    assign hit_high[w]        = tag_valid[w] && (tag_rdata[w][25:0] ^ s2_tag_n) == 26'h3ffffff;
    assign spm_way[w]         = s2_spm && s2_addr[13:12] == 2'(w);
    assign select_low[w]      = hit_way[w] || spm_way[w];
    assign select_high[w]     = hit_high[w] || spm_way[w];
    assign parity_bad[w]      = s2_ways[w] && ^tag_rdata[w];
    assign miss_valid_ways[w] = tag_rdata[w][26];
  end

  assign lookup_hit = hit_way != 4'b0 && parity_bad == 4'b0;
  assign s2_done    = !s2_cache || lookup_hit;

  always_comb begin
    hit_index = 2'd0;
    bad_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
      if (parity_bad[w]) begin
        bad_index = 2'(w);
      end
    end
  end

  // WAY SELECT AND FORWARDING
  // A scratchpad access selects its way like a hit. The select is split by byte and leaves out
  // the bytes that the store buffer forwards, so that each hit drives eight gates and the
  // forwarded data joins at the last OR. Only a load that retires reaches the response, so a
  // miss or a parity error leaves the word unused.
  for (genvar b = 0; b < 16; b++) begin : g_byte
    logic [3:0] select;

    assign select            = (b < 8 ? select_low : select_high) & {4{!fwd_sel[b]}};
    assign s2_word[8*b +: 8] = (fwd_data[8*b +: 8] & {8{fwd_sel[b]}})
                             | (data_rdata[0][8*b +: 8] & {8{select[0]}})
                             | (data_rdata[1][8*b +: 8] & {8{select[1]}})
                             | (data_rdata[2][8*b +: 8] & {8{select[2]}})
                             | (data_rdata[3][8*b +: 8] & {8{select[3]}});
  end

  assign s2_store  = s2_valid && s2_we && (s2_cache || s2_spm);
  assign alloc     = s2_store && (s2_spm || lookup_hit);
  assign alloc_way = s2_spm ? s2_addr[13:12] : hit_index;

  // MISS HAND-OFF
  assign miss_start      = s2_valid && s2_cache && !lookup_hit;
  assign miss_parity     = parity_bad != 4'b0;
  assign miss_parity_way = bad_index;

  // LRU AND DIRTY
  // A store with no strobe set writes nothing, so it leaves its line clean.
  // Each LRU bit points at the less recently used side: bit 0 picks the pair, bits 1 and 2 the way.
  // The update is registered once to keep the hit off the 448 state enables. Its readers look
  // at least two cycles after the hit: a miss chooses its victim one cycle after its own S2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_hit   <= 1'b0;
      update_store <= 1'b0;
    end else begin
      update_hit   <= s2_valid && s2_cache && lookup_hit;
      update_store <= alloc && s2_cache && s2_strobed;
    end
  end

  always_ff @(posedge clk) begin
    update_way <= hit_index;
    update_set <= set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_pair <= '0;
      lru_low  <= '0;
      lru_high <= '0;
    end else if (update_hit) begin
      lru_pair[update_set] <= !update_way[1];
      if (update_way[1]) begin
        lru_high[update_set] <= !update_way[0];
      end else begin
        lru_low[update_set] <= !update_way[0];
      end
    end
  end

  assign miss_lru = {lru_high[miss_set], lru_low[miss_set], lru_pair[miss_set]};

  for (genvar w = 0; w < 4; w++) begin : g_dirty
    logic [63:0] dirty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dirty <= '0;
      end else begin
        if (tag_we[w]) begin
          dirty[tag_addr[w]] <= 1'b0;
        end
        if (update_store && update_way == 2'(w)) begin
          dirty[update_set] <= 1'b1;
        end
      end
    end

    assign miss_dirty[w]   = dirty[miss_set];
    assign repart_dirty[w] = dirty[repart_set];
  end

  // PARITY ERROR REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_err <= 1'b0;
    end else begin
      parity_err <= (miss_start && miss_parity) || line_parity_err;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_start && miss_parity) begin
      parity_set <= set;
      parity_way <= bad_index;
    end else if (line_parity_err) begin
      parity_set <= line_parity_set;
      parity_way <= line_parity_way;
    end
  end

endmodule
