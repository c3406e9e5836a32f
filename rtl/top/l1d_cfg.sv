// Configuration and status registers in the core clock domain.
module l1d_cfg (
  input  logic             clk,
  input  logic             rst_n,

  // access from the AXI4-Lite slave
  input  logic             req,
  input  logic             req_write,
  input  logic [11:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic             ack_err,
  output logic [31:0]      ack_rdata,
  output logic             alive,
  output logic             irq_any,

  // partitions
  output logic [37:14]     spm_base,
  input  logic [3:0][3:0]  way_spm,
  output logic [3:0]       repart_valid,
  input  logic [3:0]       repart_ready,
  output logic [3:0][1:0]  repart_way,
  output logic [3:0]       repart_spm,
  input  logic [3:0]       repart_busy,
  output logic [3:0]       inject_parity,
  input  logic [3:0]       parity_err,
  input  logic [3:0][5:0]  parity_set,
  input  logic [3:0][1:0]  parity_way,
  input  logic [3:0]       miss_sent,

  // victim buffer and L2 master
  input  logic [6:0]       victim_free,
  input  logic             flush_line,
  input  logic             wb_err,
  input  logic [31:0]      wb_err_addr,
  input  logic [3:0]       fill_err,
  input  logic [31:0]      fill_err_addr
);

  // REGISTER MAP
  localparam logic [11:2] SPM_BASE_LO   = 10'h000;
  localparam logic [11:2] SPM_BASE_HI   = 10'h001;
  localparam logic [11:2] WAY_MODE      = 10'h004;
  localparam logic [11:2] REPART_CMD    = 10'h005;
  localparam logic [11:2] REPART_STATUS = 10'h006;
  localparam logic [11:2] IRQ_STATUS    = 10'h008;
  localparam logic [11:2] ERR_INJECT    = 10'h009;
  localparam logic [11:2] PARITY_LOG    = 10'h00C;
  localparam logic [11:2] FILL_ERR_LOG  = 10'h010;
  localparam logic [11:2] WB_ERR_LOG    = 10'h014;
  localparam logic [11:2] FLUSH_LINES   = 10'h018;
  localparam logic [11:2] VICTIM_FREE   = 10'h019;
  localparam logic [11:2] MISS_COUNT    = 10'h01C;

  logic [8:0]       irq_status;
  logic [3:0][7:0]  parity_log;
  logic [3:0][31:0] fill_log;
  logic [31:0]      wb_log;
  logic [31:0]      flush_count;
  logic [3:0][31:0] miss_count;

  // REQUEST STAGE
  // The request is registered in this domain before it is decoded, so the crossing from the
  // clk_cfg registers ends at a register and not in the decode and the read select.
  logic        request;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= req_write;
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
    request_wstrb <= req_wstrb;
  end

  // HANDSHAKE
  // A request is ignored until it has been seen low once after this side's
  // reset, so a request left over from before the reset is never served.
  // rst_n here is the top's registered copy, and it serves as the alive flag. It
  // falls one edge before the registers below clear, so an access acknowledged in
  // that cycle still completes with SLVERR.
  logic seen_low;
  logic access;

  assign alive  = rst_n;
  assign access = request && seen_low && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      ack      <= 1'b0;
    end else begin
      if (!request) begin
        seen_low <= 1'b1;
        ack      <= 1'b0;
      end else if (access) begin
        ack <= 1'b1;
      end
    end
  end

  // WRITE DECODE
  logic [31:0] byte_mask;
  logic [8:0]  write_bits;
  logic        write_access;
  logic [1:0]  command_part;
  logic        command_write;
  logic        command_busy;
  logic [3:0]  command_pending;
  logic [3:0]  repart_running;
  logic [8:0]  irq_clear;
  logic [8:0]  irq_set;

  assign byte_mask     = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
  assign write_bits    = request_wdata[8:0] & byte_mask[8:0];
  assign write_access  = access && request_write;
  assign command_part  = write_bits[5:4];
  assign command_write = write_access && request_addr == REPART_CMD && request_wstrb != 4'b0;
  assign command_busy  = repart_running[command_part];

  assign irq_clear = write_access && request_addr == IRQ_STATUS ? write_bits[8:0] : 9'b0;
  assign irq_set   = {wb_err, fill_err, parity_err};

  // REPARTITION STATUS
  // repart_busy comes through a register stage at the top, so it is seen here a cycle after the
  // partition raises it. A command counts as pending from its write until that busy is seen,
  // and status reads and the check for a second command use both.
  assign repart_running = command_pending | repart_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 4'b0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (repart_busy[n]) begin
          command_pending[n] <= 1'b0;
        end
      end
      if (command_write && !command_busy) begin
        command_pending[command_part] <= 1'b1;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spm_base      <= '0;
      repart_valid  <= 4'b0;
      inject_parity <= 4'b0;
      irq_status    <= 9'b0;
      irq_any       <= 1'b0;
    end else begin
      if (write_access && request_addr == SPM_BASE_LO) begin
        for (int b = 14; b < 32; b++) begin
          if (byte_mask[b]) begin
            spm_base[b] <= request_wdata[b];
          end
        end
      end
      if (write_access && request_addr == SPM_BASE_HI && request_wstrb[0]) begin
        spm_base[37:32] <= request_wdata[5:0];
      end

      for (int n = 0; n < 4; n++) begin
        if (repart_ready[n]) begin
          repart_valid[n] <= 1'b0;
        end
      end
      if (command_write && !command_busy) begin
        repart_valid[command_part] <= 1'b1;
      end

      inject_parity <= write_access && request_addr == ERR_INJECT ? write_bits[3:0] : 4'b0;

      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_any    <= irq_status != 9'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_write && !command_busy) begin
      repart_way[command_part] <= write_bits[1:0];
      repart_spm[command_part] <= write_bits[8];
    end
  end

  // ERROR LOGS
  // A log takes the first error after its status bit was cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_log <= '0;
      fill_log   <= '0;
      wb_log     <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (parity_err[n] && (!irq_status[n] || irq_clear[n])) begin
          parity_log[n] <= {parity_way[n], parity_set[n]};
        end
        if (fill_err[n] && (!irq_status[4+n] || irq_clear[4+n])) begin
          fill_log[n] <= fill_err_addr;
        end
      end
      if (wb_err && (!irq_status[8] || irq_clear[8])) begin
        wb_log <= wb_err_addr;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 32'd0;
      miss_count  <= '0;
    end else begin
      if (flush_line) begin
        flush_count <= flush_count + 32'd1;
      end
      for (int n = 0; n < 4; n++) begin
        if (miss_sent[n]) begin
          miss_count[n] <= miss_count[n] + 32'd1;
        end
      end
    end
  end

  // READ AND RESPONSE
  logic [31:0] read_value;
  logic        unmapped;
  logic [7:0]  parity_word;

  assign parity_word = parity_log[request_addr[3:2]];

  always_comb begin
    read_value = 32'b0;
    unmapped   = 1'b0;
    case (request_addr)
      SPM_BASE_LO:      read_value = {spm_base[31:14], 14'b0};
      SPM_BASE_HI:      read_value = {26'b0, spm_base[37:32]};
      WAY_MODE:         read_value = {16'b0, way_spm[3], way_spm[2], way_spm[1], way_spm[0]};
      REPART_CMD:       read_value = 32'b0;
      REPART_STATUS:    read_value = {28'b0, repart_running};
      IRQ_STATUS:       read_value = {23'b0, irq_status};
      ERR_INJECT:       read_value = 32'b0;
      PARITY_LOG + 0,
      PARITY_LOG + 1,
      PARITY_LOG + 2,
      PARITY_LOG + 3:   read_value = {22'b0, parity_word[7:6], 2'b0, parity_word[5:0]};
      FILL_ERR_LOG + 0,
      FILL_ERR_LOG + 1,
      FILL_ERR_LOG + 2,
      FILL_ERR_LOG + 3: read_value = fill_log[request_addr[3:2]];
      WB_ERR_LOG:       read_value = wb_log;
      FLUSH_LINES:      read_value = flush_count;
      VICTIM_FREE:      read_value = {25'b0, victim_free};
      MISS_COUNT + 0,
      MISS_COUNT + 1,
      MISS_COUNT + 2,
      MISS_COUNT + 3:   read_value = miss_count[request_addr[3:2]];
      default:          unmapped = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= request_write ? 32'b0 : read_value;
      ack_err   <= unmapped || (command_write && command_busy);
    end
  end

endmodule
