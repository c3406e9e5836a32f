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
+      if (link_respin_b && link_demand_wait_seen) $display("FIGURE demand_entry_wait %0d", link_demand_wait_max);
       $display("BENCH PASS");
       $finish;
     endtask
diff -ruN a/tb/l1d_tb_link.svh b/tb/l1d_tb_link.svh
--- a/tb/l1d_tb_link.svh
+++ b/tb/l1d_tb_link.svh
@@ -13,6 +13,19 @@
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
+
 `ifdef L1D_BENCH_LINK_CHECKS
   logic [3:0] link_reserve_valid;
   logic [3:0] link_reserve_flush;
@@ -22,6 +35,7 @@
   logic [3:0] link_out_dma;
   logic [3:0] link_out_flush;
   logic [3:0] link_out_last;
+  laddr_t link_out_addr[4];
 
   assign link_reserve_valid = {dut.u_part3.reserve_valid, dut.u_part2.reserve_valid,
                                dut.u_part1.reserve_valid, dut.u_part0.reserve_valid};
@@ -39,6 +53,10 @@
                                dut.u_part1.out_flush, dut.u_part0.out_flush};
   assign link_out_last      = {dut.u_part3.out_last, dut.u_part2.out_last,
                                dut.u_part1.out_last, dut.u_part0.out_last};
+  assign link_out_addr[0]   = dut.u_part0.out_addr;
+  assign link_out_addr[1]   = dut.u_part1.out_addr;
+  assign link_out_addr[2]   = dut.u_part2.out_addr;
+  assign link_out_addr[3]   = dut.u_part3.out_addr;
 `endif
 
   function automatic void link_init();
@@ -47,6 +65,9 @@
     link_checks_on = 1'b1;
 `endif
     link_reservations = 0;
+    link_respin_b = 1'b0;
+    link_demand_wait_max = 0;
+    link_demand_wait_seen = 1'b0;
     link_clear();
   endfunction
 
@@ -55,21 +76,50 @@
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
@@ -93,6 +143,9 @@
           link_flush_grants[n]--;
         end
         link_lines_held++;
+        if (link_out_flush[n]) link_flush_held++;
+        else link_demand_held++;
+        link_line_flush[link_out_addr[n]] = link_out_flush[n];
       end
 
       if (link_out_valid[n] && !link_out_ready[n] && !link_out_dma[n]) begin
@@ -110,5 +163,29 @@
     if (link_lines_held + reserved > VICTIM_LINES)
       fail($sformatf("%0d victim lines held and %0d entries reserved, more than the %0d entries of the victim buffer",
                      link_lines_held, reserved, VICTIM_LINES));
+
+    // A demand request waits from its first edge, or from the takeover of an
+    // engine request, to its grant. The edge after a grant still shows the
+    // request that was granted.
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
@@ -2388,6 +2388,78 @@
       reserve_finish();
     endtask
 
+    // RESPIN (B)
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
@@ -2460,6 +2532,7 @@
         "registers": test_registers();
         "protocol": test_protocol();
         "flush_dma": test_flush_dma();
+        "respin_b": test_respin_b();
 
         // single phases, for a run of one rule alone
         "store_dma": test_store_dma();
