diff -ruN a/rtl/part/l1d_bank_arb.sv b/rtl/part/l1d_bank_arb.sv
--- a/rtl/part/l1d_bank_arb.sv
+++ b/rtl/part/l1d_bank_arb.sv
@@ -38,6 +38,8 @@
   // core lane, S1
   input  logic                core_valid,
   input  logic                core_store,
+  input  logic                core_we,        // from the request register, before the address decode
+  input  logic                core_full,      // ... every strobe set
   input  logic [3:0]          core_tag_rd,
   input  logic [3:0]          core_data_rd,
   input  logic [7:0]          core_row,
@@ -47,6 +49,7 @@
   // DMA lane, S1
   input  logic                dma_valid,
   input  logic                dma_store,
+  input  logic                dma_reads,      // a read, or a write that merges into its word
   input  logic [3:0]          dma_data_rd,
   input  logic [3:0]          dma_ways,       // its scratchpad way, whether it reads or not
   input  logic [7:0]          dma_row,
@@ -55,6 +58,7 @@
 
   input  logic                store_room,
   input  logic                dma_store_room,
+  input  logic                dma_entry,      // a DMA store waits in the store buffer
   input  logic                inject_parity,
 
   // macro pins
@@ -88,6 +92,16 @@
   logic       inject_request;   // link pulse, registered
   logic       inject_armed;
   logic       inject_pending;
+  logic [2:0] dma_history;      // the DMA's request was in S1 one, two and three cycles before
+  logic       dma_armed;        // it has been refused long enough to go ahead
+  logic       dma_ahead;        // ... and goes ahead of the core's request in this cycle
+  logic       core_request;
+  logic       core_claim;       // the core's request reads the way of the DMA's last request
+  logic       entry_wait;       // a DMA entry waited beside the core's claim in the cycle before
+  logic       entry_ahead;      // ... and drains ahead of the core's request in this cycle
+  logic       drain_forced;
+  logic       dma_store_tight;  // a DMA store that needs two free entries
+  logic       core_claim_live;  // the core's request claims its scratchpad way against the DMA's
 
   // REQUEST DECODE
   always_comb begin
@@ -97,6 +111,44 @@
     end
   end
 
+  // DMA PRIORITY
+  // A DMA request stays in S1 until it is granted, and the port takes no new request in the cycle
+  // after a grant, so each cycle that a request spent there before this one was refused, whatever
+  // refused it. After three the DMA goes ahead of the core, and a store after two: a core store
+  // granted in the third cycle would take the entry that it needs. The history reads only the
+  // port's valid, which keeps it off the grant's path, and the armed state is a register of its
+  // own, set from the request's store flag in the cycle before, so that it reaches the drains and
+  // the core's request from a flop. The flag is the request's own unless a repartition changes its
+  // way's mode while it waits, which moves the store's earlier turn by a cycle.
+  always_ff @(posedge clk) begin
+    dma_history <= {dma_history[1:0], 1'b1} & {3{dma_valid}};
+    dma_armed   <= dma_valid && (dma_history[1] || (dma_history[0] && dma_store));
+  end
+
+  // A DMA store goes ahead after two cycles only where the core's request holds it off: any
+  // request beside a write that merges, and a core store beside a write of every byte. After three
+  // any request is held, so that a store to the DMA's row can drain and an entry is freed.
+  assign dma_ahead = dma_valid && dma_armed && (dma_history[2] || dma_reads || core_we);
+
+  // A DMA entry drains ahead of the core's entries of its way. One that waited a cycle while the
+  // core's request read the way of the DMA's last request drains in the next, with the core's
+  // request held, and so does one beside a core store that finds no entry, since the way would
+  // stay idle. A full core store reads nothing and leaves the way to the drain, so it is not held.
+  assign core_claim  = core_request && (core_data_rd & dma_ways) != 4'b0;
+  assign entry_ahead = dma_entry && !(core_we && core_full) && (entry_wait || (core_we && !store_room));
+
+  always_ff @(posedge clk) begin
+    entry_wait <= dma_entry && core_claim;
+  end
+
+  // None of these registers has a reset. Each clears at the first edge of a reset, since the DMA
+  // port's valid and the store buffer's entries are clear then.
+  assign core_request = core_valid && !dma_ahead && !entry_ahead;
+
+  // A drain of a full buffer gives way to a DMA access that reads once it goes ahead. The core's
+  // lane keeps the ungated drain, since its request is held then.
+  assign drain_forced = drain_urgent && !dma_armed;
+
   // The engine blocks the core from a held way, and from a requested way once its wait is over.
   assign core_blocked = repart_hold | (repart_hold_req & {4{repart_urgent}});
 
@@ -105,14 +157,14 @@
                        | (core_data_rd & (fill_data_we | line_data_req | core_blocked
                                           | (drain_valid & {4{drain_urgent}})));
 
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
 
@@ -128,21 +180,26 @@
   // a DMA request that the core's claim does not hold off, since that request takes no cycle.
   assign dma_yield        = dma_data_rd & {4{dma_allowed}} & ~(core_spm_ways & {4{core_live}});
   assign drain_open       = drain_valid & ~fill_data_we & ~line_data_req & ({4{drain_urgent}} | ~core_data_live);
-  assign drain_data_grant = drain_open & ({4{drain_urgent}} | ~dma_yield);
+  assign drain_data_grant = drain_open & ({4{drain_forced}} | ~dma_yield);
   assign drain_grant      = drain_data_grant;
 
   // The store buffer counts these drains as done when it decides whether a DMA store has room,
   // since a DMA request decides only the drain of its own way.
-  assign drain_sure       = drain_open & ({4{drain_urgent}} | ~dma_data_rd);
+  assign drain_sure       = drain_open & ({4{drain_forced}} | ~dma_data_rd);
 
   // DMA LANE
-  // Any core access to a scratchpad way claims that way against every DMA access to it, even when
-  // neither reads data, and with the store-buffer match this holds the DMA off a row until the
-  // core's store to it has drained. A DMA write with every strobe set reads nothing, but its entry
-  // drains ahead of the core's entries of its way, so it too waits while the core wants the way.
-  assign dma_allowed    = dma_valid && !dma_blocked && !(dma_store && !dma_store_room);
-  assign dma_conflict   = (dma_data_rd & (fill_data_we | line_data_req | drain_data_grant | core_data_live))
-                        | (core_spm_ways & {4{core_live}} & dma_ways);
+  // Any core access to a scratchpad way claims it against a DMA access that reads, and a core store
+  // claims it against a write of every byte, so with the store-buffer match the DMA is held off a
+  // row until the core's store to it has drained. A full core store claims it only on the DMA's
+  // row: to another row both enter the buffer in one cycle, and the DMA's entry drains first. A
+  // write of every byte reads nothing and is granted beside a core load of its way. A DMA store
+  // needs one free entry only beside a core request that is not a store, or once the DMA has waited
+  // long enough to go ahead, since a core store beside it is then held.
+  assign dma_store_tight = dma_store && !((dma_armed || !(core_valid && core_we)) && store_room);
+  assign dma_allowed     = dma_valid && !dma_blocked && !(dma_store_tight && !dma_store_room);
+  assign core_claim_live = core_live && (dma_reads || (core_store && !(core_full && core_row != dma_row)));
+  assign dma_conflict    = (dma_data_rd & (fill_data_we | line_data_req | drain_data_grant | core_data_live))
+                         | (core_spm_ways & {4{core_claim_live}} & dma_ways);
   assign dma_grant      = dma_allowed && dma_conflict == 4'b0;
 
   // REPARTITION ENGINE
diff -ruN a/rtl/part/l1d_core_port.sv b/rtl/part/l1d_core_port.sv
--- a/rtl/part/l1d_core_port.sv
+++ b/rtl/part/l1d_core_port.sv
@@ -23,6 +23,8 @@
   // S1
   output logic          s1_valid,
   output logic          s1_store,
+  output logic          s1_we,
+  output logic          s1_full,        // every strobe set
   output logic [3:0]    s1_tag_rd,
   output logic [3:0]    s1_data_rd,
   output logic [37:4]   s1_addr,
@@ -77,10 +79,8 @@
   logic         issue;
   logic         stall;
 
-  logic         s1_we;
   logic         s1_in_window;
   logic         s1_fill_err;
-  logic         s1_full;
   logic         s2_full;
   logic         s2_read;
   logic         s1_needs_data;
diff -ruN a/rtl/part/l1d_dma_port.sv b/rtl/part/l1d_dma_port.sv
--- a/rtl/part/l1d_dma_port.sv
+++ b/rtl/part/l1d_dma_port.sv
@@ -18,6 +18,7 @@
   // S1
   output logic                s1_valid,
   output logic                s1_store,
+  output logic                s1_read,         // a read, or a write that merges into its word
   output logic [3:0]          s1_data_rd,
   output logic [3:0]          s1_ways,
   output logic [1:0]          s1_way,
@@ -110,6 +111,7 @@
   assign s1_store   = header_we && way_spm[header_way];
   assign s1_ways    = way_spm & (4'b1 << header_way);
   assign s1_data_rd = s1_ways & {4{header_read}};
+  assign s1_read    = header_read;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/part/l1d_part.sv b/rtl/part/l1d_part.sv
--- a/rtl/part/l1d_part.sv
+++ b/rtl/part/l1d_part.sv
@@ -89,6 +89,8 @@
   // core lane
   logic          core_s1_valid;
   logic          core_s1_store;
+  logic          core_s1_we;
+  logic          core_s1_full;
   logic [3:0]    core_s1_tag_rd;
   logic [3:0]    core_s1_data_rd;
   logic [37:4]   core_s1_addr;
@@ -116,6 +118,7 @@
   // DMA lane
   logic          dma_s1_valid;
   logic          dma_s1_store;
+  logic          dma_s1_read;
   logic [3:0]    dma_s1_data_rd;
   logic [3:0]    dma_s1_ways;
   logic [1:0]    dma_s1_way;
@@ -143,6 +146,7 @@
   logic [3:0]        drain_sure;
   logic          store_room;
   logic          dma_store_room;
+  logic          store_dma_entry;
   logic          store_entering;
   logic [3:0]    store_way_busy;
 
@@ -218,6 +222,8 @@
     .init_done      (init_done),
     .s1_valid       (core_s1_valid),
     .s1_store       (core_s1_store),
+    .s1_we          (core_s1_we),
+    .s1_full        (core_s1_full),
     .s1_tag_rd      (core_s1_tag_rd),
     .s1_data_rd     (core_s1_data_rd),
     .s1_addr        (core_s1_addr),
@@ -270,6 +276,8 @@
     .repart_hold_grant (repart_hold_grant),
     .core_valid        (core_s1_valid),
     .core_store        (core_s1_store),
+    .core_we           (core_s1_we),
+    .core_full         (core_s1_full),
     .core_tag_rd       (core_s1_tag_rd),
     .core_data_rd      (core_s1_data_rd),
     .core_row          (core_s1_addr[11:4]),
@@ -277,6 +285,7 @@
     .core_grant        (core_grant),
     .dma_valid         (dma_s1_valid),
     .dma_store         (dma_s1_store),
+    .dma_reads         (dma_s1_read),
     .dma_data_rd       (dma_s1_data_rd),
     .dma_ways          (dma_s1_ways),
     .dma_row           (dma_s1_row),
@@ -284,6 +293,7 @@
     .dma_grant         (dma_grant),
     .store_room        (store_room),
     .dma_store_room    (dma_store_room),
+    .dma_entry         (store_dma_entry),
     .inject_parity     (inject_parity),
     .tag_ce            (tag_ce),
     .tag_we            (tag_we),
@@ -369,6 +379,7 @@
     .room           (store_room),
     .dma_room       (dma_store_room),
     .entering       (store_entering),
+    .dma_entry      (store_dma_entry),
     .way_busy       (store_way_busy)
   );
 
@@ -493,6 +504,7 @@
     .wdata         (dma_wdata),
     .s1_valid      (dma_s1_valid),
     .s1_store      (dma_s1_store),
+    .s1_read       (dma_s1_read),
     .s1_data_rd    (dma_s1_data_rd),
     .s1_ways       (dma_s1_ways),
     .s1_way        (dma_s1_way),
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
 
@@ -205,7 +206,7 @@
   // An entry drains when no older entry targets its way and its merge is done, so stores to
   // one way leave in program order while the other ways drain beside them. DMA entries go ahead
   // of the core's entries of their way. That order is safe because a DMA store is held in S1
-  // while a core access to its way is in S1, or to its row is in S2 or an entry, so every core
+  // while a core store to its way is in S1, or to its row is in S2 or an entry, so every core
   // entry that it passes is for another row.
   always_comb begin
     for (int i = 0; i < 4; i++) begin
@@ -254,6 +255,8 @@
                      || (core_slots[0] && core_slots[1] && (core_slots[2] || core_slots[3]))
                      || (core_slots[2] && core_slots[3] && (core_slots[0] || core_slots[1]));
 
+  assign dma_entry = (slot_valid & slot_dma) != 4'b0;
+
   always_comb begin
     way_busy = 4'b0;
     for (int i = 0; i < 4; i++) begin
