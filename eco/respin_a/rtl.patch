diff -ruN a/rtl/part/l1d_bank_arb.sv b/rtl/part/l1d_bank_arb.sv
--- a/rtl/part/l1d_bank_arb.sv
+++ b/rtl/part/l1d_bank_arb.sv
@@ -55,6 +55,7 @@
 
   input  logic                store_room,
   input  logic                dma_store_room,
+  input  logic                dma_entry,      // a DMA store waits in the store buffer
   input  logic                inject_parity,
 
   // macro pins
@@ -88,6 +89,13 @@
   logic       inject_request;   // link pulse, registered
   logic       inject_armed;
   logic       inject_pending;
+  logic       dma_lost;         // the DMA's request is refused, or its waiting entry lost its way to the core
+  logic [2:0] dma_lost_count;   // lost cycles running, as a thermometer
+  logic       dma_first;
+  logic       core_request;
+  logic       drain_forced;
+  logic       core_claim;       // the core's request reads the way of the DMA's last request
+  logic       entry_held;       // ... while a DMA entry waits
 
   // REQUEST DECODE
   always_comb begin
@@ -97,22 +105,45 @@
     end
   end
 
+  // DMA PRIORITY
+  // After three lost cycles running the core's request is held, for one cycle where a DMA entry
+  // waits and until the grant where a DMA request does. A DMA entry drains ahead of the core's
+  // entries of its way, so that cycle drains the DMA's own store. An entry counts as waiting while
+  // the core's request reads the way of the DMA's last request, since a full store there reads
+  // nothing and leaves the way to the drain. The count has no reset: it clears in every cycle in
+  // which nothing is lost, and in reset the DMA port and the store buffer hold nothing.
+  assign core_claim = core_valid && (core_data_rd & dma_ways) != 4'b0;
+  assign entry_held = dma_entry && core_claim;
+  assign dma_lost   = (dma_valid && !dma_grant) || entry_held;
+
+  always_ff @(posedge clk) begin
+    if (!dma_lost || (dma_first && (!dma_valid || dma_grant))) begin
+      dma_lost_count <= 3'b000;
+    end else begin
+      dma_lost_count <= dma_lost_count | {dma_lost_count[1:0], 1'b1};
+    end
+  end
+
+  assign dma_first    = dma_lost_count[2];
+  assign core_request = core_valid && !dma_first;
+  assign drain_forced = drain_urgent && !dma_first;
+
   // The engine blocks the core from a held way, and from a requested way once its wait is over.
   assign core_blocked = repart_hold | (repart_hold_req & {4{repart_urgent}});
 
   // CORE LANE
   assign core_conflict = (core_tag_rd & (fill_tag_we | line_tag_req | core_blocked))
                        | (core_data_rd & (fill_data_we | line_data_req | core_blocked
-                                          | (drain_valid & {4{drain_urgent}})));
+                                          | (drain_valid & {4{drain_forced}})));
 
-  assign core_grant      = core_valid && (!core_store || store_room) && core_conflict == 4'b0;
+  assign core_grant      = core_request && (!core_store || store_room) && core_conflict == 4'b0;
   assign core_tag_grant  = core_tag_rd & {4{core_grant}};
   assign core_data_grant = core_data_rd & {4{core_grant}};
 
   // Requesters below the core yield to its request rather than to its grant, which keeps the
   // grant off their paths. The core loses such a way only for a cycle: to a fill, a line read
   // or a drain of a full buffer elsewhere, and an engine hold removes its request altogether.
-  assign core_live      = core_valid && ((core_tag_rd | core_data_rd) & core_blocked) == 4'b0;
+  assign core_live      = core_request && ((core_tag_rd | core_data_rd) & core_blocked) == 4'b0;
   assign core_tag_live  = core_tag_rd & {4{core_live}};
   assign core_data_live = core_data_rd & {4{core_live}};
 
@@ -127,13 +158,13 @@
   // cycle which respin (a) forces for the DMA is not taken by a drain of its way. It yields only to
   // a DMA request that the core's claim does not hold off, since that request takes no cycle.
   assign dma_yield        = dma_data_rd & {4{dma_allowed}} & ~(core_spm_ways & {4{core_live}});
-  assign drain_open       = drain_valid & ~fill_data_we & ~line_data_req & ({4{drain_urgent}} | ~core_data_live);
-  assign drain_data_grant = drain_open & ({4{drain_urgent}} | ~dma_yield);
+  assign drain_open       = drain_valid & ~fill_data_we & ~line_data_req & ({4{drain_forced}} | ~core_data_live);
+  assign drain_data_grant = drain_open & ({4{drain_forced}} | ~dma_yield);
   assign drain_grant      = drain_data_grant;
 
   // The store buffer counts these drains as done when it decides whether a DMA store has room,
   // since a DMA request decides only the drain of its own way.
-  assign drain_sure       = drain_open & ({4{drain_urgent}} | ~dma_data_rd);
+  assign drain_sure       = drain_open & ({4{drain_forced}} | ~dma_data_rd);
 
   // DMA LANE
   // Any core access to a scratchpad way claims that way against every DMA access to it, even when
diff -ruN a/rtl/part/l1d_part.sv b/rtl/part/l1d_part.sv
--- a/rtl/part/l1d_part.sv
+++ b/rtl/part/l1d_part.sv
@@ -143,6 +143,7 @@
   logic [3:0]        drain_sure;
   logic          store_room;
   logic          dma_store_room;
+  logic          store_dma_entry;
   logic          store_entering;
   logic [3:0]    store_way_busy;
 
@@ -284,6 +285,7 @@
     .dma_grant         (dma_grant),
     .store_room        (store_room),
     .dma_store_room    (dma_store_room),
+    .dma_entry         (store_dma_entry),
     .inject_parity     (inject_parity),
     .tag_ce            (tag_ce),
     .tag_we            (tag_we),
@@ -369,6 +371,7 @@
     .room           (store_room),
     .dma_room       (dma_store_room),
     .entering       (store_entering),
+    .dma_entry      (store_dma_entry),
     .way_busy       (store_way_busy)
   );
 
diff -ruN a/rtl/part/l1d_store_buf.sv b/rtl/part/l1d_store_buf.sv
--- a/rtl/part/l1d_store_buf.sv
+++ b/rtl/part/l1d_store_buf.sv
@@ -47,6 +47,7 @@
   output logic          room,            // for a core store
   output logic          dma_room,        // for a DMA store beside a core store
   output logic          entering,
+  output logic          dma_entry,       // an entry holds a DMA store
   output logic [3:0]    way_busy
 );
 
@@ -254,6 +255,8 @@
                      || (core_slots[0] && core_slots[1] && (core_slots[2] || core_slots[3]))
                      || (core_slots[2] && core_slots[3] && (core_slots[0] || core_slots[1]));
 
+  assign dma_entry = (slot_valid & slot_dma) != 4'b0;
+
   always_comb begin
     way_busy = 4'b0;
     for (int i = 0; i < 4; i++) begin
