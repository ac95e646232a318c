--- a/rtl/dmc_cmd_tx.sv
+++ b/rtl/dmc_cmd_tx.sv
@@ -43,16 +43,34 @@
     // ------------------------------------------------------------------
     // Lane clock gates
     // ------------------------------------------------------------------
-    logic run_q;
+    // After RUN clears, the clocks run on while a command or a write is
+    // in the pipeline, so that every word and the idle word after it
+    // leave on a forwarded edge.
+    logic                    run_q;
+    logic                    cmd_write;
+    logic [DELAY_STAGES-1:0] delay_valid;
+    logic [2:0]              req_age;
+    logic [1:0]              drain_tail;
+    logic                    lanes_busy;
+
+    assign lanes_busy = (cmd_op != OP_DES) | (|delay_valid) | (|req_age[1:0]) | (|drain_tail);
 
     always_ff @(posedge clk) begin
         if (rst) begin
             run_q <= 1'b0;
         end else begin
-            run_q <= run;
+            run_q <= run | lanes_busy;
         end
     end
 
+    // The last two burst stages sit among the lane flops, so the enable
+    // reads this copy of them instead, which is kept out of the lane band.
+    // It has no reset, so that synthesis does not merge it with the burst
+    // schedule; a core reset clears it through req_age within two cycles.
+    always_ff @(posedge clk) begin
+        drain_tail <= {drain_tail[0], req_age[1]};
+    end
+
     dmc_clk_gate u_gate_ca (
         .clk         (clk),
         .enable      (run_q),
@@ -119,8 +137,8 @@
     // WL - 3 cycles after the command. Its data returns 2 or 3 cycles
     // later, and the first beat enters the lane flops 3 cycles after the
     // request, so it reaches the pins WL cycles after the command.
-    logic                                    cmd_write;
-    logic [DELAY_STAGES-1:0]                 delay_valid;
+    // A stage loads only when a write enters it, so that a write already
+    // in the line keeps its latency when TIMING_WL changes.
     logic [DELAY_STAGES-1:0][WSLOT_BITS-1:0] delay_slot;
 
     assign cmd_write = cmd_op == OP_WR || cmd_op == OP_WRA;
@@ -129,8 +147,8 @@
         for (int i = 0; i < DELAY_STAGES; i++) begin
             if (rst) begin
                 delay_valid[i] <= 1'b0;
-            end else if (wl == 4'(i + WL_MIN)) begin
-                delay_valid[i] <= cmd_write;
+            end else if (wl == 4'(i + WL_MIN) && cmd_write) begin
+                delay_valid[i] <= 1'b1;
             end else if (i == DELAY_STAGES - 1) begin
                 delay_valid[i] <= 1'b0;
             end else begin
@@ -141,7 +159,7 @@
 
     always_ff @(posedge clk) begin
         for (int i = 0; i < DELAY_STAGES; i++) begin
-            if (wl == 4'(i + WL_MIN)) begin
+            if (wl == 4'(i + WL_MIN) && cmd_write) begin
                 delay_slot[i] <= cmd_wslot;
             end else if (i < DELAY_STAGES - 1) begin
                 delay_slot[i] <= delay_slot[i + 1];
@@ -155,7 +173,6 @@
     // ------------------------------------------------------------------
     // Burst schedule
     // ------------------------------------------------------------------
-    logic [2:0] req_age;
     logic       beat0;
     logic       beat1;
 
