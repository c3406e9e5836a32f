diff -ruN a/model/l1d_ref_pkg.sv b/model/l1d_ref_pkg.sv
--- a/model/l1d_ref_pkg.sv
+++ b/model/l1d_ref_pkg.sv
@@ -9,6 +9,7 @@
   localparam int TAG_INIT_CYCLES = 64;
   localparam int HIT_LATENCY = 4;
   localparam int CFG_RESPONSE_CYCLES = 4;   // clk_cfg cycles from a handshake to the response
+  localparam int FLUSH_STALL_FREE = 4;      // respin (b): flush lines stall at this many free entries
 
   // Events that reach a register through a pipeline or the clock crossing
   // are only required to show after this many clk edges.
diff -ruN a/tb/l1d_tb_l2.svh b/tb/l1d_tb_l2.svh
--- a/tb/l1d_tb_l2.svh
+++ b/tb/l1d_tb_l2.svh
@@ -68,6 +68,7 @@
   int l2_read_errors;
   int l2_b_total;
   int l2_write_errors;
+  laddr_t l2_b_addr;            // line of the last write response taken
 
   // KNOBS
   int l2_arready_percent;
@@ -381,6 +382,7 @@
     l2_write write;
     if (!(l2_b_valid && l2_bready)) return;
     write = l2_b_queue.pop_front();
+    l2_b_addr = write.addr;
     l2_b_valid = 1'b0;
     l2_b_count++;
     l2_b_total++;
diff -ruN a/tb/l1d_tb_lib.svh b/tb/l1d_tb_lib.svh
--- a/tb/l1d_tb_lib.svh
+++ b/tb/l1d_tb_lib.svh
@@ -264,6 +264,7 @@
                cfg_accesses, edge_num);
       if (link_checks_on) $display("checked %0d victim-buffer entry reservations", link_reservations);
       if (hit_latency_seen) $display("FIGURE hit_latency %0d", hit_latency_max);
+      if (link_wait_figure && link_demand_wait_seen) $display("FIGURE demand_entry_wait %0d", link_demand_wait_max);
       $display("BENCH PASS");
       $finish;
     endtask
diff -ruN a/tb/l1d_tb_link.svh b/tb/l1d_tb_link.svh
--- a/tb/l1d_tb_link.svh
+++ b/tb/l1d_tb_link.svh
@@ -13,6 +13,20 @@
   int link_reservations;        // over the whole run
   bit link_checks_on;
 
+  // RESPIN (B)
+  // The top grants a flush entry only while more than FLUSH_STALL_FREE entries
+  // are free, counting granted entries as occupied, so the last ones are kept
+  // for demand lines. Lines are told apart by address until their write response.
+  bit link_respin_b;            // threshold checks on
+  int link_flush_held;          // lines in the victim buffer, by kind
+  int link_demand_held;
+  bit link_line_flush[laddr_t];
+  int link_demand_since[4];     // first edge of the waiting demand request, or -1
+  bit link_grant_seen[4];       // reserve_ready at the edge before
+  int link_demand_wait_max;
+  bit link_demand_wait_seen;
+  bit link_wait_figure;         // the run prints the longest wait
+
 `ifdef L1D_BENCH_LINK_CHECKS
   logic [3:0] link_reserve_valid;
   logic [3:0] link_reserve_flush;
@@ -22,6 +36,7 @@
   logic [3:0] link_out_dma;
   logic [3:0] link_out_flush;
   logic [3:0] link_out_last;
+  laddr_t link_out_addr[4];
 
   assign link_reserve_valid = {dut.u_part3.reserve_valid, dut.u_part2.reserve_valid,
                                dut.u_part1.reserve_valid, dut.u_part0.reserve_valid};
@@ -39,6 +54,10 @@
                                dut.u_part1.out_flush, dut.u_part0.out_flush};
   assign link_out_last      = {dut.u_part3.out_last, dut.u_part2.out_last,
                                dut.u_part1.out_last, dut.u_part0.out_last};
+  assign link_out_addr[0]   = dut.u_part0.out_addr;
+  assign link_out_addr[1]   = dut.u_part1.out_addr;
+  assign link_out_addr[2]   = dut.u_part2.out_addr;
+  assign link_out_addr[3]   = dut.u_part3.out_addr;
 `endif
 
   function automatic void link_init();
@@ -47,6 +66,10 @@
     link_checks_on = 1'b1;
 `endif
     link_reservations = 0;
+    link_respin_b = 1'b0;
+    link_wait_figure = 1'b0;
+    link_demand_wait_max = 0;
+    link_demand_wait_seen = 1'b0;
     link_clear();
   endfunction
 
@@ -55,21 +78,50 @@
       link_demand_grants[n] = 0;
       link_flush_grants[n] = 0;
       link_victim_wait[n] = 0;
+      link_demand_since[n] = -1;
+      link_grant_seen[n] = 1'b0;
     end
     link_lines_held = 0;
+    link_flush_held = 0;
+    link_demand_held = 0;
+    link_line_flush.delete();
   endfunction
 
   function automatic void link_sample();
 `ifdef L1D_BENCH_LINK_CHECKS
     int reserved;
+    int open_entries;
+    int flush_entries;
     // the partitions leave reset one edge after rst_n
     if (!rst_at(edge_num) || !rst_at(edge_num - 1)) begin
       link_clear();
       return;
     end
 
+    if (l2_bvalid && l2_bready) begin
+      if (link_line_flush.exists(l2_b_addr)) begin
+        if (link_line_flush[l2_b_addr]) link_flush_held--;
+        else link_demand_held--;
+        link_line_flush.delete(l2_b_addr);
+      end
+    end
+
     for (int n = 0; n < 4; n++) begin
       if (link_reserve_valid[n] && link_reserve_ready[n]) begin
+        // a flush grant must leave FLUSH_STALL_FREE entries open
+        if (link_respin_b && link_reserve_flush[n]) begin
+          open_entries = VICTIM_LINES - link_lines_held;
+          for (int m = 0; m < 4; m++) open_entries -= link_demand_grants[m] + link_flush_grants[m];
+          if (l2_bvalid && l2_bready) open_entries++;
+          if (open_entries <= FLUSH_STALL_FREE)
+            fail($sformatf("partition %0d was granted a flush entry with %0d entries free and not granted",
+                           n, open_entries));
+        end
+        if (link_demand_since[n] >= 0) begin
+          if (edge_num - link_demand_since[n] > link_demand_wait_max) link_demand_wait_max = edge_num - link_demand_since[n];
+          link_demand_wait_seen = 1'b1;
+          link_demand_since[n] = -1;
+        end
         link_reservations++;
         if (link_reserve_flush[n]) link_flush_grants[n]++;
         else link_demand_grants[n]++;
@@ -93,6 +145,9 @@
           link_flush_grants[n]--;
         end
         link_lines_held++;
+        if (link_out_flush[n]) link_flush_held++;
+        else link_demand_held++;
+        link_line_flush[link_out_addr[n]] = link_out_flush[n];
       end
 
       if (link_out_valid[n] && !link_out_ready[n] && !link_out_dma[n]) begin
@@ -110,5 +165,33 @@
     if (link_lines_held + reserved > VICTIM_LINES)
       fail($sformatf("%0d victim lines held and %0d entries reserved, more than the %0d entries of the victim buffer",
                      link_lines_held, reserved, VICTIM_LINES));
+
+    // A demand request waits from its first edge, or from the takeover of an
+    // engine request, to its grant. The edge after a grant still shows the
+    // request that was granted.
+    // The wait is read from the link inside the top, so only a bench built
+    // with the link checks measures it. At the ports it shows only against
+    // the same miss with the victim buffer empty, which respin_demand_wait
+    // measures in every build.
+    for (int n = 0; n < 4; n++) begin
+      if (link_reserve_valid[n] && !link_reserve_flush[n] && !link_reserve_ready[n] && !link_grant_seen[n]) begin
+        if (link_demand_since[n] < 0) link_demand_since[n] = edge_num;
+      end
+      else if (!link_reserve_valid[n] || link_reserve_flush[n]) link_demand_since[n] = -1;
+      link_grant_seen[n] = link_reserve_ready[n];
+    end
+
+    // With no entry open, a waiting demand request must not find flush lines
+    // in the entries that the threshold keeps for demand lines.
+    if (link_respin_b) begin
+      flush_entries = link_flush_held;
+      for (int n = 0; n < 4; n++) flush_entries += link_flush_grants[n];
+      for (int n = 0; n < 4; n++) begin
+        if (link_demand_since[n] >= 0 && link_lines_held + reserved == VICTIM_LINES &&
+            flush_entries > VICTIM_LINES - FLUSH_STALL_FREE)
+          fail($sformatf("a demand eviction of partition %0d waits for an entry while flush lines hold or have reserved %0d of the %0d entries",
+                         n, flush_entries, VICTIM_LINES));
+      end
+    end
 `endif
   endfunction
diff -ruN a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -549,6 +549,52 @@
       check_settled();
     endtask
 
+    // FLUSH STALL
+    // With L2 taking no write, the walks stop once FLUSH_STALL_FREE entries
+    // are free, and flush lines alone never take the free count below that.
+    task flush_stall(logic [31:0] flush_lines, logic [3:0] walking, int limit = 10000);
+      logic [31:0] data;
+      int start;
+      start = edge_num;
+      data = VICTIM_LINES;
+      while (data != FLUSH_STALL_FREE) begin
+        if (edge_num - start > limit)
+          fail($sformatf("VICTIM_FREE never reached %0d with L2 taking no write", FLUSH_STALL_FREE));
+        cfg_read(REG_VICTIM_FREE, data);
+        if (data < FLUSH_STALL_FREE)
+          fail($sformatf("VICTIM_FREE reads %0d with only flush lines entering the victim buffer", data));
+      end
+      cycles(200);
+      cfg_expect(REG_VICTIM_FREE, FLUSH_STALL_FREE);
+      cfg_expect(REG_FLUSH_LINES, flush_lines);
+      cfg_read(REG_REPART_STATUS, data);
+      if ((data[3:0] & walking) != walking)
+        fail($sformatf("REPART_STATUS reads 0x%01h while the walks of 0x%01h wait for entries", data[3:0], walking));
+    endtask
+
+    // Way 1 is the only way that takes fills while way 0 is walked. Four of
+    // its lines are made dirty, then evicted by misses, whose victims must
+    // take the entries kept free without any L2 write.
+    task demand_fill(int part);
+      core_op miss[$];
+      int writes_before;
+      int start;
+      for (int s = 0; s < FLUSH_STALL_FREE; s++) void'(core_store(part, cache_addr(part, 7, 10 + s, 0), random_narrow()));
+      wait_cores();
+      writes_before = l2_b_total;
+      for (int s = 0; s < FLUSH_STALL_FREE; s++) miss.push_back(core_load(part, cache_addr(part, 8, 10 + s, 0)));
+      start = edge_num;
+      foreach (miss[i]) begin
+        while (!miss[i].done) begin
+          if (edge_num - start > 2000)
+            fail($sformatf("miss %0d of partition %0d with a dirty victim not served while a walk waited at the threshold", i, part));
+          @(posedge clk);
+        end
+      end
+      if (l2_b_total != writes_before) fail("L2 finished a write while the bench held them");
+      cfg_expect(REG_VICTIM_FREE, 0);
+    endtask
+
     // VICTIM BUFFER FULL
     task test_victim_full();
       core_op store_a;
@@ -557,6 +603,7 @@
       core_op load_a_narrow;
       core_op other[$];
       int reads_before;
+      logic [31:0] data;
       waddr_t line_a;
       waddr_t line_b;
 
@@ -572,12 +619,14 @@
       repartition(0, 1, 1'b0);
       cfg_expect(REG_VICTIM_FREE, 64);
 
-      // 64 flush lines fill the victim buffer while L2 holds every write response
+      // the walk stops at the threshold while L2 holds every write response
+      link_respin_b = 1'b1;
       l2_hold_b = 1'b1;
       repart_start(0, 0, 1'b1);
-      repart_wait(0, 20000);
-      cfg_expect(REG_FLUSH_LINES, 64);
-      cfg_expect(REG_VICTIM_FREE, 0);
+      flush_stall(VICTIM_LINES - FLUSH_STALL_FREE, 4'b0001);
+
+      // dirty victims of way 1 fill the entries kept free
+      demand_fill(0);
 
       // a dirty line in way 1, then a miss that evicts it while the buffer is full
       line_a = cache_addr(0, 7, 5, 0);
@@ -598,13 +647,20 @@
       foreach (other[i]) if (!other[i].done) fail("partition 1 misses were held by the full victim buffer");
       cfg_expect(REG_VICTIM_FREE, 0);
 
-      // let the flush lines go but hold the evicted line's write response
+      // Let the other lines go but hold the evicted line's write response. The
+      // walk's last lines may be written after the evicted line, and their
+      // entries then stay taken behind its response.
       l2_hold_b_lines.push_back(line_of(line_a));
       l2_hold_b = 1'b0;
       cycles(300);
       if (!load_b.done) fail("the miss was not served after the victim buffer drained");
       if (load_a.done) fail("the refetch of the evicted line was answered before its L2 write response");
-      cfg_expect(REG_VICTIM_FREE, 63);
+      repart_wait(0, 1000);
+      cfg_expect(REG_FLUSH_LINES, 64);
+      cfg_read(REG_VICTIM_FREE, data);
+      if (data > VICTIM_LINES - 1 || data < VICTIM_LINES - 1 - FLUSH_STALL_FREE)
+        fail($sformatf("VICTIM_FREE reads %0d with one write response and at most %0d writes behind it held",
+                       data, FLUSH_STALL_FREE));
       l2_hold_b_lines.delete();
       wait_cores();
       model.regs.flush_lines = 64;
@@ -626,9 +682,8 @@
       l2_hold_aw = 1'b1;
       l2_w_budget = 0;
       repart_start(3, 0, 1'b1);
-      repart_wait(3, 20000);
-      cfg_expect(REG_FLUSH_LINES, 128);
-      cfg_expect(REG_VICTIM_FREE, 0);
+      flush_stall(64 + VICTIM_LINES - FLUSH_STALL_FREE, 4'b1000);
+      demand_fill(3);
       line_a = cache_addr(3, 7, 9, 1);
       line_b = cache_addr(3, 8, 9, 1);
       void'(core_store(3, line_a));
@@ -2338,15 +2393,15 @@
     // VICTIM ENTRY RESERVATION
     // Partition 0 keeps way 3 as scratchpad for the DMA. Ways 0 and 1 hold
     // 64 dirty lines each, and way 2 dirty lines in sets 0 to 7. L2 then
-    // takes no write, the walk of way 0 fills the victim buffer with flush
-    // lines, and the walk of way 1 is started behind it.
+    // takes no write, and the walk of way 0 stops at the threshold. L2 takes
+    // as many lines as the walk has left, so that it ends with the victim
+    // buffer again at the threshold, and the walk of way 1 is started behind it.
     int hold_writes;
     int hold_beats;
     int hold_reads;
 
     task reserve_setup();
-      logic [31:0] data;
-      int start;
+      int writes_before;
       set_spm_base(SPM_BASE_MAIN);
       repartition(0, 1, 1'b1);
       repartition(0, 2, 1'b1);
@@ -2361,20 +2416,20 @@
       for (int i = 0; i < 4; i++) void'(dma_push(1'b1, 0, 3, 256 * i, 4, 16));
       wait_all();
 
+      link_respin_b = 1'b1;
       l2_allow_writes(0);
+      repart_start(0, 0, 1'b1);
+      flush_stall(VICTIM_LINES - FLUSH_STALL_FREE, 4'b0001);
+      writes_before = l2_b_total;
+      l2_allow_writes(FLUSH_STALL_FREE);
+      repart_wait(0, 10000);
+      if (l2_b_total != writes_before + FLUSH_STALL_FREE)
+        fail($sformatf("the walk of way 0 ended after %0d of the %0d writes that it needed", l2_b_total - writes_before, FLUSH_STALL_FREE));
       hold_writes = l2_aw_count;
       hold_beats = l2_w_beat_count;
       hold_reads = l2_ar_count[0];
-      repart_start(0, 0, 1'b1);
-      start = edge_num;
-      data = 32'hffff_ffff;
-      while (data != 0) begin
-        if (edge_num - start > 10000) fail("VICTIM_FREE never reached 0 with L2 taking no write");
-        cfg_read(REG_VICTIM_FREE, data);
-      end
-      repart_wait(0, 10000);
       repart_start(0, 1, 1'b1);
-      cycles(100);
+      flush_stall(VICTIM_LINES, 4'b0001);
     endtask
 
     task reserve_finish();
@@ -2428,22 +2483,35 @@
       reserve_finish();
     endtask
 
-    // A demand eviction asks ahead of the walk, so two freed entries serve
-    // the miss whatever the walk has asked for.
+    // Misses with dirty victims take the entries that the waiting walk leaves
+    // free. Once they are taken, each freed entry serves the next miss, since
+    // the walk is granted no entry while four or fewer are free.
     task test_flush_demand();
       core_op miss[$];
       int start;
+      int writes_before;
       reserve_setup();
+      writes_before = l2_b_total;
       for (int s = 0; s < 8; s++) miss.push_back(core_load(0, cache_addr(0, 5, s, 1)));
+      start = edge_num;
+      for (int i = 0; i < FLUSH_STALL_FREE; i++) begin
+        while (!miss[i].done) begin
+          if (edge_num - start > 2000)
+            fail($sformatf("miss %0d of partition 0 with a dirty victim not served while the walk waited at the threshold", i));
+          @(posedge clk);
+        end
+      end
+      if (l2_b_total != writes_before) fail("L2 finished a write while the bench held them");
       cycles(200);
-      if (miss[0].done) fail("a miss with a dirty victim was served while the victim buffer was full");
-      for (int i = 0; i < 8; i++) begin
+      if (miss[FLUSH_STALL_FREE].done) fail("a miss with a dirty victim was served while the victim buffer was full");
+      cfg_expect(REG_VICTIM_FREE, 0);
+      for (int i = FLUSH_STALL_FREE; i < 8; i++) begin
         cycles(50);
-        l2_allow_writes(2);
+        l2_allow_writes(1);
         start = edge_num;
         while (!miss[i].done) begin
           if (edge_num - start > 2000)
-            fail($sformatf("miss %0d of partition 0 with a dirty victim not served after two more victim entries were freed behind a walk",
+            fail($sformatf("miss %0d of partition 0 with a dirty victim not served after one more victim entry was freed behind a walk",
                            i));
           @(posedge clk);
         end
@@ -2451,6 +2519,147 @@
       reserve_finish();
     endtask
 
+    // RESPIN (B)
+    // Partition 1 misses on four lines with dirty victims, first with the victim buffer empty and
+    // then while a walk of partition 0 holds it and L2 holds every write response. The figure is
+    // the most that one of these misses takes at the core port over its twin with the buffer empty.
+    task respin_demand_wait();
+      core_op miss;
+      logic [31:0] data;
+      int alone[FLUSH_STALL_FREE];
+      int extra;
+      int most;
+      int start;
+
+      set_spm_base(SPM_BASE_MAIN);
+      set_way_all(1, 1'b1);
+      set_way_all(2, 1'b1);
+      set_way_all(3, 1'b1);
+      l2_read_latency_min = 4;
+      l2_read_latency_max = 4;
+      for (int s = 0; s < 64; s++) void'(core_store(0, cache_addr(0, 2, s, s % 4)));
+      for (int s = 0; s < FLUSH_STALL_FREE; s++) void'(core_store(1, cache_addr(1, 7, 10 + s, 0)));
+      wait_all();
+
+      // buffer empty
+      for (int s = 0; s < FLUSH_STALL_FREE; s++) begin
+        miss = core_load(1, cache_addr(1, 8, 10 + s, 0));
+        wait_core_op(miss);
+        alone[s] = miss.rsp_edge - miss.first_edge;
+        void'(core_store(1, cache_addr(1, 8, 10 + s, 0)));
+        wait_all();
+      end
+
+      // buffer held by the walk
+      l2_hold_b = 1'b1;
+      repart_start(0, 0, 1'b1);
+      start = edge_num;
+      data = 0;
+      while (data < VICTIM_LINES - FLUSH_STALL_FREE) begin
+        if (edge_num - start > 5000) fail($sformatf("the walk of partition 0 sent %0d flush lines", data));
+        cfg_read(REG_FLUSH_LINES, data);
+      end
+      cycles(200);
+      cfg_read(REG_VICTIM_FREE, data);
+      $display("the walk of partition 0 holds the victim buffer with %0d entries free", data);
+
+      most = 0;
+      for (int s = 0; s < FLUSH_STALL_FREE; s++) begin
+        miss = core_load(1, cache_addr(1, 7, 10 + s, 0));
+        start = edge_num;
+        while (!miss.done) begin
+          // With no entry kept for it, the miss waits for a write response, so L2 gives them
+          // after a while rather than never.
+          if (edge_num - start == 500) l2_hold_b = 1'b0;
+          if (edge_num - start > 5000) fail($sformatf("miss %0d of partition 1 not answered beside the walk", s));
+          @(posedge clk);
+        end
+        extra = miss.rsp_edge - miss.first_edge - alone[s];
+        $display("miss %0d of partition 1 with a dirty victim: %0d edges, %0d with the buffer empty", s,
+                 miss.rsp_edge - miss.first_edge, alone[s]);
+        if (extra > most) most = extra;
+      end
+      $display("FIGURE demand_miss_wait %0d", most);
+      l2_hold_b = 1'b0;
+      repart_wait(0, 20000);
+      wait_all();
+    endtask
+
+    // Every partition walks way 0, which holds 64 dirty lines, to scratchpad
+    // while its core misses on dirty lines of way 1. With L2 taking no write,
+    // the walks stop with FLUSH_STALL_FREE entries free, and one miss with a
+    // dirty victim per core is then served from them. L2 then takes writes
+    // slowly, so the victim buffer stays near full while the cores keep
+    // evicting dirty lines.
+    task test_respin_b();
+      core_op miss[$];
+      logic [31:0] data;
+      int start;
+      int tag;
+
+      link_respin_b = 1'b1;
+      link_wait_figure = 1'b1;
+      respin_demand_wait();
+      restart();
+
+      set_spm_base(SPM_BASE_MAIN);
+      set_way_all(1, 1'b1);
+      set_way_all(2, 1'b1);
+      set_way_all(3, 1'b1);
+      for (int n = 0; n < 4; n++)
+        for (int s = 0; s < 64; s++) void'(core_store(n, cache_addr(n, 2, s, s % 4), random_narrow() | 16'h0001));
+      wait_all();
+      set_way_all(1, 1'b0);
+      for (int n = 0; n < 4; n++)
+        for (int s = 0; s < 64; s++) void'(core_store(n, cache_addr(n, 3, s, (s + 1) % 4)));
+      wait_all();
+
+      // the walks alone, with L2 taking no write
+      l2_allow_writes(0);
+      for (int p = 0; p < 4; p++) repart_start(p, 0, 1'b1);
+      start = edge_num;
+      while (edge_num - start < 3000) begin
+        cfg_read(REG_VICTIM_FREE, data);
+        if (data < FLUSH_STALL_FREE)
+          fail($sformatf("VICTIM_FREE reads %0d with only flush lines entering the victim buffer", data));
+      end
+      cfg_expect(REG_VICTIM_FREE, FLUSH_STALL_FREE);
+      cfg_expect(REG_FLUSH_LINES, VICTIM_LINES - FLUSH_STALL_FREE);
+      cfg_expect(REG_REPART_STATUS, 32'hf);
+
+      // one miss with a dirty victim per core, each into an entry kept free
+      for (int n = 0; n < 4; n++) miss.push_back(core_load(n, cache_addr(n, 5, 40 + n, 1)));
+      start = edge_num;
+      foreach (miss[i]) begin
+        while (!miss[i].done) begin
+          if (edge_num - start > 2000)
+            fail($sformatf("a miss of core %0d with a dirty victim was not served while the walks waited for entries", i));
+          @(posedge clk);
+        end
+      end
+      cfg_expect(REG_VICTIM_FREE, 0);
+
+      // L2 takes writes slowly, and the cores keep evicting dirty lines
+      l2_awready_percent = 10;
+      l2_wready_percent = 30;
+      l2_write_latency_min = 10;
+      l2_write_latency_max = 40;
+      l2_allow_writes(-1);
+      for (int r = 0; r < 4; r++) begin
+        tag = 6 + r;
+        for (int n = 0; n < 4; n++)
+          for (int s = 0; s < 64; s++) void'(core_store(n, cache_addr(n, tag, s, (s + r) % 4), random_narrow()));
+      end
+      for (int p = 0; p < 4; p++) repart_wait(p, 40000);
+      wait_all(60000);
+      l2_default_knobs();
+      for (int n = 0; n < 4; n++) read_back(n);
+      model.regs.flush_lines = 4 * 64;
+      model.regs.flush_known = 1'b1;
+      check_settled();
+      if (link_checks_on && !link_demand_wait_seen) fail("no demand entry request was seen");
+    endtask
+
     // RUN
     task initial_reset();
       rst_n_next = 1'b0;
@@ -2525,6 +2734,7 @@
         "registers": test_registers();
         "protocol": test_protocol();
         "flush_dma": test_flush_dma();
+        "respin_b": test_respin_b();
 
         // single phases, for a run of one rule alone
         "store_dma": test_store_dma();
diff -ruN a/tb/l1d_top_tb.sv b/tb/l1d_top_tb.sv
--- a/tb/l1d_top_tb.sv
+++ b/tb/l1d_top_tb.sv
@@ -235,7 +235,11 @@
     cfg_rise = cfg_next;
     rst_log.push_back(rst_n);
     rst_cfg_log.push_back(rst_cfg_n);
-    if (!rst_at(edge_num) && rst_at(edge_num - 1)) model.reset(edge_num);
+    // FLUSH_LINES clears at rst_n, so its reads may fall from there on
+    if (!rst_at(edge_num) && rst_at(edge_num - 1)) begin
+      model.reset(edge_num);
+      cfg_flush_seen = '0;
+    end
     if (edge_num > max_edges) fail($sformatf("watchdog: no end after %0d edges", max_edges));
     core_sample_all();
     l2_sample();
