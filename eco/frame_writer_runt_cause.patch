--- a/rtl/frame_writer.sv
+++ b/rtl/frame_writer.sv
@@ -165,6 +165,12 @@
   logic        pending_valid;
   logic [5:0]  pending_label;
 
+  // Pending frame that ended before the header unit was free, waiting for
+  // the lookup that gives its drop its first cause
+  logic        late_valid;
+  logic [5:0]  late_label;
+  logic        late_parity;
+
   // Header unit
   header_state_t header_state;
   logic        header_is_open;      // follows the open frame
@@ -250,6 +256,9 @@
   logic       header_done;
   logic       header_free;
   logic       pending_drop;
+  logic       late_take;
+  logic       late_lost;
+  logic       load_late;
   logic       doom_now;
   logic       frame_doomed_total;
   logic       stage_push;
@@ -291,10 +300,14 @@
   assign header_done    = header_bad | header_drop | header_handoff;
   assign header_free    = (header_state == HEADER_IDLE) | header_done;
 
-  // A pending frame that ends before the header unit can take it is dropped
-  // without a lookup. Only frames shorter than the lookup and admission time
-  // get here, so the cause is taken as parity or runt.
-  assign pending_drop = pending_valid & frame_ends & ~header_free;
+  // A pending frame that ends before the header unit takes it is dropped.
+  // Its label and parity wait in the late register for a lookup, so that an
+  // unmapped label or a port at its cap counts before parity and runt. When
+  // the late register is held by an earlier frame, the cause is taken as
+  // parity or runt without a lookup.
+  assign pending_drop = pending_valid & frame_ends & ~load_pending;
+  assign late_take    = pending_drop & (~late_valid | load_late);
+  assign late_lost    = pending_drop & ~late_take;
 
   assign doom_now = open_data & (parity_now | overflow_now | cut_word | pending_drop | (header_is_open & header_bad));
   assign frame_doomed_total = frame_doomed | doom_now;
@@ -330,8 +343,9 @@
 
   assign start_data   = start_word & (start_kind == KIND_DATA);
   assign take_spare   = start_data & ~frame_slot_valid;
-  assign load_pending = header_free & pending_valid;
-  assign load_start   = header_free & ~pending_valid & start_data;
+  assign load_late    = header_free & late_valid;
+  assign load_pending = header_free & ~late_valid & pending_valid;
+  assign load_start   = header_free & ~late_valid & ~pending_valid & start_data;
 
   // ===========================================================================
   // RECEIVE STATE
@@ -372,13 +386,15 @@
       spare_valid      <= 1'b0;
       slot_request_q   <= 1'b0;
       pending_valid    <= 1'b0;
+      late_valid       <= 1'b0;
     end else begin
       frame_open       <= frame_open_next;
       frame_kind       <= frame_kind_next;
       frame_slot_valid <= frame_slot_valid_next;
       spare_valid      <= spare_valid_next;
       slot_request_q   <= ~spare_valid_next & ~leftover_next;
-      pending_valid    <= (start_data & ~load_start) | (pending_valid & ~header_free & ~frame_ends);
+      pending_valid    <= (start_data & ~load_start) | (pending_valid & ~load_pending & ~frame_ends);
+      late_valid       <= (late_valid & ~load_late) | late_take;
 
       if (start_word) begin
         frame_count    <= 5'd1;
@@ -404,6 +420,10 @@
       spare_slot <= slot_grant_id;
     if (start_data)
       pending_label <= word_label;
+    if (late_take) begin
+      late_label  <= pending_label;
+      late_parity <= frame_parity_total;
+    end
   end
 
   // ===========================================================================
@@ -422,6 +442,13 @@
       header_parity   <= 1'b0;
       header_runt     <= 1'b0;
       header_complete <= 1'b0;
+    end else if (load_late) begin
+      // Frame that has ended: looked up and admitted for its cause only
+      header_state    <= HEADER_LOOKUP;
+      header_is_open  <= 1'b0;
+      header_parity   <= late_parity;
+      header_runt     <= 1'b1;
+      header_complete <= 1'b0;
     end else if (load_pending) begin
       // Pending frame, which may end with this very word
       header_state    <= HEADER_LOOKUP;
@@ -477,7 +504,9 @@
   end
 
   always_ff @(posedge clock) begin
-    if (load_pending)
+    if (load_late)
+      header_label <= late_label;
+    else if (load_pending)
       header_label <= pending_label;
     else if (load_start)
       header_label <= word_label;
@@ -778,9 +807,9 @@
   logic [2:0] runt_total;
 
   // Causes found on the frame side, for a pending frame or a configuration frame
-  assign frame_parity_event  = (pending_drop & frame_parity_total) |
+  assign frame_parity_event  = (late_lost & frame_parity_total) |
                                (open_config & frame_ends & frame_parity_total);
-  assign frame_runt_event    = (pending_drop & ~frame_parity_total) |
+  assign frame_runt_event    = (late_lost & ~frame_parity_total) |
                                (open_config & cut_word & ~frame_parity_total);
   assign header_parity_event = header_drop & header_parity;
   assign header_runt_event   = header_drop & ~header_parity;
