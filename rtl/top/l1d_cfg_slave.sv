// AXI4-Lite slave that forwards each access to the configuration registers.
module l1d_cfg_slave (
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // AXI4-Lite slave
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // four-phase handshake with the registers
  output logic         req,
  output logic         req_write,
  output logic [11:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_wstrb,
  input  logic         ack,
  input  logic         ack_err,
  input  logic [31:0]  ack_rdata,
  input  logic         alive,
  input  logic         irq_any
);

  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic        ar_held;
  logic [11:2] ar_addr;
  logic        read_older;          // the held read arrived before the held write
  logic        write_stale;         // the held write met the core clock domain in reset
  logic        read_stale;
  logic        start_stale;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        busy;
  logic        start_write;
  logic        start_read;
  logic        finish;
  logic        finish_err;
  logic        write_done;
  logic        read_done;
  logic        b_err;
  logic        r_err;

  assign aw_take = cfg_awvalid && cfg_awready;
  assign w_take  = cfg_wvalid && cfg_wready;
  assign ar_take = cfg_arvalid && cfg_arready;

  // ACCESS ORDER
  // One access at a time. A write goes before a read of the same cycle, and
  // otherwise the older of the two goes first.
  assign busy        = req || cfg_bvalid || cfg_rvalid;
  assign start_write = !busy && aw_held && w_held && !(ar_held && read_older);
  assign start_read  = !busy && ar_held && (!aw_held || read_older);

  // HANDSHAKE
  // A request is raised only while the acknowledge is low, and while the core
  // clock domain is in reset the access completes with SLVERR at once. An access
  // held in this slave while that domain was in reset ends the same way when it
  // starts, so that no access which overlaps the reset reaches the registers.
  assign start_stale = (start_write && write_stale) || (start_read && read_stale);
  assign finish      = (req && (ack || !alive)) || ((start_write || start_read) && (!alive || start_stale));
  assign finish_err  = !alive || ack_err || start_stale;
  assign write_done = finish && (req ? req_write : start_write);
  assign read_done  = finish && !write_done;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      req <= 1'b0;
    end else if (finish) begin
      req <= 1'b0;
    end else if ((start_write || start_read) && !ack) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!req) begin
      req_write <= start_write;
      req_addr  <= start_write ? aw_addr : ar_addr;
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      read_older  <= 1'b0;
      write_stale <= 1'b0;
      read_stale  <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_done) begin
        aw_held <= 1'b0;
      end

      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_done) begin
        w_held <= 1'b0;
      end

      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_done) begin
        ar_held <= 1'b0;
      end

      if (write_done) begin
        write_stale <= 1'b0;
      end else if (!alive && (aw_take || w_take || aw_held || w_held)) begin
        write_stale <= 1'b1;
      end

      if (read_done) begin
        read_stale <= 1'b0;
      end else if (!alive && (ar_take || ar_held)) begin
        read_stale <= 1'b1;
      end

      if (ar_take) begin
        read_older <= !aw_held && !aw_take;
      end else if (write_done) begin
        read_older <= 1'b1;
      end

      cfg_awready <= !(aw_take || (aw_held && !write_done));
      cfg_wready  <= !(w_take || (w_held && !write_done));
      cfg_arready <= !(ar_take || (ar_held && !read_done));
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_addr <= cfg_awaddr[11:2];
    end
    if (w_take) begin
      req_wdata <= cfg_wdata;
      req_wstrb <= cfg_wstrb;
    end
    if (ar_take) begin
      ar_addr <= cfg_araddr[11:2];
    end
  end

  // RESPONSES
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_irq    <= 1'b0;
    end else begin
      if (write_done) begin
        cfg_bvalid <= 1'b1;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end

      if (read_done) begin
        cfg_rvalid <= 1'b1;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end

      cfg_irq <= irq_any;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_done) begin
      b_err <= finish_err;
    end
    if (read_done) begin
      r_err     <= finish_err;
      cfg_rdata <= (alive && !start_stale) ? ack_rdata : 32'b0;
    end
  end

  // Responses are OKAY or SLVERR only.
  assign cfg_bresp = {b_err, 1'b0};
  assign cfg_rresp = {r_err, 1'b0};

endmodule
