`timescale 1ns/1ps
`include "l1d_ref_pkg.sv"

module l1d_top_tb;
  import l1d_ref_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  real high_ns;
  real low_ns;
  logic clk;
  logic clk_cfg;
  logic rst_n;
  logic rst_cfg_n;
  logic sample_tick;
  bit cfg_next;                 // level that clk_cfg takes at the next clk edge
  bit cfg_rise;                 // the edge being sampled raises clk_cfg
  int edge_num;                 // clk edges so far, counting the one being sampled
  int max_edges;
  localparam int PHASE_EDGES = 100000;   // watchdog of one phase of a run
  bit rst_log[$];               // rst_n at every edge, by edge number
  bit rst_cfg_log[$];           // rst_cfg_n at every edge, by edge number
  bit rst_n_next;
  bit rst_cfg_n_next;
  bit failed;
  string test_name;
  int seed;

  l1d_model model;

  // FIGURES
  int hit_latency_max;
  bit hit_latency_seen;

  // SCAN
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  `include "l1d_tb_core.svh"
  `include "l1d_tb_l2.svh"
  `include "l1d_tb_dma.svh"
  `include "l1d_tb_cfg.svh"
  `include "l1d_tb_link.svh"

  // DESIGN UNDER TEST
  l1d_top dut (
    .clk              (clk),
    .clk_cfg          (clk_cfg),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core0_req_valid  (core_req_valid[0]),
    .core0_req_ready  (core_req_ready[0]),
    .core0_req_we     (core_req_we[0]),
    .core0_req_addr   (core_req_addr[0]),
    .core0_req_wstrb  (core_req_wstrb[0]),
    .core0_req_wdata  (core_req_wdata[0]),
    .core0_rsp_valid  (core_rsp_valid[0]),
    .core0_rsp_rdata  (core_rsp_rdata[0]),
    .core0_rsp_err    (core_rsp_err[0]),
    .core1_req_valid  (core_req_valid[1]),
    .core1_req_ready  (core_req_ready[1]),
    .core1_req_we     (core_req_we[1]),
    .core1_req_addr   (core_req_addr[1]),
    .core1_req_wstrb  (core_req_wstrb[1]),
    .core1_req_wdata  (core_req_wdata[1]),
    .core1_rsp_valid  (core_rsp_valid[1]),
    .core1_rsp_rdata  (core_rsp_rdata[1]),
    .core1_rsp_err    (core_rsp_err[1]),
    .core2_req_valid  (core_req_valid[2]),
    .core2_req_ready  (core_req_ready[2]),
    .core2_req_we     (core_req_we[2]),
    .core2_req_addr   (core_req_addr[2]),
    .core2_req_wstrb  (core_req_wstrb[2]),
    .core2_req_wdata  (core_req_wdata[2]),
    .core2_rsp_valid  (core_rsp_valid[2]),
    .core2_rsp_rdata  (core_rsp_rdata[2]),
    .core2_rsp_err    (core_rsp_err[2]),
    .core3_req_valid  (core_req_valid[3]),
    .core3_req_ready  (core_req_ready[3]),
    .core3_req_we     (core_req_we[3]),
    .core3_req_addr   (core_req_addr[3]),
    .core3_req_wstrb  (core_req_wstrb[3]),
    .core3_req_wdata  (core_req_wdata[3]),
    .core3_rsp_valid  (core_rsp_valid[3]),
    .core3_rsp_rdata  (core_rsp_rdata[3]),
    .core3_rsp_err    (core_rsp_err[3]),
    .l2_arvalid       (l2_arvalid),
    .l2_arready       (l2_arready),
    .l2_arid          (l2_arid),
    .l2_araddr        (l2_araddr),
    .l2_arlen         (l2_arlen),
    .l2_arsize        (l2_arsize),
    .l2_arburst       (l2_arburst),
    .l2_rvalid        (l2_rvalid),
    .l2_rready        (l2_rready),
    .l2_rid           (l2_rid),
    .l2_rdata         (l2_rdata),
    .l2_rresp         (l2_rresp),
    .l2_rlast         (l2_rlast),
    .l2_awvalid       (l2_awvalid),
    .l2_awready       (l2_awready),
    .l2_awaddr        (l2_awaddr),
    .l2_awlen         (l2_awlen),
    .l2_awsize        (l2_awsize),
    .l2_awburst       (l2_awburst),
    .l2_wvalid        (l2_wvalid),
    .l2_wready        (l2_wready),
    .l2_wdata         (l2_wdata),
    .l2_wlast         (l2_wlast),
    .l2_bvalid        (l2_bvalid),
    .l2_bready        (l2_bready),
    .l2_bresp         (l2_bresp),
    .dma_awvalid      (dma_awvalid),
    .dma_awready      (dma_awready),
    .dma_awid         (dma_awid),
    .dma_awaddr       (dma_awaddr),
    .dma_awlen        (dma_awlen),
    .dma_awsize       (dma_awsize),
    .dma_awburst      (dma_awburst),
    .dma_wvalid       (dma_wvalid),
    .dma_wready       (dma_wready),
    .dma_wdata        (dma_wdata),
    .dma_wstrb        (dma_wstrb),
    .dma_wlast        (dma_wlast),
    .dma_bvalid       (dma_bvalid),
    .dma_bready       (dma_bready),
    .dma_bid          (dma_bid),
    .dma_bresp        (dma_bresp),
    .dma_arvalid      (dma_arvalid),
    .dma_arready      (dma_arready),
    .dma_arid         (dma_arid),
    .dma_araddr       (dma_araddr),
    .dma_arlen        (dma_arlen),
    .dma_arsize       (dma_arsize),
    .dma_arburst      (dma_arburst),
    .dma_rvalid       (dma_rvalid),
    .dma_rready       (dma_rready),
    .dma_rid          (dma_rid),
    .dma_rdata        (dma_rdata),
    .dma_rresp        (dma_rresp),
    .dma_rlast        (dma_rlast),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq)
  );

  // FAILURE
  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s: %s (edge %0d)", test_name, reason, edge_num);
    failed = 1'b1;
    $finish;
  endfunction

  // RESET HISTORY
  // Before the first edge no reset has acted, so outputs are not judged.
  function automatic bit rst_at(int edge_index);
    if (edge_index < 1 || edge_index >= rst_log.size()) return 1'b1;
    return rst_log[edge_index];
  endfunction

  function automatic bit rst_cfg_at(int edge_index);
    if (edge_index < 1 || edge_index >= rst_cfg_log.size()) return 1'b1;
    return rst_cfg_log[edge_index];
  endfunction

  // Outputs seen at an edge come from the cycle after the edge before. Every
  // unit masks its ready and valid outputs with its own copy of rst_n, which
  // is low from the cycle after the first edge with rst_n low until the cycle
  // after the first edge with rst_n high again.
  function automatic bit clk_outputs_in_reset();
    return !rst_at(edge_num - 1);
  endfunction

  // the first edge after that, at which the units show their reset state
  function automatic bit clk_outputs_just_out_of_reset();
    return rst_at(edge_num - 1) && !rst_at(edge_num - 2);
  endfunction

  function automatic bit rst_low_between(int first, int last);
    for (int e = first; e <= last; e++) if (!rst_at(e)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rst_high_between(int first, int last);
    for (int e = first; e <= last; e++) if (rst_at(e)) return 1'b1;
    return 1'b0;
  endfunction

  // CLOCK GENERATOR
  // Both clocks change in one step, so a clk_cfg register sees the same
  // data as a clk register on a shared edge.
  initial begin
    clk = 1'b0;
    clk_cfg = 1'b0;
    sample_tick = 1'b0;
    cfg_next = 1'b1;
    #(1.0);
    forever begin
      #(low_ns - 0.002);
      sample_tick = 1'b1;
      #(0.002);
      sample_tick = 1'b0;
      clk = 1'b1;
      clk_cfg = cfg_next;
      cfg_next = !cfg_next;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // SAMPLE AND DRIVE
  // Every agent samples just before a rising edge and drives after the
  // falling edge, so the bench never races the design's registers.
  task automatic sample_all();
    edge_num++;
    cfg_rise = cfg_next;
    rst_log.push_back(rst_n);
    rst_cfg_log.push_back(rst_cfg_n);
    if (!rst_at(edge_num) && rst_at(edge_num - 1)) model.reset(edge_num);
    if (edge_num > max_edges) fail($sformatf("watchdog: no end after %0d edges", max_edges));
    core_sample_all();
    l2_sample();
    dma_sample();
    if (cfg_rise) cfg_sample();
    link_sample();
  endtask

  task automatic drive_all();
    rst_n = rst_n_next;
    if (cfg_rise) rst_cfg_n = rst_cfg_n_next;
    core_drive_all();
    l2_drive();
    dma_drive();
    if (cfg_rise) cfg_drive();
  endtask

  initial begin
    failed = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    edge_num = 0;
    max_edges = PHASE_EDGES;
    rst_log.push_back(1'b0);
    rst_cfg_log.push_back(1'b0);
    hit_latency_max = 0;
    hit_latency_seen = 1'b0;
    model = new();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_n_next = 1'b0;
    rst_cfg_n_next = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_init();
    l2_init();
    dma_init();
    cfg_init();
    link_init();
    fork
      run_test();
    join_none
    forever begin
      @(posedge sample_tick);
      sample_all();
      @(negedge clk);
      drive_all();
    end
  end

  `include "l1d_tb_lib.svh"
  `include "l1d_tb_tests.svh"

endmodule
