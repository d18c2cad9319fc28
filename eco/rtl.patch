--- a/rtl/slice/pea_seq.sv
+++ b/rtl/slice/pea_seq.sv
@@ -59,6 +59,7 @@
   localparam logic [1:0]  SVC_EXCHANGED = 2'd1;
   localparam logic [1:0]  SVC_WRITTEN   = 2'd2;
 
+  localparam logic [1:0]  CAUSE_ILLEGAL = 2'd0;
   localparam logic [1:0]  CAUSE_PORT    = 2'd1;
   localparam logic [1:0]  CAUSE_H_ORDER = 2'd2;
   localparam logic [1:0]  CAUSE_STACK   = 2'd3;
@@ -100,6 +101,8 @@
   logic        condition;
   logic        stall;
   logic        attempt;
+  logic        illegal;
+  logic        rule_broken;
   logic        issue;
   logic        fault;
   logic [1:0]  fault_cause;
@@ -185,6 +188,7 @@
   logic        reply_err;
   logic [31:0] reply_rdata;
   logic        error;
+  logic        illegal_flag;
   logic [1:0]  cause;
   logic        frame_flag;
   logic [8:0]  stop_pc;
@@ -297,6 +301,7 @@
   assign attempt = ir_valid && !stall;
 
   // Error checks
+  assign illegal     = op >= 4'd11;
   assign collision   = read_en && write_valid[WRITE_DELAY-1];
   assign h_write     = write_en && (ir[WR_SRC_HI:WR_SRC_LO] == WSRC_H);
   assign h_reload    = ir[H_OP_HI:H_OP_LO] == HOP_RELOAD;
@@ -308,11 +313,16 @@
                     || ((op == OP_RET)  && (call_depth == 3'd0))
                     || ((op == OP_LOOP) && (loop_depth == 3'd4));
 
-  assign fault = attempt && (collision || h_order_bad || stack_bad);
-  assign issue = attempt && !(collision || h_order_bad || stack_bad);
+  // An illegal word is never issued, and its other checks are not reported,
+  // since the rest of the word has no defined meaning.
+  assign rule_broken = illegal || collision || h_order_bad || stack_bad;
+  assign fault       = attempt && rule_broken;
+  assign issue       = attempt && !rule_broken;
 
   always_comb begin
-    if (collision) begin
+    if (illegal) begin
+      fault_cause = CAUSE_ILLEGAL;
+    end else if (collision) begin
       fault_cause = CAUSE_PORT;
     end else if (h_order_bad) begin
       fault_cause = CAUSE_H_ORDER;
@@ -652,7 +662,7 @@
   // --------------------------------------------------------------------------
   // STATUS and CONTROL
   // --------------------------------------------------------------------------
-  assign status_word  = {7'd0, stop_pc, 11'd0, frame_flag, cause, error, run || drain};
+  assign status_word  = {7'd0, stop_pc, 10'd0, illegal_flag, frame_flag, cause, error, run || drain};
   assign control_word = {7'd0, entry, 14'd0, mesh_e_sel, mesh_w_sel};
 
   assign status_enable = leave_halt || stop || frame_err || status_write || !rst_n;
@@ -667,17 +677,22 @@
   // A FRAME_ERR pulse wins over a clearing write in the same cycle.
   always_ff @(posedge status_clk) begin
     if (!rst_n) begin
-      error      <= 1'b0;
-      cause      <= '0;
-      stop_pc    <= '0;
-      frame_flag <= 1'b0;
+      error        <= 1'b0;
+      illegal_flag <= 1'b0;
+      cause        <= '0;
+      stop_pc      <= '0;
+      frame_flag   <= 1'b0;
     end else begin
       if (leave_halt) begin
-        error <= 1'b0;
-        cause <= '0;
+        error        <= 1'b0;
+        illegal_flag <= 1'b0;
+        cause        <= '0;
       end else if (fault) begin
         error <= 1'b1;
         cause <= fault_cause;
+        if (illegal) begin
+          illegal_flag <= 1'b1;
+        end
       end
       if (stop) begin
         stop_pc <= ir_pc;
