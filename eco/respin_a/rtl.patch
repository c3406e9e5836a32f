diff -ruN a/rtl/part/l1d_bank_arb.sv b/rtl/part/l1d_bank_arb.sv
--- a/rtl/part/l1d_bank_arb.sv
+++ b/rtl/part/l1d_bank_arb.sv
@@ -53,6 +53,7 @@
 
   input  logic                store_room,
   input  logic                dma_store_room,
+  input  logic                dma_entry,      // a DMA store waits in the store buffer
   input  logic                inject_parity,
 
   // macro pins
@@ -85,6 +86,13 @@
   logic       inject_request;   // link pulse, registered
   logic       inject_armed;
   logic       inject_pending;
+  logic       dma_lost;         // the core's request holds the DMA's way, or a store its row
+  logic [2:0] dma_lost_count;   // cycles lost since the DMA's last grant, as a thermometer
+  logic       dma_first;
+  logic       core_request;
+  logic       drain_forced;
+  logic       core_claim;       // the core's request is for the DMA's scratchpad way
+  logic       entry_claimed;    // a DMA store's entry waited beside such a request
 
   // REQUEST DECODE
   always_comb begin
@@ -94,22 +102,50 @@
     end
   end
 
+  // DMA PRIORITY
+  // From its third lost cycle on, the DMA goes ahead of the core and of every drain of its way,
+  // until it is granted. The count has no reset: it clears in every cycle without a DMA request,
+  // and the DMA port holds none in reset.
+  assign core_claim = core_valid && (core_spm_ways & dma_data_rd) != 4'b0;
+  assign dma_lost   = dma_blocked || core_claim;
+
+  always_ff @(posedge clk) begin
+    if (!dma_valid || dma_grant) begin
+      dma_lost_count <= 3'b000;
+    end else if (dma_lost) begin
+      dma_lost_count <= dma_lost_count | {dma_lost_count[1:0], 1'b1};
+    end
+  end
+
+  assign dma_first    = dma_lost_count[2];
+  assign core_request = core_valid && !dma_first;
+
+  // A DMA store's entry that waited beside the core's request for the DMA's way forces the drains in
+  // the next cycle, so that the DMA's entries never fill the buffer while the core holds the way. The
+  // core loses that cycle to the drain. The condition is registered to keep the way compare off the
+  // bank's grant path, and it needs no reset, since the entries are empty from the first reset edge.
+  always_ff @(posedge clk) begin
+    entry_claimed <= dma_entry && core_claim;
+  end
+
+  assign drain_forced = (drain_urgent || entry_claimed) && !dma_first;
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
 
@@ -125,7 +161,7 @@
   // a DMA request that the core's claim does not hold off, since that request takes no cycle.
   assign dma_yield        = dma_data_rd & {4{dma_allowed}} & ~(core_spm_ways & {4{core_live}});
   assign drain_data_grant = drain_valid & ~fill_data_we & ~line_data_req
-                          & ({4{drain_urgent}} | (~core_data_live & ~dma_yield));
+                          & ({4{drain_forced}} | (~core_data_live & ~dma_yield));
   assign drain_grant      = drain_data_grant;
 
   // DMA LANE
diff -ruN a/rtl/part/l1d_part.sv b/rtl/part/l1d_part.sv
--- a/rtl/part/l1d_part.sv
+++ b/rtl/part/l1d_part.sv
@@ -141,6 +141,7 @@
   logic [3:0]        drain_grant;
   logic          store_room;
   logic          dma_store_room;
+  logic          store_dma_entry;
   logic          store_entering;
   logic [3:0]    store_way_busy;
 
@@ -280,6 +281,7 @@
     .dma_grant         (dma_grant),
     .store_room        (store_room),
     .dma_store_room    (dma_store_room),
+    .dma_entry         (store_dma_entry),
     .inject_parity     (inject_parity),
     .tag_ce            (tag_ce),
     .tag_we            (tag_we),
@@ -364,6 +366,7 @@
     .room           (store_room),
     .dma_room       (dma_store_room),
     .entering       (store_entering),
+    .dma_entry      (store_dma_entry),
     .way_busy       (store_way_busy)
   );
 
diff -ruN a/rtl/part/l1d_store_buf.sv b/rtl/part/l1d_store_buf.sv
--- a/rtl/part/l1d_store_buf.sv
+++ b/rtl/part/l1d_store_buf.sv
@@ -46,6 +46,7 @@
   output logic          room,            // for a core store
   output logic          dma_room,        // for a DMA store beside a core store
   output logic          entering,
+  output logic          dma_entry,       // an entry holds a DMA store
   output logic [3:0]    way_busy
 );
 
@@ -241,6 +242,8 @@
                      || (core_slots[0] && core_slots[1] && (core_slots[2] || core_slots[3]))
                      || (core_slots[2] && core_slots[3] && (core_slots[0] || core_slots[1]));
 
+  assign dma_entry = (slot_valid & slot_dma) != 4'b0;
+
   always_comb begin
     way_busy = 4'b0;
     for (int i = 0; i < 4; i++) begin
