diff -ruN a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -2178,12 +2178,13 @@
 
     // DMA write bursts with every strobe set, one after another, to rows 128 to 239 of the way
     // while the core keeps a request for rows 0 to 127 of it in every cycle, in the pattern load,
-    // load, full store. The core wins its way, so it never stalls; each beat answered while the
-    // stream runs is one use of the way by the DMA.
+    // load, full store. Respin (a) takes the way from the core for each beat, so every beat whose
+    // data the port took before the stream's last request is one use of the way by the DMA. A
+    // burst still open at that point counts its beats so far.
     localparam int BURST_STREAM_OPS = 1500;
 
     function automatic int burst_stream_allowed(int beats);
-      return 0;
+      return beats;
     endfunction
 
     task stream_beside_dma_bursts();
@@ -2193,24 +2194,29 @@
       int stalls;
       int beats;
       int k;
+      int start;
       for (int i = 0; i < BURST_STREAM_OPS; i++)
         ops.push_back(core_push(1, i % 3 == 2, spm_addr(2, $urandom_range(127))));
       cycles(20);
       k = 0;
+      beats = 0;
       while (!core_idle(1)) begin
         write = dma_make(1'b1, 1, 2, (128 + 16 * (k % 7)) * 16, 4, 16);
         foreach (write.strb[i]) write.strb[i] = 16'hffff;
         dma_write_queue.push_back(write);
         writes.push_back(write);
-        wait_burst(write);
+        start = edge_num;
+        while (!write.done && !write.dropped) begin
+          if (edge_num - start > 5000) fail($sformatf("DMA burst at 0x%04h not answered after 5000 edges", write.addr));
+          if (!ops[BURST_STREAM_OPS - 1].accepted) beats = 16 * k + write.beats_sent;
+          @(posedge clk);
+        end
         k++;
       end
       wait_core(1);
-      beats = 0;
-      foreach (writes[i]) if (writes[i].end_edge < ops[BURST_STREAM_OPS - 1].accept_edge) beats += 16;
       stalls = 0;
       foreach (ops[i]) stalls += ops[i].accept_edge - ops[i].first_edge;
-      $display("core 1: %0d stalled cycles in %0d of load, load, full store beside DMA write bursts with every strobe set (%0d beats in %0d bursts)",
+      $display("core 1: %0d stalled cycles in %0d of load, load, full store beside DMA write bursts with every strobe set (%0d beats taken in %0d bursts)",
                stalls, BURST_STREAM_OPS, beats, k);
       if (stalls > burst_stream_allowed(beats))
         fail($sformatf("core 1 req_ready low in %0d cycles of %0d requests (load, load, full store) at one per cycle to rows 0 to 127 of scratchpad way 2, beside DMA write bursts with every strobe set to rows 128 to 239 of the way, expected at most %0d",
@@ -2891,6 +2897,437 @@
       reserve_finish();
     endtask
 
+    // RESPIN (A)
+    // A DMA access's refused cycles are its latency over that of the same access alone. The core
+    // stalls in a cycle without a response where the same stream without the DMA has one, so each
+    // stream is run again alone and every response is compared with its twin.
+    localparam int RESPIN_LIMIT = 20;   // refused or stalled cycles that only a hang explains
+    int respin_read_alone;
+    int respin_write_alone;
+    int respin_read_wait;
+    int respin_write_wait;
+    int respin_row_wait;
+    int respin_stall_run;
+    real respin_stall_use;
+    int respin_full_wait;
+    int respin_full_run;
+    real respin_full_use;
+
+    // one beat on way 1, with the data driven beside the address
+    function dma_burst respin_make(bit write, int row);
+      dma_burst burst;
+      burst = dma_make(write, 0, 1, row * 16, 4, 1);
+      burst.w_after_aw = 1'b0;
+      return burst;
+    endfunction
+
+    function void respin_issue(dma_burst burst);
+      if (burst.write) dma_write_queue.push_back(burst);
+      else dma_read_queue.push_back(burst);
+    endfunction
+
+    function int respin_refused(dma_burst burst);
+      int refused;
+      refused = burst.end_edge - burst.addr_edge - (burst.write ? respin_write_alone : respin_read_alone);
+      if (refused < 0 || refused > RESPIN_LIMIT)
+        fail($sformatf("DMA %s of row %0d took %0d edges, against %0d alone", burst.write ? "write" : "read",
+                       burst.rows[0], burst.end_edge - burst.addr_edge,
+                       burst.write ? respin_write_alone : respin_read_alone));
+      return refused;
+    endfunction
+
+    // kind 0 loads only, 1 loads and full stores, 2 loads and narrow stores, 3 a load, a load and a
+    // full store, repeated
+    int respin_pattern;
+
+    function core_op respin_core_op(int kind);
+      waddr_t addr;
+      addr = spm_addr(1, $urandom_range(31));
+      if (kind == 3) begin
+        respin_pattern = (respin_pattern + 1) % 3;
+        if (respin_pattern != 0) return core_load(0, addr);
+        return core_store(0, addr, 16'hffff);
+      end
+      if (kind == 0 || $urandom_range(1) == 0) return core_load(0, addr);
+      return core_store(0, addr, kind == 1 ? 16'hffff : random_narrow());
+    endfunction
+
+    // One DMA access, 2 to 9 cycles into a core stream that keeps a request for rows 0 to 31 of
+    // the same way in every cycle, and then the same stream alone. The stream runs on for a few
+    // cycles after the access, so that a stall that the access moves to a later cycle still counts.
+    // A read and a write with every strobe set use the way once, and a write that merges twice.
+    task respin_trial(int kind, bit write, output int refused, output int stall, output int stall_run, output int uses,
+                      output bit full);
+      core_op ops[$];
+      core_op twins[$];
+      dma_burst burst;
+      int lead;
+      int tail;
+      int start;
+      int late;
+      int late_before;
+
+      // with the DMA
+      wait_all();
+      cycles(8);
+      lead = $urandom_range(9, 2);
+      tail = 12;
+      burst = respin_make(write, 64 + $urandom_range(191));
+      full = write && burst.strb[0] == 16'hffff;
+      uses = write && !full ? 2 : 1;
+      while (tail > 0) begin
+        while (core_queue[0].size() < 4) ops.push_back(respin_core_op(kind));
+        if (lead == 0) begin
+          respin_issue(burst);
+          start = edge_num;
+        end
+        else if (lead < 0 && burst.done) tail--;
+        else if (lead < 0 && edge_num - start > 200) fail($sformatf("DMA access to row %0d not answered", burst.rows[0]));
+        lead--;
+        @(posedge clk);
+      end
+      wait_cores();
+      refused = respin_refused(burst);
+
+      // alone
+      cycles(8);
+      foreach (ops[i]) twins.push_back(core_push(0, ops[i].we, ops[i].addr, ops[i].strb));
+      wait_cores();
+
+      late_before = 0;
+      stall_run = 0;
+      foreach (ops[i]) begin
+        late = (ops[i].rsp_edge - ops[0].first_edge) - (twins[i].rsp_edge - twins[0].first_edge);
+        if (late - late_before > stall_run) stall_run = late - late_before;
+        late_before = late;
+      end
+      stall = late_before;
+      if (stall_run > RESPIN_LIMIT) fail($sformatf("the core stalled %0d cycles running beside a DMA access", stall_run));
+    endtask
+
+    // worst refused cycles, stall cycles for one use of the way and stall run of one kind of access
+    class respin_worst;
+      int wait_cycles;
+      real stall_use;
+      int stall_run;
+
+      function void add(int refused, int stall, int uses, int run);
+        if (refused > wait_cycles) wait_cycles = refused;
+        if (real'(stall) / real'(uses) > stall_use) stall_use = real'(stall) / real'(uses);
+        if (run > stall_run) stall_run = run;
+      endfunction
+
+      function string text();
+        return $sformatf("refused %0d, core stall %0.2f cycles for each use of the way and %0d running",
+                         wait_cycles, stall_use, stall_run);
+      endfunction
+    endclass
+
+    function void respin_keep(respin_worst worst, bit write, bit full);
+      if (!write && worst.wait_cycles > respin_read_wait) respin_read_wait = worst.wait_cycles;
+      if (write && worst.wait_cycles > respin_write_wait) respin_write_wait = worst.wait_cycles;
+      if (worst.stall_run > respin_stall_run) respin_stall_run = worst.stall_run;
+      if (worst.stall_use > respin_stall_use) respin_stall_use = worst.stall_use;
+      if (!full) return;
+      if (worst.wait_cycles > respin_full_wait) respin_full_wait = worst.wait_cycles;
+      if (worst.stall_run > respin_full_run) respin_full_run = worst.stall_run;
+      if (worst.stall_use > respin_full_use) respin_full_use = worst.stall_use;
+    endfunction
+
+    task respin_stream(string name, int kind, int reads, int writes);
+      bit write;
+      int refused;
+      int stall;
+      int stall_run;
+      int uses;
+      bit full;
+      respin_worst read;
+      respin_worst full_write;
+      respin_worst merge_write;
+      read = new();
+      full_write = new();
+      merge_write = new();
+      while (reads + writes > 0) begin
+        write = $urandom_range(reads + writes - 1) < writes;
+        if (write) writes--;
+        else reads--;
+        respin_trial(kind, write, refused, stall, stall_run, uses, full);
+        if (!write) read.add(refused, stall, uses, stall_run);
+        else if (full) full_write.add(refused, stall, uses, stall_run);
+        else merge_write.add(refused, stall, uses, stall_run);
+      end
+      $display("respin (a) beside %s, DMA reads: %s", name, read.text());
+      $display("respin (a) beside %s, DMA writes with every strobe set: %s", name, full_write.text());
+      $display("respin (a) beside %s, DMA writes with some strobes clear: %s", name, merge_write.text());
+      respin_keep(read, 1'b0, 1'b0);
+      respin_keep(full_write, 1'b1, 1'b1);
+      respin_keep(merge_write, 1'b1, 1'b0);
+    endtask
+
+    // A load, a full store and a load of one word, with a DMA access to it at an offset in
+    // cycles. A write may fall in any of the four gaps of the core's three accesses.
+    task respin_word(bit write, int row, int offset);
+      core_op first;
+      core_op store;
+      core_op second;
+      core_op last;
+      dma_burst burst;
+      word_t old_word;
+      word_t old_dma;
+      word_t new_dma;
+      strb_t mask;
+      int refused;
+      void'(core_store(0, spm_addr(1, row)));
+      wait_cores();
+      void'(model.spm.agrees(0, 1, row, '0, old_word, mask));
+      burst = respin_make(write, row);
+      burst.record = 1'b1;
+      if (offset >= 0) respin_issue(burst);
+      cycles(offset < 0 ? -offset : offset);
+      first = core_load(0, spm_addr(1, row));
+      store = core_store(0, spm_addr(1, row));
+      second = core_load(0, spm_addr(1, row));
+      first.record = write;
+      store.record = write;
+      second.record = write;
+      if (offset < 0) respin_issue(burst);
+      wait_burst(burst, 2000);
+      refused = respin_refused(burst);
+      if (refused > respin_row_wait) respin_row_wait = refused;
+      wait_cores();
+
+      if (!write) begin
+        if (burst.rresp[0] != RESP_OKAY) fail("a DMA read beside the core's load, store and load was refused");
+        if (burst.rdata[0] != old_word && burst.rdata[0] != store.data)
+          fail($sformatf("DMA read beside a core store returns 0x%032h, neither the old 0x%032h nor the new 0x%032h",
+                         burst.rdata[0], old_word, store.data));
+        return;
+      end
+
+      if (burst.bresp != RESP_OKAY || store.err) fail("a DMA write or core store on one scratchpad word was refused");
+      last = core_load(0, spm_addr(1, row));
+      last.record = 1'b1;
+      wait_cores();
+      old_dma = merge_bytes(old_word, burst.data[0], burst.strb[0]);
+      new_dma = merge_bytes(store.data, burst.data[0], burst.strb[0]);
+      if (!(first.rdata == old_dma && second.rdata == store.data && last.rdata == store.data) &&
+          !(first.rdata == old_word && second.rdata == store.data && last.rdata == store.data) &&
+          !(first.rdata == old_word && second.rdata == new_dma && last.rdata == new_dma) &&
+          !(first.rdata == old_word && second.rdata == store.data && last.rdata == new_dma))
+        fail($sformatf("DMA write 0x%032h (strobes %04h) between a load, a store of 0x%032h and a load of a word of 0x%032h: the loads return 0x%032h, 0x%032h and then 0x%032h, which no order gives",
+                       burst.data[0], burst.strb[0], store.data, old_word, first.rdata, second.rdata, last.rdata));
+      model.spm.write(0, 1, row, last.rdata, 16'hffff);
+    endtask
+
+    // A DMA access to the row of a core store that waits in the buffer while the core loads the
+    // way in every cycle, which forces no drain. The store must drain within the DMA's wait.
+    task respin_row_loads(bit write, strb_t strb, int row);
+      dma_burst burst;
+      int refused;
+      void'(core_store(0, spm_addr(1, row)));
+      for (int i = 0; i < 100; i++) void'(core_load(0, spm_addr(1, $urandom_range(31))));
+      cycles(2);
+      burst = respin_make(write, row);
+      if (write) burst.strb[0] = strb;
+      respin_issue(burst);
+      wait_burst(burst, 2000);
+      refused = respin_refused(burst);
+      if (refused > respin_row_wait) respin_row_wait = refused;
+      if (core_idle(0)) fail($sformatf("the core's loads ended before the DMA access to row %0d was answered", row));
+      wait_cores();
+    endtask
+
+    task test_respin_a();
+      dma_burst burst;
+      set_spm_base(SPM_BASE_MAIN);
+      repart_start(0, 1, 1'b1);
+      repart_wait(0);
+      for (int r = 0; r < 32; r++) void'(core_store(0, spm_addr(1, r)));
+      void'(dma_push(1'b1, 0, 1, 64 * 16, 4, 192));
+      wait_all();
+
+      // each access alone
+      burst = respin_make(1'b0, 200);
+      respin_issue(burst);
+      wait_burst(burst);
+      respin_read_alone = burst.end_edge - burst.addr_edge;
+      burst = respin_make(1'b1, 201);
+      respin_issue(burst);
+      wait_burst(burst);
+      respin_write_alone = burst.end_edge - burst.addr_edge;
+
+      respin_stream("loads", 0, 100, 100);
+      respin_stream("loads and full stores", 1, 50, 50);
+      respin_stream("loads and narrow stores", 2, 50, 50);
+      respin_stream("a load, a load and a full store", 3, 50, 50);
+
+      // the DMA's row with a core store ahead of it
+      for (int k = -3; k <= 3; k++) begin
+        respin_word(1'b0, 120 + k, k);
+        respin_word(1'b1, 130 + k, k);
+      end
+      respin_row_loads(1'b0, '0, 40);
+      respin_row_loads(1'b1, 16'hffff, 41);
+      respin_row_loads(1'b1, 16'h00f0, 42);
+      $display("respin (a) on the row of a core store: DMA accesses refused %0d cycles", respin_row_wait);
+
+      wait_all();
+      dma_rows_check(0, 1, 0, 32);
+      dma_rows_check(0, 1, 64, 192);
+      $display("FIGURE dma_read_wait %0d", respin_read_wait);
+      $display("FIGURE dma_write_wait %0d", respin_write_wait);
+      $display("FIGURE core_stall_run %0d", respin_stall_run);
+      $display("FIGURE core_stall_per_dma %0.2f", respin_stall_use);
+      $display("FIGURE dma_row_wait %0d", respin_row_wait);
+      $display("FIGURE full_write_wait %0d", respin_full_wait);
+      $display("FIGURE full_write_stall_run %0d", respin_full_run);
+      $display("FIGURE full_write_stall_per_dma %0.2f", respin_full_use);
+      check_settled();
+    endtask
+
+    // WRITES BESIDE LOADS AND NARROW STORES
+    // Core 0 has a request for rows 0 to 127 of way 1 in every cycle, loads and narrow stores at
+    // random. Single DMA writes to rows 128 to 255 of the way follow each other 2 to 9 cycles after
+    // the previous response. The stream is then run alone, and its extra stall cycles are held
+    // against the DMA's uses of the way: one for a write with every strobe set, and two for a write
+    // that reads its word to merge.
+    localparam int RESPIN_STREAM_OPS = 8000;
+    localparam int RESPIN_STREAM_WRITES = 600;
+
+    task test_respin_a_writes();
+      core_op ops[$];
+      core_op twins[$];
+      dma_burst burst;
+      int alone;
+      int refused;
+      int most_refused;
+      int late_writes;
+      int uses;
+      int with_dma;
+      int without_dma;
+      int extra;
+      set_spm_base(SPM_BASE_MAIN);
+      repart_start(0, 1, 1'b1);
+      repart_wait(0);
+      for (int r = 0; r < 128; r++) void'(core_store(0, spm_addr(1, r)));
+      void'(dma_push(1'b1, 0, 1, 128 * 16, 4, 128));
+      wait_all();
+
+      burst = respin_make(1'b1, 255);
+      respin_issue(burst);
+      wait_burst(burst);
+      alone = burst.end_edge - burst.addr_edge;
+
+      // with the DMA
+      for (int i = 0; i < RESPIN_STREAM_OPS; i++) begin
+        if ($urandom_range(1) == 0) ops.push_back(core_load(0, spm_addr(1, $urandom_range(127))));
+        else ops.push_back(core_store(0, spm_addr(1, $urandom_range(127)), random_narrow()));
+      end
+      most_refused = 0;
+      late_writes = 0;
+      uses = 0;
+      for (int k = 0; k < RESPIN_STREAM_WRITES; k++) begin
+        cycles($urandom_range(9, 2));
+        burst = respin_make(1'b1, 128 + $urandom_range(127));
+        respin_issue(burst);
+        wait_burst(burst);
+        refused = burst.end_edge - burst.addr_edge - alone;
+        if (refused > most_refused) most_refused = refused;
+        if (refused > 3) late_writes++;
+        uses += burst.strb[0] == 16'hffff ? 1 : 2;
+      end
+      if (core_idle(0)) fail("the core stream ended before the last DMA write");
+      wait_cores(4 * RESPIN_STREAM_OPS);
+      with_dma = ops[RESPIN_STREAM_OPS - 1].rsp_edge - ops[0].first_edge;
+
+      // alone
+      cycles(8);
+      foreach (ops[i]) twins.push_back(core_push(0, ops[i].we, ops[i].addr, ops[i].strb));
+      wait_cores(4 * RESPIN_STREAM_OPS);
+      without_dma = twins[RESPIN_STREAM_OPS - 1].rsp_edge - twins[0].first_edge;
+      extra = with_dma - without_dma;
+
+      $display("respin (a) beside loads and narrow stores: %0d DMA writes, %0d refused over 3 cycles, at most %0d; core stall %0d cycles over the stream alone for %0d uses of the way",
+               RESPIN_STREAM_WRITES, late_writes, most_refused, extra, uses);
+      wait_all();
+      dma_rows_check(0, 1, 0, 256);
+      $display("FIGURE stream_write_wait %0d", most_refused);
+      $display("FIGURE stream_stall_per_use %0.2f", real'(extra) / real'(uses));
+      if (most_refused > 3)
+        fail($sformatf("%0d of %0d DMA writes beside loads and narrow stores to their way were refused over 3 cycles, up to %0d",
+                       late_writes, RESPIN_STREAM_WRITES, most_refused));
+      if (extra > uses)
+        fail($sformatf("the core stalled %0d cycles more beside %0d DMA writes than alone, for %0d uses of the way",
+                       extra, RESPIN_STREAM_WRITES, uses));
+      check_settled();
+    endtask
+
+    // WRITE BURSTS BESIDE LOADS AND FULL STORES
+    // Way 1 of partition 3 is scratchpad and written once. Core 3 presents a request to rows 0 to 127
+    // of the way in every cycle, loads and full stores at random, half each. From cycle 20 the DMA
+    // writes rows 128 to 239 of the way in 16-beat bursts with every strobe set, each burst after the
+    // previous one's response, while more than 300 core requests remain. The same stream is then
+    // presented alone. Each beat whose data the port took before the stream's last request is one
+    // use of the way by the DMA, and the core's stalled cycles over those of the stream alone may be
+    // at most one for each.
+    localparam int RESPIN_BURST_OPS = 3000;
+    localparam int RESPIN_BURST_TAIL = 300;
+
+    task test_respin_a_bursts();
+      core_op ops[$];
+      core_op twins[$];
+      dma_burst write;
+      int stalls;
+      int alone;
+      int beats;
+      int k;
+      int start;
+      set_spm_base(SPM_BASE_MAIN);
+      repartition(3, 1, 1'b1);
+      for (int r = 0; r < 256; r++) void'(core_store(3, spm_addr(1, r)));
+      wait_all();
+
+      // with the DMA
+      for (int i = 0; i < RESPIN_BURST_OPS; i++)
+        ops.push_back(core_push(3, 1'($urandom_range(1)), spm_addr(1, $urandom_range(127))));
+      cycles(20);
+      k = 0;
+      beats = 0;
+      while (!ops[RESPIN_BURST_OPS - 1 - RESPIN_BURST_TAIL].accepted) begin
+        write = dma_make(1'b1, 3, 1, (128 + 16 * (k % 7)) * 16, 4, 16);
+        foreach (write.strb[i]) write.strb[i] = 16'hffff;
+        dma_write_queue.push_back(write);
+        start = edge_num;
+        while (!write.done && !write.dropped) begin
+          if (edge_num - start > 5000) fail($sformatf("DMA burst at 0x%04h not answered after 5000 edges", write.addr));
+          if (!ops[RESPIN_BURST_OPS - 1].accepted) beats = 16 * k + write.beats_sent;
+          @(posedge clk);
+        end
+        k++;
+      end
+      wait_core(3);
+      stalls = 0;
+      foreach (ops[i]) stalls += ops[i].accept_edge - ops[i].first_edge;
+
+      // alone
+      cycles(8);
+      foreach (ops[i]) twins.push_back(core_push(3, ops[i].we, ops[i].addr, ops[i].strb));
+      wait_core(3);
+      alone = 0;
+      foreach (twins[i]) alone += twins[i].accept_edge - twins[i].first_edge;
+
+      $display("respin (a) beside loads and full stores at random: core 3 stalled %0d cycles in %0d requests beside DMA write bursts with every strobe set (%0d beats taken in %0d bursts), %0d alone",
+               stalls, RESPIN_BURST_OPS, beats, k, alone);
+      $display("FIGURE burst_stream_stall_per_use %0.2f", beats > 0 ? real'(stalls - alone) / real'(beats) : 0.0);
+      if (beats == 0) fail("no DMA beat was taken while the core stream ran");
+      if (stalls - alone > beats)
+        fail($sformatf("core 3 stalled %0d cycles in %0d requests (loads and full stores at random) to rows 0 to 127 of scratchpad way 1, %0d more than alone, beside %0d beats of DMA write bursts with every strobe set to rows 128 to 239 of the way, expected at most one for each beat",
+                       stalls, RESPIN_BURST_OPS, stalls - alone, beats));
+      wait_all();
+      dma_rows_check(3, 1, 0, 256);
+      check_settled();
+    endtask
+
     // RUN
     task initial_reset();
       rst_n_next = 1'b0;
@@ -2977,6 +3414,13 @@
         "registers": test_registers();
         "protocol": test_protocol();
         "flush_dma": test_flush_dma();
+        "respin_a": begin
+          test_respin_a();
+          restart();
+          test_respin_a_writes();
+          restart();
+          test_respin_a_bursts();
+        end
 
         // single phases, for a run of one rule alone
         "store_dma": test_store_dma();
@@ -2990,6 +3434,8 @@
         "dma_rready_low": test_dma_rready_low();
         "cfg_reset_edge": test_cfg_reset_edge();
         "empty_store": test_empty_store();
+        "respin_a_writes": test_respin_a_writes();
+        "respin_a_bursts": test_respin_a_bursts();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
