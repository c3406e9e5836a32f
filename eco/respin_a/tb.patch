diff -ruN a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -2388,6 +2388,119 @@
       reserve_finish();
     endtask
 
+    // RESPIN (A)
+    // A DMA access's refused cycles are its latency over that of the same access alone.
+    int respin_read_alone;
+    int respin_write_alone;
+    int respin_read_wait;
+    int respin_write_wait;
+
+    task respin_measure(dma_burst burst, output int refused);
+      string kind;
+      wait_burst(burst, 5000);
+      kind = burst.write ? "write" : "read";
+      refused = burst.end_edge - burst.addr_edge - (burst.write ? respin_write_alone : respin_read_alone);
+      if (burst.write && refused > respin_write_wait) respin_write_wait = refused;
+      if (!burst.write && refused > respin_read_wait) respin_read_wait = refused;
+      if (refused > (burst.write ? 12 : 11))
+        fail($sformatf("DMA %s of row %0d refused %0d cycles, more than %0d", kind, burst.rows[0], refused,
+                       burst.write ? 12 : 11));
+    endtask
+
+    // loads to the DMA's scratchpad way in every cycle: the DMA loses three cycles, wins the
+    // fourth, and the core's responses have exactly one gap of one cycle
+    task respin_losses();
+      core_op loads[$];
+      dma_burst read;
+      int refused;
+      int gaps;
+      for (int i = 0; i < 24; i++) loads.push_back(core_load(0, spm_addr(1, i)));
+      cycles(6);
+      read = dma_push(1'b0, 0, 1, 200 * 16, 4, 1);
+      respin_measure(read, refused);
+      wait_cores();
+      if (refused != 3) fail($sformatf("DMA read beside a load in every cycle refused %0d cycles, not 3", refused));
+      gaps = 0;
+      for (int i = 1; i < loads.size(); i++) begin
+        if (loads[i].rsp_edge == loads[i - 1].rsp_edge + 2) gaps++;
+        else if (loads[i].rsp_edge != loads[i - 1].rsp_edge + 1)
+          fail($sformatf("core load %0d answered %0d edges after the one before", i, loads[i].rsp_edge - loads[i - 1].rsp_edge));
+      end
+      if (gaps != 1) fail($sformatf("the core's loads stalled %0d times for the DMA, not once", gaps));
+    endtask
+
+    // narrow stores in a row beside DMA writes and reads of the same way
+    task respin_narrow_stores();
+      dma_burst burst;
+      int refused;
+      for (int i = 0; i < 96; i++) void'(core_store(0, spm_addr(1, $urandom_range(31)), random_narrow()));
+      cycles(4);
+      for (int i = 0; i < 8; i++) begin
+        burst = dma_push(1'b1, 0, 1, (64 + i) * 16, 4, 1);
+        respin_measure(burst, refused);
+        burst = dma_push(1'b0, 0, 1, (96 + i) * 16, 4, 1);
+        respin_measure(burst, refused);
+      end
+      wait_cores();
+      for (int r = 0; r < 32; r++) void'(core_load(0, spm_addr(1, r)));
+      wait_cores();
+      dma_rows_check(0, 1, 0, 32);
+      dma_rows_check(0, 1, 64, 64);
+    endtask
+
+    // a load, a full store and a load of one scratchpad word against a DMA read of it
+    task respin_word(int row, int offset);
+      core_op store;
+      dma_burst read;
+      word_t old_word;
+      strb_t mask;
+      int refused;
+      void'(core_store(0, spm_addr(1, row)));
+      wait_cores();
+      void'(model.spm.agrees(0, 1, row, '0, old_word, mask));
+      read = dma_make(1'b0, 0, 1, row * 16, 4, 1);
+      read.record = 1'b1;
+      if (offset >= 0) dma_read_queue.push_back(read);
+      cycles(offset < 0 ? -offset : offset);
+      void'(core_load(0, spm_addr(1, row)));
+      store = core_store(0, spm_addr(1, row));
+      void'(core_load(0, spm_addr(1, row)));
+      if (offset < 0) dma_read_queue.push_back(read);
+      respin_measure(read, refused);
+      wait_cores();
+      if (read.rresp[0] != RESP_OKAY) fail("a DMA read beside the core's load, store and load was refused");
+      if (read.rdata[0] != old_word && read.rdata[0] != store.data)
+        fail($sformatf("DMA read beside a core store returns 0x%032h, neither the old 0x%032h nor the new 0x%032h",
+                       read.rdata[0], old_word, store.data));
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
+      burst = dma_push(1'b0, 0, 1, 200 * 16, 4, 1);
+      wait_burst(burst);
+      respin_read_alone = burst.end_edge - burst.addr_edge;
+      burst = dma_push(1'b1, 0, 1, 201 * 16, 4, 1);
+      wait_burst(burst);
+      respin_write_alone = burst.end_edge - burst.addr_edge;
+
+      respin_losses();
+      respin_narrow_stores();
+      for (int k = -3; k <= 3; k++) respin_word(120 + k, k);
+      wait_all();
+      dma_rows_check(0, 1, 0, 32);
+      dma_rows_check(0, 1, 64, 192);
+      $display("FIGURE dma_read_wait %0d", respin_read_wait);
+      $display("FIGURE dma_write_wait %0d", respin_write_wait);
+      check_settled();
+    endtask
+
     // RUN
     task initial_reset();
       rst_n_next = 1'b0;
@@ -2460,6 +2573,7 @@
         "registers": test_registers();
         "protocol": test_protocol();
         "flush_dma": test_flush_dma();
+        "respin_a": test_respin_a();
 
         // single phases, for a run of one rule alone
         "store_dma": test_store_dma();
