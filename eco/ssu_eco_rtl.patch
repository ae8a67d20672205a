--- a/rtl/ssu_issue.sv
+++ b/rtl/ssu_issue.sv
@@ -54,7 +54,6 @@
   localparam logic [2:0] KIND_LOOKUP = 3'd4;
 
   localparam logic [1:0] STATUS_OK = 2'd0;
-  localparam logic [1:0] STATUS_START = 2'd1;
   localparam logic [1:0] STATUS_HALF = 2'd2;
   localparam logic [1:0] STATUS_BAD = 2'd3;
 
@@ -222,16 +221,35 @@
       status = STATUS_BAD;
     end else if (head_op != 2'd2 && !half_ok) begin
       status = STATUS_HALF;
-    end else if (head_op == 2'd1 && start_low) begin
-      status = STATUS_START;
     end else if (head_op == 2'd0 && pos_beat[8]) begin
       status = STATUS_BAD;
     end
   end
 
+  // Start below 1 moved to code point 1, length shortened by 1 - S
+  // The clipped values are selected after the base adders. The directory
+  // address has little setup slack, and the select is ready well before the sum.
+  logic        clip;
+  logic [16:0] clip_length;
+  logic        clip_empty;
+  logic [15:0] issue_target;
+  logic [15:0] issue_available;
+  logic [15:0] issue_length;
+  logic        issue_empty;
+
+  assign clip = (head_op == 2'd1) & start_low;
+  assign clip_length = {1'b0, sub_length} + {sub_start[15], sub_start} - 17'd1;
+  assign clip_empty = clip_length[16] | (clip_length[15:0] == 16'd0) | (sub_strlen == 15'd0);
+  assign issue_target = clip ? {2'd0, sub_base, 4'd0} : target;
+  assign issue_available = clip ? {1'b0, sub_strlen} : available;
+  assign issue_length = clip ? clip_length[15:0] : sub_length;
+  assign issue_empty = clip ? clip_empty : sub_empty;
+
   // Directory read for the start or the looked-up end
-  assign directory_read_enable = lookup_go | (query_go & (head_op == 2'd1) & (status == STATUS_OK) & ~sub_empty);
-  assign directory_read_row = lookup_go ? lookup_pending_target[13:6] : target[13:6];
+  // A clipped query reads the directory even when its range is empty. This keeps
+  // the length adder off the enable, and the empty flag still stops the index read.
+  assign directory_read_enable = lookup_go | (query_go & (head_op == 2'd1) & (status == STATUS_OK) & (clip | ~sub_empty));
+  assign directory_read_row = lookup_go ? lookup_pending_target[13:6] : issue_target[13:6];
 
   // Stage 1 registers
   logic [2:0]  kind_1;
@@ -265,10 +283,10 @@
       kind_1 <= kind;
       status_1 <= status;
       tag_1 <= head[3:0];
-      target_1 <= target;
-      available_1 <= available;
-      length_1 <= sub_length;
-      empty_1 <= sub_empty;
+      target_1 <= issue_target;
+      available_1 <= issue_available;
+      length_1 <= issue_length;
+      empty_1 <= issue_empty;
       beat_1 <= pos_beat[7:0];
       offset_1 <= pos_offset[5:0];
       base_1 <= pos_base;
