// One partition of the L1 data memory with its twelve macros.
module l1d_part #(
  parameter int VICTIM_ENTRIES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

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

  // link: miss requests
  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [37:6]   miss_addr,

  // link: inbound data
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [255:0]  in_data,
  input  logic          in_dma,
  input  logic          in_last,
  input  logic          in_err,

  // link: outbound data
  output logic          out_valid,
  input  logic          out_ready,
  output logic [255:0]  out_data,
  output logic [37:6]   out_addr,
  output logic          out_dma,
  output logic          out_flush,
  output logic          out_last,
  output logic          out_err,

  // link: victim-buffer reservations
  output logic          reserve_valid,
  output logic          reserve_flush,
  input  logic          reserve_ready,

  // link: DMA requests
  input  logic          dmareq_valid,
  output logic          dmareq_ready,
  input  logic          dmareq_we,
  input  logic [13:4]   dmareq_addr,
  input  logic [15:0]   dmareq_strb,

  // link: configuration and status
  input  logic [37:14]  spm_base,
  output logic [3:0]    way_spm,
  input  logic          repart_valid,
  output logic          repart_ready,
  input  logic [1:0]    repart_way,
  input  logic          repart_spm,
  output logic          repart_busy,
  input  logic          inject_parity,
  output logic          parity_err,
  output logic [5:0]    parity_set,
  output logic [1:0]    parity_way,
  output logic          miss_sent
);

  // Scan chains are stitched in the flow
  assign scan_out = 2'b00;

  logic          rst_local_n;   // rst_n, registered once more

  // MACRO PINS
  logic [3:0]          tag_ce;
  logic [3:0]          tag_we;
  logic [3:0][5:0]     tag_addr;
  logic [3:0][27:0]    tag_wdata;
  logic [3:0][27:0]    tag_rdata;
  logic [3:0]          data_ce;
  logic [3:0]          data_we;
  logic [3:0][7:0]     data_addr;
  logic [3:0][127:0]   data_wdata;
  logic [3:0][127:0]   data_rdata;

  // core lane
  logic          core_s1_valid;
  logic          core_s1_store;
  logic [3:0]    core_s1_tag_rd;
  logic [3:0]    core_s1_data_rd;
  logic [37:4]   core_s1_addr;
  logic          core_s1_spm;
  logic [3:0]    core_s1_spm_ways;
  logic          core_grant;
  logic          core_s2_valid;
  logic          core_s2_cache;
  logic          core_s2_spm;
  logic [3:0]    core_s2_ways;
  logic          core_s2_we;
  logic          core_s2_narrow;
  logic [37:4]   core_s2_addr;
  logic [37:12]  core_s2_tag_n;
  logic [15:0]   core_s2_wstrb;
  logic [127:0]  core_s2_wdata;
  logic          core_s2_done;
  logic [127:0]  core_s2_word;
  logic          core_s2_store;
  logic          core_alloc;
  logic [1:0]    core_alloc_way;
  logic [15:0]   core_fwd_sel;
  logic [127:0]  core_fwd_data;

  // DMA lane
  logic          dma_s1_valid;
  logic          dma_s1_store;
  logic [3:0]    dma_s1_data_rd;
  logic [3:0]    dma_s1_ways;
  logic [1:0]    dma_s1_way;
  logic [7:0]    dma_s1_row;
  logic          dma_grant;
  logic          dma_s2_store;
  logic [15:0]   dma_s2_strb;
  logic [127:0]  dma_s2_wdata;
  logic [127:0]  dma_s2_word;
  logic          dma_blocked;
  logic          dma_rsp_valid;
  logic [127:0]  dma_rsp_data;
  logic          dma_rsp_err;
  logic          dma_rsp_slot;
  logic          dma_rsp_slot_free;
  logic          dma_wdata_valid;
  logic [127:0]  dma_wdata;

  // store buffer
  logic [3:0]        drain_valid;
  logic              drain_urgent;
  logic [3:0][7:0]   drain_row;
  logic [3:0][127:0] drain_wdata;
  logic [3:0]        drain_grant;
  logic [3:0]        drain_sure;
  logic          store_room;
  logic          dma_store_room;
  logic          store_entering;
  logic [3:0]    store_way_busy;

  // miss unit
  logic          miss_start;
  logic          miss_parity;
  logic [1:0]    miss_parity_way;
  logic [3:0]    miss_valid_ways;
  logic          miss_busy;
  logic          miss_done;
  logic          miss_fill_err;
  logic [3:0]    fill_ways;
  logic [5:0]    miss_set;
  logic [2:0]    miss_lru;
  logic [3:0]    miss_dirty;
  logic [3:0]    fill_tag_we;
  logic [27:0]   fill_tag_wdata;
  logic [3:0]    fill_data_we;
  logic [7:0]    fill_row;
  logic [127:0]  fill_wdata;
  logic          line_valid;
  logic [1:0]    line_way;
  logic [7:0]    line_row;
  logic          line_tag;
  logic          line_grant;
  logic          line_parity_err;
  logic [5:0]    line_parity_set;
  logic [1:0]    line_parity_way;

  // repartition engine
  logic          init_done;
  logic [3:0]    repart_tag_we;
  logic [5:0]    repart_tag_set;
  logic [3:0]    repart_tag_grant;
  logic [3:0]    repart_hold;
  logic [3:0]    repart_hold_req;
  logic          repart_urgent;
  logic          repart_hold_grant;
  logic [5:0]    repart_set;
  logic [3:0]    repart_dirty;
  logic          flush_ask;
  logic          flush_granted;
  logic          flush_req;
  logic [1:0]    flush_way;
  logic [5:0]    flush_set;
  logic          flush_done;
  logic          flush_outstanding;
  logic [3:0]    walk_ways;

  // LOCAL RESET
  // rst_n ends at this register, which drives the reset tree of the partition.
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // UNITS
  l1d_core_port u_core_port (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .rst_port_n     (rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_we    (core_req_we),
    .core_req_addr  (core_req_addr),
    .core_req_wstrb (core_req_wstrb),
    .core_req_wdata (core_req_wdata),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .spm_base       (spm_base),
    .way_spm        (way_spm),
    .init_done      (init_done),
    .s1_valid       (core_s1_valid),
    .s1_store       (core_s1_store),
    .s1_tag_rd      (core_s1_tag_rd),
    .s1_data_rd     (core_s1_data_rd),
    .s1_addr        (core_s1_addr),
    .s1_spm         (core_s1_spm),
    .s1_spm_ways    (core_s1_spm_ways),
    .s1_grant       (core_grant),
    .s2_valid       (core_s2_valid),
    .s2_cache       (core_s2_cache),
    .s2_spm         (core_s2_spm),
    .s2_ways        (core_s2_ways),
    .s2_we          (core_s2_we),
    .s2_narrow      (core_s2_narrow),
    .s2_addr        (core_s2_addr),
    .s2_tag_n       (core_s2_tag_n),
    .s2_wstrb       (core_s2_wstrb),
    .s2_wdata       (core_s2_wdata),
    .s2_done        (core_s2_done),
    .s2_rdata       (core_s2_word),
    .miss_busy      (miss_busy),
    .miss_done      (miss_done),
    .miss_fill_err  (miss_fill_err)
  );

  l1d_bank_arb u_bank_arb (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .fill_tag_we       (fill_tag_we),
    .fill_tag_set      (miss_set),
    .fill_tag_wdata    (fill_tag_wdata),
    .fill_data_we      (fill_data_we),
    .fill_row          (fill_row),
    .fill_wdata        (fill_wdata),
    .line_valid        (line_valid),
    .line_way          (line_way),
    .line_row          (line_row),
    .line_tag          (line_tag),
    .line_grant        (line_grant),
    .drain_valid       (drain_valid),
    .drain_urgent      (drain_urgent),
    .drain_row         (drain_row),
    .drain_wdata       (drain_wdata),
    .drain_grant       (drain_grant),
    .drain_sure        (drain_sure),
    .repart_tag_we     (repart_tag_we),
    .repart_tag_set    (repart_tag_set),
    .repart_tag_grant  (repart_tag_grant),
    .repart_hold       (repart_hold),
    .repart_hold_req   (repart_hold_req),
    .repart_urgent     (repart_urgent),
    .repart_hold_grant (repart_hold_grant),
    .core_valid        (core_s1_valid),
    .core_store        (core_s1_store),
    .core_tag_rd       (core_s1_tag_rd),
    .core_data_rd      (core_s1_data_rd),
    .core_row          (core_s1_addr[11:4]),
    .core_spm_ways     (core_s1_spm_ways),
    .core_grant        (core_grant),
    .dma_valid         (dma_s1_valid),
    .dma_store         (dma_s1_store),
    .dma_data_rd       (dma_s1_data_rd),
    .dma_ways          (dma_s1_ways),
    .dma_row           (dma_s1_row),
    .dma_blocked       (dma_blocked),
    .dma_grant         (dma_grant),
    .store_room        (store_room),
    .dma_store_room    (dma_store_room),
    .inject_parity     (inject_parity),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .data_ce           (data_ce),
    .data_we           (data_we),
    .data_addr         (data_addr),
    .data_wdata        (data_wdata)
  );

  l1d_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .tag_rdata       (tag_rdata),
    .data_rdata      (data_rdata),
    .s2_valid        (core_s2_valid),
    .s2_cache        (core_s2_cache),
    .s2_spm          (core_s2_spm),
    .s2_ways         (core_s2_ways),
    .s2_we           (core_s2_we),
    .s2_strobed      (core_s2_wstrb != 16'b0),
    .s2_addr         (core_s2_addr[37:6]),
    .s2_tag_n        (core_s2_tag_n),
    .fwd_sel         (core_fwd_sel),
    .fwd_data        (core_fwd_data),
    .s2_done         (core_s2_done),
    .s2_word         (core_s2_word),
    .s2_store        (core_s2_store),
    .alloc           (core_alloc),
    .alloc_way       (core_alloc_way),
    .miss_start      (miss_start),
    .miss_parity     (miss_parity),
    .miss_parity_way (miss_parity_way),
    .miss_valid_ways (miss_valid_ways),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .miss_set        (miss_set),
    .miss_lru        (miss_lru),
    .miss_dirty      (miss_dirty),
    .repart_set      (repart_set),
    .repart_dirty    (repart_dirty),
    .line_parity_err (line_parity_err),
    .line_parity_set (line_parity_set),
    .line_parity_way (line_parity_way),
    .parity_err      (parity_err),
    .parity_set      (parity_set),
    .parity_way      (parity_way)
  );

  l1d_store_buf u_store_buf (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .core_s2_store  (core_s2_store),
    .core_alloc     (core_alloc),
    .core_s2_spm    (core_s2_spm),
    .core_s2_addr   (core_s2_addr),
    .core_s2_wstrb  (core_s2_wstrb),
    .core_s2_wdata  (core_s2_wdata),
    .core_s2_narrow (core_s2_narrow),
    .core_alloc_way (core_alloc_way),
    .core_s2_word   (core_s2_word),
    .dma_s2_store   (dma_s2_store),
    .dma_s2_way     (dma_s1_way),
    .dma_s2_row     (dma_s1_row),
    .dma_s2_strb    (dma_s2_strb),
    .dma_s2_wdata   (dma_s2_wdata),
    .dma_s2_word    (dma_s2_word),
    .core_s1_spm    (core_s1_spm),
    .core_s1_addr   (core_s1_addr),
    .dma_s1_way     (dma_s1_way),
    .dma_s1_row     (dma_s1_row),
    .core_fwd_sel   (core_fwd_sel),
    .core_fwd_data  (core_fwd_data),
    .dma_blocked    (dma_blocked),
    .drain_valid    (drain_valid),
    .drain_urgent   (drain_urgent),
    .drain_row      (drain_row),
    .drain_wdata    (drain_wdata),
    .drain_grant    (drain_grant),
    .drain_sure     (drain_sure),
    .room           (store_room),
    .dma_room       (dma_store_room),
    .entering       (store_entering),
    .way_busy       (store_way_busy)
  );

  l1d_miss #(
    .VICTIM_ENTRIES (VICTIM_ENTRIES)
  ) u_miss (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .miss_start        (miss_start),
    .s2_line           (core_s2_addr[37:6]),
    .miss_parity       (miss_parity),
    .miss_parity_way   (miss_parity_way),
    .miss_valid_ways   (miss_valid_ways),
    .busy              (miss_busy),
    .done              (miss_done),
    .fill_err          (miss_fill_err),
    .set               (miss_set),
    .lru               (miss_lru),
    .dirty             (miss_dirty),
    .way_spm           (way_spm),
    .walk_ways         (walk_ways),
    .store_way_busy    (store_way_busy),
    .store_entering    (store_entering),
    .fill_ways         (fill_ways),
    .fill_tag_we       (fill_tag_we),
    .fill_tag_wdata    (fill_tag_wdata),
    .fill_data_we      (fill_data_we),
    .fill_row          (fill_row),
    .fill_wdata        (fill_wdata),
    .line_valid        (line_valid),
    .line_way          (line_way),
    .line_row          (line_row),
    .line_tag          (line_tag),
    .line_grant        (line_grant),
    .tag_rdata         (tag_rdata),
    .data_rdata        (data_rdata),
    .line_parity_err   (line_parity_err),
    .line_parity_set   (line_parity_set),
    .line_parity_way   (line_parity_way),
    .flush_ask         (flush_ask),
    .flush_granted     (flush_granted),
    .flush_req         (flush_req),
    .flush_way         (flush_way),
    .flush_set         (flush_set),
    .flush_done        (flush_done),
    .flush_outstanding (flush_outstanding),
    .dma_wdata_valid   (dma_wdata_valid),
    .dma_wdata         (dma_wdata),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_data      (dma_rsp_data),
    .dma_rsp_err       (dma_rsp_err),
    .dma_rsp_slot      (dma_rsp_slot),
    .dma_rsp_slot_free (dma_rsp_slot_free),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .miss_sent         (miss_sent),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_dma            (in_dma),
    .in_last           (in_last),
    .in_err            (in_err),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_addr          (out_addr),
    .out_dma           (out_dma),
    .out_flush         (out_flush),
    .out_last          (out_last),
    .out_err           (out_err),
    .reserve_valid     (reserve_valid),
    .reserve_flush     (reserve_flush),
    .reserve_ready     (reserve_ready)
  );

  l1d_repart u_repart (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .repart_valid      (repart_valid),
    .repart_ready      (repart_ready),
    .repart_way        (repart_way),
    .repart_spm        (repart_spm),
    .repart_busy       (repart_busy),
    .way_spm           (way_spm),
    .init_done         (init_done),
    .tag_we            (repart_tag_we),
    .tag_set           (repart_tag_set),
    .tag_grant         (repart_tag_grant),
    .hold              (repart_hold),
    .hold_req          (repart_hold_req),
    .urgent            (repart_urgent),
    .hold_grant        (repart_hold_grant),
    .store_way_busy    (store_way_busy),
    .dirty_set         (repart_set),
    .dirty             (repart_dirty),
    .fill_ways         (fill_ways),
    .flush_ask         (flush_ask),
    .flush_granted     (flush_granted),
    .flush_req         (flush_req),
    .flush_way         (flush_way),
    .flush_set         (flush_set),
    .flush_done        (flush_done),
    .flush_outstanding (flush_outstanding),
    .walk_ways         (walk_ways)
  );

  l1d_dma_port u_dma_port (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .way_spm       (way_spm),
    .dmareq_valid  (dmareq_valid),
    .dmareq_ready  (dmareq_ready),
    .dmareq_we     (dmareq_we),
    .dmareq_addr   (dmareq_addr),
    .dmareq_strb   (dmareq_strb),
    .wdata_valid   (dma_wdata_valid),
    .wdata         (dma_wdata),
    .s1_valid      (dma_s1_valid),
    .s1_store      (dma_s1_store),
    .s1_data_rd    (dma_s1_data_rd),
    .s1_ways       (dma_s1_ways),
    .s1_way        (dma_s1_way),
    .s1_row        (dma_s1_row),
    .s1_grant      (dma_grant),
    .data_rdata    (data_rdata),
    .s2_store      (dma_s2_store),
    .s2_strb       (dma_s2_strb),
    .s2_wdata      (dma_s2_wdata),
    .s2_word       (dma_s2_word),
    .rsp_valid     (dma_rsp_valid),
    .rsp_data      (dma_rsp_data),
    .rsp_err       (dma_rsp_err),
    .out_ready     (out_ready),
    .rsp_slot      (dma_rsp_slot),
    .rsp_slot_free (dma_rsp_slot_free)
  );

  // TAG MACROS
  l1d_sram_64x28 u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  l1d_sram_64x28 u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .rdata (tag_rdata[1])
  );

  l1d_sram_64x28 u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr[2]),
    .wdata (tag_wdata[2]),
    .rdata (tag_rdata[2])
  );

  l1d_sram_64x28 u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr[3]),
    .wdata (tag_wdata[3]),
    .rdata (tag_rdata[3])
  );

  // DATA MACROS
  // Way w is macro 2w for bits 63:0 and macro 2w+1 for bits 127:64.
  l1d_sram_256x64 u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata[0][63:0]),
    .rdata (data_rdata[0][63:0])
  );

  l1d_sram_256x64 u_data1 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata[0][127:64]),
    .rdata (data_rdata[0][127:64])
  );

  l1d_sram_256x64 u_data2 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata[1][63:0]),
    .rdata (data_rdata[1][63:0])
  );

  l1d_sram_256x64 u_data3 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata[1][127:64]),
    .rdata (data_rdata[1][127:64])
  );

  l1d_sram_256x64 u_data4 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata[2][63:0]),
    .rdata (data_rdata[2][63:0])
  );

  l1d_sram_256x64 u_data5 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata[2][127:64]),
    .rdata (data_rdata[2][127:64])
  );

  l1d_sram_256x64 u_data6 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata[3][63:0]),
    .rdata (data_rdata[3][63:0])
  );

  l1d_sram_256x64 u_data7 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata[3][127:64]),
    .rdata (data_rdata[3][127:64])
  );

endmodule
