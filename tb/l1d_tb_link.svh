  // VICTIM ENTRY RESERVATIONS
  // Every victim line a partition sends must use an entry that the top
  // reserved for it, and the top must then take its beats without waiting
  // for the victim buffer. The checks watch the partitions' link ports, so
  // they are built only with L1D_BENCH_LINK_CHECKS defined, because the
  // sign-off bench must not reach inside the design.
  localparam int VICTIM_BEAT_WAIT_MAX = 64;

  int link_demand_grants[4];    // reservations granted and not yet used
  int link_flush_grants[4];
  int link_victim_wait[4];      // cycles the head victim beat has waited
  int link_lines_held;          // first beats taken minus L2 write responses
  int link_reservations;        // over the whole run
  bit link_checks_on;

`ifdef L1D_BENCH_LINK_CHECKS
  logic [3:0] link_reserve_valid;
  logic [3:0] link_reserve_flush;
  logic [3:0] link_reserve_ready;
  logic [3:0] link_out_valid;
  logic [3:0] link_out_ready;
  logic [3:0] link_out_dma;
  logic [3:0] link_out_flush;
  logic [3:0] link_out_last;

  assign link_reserve_valid = {dut.u_part3.reserve_valid, dut.u_part2.reserve_valid,
                               dut.u_part1.reserve_valid, dut.u_part0.reserve_valid};
  assign link_reserve_flush = {dut.u_part3.reserve_flush, dut.u_part2.reserve_flush,
                               dut.u_part1.reserve_flush, dut.u_part0.reserve_flush};
  assign link_reserve_ready = {dut.u_part3.reserve_ready, dut.u_part2.reserve_ready,
                               dut.u_part1.reserve_ready, dut.u_part0.reserve_ready};
  assign link_out_valid     = {dut.u_part3.out_valid, dut.u_part2.out_valid,
                               dut.u_part1.out_valid, dut.u_part0.out_valid};
  assign link_out_ready     = {dut.u_part3.out_ready, dut.u_part2.out_ready,
                               dut.u_part1.out_ready, dut.u_part0.out_ready};
  assign link_out_dma       = {dut.u_part3.out_dma, dut.u_part2.out_dma,
                               dut.u_part1.out_dma, dut.u_part0.out_dma};
  assign link_out_flush     = {dut.u_part3.out_flush, dut.u_part2.out_flush,
                               dut.u_part1.out_flush, dut.u_part0.out_flush};
  assign link_out_last      = {dut.u_part3.out_last, dut.u_part2.out_last,
                               dut.u_part1.out_last, dut.u_part0.out_last};
`endif

  function automatic void link_init();
    link_checks_on = 1'b0;
`ifdef L1D_BENCH_LINK_CHECKS
    link_checks_on = 1'b1;
`endif
    link_reservations = 0;
    link_clear();
  endfunction

  function automatic void link_clear();
    for (int n = 0; n < 4; n++) begin
      link_demand_grants[n] = 0;
      link_flush_grants[n] = 0;
      link_victim_wait[n] = 0;
    end
    link_lines_held = 0;
  endfunction

  function automatic void link_sample();
`ifdef L1D_BENCH_LINK_CHECKS
    int reserved;
    // the partitions leave reset one edge after rst_n
    if (!rst_at(edge_num) || !rst_at(edge_num - 1)) begin
      link_clear();
      return;
    end

    for (int n = 0; n < 4; n++) begin
      if (link_reserve_valid[n] && link_reserve_ready[n]) begin
        link_reservations++;
        if (link_reserve_flush[n]) link_flush_grants[n]++;
        else link_demand_grants[n]++;
      end

      // first beat of a victim line
      if (link_out_valid[n] && link_out_ready[n] && !link_out_dma[n] && !link_out_last[n]) begin
        if (link_out_flush[n]) begin
          if (link_flush_grants[n] == 0)
            fail($sformatf("partition %0d sent a flush line without a flush reservation (%0d demand reservations open)",
                           n, link_demand_grants[n]));
          link_flush_grants[n]--;
        end
        // A demand line that took over a waiting engine request may use an entry
        // granted as a flush entry in the same cycle; a flush line never uses a
        // demand entry.
        else if (link_demand_grants[n] > 0) link_demand_grants[n]--;
        else begin
          if (link_flush_grants[n] == 0)
            fail($sformatf("partition %0d sent a demand victim line without a reservation", n));
          link_flush_grants[n]--;
        end
        link_lines_held++;
      end

      if (link_out_valid[n] && !link_out_ready[n] && !link_out_dma[n]) begin
        link_victim_wait[n]++;
        if (link_victim_wait[n] > VICTIM_BEAT_WAIT_MAX)
          fail($sformatf("a victim beat of partition %0d waited %0d cycles on the outbound channel",
                         n, link_victim_wait[n]));
      end
      else link_victim_wait[n] = 0;
    end

    if (l2_bvalid && l2_bready) link_lines_held--;
    reserved = 0;
    for (int n = 0; n < 4; n++) reserved += link_demand_grants[n] + link_flush_grants[n];
    if (link_lines_held + reserved > VICTIM_LINES)
      fail($sformatf("%0d victim lines held and %0d entries reserved, more than the %0d entries of the victim buffer",
                     link_lines_held, reserved, VICTIM_LINES));
`endif
  endfunction
