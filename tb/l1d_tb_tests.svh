  // RANDOM TRAFFIC
  int random_tags;
  int random_sets;
  int random_spm_percent;
  int dma_profile;              // 0 anywhere, 1 way 3 only in long bursts

  // WORKLOAD FIGURES
  localparam int WORKLOAD_EDGES = 3000;
  int figure_window_start;
  int figure_window_end;
  longint figure_window_bytes;
  realtime figure_window_start_ns;
  realtime figure_window_end_ns;

  // A set of a walk under a core stream takes the engine's 16-cycle wait
  // and a few cycles of tag work, and this bound leaves room for both.
  localparam int REPART_SET_EDGES = 28;
  localparam int REPART_WAIT_EDGES = 16;

  int random_set_list[8];

  function automatic int random_set();
    return random_set_list[$urandom_range(random_sets - 1)];
  endfunction

  function automatic core_op core_generate(int n);
    core_op op;
    int kind;
    int way;
    int row;
    bit we;
    bit use_spm;
    strb_t strb;
    waddr_t addr;
    kind = $urandom_range(99);
    we = kind >= 45;
    strb = 16'hffff;
    if (kind >= 65 && kind < 93) strb = random_narrow();
    else if (kind >= 93) strb = 16'h0;
    use_spm = $urandom_range(99) < random_spm_percent;
    way = $urandom_range(3);
    row = $urandom_range(31);
    if (use_spm) begin
      // cache ways only now and then, for the error path
      if (!model.regs.way_spm[n][way] && !model.regs.way_changing[n][way] && $urandom_range(99) >= 10) use_spm = 1'b0;
      if (spm_dma_write_busy[n][way][row] > 0 || spm_dma_read_busy[n][way][row] > 0) use_spm = 1'b0;
    end
    if (use_spm) addr = spm_addr(way, row);
    else addr = cache_addr(n, $urandom_range(random_tags - 1), random_set(), $urandom_range(3));
    op = core_new(we, addr, strb, random_word());
    return op;
  endfunction

  function automatic dma_burst dma_generate(bit write);
    dma_burst burst;
    int part;
    int way;
    int size;
    int beats;
    int offset;
    int kind;
    int spm_ways[$];
    logic [1:0] burst_kind;
    part = $urandom_range(3);
    if (dma_profile == 1) return dma_make(write, part, 3, $urandom_range(15) * 256, 4, 16);

    for (int w = 0; w < WAYS; w++) if (model.regs.way_spm[part][w]) spm_ways.push_back(w);
    if (spm_ways.size() > 0 && $urandom_range(99) < 85) way = spm_ways[$urandom_range(spm_ways.size() - 1)];
    else way = $urandom_range(3);
    size = $urandom_range(4);
    kind = $urandom_range(99);
    if (kind < 3) begin
      burst_kind = BURST_FIXED;
      beats = 1 + $urandom_range(7);
      offset = $urandom_range(511);
    end
    else if (kind < 6) begin
      burst_kind = BURST_WRAP;
      beats = 2 << $urandom_range(3);
      offset = ($urandom_range(511) >> size) << size;
    end
    else begin
      burst_kind = BURST_INCR;
      beats = ($urandom_range(9) == 0) ? 1 + $urandom_range(63) : 1 + $urandom_range(15);
      offset = $urandom_range(511);
      while (((offset >> size) << size) + (beats << size) > 4096) beats--;
    end
    burst = dma_make(write, part, way, offset, size, beats, burst_kind);
    foreach (burst.rows[i]) begin
      if (spm_core_busy[part][way][burst.rows[i]] > 0) return null;
      if (write && spm_dma_read_busy[part][way][burst.rows[i]] > 0) return null;
      if (!write && spm_dma_write_busy[part][way][burst.rows[i]] > 0) return null;
    end
    return burst;
  endfunction

  function automatic cfg_op cfg_generate();
    logic [11:0] offsets[$] = '{REG_SPM_BASE_LO, REG_SPM_BASE_HI, REG_WAY_MODE, REG_REPART_CMD, REG_REPART_STATUS,
                                REG_IRQ_STATUS, REG_ERR_INJECT, REG_PARITY_LOG, REG_FILL_ERR_LOG + 12'h4, REG_WB_ERR_LOG,
                                REG_FLUSH_LINES, REG_VICTIM_FREE, REG_MISS_COUNT, REG_MISS_COUNT + 12'h8, 12'h008, 12'h0a0};
    cfg_op op;
    op = cfg_new(1'b0, offsets[$urandom_range(offsets.size() - 1)]);
    op.ready_delay = $urandom_range(2);
    op.pipelined = $urandom_range(1);
    return op;
  endfunction

  function automatic void random_knobs();
    for (int n = 0; n < 4; n++) core_idle_percent[n] = $urandom_range(40);
    random_tags = 5 + $urandom_range(2);
    random_sets = 3 + $urandom_range(5);
    for (int i = 0; i < 8; i++) random_set_list[i] = $urandom_range(SETS - 1);
    random_spm_percent = 25;
    dma_profile = 0;
    dma_bready_percent = 50 + $urandom_range(50);
    dma_rready_percent = 50 + $urandom_range(50);
    dma_wvalid_percent = 50 + $urandom_range(50);
    dma_random_percent = 20;
    l2_arready_percent = 50 + $urandom_range(50);
    l2_awready_percent = 50 + $urandom_range(50);
    l2_wready_percent = 50 + $urandom_range(50);
    l2_rvalid_percent = 60 + $urandom_range(40);
    l2_bvalid_percent = 60 + $urandom_range(40);
    l2_read_latency_min = 1;
    l2_read_latency_max = 4 + $urandom_range(28);
    l2_write_latency_min = 1;
    l2_write_latency_max = 4 + $urandom_range(28);
    l2_interleave = 1'b1;
  endfunction

  // WORKLOAD
  function automatic void workload_op(int n, bit we, waddr_t addr);
    core_op op;
    op = core_push(n, we, addr);
    op.exact = 1'b1;
    op.hit_figure = !we;
  endfunction

  function automatic waddr_t workload_cache_word(int n);
    return cache_addr(n, 0, $urandom_range(31), $urandom_range(3));
  endfunction

  function automatic waddr_t workload_target(int n);
    if ($urandom_range(1)) return spm_addr(2, $urandom_range(63));
    return workload_cache_word(n);
  endfunction

  function automatic void workload_stream(int n, int count);
    waddr_t first;
    waddr_t second;
    int pushed;
    pushed = 0;
    while (pushed < count) begin
      case ($urandom_range(3))
        0: begin
          // store, store, load, load
          first = workload_cache_word(n);
          second = workload_cache_word(n);
          workload_op(n, 1'b1, first);
          workload_op(n, 1'b1, second);
          workload_op(n, 1'b0, first);
          workload_op(n, 1'b0, second);
        end
        1: for (int i = 0; i < 4; i++) workload_op(n, $urandom_range(1), workload_target(n));
        2: for (int i = 0; i < 4; i++) workload_op(n, $urandom_range(1), spm_addr(2, $urandom_range(63)));
        default: for (int i = 0; i < 4; i++) workload_op(n, 1'b0, workload_cache_word(n));
      endcase
      pushed += 4;
    end
  endfunction

  function automatic void l2_fill_error(waddr_t addr, int beat, logic [1:0] code);
    l2_read_error_lines.push_back(line_of(addr));
    l2_read_error_beats.push_back(beat);
    l2_read_error_codes.push_back(code);
  endfunction

  // TESTS
  class l1d_tests extends l1d_steps;

    task traffic(bit on);
      for (int n = 0; n < 4; n++) core_random_on[n] = on;
      dma_random_on = on;
    endtask

    // every way of every partition in one mode, the partitions in parallel
    task set_way_all(int way, bit to_spm);
      for (int p = 0; p < 4; p++) repart_start(p, way, to_spm);
      for (int p = 0; p < 4; p++) repart_wait(p);
    endtask

    task test_workload();
      real gbps;
      set_spm_base(SPM_BASE_MAIN);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);
      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 64; r++) void'(core_store(n, spm_addr(2, r)));
        warm_lines(n, 0, 0, 32);
      end
      wait_all();

      // DMA streams into way 3 beside the cores, which use ways 0 to 2
      dma_profile = 1;
      dma_random_percent = 50;
      dma_random_on = 1'b1;
      core_exact_defer = 1'b1;
      for (int n = 0; n < 4; n++) workload_stream(n, WORKLOAD_EDGES + 64);
      figure_window_bytes = 0;
      figure_window_start = edge_num + 16;
      figure_window_end = figure_window_start + WORKLOAD_EDGES;
      wait_cores(3 * WORKLOAD_EDGES);
      dma_random_on = 1'b0;
      wait_dma();

      gbps = real'(figure_window_bytes) / (real'(WORKLOAD_EDGES) * period_ns);
      $display("FIGURE cluster_gbps %0.2f", gbps);
      $display("FIGURE workload_start_ns %0.1f", figure_window_start_ns);
      $display("FIGURE workload_end_ns %0.1f", figure_window_end_ns);
      $display("FIGURE hit_latency %0d", hit_latency_max);
      hit_latency_seen = 1'b0;
      if (core_exact_misses > 0)
        fail($sformatf("%0d accesses missed the 4-cycle latency or were stalled, first: %s", core_exact_misses, core_exact_first));
      core_exact_defer = 1'b0;
      check_settled();
    endtask

    // HAZARDS
    task test_hazards();
      core_op op;
      core_op first;
      core_op last;
      waddr_t word_a;
      waddr_t word_b;
      waddr_t words[$];
      int span;
      strb_t strb;

      // every partition keeps only way 0 for the cache, so victims are known
      set_spm_base(SPM_BASE_MAIN);
      set_way_all(3, 1'b1);
      set_way_all(2, 1'b1);
      set_way_all(1, 1'b1);
      for (int n = 0; n < 4; n++) begin
        warm_lines(n, 0, 0, 16);
        for (int r = 0; r < 8; r++) void'(core_store(n, spm_addr(3, r)));
      end
      wait_all();

      // isolated hits and scratchpad reads
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 8; i++) begin
          op = core_load(n, (i % 2) ? spm_addr(3, i) : cache_addr(n, 0, i, i % 4), 5);
          op.exact = 1'b1;
          op.hit_figure = 1'b1;
        end
      end
      wait_cores();

      // back-to-back narrow stores and loads to one word, on every core
      for (int n = 0; n < 4; n++) begin
        word_a = cache_addr(n, 0, 1, 0);
        word_b = cache_addr(n, 0, 1, 1);
        void'(core_store(n, word_a, 16'h0001));
        void'(core_store(n, word_a, 16'h0002));
        void'(core_load(n, word_a));
        void'(core_store(n, word_a, 16'h0001));
        void'(core_load(n, word_a));
        void'(core_store(n, word_a));
        void'(core_load(n, word_a));
        void'(core_store(n, word_a, 16'h8000));
        void'(core_store(n, word_a, 16'h8000));
        void'(core_load(n, word_a));
        void'(core_store(n, word_a, 16'h0000));
        void'(core_load(n, word_a));
        for (int i = 0; i < 8; i++) begin
          void'(core_store(n, word_a, random_narrow()));
          void'(core_load(n, word_a));
        end
        for (int i = 0; i < 60; i++) begin
          case ($urandom_range(3))
            0: void'(core_load(n, $urandom_range(1) ? word_a : word_b));
            1: void'(core_store(n, $urandom_range(1) ? word_a : word_b));
            default: void'(core_store(n, $urandom_range(1) ? word_a : word_b, random_narrow()));
          endcase
        end
      end
      wait_cores();

      // the same on one scratchpad word
      for (int n = 0; n < 4; n++) begin
        word_a = spm_addr(3, 5);
        word_b = spm_addr(3, 6);
        void'(core_store(n, word_a));
        void'(core_store(n, word_a, 16'h0100));
        void'(core_load(n, word_a));
        void'(core_store(n, word_a, 16'h00f0));
        void'(core_store(n, word_a, 16'h000f));
        void'(core_load(n, word_a));
        for (int i = 0; i < 40; i++) begin
          case ($urandom_range(3))
            0: void'(core_load(n, $urandom_range(1) ? word_a : word_b));
            1: void'(core_store(n, $urandom_range(1) ? word_a : word_b));
            default: void'(core_store(n, $urandom_range(1) ? word_a : word_b, random_narrow()));
          endcase
        end
      end
      wait_cores();

      // store-to-load forwarding with a full store buffer
      for (int n = 0; n < 4; n++) begin
        words.delete();
        for (int i = 0; i < 6; i++) words.push_back(cache_addr(n, 0, 2 + i / 4, i % 4));
        foreach (words[i]) void'(core_store(n, words[i]));
        for (int i = 5; i >= 0; i--) void'(core_load(n, words[i]));
        void'(core_store(n, words[0], 16'h00ff));
        void'(core_load(n, words[0]));
        void'(core_store(n, words[0], 16'hff00));
        void'(core_store(n, words[0], 16'h0f0f));
        void'(core_load(n, words[0]));
        void'(core_load(n, words[0]));
        for (int i = 0; i < 8; i++) begin
          void'(core_store(n, words[i % 6]));
          void'(core_load(n, words[i % 6]));
        end
        for (int i = 0; i < 12; i++) void'(core_store(n, words[i % 6], random_narrow()));
        foreach (words[i]) void'(core_load(n, words[i]));
      end
      wait_cores();

      // a miss followed by back-to-back hits and misses
      l2_read_latency_min = 6;
      l2_read_latency_max = 20;
      for (int n = 0; n < 4; n++) begin
        void'(core_load(n, cache_addr(n, 5, 20, 0)));
        void'(core_load(n, cache_addr(n, 0, 0, 1)));
        void'(core_load(n, cache_addr(n, 0, 1, 2)));
        void'(core_load(n, cache_addr(n, 5, 21, 0)));
        void'(core_load(n, cache_addr(n, 6, 22, 3)));
        void'(core_load(n, cache_addr(n, 5, 20, 1)));
        void'(core_store(n, cache_addr(n, 0, 0, 1)));
        void'(core_load(n, cache_addr(n, 0, 0, 1)));
        void'(core_store(n, cache_addr(n, 7, 23, 2)));
        void'(core_load(n, cache_addr(n, 7, 23, 2)));
        void'(core_store(n, cache_addr(n, 8, 24, 0), 16'h0ff0));
        void'(core_load(n, cache_addr(n, 8, 24, 0)));
        void'(core_load(n, cache_addr(n, 5, 21, 0)));
        for (int i = 0; i < 120; i++) begin
          waddr_t addr;
          addr = cache_addr(n, 10 + $urandom_range(5), 30 + $urandom_range(3), $urandom_range(3));
          case ($urandom_range(3))
            0, 1: void'(core_load(n, addr));
            2: void'(core_store(n, addr));
            default: void'(core_store(n, addr, random_narrow()));
          endcase
        end
      end
      wait_cores();
      l2_read_latency_min = 2;
      l2_read_latency_max = 6;

      // a miss right behind stores to the line it evicts, with fills fast
      // enough to race the victim read
      l2_read_latency_min = 1;
      l2_read_latency_max = 1;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 24; i++) begin
          for (int w = 0; w < 4; w++)
            void'(core_store(n, cache_addr(n, 20 + 2 * (i / 8), 48 + i % 8, w), (w % 2) ? random_narrow() : 16'hffff));
          void'(core_load(n, cache_addr(n, 21 + 2 * (i / 8), 48 + i % 8, 0)));
          for (int w = 0; w < 4; w++) void'(core_load(n, cache_addr(n, 20 + 2 * (i / 8), 48 + i % 8, w)));
        end
      end
      wait_cores();
      l2_read_latency_min = 2;
      l2_read_latency_max = 6;

      // narrow stores that hit run one per two cycles
      warm_lines(3, 0, 40, 2);
      wait_cores();
      first = null;
      for (int i = 0; i < 32; i++) begin
        strb = random_narrow();
        if (strb == 16'h0) strb = 16'h0001;
        last = core_store(3, cache_addr(3, 0, 40 + i % 2, (i / 2) % 4), strb);
        if (first == null) first = last;
      end
      wait_cores();
      span = last.accept_edge - first.accept_edge;
      $display("FIGURE narrow_store_interval %0.2f", real'(span) / 31.0);
      if (span > 2 * 31 + 2) fail($sformatf("32 narrow stores took %0d cycles to be taken, more than one per two cycles", span));

      // loads and full stores in any mix, one per cycle
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 64; i++) begin
          op = core_push(n, $urandom_range(1), $urandom_range(3) == 0 ? spm_addr(3, $urandom_range(7))
                                                                      : cache_addr(n, 0, $urandom_range(15), $urandom_range(3)));
          op.exact = 1'b1;
          op.hit_figure = !op.we;
        end
      end
      wait_cores();
      check_settled();
    endtask

    // REPARTITION
    // edges from each partition's command to the fall of its status bit, -1 past the bound
    task time_walks(int way, output int edges[4]);
      int cmd_edge[4];
      logic [31:0] status;
      for (int p = 0; p < 4; p++) begin
        repart_start(p, way, 1'b1);
        cmd_edge[p] = edge_num;
        edges[p] = -1;
      end
      while (edges[0] < 0 || edges[1] < 0 || edges[2] < 0 || edges[3] < 0) begin
        cfg_read(REG_REPART_STATUS, status);
        for (int p = 0; p < 4; p++) if (edges[p] < 0 && !status[p]) edges[p] = edge_num - cmd_edge[p];
        if (edge_num - cmd_edge[0] > 64 * REPART_SET_EDGES) break;
      end
    endtask

    task test_repartition();
      int writes_before;
      int idle_edges[4];
      int stream_edges[4];
      int wait_edges;
      logic [31:0] status;
      waddr_t addr;
      dma_burst burst;

      set_spm_base(SPM_BASE_MAIN);

      // cache to scratchpad with the cores idle, then under a steady load stream, on every partition
      for (int n = 0; n < 4; n++) warm_lines(n, 0, 0, 16);
      wait_cores();
      time_walks(2, idle_edges);
      set_way_all(2, 1'b0);
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 2500; i++) void'(core_load(n, cache_addr(n, 0, $urandom_range(15), $urandom_range(3))));
      cycles(50);
      time_walks(2, stream_edges);

      // The stream keeps the way busy, so each of the 64 sets adds the engine's
      // whole wait and nothing else. Both times are polled, and half a cycle a
      // set covers the polling.
      for (int p = 0; p < 4; p++) begin
        $display("repartition of partition %0d took %0d edges idle and %0d under a load stream", p, idle_edges[p], stream_edges[p]);
        if (idle_edges[p] < 0 || idle_edges[p] > 64 * REPART_SET_EDGES)
          fail($sformatf("repartition of partition %0d with its core idle not done after %0d edges", p, 64 * REPART_SET_EDGES));
        if (stream_edges[p] < 0 || stream_edges[p] > 64 * REPART_SET_EDGES)
          fail($sformatf("repartition of partition %0d under a load stream not done after %0d edges", p, 64 * REPART_SET_EDGES));
        if (core_queue[p].size() == 0) fail($sformatf("the load stream of core %0d ended before the repartition did", p));
        wait_edges = stream_edges[p] - idle_edges[p];
        if (wait_edges < 64 * REPART_WAIT_EDGES - 32 || wait_edges > 64 * REPART_WAIT_EDGES + 32)
          fail($sformatf("the walk of partition %0d took %0d edges more under a load stream than idle, where 64 waits of %0d cycles make %0d",
                         p, wait_edges, REPART_WAIT_EDGES, 64 * REPART_WAIT_EDGES));
      end
      cfg_read(REG_WAY_MODE, status);
      wait_cores();
      set_way_all(2, 1'b0);

      // cache to scratchpad under stores to the lines of the way, on every partition
      set_way_all(1, 1'b1);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 48; s++) begin
          void'(core_store(n, cache_addr(n, 1, s, 0)));
          void'(core_store(n, cache_addr(n, 1, s, 1 + s % 3), random_narrow()));
        end
      end
      wait_all();
      set_way_all(1, 1'b0);
      writes_before = l2_aw_count;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 800; i++) begin
          addr = cache_addr(n, 1, $urandom_range(47), $urandom_range(3));
          case ($urandom_range(3))
            0: void'(core_load(n, addr));
            1: void'(core_store(n, addr, random_narrow()));
            default: void'(core_store(n, addr));
          endcase
        end
      end
      cycles(20);
      set_way_all(0, 1'b1);
      wait_cores();
      if (l2_aw_count - writes_before < 4 * 48)
        fail($sformatf("%0d L2 writes for 4 x 48 dirty lines of the repartitioned ways", l2_aw_count - writes_before));
      for (int n = 0; n < 4; n++) read_back(n);
      model.regs.flush_lines = 4 * 48;
      model.regs.flush_known = 1'b1;
      check_settled();

      // accesses to ways in the wrong mode: way 0 is scratchpad and way 1 cache
      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 4; r++) void'(core_store(n, spm_addr(0, r)));
        for (int r = 0; r < 4; r++) void'(core_load(n, spm_addr(0, r)));
        void'(core_load(n, spm_addr(1, 0)));
        void'(core_store(n, spm_addr(1, 1)));
        void'(core_store(n, spm_addr(1, 2), 16'h00f0));
        burst = dma_push(1'b1, n, 0, 64, 4, 4);
        burst = dma_push(1'b0, n, 0, 64, 4, 4);
        burst = dma_push(1'b1, n, 1, 0, 4, 4);
        burst = dma_push(1'b0, n, 1, 0, 4, 4);
      end
      wait_cores();
      wait_dma();

      // scratchpad back to cache, first a way beside the scratchpad way 0
      set_way_all(2, 1'b0);
      for (int n = 0; n < 4; n++) begin
        void'(core_load(n, spm_addr(0, 1)));
        void'(core_load(n, spm_addr(2, 0)));
        burst = dma_push(1'b0, n, 0, 0, 4, 4);
        burst = dma_push(1'b0, n, 2, 0, 4, 2);
      end
      wait_cores();
      wait_dma();
      set_way_all(0, 1'b0);
      for (int n = 0; n < 4; n++) begin
        void'(core_load(n, spm_addr(0, 0)));
        void'(core_store(n, spm_addr(0, 1)));
        burst = dma_push(1'b0, n, 0, 0, 4, 2);
      end
      wait_cores();
      wait_dma();
      set_way_all(3, 1'b0);
      for (int n = 0; n < 4; n++) read_back(n);

      // a second command while the first runs, and a command for the current mode
      repart_start(2, 0, 1'b1);
      cfg_write(REG_REPART_CMD, {23'd0, 1'b1, 2'd0, 2'd2, 2'd0, 2'd1});
      repart_wait(2);
      repartition(2, 2, 1'b0);
      repartition(2, 0, 1'b1);

      // no cache way left
      for (int w = 0; w < 4; w++) repartition(3, w, 1'b1);
      void'(core_load(3, cache_addr(3, 0, 3, 0)));
      void'(core_store(3, cache_addr(3, 0, 3, 1)));
      void'(core_load(3, spm_addr(2, 0)));
      wait_cores();
      repartition(3, 1, 1'b0);
      void'(core_store(3, cache_addr(3, 0, 3, 1)));
      void'(core_load(3, cache_addr(3, 0, 3, 1)));
      wait_cores();
      check_settled();
    endtask

    // VICTIM BUFFER FULL
    task test_victim_full();
      core_op store_a;
      core_op load_b;
      core_op load_a;
      core_op load_a_narrow;
      core_op other[$];
      int reads_before;
      waddr_t line_a;
      waddr_t line_b;

      set_spm_base(SPM_BASE_MAIN);
      repartition(0, 1, 1'b1);
      repartition(0, 2, 1'b1);
      repartition(0, 3, 1'b1);
      for (int s = 0; s < 64; s++) begin
        void'(core_store(0, cache_addr(0, 2, s, 0)));
        void'(core_store(0, cache_addr(0, 2, s, 1), random_narrow()));
      end
      wait_all();
      repartition(0, 1, 1'b0);
      cfg_expect(REG_VICTIM_FREE, 64);

      // 64 flush lines fill the victim buffer while L2 holds every write response
      l2_hold_b = 1'b1;
      repart_start(0, 0, 1'b1);
      repart_wait(0, 20000);
      cfg_expect(REG_FLUSH_LINES, 64);
      cfg_expect(REG_VICTIM_FREE, 0);

      // a dirty line in way 1, then a miss that evicts it while the buffer is full
      line_a = cache_addr(0, 7, 5, 0);
      line_b = cache_addr(0, 8, 5, 0);
      store_a = core_store(0, line_a);
      void'(core_store(0, line_a + 1, 16'h3c3c));
      wait_cores();
      l2_guard_lines.push_back(line_of(line_a));
      reads_before = l2_ar_count[0];
      load_b = core_load(0, line_b);
      load_a = core_load(0, line_a);
      load_a_narrow = core_load(0, line_a + 1);
      for (int i = 0; i < 4; i++) other.push_back(core_load(1, cache_addr(1, 3, i, 0)));
      cycles(300);
      if (l2_ar_count[0] != reads_before)
        fail("partition 0 sent a miss while its dirty victim could not enter the full victim buffer");
      if (load_b.done) fail("the miss was answered while its victim could not leave the partition");
      foreach (other[i]) if (!other[i].done) fail("partition 1 misses were held by the full victim buffer");
      cfg_expect(REG_VICTIM_FREE, 0);

      // let the flush lines go but hold the evicted line's write response
      l2_hold_b_lines.push_back(line_of(line_a));
      l2_hold_b = 1'b0;
      cycles(300);
      if (!load_b.done) fail("the miss was not served after the victim buffer drained");
      if (load_a.done) fail("the refetch of the evicted line was answered before its L2 write response");
      cfg_expect(REG_VICTIM_FREE, 63);
      l2_hold_b_lines.delete();
      wait_cores();
      model.regs.flush_lines = 64;
      model.regs.flush_known = 1'b1;
      check_settled();

      // The same with L2 taking no write at all, so the flush lines stay in
      // the victim buffer unwritten. Victims of other partitions then enter
      // entries that free up while older entries still wait for L2.
      repartition(3, 1, 1'b1);
      repartition(3, 2, 1'b1);
      repartition(3, 3, 1'b1);
      for (int s = 0; s < 64; s++) begin
        void'(core_store(3, cache_addr(3, 2, s, 2)));
        void'(core_store(3, cache_addr(3, 2, s, 3), random_narrow()));
      end
      wait_all();
      repartition(3, 1, 1'b0);
      l2_hold_aw = 1'b1;
      l2_w_budget = 0;
      repart_start(3, 0, 1'b1);
      repart_wait(3, 20000);
      cfg_expect(REG_FLUSH_LINES, 128);
      cfg_expect(REG_VICTIM_FREE, 0);
      line_a = cache_addr(3, 7, 9, 1);
      line_b = cache_addr(3, 8, 9, 1);
      void'(core_store(3, line_a));
      wait_cores();
      l2_guard_lines.push_back(line_of(line_a));
      reads_before = l2_ar_count[3];
      load_b = core_load(3, line_b);
      load_a = core_load(3, line_a);
      random_knobs();
      random_spm_percent = 0;
      for (int n = 0; n < 3; n++) core_random_on[n] = 1'b1;
      cycles(200);
      if (l2_ar_count[3] != reads_before)
        fail("partition 3 sent a miss while its dirty victim could not enter the full victim buffer");
      l2_hold_aw = 1'b0;
      l2_w_budget = -1;
      l2_awready_percent = 20;
      l2_wready_percent = 40;
      cycles(600);
      traffic(1'b0);
      wait_all(40000);
      if (l2_guard_lines.size() != 0) fail("the evicted line was never written back");
      for (int n = 0; n < 4; n++) read_back(n);
      model.regs.flush_lines = 128;
      model.regs.flush_known = 1'b1;
      check_settled();

      // The random L2 settings above would stretch every fill and write of the
      // steps below, so those run at the default settings.
      l2_default_knobs();
      refetch_each_entry(0);

      // The pseudo-LRU rounds alone make about 3,500 fills of partition 0 one
      // at a time, about 64,000 edges at the default L2 settings, so this step
      // gets the watchdog of a phase of its own.
      max_edges = edge_num + PHASE_EDGES;
      part0_victims();
    endtask

    // REFETCH FROM EVERY VICTIM-BUFFER ENTRY
    // Way 1 is the only cache way of partition 0 here. Dirty lines are
    // evicted one at a time, so that 64 of them pass through every entry of
    // the victim buffer, and each is missed on again while L2 holds its
    // write response.
    task refetch_each_entry(int part);
      core_op load;
      waddr_t line_a;
      waddr_t line_b;
      for (int s = 0; s < 64; s++) void'(core_load(part, cache_addr(part, 91, s, 0)));
      wait_all();
      for (int s = 0; s < 64; s++) begin
        line_a = cache_addr(part, 90, s, s % 4);
        line_b = cache_addr(part, 91, s, 0);
        void'(core_store(part, line_a, 16'h0ff0));
        wait_cores();
        l2_hold_b_lines.push_back(line_of(line_a));
        l2_guard_lines.push_back(line_of(line_a));
        void'(core_load(part, line_b));
        load = core_load(part, line_a);
        cycles(100);
        if (load.done) fail($sformatf("the refetch of evicted line 0x%010h was answered before its L2 write response",
                                      {line_of(line_a), 6'h0}));
        l2_hold_b_lines.delete();
        wait_cores();
      end
      wait_all();
    endtask

    function automatic int line_reads(waddr_t addr);
      if (!l2_line_reads.exists(line_of(addr))) return 0;
      return l2_line_reads[line_of(addr)];
    endfunction

    // PARTITION 0 VICTIMS AND PSEUDO-LRU
    task part0_victims();
      int pair_first[6] = '{0, 0, 0, 1, 1, 2};
      int pair_second[6] = '{1, 2, 3, 2, 3, 3};
      int writes_before;
      logic [31:0] flush_before;
      int reads_before[64][2];
      int tag;
      waddr_t addr;

      // way 2 as the only cache way, so every line of a set replaces the last
      repartition(0, 0, 1'b1);
      repartition(0, 1, 1'b1);
      for (int s = 0; s < 64; s++) void'(core_load(0, cache_addr(0, 20, s, 0)));
      wait_all();
      repartition(0, 2, 1'b0);
      repartition(0, 3, 1'b1);

      // clean victims in every set of way 2 must not be written to L2
      for (int s = 0; s < 64; s++) void'(core_load(0, cache_addr(0, 21, s, 1)));
      wait_all();
      writes_before = l2_aw_count;
      for (int s = 0; s < 64; s++) void'(core_load(0, cache_addr(0, 22, s, 2)));
      wait_all();
      if (l2_aw_count != writes_before)
        fail($sformatf("%0d L2 writes for 64 clean victims of way 2 in partition 0", l2_aw_count - writes_before));

      // dirty victims in every set of way 2 are each written once
      for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, 22, s, s % 4), random_narrow()));
      wait_all();
      writes_before = l2_aw_count;
      for (int s = 0; s < 64; s++) void'(core_load(0, cache_addr(0, 23, s, 3)));
      wait_all();
      if (l2_aw_count - writes_before != 64)
        fail($sformatf("%0d L2 writes for 64 dirty victims of way 2 in partition 0", l2_aw_count - writes_before));

      // a walk over clean lines only flushes nothing
      for (int s = 0; s < 64; s++) void'(core_load(0, cache_addr(0, 24, s, s % 4)));
      wait_all();
      cycles(SETTLE_EDGES);
      cfg_read(REG_FLUSH_LINES, flush_before);
      writes_before = l2_aw_count;
      repartition(0, 2, 1'b1);
      wait_all();
      cycles(SETTLE_EDGES);
      if (l2_aw_count != writes_before)
        fail($sformatf("%0d L2 writes for a walk over 64 clean lines of way 2 in partition 0", l2_aw_count - writes_before));
      model.regs.flush_lines = flush_before;
      model.regs.flush_known = 1'b1;
      cfg_expect(REG_FLUSH_LINES, flush_before);
      repartition(0, 2, 1'b0);

      // way 2 to scratchpad under core traffic to its dirty lines
      for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, 23, s, 0)));
      wait_all();
      repartition(0, 1, 1'b0);
      for (int i = 0; i < 1500; i++) begin
        addr = cache_addr(0, 23, $urandom_range(63), $urandom_range(3));
        case ($urandom_range(2))
          0: void'(core_load(0, addr));
          1: void'(core_store(0, addr, random_narrow()));
          default: void'(core_store(0, addr));
        endcase
      end
      cycles(20);
      repartition(0, 2, 1'b1);
      wait_all();
      read_back(0);
      check_settled();

      // Under tree pseudo-LRU over four ways the two lines used last are
      // never the next victim, whatever ways the lines are in.
      repartition(0, 0, 1'b0);
      repartition(0, 2, 1'b0);
      repartition(0, 3, 1'b0);
      for (int t = 0; t < 6; t++) begin
        tag = 32 + 8 * t;
        for (int s = 0; s < 64; s++) begin
          for (int k = 0; k < 4; k++) void'(core_load(0, cache_addr(0, tag + k, s, 0)));
          void'(core_load(0, cache_addr(0, tag + pair_first[t], s, 1)));
          void'(core_load(0, cache_addr(0, tag + pair_second[t], s, 2)));
          void'(core_load(0, cache_addr(0, tag + 4, s, 0)));
        end
        wait_all();
        for (int s = 0; s < 64; s++) begin
          reads_before[s][0] = line_reads(cache_addr(0, tag + pair_first[t], s, 0));
          reads_before[s][1] = line_reads(cache_addr(0, tag + pair_second[t], s, 0));
          void'(core_load(0, cache_addr(0, tag + pair_first[t], s, 3)));
          void'(core_load(0, cache_addr(0, tag + pair_second[t], s, 3)));
        end
        wait_all();
        for (int s = 0; s < 64; s++) begin
          if (line_reads(cache_addr(0, tag + pair_first[t], s, 0)) != reads_before[s][0] ||
              line_reads(cache_addr(0, tag + pair_second[t], s, 0)) != reads_before[s][1])
            fail($sformatf("partition 0 set %0d evicted one of its two most recently used lines (lines %0d and %0d of 4)",
                           s, pair_first[t], pair_second[t]));
        end
      end
      check_settled();
    endtask

    // WALKS UNDER MISSES WITH CLEAN VICTIMS
    // Every partition walks way 0, which holds 64 dirty lines, to scratchpad
    // while way 1 takes its core's fills. Each miss in sets 8 to 63 evicts a
    // clean line and follows a group of none to five narrow stores to dirty
    // lines of way 1 in sets 0 to 7, so the misses wait for the store buffer
    // for different times, some of them while a flush line is read. Such a
    // request must still wait for the flush line, and each partition keeps
    // one L2 read at a time.
    task test_walk_misses();
      set_spm_base(SPM_BASE_MAIN);
      set_way_all(1, 1'b1);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);
      for (int n = 0; n < 4; n++)
        for (int s = 0; s < 64; s++) void'(core_store(n, cache_addr(n, 40, s, s % 4), random_narrow() | 16'h0001));
      wait_all();
      set_way_all(1, 1'b0);
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 64; s++) void'(core_load(n, cache_addr(n, 41, s, 0)));
        for (int s = 0; s < 8; s++) void'(core_store(n, cache_addr(n, 41, s, 1), random_narrow()));
      end
      wait_all();

      for (int p = 0; p < 4; p++) begin
        repart_start(p, 0, 1'b1);
        for (int i = 0; i < 64; i++) begin
          for (int k = 0; k < i % 6; k++)
            void'(core_store(p, cache_addr(p, 41, (i + k) % 8, k % 4), random_narrow()));
          void'(core_load(p, cache_addr(p, 50 + i / 56, 8 + i % 56, 0)));
        end
      end
      for (int p = 0; p < 4; p++) repart_wait(p, 20000);
      wait_all();

      // every stored word, all cores at once
      for (int n = 0; n < 4; n++) foreach (model.view[n].written[addr]) void'(core_load(n, addr));
      wait_all();
      model.regs.flush_lines = 4 * 64;
      model.regs.flush_known = 1'b1;
      check_settled();
    endtask

    // RESETS
    task test_resets();
      cfg_op open_read;
      cfg_op open_write;
      cfg_op late;
      cfg_op straddle;
      core_op op;
      dma_burst burst;
      int start;
      int beats;
      int fall_edge;

      // rst_n in mid-traffic with transactions open on every interface
      set_spm_base(SPM_BASE_MAIN);
      repart_start(0, 3, 1'b1);
      repart_start(1, 2, 1'b1);
      repart_start(2, 1, 1'b1);
      repart_start(3, 0, 1'b1);
      for (int p = 0; p < 4; p++) repart_wait(p);
      random_knobs();
      l2_read_error_percent = 0;
      l2_write_error_percent = 0;
      random_sets = 2;
      random_tags = 8;
      traffic(1'b1);
      cycles(400);
      l2_read_latency_min = 40;
      l2_read_latency_max = 60;
      l2_w_stop_mid = 1'b1;
      dma_bready_percent = 10;
      dma_rready_percent = 10;
      start = edge_num;
      while (!(l2_reads_outstanding() > 0 && l2_w_index == 1 && (dma_b_list.size() > 0 || dma_r_list.size() > 0))) begin
        if (edge_num - start > 4000) fail("no L2 read, half-sent L2 write and DMA burst open at one time");
        @(posedge clk);
      end
      open_read = cfg_new(1'b0, REG_WAY_MODE);
      open_read.record = 1'b1;
      open_read.ready_delay = 8;
      cfg_run_until_open(open_read);
      traffic(1'b0);
      rst_n_next = 1'b0;
      cycles(12);

      // in reset every register access fails
      late = cfg_new(1'b0, REG_SPM_BASE_LO);
      cfg_run(late);
      late = cfg_new(1'b1, REG_SPM_BASE_LO, 32'hffff_c000);
      cfg_run(late);
      if (!open_read.done) fail("the register read open at rst_n was never answered");

      // the first cycle after reset, on every interface
      l2_default_knobs();
      dma_bready_percent = 100;
      dma_rready_percent = 100;
      dma_wvalid_percent = 100;
      l2_w_stop_mid = 1'b0;
      for (int n = 0; n < 4; n++) void'(core_load(n, cache_addr(n, 1, 2, 3)));
      burst = dma_push(1'b1, 0, 3, 0, 4, 2);
      burst = dma_push(1'b0, 1, 2, 0, 4, 2);
      cycles(4);
      rst_n_next = 1'b1;
      cycles(1);
      cfg_queue.push_back(cfg_new(1'b0, REG_WAY_MODE));
      wait_all();

      // dirty evictions and the first L2 writes after the reset
      random_spm_percent = 0;
      for (int n = 0; n < 4; n++) core_random_on[n] = 1'b1;
      cycles(600);
      traffic(1'b0);
      check_settled();

      // rst_cfg_n alone under core and DMA traffic
      set_spm_base(SPM_BASE_MAIN);
      repart_start(2, 1, 1'b1);
      repart_start(0, 3, 1'b1);
      repart_wait(2);
      repart_wait(0);
      l2_read_error_lines.push_back(line_of(cache_addr(0, 12, 7, 0)));
      l2_read_error_beats.push_back(0);
      l2_read_error_codes.push_back(RESP_SLVERR);
      void'(core_load(0, cache_addr(0, 12, 7, 0)));
      wait_cores();
      cycles(SETTLE_EDGES);
      if (!cfg_irq_seen) fail("cfg_irq is 0 with a fill error logged");
      random_spm_percent = 30;
      traffic(1'b1);
      cycles(100);
      open_read = cfg_new(1'b0, REG_SPM_BASE_LO);
      open_read.ready_delay = 20;
      cfg_run_until_open(open_read);
      apply_rst_cfg_n(5);
      if (open_read.done) fail("the register read open at rst_cfg_n was answered");
      late = cfg_new(1'b0, REG_WAY_MODE);
      cfg_run(late);
      cycles(100);
      open_write = cfg_new(1'b1, REG_IRQ_STATUS, 32'h0);
      open_write.ready_delay = 20;
      cfg_run_until_open(open_write);
      apply_rst_cfg_n(4);
      cfg_queue.push_back(cfg_new(1'b0, REG_IRQ_STATUS));
      cycles(200);
      traffic(1'b0);
      check_settled();

      // rst_n in the middle of a fill, between its beats and just after them
      for (int n = 0; n < 4; n++) begin
        beats = l2_r_beats;
        l2_r_budget = 1;
        void'(core_load(n, cache_addr(n, 9, 3 + n, 0)));
        while (l2_r_beats == beats) @(posedge clk);
        cycles(n);
        rst_n_next = 1'b0;
        cycles(6);
        l2_r_budget = -1;
        for (int w = 0; w < 4; w++) void'(core_load(n, cache_addr(n, 9, 3 + n, w)));
        rst_n_next = 1'b1;
        wait_cores();
        beats = l2_r_beats;
        void'(core_load(n, cache_addr(n, 9, 10 + n, 0)));
        while (l2_r_beats < beats + 2) @(posedge clk);
        cycles(n);
        rst_n_next = 1'b0;
        cycles(5);
        for (int w = 0; w < 4; w++) void'(core_load(n, cache_addr(n, 9, 10 + n, w)));
        rst_n_next = 1'b1;
        wait_cores();
      end

      // rst_n in the middle of a repartition walk
      set_spm_base(SPM_BASE_MAIN);
      void'(core_store(3, cache_addr(3, 2, 9, 0)));
      wait_cores();
      repart_start(3, 0, 1'b1);
      repart_start(2, 1, 1'b1);
      cycles(30);
      apply_rst_n(5);
      for (int n = 0; n < 4; n++) void'(core_load(n, cache_addr(n, 2, 9, 0)));
      wait_cores();
      check_settled();

      // rst_n while a DMA write burst to partition p still waits for most of
      // its beats' responses, then one single-beat read of each partition,
      // the cut burst's first, with no DMA write after the reset. The reset
      // leaves no write outstanding, so no read may wait for one.
      for (int p = 0; p < 4; p++) begin
        dma_wvalid_percent = 10;
        burst = dma_push(1'b1, p, 1, 0, 4, 8);
        start = edge_num;
        while (burst.beats_sent < 2) begin
          if (edge_num - start > 2000) fail("DMA write burst sent no second beat before the reset");
          @(posedge clk);
        end
        cycles(2);
        if (burst.done) fail("DMA write burst answered before the reset that should cut it");
        apply_rst_n(3);
        dma_wvalid_percent = 100;
        for (int q = 0; q < 4; q++) begin
          burst = dma_push(1'b0, (p + q) % 4, 1, 0, 4, 1);
          wait_burst(burst, 200);
          if (!burst.done)
            fail($sformatf("DMA read of partition %0d after rst_n cut a write to partition %0d was not answered",
                           (p + q) % 4, p));
        end
      end
      check_settled();

      // A register read and a write with rst_n falling at each edge from the
      // address handshake to the response. An access whose response is not
      // yet valid in the cycle after E must complete with SLVERR while rst_n
      // is low. One that is answered before may complete either way.
      for (int i = 0; i < 2; i++) begin
        straddle = cfg_new(1'(i), REG_SPM_BASE_LO, 32'hffff_c000);
        cfg_run(straddle);
        if (straddle.rsp_edge - straddle.handshake_edge != 2 * CFG_RESPONSE_CYCLES)
          fail($sformatf("register %s answered %0d edges after its handshake, not %0d clk_cfg cycles",
                         straddle.write ? "write" : "read", straddle.rsp_edge - straddle.handshake_edge,
                         CFG_RESPONSE_CYCLES));
        for (int offset = 1; offset <= 2 * CFG_RESPONSE_CYCLES; offset++) begin
          straddle = cfg_new(1'(i), REG_SPM_BASE_LO, 32'hffff_c000);
          straddle.record = 1'b1;
          cfg_run_until_open(straddle);
          cycles(offset - 1);
          rst_n_next = 1'b0;
          cycles(16);
          fall_edge = straddle.handshake_edge + offset;
          if (!straddle.done)
            fail($sformatf("a register %s with rst_n falling %0d edges after its handshake was not answered while rst_n was low",
                           straddle.write ? "write" : "read", offset));
          else if (straddle.rsp_edge - 2 > fall_edge && straddle.resp != RESP_SLVERR)
            fail($sformatf("a register %s with rst_n falling %0d edges after its handshake was answered OKAY at edge %0d, not SLVERR",
                           straddle.write ? "write" : "read", offset, straddle.rsp_edge));
          rst_n_next = 1'b1;
          cycles(1);
        end
      end
      check_settled();
    endtask

    // REGISTER ACCESS AT THE EDGES OF RST_N
    // An access taken at the last clk_cfg edge with rst_n low, and a read
    // held behind a write when rst_n falls, must both complete with SLVERR
    // and leave SPM_BASE_LO at its reset value.
    task cfg_reset_readback(string what);
      cfg_op check;
      check = cfg_new(1'b0, REG_SPM_BASE_LO);
      check.record = 1'b1;
      cfg_run(check);
      if (check.resp != RESP_OKAY || check.rdata != 32'h0)
        fail($sformatf("SPM_BASE_LO reads 0x%08h (response %0d) after %s, expected 0x00000000 (OKAY)",
                       check.rdata, check.resp, what));
    endtask

    task test_cfg_reset_edge();
      cfg_op access;
      cfg_op write;
      cfg_op read;
      cfg_op pair[2];
      string kind;
      string what;
      int fall_edge;
      int rise_edge;

      // taken at the last clk_cfg edge of rst_n, which falls in either phase
      // of clk_cfg and rises one or two edges after the handshake
      for (int write_it = 0; write_it < 2; write_it++) begin
        for (int skew = 0; skew < 2; skew++) begin
          for (int late = 0; late < 2; late++) begin
            for (int lead = 2; lead <= 5; lead++) begin
              while (!cfg_rise) @(posedge clk);
              cycles(skew);
              rst_n_next = 1'b0;
              fall_edge = edge_num + 1;
              cycles(lead);
              if (write_it) access = cfg_new(1'b1, REG_SPM_BASE_LO, 32'hffff_c000);
              else access = cfg_new(1'b0, REG_MISS_COUNT + 12'h4);
              access.record = 1'b1;
              cfg_run_until_open(access);
              cycles(late);
              rst_n_next = 1'b1;
              rise_edge = edge_num + 1;
              cfg_wait_idle();
              if (write_it) kind = "write of SPM_BASE_LO";
              else kind = "read of MISS_COUNT_1";
              what = $sformatf("a register %s taken at the last clk_cfg edge of a %0d-edge rst_n", kind,
                               rise_edge - fall_edge);
              if (access.resp != RESP_SLVERR)
                fail($sformatf("%s answered OKAY %0d edges after rst_n rose, expected SLVERR", what,
                               access.rsp_edge - rise_edge));
              cfg_reset_readback(what);
            end
          end
        end
      end

      // a read held behind a write when rst_n falls
      for (int offset = 5; offset <= 8; offset++) begin
        for (int length = 4; length <= 9; length++) begin
          write = cfg_new(1'b1, REG_SPM_BASE_LO, 32'hffff_c000);
          write.with_next = 1'b1;
          read = cfg_new(1'b0, REG_MISS_COUNT + 12'h4);
          pair[0] = write;
          pair[1] = read;
          foreach (pair[k]) begin
            pair[k].record = 1'b1;
            cfg_queue.push_back(pair[k]);
          end
          while (!(write.aw_done && write.w_done && read.ar_done)) @(posedge clk);
          if (write.handshake_edge != read.handshake_edge) fail("the register write and read were not taken at one edge");
          cycles(offset - 1);
          rst_n_next = 1'b0;
          cycles(length);
          rst_n_next = 1'b1;
          cfg_wait_idle();
          fall_edge = write.handshake_edge + offset;
          foreach (pair[k]) begin
            if (pair[k].write) kind = "write";
            else kind = "read";
            if (pair[k].rsp_edge > fall_edge + 2 && pair[k].resp != RESP_SLVERR)
              fail($sformatf("a register write of SPM_BASE_LO and read of MISS_COUNT_1 taken together %0d edges before a %0d-edge rst_n: the %s answered OKAY %0d edges after rst_n fell, expected SLVERR",
                             offset, length, kind, pair[k].rsp_edge - fall_edge));
          end
          cfg_reset_readback($sformatf("a register write and read taken %0d edges before a %0d-edge rst_n", offset, length));
        end
      end
      check_settled();
    endtask

    // ERRORS
    task test_errors();
      int parity_parts[3] = '{0, 1, 3};
      int parity_ways[3] = '{3, 2, 1};
      core_op op;
      logic [31:0] data;
      waddr_t addr_a;
      waddr_t addr_b;
      waddr_t addr_c;
      waddr_t addr_d;
      waddr_t addr_e;
      int reads_before;

      set_spm_base(SPM_BASE_MAIN);
      repartition(2, 1, 1'b1);
      repartition(2, 2, 1'b1);
      repartition(2, 3, 1'b1);
      warm_lines(2, 0, 40, 2);
      wait_cores();

      // L2 read error on a fill
      addr_a = cache_addr(2, 1, 4, 0);
      l2_fill_error(addr_a, 0, RESP_SLVERR);
      op = core_load(2, addr_a);
      void'(core_load(2, cache_addr(2, 0, 40, 1)));
      void'(core_load(2, cache_addr(2, 0, 41, 2)));
      wait_cores();
      if (!op.err) fail("a fill with an L2 error did not answer rsp_err");
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h040);
      cfg_expect(REG_FILL_ERR_LOG + 12'h8, addr_a[37:6]);
      if (!cfg_irq_seen) fail("cfg_irq is 0 with a fill error logged");
      reads_before = l2_ar_count[2];
      void'(core_load(2, addr_a));
      wait_cores();
      if (l2_ar_count[2] != reads_before + 1) fail("the line of a failed fill was left valid");

      // the log keeps its first error, and a failed store miss changes nothing
      addr_b = cache_addr(2, 1, 6, 1);
      l2_fill_error(addr_b, 1, RESP_DECERR);
      op = core_store(2, addr_b, 16'h0ff0);
      void'(core_load(2, addr_b));
      wait_cores();
      if (!op.err) fail("a store miss whose fill failed did not answer rsp_err");
      cycles(SETTLE_EDGES);
      cfg_expect(REG_FILL_ERR_LOG + 12'h8, addr_a[37:6]);

      // clearing honours the strobes, and a new error is logged after a clear
      cfg_write(REG_IRQ_STATUS, 32'h0);
      cfg_write(REG_IRQ_STATUS, 32'h040, 4'b1110);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h040);
      cfg_write(REG_IRQ_STATUS, 32'h040);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);
      if (cfg_irq_seen) fail("cfg_irq stays 1 after IRQ_STATUS was cleared");
      addr_c = cache_addr(2, 1, 8, 0);
      l2_fill_error(addr_c, 1, RESP_SLVERR);
      void'(core_load(2, addr_c));
      wait_cores();
      cycles(SETTLE_EDGES);
      cfg_expect(REG_FILL_ERR_LOG + 12'h8, addr_c[37:6]);

      // L2 write error
      addr_d = cache_addr(2, 3, 9, 0);
      addr_e = cache_addr(2, 4, 9, 0);
      void'(core_store(2, addr_d));
      void'(core_store(2, addr_d + 2, 16'h00ff));
      wait_cores();
      l2_write_error_lines.push_back(line_of(addr_d));
      void'(core_load(2, addr_e));
      wait_all();
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h140);
      cfg_expect(REG_WB_ERR_LOG, addr_d[37:6]);
      void'(core_load(2, addr_d));
      void'(core_store(2, addr_e + 1));
      wait_cores();
      l2_write_error_lines.push_back(line_of(addr_e));
      void'(core_load(2, addr_d + 3));
      wait_all();
      cycles(SETTLE_EDGES);
      cfg_expect(REG_WB_ERR_LOG, addr_d[37:6]);
      cfg_write(REG_IRQ_STATUS, 32'h100, 4'b0010);
      cfg_write(REG_IRQ_STATUS, 32'h040, 4'b0001);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);
      if (cfg_irq_seen) fail("cfg_irq stays 1 after IRQ_STATUS was cleared");

      // tag parity error with a single cache way, where the way is known
      model.regs.irq_unknown = 1'b1;
      cfg_write(REG_ERR_INJECT, 32'h4);
      reads_before = l2_ar_count[2];
      void'(core_load(2, cache_addr(2, 5, 12, 0)));
      wait_cores();
      void'(core_load(2, cache_addr(2, 5, 12, 1)));
      wait_cores();
      if (l2_ar_count[2] < reads_before + 2) fail("the access that found a tag parity error did not continue as a miss");
      cycles(SETTLE_EDGES);
      model.regs.parity_error(2, 12, 0, edge_num - SETTLE_EDGES);
      model.regs.irq_unknown = 1'b0;
      cfg_expect(REG_IRQ_STATUS, 32'h004);
      cfg_read(REG_PARITY_LOG + 12'h8, data);
      if (!cfg_irq_seen) fail("cfg_irq is 0 with a parity error logged");

      // and on a partition with four cache ways, where only the set is known.
      // The set is empty, so a bad line left valid would send the refetch to
      // another way and fail its lookup again.
      model.regs.irq_unknown = 1'b1;
      cfg_write(REG_ERR_INJECT, 32'h2);
      reads_before = l2_ar_count[1];
      void'(core_load(1, cache_addr(1, 5, 33, 0)));
      wait_cores();
      void'(core_load(1, cache_addr(1, 5, 33, 2)));
      wait_cores();
      if (l2_ar_count[1] != reads_before + 2)
        fail($sformatf("a line filled with a tag parity error was read %0d times from L2, not twice",
                       l2_ar_count[1] - reads_before));
      cycles(SETTLE_EDGES);
      model.regs.parity_log_known[1] = 1'b0;
      cfg_read(REG_PARITY_LOG + 12'h4, data);
      if ((data & ~32'h300) != 32'd33) fail($sformatf("PARITY_LOG_1 reads 0x%08h for a parity error in set 33", data));
      model.regs.parity_error(1, 33, int'(data[9:8]), edge_num - SETTLE_EDGES);
      model.regs.irq_unknown = 1'b0;
      cfg_expect(REG_IRQ_STATUS, 32'h006);
      cfg_expect(REG_ERR_INJECT, 32'h0);
      cfg_write(REG_IRQ_STATUS, 32'h002);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h004);
      cfg_write(REG_IRQ_STATUS, 32'hffff_ffff);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);
      if (cfg_irq_seen) fail("cfg_irq stays 1 after IRQ_STATUS was cleared");

      // partition 0 with four cache ways, the same way
      model.regs.irq_unknown = 1'b1;
      cfg_write(REG_ERR_INJECT, 32'h1);
      reads_before = l2_ar_count[0];
      void'(core_load(0, cache_addr(0, 5, 34, 1)));
      wait_cores();
      void'(core_load(0, cache_addr(0, 5, 34, 3)));
      wait_cores();
      if (l2_ar_count[0] != reads_before + 2)
        fail($sformatf("a line filled with a tag parity error was read %0d times from L2, not twice",
                       l2_ar_count[0] - reads_before));
      cycles(SETTLE_EDGES);
      model.regs.parity_log_known[0] = 1'b0;
      cfg_read(REG_PARITY_LOG, data);
      if ((data & ~32'h300) != 32'd34) fail($sformatf("PARITY_LOG_0 reads 0x%08h for a parity error in set 34", data));
      model.regs.parity_error(0, 34, int'(data[9:8]), edge_num - SETTLE_EDGES);
      model.regs.irq_unknown = 1'b0;
      cfg_expect(REG_IRQ_STATUS, 32'h001);
      cfg_write(REG_IRQ_STATUS, 32'h001);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);

      // the other partitions with one cache way each, not way 0, so that
      // the logged way is known; all three armed by one write
      for (int step = 0; step < 3; step++) begin
        foreach (parity_parts[i]) repart_start(parity_parts[i], (parity_ways[i] + 1 + step) % 4, 1'b1);
        foreach (parity_parts[i]) repart_wait(parity_parts[i]);
      end
      model.regs.irq_unknown = 1'b1;
      cfg_write(REG_ERR_INJECT, 32'h00b);
      foreach (parity_parts[i]) void'(core_load(parity_parts[i], cache_addr(parity_parts[i], 6, 21, 0)));
      wait_cores();
      foreach (parity_parts[i]) void'(core_load(parity_parts[i], cache_addr(parity_parts[i], 6, 21, 3)));
      wait_cores();
      cycles(SETTLE_EDGES);
      foreach (parity_parts[i]) model.regs.parity_error(parity_parts[i], 21, parity_ways[i], edge_num - SETTLE_EDGES);
      model.regs.irq_unknown = 1'b0;
      cfg_expect(REG_IRQ_STATUS, 32'h00b);
      foreach (parity_parts[i]) cfg_read(REG_PARITY_LOG + 12'(4 * parity_parts[i]), data);
      cfg_write(REG_IRQ_STATUS, 32'h00b);
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);

      // random fill and writeback errors under mixed traffic
      random_knobs();
      random_spm_percent = 0;
      l2_read_error_percent = 5;
      l2_write_error_percent = 10;
      for (int n = 0; n < 4; n++) core_random_on[n] = 1'b1;
      cycles(1500);
      traffic(1'b0);
      wait_all();
      l2_read_error_percent = 0;
      l2_write_error_percent = 0;
      for (int n = 0; n < 4; n++) read_back(n);
      check_settled();
    endtask

    // DMA
    task dma_rows_check(int part, int way, int first_row, int rows);
      dma_burst burst;
      burst = dma_push(1'b0, part, way, first_row * 16, 4, rows);
      wait_burst(burst, 20000);
    endtask

    // core store and DMA write on one word at a chosen offset in cycles
    task race_store_write(int part, int way, int row, int offset);
      core_op store;
      core_op load;
      dma_burst write;
      word_t old_word;
      word_t after;
      word_t got;
      strb_t mask;
      bit core_last;
      bit dma_last;
      void'(core_store(part, spm_addr(way, row)));
      wait_cores();
      void'(model.spm.agrees(part, way, row, '0, old_word, mask));
      store = core_new(1'b1, spm_addr(way, row), 16'h00ff, random_word());
      store.record = 1'b1;
      write = dma_make(1'b1, part, way, row * 16, 4, 1);
      write.record = 1'b1;
      write.strb[0] = 16'h0ff0;
      if (offset < 0) core_queue[part].push_back(store);
      else dma_write_queue.push_back(write);
      cycles(offset < 0 ? -offset : offset);
      if (offset < 0) dma_write_queue.push_back(write);
      else core_queue[part].push_back(store);
      wait_core_op(store);
      wait_burst(write);
      if (store.err || write.bresp != RESP_OKAY) fail("a scratchpad store or DMA write in a race was refused");
      load = core_load(part, spm_addr(way, row));
      load.record = 1'b1;
      wait_core_op(load);
      got = load.rdata;
      after = merge_bytes(merge_bytes(old_word, store.data, 16'h00ff), write.data[0], 16'h0ff0);
      core_last = got == merge_bytes(merge_bytes(old_word, write.data[0], 16'h0ff0), store.data, 16'h00ff);
      dma_last = got == after;
      if (!core_last && !dma_last)
        fail($sformatf("core store 0x%032h (bytes 7:0) and DMA write 0x%032h (bytes 11:4) on a word of 0x%032h give 0x%032h, which neither order gives",
                       store.data, write.data[0], old_word, got));
      model.spm.write(part, way, row, got, 16'hffff);
    endtask

    // core store and DMA read on one word
    task race_store_read(int part, int way, int row, int offset, strb_t strb);
      core_op store;
      dma_burst read;
      word_t old_word;
      strb_t mask;
      void'(core_store(part, spm_addr(way, row)));
      wait_cores();
      void'(model.spm.agrees(part, way, row, '0, old_word, mask));
      store = core_new(1'b1, spm_addr(way, row), strb, random_word());
      read = dma_make(1'b0, part, way, row * 16, 4, 1);
      read.record = 1'b1;
      if (offset < 0) core_queue[part].push_back(store);
      else dma_read_queue.push_back(read);
      cycles(offset < 0 ? -offset : offset);
      if (offset < 0) dma_read_queue.push_back(read);
      else core_queue[part].push_back(store);
      wait_core_op(store);
      wait_burst(read);
      if (read.rresp[0] != RESP_OKAY) fail("a DMA read in a race was refused");
      if (read.rdata[0] != old_word && read.rdata[0] != merge_bytes(old_word, store.data, strb))
        fail($sformatf("DMA read beside a core store returns 0x%032h, neither the old 0x%032h nor the new word",
                       read.rdata[0], old_word));
    endtask

    // DMA write and core load on one word
    task race_write_load(int part, int way, int row, int offset);
      core_op load;
      dma_burst write;
      word_t old_word;
      strb_t mask;
      void'(core_store(part, spm_addr(way, row)));
      wait_cores();
      void'(model.spm.agrees(part, way, row, '0, old_word, mask));
      load = core_new(1'b0, spm_addr(way, row), 16'h0, '0);
      load.record = 1'b1;
      write = dma_make(1'b1, part, way, row * 16, 4, 1);
      write.strb[0] = 16'hf0f0;
      if (offset < 0) core_queue[part].push_back(load);
      else dma_write_queue.push_back(write);
      cycles(offset < 0 ? -offset : offset);
      if (offset < 0) dma_write_queue.push_back(write);
      else core_queue[part].push_back(load);
      wait_core_op(load);
      wait_burst(write);
      if (load.err) fail("a scratchpad load in a race was refused");
      if (load.rdata != old_word && load.rdata != merge_bytes(old_word, write.data[0], 16'hf0f0))
        fail($sformatf("core load beside a DMA write returns 0x%032h, neither the old 0x%032h nor the new word",
                       load.rdata, old_word));
    endtask

    task test_dma();
      dma_burst burst;
      core_op op;
      int sizes[$] = '{4, 4, 3, 2, 1, 0, 4, 2};
      int counts[$] = '{1, 16, 2, 7, 5, 17, 3, 33};
      int offsets[$] = '{0, 256, 8, 4, 3, 5, 248, 1030};

      // partition N keeps way N as its cache way, so every way index is a
      // scratchpad somewhere
      set_spm_base(SPM_BASE_MAIN);
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 4; p++) if (p != w) repart_start(p, w, 1'b1);
        for (int p = 0; p < 4; p++) if (p != w) repart_wait(p);
      end

      // dirty data in the cache way that DMA must not reach
      for (int s = 0; s < 8; s++) void'(core_store(0, cache_addr(0, 0, s, s % 4)));
      wait_cores();

      // sizes, lengths and narrow strobes on every partition and way
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 4; w++) begin
          foreach (sizes[i]) void'(dma_push(1'b1, p, w, offsets[i], sizes[i], counts[i]));
          wait_dma();
          dma_rows_check(p, w, 0, 80);
          foreach (sizes[i]) void'(dma_push(1'b0, p, w, offsets[i], sizes[i], counts[i]));
          wait_dma();
        end
        void'(dma_push(1'b1, p, 1 + p % 3, 0, 4, 256));
        wait_dma(20000);
        void'(dma_push(1'b0, p, 1 + p % 3, 0, 4, 256));
        void'(dma_push(1'b0, p, 1 + p % 3, 2048, 0, 256));
        wait_dma(20000);
      end
      read_back(0);

      // FIXED and WRAP bursts fail on every beat and change nothing
      void'(dma_push(1'b1, 1, 2, 0, 4, 4, BURST_FIXED));
      void'(dma_push(1'b1, 1, 2, 64, 4, 4, BURST_WRAP));
      void'(dma_push(1'b0, 1, 2, 0, 4, 3, BURST_FIXED));
      void'(dma_push(1'b0, 1, 2, 128, 3, 8, BURST_WRAP));
      wait_dma();
      dma_rows_check(1, 2, 0, 16);

      // several bursts open, with back-pressure, answered in order
      dma_bready_percent = 30;
      dma_rready_percent = 30;
      dma_wvalid_percent = 50;
      for (int i = 0; i < 8; i++) begin
        void'(dma_push(1'b1, $urandom_range(3), $urandom_range(3), 512 + 64 * i, 4, 1 + $urandom_range(6)));
        void'(dma_push(1'b0, $urandom_range(3), $urandom_range(3), 2048 + 64 * i, 4, 1 + $urandom_range(6)));
      end
      wait_dma();
      dma_bready_percent = 100;
      dma_rready_percent = 100;
      dma_wvalid_percent = 100;

      // core and DMA on one scratchpad word
      for (int k = -3; k <= 3; k++) begin
        race_store_write(1, 2, 100 + k, k);
        race_store_read(2, 3, 110 + k, k, 16'hffff);
        race_store_read(2, 0, 120 + k, k, 16'h0f0f);
        race_write_load(3, 2, 130 + k, k);
      end

      // core and DMA on different ways of one partition, and on one way,
      // where the core wins
      for (int r = 0; r < 32; r++) void'(core_store(2, spm_addr(1, r)));
      for (int r = 0; r < 32; r++) void'(core_store(3, spm_addr(1, r)));
      wait_cores();
      for (int i = 0; i < 4; i++) begin
        void'(dma_push(1'b1, 2, 3, 1024 + 256 * i, 4, 16));
        void'(dma_push(1'b0, 2, 3, 2048, 4, 16));
        void'(dma_push(1'b0, 3, 1, 1024, 4, 16));
        void'(dma_push(1'b1, 3, 1, 2048 + 256 * i, 4, 16));
      end
      cycles(4);
      for (int i = 0; i < 64; i++) begin
        op = core_load(2, spm_addr(1, $urandom_range(31)));
        op.exact = 1'b1;
        op.hit_figure = 1'b1;
        op = core_load(3, spm_addr(1, $urandom_range(31)));
        op.exact = 1'b1;
        op.hit_figure = 1'b1;
      end
      wait_cores();
      wait_dma();

      // cache hits beside DMA writes to a scratchpad way of the same partition
      warm_lines(1, 0, 0, 8);
      wait_cores();
      for (int i = 0; i < 4; i++) void'(dma_push(1'b1, 1, 3, 256 * i, 4, 16));
      cycles(4);
      for (int i = 0; i < 64; i++) begin
        op = core_push(1, $urandom_range(1), cache_addr(1, 0, $urandom_range(7), $urandom_range(3)));
        op.exact = 1'b1;
        op.hit_figure = !op.we;
      end
      wait_cores();
      wait_dma();

      // DMA beside cache misses of the same partition
      random_knobs();
      random_spm_percent = 0;
      for (int n = 0; n < 4; n++) core_random_on[n] = 1'b1;
      dma_random_on = 1'b1;
      cycles(1500);
      traffic(1'b0);
      wait_all();
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 4; w++) if (w != p) dma_rows_check(p, w, 0, 32);
      check_settled();
    endtask

    // RANDOM
    task test_random();
      int mode_changes;
      int part;
      int way;
      int cache_ways;
      bit spm_choice[4];
      int keep_cache[4];
      logic [31:0] data;

      random_knobs();
      l2_read_error_percent = 2;
      l2_write_error_percent = 2;
      set_spm_base({6'(8 + $urandom_range(55)), 18'($urandom)});
      for (int p = 0; p < 4; p++) keep_cache[p] = $urandom_range(3);
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 4; p++) spm_choice[p] = w != keep_cache[p] && $urandom_range(2) == 0;
        for (int p = 0; p < 4; p++) if (spm_choice[p]) repart_start(p, w, 1'b1);
        for (int p = 0; p < 4; p++) if (spm_choice[p]) repart_wait(p);
      end
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 4; w++) if (model.regs.way_spm[p][w]) for (int r = 0; r < 32; r++) void'(core_store(p, spm_addr(w, r)));
      wait_cores();

      traffic(1'b1);
      cfg_random_on = 1'b1;
      for (int step = 0; step < 6; step++) begin
        // write responses held for a while, so that the victim buffer fills
        cycles(400);
        l2_hold_b = $urandom_range(1);
        cycles(300);
        l2_hold_b = 1'b0;
        cycles(300);
        part = $urandom_range(3);
        way = $urandom_range(3);
        cache_ways = 0;
        for (int w = 0; w < 4; w++) cache_ways += model.regs.way_spm[part][w] ? 0 : 1;
        if (model.regs.way_spm[part][way]) repartition(part, way, 1'b0);
        else if (cache_ways >= 2) repartition(part, way, 1'b1);
      end
      cycles(1000);
      traffic(1'b0);
      cfg_random_on = 1'b0;
      wait_all();
      l2_read_error_percent = 0;
      l2_write_error_percent = 0;
      for (int n = 0; n < 4; n++) read_back(n);
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 4; w++) if (model.regs.way_spm[p][w]) dma_rows_check(p, w, 0, 32);
      model.regs.flush_known = 1'b0;
      check_settled();
      cfg_read(REG_FLUSH_LINES, data);
      if (data > l2_aw_count) fail($sformatf("FLUSH_LINES reads %0d after %0d L2 writes", data, l2_aw_count));
    endtask

    // PROTOCOL MODEL SCENARIOS
    // Every partition runs with ways 0 and 1 as cache and 2 and 3 as
    // scratchpad, unless a step says otherwise. The refetch of a dirty line
    // held in the partition and the refetch while its write is in flight are
    // in the victim_full run.
    task test_protocol();
      core_op op;
      core_op first;
      core_op last;
      dma_burst write;
      dma_burst read;
      logic [31:0] data;
      logic [31:0] flush_before;
      int start;
      int reads_before;
      int writes_before;
      waddr_t line_a;
      waddr_t line_b;

      set_spm_base(SPM_BASE_MAIN);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);

      // dirty lines flushed once each, and missed on afterwards
      repartition(0, 1, 1'b1);
      for (int s = 0; s < 20; s++) void'(core_store(0, cache_addr(0, 71, s, s % 4), random_narrow() | 16'h0001));
      wait_all();
      repartition(0, 1, 1'b0);
      cfg_read(REG_FLUSH_LINES, flush_before);
      writes_before = l2_aw_count;
      repartition(0, 0, 1'b1);
      wait_all();
      cfg_expect(REG_FLUSH_LINES, flush_before + 20);
      if (l2_aw_count - writes_before != 20)
        fail($sformatf("%0d L2 writes for 20 dirty lines of the repartitioned way", l2_aw_count - writes_before));
      reads_before = l2_ar_count[0];
      for (int s = 0; s < 20; s++) void'(core_load(0, cache_addr(0, 71, s, s % 4)));
      wait_cores();
      if (l2_ar_count[0] - reads_before != 20) fail("a flushed line was still found in the cache");
      repartition(0, 0, 1'b0);

      // narrow store and load back to back, also replayed behind a miss
      line_a = cache_addr(0, 30, 2, 0);
      void'(core_load(0, line_a));
      wait_cores();
      void'(core_store(0, line_a, 16'h0001));
      void'(core_load(0, line_a));
      void'(core_load(0, cache_addr(0, 31, 5, 0)));
      void'(core_store(0, line_a, 16'h0002));
      void'(core_load(0, line_a));
      void'(core_load(0, cache_addr(0, 32, 6, 0)));
      void'(core_store(0, line_a, 16'h0004));
      void'(core_store(0, line_a, 16'h0008));
      void'(core_load(0, line_a));
      wait_cores();

      // three requests across a miss, and nothing more taken before the fill
      line_a = cache_addr(1, 33, 7, 0);
      line_b = cache_addr(1, 0, 40, 0);
      void'(core_load(1, line_b));
      wait_cores();
      l2_read_latency_min = 20;
      l2_read_latency_max = 20;
      first = core_load(1, line_a);
      void'(core_load(1, line_b));
      void'(core_load(1, line_a + 1));
      last = core_load(1, line_b + 1);
      wait_cores();
      l2_read_latency_min = 2;
      l2_read_latency_max = 6;
      if (last.accept_edge <= l2_fill_edge[line_of(line_a)])
        fail("a third request was taken behind a miss before its fill returned");

      // repartition right behind a buffered store to the way, with loads
      // of the line during the walk and with the core idle
      for (int n = 2; n < 4; n++) begin
        repartition(n, 1, 1'b1);
        line_a = cache_addr(n, 34, 9, 0);
        void'(core_load(n, line_a));
        wait_cores();
        repartition(n, 1, 1'b0);
        void'(core_store(n, line_a, 16'h0010));
        if (n == 2) for (int i = 0; i < 40; i++) void'(core_load(n, line_a + i % 4));
        repart_start(n, 0, 1'b1);
        repart_wait(n);
        wait_cores();
        for (int w = 0; w < 4; w++) void'(core_load(n, line_a + w));
        wait_cores();
        repartition(n, 0, 1'b0);
      end

      // repartition under a stream that keeps the store buffer full: A in
      // way 0 and B in way 1 of partition 3
      repartition(3, 1, 1'b1);
      line_a = cache_addr(3, 35, 11, 0);
      line_b = cache_addr(3, 36, 11, 0);
      void'(core_load(3, line_a));
      wait_cores();
      repartition(3, 1, 1'b0);
      void'(core_load(3, line_b));
      wait_cores();
      for (int i = 0; i < 200; i++) void'(core_load(3, ((i % 2) ? line_a : line_b) + (i / 2) % 4));
      for (int i = 0; i < 100; i++) void'(core_store(3, line_a + i % 4));
      for (int i = 0; i < 1500; i++) begin
        case ($urandom_range(3))
          0: void'(core_load(3, (($urandom_range(1)) ? line_a : line_b) + $urandom_range(3)));
          1: void'(core_store(3, line_a + $urandom_range(3)));
          default: void'(core_store(3, line_a + $urandom_range(3), random_narrow()));
        endcase
      end
      cycles(10);
      repart_start(3, 0, 1'b1);
      start = edge_num;
      repart_wait(3, 64 * REPART_SET_EDGES);
      if (core_queue[3].size() == 0) fail("the stream of core 3 ended before the repartition did");
      wait_cores();
      read_back(3);
      repartition(3, 0, 1'b0);

      // repartition of a way that a fill in flight may have chosen
      for (int round = 0; round < 2; round++) begin
        l2_hold_r = 1'b1;
        line_a = cache_addr(1, 40 + round, 20 + round, 0);
        reads_before = l2_ar_count[1];
        op = core_load(1, line_a);
        start = edge_num;
        while (l2_ar_count[1] == reads_before) begin
          if (edge_num - start > 1000) fail("the miss of partition 1 never reached L2");
          @(posedge clk);
        end
        repart_start(1, round, 1'b1);
        cycles(20);
        l2_hold_r = 1'b0;
        repart_wait(1);
        wait_cores();
        for (int r = 0; r < 256; r++) void'(core_store(1, spm_addr(round, r)));
        for (int w = 0; w < 4; w++) void'(core_load(1, line_a + w));
        wait_cores();
        repartition(1, round, 1'b0);
      end

      // victim buffer full of dirty lines from all four partitions
      l2_hold_aw = 1'b1;
      l2_w_budget = 0;
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 24; i++) void'(core_store(n, cache_addr(n, 50 + i, 30, i % 4)));
      start = edge_num;
      data = 32'hffff_ffff;
      while (data != 0) begin
        if (edge_num - start > 10000) fail("VICTIM_FREE never reached 0 with L2 taking no write");
        cfg_read(REG_VICTIM_FREE, data);
      end
      cycles(100);
      l2_hold_aw = 1'b0;
      l2_w_budget = -1;
      wait_all();
      for (int n = 0; n < 4; n++) read_back(n);
      check_settled();

      // rst_n with a fill and a write response held
      for (int i = 0; i < 3; i++) void'(core_store(0, cache_addr(0, 60 + i, 33, 0)));
      l2_hold_b = 1'b1;
      wait_cores();
      l2_hold_r = 1'b1;
      reads_before = l2_ar_count[0];
      void'(core_load(0, cache_addr(0, 63, 34, 0)));
      start = edge_num;
      while (l2_ar_count[0] == reads_before || l2_b_queue.size() == 0) begin
        if (edge_num - start > 1000) fail("no fill and held write response open at one time");
        @(posedge clk);
      end
      rst_n_next = 1'b0;
      cycles(5);
      l2_hold_r = 1'b0;
      l2_hold_b = 1'b0;
      void'(core_load(0, cache_addr(0, 63, 34, 0)));
      for (int i = 0; i < 3; i++) void'(core_store(0, cache_addr(0, 60 + i, 35, 0)));
      rst_n_next = 1'b1;
      wait_all();
      check_settled();
      set_spm_base(SPM_BASE_MAIN);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);

      // fill errors on either beat, then a good refetch
      for (int beat = 0; beat < 2; beat++) begin
        line_a = cache_addr(3, 60 + beat, 12, 0);
        l2_fill_error(line_a, beat, RESP_SLVERR);
        op = core_load(3, line_a);
        wait_cores();
        if (!op.err) fail($sformatf("a fill with an error on beat %0d did not answer rsp_err", beat));
        reads_before = l2_ar_count[3];
        void'(core_load(3, line_a));
        wait_cores();
        if (l2_ar_count[3] != reads_before + 1) fail("the line of a failed fill was left valid");
      end
      cycles(SETTLE_EDGES);
      cfg_expect(REG_FILL_ERR_LOG + 12'hc, line_of(cache_addr(3, 60, 12, 0)));
      cfg_write(REG_IRQ_STATUS, 32'h080);

      // DMA write with late data and a read behind it, beside a miss
      l2_hold_r = 1'b1;
      reads_before = l2_ar_count[1];
      void'(core_load(1, cache_addr(1, 70, 3, 0)));
      while (l2_ar_count[1] == reads_before) @(posedge clk);
      write = dma_make(1'b1, 1, 2, 512, 4, 4);
      write.w_hold = 10;
      write.w_after_aw = 1'b1;
      dma_write_queue.push_back(write);
      read = dma_push(1'b0, 1, 3, 0, 4, 4);
      cycles(30);
      l2_hold_r = 1'b0;
      wait_dma();
      wait_cores();
      dma_rows_check(1, 2, 32, 4);

      // every write answered with an error, more than the victim buffer holds
      l2_write_error_percent = 100;
      for (int i = 0; i < 90; i++) void'(core_store(2, cache_addr(2, 80 + i % 30, 40 + i / 30, 0)));
      wait_all();
      l2_write_error_percent = 0;
      read_back(2);
      check_settled();
    endtask

    // REGISTERS
    task test_registers();
      cfg_op write;
      cfg_op read;
      logic [31:0] data;
      logic [31:0] value;
      logic [11:0] read_only[$] = '{REG_WAY_MODE, REG_REPART_STATUS, REG_PARITY_LOG, REG_PARITY_LOG + 12'hc,
                                    REG_FILL_ERR_LOG, REG_FILL_ERR_LOG + 12'h4, REG_WB_ERR_LOG, REG_FLUSH_LINES,
                                    REG_VICTIM_FREE, REG_MISS_COUNT, REG_MISS_COUNT + 12'h8};
      logic [11:0] unmapped[$] = '{12'h008, 12'h00c, 12'h01c, 12'h028, 12'h02c, 12'h054, 12'h058, 12'h05c,
                                   12'h068, 12'h06c, 12'h080, 12'h084, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};

      // reset values
      check_settled();

      // low address bits are ignored
      cfg_write(REG_SPM_BASE_LO, 32'hffff_ffff);
      cfg_read(12'h001, data);
      cfg_read(12'h002, data);
      cfg_read(12'h003, data);
      cfg_write(12'h007, 32'hffff_ffff);
      cfg_read(12'h006, data);

      // byte strobes
      for (int i = 0; i < 24; i++) begin
        cfg_write($urandom_range(1) ? REG_SPM_BASE_HI : REG_SPM_BASE_LO, $urandom, 4'($urandom));
        cfg_read(REG_SPM_BASE_LO, data);
        cfg_read(REG_SPM_BASE_HI, data);
      end

      // read-only registers ignore writes, write-only ones read 0
      foreach (read_only[i]) begin
        cfg_write(read_only[i], 32'hffff_ffff);
        cfg_read(read_only[i], data);
      end
      cfg_write(REG_IRQ_STATUS, 32'hffff_ffff);
      cfg_read(REG_IRQ_STATUS, data);
      cfg_write(REG_ERR_INJECT, 32'h0);
      cfg_read(REG_ERR_INJECT, data);
      cfg_read(REG_REPART_CMD, data);

      // a command write without strobes writes nothing, so starts nothing
      cfg_write(REG_REPART_CMD, {23'd0, 1'b1, 2'd0, 2'd1, 2'd0, 2'd2}, 4'b0000);
      cycles(20);
      cfg_read(REG_REPART_STATUS, data);
      cfg_read(REG_WAY_MODE, data);

      // offsets that are not listed
      foreach (unmapped[i]) begin
        cfg_read(unmapped[i], data);
        cfg_write(unmapped[i], 32'hffff_ffff);
      end
      cfg_read(REG_SPM_BASE_LO, data);
      cfg_read(REG_SPM_BASE_HI, data);

      // a write and a read that arrive together: the write goes first
      for (int i = 0; i < 4; i++) begin
        value = $urandom;
        write = cfg_new(1'b1, REG_SPM_BASE_LO, value);
        write.with_next = 1'b1;
        read = cfg_new(1'b0, REG_SPM_BASE_LO);
        read.record = 1'b1;
        read.ready_delay = i;
        cfg_queue.push_back(write);
        cfg_run(read);
        while (!write.done) @(posedge clk);
        if (read.rdata != {value[31:14], 14'd0})
          fail($sformatf("a read that arrived with a write reads 0x%08h, not the written 0x%08h", read.rdata, {value[31:14], 14'd0}));
      end

      // address and data in either order, responses held
      for (int i = 0; i < 6; i++) begin
        write = cfg_new(1'b1, REG_SPM_BASE_HI, $urandom);
        write.aw_delay = (i % 3 == 1) ? 3 : 0;
        write.w_delay = (i % 3 == 2) ? 3 : 0;
        write.ready_delay = i;
        cfg_run(write);
        read = cfg_new(1'b0, REG_SPM_BASE_HI);
        read.ready_delay = 5 - i;
        cfg_run(read);
      end

      // accesses issued before the earlier ones are answered
      for (int i = 0; i < 8; i++) begin
        write = cfg_new(1'b1, (i % 2) ? REG_SPM_BASE_HI : REG_SPM_BASE_LO, $urandom, 4'($urandom));
        write.pipelined = 1'b1;
        write.ready_delay = $urandom_range(3);
        write.w_delay = $urandom_range(2);
        cfg_queue.push_back(write);
      end
      cfg_wait_idle();

      // the next write's data offered at once, ahead of its address, while
      // the first write is still open
      for (int i = 0; i < 4; i++) begin
        value = $urandom;
        write = cfg_new(1'b1, REG_SPM_BASE_LO, value);
        cfg_queue.push_back(write);
        write = cfg_new(1'b1, REG_SPM_BASE_HI, ~value);
        write.pipelined = 1'b1;
        write.aw_delay = 2 * i;
        cfg_queue.push_back(write);
        cfg_wait_idle();
        cfg_read(REG_SPM_BASE_LO, data);
        cfg_read(REG_SPM_BASE_HI, data);
      end

      for (int i = 0; i < 8; i++) begin
        read = cfg_new(1'b0, (i % 3 == 0) ? 12'h00c : ((i % 2) ? REG_SPM_BASE_HI : REG_SPM_BASE_LO));
        read.pipelined = 1'b1;
        read.ready_delay = $urandom_range(3);
        cfg_queue.push_back(read);
      end
      cfg_wait_idle();

      // SPM_BASE decodes the scratchpad window
      set_spm_base(SPM_BASE_MAIN);
      repartition(0, 1, 1'b1);
      for (int r = 0; r < 4; r++) void'(core_store(0, spm_addr(1, r)));
      for (int r = 0; r < 4; r++) void'(core_load(0, spm_addr(1, r)));
      void'(core_load(0, spm_addr(0, 0)));
      void'(core_load(0, {SPM_BASE_MAIN + 24'd1, 10'd0}));
      void'(core_load(0, {SPM_BASE_MAIN - 24'd1, 10'h3ff}));
      wait_cores();
      set_spm_base(SPM_BASE_MAIN + 24'h10);
      void'(core_load(0, {SPM_BASE_MAIN, 2'd1, 8'd0}));
      for (int r = 0; r < 4; r++) void'(core_load(0, spm_addr(1, r)));
      wait_cores();

      // miss counters
      for (int s = 0; s < 5; s++) void'(core_load(1, cache_addr(1, 4, s, 0)));
      for (int s = 0; s < 3; s++) void'(core_load(3, cache_addr(3, 4, s, 0)));
      wait_cores();
      check_settled();
      cfg_expect(REG_MISS_COUNT + 12'h4, 5);

      // rst_cfg_n keeps the registers, rst_n resets them
      repartition(3, 2, 1'b1);
      apply_rst_cfg_n(4);
      check_settled();
      apply_rst_n(8);
      check_settled();
    endtask

    // CORE STORE AND DMA ON ONE SCRATCHPAD ROW
    // The core's narrow store to byte 0 is followed by loads of way 2, so
    // that the DMA can take way 3 in any cycle around the store. offset is
    // the DMA's start in cycles after the store's, negative for before.
    task store_dma_write(int part, int row, int offset, bit data_late);
      core_op store;
      core_op load;
      dma_burst write;
      dma_burst read;
      word_t old_word;
      word_t store_first;
      word_t dma_first;
      strb_t mask;
      void'(core_store(part, spm_addr(3, row)));
      wait_cores();
      void'(model.spm.agrees(part, 3, row, '0, old_word, mask));
      store = core_new(1'b1, spm_addr(3, row), 16'h0001, random_word());
      store.record = 1'b1;
      write = dma_make(1'b1, part, 3, row * 16, 4, 1);
      write.record = 1'b1;
      write.strb[0] = 16'hffff;
      write.w_after_aw = data_late;
      if (offset >= 0) begin
        core_queue[part].push_back(store);
        for (int i = 0; i < 6; i++) void'(core_load(part, spm_addr(2, i)));
      end
      else dma_write_queue.push_back(write);
      cycles(offset < 0 ? -offset : offset);
      if (offset < 0) begin
        core_queue[part].push_back(store);
        for (int i = 0; i < 6; i++) void'(core_load(part, spm_addr(2, i)));
      end
      else dma_write_queue.push_back(write);
      wait_core_op(store);
      wait_burst(write);
      if (store.err || write.bresp != RESP_OKAY) fail("a scratchpad store or DMA write on one row was refused");

      load = core_load(part, spm_addr(3, row));
      load.record = 1'b1;
      read = dma_push(1'b0, part, 3, row * 16, 4, 1);
      read.record = 1'b1;
      wait_core_op(load);
      wait_burst(read);
      store_first = write.data[0];
      dma_first = merge_bytes(write.data[0], store.data, 16'h0001);
      if (load.rdata != store_first && load.rdata != dma_first)
        fail($sformatf("core store to byte 0 and full DMA write (%0d cycles apart) on row %0d of way 3 leave 0x%032h, which neither order gives (old 0x%032h, DMA 0x%032h, store byte 0x%02h)",
                       offset, row, load.rdata, old_word, write.data[0], store.data[7:0]));
      if (read.rdata[0] != load.rdata)
        fail($sformatf("DMA read 0x%032h and core load 0x%032h of one scratchpad word disagree", read.rdata[0], load.rdata));
      model.spm.write(part, 3, row, load.rdata, 16'hffff);
    endtask

    task store_dma_read(int part, int row, int offset);
      core_op store;
      dma_burst read;
      word_t old_word;
      word_t new_word;
      strb_t mask;
      void'(core_store(part, spm_addr(3, row)));
      wait_cores();
      void'(model.spm.agrees(part, 3, row, '0, old_word, mask));
      store = core_new(1'b1, spm_addr(3, row), 16'h0001, random_word());
      read = dma_make(1'b0, part, 3, row * 16, 4, 1);
      read.record = 1'b1;
      if (offset >= 0) begin
        core_queue[part].push_back(store);
        for (int i = 0; i < 6; i++) void'(core_load(part, spm_addr(2, i)));
      end
      else dma_read_queue.push_back(read);
      cycles(offset < 0 ? -offset : offset);
      if (offset < 0) begin
        core_queue[part].push_back(store);
        for (int i = 0; i < 6; i++) void'(core_load(part, spm_addr(2, i)));
      end
      else dma_read_queue.push_back(read);
      wait_core_op(store);
      wait_burst(read);
      new_word = merge_bytes(old_word, store.data, 16'h0001);
      if (read.rresp[0] != RESP_OKAY) fail("a DMA read beside a core store was refused");
      if (read.rdata[0] != old_word && read.rdata[0] != new_word)
        fail($sformatf("DMA read %0d cycles after a core store to byte 0 of row %0d returns 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                       offset, row, read.rdata[0], old_word, new_word));
    endtask

    // The store is answered while it still waits in the store buffer behind
    // a load stream to its way, and a DMA access that starts after that
    // answer must come after the store.
    task store_then_dma(int part, int row, bit write_it);
      core_op store;
      core_op load;
      dma_burst burst;
      word_t old_word;
      word_t expect_word;
      strb_t mask;
      void'(core_store(part, spm_addr(3, row)));
      wait_cores();
      void'(model.spm.agrees(part, 3, row, '0, old_word, mask));
      store = core_store(part, spm_addr(3, row), 16'h0001);
      for (int i = 0; i < 40; i++) void'(core_load(part, spm_addr(3, 200 + i % 40)));
      wait_core_op(store);
      burst = dma_make(write_it, part, 3, row * 16, 4, 1);
      burst.record = 1'b1;
      if (write_it) begin
        burst.strb[0] = 16'hfffe;
        dma_write_queue.push_back(burst);
      end
      else dma_read_queue.push_back(burst);
      wait_burst(burst);
      wait_cores();
      if (!write_it) begin
        expect_word = merge_bytes(old_word, store.data, 16'h0001);
        if (burst.rdata[0] != expect_word)
          fail($sformatf("DMA read started after a core store to byte 0 of row %0d was answered returns 0x%032h, expected 0x%032h",
                         row, burst.rdata[0], expect_word));
        return;
      end
      if (burst.bresp != RESP_OKAY) fail("a DMA write after a core store was refused");
      expect_word = merge_bytes(merge_bytes(old_word, store.data, 16'h0001), burst.data[0], 16'hfffe);
      load = core_load(part, spm_addr(3, row));
      load.record = 1'b1;
      wait_core_op(load);
      if (load.rdata != expect_word)
        fail($sformatf("DMA write started after a core store to byte 0 of row %0d was answered leaves 0x%032h, expected 0x%032h",
                       row, load.rdata, expect_word));
      model.spm.write(part, 3, row, load.rdata, 16'hffff);
    endtask

    // STORE BUFFER FULL BEHIND A DMA ENTRY
    // A DMA write to way 3 waits behind a load stream and takes the way in
    // the one cycle that a load of way 2 leaves free, while a full store to
    // way 2 still holds the lowest entry. Loads keep the DMA entry from
    // draining, so the fourth of four narrow stores to way 3 finds the
    // buffer full and must wait. Every word is read back afterwards.
    task store_buffer_full(int part, int lead);
      dma_burst write;
      for (int r = 0; r < 4; r++) void'(core_store(part, spm_addr(3, 220 + r)));
      void'(core_store(part, spm_addr(2, 40)));
      wait_cores();

      write = dma_push(1'b1, part, 3, 16 * 250, 4, 1);
      for (int i = 0; i < lead; i++) void'(core_load(part, spm_addr(3, 200 + i % 16)));
      void'(core_store(part, spm_addr(2, 40)));
      void'(core_load(part, spm_addr(2, 41)));
      for (int i = 0; i < 3; i++) void'(core_load(part, spm_addr(3, 216 + i)));
      for (int r = 0; r < 4; r++) void'(core_store(part, spm_addr(3, 220 + r), 16'h00ff << (2 * r)));
      for (int i = 0; i < 8; i++) void'(core_load(part, spm_addr(3, 200 + i)));
      wait_cores();
      wait_burst(write);

      void'(core_load(part, spm_addr(2, 40)));
      for (int r = 0; r < 4; r++) void'(core_load(part, spm_addr(3, 220 + r)));
      wait_cores();
      dma_rows_check(part, 3, 250, 1);
    endtask

    task test_store_dma();
      int row;
      set_spm_base(SPM_BASE_MAIN);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < 8; r++) void'(core_store(n, spm_addr(2, r)));
      wait_cores();

      // sweeps wide enough that the DMA reaches S1 in each cycle around the store
      row = 0;
      for (int late = 0; late < 2; late++) begin
        for (int k = -14; k <= 8; k++) begin
          store_dma_write(1, 16 + row, k, late);
          row++;
        end
      end
      for (int k = -14; k <= 8; k++) store_dma_read(2, 100 + k + 14, k);
      for (int i = 0; i < 4; i++) begin
        store_then_dma(3, 140 + i, 1'b0);
        store_then_dma(3, 150 + i, 1'b1);
      end
      for (int p = 0; p < 4; p++) store_buffer_full(p, 32);
      wait_all();
      for (int p = 1; p < 4; p++) dma_rows_check(p, 3, 0, 160);
      check_settled();
    endtask

    // CORE STREAM BESIDE A WAITING DMA ACCESS
    // The core streams to scratchpad way 2 of partition 1 and a single-beat
    // DMA read of that way waits behind it. In the respin the DMA wins one
    // cycle after three losses and the core stalls for it, so each DMA beat
    // answered during the stream allows one stalled cycle.
    localparam int STREAM_OPS = 400;

    task stream_beside_dma_read(bit with_loads);
      core_op ops[$];
      dma_burst read;
      string kind;
      int stalls;
      int allowed;
      for (int i = 0; i < STREAM_OPS; i++)
        ops.push_back(core_push(1, with_loads ? 1'($urandom_range(1)) : 1'b1, spm_addr(2, $urandom_range(127))));
      cycles(10);
      read = dma_push(1'b0, 1, 2, (200 + with_loads) * 16, 4, 1);
      wait_core(1);
      wait_burst(read);
      stalls = 0;
      foreach (ops[i]) stalls += ops[i].accept_edge - ops[i].first_edge;
      allowed = read.end_edge < ops[STREAM_OPS - 1].accept_edge ? 1 : 0;
      if (with_loads) kind = "loads and full stores";
      else kind = "full stores";
      $display("core 1: %0d stalled cycles in %0d %s beside a waiting DMA read", stalls, STREAM_OPS, kind);
      if (stalls > allowed)
        fail($sformatf("core 1 req_ready low in %0d cycles of %0d %s at one per cycle to scratchpad way 2 beside a waiting DMA read of that way, expected %0d",
                       stalls, STREAM_OPS, kind, allowed));
    endtask

    // DMA write bursts with every strobe set, one after another, to rows 128 to 239 of the way
    // while the core keeps a request for rows 0 to 127 of it in every cycle, in the pattern load,
    // load, full store. The core wins its way, so it never stalls; each beat answered while the
    // stream runs is one use of the way by the DMA.
    localparam int BURST_STREAM_OPS = 1500;

    function automatic int burst_stream_allowed(int beats);
      return 0;
    endfunction

    task stream_beside_dma_bursts();
      core_op ops[$];
      dma_burst write;
      dma_burst writes[$];
      int stalls;
      int beats;
      int k;
      for (int i = 0; i < BURST_STREAM_OPS; i++)
        ops.push_back(core_push(1, i % 3 == 2, spm_addr(2, $urandom_range(127))));
      cycles(20);
      k = 0;
      while (!core_idle(1)) begin
        write = dma_make(1'b1, 1, 2, (128 + 16 * (k % 7)) * 16, 4, 16);
        foreach (write.strb[i]) write.strb[i] = 16'hffff;
        dma_write_queue.push_back(write);
        writes.push_back(write);
        wait_burst(write);
        k++;
      end
      wait_core(1);
      beats = 0;
      foreach (writes[i]) if (writes[i].end_edge < ops[BURST_STREAM_OPS - 1].accept_edge) beats += 16;
      stalls = 0;
      foreach (ops[i]) stalls += ops[i].accept_edge - ops[i].first_edge;
      $display("core 1: %0d stalled cycles in %0d of load, load, full store beside DMA write bursts with every strobe set (%0d beats in %0d bursts)",
               stalls, BURST_STREAM_OPS, beats, k);
      if (stalls > burst_stream_allowed(beats))
        fail($sformatf("core 1 req_ready low in %0d cycles of %0d requests (load, load, full store) at one per cycle to rows 0 to 127 of scratchpad way 2, beside DMA write bursts with every strobe set to rows 128 to 239 of the way, expected at most %0d",
                       stalls, BURST_STREAM_OPS, burst_stream_allowed(beats)));
    endtask

    task test_stream_dma_read();
      set_spm_base(SPM_BASE_MAIN);
      repartition(1, 2, 1'b1);
      for (int r = 0; r < 256; r++) void'(core_store(1, spm_addr(2, r)));
      wait_all();
      stream_beside_dma_read(1'b0);
      stream_beside_dma_read(1'b1);
      stream_beside_dma_bursts();
      wait_all();
      dma_rows_check(1, 2, 0, 256);
      check_settled();
    endtask

    // DMA WRITE BESIDE A CORE STORE STREAM
    // A single-beat DMA write to scratchpad way 3 of partition 0 is timed
    // alone and then beside full stores in every cycle to another way.
    localparam int DMA_WRITE_SLACK = 8;

    task dma_write_beside_stores(bit to_spm);
      dma_burst write;
      int alone;
      int beside;
      string target;
      write = dma_make(1'b1, 0, 3, (16 + to_spm) * 16, 4, 1);
      write.w_after_aw = 1'b0;
      dma_write_queue.push_back(write);
      wait_burst(write);
      alone = write.end_edge - write.addr_edge;

      for (int i = 0; i < STREAM_OPS; i++) begin
        if (to_spm) void'(core_store(0, spm_addr(2, $urandom_range(63))));
        else void'(core_store(0, cache_addr(0, 0, $urandom_range(31), $urandom_range(3))));
      end
      cycles(50);
      write = dma_make(1'b1, 0, 3, (32 + to_spm) * 16, 4, 1);
      write.w_after_aw = 1'b0;
      dma_write_queue.push_back(write);
      wait_burst(write);
      beside = write.end_edge - write.addr_edge;
      if (to_spm) target = "scratchpad way 2";
      else target = "cache hits";
      $display("DMA write to way 3: %0d cycles alone, %0d beside core stores to %s", alone, beside, target);
      if (beside > alone + DMA_WRITE_SLACK)
        fail($sformatf("DMA write to scratchpad way 3 of partition 0 answered %0d cycles after its address beside full core stores to %s in every cycle, expected at most %0d (%0d alone)",
                       beside, target, alone + DMA_WRITE_SLACK, alone));
      if (core_idle(0)) fail($sformatf("the core store stream to %s ended before the DMA write was answered", target));
      wait_core(0);
    endtask

    // A narrow store to one cached line and then full stores to it in every cycle keep two entries
    // and a store in S2 in the buffer, one leaving and one entering in each cycle.
    task dma_write_beside_line();
      dma_burst write;
      waddr_t line;
      int alone;
      int beside;
      write = dma_make(1'b1, 0, 3, 48 * 16, 4, 1);
      write.w_after_aw = 1'b0;
      dma_write_queue.push_back(write);
      wait_burst(write);
      alone = write.end_edge - write.addr_edge;

      line = cache_addr(0, 0, 5, 1);
      void'(core_store(0, line, random_narrow()));
      for (int i = 0; i < STREAM_OPS; i++) void'(core_store(0, line, 16'hffff));
      cycles(50);
      write = dma_make(1'b1, 0, 3, 49 * 16, 4, 1);
      write.w_after_aw = 1'b0;
      dma_write_queue.push_back(write);
      wait_burst(write);
      beside = write.end_edge - write.addr_edge;
      $display("DMA write to way 3: %0d cycles alone, %0d beside full core stores to one cached line", alone, beside);
      if (beside > alone + DMA_WRITE_SLACK)
        fail($sformatf("DMA write to scratchpad way 3 of partition 0 answered %0d cycles after its address beside a narrow store and then full stores in every cycle to one cached line, expected at most %0d (%0d alone)",
                       beside, alone + DMA_WRITE_SLACK, alone));
      if (core_idle(0)) fail("the core store stream to one cached line ended before the DMA write was answered");
      wait_core(0);

      // loads, full stores and narrow stores of the line in random order, with DMA writes one after another
      for (int i = 0; i < STREAM_OPS; i++) begin
        case ($urandom_range(2))
          0: void'(core_load(0, line));
          1: void'(core_store(0, line, 16'hffff));
          default: void'(core_store(0, line, random_narrow()));
        endcase
      end
      cycles(20);
      for (int k = 0; k < 16; k++) begin
        write = dma_make(1'b1, 0, 3, (64 + k) * 16, 4, 1);
        write.w_after_aw = 1'b0;
        dma_write_queue.push_back(write);
        wait_burst(write);
        beside = write.end_edge - write.addr_edge;
        if (beside > alone + DMA_WRITE_SLACK)
          fail($sformatf("DMA write to scratchpad way 3 of partition 0 answered %0d cycles after its address beside loads, full and narrow stores of one cached line, expected at most %0d (%0d alone)",
                         beside, alone + DMA_WRITE_SLACK, alone));
      end
      if (core_idle(0)) fail("the mixed core stream to one cached line ended before the DMA writes were answered");
      wait_core(0);
    endtask

    task test_dma_write_stream();
      set_spm_base(SPM_BASE_MAIN);
      repart_start(0, 2, 1'b1);
      repart_wait(0);
      repart_start(0, 3, 1'b1);
      repart_wait(0);
      for (int r = 0; r < 64; r++) void'(core_store(0, spm_addr(2, r)));
      warm_lines(0, 0, 0, 32);
      wait_all();
      dma_write_beside_stores(1'b0);
      dma_write_beside_stores(1'b1);
      dma_write_beside_line();
      wait_all();
      dma_rows_check(0, 3, 0, 64);
      read_back(0);
      check_settled();
    endtask

    // DMA READ HELD BY RREADY
    // Partition 0 keeps way 3 as scratchpad and ways 0 to 2 hold a dirty line
    // in every set. A 64-beat DMA read of way 3 is then held with dma_rready
    // low, which must not stop the partition's dirty evictions or a walk.
    localparam int HELD_READ_EDGES = 2000;

    task test_dma_rready_low();
      core_op misses[$];
      dma_burst read;
      logic [31:0] data;
      int start;
      int answered;

      set_spm_base(SPM_BASE_MAIN);
      repartition(0, 3, 1'b1);
      void'(dma_push(1'b1, 0, 3, 0, 4, 64));
      for (int tag = 0; tag < 3; tag++)
        for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, tag, s, s % 4)));
      wait_all();

      dma_rready_percent = 0;
      read = dma_push(1'b0, 0, 3, 0, 4, 64);
      while (!read.addr_done) @(posedge clk);
      cycles(50);

      // store misses with dirty victims
      for (int s = 0; s < 40; s++) misses.push_back(core_store(0, cache_addr(0, 3, s, 1)));
      start = edge_num;
      answered = 0;
      while (edge_num - start < HELD_READ_EDGES && answered < 40) begin
        @(posedge clk);
        answered = 0;
        foreach (misses[i]) if (misses[i].done) answered++;
      end
      if (answered < 40)
        fail($sformatf("%0d of 40 store misses of core 0 with dirty victims answered in %0d cycles while a 64-beat DMA read of way 3 waited with dma_rready low, expected all",
                       answered, HELD_READ_EDGES));

      // a walk of a way whose 64 lines are dirty
      repart_start(0, 2, 1'b1);
      start = edge_num;
      while (model.regs.repart_busy[0]) begin
        if (edge_num - start > HELD_READ_EDGES)
          fail($sformatf("repartition of way 2 of partition 0 (64 dirty lines) still running %0d cycles after its command while a 64-beat DMA read of way 3 waited with dma_rready low, expected it done",
                         edge_num - start));
        cfg_read(REG_REPART_STATUS, data);
      end
      if (read.beats_done != 0) fail("DMA read data taken while dma_rready was held low");

      dma_rready_percent = 100;
      wait_burst(read);
      wait_all();
      read_back(0);
      check_settled();
    endtask

    // STORE DRAIN
    task test_drain();
      core_op loads[$];
      int stalls[3];
      int row;
      waddr_t addr;

      set_spm_base(SPM_BASE_MAIN);
      set_way_all(2, 1'b1);
      set_way_all(3, 1'b1);
      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 160; r++) void'(core_store(n, spm_addr(2, r)));
        warm_lines(n, 0, 0, 32);
      end
      wait_all();

      // store, store, load, load and load, load, full store at one request
      // per cycle, all on one way, with DMA streaming into way 3
      dma_profile = 1;
      dma_random_percent = 50;
      dma_random_on = 1'b1;
      core_exact_defer = 1'b1;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 64; i++) begin
          row = 4 * (i % 16);
          workload_op(n, 1'b1, spm_addr(2, row));
          workload_op(n, 1'b1, spm_addr(2, row + 1));
          workload_op(n, 1'b0, spm_addr(2, row));
          workload_op(n, 1'b0, spm_addr(2, row + 1));
        end
        for (int i = 0; i < 64; i++) begin
          workload_op(n, 1'b0, spm_addr(2, i));
          workload_op(n, 1'b0, spm_addr(2, i + 1));
          workload_op(n, 1'b1, spm_addr(2, i + 2));
        end
        for (int i = 0; i < 64; i++) begin
          addr = cache_addr(n, 0, i % 32, 0);
          workload_op(n, 1'b1, addr);
          workload_op(n, 1'b1, addr + 1);
          workload_op(n, 1'b0, addr);
          workload_op(n, 1'b0, addr + 1);
        end
        for (int i = 0; i < 64; i++) begin
          workload_op(n, 1'b0, cache_addr(n, 0, i % 32, 2));
          workload_op(n, 1'b0, cache_addr(n, 0, (i + 7) % 32, 3));
          workload_op(n, 1'b1, cache_addr(n, 0, (i + 13) % 32, 1));
        end
      end
      wait_cores();
      dma_random_on = 1'b0;
      wait_dma();
      if (core_exact_misses > 0)
        fail($sformatf("%0d accesses of the store, store, load, load and load, load, full store patterns were stalled or late, first: %s",
                       core_exact_misses, core_exact_first));

      // Each narrow store to way 2 adds an entry that the loads to way 2
      // behind it keep from draining. The third leaves three entries, and a
      // drain must then take the way from the core, which the loads behind
      // the second store must not see.
      core_exact_defer = 1'b0;
      for (int n = 0; n < 4; n++) begin
        loads = {};
        for (int g = 0; g < 3; g++) begin
          void'(core_store(n, spm_addr(2, 100 + g), 16'h00f0 << g));
          for (int i = 0; i < 12; i++) loads.push_back(core_load(n, spm_addr(2, 110 + 12 * g + i)));
        end
        wait_cores();
        for (int g = 0; g < 3; g++) stalls[g] = 0;
        foreach (loads[i])
          if (loads[i].first_edge != loads[i].accept_edge || loads[i].rsp_edge != loads[i].accept_edge + HIT_LATENCY - 1)
            stalls[i / 12]++;
        $display("core %0d: loads delayed behind one, two and three buffered stores to their way: %0d, %0d, %0d",
                 n, stalls[0], stalls[1], stalls[2]);
        if (stalls[2] <= stalls[1])
          fail($sformatf("core %0d: three buffered stores to way 2 did not drain ahead of a load stream to that way", n));
      end
      core_exact_defer = 1'b0;
      core_exact_misses = 0;

      // a store buffer near full of core and DMA stores, none lost
      dma_profile = 0;
      random_knobs();
      random_spm_percent = 0;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 500; i++) begin
          row = $urandom_range(15);
          case ($urandom_range(9))
            0, 1, 2, 3: void'(core_store(n, spm_addr(2, row), random_narrow()));
            4: void'(core_store(n, spm_addr(2, row)));
            5, 6: void'(core_load(n, spm_addr(2, 16 + $urandom_range(15))));
            7: void'(core_load(n, spm_addr(2, row)));
            default: void'(core_store(n, cache_addr(n, 0, $urandom_range(31), $urandom_range(3)), random_narrow()));
          endcase
        end
        for (int i = 0; i < 12; i++) begin
          void'(dma_push(1'b1, n, 2, 512 + 64 * i, 4, 4));
          void'(dma_push(1'b1, n, 3, 256 * (i % 8), 4, 16));
          void'(dma_push(1'b0, n, 2, 1280 + 64 * i, 4, 4));
        end
      end
      wait_all();
      for (int n = 0; n < 4; n++) begin
        read_back(n);
        for (int r = 0; r < 16; r++) void'(core_load(n, spm_addr(2, r)));
        dma_rows_check(n, 2, 0, 80);
        dma_rows_check(n, 3, 0, 128);
      end
      wait_all();
      check_settled();
    endtask

    // STORE WITH NO STROBE ON A CLEAN LINE
    // Every partition keeps only way 0 as cache. Each partition in turn is the
    // reader: it holds clean copies of eight lines that the writer, partition
    // reader + 2 modulo 4, then writes and flushes to L2. A store with no
    // strobe set from the reader must leave its copies clean, so the reader's
    // flush writes none of them back and L2 keeps the writer's data. The lines
    // lie in region 8 of addr[37:32], which no core owns, so the writeback
    // check against each core's own stores leaves them alone. Each reader has
    // its own tag, so no line carries over from the reader before.
    function automatic waddr_t shared_addr(int reader, int set, int word);
      return {6'd8, 20'(5 + reader), 6'(set), 2'(word)};
    endfunction

    task flush_way0(int part);
      repartition(part, 0, 1'b1);
      repartition(part, 0, 1'b0);
    endtask

    task test_empty_store();
      line_t written[8];
      core_op op;
      int writer;
      int writes_before;
      int lines_written;
      int lines_lost;

      set_spm_base(SPM_BASE_MAIN);
      for (int w = 1; w < 4; w++) begin
        for (int p = 0; p < 4; p++) repart_start(p, w, 1'b1);
        for (int p = 0; p < 4; p++) repart_wait(p);
      end

      for (int reader = 0; reader < 4; reader++) begin
        writer = (reader + 2) % 4;

        // clean copies in the reader
        for (int s = 0; s < 8; s++) begin
          op = core_load(reader, shared_addr(reader, s, 0));
          op.record = 1'b1;
        end
        wait_all();

        // the writer's data in L2
        for (int s = 0; s < 8; s++) begin
          for (int w = 0; w < 4; w++) begin
            op = core_store(writer, shared_addr(reader, s, w));
            op.record = 1'b1;
            written[s][128*w +: 128] = op.data;
          end
        end
        wait_all();
        flush_way0(writer);
        for (int s = 0; s < 8; s++)
          if (model.l2.read_line(line_of(shared_addr(reader, s, 0))) != written[s])
            fail($sformatf("L2 does not hold core %0d's stores to line 0x%010h after partition %0d was flushed",
                           writer, {line_of(shared_addr(reader, s, 0)), 6'h0}, writer));

        // no strobe from the reader, then its flush
        writes_before = l2_written_lines.size();
        for (int s = 0; s < 8; s++) begin
          op = core_store(reader, shared_addr(reader, s, 0), 16'h0);
          op.record = 1'b1;
        end
        wait_all();
        flush_way0(reader);
        wait_all();
        lines_written = 0;
        for (int i = writes_before; i < l2_written_lines.size(); i++)
          for (int s = 0; s < 8; s++) if (l2_written_lines[i] == line_of(shared_addr(reader, s, 0))) lines_written++;
        lines_lost = 0;
        for (int s = 0; s < 8; s++)
          if (model.l2.read_line(line_of(shared_addr(reader, s, 0))) != written[s]) lines_lost++;
        if (lines_written > 0 || lines_lost > 0)
          fail($sformatf("partition %0d wrote back %0d of 8 clean lines after a store with no strobe set to each, and L2 lost core %0d's data in %0d, expected no writeback and core %0d's data kept",
                         reader, lines_written, writer, lines_lost, writer));
      end
      check_settled();
    endtask

    // MISS WITH NO CACHE WAY
    task test_no_cache();
      core_op op[$];
      core_op load;
      logic [31:0] data;
      int reads_before;
      int misses_before;
      bit busy;
      waddr_t addr;

      set_spm_base(SPM_BASE_MAIN);
      for (int w = 0; w < 4; w++) repartition(2, w, 1'b1);
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 8; r++) void'(core_store(2, spm_addr(w, r)));
      wait_all();
      cycles(SETTLE_EDGES);

      // every way scratchpad: cacheable accesses fail at once, the ones
      // behind them are served
      reads_before = l2_ar_count[2];
      op.delete();
      for (int i = 0; i < 4; i++) begin
        op.push_back(core_load(2, cache_addr(2, 3, 10 + i, 0)));
        op.push_back(core_load(2, spm_addr(i, 1)));
        op.push_back(core_store(2, cache_addr(2, 3, 20 + i, 1), i % 2 ? 16'hffff : 16'h0f00));
        op.push_back(core_store(2, spm_addr(i, 2), 16'h00ff));
        op.push_back(core_load(2, spm_addr(i, 2)));
      end
      wait_core(2, 400);
      foreach (op[i]) begin
        if (!model.regs.is_spm(op[i].addr) && !op[i].err)
          fail($sformatf("%s with every way of partition 2 in scratchpad mode was answered without rsp_err", core_op_text(op[i])));
        if (model.regs.is_spm(op[i].addr) && op[i].err)
          fail($sformatf("%s behind a cacheable access with no cache way was answered with rsp_err", core_op_text(op[i])));
      end
      if (l2_ar_count[2] != reads_before) fail("a cacheable access with no cache way read L2");
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);
      cfg_expect(REG_MISS_COUNT + 12'h8, 0);

      // the last cache way is repartitioned while misses wait: way 3 holds
      // dirty lines and L2 takes writes slowly, so the walk is long
      repartition(2, 3, 1'b0);
      for (int s = 0; s < 64; s++) void'(core_store(2, cache_addr(2, 4, s, s % 4)));
      wait_all();
      l2_awready_percent = 10;
      l2_wready_percent = 20;
      reads_before = l2_ar_count[2];
      repart_start(2, 3, 1'b1);
      cycles(20);
      op.delete();
      for (int i = 0; i < 4; i++) begin
        op.push_back(core_load(2, cache_addr(2, 5, 40 + i, 0)));
        op.push_back(core_load(2, spm_addr(i % 3, 1)));
        op.push_back(core_store(2, cache_addr(2, 5, 50 + i, 2), 16'h0ff0));
        op.push_back(core_load(2, spm_addr(i % 3, 2)));
      end
      foreach (op[i]) op[i].record = 1'b1;
      cfg_read(REG_REPART_STATUS, data);
      busy = data[2];
      wait_core(2, 20000);
      l2_awready_percent = 100;
      l2_wready_percent = 100;
      repart_wait(2);
      if (!busy) $display("note: the walk of way 3 ended before the misses were sent");
      foreach (op[i]) begin
        if (!model.regs.is_spm(op[i].addr) && !op[i].err)
          fail($sformatf("%s, which missed while the last cache way was repartitioned, was answered without rsp_err",
                         core_op_text(op[i])));
        if (model.regs.is_spm(op[i].addr) && op[i].err)
          fail($sformatf("%s behind a miss that found no cache way was answered with rsp_err", core_op_text(op[i])));
        if (model.regs.is_spm(op[i].addr) && !op[i].we) begin
          word_t expect_word;
          strb_t mask;
          if (!model.spm.agrees(2, model.regs.spm_way(op[i].addr), model.regs.spm_row(op[i].addr), op[i].rdata, expect_word, mask))
            fail($sformatf("%s behind a miss with no cache way: data 0x%032h, expected 0x%032h", core_op_text(op[i]),
                           op[i].rdata, expect_word));
        end
      end
      for (int i = 0; i < 4; i++) begin
        addr = cache_addr(2, 5, 40 + i, 0);
        if (l2_line_reads.exists(line_of(addr))) fail("a miss answered with rsp_err for want of a cache way read L2");
      end
      wait_all();
      cycles(SETTLE_EDGES);
      cfg_expect(REG_IRQ_STATUS, 32'h0);

      // a failed store wrote nothing
      repartition(2, 0, 1'b0);
      for (int i = 0; i < 4; i++) begin
        load = core_load(2, cache_addr(2, 5, 50 + i, 2));
        void'(core_load(2, cache_addr(2, 3, 20 + i, 1)));
      end
      wait_all();
      check_settled();
    endtask

    // FILL IN FLIGHT INTO A WAY THAT BECOMES SCRATCHPAD
    // Way 2 holds a line of set 5 and way 3 is invalid there, so the miss
    // must choose way 3. Its fill is held while the way is repartitioned.
    task walk_fill_round(int round, bit store_it, bit fill_error);
      core_op op;
      logic [31:0] data;
      int reads_before;
      int writes_before;
      int start;
      waddr_t line_a;
      waddr_t line_b;
      bit written;

      line_a = cache_addr(1, 100 + round, 5, 0);
      line_b = cache_addr(1, 110 + round, 5, 0);
      repartition(1, 3, 1'b1);
      void'(core_load(1, line_a));
      wait_cores();
      repartition(1, 3, 1'b0);

      l2_hold_r = 1'b1;
      if (fill_error) l2_fill_error(line_b, 1, RESP_SLVERR);
      reads_before = l2_ar_count[1];
      writes_before = l2_written_lines.size();
      if (store_it) op = core_store(1, line_b + round % 4, 16'h0180);
      else op = core_load(1, line_b + round % 4);
      start = edge_num;
      while (l2_ar_count[1] == reads_before) begin
        if (edge_num - start > 1000) fail("the miss of partition 1 never reached L2");
        @(posedge clk);
      end
      repart_start(1, 3, 1'b1);
      start = edge_num;
      while (edge_num - start < 400) begin
        cfg_read(REG_REPART_STATUS, data);
        if (!data[1]) fail("way 3 became scratchpad while a fill allocated to it was still outstanding");
      end
      l2_hold_r = 1'b0;
      repart_wait(1);
      wait_all();
      if (fill_error && !op.err) fail("a miss whose held fill failed was answered without rsp_err");
      if (!fill_error && op.err) fail("a miss whose fill was held across a repartition was answered with rsp_err");

      // the stored line was filled into way 3 and must leave with the walk
      if (store_it && !fill_error) begin
        written = 1'b0;
        for (int i = writes_before; i < l2_written_lines.size(); i++)
          if (l2_written_lines[i] == line_of(line_b)) written = 1'b1;
        if (!written) fail("a store that missed into way 3 before its repartition was not written back by the walk");
      end

      // the rows of set 5 in the new scratchpad keep what is written there
      for (int r = 20; r < 24; r++) void'(core_store(1, spm_addr(3, r)));
      void'(dma_push(1'b1, 1, 3, 16 * 16, 4, 4));
      wait_all();
      cycles(50);
      for (int r = 16; r < 24; r++) void'(core_load(1, spm_addr(3, r)));
      dma_rows_check(1, 3, 16, 8);
      for (int w = 0; w < 4; w++) void'(core_load(1, line_b + w));
      void'(core_load(1, line_a));
      wait_all();
    endtask

    task test_walk_fill();
      set_spm_base(SPM_BASE_MAIN);
      repartition(1, 0, 1'b1);
      repartition(1, 1, 1'b1);
      walk_fill_round(0, 1'b1, 1'b0);
      walk_fill_round(1, 1'b0, 1'b0);
      walk_fill_round(2, 1'b1, 1'b1);
      walk_fill_round(3, 1'b1, 1'b0);
      check_settled();

      // Way 2 holds a clean line and way 3 a dirty one in every set. Store
      // misses during the walk of way 3 must all allocate into way 2, since
      // a line filled into a set that the walk has passed would be lost.
      repartition(1, 3, 1'b1);
      for (int s = 0; s < 64; s++) void'(core_load(1, cache_addr(1, 120, s, 0)));
      wait_all();
      repartition(1, 3, 1'b0);
      for (int s = 0; s < 64; s++) void'(core_store(1, cache_addr(1, 121, s, s % 4)));
      wait_all();
      l2_awready_percent = 30;
      repart_start(1, 3, 1'b1);
      for (int i = 0; i < 300; i++) begin
        if ($urandom_range(2) == 0) void'(core_load(1, cache_addr(1, 122 + $urandom_range(3), $urandom_range(63), 0)));
        else void'(core_store(1, cache_addr(1, 122 + $urandom_range(3), $urandom_range(63), $urandom_range(3)), random_narrow()));
      end
      repart_wait(1, 20000);
      if (core_queue[1].size() == 0) fail("the store stream of core 1 ended before the walk of way 3 did");
      wait_all();
      l2_awready_percent = 100;
      read_back(1);
      check_settled();
    endtask

    // VICTIM ENTRY RESERVATION
    // Partition 0 keeps way 3 as scratchpad for the DMA. Ways 0 and 1 hold
    // 64 dirty lines each, and way 2 dirty lines in sets 0 to 7. L2 then
    // takes no write, the walk of way 0 fills the victim buffer with flush
    // lines, and the walk of way 1 is started behind it.
    int hold_writes;
    int hold_beats;
    int hold_reads;

    task reserve_setup();
      logic [31:0] data;
      int start;
      set_spm_base(SPM_BASE_MAIN);
      repartition(0, 1, 1'b1);
      repartition(0, 2, 1'b1);
      repartition(0, 3, 1'b1);
      for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, 2, s, s % 4), random_narrow() | 16'h0001));
      wait_all();
      repartition(0, 1, 1'b0);
      for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, 3, s, (s + 1) % 4)));
      wait_all();
      repartition(0, 2, 1'b0);
      for (int s = 0; s < 8; s++) void'(core_store(0, cache_addr(0, 4, s, 2)));
      for (int i = 0; i < 4; i++) void'(dma_push(1'b1, 0, 3, 256 * i, 4, 16));
      wait_all();

      l2_allow_writes(0);
      hold_writes = l2_aw_count;
      hold_beats = l2_w_beat_count;
      hold_reads = l2_ar_count[0];
      repart_start(0, 0, 1'b1);
      start = edge_num;
      data = 32'hffff_ffff;
      while (data != 0) begin
        if (edge_num - start > 10000) fail("VICTIM_FREE never reached 0 with L2 taking no write");
        cfg_read(REG_VICTIM_FREE, data);
      end
      repart_wait(0, 10000);
      repart_start(0, 1, 1'b1);
      cycles(100);
    endtask

    task reserve_finish();
      l2_allow_writes(-1);
      repart_wait(0, 20000);
      wait_all(40000);
      read_back(0);
      dma_rows_check(0, 3, 0, 80);
      model.regs.flush_lines = 128;
      model.regs.flush_known = 1'b1;
      check_settled();
      if (link_checks_on && link_reservations < 128 + 8)
        fail($sformatf("only %0d victim entries were reserved for 128 flush lines and 8 demand victims", link_reservations));
    endtask

    // DMA reads and writes of partition 0 complete while the walk's next
    // flush line waits for an entry
    task test_flush_dma();
      dma_burst burst[$];
      core_op hits[$];
      int start;
      reserve_setup();
      for (int i = 0; i < 4; i++) burst.push_back(dma_push(1'b0, 0, 3, 256 * i, 4, 16));
      burst.push_back(dma_push(1'b1, 0, 3, 1024, 4, 16));
      burst.push_back(dma_push(1'b0, 0, 3, 1024, 4, 16));
      start = edge_num;
      foreach (burst[i]) begin
        while (!burst[i].done) begin
          if (edge_num - start > 3000)
            fail($sformatf("DMA burst %0d of partition 0 way 3 not answered after %0d edges while the next flush line of the walk waited for a victim entry",
                           i, edge_num - start));
          @(posedge clk);
        end
      end
      if (l2_aw_count != hold_writes || l2_w_beat_count != hold_beats) fail("L2 took a write while the bench held them");

      // The walk asks for the entry of its first dirty line before it blocks
      // way 1, so the core's hits on way 1 are served while the entry is pending.
      for (int s = 0; s < 64; s++) hits.push_back(core_load(0, cache_addr(0, 3, s, (s + 1) % 4)));
      for (int s = 0; s < 8; s++) hits.push_back(core_store(0, cache_addr(0, 3, s, (s + 1) % 4), 16'h0f00));
      start = edge_num;
      foreach (hits[i]) begin
        while (!hits[i].done) begin
          if (edge_num - start > 2000)
            fail($sformatf("core 0 %s, a hit on way 1, not answered while the walk of way 1 waited for a victim entry",
                           core_op_text(hits[i])));
          @(posedge clk);
        end
      end
      if (l2_ar_count[0] != hold_reads) fail("a hit on way 1 during the walk read L2");
      reserve_finish();
    endtask

    // A demand eviction asks ahead of the walk, so two freed entries serve
    // the miss whatever the walk has asked for.
    task test_flush_demand();
      core_op miss[$];
      int start;
      reserve_setup();
      for (int s = 0; s < 8; s++) miss.push_back(core_load(0, cache_addr(0, 5, s, 1)));
      cycles(200);
      if (miss[0].done) fail("a miss with a dirty victim was served while the victim buffer was full");
      for (int i = 0; i < 8; i++) begin
        cycles(50);
        l2_allow_writes(2);
        start = edge_num;
        while (!miss[i].done) begin
          if (edge_num - start > 2000)
            fail($sformatf("miss %0d of partition 0 with a dirty victim not served after two more victim entries were freed behind a walk",
                           i));
          @(posedge clk);
        end
      end
      reserve_finish();
    endtask

    // RUN
    task initial_reset();
      rst_n_next = 1'b0;
      rst_cfg_n_next = 1'b0;
      cycles(12);
      rst_n_next = 1'b1;
      rst_cfg_n_next = 1'b1;
      cycles(4);
    endtask

    task run_defaults();
      random_tags = 4;
      random_sets = 4;
      for (int i = 0; i < 8; i++) random_set_list[i] = 9 * i;
      random_spm_percent = 25;
      dma_profile = 0;
    endtask

    // A phase that follows another in one run starts from rst_n, with every
    // knob back at its default and a watchdog of its own.
    task restart();
      traffic(1'b0);
      cfg_random_on = 1'b0;
      wait_all(40000);
      l2_default_knobs();
      dma_bready_percent = 100;
      dma_rready_percent = 100;
      dma_wvalid_percent = 100;
      dma_random_percent = 20;
      core_exact_defer = 1'b0;
      core_exact_misses = 0;
      run_defaults();
      max_edges = edge_num + PHASE_EDGES;
      apply_rst_n(8);
    endtask

    task run();
      run_defaults();
      figure_window_start = -1;
      figure_window_end = -1;
      figure_window_bytes = 0;
      initial_reset();
      case (test_name)
        "workload": test_workload();
        "hazards": begin
          test_hazards();
          restart();
          test_drain();
          restart();
          test_empty_store();
        end
        "repartition": begin
          test_repartition();
          restart();
          test_walk_fill();
          restart();
          test_no_cache();
        end
        "victim_full": begin
          test_victim_full();
          restart();
          test_flush_demand();
          restart();
          test_walk_misses();
        end
        "resets": begin
          test_resets();
          restart();
          test_cfg_reset_edge();
        end
        "errors": test_errors();
        "dma": begin
          test_dma();
          restart();
          test_store_dma();
          restart();
          test_stream_dma_read();
          restart();
          test_dma_write_stream();
          restart();
          test_dma_rready_low();
        end
        "random": test_random();
        "registers": test_registers();
        "protocol": test_protocol();
        "flush_dma": test_flush_dma();

        // single phases, for a run of one rule alone
        "store_dma": test_store_dma();
        "drain": test_drain();
        "no_cache": test_no_cache();
        "walk_fill": test_walk_fill();
        "flush_demand": test_flush_demand();
        "walk_misses": test_walk_misses();
        "stream_dma_read": test_stream_dma_read();
        "dma_write_stream": test_dma_write_stream();
        "dma_rready_low": test_dma_rready_low();
        "cfg_reset_edge": test_cfg_reset_edge();
        "empty_store": test_empty_store();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  task automatic run_test();
    l1d_tests tests;
    tests = new();
    tests.run();
  endtask
