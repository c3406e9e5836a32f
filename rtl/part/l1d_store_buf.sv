// Store buffer of four entries with byte strobes.
module l1d_store_buf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // core lane, S2
  input  logic          core_s2_store,   // a store in S2 that may enter
  input  logic          core_alloc,      // it hit and enters
  input  logic          core_s2_spm,
  input  logic [37:4]   core_s2_addr,
  input  logic [15:0]   core_s2_wstrb,
  input  logic [127:0]  core_s2_wdata,
  input  logic          core_s2_narrow,
  input  logic [1:0]    core_alloc_way,
  input  logic [127:0]  core_s2_word,

  // DMA lane, S2
  input  logic          dma_s2_store,
  input  logic [1:0]    dma_s2_way,
  input  logic [7:0]    dma_s2_row,
  input  logic [15:0]   dma_s2_strb,
  input  logic [127:0]  dma_s2_wdata,
  input  logic [127:0]  dma_s2_word,

  // core lane, S1
  input  logic          core_s1_spm,
  input  logic [37:4]   core_s1_addr,

  // DMA lane, S1
  input  logic [1:0]    dma_s1_way,
  input  logic [7:0]    dma_s1_row,

  // forwarding in S2, and the DMA's S1 hold
  output logic [15:0]   core_fwd_sel,
  output logic [127:0]  core_fwd_data,
  output logic          dma_blocked,     // a store to the DMA's way and row is in S2 or an entry

  // drain, one entry per way
  output logic [3:0]        drain_valid,
  output logic              drain_urgent,
  output logic [3:0][7:0]   drain_row,
  output logic [3:0][127:0] drain_wdata,
  input  logic [3:0]        drain_grant,
  input  logic [3:0]        drain_sure,      // drains granted whatever the DMA does

  output logic          room,            // for a core store
  output logic          dma_room,        // for a DMA store beside a core store
  output logic          entering,
  output logic [3:0]    way_busy
);

  // ENTRIES
  logic [3:0]          slot_valid;
  logic [3:0]          slot_spm;
  logic [3:0]          slot_dma;
  logic [3:0][1:0]     slot_way;
  logic [3:0][7:0]     slot_row;
  logic [3:0][25:0]    slot_tag;
  logic [3:0][15:0]    slot_strb;
  logic [3:0][127:0]   slot_data;
  logic [3:0]          slot_clk;
  logic [3:0]          slot_write;
  logic [3:0]          slot_alloc;
  logic [3:0]          slot_merge;

  logic [3:0][3:0]     older;          // entry i was allocated before entry j
  logic [3:0]          slot_drain;     // oldest entry of its way, merged
  logic [3:0]          slot_done;

  logic [2:0]   count;
  logic [2:0]   count_entering;
  logic [2:0]   sure_count;
  logic [3:0]   core_slots;
  logic [2:0]   drained;
  logic [1:0]   core_slot;
  logic [1:0]   dma_slot;
  logic         merge_pending;
  logic [1:0]   merge_slot;
  logic [127:0] merge_word;
  logic         merge_clk;
  logic [127:0] dma_merged;

  logic [3:0]   core_match;
  logic [3:0]   dma_match;
  logic         core_match_core;   // the core's S1 access matches the entering core store
  logic         core_match_dma;    // ... or the entering DMA store
  logic         core_enter_match;
  logic         dma_enter_match;
  logic [3:0]   core_old_sel;
  logic         core_enter_sel;
  logic [1:0]   enter_slot;
  logic [15:0]  enter_strb;
  logic [127:0] enter_data;

  // ALLOCATION SLOTS
  // A core store takes the lowest free entry and a DMA store the highest, so both can enter in
  // one cycle. A core store is granted in S1 only while an entry is left for it, and a DMA store
  // only while two are, so a free entry exists for every store that reaches S2. For the DMA the
  // entries that drain in this cycle count as free, or a core stream whose stores drain as fast
  // as they enter would hold the DMA off for as long as it runs.
  always_comb begin
    core_slot = 2'd0;
    dma_slot  = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        core_slot = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (!slot_valid[i]) begin
        dma_slot = 2'(i);
      end
    end
  end

  assign entering       = core_s2_store || dma_s2_store;
  assign count_entering = count + 3'(core_s2_store) + 3'(dma_s2_store);
  assign sure_count     = 3'(drain_sure[0]) + 3'(drain_sure[1]) + 3'(drain_sure[2]) + 3'(drain_sure[3]);
  assign room           = count_entering <= 3'd3;
  assign dma_room       = count_entering <= 3'd2 + sure_count;

  // ALLOCATION
  // The core's entry is written for every store in S2, and only its valid bit waits for the hit.
  // A narrow core store merges the word it read in the next cycle. A DMA store merges at once,
  // since its way holds no other store to its row.
  for (genvar b = 0; b < 16; b++) begin : g_dma_merge
    assign dma_merged[8*b +: 8] = dma_s2_strb[b] ? dma_s2_wdata[8*b +: 8] : dma_s2_word[8*b +: 8];
  end

  l1d_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (core_s2_store && core_s2_narrow),
    .test_enable (scan_en),
    .clk_gated   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word <= core_s2_word;
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic core_write;
    logic dma_write;

    assign core_write    = core_s2_store && core_slot == 2'(i);
    assign dma_write     = dma_s2_store && dma_slot == 2'(i);
    assign slot_write[i] = core_write || dma_write;
    assign slot_alloc[i] = (core_alloc && core_slot == 2'(i)) || dma_write;
    assign slot_merge[i] = merge_pending && merge_slot == 2'(i);

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i] || slot_merge[i]),
      .test_enable (scan_en),
      .clk_gated   (slot_clk[i])
    );

    logic         spm_q;
    logic         dma_q;
    logic [1:0]   way_q;
    logic [7:0]   row_q;
    logic [25:0]  tag_q;
    logic [15:0]  strb_q;
    logic [127:0] data_q;

    // Merge fills the bytes that the store left out with the word read in its S2
    always_ff @(posedge slot_clk[i]) begin
      if (dma_write) begin
        spm_q  <= 1'b1;
        dma_q  <= 1'b1;
        way_q  <= dma_s2_way;
        row_q  <= dma_s2_row;
        tag_q  <= core_s2_addr[37:12];
        strb_q <= 16'hffff;
        data_q <= dma_merged;
      end else if (core_write) begin
        spm_q  <= core_s2_spm;
        dma_q  <= 1'b0;
        way_q  <= core_alloc_way;
        row_q  <= core_s2_addr[11:4];
        tag_q  <= core_s2_addr[37:12];
        strb_q <= core_s2_wstrb;
        data_q <= core_s2_wdata;
      end else begin
        strb_q <= 16'hffff;
        for (int b = 0; b < 16; b++) begin
          if (!strb_q[b]) begin
            data_q[8*b +: 8] <= merge_word[8*b +: 8];
          end
        end
      end
    end

    assign slot_spm[i]  = spm_q;
    assign slot_dma[i]  = dma_q;
    assign slot_way[i]  = way_q;
    assign slot_row[i]  = row_q;
    assign slot_tag[i]  = tag_q;
    assign slot_strb[i] = strb_q;
    assign slot_data[i] = data_q;
  end

  // DRAIN
  // An entry drains when no older entry targets its way and its merge is done, so stores to
  // one way leave in program order while the other ways drain beside them. DMA entries go ahead
  // of the core's entries of their way. That order is safe because a DMA store is held in S1
  // while a core access to its way is in S1, or to its row is in S2 or an entry, so every core
  // entry that it passes is for another row.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_drain[i] = slot_valid[i] && !slot_merge[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && slot_valid[j] && slot_way[j] == slot_way[i]) begin
          if (slot_dma[i] && slot_dma[j] && older[j][i]) begin
            slot_drain[i] = 1'b0;
          end
          if (!slot_dma[i] && (slot_dma[j] || older[j][i])) begin
            slot_drain[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      drain_valid[w] = 1'b0;
      drain_row[w]   = 8'b0;
      drain_wdata[w] = 128'b0;
      for (int i = 0; i < 4; i++) begin
        if (slot_drain[i] && slot_way[i] == 2'(w)) begin
          drain_valid[w] = 1'b1;
          drain_row[w]   = drain_row[w] | slot_row[i];
          drain_wdata[w] = drain_wdata[w] | slot_data[i];
        end
      end
    end
  end

  always_comb begin
    drained = 3'd0;
    for (int i = 0; i < 4; i++) begin
      slot_done[i] = slot_drain[i] && drain_grant[slot_way[i]];
      drained      = drained + 3'(slot_done[i]);
    end
  end

  // Three core entries leave one spare for the store in S2, so the drain takes the way from the
  // core. DMA entries count only in a full buffer: they drain beside the core on their own way,
  // and counting them would stall core hits behind DMA writes.
  assign core_slots   = slot_valid & ~slot_dma;
  assign drain_urgent = slot_valid == 4'b1111
                     || (core_slots[0] && core_slots[1] && (core_slots[2] || core_slots[3]))
                     || (core_slots[2] && core_slots[3] && (core_slots[0] || core_slots[1]));

  always_comb begin
    way_busy = 4'b0;
    for (int i = 0; i < 4; i++) begin
      if (slot_valid[i]) begin
        way_busy[slot_way[i]] = 1'b1;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 4'b0;
      older         <= '0;
      count         <= 3'd0;
      merge_pending <= 1'b0;
      merge_slot    <= 2'd0;
    end else begin
      count         <= count + 3'(core_alloc) + 3'(dma_s2_store) - drained;
      merge_pending <= core_alloc && core_s2_narrow;
      merge_slot    <= core_slot;

      for (int i = 0; i < 4; i++) begin
        if (slot_alloc[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (slot_done[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end

      // age order, with a DMA store younger than a core store of the same cycle
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (j != i && slot_alloc[j] && slot_alloc[i]) begin
            older[i][j] <= dma_slot == 2'(j);
          end else if (j != i && slot_alloc[j]) begin
            older[i][j] <= 1'b1;
          end else if (j != i && slot_alloc[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // S1 MATCH
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (core_s1_spm) begin
        core_match[i] = slot_valid[i] && slot_spm[i] && slot_way[i] == core_s1_addr[13:12]
                        && slot_row[i] == core_s1_addr[11:4];
      end else begin
        core_match[i] = slot_valid[i] && !slot_spm[i] && slot_tag[i] == core_s1_addr[37:12]
                        && slot_row[i] == core_s1_addr[11:4];
      end
      dma_match[i] = slot_valid[i] && slot_spm[i] && slot_way[i] == dma_s1_way
                     && slot_row[i] == dma_s1_row;
    end

    if (core_s1_spm) begin
      core_match_core = core_s2_store && core_s2_spm && core_s2_addr[13:4] == core_s1_addr[13:4];
      core_match_dma  = dma_s2_store && dma_s2_way == core_s1_addr[13:12] && dma_s2_row == core_s1_addr[11:4];
    end else begin
      core_match_core = core_s2_store && !core_s2_spm && core_s2_addr[37:4] == core_s1_addr[37:4];
      core_match_dma  = 1'b0;
    end
    core_enter_match = core_match_core || core_match_dma;
    dma_enter_match  = (core_s2_store && core_s2_spm && core_s2_addr[13:12] == dma_s1_way
                        && core_s2_addr[11:4] == dma_s1_row)
                    || (dma_s2_store && dma_s2_way == dma_s1_way && dma_s2_row == dma_s1_row);
  end

  // A DMA access waits while a store to its row is in S2 or in an entry, so it never needs
  // forwarding and reads the macro alone.
  assign dma_blocked = dma_match != 4'b0 || dma_enter_match;

  // Every entry but the entering one has all strobes set by the time the request reaches S2,
  // so only the youngest of them is forwarded, and the entering one by byte on top of it.
  function automatic logic [3:0] youngest(input logic [3:0] match, input logic [3:0][3:0] age);
    logic [3:0] pick;
    pick = match;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j != i && match[j] && age[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  always_ff @(posedge clk) begin
    core_old_sel   <= youngest(core_match, older);
    core_enter_sel <= core_enter_match;
    enter_slot     <= core_match_dma ? dma_slot : core_slot;
  end

  // S2 FORWARDING
  assign enter_strb = slot_strb[enter_slot];
  assign enter_data = slot_data[enter_slot];

  always_comb begin
    logic [127:0] core_old_data;
    logic [15:0]  core_enter_bytes;

    core_old_data = 128'b0;
    for (int i = 0; i < 4; i++) begin
      core_old_data = core_old_data | (slot_data[i] & {128{core_old_sel[i]}});
    end

    core_enter_bytes = enter_strb & {16{core_enter_sel}};
    core_fwd_sel     = core_enter_bytes | {16{core_old_sel != 4'b0}};

    for (int b = 0; b < 16; b++) begin
      core_fwd_data[8*b +: 8] = core_enter_bytes[b] ? enter_data[8*b +: 8] : core_old_data[8*b +: 8];
    end
  end

endmodule
