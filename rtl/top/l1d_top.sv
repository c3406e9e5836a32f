// CASEMENT-L1D top: four partitions, L2 master, DMA slave, victim buffer and configuration.
module l1d_top (
  input  logic          clk,
  input  logic          clk_cfg,
  input  logic          rst_n,
  input  logic          rst_cfg_n,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  // load-store port of core 0
  input  logic          core0_req_valid,
  output logic          core0_req_ready,
  input  logic          core0_req_we,
  input  logic [37:4]   core0_req_addr,
  input  logic [15:0]   core0_req_wstrb,
  input  logic [127:0]  core0_req_wdata,
  output logic          core0_rsp_valid,
  output logic [127:0]  core0_rsp_rdata,
  output logic          core0_rsp_err,

  // load-store port of core 1
  input  logic          core1_req_valid,
  output logic          core1_req_ready,
  input  logic          core1_req_we,
  input  logic [37:4]   core1_req_addr,
  input  logic [15:0]   core1_req_wstrb,
  input  logic [127:0]  core1_req_wdata,
  output logic          core1_rsp_valid,
  output logic [127:0]  core1_rsp_rdata,
  output logic          core1_rsp_err,

  // load-store port of core 2
  input  logic          core2_req_valid,
  output logic          core2_req_ready,
  input  logic          core2_req_we,
  input  logic [37:4]   core2_req_addr,
  input  logic [15:0]   core2_req_wstrb,
  input  logic [127:0]  core2_req_wdata,
  output logic          core2_rsp_valid,
  output logic [127:0]  core2_rsp_rdata,
  output logic          core2_rsp_err,

  // load-store port of core 3
  input  logic          core3_req_valid,
  output logic          core3_req_ready,
  input  logic          core3_req_we,
  input  logic [37:4]   core3_req_addr,
  input  logic [15:0]   core3_req_wstrb,
  input  logic [127:0]  core3_req_wdata,
  output logic          core3_rsp_valid,
  output logic [127:0]  core3_rsp_rdata,
  output logic          core3_rsp_err,

  // L2 master
  output logic          l2_arvalid,
  input  logic          l2_arready,
  output logic [1:0]    l2_arid,
  output logic [37:0]   l2_araddr,
  output logic [7:0]    l2_arlen,
  output logic [2:0]    l2_arsize,
  output logic [1:0]    l2_arburst,
  input  logic          l2_rvalid,
  output logic          l2_rready,
  input  logic [1:0]    l2_rid,
  input  logic [255:0]  l2_rdata,
  input  logic [1:0]    l2_rresp,
  input  logic          l2_rlast,
  output logic          l2_awvalid,
  input  logic          l2_awready,
  output logic [37:0]   l2_awaddr,
  output logic [7:0]    l2_awlen,
  output logic [2:0]    l2_awsize,
  output logic [1:0]    l2_awburst,
  output logic          l2_wvalid,
  input  logic          l2_wready,
  output logic [255:0]  l2_wdata,
  output logic          l2_wlast,
  input  logic          l2_bvalid,
  output logic          l2_bready,
  input  logic [1:0]    l2_bresp,

  // DMA slave
  input  logic          dma_awvalid,
  output logic          dma_awready,
  input  logic [3:0]    dma_awid,
  input  logic [15:0]   dma_awaddr,
  input  logic [7:0]    dma_awlen,
  input  logic [2:0]    dma_awsize,
  input  logic [1:0]    dma_awburst,
  input  logic          dma_wvalid,
  output logic          dma_wready,
  input  logic [127:0]  dma_wdata,
  input  logic [15:0]   dma_wstrb,
  input  logic          dma_wlast,
  output logic          dma_bvalid,
  input  logic          dma_bready,
  output logic [3:0]    dma_bid,
  output logic [1:0]    dma_bresp,
  input  logic          dma_arvalid,
  output logic          dma_arready,
  input  logic [3:0]    dma_arid,
  input  logic [15:0]   dma_araddr,
  input  logic [7:0]    dma_arlen,
  input  logic [2:0]    dma_arsize,
  input  logic [1:0]    dma_arburst,
  output logic          dma_rvalid,
  input  logic          dma_rready,
  output logic [3:0]    dma_rid,
  output logic [127:0]  dma_rdata,
  output logic [1:0]    dma_rresp,
  output logic          dma_rlast,

  // AXI4-Lite configuration
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [11:0]   cfg_awaddr,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  output logic [1:0]    cfg_bresp,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  input  logic [11:0]   cfg_araddr,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,
  output logic          cfg_irq
);

  // PARTITION LINKS
  logic [3:0]              part_rst_n;
  logic [3:0]              part_miss_valid;
  logic [3:0]              part_miss_ready;
  logic [3:0][31:0]        part_miss_addr;
  logic [3:0]              part_in_valid;
  logic [3:0]              part_in_ready;
  logic [3:0]              part_out_valid;
  logic [3:0]              part_out_ready;
  logic [3:0][255:0]       part_out_data;
  logic [3:0][31:0]        part_out_addr;
  logic [3:0]              part_out_dma;
  logic [3:0]              part_out_flush;
  logic [3:0]              part_out_last;
  logic [3:0]              part_out_err;
  logic [3:0]              part_reserve_valid;
  logic [3:0]              part_reserve_flush;
  logic [3:0]              part_reserve_ready;
  logic [3:0]              part_dmareq_valid;
  logic [3:0]              part_dmareq_ready;
  logic [3:0]              part_dmareq_we;
  logic [3:0][9:0]         part_dmareq_addr;
  logic [3:0][3:0]         part_way_spm;
  logic [3:0]              part_repart_valid;
  logic [3:0]              part_repart_ready;
  logic [3:0][1:0]         part_repart_way;
  logic [3:0]              part_repart_spm;
  logic [3:0]              part_repart_busy;
  logic [3:0]              cmd_valid;
  logic [3:0]              cmd_ready;
  logic [3:0][1:0]         cmd_way;
  logic [3:0]              cmd_spm;
  logic [3:0]              part_inject_parity;
  logic [3:0]              part_parity_err;
  logic [3:0][5:0]         part_parity_set;
  logic [3:0][1:0]         part_parity_way;
  logic [3:0]              part_miss_sent;
  logic [3:0]              part_req_ready;
  logic [3:0]              part_rsp_valid;
  logic [255:0]            in_data;
  logic                    in_dma;
  logic                    in_last;
  logic                    in_err;
  logic [15:0]             dmareq_strb;
  logic [37:14]            spm_base;

  // LINKS AT THE TOP'S LOGIC
  logic [3:0]              miss_valid;
  logic [3:0]              miss_ready;
  logic [3:0][31:0]        miss_addr;
  logic [3:0]              out_valid;
  logic [3:0]              out_ready;
  logic [3:0][255:0]       out_data;
  logic [3:0][31:0]        out_addr;
  logic [3:0]              out_dma;
  logic [3:0]              out_flush;
  logic [3:0]              out_last;
  logic [3:0]              out_err;
  logic [3:0]              reserve_valid;
  logic [3:0]              reserve_flush;

  // PARTITION STATUS AT THE TOP
  logic [3:0]              status_repart_busy;
  logic [3:0][3:0]         status_way_spm;
  logic [3:0]              status_parity_err;
  logic [3:0][5:0]         status_parity_set;
  logic [3:0][1:0]         status_parity_way;
  logic [3:0]              status_miss_sent;

  // BETWEEN UNITS
  logic                    dma_resp_valid;
  logic [1:0]              dma_resp_part;
  logic [127:0]            dma_resp_data;
  logic                    dma_resp_err;
  logic [3:0]              dma_read_pending;
  logic                    dma_read_room;
  logic                    dma_data_valid;
  logic [1:0]              dma_data_part;
  logic [127:0]            dma_data;
  logic                    dma_data_take;
  logic                    probe_load;
  logic [31:0]             probe_addr;
  logic                    probe_pending;
  logic                    victim_aw_valid;
  logic [31:0]             victim_aw_addr;
  logic                    victim_aw_take;
  logic                    victim_w_valid;
  logic [255:0]            victim_w_data;
  logic                    victim_w_last;
  logic                    victim_w_take;
  logic                    victim_w_hint;
  logic                    victim_b_valid;
  logic                    victim_b_err;
  logic [6:0]              victim_free;
  logic                    flush_line;
  logic                    wb_err;
  logic [31:0]             wb_err_addr;
  logic [3:0]              fill_err;
  logic [31:0]             fill_err_addr;
  logic                    cfg_req;
  logic                    cfg_req_write;
  logic [11:2]             cfg_req_addr;
  logic [31:0]             cfg_req_wdata;
  logic [3:0]              cfg_req_wstrb;
  logic                    cfg_ack;
  logic                    cfg_ack_err;
  logic [31:0]             cfg_ack_rdata;
  logic                    cfg_alive;
  logic                    cfg_irq_any;

  // RESET COPIES
  // rst_n is registered once for every partition, core port and unit, and each copy is placed
  // near its sinks. Synthesis would merge the copies into one register, so every block is kept.
  logic [3:0] port_rst_n;                     // core ports
  logic       cfg_rst_n;
  logic       victim_rst_n;
  logic       l2_rst_n;
  logic       dma_rst_n;

  for (genvar n = 0; n < 4; n++) begin : g_rst
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[n] <= rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      port_rst_n[n] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    victim_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    l2_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dma_rst_n <= rst_n;
  end

  // CORE PORT HANDSHAKES
  // A partition's registers clear one edge after its copy falls, so for one cycle its outputs
  // still show the state from before the reset. Ready and valid are masked with the port's copy.
  assign core0_req_ready = part_req_ready[0] && port_rst_n[0];
  assign core0_rsp_valid = part_rsp_valid[0] && port_rst_n[0];
  assign core1_req_ready = part_req_ready[1] && port_rst_n[1];
  assign core1_rsp_valid = part_rsp_valid[1] && port_rst_n[1];
  assign core2_req_ready = part_req_ready[2] && port_rst_n[2];
  assign core2_rsp_valid = part_rsp_valid[2] && port_rst_n[2];
  assign core3_req_ready = part_req_ready[3] && port_rst_n[3];
  assign core3_rsp_valid = part_rsp_valid[3] && port_rst_n[3];

  // TOP SCAN CHAINS
  // Chains 8 to 11 are stitched in the flow.
  assign scan_out[11:8] = 4'b0;

  // PARTITIONS
  l1d_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .core_req_valid (core0_req_valid),
    .core_req_ready (part_req_ready[0]),
    .core_req_we    (core0_req_we),
    .core_req_addr  (core0_req_addr),
    .core_req_wstrb (core0_req_wstrb),
    .core_req_wdata (core0_req_wdata),
    .core_rsp_valid (part_rsp_valid[0]),
    .core_rsp_rdata (core0_rsp_rdata),
    .core_rsp_err   (core0_rsp_err),
    .miss_valid     (part_miss_valid[0]),
    .miss_ready     (part_miss_ready[0]),
    .miss_addr      (part_miss_addr[0]),
    .in_valid       (part_in_valid[0]),
    .in_ready       (part_in_ready[0]),
    .in_data        (in_data),
    .in_dma         (in_dma),
    .in_last        (in_last),
    .in_err         (in_err),
    .out_valid      (part_out_valid[0]),
    .out_ready      (part_out_ready[0]),
    .out_data       (part_out_data[0]),
    .out_addr       (part_out_addr[0]),
    .out_dma        (part_out_dma[0]),
    .out_flush      (part_out_flush[0]),
    .out_last       (part_out_last[0]),
    .out_err        (part_out_err[0]),
    .reserve_valid  (part_reserve_valid[0]),
    .reserve_flush  (part_reserve_flush[0]),
    .reserve_ready  (part_reserve_ready[0]),
    .dmareq_valid   (part_dmareq_valid[0]),
    .dmareq_ready   (part_dmareq_ready[0]),
    .dmareq_we      (part_dmareq_we[0]),
    .dmareq_addr    (part_dmareq_addr[0]),
    .dmareq_strb    (dmareq_strb),
    .spm_base       (spm_base),
    .way_spm        (part_way_spm[0]),
    .repart_valid   (part_repart_valid[0]),
    .repart_ready   (part_repart_ready[0]),
    .repart_way     (part_repart_way[0]),
    .repart_spm     (part_repart_spm[0]),
    .repart_busy    (part_repart_busy[0]),
    .inject_parity  (part_inject_parity[0]),
    .parity_err     (part_parity_err[0]),
    .parity_set     (part_parity_set[0]),
    .parity_way     (part_parity_way[0]),
    .miss_sent      (part_miss_sent[0])
  );

  l1d_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .core_req_valid (core1_req_valid),
    .core_req_ready (part_req_ready[1]),
    .core_req_we    (core1_req_we),
    .core_req_addr  (core1_req_addr),
    .core_req_wstrb (core1_req_wstrb),
    .core_req_wdata (core1_req_wdata),
    .core_rsp_valid (part_rsp_valid[1]),
    .core_rsp_rdata (core1_rsp_rdata),
    .core_rsp_err   (core1_rsp_err),
    .miss_valid     (part_miss_valid[1]),
    .miss_ready     (part_miss_ready[1]),
    .miss_addr      (part_miss_addr[1]),
    .in_valid       (part_in_valid[1]),
    .in_ready       (part_in_ready[1]),
    .in_data        (in_data),
    .in_dma         (in_dma),
    .in_last        (in_last),
    .in_err         (in_err),
    .out_valid      (part_out_valid[1]),
    .out_ready      (part_out_ready[1]),
    .out_data       (part_out_data[1]),
    .out_addr       (part_out_addr[1]),
    .out_dma        (part_out_dma[1]),
    .out_flush      (part_out_flush[1]),
    .out_last       (part_out_last[1]),
    .out_err        (part_out_err[1]),
    .reserve_valid  (part_reserve_valid[1]),
    .reserve_flush  (part_reserve_flush[1]),
    .reserve_ready  (part_reserve_ready[1]),
    .dmareq_valid   (part_dmareq_valid[1]),
    .dmareq_ready   (part_dmareq_ready[1]),
    .dmareq_we      (part_dmareq_we[1]),
    .dmareq_addr    (part_dmareq_addr[1]),
    .dmareq_strb    (dmareq_strb),
    .spm_base       (spm_base),
    .way_spm        (part_way_spm[1]),
    .repart_valid   (part_repart_valid[1]),
    .repart_ready   (part_repart_ready[1]),
    .repart_way     (part_repart_way[1]),
    .repart_spm     (part_repart_spm[1]),
    .repart_busy    (part_repart_busy[1]),
    .inject_parity  (part_inject_parity[1]),
    .parity_err     (part_parity_err[1]),
    .parity_set     (part_parity_set[1]),
    .parity_way     (part_parity_way[1]),
    .miss_sent      (part_miss_sent[1])
  );

  l1d_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .core_req_valid (core2_req_valid),
    .core_req_ready (part_req_ready[2]),
    .core_req_we    (core2_req_we),
    .core_req_addr  (core2_req_addr),
    .core_req_wstrb (core2_req_wstrb),
    .core_req_wdata (core2_req_wdata),
    .core_rsp_valid (part_rsp_valid[2]),
    .core_rsp_rdata (core2_rsp_rdata),
    .core_rsp_err   (core2_rsp_err),
    .miss_valid     (part_miss_valid[2]),
    .miss_ready     (part_miss_ready[2]),
    .miss_addr      (part_miss_addr[2]),
    .in_valid       (part_in_valid[2]),
    .in_ready       (part_in_ready[2]),
    .in_data        (in_data),
    .in_dma         (in_dma),
    .in_last        (in_last),
    .in_err         (in_err),
    .out_valid      (part_out_valid[2]),
    .out_ready      (part_out_ready[2]),
    .out_data       (part_out_data[2]),
    .out_addr       (part_out_addr[2]),
    .out_dma        (part_out_dma[2]),
    .out_flush      (part_out_flush[2]),
    .out_last       (part_out_last[2]),
    .out_err        (part_out_err[2]),
    .reserve_valid  (part_reserve_valid[2]),
    .reserve_flush  (part_reserve_flush[2]),
    .reserve_ready  (part_reserve_ready[2]),
    .dmareq_valid   (part_dmareq_valid[2]),
    .dmareq_ready   (part_dmareq_ready[2]),
    .dmareq_we      (part_dmareq_we[2]),
    .dmareq_addr    (part_dmareq_addr[2]),
    .dmareq_strb    (dmareq_strb),
    .spm_base       (spm_base),
    .way_spm        (part_way_spm[2]),
    .repart_valid   (part_repart_valid[2]),
    .repart_ready   (part_repart_ready[2]),
    .repart_way     (part_repart_way[2]),
    .repart_spm     (part_repart_spm[2]),
    .repart_busy    (part_repart_busy[2]),
    .inject_parity  (part_inject_parity[2]),
    .parity_err     (part_parity_err[2]),
    .parity_set     (part_parity_set[2]),
    .parity_way     (part_parity_way[2]),
    .miss_sent      (part_miss_sent[2])
  );

  l1d_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .core_req_valid (core3_req_valid),
    .core_req_ready (part_req_ready[3]),
    .core_req_we    (core3_req_we),
    .core_req_addr  (core3_req_addr),
    .core_req_wstrb (core3_req_wstrb),
    .core_req_wdata (core3_req_wdata),
    .core_rsp_valid (part_rsp_valid[3]),
    .core_rsp_rdata (core3_rsp_rdata),
    .core_rsp_err   (core3_rsp_err),
    .miss_valid     (part_miss_valid[3]),
    .miss_ready     (part_miss_ready[3]),
    .miss_addr      (part_miss_addr[3]),
    .in_valid       (part_in_valid[3]),
    .in_ready       (part_in_ready[3]),
    .in_data        (in_data),
    .in_dma         (in_dma),
    .in_last        (in_last),
    .in_err         (in_err),
    .out_valid      (part_out_valid[3]),
    .out_ready      (part_out_ready[3]),
    .out_data       (part_out_data[3]),
    .out_addr       (part_out_addr[3]),
    .out_dma        (part_out_dma[3]),
    .out_flush      (part_out_flush[3]),
    .out_last       (part_out_last[3]),
    .out_err        (part_out_err[3]),
    .reserve_valid  (part_reserve_valid[3]),
    .reserve_flush  (part_reserve_flush[3]),
    .reserve_ready  (part_reserve_ready[3]),
    .dmareq_valid   (part_dmareq_valid[3]),
    .dmareq_ready   (part_dmareq_ready[3]),
    .dmareq_we      (part_dmareq_we[3]),
    .dmareq_addr    (part_dmareq_addr[3]),
    .dmareq_strb    (dmareq_strb),
    .spm_base       (spm_base),
    .way_spm        (part_way_spm[3]),
    .repart_valid   (part_repart_valid[3]),
    .repart_ready   (part_repart_ready[3]),
    .repart_way     (part_repart_way[3]),
    .repart_spm     (part_repart_spm[3]),
    .repart_busy    (part_repart_busy[3]),
    .inject_parity  (part_inject_parity[3]),
    .parity_err     (part_parity_err[3]),
    .parity_set     (part_parity_set[3]),
    .parity_way     (part_parity_way[3]),
    .miss_sent      (part_miss_sent[3])
  );

  // WEST LINKS
  // The west partitions' links end next to the top's logic.
  for (genvar n = 0; n < 4; n += 2) begin : g_west
    assign miss_valid[n]      = part_miss_valid[n];
    assign part_miss_ready[n] = miss_ready[n];
    assign miss_addr[n]       = part_miss_addr[n];
    assign out_valid[n]       = part_out_valid[n];
    assign part_out_ready[n]  = out_ready[n];
    assign out_data[n]        = part_out_data[n];
    assign out_addr[n]        = part_out_addr[n];
    assign out_dma[n]         = part_out_dma[n];
    assign out_flush[n]       = part_out_flush[n];
    assign out_last[n]        = part_out_last[n];
    assign out_err[n]         = part_out_err[n];
    assign reserve_valid[n]   = part_reserve_valid[n];
    assign reserve_flush[n]   = part_reserve_flush[n];
  end

  // EAST LINKS
  // The east links run along the strips beside the notch, so their miss and
  // outbound channels get a register stage at the west end. The stage holds one
  // beat, so a partition can only send a miss once the first beat of its last
  // victim line has left the stage. That line's entry is valid one cycle later,
  // which is before the miss can pass its own stage and reach the probe.
  for (genvar n = 1; n < 4; n += 2) begin : g_east
    logic link_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      link_rst_n <= rst_n;
    end

    l1d_link_pipe #(
      .WIDTH (32)
    ) u_miss_pipe (
      .clk       (clk),
      .rst_n     (link_rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_miss_valid[n]),
      .in_ready  (part_miss_ready[n]),
      .in_data   (part_miss_addr[n]),
      .out_valid (miss_valid[n]),
      .out_ready (miss_ready[n]),
      .out_data  (miss_addr[n])
    );

    l1d_link_pipe #(
      .WIDTH (292)
    ) u_out_pipe (
      .clk       (clk),
      .rst_n     (link_rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_out_valid[n]),
      .in_ready  (part_out_ready[n]),
      .in_data   ({part_out_data[n], part_out_addr[n], part_out_dma[n], part_out_flush[n], part_out_last[n], part_out_err[n]}),
      .out_valid (out_valid[n]),
      .out_ready (out_ready[n]),
      .out_data  ({out_data[n], out_addr[n], out_dma[n], out_flush[n], out_last[n], out_err[n]})
    );

    // A reservation is made where the top grants it, so the request has a plain register here
    // and no valid/ready stage, which would take it before an entry is reserved.
    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        reserve_valid[n] <= 1'b0;
      end else begin
        reserve_valid[n] <= part_reserve_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      reserve_flush[n] <= part_reserve_flush[n];
    end
  end

  // REPARTITION COMMANDS
  // A command takes a register stage on its way to its partition, for the same reason as the status
  // below: the path from the configuration registers to an east partition's pins missed setup by
  // 123 ps at global route (run top_route_4). The stage takes a command only when empty, so the
  // configuration registers see ready in the cycle the stage takes it and drop valid after it.
  for (genvar n = 0; n < 4; n++) begin : g_cmd
    assign cmd_ready[n] = !part_repart_valid[n];

    always_ff @(posedge clk) begin
      if (!part_rst_n[n]) begin
        part_repart_valid[n] <= 1'b0;
      end else if (cmd_valid[n] && cmd_ready[n]) begin
        part_repart_valid[n] <= 1'b1;
      end else if (part_repart_ready[n]) begin
        part_repart_valid[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cmd_valid[n] && cmd_ready[n]) begin
        part_repart_way[n] <= cmd_way[n];
        part_repart_spm[n] <= cmd_spm[n];
      end
    end
  end

  // PARTITION STATUS
  // Status outputs take a register stage on their way to the configuration registers, because
  // an east partition's pins are a strip's length from them. The command handshake stays direct.
  always_ff @(posedge clk) begin
    status_repart_busy <= part_repart_busy;
    status_way_spm     <= part_way_spm;
    status_parity_err  <= part_parity_err;
    status_parity_set  <= part_parity_set;
    status_parity_way  <= part_parity_way;
    status_miss_sent   <= part_miss_sent;
  end

  // VICTIM BUFFER
  l1d_victim_buf u_victim_buf (
    .clk              (clk),
    .rst_n            (victim_rst_n),
    .scan_en          (scan_en),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_addr         (out_addr),
    .out_dma          (out_dma),
    .out_flush        (out_flush),
    .out_last         (out_last),
    .out_err          (out_err),
    .reserve_valid    (reserve_valid),
    .reserve_flush    (reserve_flush),
    .reserve_ready    (part_reserve_ready),
    .dma_resp_valid   (dma_resp_valid),
    .dma_resp_part    (dma_resp_part),
    .dma_resp_data    (dma_resp_data),
    .dma_resp_err     (dma_resp_err),
    .dma_read_pending (dma_read_pending),
    .dma_read_room    (dma_read_room),
    .probe_load       (probe_load),
    .probe_addr       (probe_addr),
    .probe_pending    (probe_pending),
    .aw_valid         (victim_aw_valid),
    .aw_addr          (victim_aw_addr),
    .aw_take          (victim_aw_take),
    .w_valid          (victim_w_valid),
    .w_data           (victim_w_data),
    .w_last           (victim_w_last),
    .w_take           (victim_w_take),
    .w_hint           (victim_w_hint),
    .b_valid          (victim_b_valid),
    .b_err            (victim_b_err),
    .free_count       (victim_free),
    .flush_line       (flush_line),
    .wb_err_valid     (wb_err),
    .wb_err_addr      (wb_err_addr)
  );

  // L2 MASTER
  l1d_l2_master u_l2_master (
    .clk            (clk),
    .rst_n          (l2_rst_n),
    .scan_en        (scan_en),
    .l2_arvalid     (l2_arvalid),
    .l2_arready     (l2_arready),
    .l2_arid        (l2_arid),
    .l2_araddr      (l2_araddr),
    .l2_arlen       (l2_arlen),
    .l2_arsize      (l2_arsize),
    .l2_arburst     (l2_arburst),
    .l2_rvalid      (l2_rvalid),
    .l2_rready      (l2_rready),
    .l2_rid         (l2_rid),
    .l2_rdata       (l2_rdata),
    .l2_rresp       (l2_rresp),
    .l2_rlast       (l2_rlast),
    .l2_awvalid     (l2_awvalid),
    .l2_awready     (l2_awready),
    .l2_awaddr      (l2_awaddr),
    .l2_awlen       (l2_awlen),
    .l2_awsize      (l2_awsize),
    .l2_awburst     (l2_awburst),
    .l2_wvalid      (l2_wvalid),
    .l2_wready      (l2_wready),
    .l2_wdata       (l2_wdata),
    .l2_wlast       (l2_wlast),
    .l2_bvalid      (l2_bvalid),
    .l2_bready      (l2_bready),
    .l2_bresp       (l2_bresp),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .in_valid       (part_in_valid),
    .in_ready       (part_in_ready),
    .in_data        (in_data),
    .in_dma         (in_dma),
    .in_last        (in_last),
    .in_err         (in_err),
    .dma_data_valid (dma_data_valid),
    .dma_data_part  (dma_data_part),
    .dma_data       (dma_data),
    .dma_data_take  (dma_data_take),
    .probe_load     (probe_load),
    .probe_addr     (probe_addr),
    .probe_pending  (probe_pending),
    .aw_valid       (victim_aw_valid),
    .aw_addr        (victim_aw_addr),
    .aw_take        (victim_aw_take),
    .w_valid        (victim_w_valid),
    .w_data         (victim_w_data),
    .w_last         (victim_w_last),
    .w_take         (victim_w_take),
    .w_hint         (victim_w_hint),
    .b_valid        (victim_b_valid),
    .b_err          (victim_b_err),
    .fill_err       (fill_err),
    .fill_err_addr  (fill_err_addr)
  );

  // DMA SLAVE
  l1d_dma_slave u_dma_slave (
    .clk          (clk),
    .rst_n        (dma_rst_n),
    .scan_en      (scan_en),
    .dma_awvalid  (dma_awvalid),
    .dma_awready  (dma_awready),
    .dma_awid     (dma_awid),
    .dma_awaddr   (dma_awaddr),
    .dma_awlen    (dma_awlen),
    .dma_awsize   (dma_awsize),
    .dma_awburst  (dma_awburst),
    .dma_wvalid   (dma_wvalid),
    .dma_wready   (dma_wready),
    .dma_wdata    (dma_wdata),
    .dma_wstrb    (dma_wstrb),
    .dma_bvalid   (dma_bvalid),
    .dma_bready   (dma_bready),
    .dma_bid      (dma_bid),
    .dma_bresp    (dma_bresp),
    .dma_arvalid  (dma_arvalid),
    .dma_arready  (dma_arready),
    .dma_arid     (dma_arid),
    .dma_araddr   (dma_araddr),
    .dma_arlen    (dma_arlen),
    .dma_arsize   (dma_arsize),
    .dma_arburst  (dma_arburst),
    .dma_rvalid   (dma_rvalid),
    .dma_rready   (dma_rready),
    .dma_rid      (dma_rid),
    .dma_rdata    (dma_rdata),
    .dma_rresp    (dma_rresp),
    .dma_rlast    (dma_rlast),
    .req_valid    (part_dmareq_valid),
    .req_ready    (part_dmareq_ready),
    .req_we       (part_dmareq_we),
    .req_addr     (part_dmareq_addr),
    .req_strb     (dmareq_strb),
    .data_valid   (dma_data_valid),
    .data_part    (dma_data_part),
    .data         (dma_data),
    .data_take    (dma_data_take),
    .resp_valid   (dma_resp_valid),
    .resp_part    (dma_resp_part),
    .resp_data    (dma_resp_data),
    .resp_err     (dma_resp_err),
    .read_pending (dma_read_pending),
    .read_room    (dma_read_room)
  );

  // CONFIGURATION
  l1d_cfg_slave u_cfg_slave (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq),
    .req         (cfg_req),
    .req_write   (cfg_req_write),
    .req_addr    (cfg_req_addr),
    .req_wdata   (cfg_req_wdata),
    .req_wstrb   (cfg_req_wstrb),
    .ack         (cfg_ack),
    .ack_err     (cfg_ack_err),
    .ack_rdata   (cfg_ack_rdata),
    .alive       (cfg_alive),
    .irq_any     (cfg_irq_any)
  );

  l1d_cfg u_cfg (
    .clk           (clk),
    .rst_n         (cfg_rst_n),
    .req           (cfg_req),
    .req_write     (cfg_req_write),
    .req_addr      (cfg_req_addr),
    .req_wdata     (cfg_req_wdata),
    .req_wstrb     (cfg_req_wstrb),
    .ack           (cfg_ack),
    .ack_err       (cfg_ack_err),
    .ack_rdata     (cfg_ack_rdata),
    .alive         (cfg_alive),
    .irq_any       (cfg_irq_any),
    .spm_base      (spm_base),
    .way_spm       (status_way_spm),
    .repart_valid  (cmd_valid),
    .repart_ready  (cmd_ready),
    .repart_way    (cmd_way),
    .repart_spm    (cmd_spm),
    .repart_busy   (status_repart_busy),
    .inject_parity (part_inject_parity),
    .parity_err    (status_parity_err),
    .parity_set    (status_parity_set),
    .parity_way    (status_parity_way),
    .miss_sent     (status_miss_sent),
    .victim_free   (victim_free),
    .flush_line    (flush_line),
    .wb_err        (wb_err),
    .wb_err_addr   (wb_err_addr),
    .fill_err      (fill_err),
    .fill_err_addr (fill_err_addr)
  );

endmodule
