diff -ruN a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -2865,6 +2865,259 @@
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
+    int respin_stall_access;
+    int respin_full_wait;
+    int respin_full_run;
+    int respin_full_stall;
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
+    task respin_trial(int kind, bit write, output int refused, output int stall, output int stall_run, output bit full);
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
+    task respin_stream(string name, int kind, int reads, int writes);
+      bit write;
+      int refused;
+      int stall;
+      int stall_run;
+      int read_wait;
+      int write_wait;
+      int most_run;
+      int most_stall;
+      bit full;
+      int full_wait;
+      int full_run;
+      int full_stall;
+      read_wait = 0;
+      write_wait = 0;
+      most_run = 0;
+      most_stall = 0;
+      full_wait = 0;
+      full_run = 0;
+      full_stall = 0;
+      while (reads + writes > 0) begin
+        write = $urandom_range(reads + writes - 1) < writes;
+        if (write) writes--;
+        else reads--;
+        respin_trial(kind, write, refused, stall, stall_run, full);
+        if (full) begin
+          if (refused > full_wait) full_wait = refused;
+          if (stall_run > full_run) full_run = stall_run;
+          if (stall > full_stall) full_stall = stall;
+        end
+        if (write && refused > write_wait) write_wait = refused;
+        if (!write && refused > read_wait) read_wait = refused;
+        if (stall_run > most_run) most_run = stall_run;
+        if (stall > most_stall) most_stall = stall;
+      end
+      $display("respin (a) beside %s: refused cycles %0d for a DMA read and %0d for a write, core stall cycles %0d running and %0d for one access",
+               name, read_wait, write_wait, most_run, most_stall);
+      $display("respin (a) beside %s, writes with every strobe set: refused cycles %0d, core stall cycles %0d running and %0d for one access",
+               name, full_wait, full_run, full_stall);
+      if (full_wait > respin_full_wait) respin_full_wait = full_wait;
+      if (full_run > respin_full_run) respin_full_run = full_run;
+      if (full_stall > respin_full_stall) respin_full_stall = full_stall;
+      if (read_wait > respin_read_wait) respin_read_wait = read_wait;
+      if (write_wait > respin_write_wait) respin_write_wait = write_wait;
+      if (most_run > respin_stall_run) respin_stall_run = most_run;
+      if (most_stall > respin_stall_access) respin_stall_access = most_stall;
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
+      $display("respin (a) on the row of a core store: DMA accesses refused %0d cycles", respin_row_wait);
+
+      wait_all();
+      dma_rows_check(0, 1, 0, 32);
+      dma_rows_check(0, 1, 64, 192);
+      $display("FIGURE dma_read_wait %0d", respin_read_wait);
+      $display("FIGURE dma_write_wait %0d", respin_write_wait);
+      $display("FIGURE core_stall_run %0d", respin_stall_run);
+      $display("FIGURE core_stall_per_dma %0d", respin_stall_access);
+      $display("FIGURE dma_row_wait %0d", respin_row_wait);
+      $display("FIGURE full_write_wait %0d", respin_full_wait);
+      $display("FIGURE full_write_stall_run %0d", respin_full_run);
+      $display("FIGURE full_write_stall_per_dma %0d", respin_full_stall);
+      check_settled();
+    endtask
+
     // RUN
     task initial_reset();
       rst_n_next = 1'b0;
@@ -2951,6 +3204,7 @@
         "registers": test_registers();
         "protocol": test_protocol();
         "flush_dma": test_flush_dma();
+        "respin_a": test_respin_a();
 
         // single phases, for a run of one rule alone
         "store_dma": test_store_dma();
