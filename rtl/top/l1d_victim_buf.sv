// Victim buffer: entry reservations, outbound channel arbiter, 64 line store and write-back queue.
module l1d_victim_buf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // outbound channels of the partitions
  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][255:0] out_data,
  input  logic [3:0][31:0]  out_addr,
  input  logic [3:0]        out_dma,
  input  logic [3:0]        out_flush,
  input  logic [3:0]        out_last,
  input  logic [3:0]        out_err,

  // entry reservations of the partitions
  input  logic [3:0]        reserve_valid,
  input  logic [3:0]        reserve_flush,
  output logic [3:0]        reserve_ready,

  // DMA responses
  output logic              dma_resp_valid,
  output logic [1:0]        dma_resp_part,
  output logic [127:0]      dma_resp_data,
  output logic              dma_resp_err,
  input  logic [3:0]        dma_read_pending,
  input  logic              dma_read_room,

  // fill address probe
  input  logic              probe_load,
  input  logic [31:0]       probe_addr,
  output logic              probe_pending,

  // write-back queue
  output logic              aw_valid,
  output logic [31:0]       aw_addr,
  input  logic              aw_take,
  output logic              w_valid,
  output logic [255:0]      w_data,
  output logic              w_last,
  input  logic              w_take,
  input  logic              w_hint,
  input  logic              b_valid,
  input  logic              b_err,

  // status
  output logic [6:0]        free_count,
  output logic              flush_line,
  output logic              wb_err_valid,
  output logic [31:0]       wb_err_addr
);

  localparam int ENTRIES = 64;

  logic [3:0]               grant;
  logic [1:0]               last_grant;
  logic [6:0]               tail;             // queue pointers carry a wrap bit
  logic [6:0]               head;
  logic [6:0]               aw_ptr;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_complete;
  logic [ENTRIES-1:0]       probe_match;
  logic [ENTRIES-1:0][31:0] line_addr;
  logic [3:0][5:0]          open_entry;

  // BEAT SELECT
  logic [3:0]   take;
  logic [1:0]   take_part;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_addr;
  logic         beat_dma;
  logic         beat_flush;
  logic         beat_last;
  logic         beat_err;
  logic         beat_first;
  logic         beat_second;

  assign out_ready = grant;
  assign take      = out_valid & grant;

  always_comb begin
    beat_data  = '0;
    beat_addr  = '0;
    beat_dma   = 1'b0;
    beat_flush = 1'b0;
    beat_last  = 1'b0;
    beat_err   = 1'b0;
    take_part  = 2'd0;
    for (int n = 0; n < 4; n++) begin
      beat_data  = beat_data | (out_data[n] & {256{grant[n]}});
      beat_addr  = beat_addr | (out_addr[n] & {32{grant[n]}});
      beat_dma   = beat_dma | (out_dma[n] & grant[n]);
      beat_flush = beat_flush | (out_flush[n] & grant[n]);
      beat_last  = beat_last | (out_last[n] & grant[n]);
      beat_err   = beat_err | (out_err[n] & grant[n]);
      take_part  = take_part | (2'(n) & {2{grant[n]}});
    end
  end

  assign beat_valid  = take != 4'b0;
  assign beat_first  = beat_valid && !beat_dma && !beat_last;
  assign beat_second = beat_valid && !beat_dma && beat_last;

  assign dma_resp_valid = beat_valid && beat_dma;
  assign dma_resp_part  = take_part;
  assign dma_resp_data  = beat_data[127:0];
  assign dma_resp_err   = beat_err;

  // VICTIM BEAT REGISTER
  // A victim beat is registered after the select, and the line store, the line address and the
  // entry state are written from this register a cycle later. The grant's fanout into the select
  // then ends at a register and not in the entry decode. DMA responses bypass the register.
  logic         victim_clk;
  logic         victim_first;
  logic         victim_second;
  logic [1:0]   victim_part;
  logic         victim_flush;
  logic [255:0] victim_data;
  logic [31:0]  victim_addr;
  logic [5:0]   victim_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_first  <= 1'b0;
      victim_second <= 1'b0;
    end else begin
      victim_first  <= beat_first;
      victim_second <= beat_second;
    end
  end

  l1d_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (beat_first || beat_second),
    .test_enable (scan_en),
    .clk_gated   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_part  <= take_part;
    victim_flush <= beat_flush;
    victim_data  <= beat_data;
    victim_addr  <= beat_addr;
  end

  assign victim_entry = victim_second ? open_entry[victim_part] : tail[5:0];

  // LINE STORE
  logic [6:0]   read_row;
  logic         read_enable;
  logic [255:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_rf
    l1d_rf_128x64 u_rf (
      .clk          (clk),
      .write_enable (victim_first || victim_second),
      .write_addr   ({victim_entry, victim_second}),
      .write_data   (victim_data[64*m +: 64]),
      .read_enable  (read_enable),
      .read_addr    (read_row),
      .read_data    (read_data[64*m +: 64])
    );
  end

  // ENTRY STATE
  logic free_head;

  assign free_head = b_valid && entry_valid[head[5:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_complete <= '0;
      tail           <= 7'd0;
      head           <= 7'd0;
      free_count     <= 7'd64;
      flush_line     <= 1'b0;
    end else begin
      if (victim_first) begin
        entry_valid[tail[5:0]] <= 1'b1;
        tail                   <= tail + 7'd1;
      end

      if (victim_second) begin
        entry_complete[victim_entry] <= 1'b1;
      end

      if (free_head) begin
        entry_valid[head[5:0]]    <= 1'b0;
        entry_complete[head[5:0]] <= 1'b0;
        head                      <= head + 7'd1;
      end

      if (victim_first && !free_head) begin
        free_count <= free_count - 7'd1;
      end else if (free_head && !victim_first) begin
        free_count <= free_count + 7'd1;
      end

      flush_line <= victim_first && victim_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_first) begin
      open_entry[victim_part] <= tail[5:0];
    end
  end

  // LINE ADDRESSES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] address;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (victim_first && tail[5:0] == 6'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= victim_addr;
    end

    assign line_addr[i] = address;
  end

  // ENTRY RESERVATIONS
  // A partition sends a victim line only on an entry reserved here, so open_count counts the
  // free entries that are not reserved, and every victim beat can be taken at once. Each grant
  // is a one-cycle reserve_ready. The partition sees it one cycle late and the east requests
  // arrive through a register, so a partition's request is not granted again in the three
  // cycles after a grant, which covers the cycle in which its reserve_valid is stale.
  localparam logic [6:0] FLUSH_OPEN = 7'd1;   // open entries that a flush request needs

  logic [6:0] open_count;
  logic [3:0] reserve_recent;                 // reserve_ready one cycle ago
  logic [3:0] reserve_older;                  // and two cycles ago
  logic [3:0] reserve_request;
  logic [3:0] reserve_pick;
  logic [1:0] reserve_last;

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

  assign reserve_request = reserve_valid & ~(reserve_ready | reserve_recent | reserve_older)
                         & (~reserve_flush | {4{open_count >= FLUSH_OPEN}});
  assign reserve_pick    = open_count != 7'd0 ? round_robin(reserve_request, reserve_last) : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_ready  <= 4'b0;
      reserve_recent <= 4'b0;
      reserve_older  <= 4'b0;
      reserve_last   <= 2'd0;
      open_count     <= 7'd64;
    end else begin
      reserve_ready  <= reserve_pick;
      reserve_recent <= reserve_ready;
      reserve_older  <= reserve_recent;
      for (int n = 0; n < 4; n++) begin
        if (reserve_pick[n]) begin
          reserve_last <= 2'(n);
        end
      end

      if (reserve_pick != 4'b0 && !free_head) begin
        open_count <= open_count - 7'd1;
      end else if (free_head && reserve_pick == 4'b0) begin
        open_count <= open_count + 7'd1;
      end
    end
  end

  // OUTBOUND ARBITER
  // A grant is a promise for the next cycle, so room in the read buffer is reserved for a DMA
  // read response before the beat is seen. A held beat is known exactly, and a partition that
  // sends this cycle is granted on the worst case of what it may send next.
  logic [3:0] held;
  logic [3:0] needs_room;
  logic [3:0] eligible_strict;
  logic [3:0] grant_room;
  logic [3:0] grant_strict;
  logic [3:0] grant_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held[n]            = out_valid[n] && !take[n];
      needs_room[n]      = dma_read_pending[n] && (!held[n] || out_dma[n]);
      eligible_strict[n] = out_valid[n] && !needs_room[n];
    end
  end

  assign grant_room   = round_robin(out_valid, last_grant);
  assign grant_strict = round_robin(eligible_strict, last_grant);
  assign grant_next   = dma_read_room ? grant_room : grant_strict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 4'b0;
      last_grant <= 2'd0;
    end else begin
      grant <= grant_next;
      for (int n = 0; n < 4; n++) begin
        if (grant_next[n]) begin
          last_grant <= 2'(n);
        end
      end
    end
  end

  // FILL ADDRESS PROBE
  // A fill read waits while its line is held here without a write response.
  // Match bits only fall, since a freed entry stays invalid for a cycle before reuse.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (probe_load) begin
        probe_match[i] <= entry_valid[i] && line_addr[i] == probe_addr;
      end else begin
        probe_match[i] <= probe_match[i] && entry_valid[i];
      end
    end
  end

  assign probe_pending = (probe_match & entry_valid) != '0;

  // WRITE ADDRESS AND ERROR LOG
  // An erroneous write response borrows the address read port for one cycle.
  logic       b_log;
  logic [5:0] addr_select;

  assign b_log        = b_valid && b_err;
  assign addr_select  = b_log ? head[5:0] : aw_ptr[5:0];
  assign aw_addr      = line_addr[addr_select];
  assign aw_valid     = aw_ptr != tail && entry_complete[aw_ptr[5:0]] && !b_log;
  assign wb_err_valid = b_log && entry_valid[head[5:0]];
  assign wb_err_addr  = aw_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ptr <= 7'd0;
    end else if (aw_take) begin
      aw_ptr <= aw_ptr + 7'd1;
    end
  end

  // WRITE DATA
  // The row after the one on the read port is read ahead when the W register
  // is expected to take the current one. A wrong guess is read again.
  logic [7:0] need_row;                         // wrap bit, entry, beat
  logic [7:0] next_row;
  logic [6:0] landed_row;
  logic       landed_valid;
  logic       need_ready;
  logic       next_ready;
  logic       read_ahead;

  assign next_row   = need_row + 8'd1;
  assign need_ready = need_row[7:1] != tail && entry_complete[need_row[6:1]];
  assign next_ready = next_row[7:1] != tail && entry_complete[next_row[6:1]];

  assign w_valid = landed_valid && landed_row == need_row[6:0];
  assign w_data  = read_data;
  assign w_last  = need_row[0];

  assign read_ahead  = w_valid && w_hint;
  assign read_row    = read_ahead ? next_row[6:0] : need_row[6:0];
  assign read_enable = read_ahead ? next_ready : need_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_row     <= 8'd0;
      landed_valid <= 1'b0;
    end else begin
      if (w_take) begin
        need_row <= next_row;
      end
      landed_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    landed_row <= read_row;
  end

endmodule
