// Bank arbiter and the macro pins of the four ways.
module l1d_bank_arb (
  input  logic                clk,
  input  logic                rst_n,

  // fill and tag invalidation writes of the miss unit, never refused
  input  logic [3:0]          fill_tag_we,
  input  logic [5:0]          fill_tag_set,
  input  logic [27:0]         fill_tag_wdata,
  input  logic [3:0]          fill_data_we,
  input  logic [7:0]          fill_row,
  input  logic [127:0]        fill_wdata,

  // line reads into a victim line buffer
  input  logic                line_valid,
  input  logic [1:0]          line_way,
  input  logic [7:0]          line_row,
  input  logic                line_tag,       // read the tag with this word
  output logic                line_grant,

  // store buffer drain, one entry per way
  input  logic [3:0]          drain_valid,
  input  logic                drain_urgent,   // buffer full
  input  logic [3:0][7:0]     drain_row,
  input  logic [3:0][127:0]   drain_wdata,
  output logic [3:0]          drain_grant,
  output logic [3:0]          drain_sure,     // drains that no DMA request can hold back

  // repartition engine
  input  logic [3:0]          repart_tag_we,
  input  logic [5:0]          repart_tag_set,
  output logic [3:0]          repart_tag_grant,
  input  logic [3:0]          repart_hold,
  input  logic [3:0]          repart_hold_req,
  input  logic                repart_urgent,
  output logic                repart_hold_grant,

  // core lane, S1
  input  logic                core_valid,
  input  logic                core_store,
  input  logic [3:0]          core_tag_rd,
  input  logic [3:0]          core_data_rd,
  input  logic [7:0]          core_row,
  input  logic [3:0]          core_spm_ways,  // scratchpad way of any core access, stores included
  output logic                core_grant,

  // DMA lane, S1
  input  logic                dma_valid,
  input  logic                dma_store,
  input  logic [3:0]          dma_data_rd,
  input  logic [3:0]          dma_ways,       // its scratchpad way, whether it reads or not
  input  logic [7:0]          dma_row,
  input  logic                dma_blocked,    // a store to its row is in S2 or the store buffer
  output logic                dma_grant,

  input  logic                store_room,
  input  logic                dma_store_room,
  input  logic                inject_parity,

  // macro pins
  output logic [3:0]          tag_ce,
  output logic [3:0]          tag_we,
  output logic [3:0][5:0]     tag_addr,
  output logic [3:0][27:0]    tag_wdata,
  output logic [3:0]          data_ce,
  output logic [3:0]          data_we,
  output logic [3:0][7:0]     data_addr,
  output logic [3:0][127:0]   data_wdata
);

  logic [3:0] line_tag_req;
  logic [3:0] line_data_req;
  logic [3:0] core_blocked;
  logic       core_live;
  logic [3:0] core_tag_live;
  logic [3:0] core_data_live;
  logic [3:0] core_conflict;
  logic [3:0] core_tag_grant;
  logic [3:0] core_data_grant;
  logic [3:0] line_tag_grant;
  logic [3:0] line_data_grant;
  logic [3:0] drain_open;
  logic [3:0] drain_data_grant;
  logic       dma_allowed;
  logic [3:0] dma_conflict;
  logic [3:0] dma_yield;
  logic [3:0] inject_way;
  logic       inject_request;   // link pulse, registered
  logic       inject_armed;
  logic       inject_pending;

  // REQUEST DECODE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      line_data_req[w] = line_valid && line_way == 2'(w);
      line_tag_req[w]  = line_data_req[w] && line_tag;
    end
  end

  // The engine blocks the core from a held way, and from a requested way once its wait is over.
  assign core_blocked = repart_hold | (repart_hold_req & {4{repart_urgent}});

  // CORE LANE
  assign core_conflict = (core_tag_rd & (fill_tag_we | line_tag_req | core_blocked))
                       | (core_data_rd & (fill_data_we | line_data_req | core_blocked
                                          | (drain_valid & {4{drain_urgent}})));

  assign core_grant      = core_valid && (!core_store || store_room) && core_conflict == 4'b0;
  assign core_tag_grant  = core_tag_rd & {4{core_grant}};
  assign core_data_grant = core_data_rd & {4{core_grant}};

  // Requesters below the core yield to its request rather than to its grant, which keeps the
  // grant off their paths. The core loses such a way only for a cycle: to a fill, a line read
  // or a drain of a full buffer elsewhere, and an engine hold removes its request altogether.
  assign core_live      = core_valid && ((core_tag_rd | core_data_rd) & core_blocked) == 4'b0;
  assign core_tag_live  = core_tag_rd & {4{core_live}};
  assign core_data_live = core_data_rd & {4{core_live}};

  // LINE READ
  assign line_grant      = line_valid && (line_data_req & fill_data_we) == 4'b0
                                      && (line_tag_req & fill_tag_we) == 4'b0;
  assign line_tag_grant  = line_tag_req & {4{line_grant}};
  assign line_data_grant = line_data_req & {4{line_grant}};

  // STORE DRAIN
  // A drain that the buffer does not force gives way to the DMA as well as to the core, so that the
  // cycle which respin (a) forces for the DMA is not taken by a drain of its way. It yields only to
  // a DMA request that the core's claim does not hold off, since that request takes no cycle.
  assign dma_yield        = dma_data_rd & {4{dma_allowed}} & ~(core_spm_ways & {4{core_live}});
  assign drain_open       = drain_valid & ~fill_data_we & ~line_data_req & ({4{drain_urgent}} | ~core_data_live);
  assign drain_data_grant = drain_open & ({4{drain_urgent}} | ~dma_yield);
  assign drain_grant      = drain_data_grant;

  // The store buffer counts these drains as done when it decides whether a DMA store has room,
  // since a DMA request decides only the drain of its own way.
  assign drain_sure       = drain_open & ({4{drain_urgent}} | ~dma_data_rd);

  // DMA LANE
  // Any core access to a scratchpad way claims that way against every DMA access to it, even when
  // neither reads data, and with the store-buffer match this holds the DMA off a row until the
  // core's store to it has drained. A DMA write with every strobe set reads nothing, but its entry
  // drains ahead of the core's entries of its way, so it too waits while the core wants the way.
  assign dma_allowed    = dma_valid && !dma_blocked && !(dma_store && !dma_store_room);
  assign dma_conflict   = (dma_data_rd & (fill_data_we | line_data_req | drain_data_grant | core_data_live))
                        | (core_spm_ways & {4{core_live}} & dma_ways);
  assign dma_grant      = dma_allowed && dma_conflict == 4'b0;

  // REPARTITION ENGINE
  assign repart_hold_grant = (repart_hold_req & ({4{repart_urgent}} | ~(core_tag_live | core_data_live))) != 4'b0;
  assign repart_tag_grant  = repart_tag_we & ~fill_tag_we & ~line_tag_req & ~core_tag_live;

  // PARITY INJECTION
  // The link pulse is registered first and counts as armed in the cycle after it, so the next
  // tag write is inverted exactly as if the pin armed the flop directly.
  assign inject_pending = inject_request || inject_armed;

  always_comb begin
    inject_way = 4'b0;
    for (int w = 3; w >= 0; w--) begin
      if (tag_we[w]) begin
        inject_way = 4'b1 << w;
      end
    end
    inject_way = inject_way & {4{inject_pending}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_request <= 1'b0;
      inject_armed   <= 1'b0;
    end else begin
      inject_request <= inject_parity;
      inject_armed   <= inject_pending && tag_we == 4'b0;
    end
  end

  // TAG MACRO PINS
  assign tag_ce = fill_tag_we | line_tag_grant | core_tag_grant | repart_tag_grant;
  assign tag_we = fill_tag_we | repart_tag_grant;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (fill_tag_we[w]) begin
        tag_addr[w] = fill_tag_set;
      end else if (line_tag_grant[w]) begin
        tag_addr[w] = line_row[7:2];
      end else if (core_tag_live[w]) begin
        tag_addr[w] = core_row[7:2];
      end else begin
        tag_addr[w] = repart_tag_set;
      end

      // engine writes are always the invalid word, which is all zeros
      tag_wdata[w] = (fill_tag_we[w] ? fill_tag_wdata : 28'b0) ^ {inject_way[w], 27'b0};
    end
  end

  // DATA MACRO PINS
  assign data_ce = fill_data_we | line_data_grant | drain_data_grant | core_data_grant
                 | (dma_data_rd & ~core_data_live & {4{dma_allowed}});
  assign data_we = fill_data_we | drain_data_grant;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (fill_data_we[w]) begin
        data_addr[w] = fill_row;
      end else if (line_data_grant[w]) begin
        data_addr[w] = line_row;
      end else if (drain_data_grant[w]) begin
        data_addr[w] = drain_row[w];
      end else if (core_data_live[w]) begin
        data_addr[w] = core_row;
      end else begin
        data_addr[w] = dma_row;
      end

      data_wdata[w] = fill_data_we[w] ? fill_wdata : drain_wdata[w];
    end
  end

endmodule
