diff -ru a/rtl/bcp_engine.sv b/rtl/bcp_engine.sv
--- a/rtl/bcp_engine.sv
+++ b/rtl/bcp_engine.sv
@@ -400,6 +400,9 @@
     logic            local_valid;
     local_op_t       local_op;
     logic            local_done;
+    logic [TAG_BITS-1:0] reserve_tag;
+    logic [1:0]      reserve_source;
+    logic [8:0]      reserve_slot;
 
     bcp_watch_bank #(
       .NUM_VARS  (NUM_VARS),
@@ -425,6 +428,9 @@
       .response_walker  (response_walker[bank]),
       .response_tag     (response_tag[bank]),
       .response_outcome (response_outcome[bank]),
+      .reserve_tag      (reserve_tag),
+      .reserve_source   (reserve_source),
+      .reserve_slot     (reserve_slot),
       .handback_valid   (handback_valid),
       .handback         (handback),
       .local_valid      (local_valid),
@@ -489,6 +495,9 @@
       .response_valid   (walker_response_valid[bank]),
       .response_tag     (walker_response_tag),
       .response_outcome (walker_response_outcome),
+      .reserve_tag      (reserve_tag),
+      .reserve_source   (reserve_source),
+      .reserve_slot     (reserve_slot),
       .handback_valid   (handback_valid),
       .handback         (handback),
       .local_valid      (local_valid),
diff -ru a/rtl/bcp_walker.sv b/rtl/bcp_walker.sv
--- a/rtl/bcp_walker.sv
+++ b/rtl/bcp_walker.sv
@@ -45,6 +45,11 @@
   input  logic [3:0][TAG_BITS-1:0] response_tag,
   input  logic [3:0][1:0] response_outcome,
 
+  // reserved slot of a hand-back visit whose insert heads the own bank's queue
+  input  logic [TAG_BITS-1:0] reserve_tag,
+  input  logic [1:0]      reserve_source,
+  output logic [8:0]      reserve_slot,
+
   // hand-backs from the own bank
   input  logic            handback_valid,
   input  handback_t       handback,
@@ -248,6 +253,7 @@
   logic                slot_watch [VISITS];
   logic [3:0]          slot_candidate [VISITS];
   logic [10:0]         slot_candidate_literal [VISITS];
+  logic                slot_within [VISITS];
   logic                slot_no_space [VISITS];
   logic [1:0]          slot_no_space_bank [VISITS];
 
@@ -785,9 +791,10 @@
     if (ring_count != '0) begin
       // a slot whose swap or unlock leaves in this cycle retires with it
       if (slot_state[retire_slot] == SLOT_MOVED || (slot_state[retire_slot] == SLOT_SWAP && command_send && command_slot == retire_slot)) begin
-        // a hand-back that moves on gives back the entry that its bank reserved for it
+        // A hand-back that moves to another bank gives back the entry that its bank reserved for it. One
+        // that moves within the bank took that entry along and releases nothing.
         retire_unlink = !slot_handback[retire_slot];
-        retire_release = slot_handback[retire_slot];
+        retire_release = slot_handback[retire_slot] && !slot_within[retire_slot];
         retire_moved = 1'b1;
         retire_ready = local_free;
       end else if (slot_state[retire_slot] == SLOT_KEPT || (slot_state[retire_slot] == SLOT_UNLOCK && command_send && command_slot == retire_slot)) begin
@@ -1117,8 +1124,14 @@
     end
 
     assign slot_candidate_literal[slot] = candidate_literal;
+
+    // the placed insert's literal is in the own bank, compared ahead of the retire select
+    assign slot_within[slot] = candidate_literal[1:0] == 2'(INDEX);
   end
 
+  // a hand-back visit's insert into the own bank takes the visit's reserved slot along
+  assign reserve_slot = (reserve_source == 2'(INDEX) && slot_handback[reserve_tag]) ? slot_location[reserve_tag] : '0;
+
   assign idle = ring_count == '0 && handback_count == '0 && queue_count == 3'd0 && chase == CHASE_IDLE
                 && !test_valid && !clause_valid && !insert_valid && !local_valid && !event_valid;
 
diff -ru a/rtl/bcp_watch_bank.sv b/rtl/bcp_watch_bank.sv
--- a/rtl/bcp_watch_bank.sv
+++ b/rtl/bcp_watch_bank.sv
@@ -31,6 +31,11 @@
   output logic [TAG_BITS-1:0] response_tag,
   output logic [1:0]      response_outcome,
 
+  // reserved slot brought by the insert at the head of the queue, or 0
+  output logic [TAG_BITS-1:0] reserve_tag,
+  output logic [1:0]      reserve_source,
+  input  logic [8:0]      reserve_slot,
+
   // hand-back to the own walker
   output logic            handback_valid,
   output handback_t       handback,
@@ -84,6 +89,8 @@
 
   assign head_insert = queue_entry[0];
   assign head_source = queue_source[0];
+  assign reserve_tag = head_insert.tag;
+  assign reserve_source = head_source;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -396,6 +403,8 @@
 
   logic        handback_now;
   logic        handback_reserve;
+  logic        reserved;
+  logic [8:0]  take_slot;
   logic        insert_space;
   logic        candidate_stale;
   logic        insert_request;
@@ -408,11 +417,14 @@
 
   // An insert or a hand-back takes its entry in the cycle in which it is decided, and a bank with no
   // free entry answers no space instead. The allocation candidate is refreshed a cycle after each take
-  // or load write, so no insert or hand-back is decided in that cycle.
+  // or load write, so no insert or hand-back is decided in that cycle. A hand-back visit of the own
+  // walker that moves within the bank brings its reserved slot and takes none.
+  assign reserved = reserve_slot != '0;
+  assign take_slot = reserved ? reserve_slot : allocate_slot;
   assign handback_now = state == PORT_IDLE && !load_valid && lookup_valid && lookup_record && !candidate_stale;
-  assign handback_reserve = handback_now && allocate_kind != ALLOCATE_NONE;
+  assign handback_reserve = handback_now && insert_space;
   assign insert_request = lookup_valid && !lookup_record && !candidate_stale;
-  assign insert_space = allocate_kind != ALLOCATE_NONE;
+  assign insert_space = allocate_kind != ALLOCATE_NONE || reserved;
   assign local_request = local_valid && !local_busy;
 
   // The walk read goes first, because every visit comes from it and a walk stops by itself once its
@@ -538,7 +550,7 @@
     end
   end
 
-  assign free_take = (start_insert && insert_space) || handback_reserve;
+  assign free_take = ((start_insert && insert_space) || handback_reserve) && !reserved;
   assign free_take_slot = allocate_slot;
   assign free_set = state == PORT_UNLINK_WRITE;
   assign free_set_slot = burst_slot;
@@ -623,8 +635,11 @@
       burst_field <= head_insert.head_field;
       burst_blocker <= head_insert.blocker;
       burst_clause <= head_insert.clause;
-      burst_slot <= allocate_slot;
-      entry_kind <= insert_partner_free ? ALLOCATE_EMPTY
+      burst_slot <= take_slot;
+      // A brought slot always reads its row first, which keeps the lookup of its partner's free bit off the
+      // path from the walker's slot select. The read is correct whatever the partner half holds.
+      entry_kind <= reserved ? ALLOCATE_READ
+                    : insert_partner_free ? ALLOCATE_EMPTY
                     : (last_valid && last_row == allocate_slot[8:1]) ? ALLOCATE_LAST : ALLOCATE_READ;
     end
     if (start_local) begin
@@ -704,7 +719,7 @@
     handback.head <= head_insert.head;
     handback.blocker <= head_insert.blocker;
     handback.clause <= head_insert.clause;
-    handback.slot <= allocate_slot;
+    handback.slot <= take_slot;
   end
 
   assign idle = state == PORT_IDLE && queue_count == 2'd0 && !local_busy && !response_valid && !handback_valid;
