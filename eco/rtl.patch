diff -ruN a/rtl/dmc.sv b/rtl/dmc.sv
--- a/rtl/dmc.sv	2026-12-24 05:34:47.318663579 +0000
+++ b/rtl/dmc.sv	2026-12-24 05:35:05.140859795 +0000
@@ -144,6 +144,12 @@
     logic         tmpl_channel;
     logic [6:0]   tmpl_index;
     logic [63:0]  tmpl_data;
+    logic [3:0]   ref_owed_a;
+    logic [3:0]   ref_owed_b;
+    logic         ref_lost_a;
+    logic         ref_lost_b;
+    logic         lost_clear_a;
+    logic         lost_clear_b;
 
     dmc_cfg u_cfg (
         .clk             (cfg_clk),
@@ -178,6 +184,12 @@
         .ready_b         (ready_b),
         .rx_reset_core_a (rx_reset_core_a),
         .rx_reset_core_b (rx_reset_core_b),
+        .ref_owed_a      (ref_owed_a),
+        .ref_owed_b      (ref_owed_b),
+        .ref_lost_a      (ref_lost_a),
+        .ref_lost_b      (ref_lost_b),
+        .lost_clear_a    (lost_clear_a),
+        .lost_clear_b    (lost_clear_b),
         .tmpl_req        (tmpl_req),
         .tmpl_channel    (tmpl_channel),
         .tmpl_index      (tmpl_index),
@@ -406,6 +418,7 @@
     slot_kind_t        slot_kind_a;
     logic [BANKS-1:0]  slot_banks_a;
     logic              slot_end_a;
+    logic [15:0]       slot_left_a;
     logic              carry_open_a;
     logic              crit_slot_ended_a;
 
@@ -426,6 +439,7 @@
         .slot_kind       (slot_kind_a),
         .slot_banks      (slot_banks_a),
         .slot_end        (slot_end_a),
+        .slot_left       (slot_left_a),
         .carry_open      (carry_open_a),
         .crit_slot_ended (crit_slot_ended_a)
     );
@@ -543,6 +557,7 @@
         .slot_kind      (slot_kind_a),
         .slot_banks     (slot_banks_a),
         .slot_end       (slot_end_a),
+        .slot_left      (slot_left_a),
         .entry_valid    (entry_valid_a),
         .entry_crit     (entry_crit_a),
         .entry_write    (entry_write_a),
@@ -581,6 +596,10 @@
         .pre_bank       (pre_bank_a),
         .prea           (prea_a),
         .refa           (refa_a),
+        .trfc           (timing.trfc),
+        .lost_clear     (lost_clear_a),
+        .ref_owed       (ref_owed_a),
+        .ref_lost       (ref_lost_a),
         .cmd_op         (cmd_op_a),
         .cmd_bank       (cmd_bank_a),
         .cmd_row        (cmd_row_a),
@@ -794,6 +813,7 @@
     slot_kind_t        slot_kind_b;
     logic [BANKS-1:0]  slot_banks_b;
     logic              slot_end_b;
+    logic [15:0]       slot_left_b;
     logic              carry_open_b;
     logic              crit_slot_ended_b;
 
@@ -814,6 +834,7 @@
         .slot_kind       (slot_kind_b),
         .slot_banks      (slot_banks_b),
         .slot_end        (slot_end_b),
+        .slot_left       (slot_left_b),
         .carry_open      (carry_open_b),
         .crit_slot_ended (crit_slot_ended_b)
     );
@@ -931,6 +952,7 @@
         .slot_kind      (slot_kind_b),
         .slot_banks     (slot_banks_b),
         .slot_end       (slot_end_b),
+        .slot_left      (slot_left_b),
         .entry_valid    (entry_valid_b),
         .entry_crit     (entry_crit_b),
         .entry_write    (entry_write_b),
@@ -969,6 +991,10 @@
         .pre_bank       (pre_bank_b),
         .prea           (prea_b),
         .refa           (refa_b),
+        .trfc           (timing.trfc),
+        .lost_clear     (lost_clear_b),
+        .ref_owed       (ref_owed_b),
+        .ref_lost       (ref_lost_b),
         .cmd_op         (cmd_op_b),
         .cmd_bank       (cmd_bank_b),
         .cmd_row        (cmd_row_b),
diff -ruN a/rtl/dmc_cfg.sv b/rtl/dmc_cfg.sv
--- a/rtl/dmc_cfg.sv	2026-12-24 05:34:47.318860919 +0000
+++ b/rtl/dmc_cfg.sv	2026-12-24 05:35:03.002265688 +0000
@@ -45,6 +45,12 @@
     input  logic          ready_b,
     input  logic          rx_reset_core_a,
     input  logic          rx_reset_core_b,
+    input  logic [3:0]    ref_owed_a,
+    input  logic [3:0]    ref_owed_b,
+    input  logic          ref_lost_a,
+    input  logic          ref_lost_b,
+    output logic          lost_clear_a,
+    output logic          lost_clear_b,
 
     // Template write
     output logic          tmpl_req,
@@ -63,6 +69,7 @@
     localparam logic [9:0] ADDR_TMPL_ADDR   = 10'h004;
     localparam logic [9:0] ADDR_TMPL_LO     = 10'h005;
     localparam logic [9:0] ADDR_TMPL_HI     = 10'h006;
+    localparam logic [9:0] ADDR_REFRESH     = 10'h007;
     localparam logic [9:0] ADDR_TIMING_BASE = 10'h008;
 
     localparam int          TIMING_REGS = 12;
@@ -80,6 +87,7 @@
     logic [31:0]           tmpl_hi;
     logic [TIMER_BITS-1:0] timing_reg [TIMING_REGS];
     logic                  tmpl_toggle;
+    logic [1:0]            lost_toggle;
     logic                  phase;
 
     // ------------------------------------------------------------------
@@ -101,6 +109,7 @@
     logic                   wr_tmpl_addr;
     logic                   wr_tmpl_lo;
     logic                   wr_tmpl_hi;
+    logic                   wr_refresh;
     logic [TIMING_REGS-1:0] wr_timing;
     logic                   wr_mapped;
 
@@ -148,6 +157,7 @@
         wr_tmpl_addr = wr_fire && wr_addr == ADDR_TMPL_ADDR;
         wr_tmpl_lo   = wr_fire && wr_addr == ADDR_TMPL_LO;
         wr_tmpl_hi   = wr_fire && wr_addr == ADDR_TMPL_HI;
+        wr_refresh   = wr_fire && wr_addr == ADDR_REFRESH;
         for (int i = 0; i < TIMING_REGS; i++) begin
             wr_timing[i] = wr_fire && wr_addr == ADDR_TIMING_BASE + 10'(i);
         end
@@ -158,6 +168,7 @@
                  || wr_addr == ADDR_TMPL_ADDR
                  || wr_addr == ADDR_TMPL_LO
                  || wr_addr == ADDR_TMPL_HI
+                 || wr_addr == ADDR_REFRESH
                  || (wr_addr >= ADDR_TIMING_BASE && wr_addr < ADDR_TIMING_BASE + 10'(TIMING_REGS));
     end
 
@@ -170,6 +181,7 @@
             tmpl_lo     <= '0;
             tmpl_hi     <= '0;
             tmpl_toggle <= 1'b0;
+            lost_toggle <= '0;
             timing_reg  <= '{TIMING_RESET.trcd,
                              TIMING_RESET.trp,
                              TIMING_RESET.tras,
@@ -203,6 +215,11 @@
             if (wr_tmpl_hi) begin
                 tmpl_toggle <= ~tmpl_toggle;
             end
+
+            // Each 1 written to a lost bit is one clear in core_clk
+            if (wr_refresh && wr_strb[2]) begin
+                lost_toggle <= lost_toggle ^ wr_data[17:16];
+            end
             for (int i = 0; i < TIMING_REGS; i++) begin
                 if (wr_timing[i] && wr_strb[0]) begin
                     timing_reg[i][7:0] <= wr_data[7:0];
@@ -238,6 +255,7 @@
             ADDR_TMPL_ADDR: rd_value[7:0] = tmpl_addr;
             ADDR_TMPL_LO:   rd_value = tmpl_lo;
             ADDR_TMPL_HI:   rd_value = tmpl_hi;
+            ADDR_REFRESH:   rd_value[17:0] = {ref_lost_b, ref_lost_a, 4'd0, ref_owed_b, 4'd0, ref_owed_a};
             default:        rd_mapped = 1'b0;
         endcase
         for (int i = 0; i < TIMING_REGS; i++) begin
@@ -306,6 +324,8 @@
     assign tmpl_channel = tmpl_addr[7];
     assign tmpl_index   = tmpl_addr[6:0];
     assign tmpl_data    = {tmpl_hi, tmpl_lo};
+    assign lost_clear_a = lost_toggle[0];
+    assign lost_clear_b = lost_toggle[1];
 
     assign timing = '{trcd  : timing_reg[0],
                       trp   : timing_reg[1],
diff -ruN a/rtl/dmc_compositor.sv b/rtl/dmc_compositor.sv
--- a/rtl/dmc_compositor.sv	2026-12-24 05:34:47.319167804 +0000
+++ b/rtl/dmc_compositor.sv	2026-12-24 06:03:46.325770235 +0000
@@ -18,6 +18,7 @@
     input  slot_kind_t                                    slot_kind,
     input  logic [BANKS-1:0]                              slot_banks,
     input  logic                                          slot_end,
+    input  logic [15:0]                                   slot_left,
 
     // Window
     input  logic [WINDOW_ENTRIES-1:0]                     entry_valid,
@@ -61,6 +62,12 @@
     output logic                                          prea,
     output logic                                          refa,
 
+    // Refresh debt
+    input  logic [TIMER_BITS-1:0]                         trfc,
+    input  logic                                          lost_clear,
+    output logic [3:0]                                    ref_owed,
+    output logic                                          ref_lost,
+
     // Command to the transmitter
     output opcode_t                                       cmd_op,
     output logic [3:0]                                    cmd_bank,
@@ -209,12 +216,78 @@
         end
     end
 
+    // ------------------------------------------------------------------
+    // Refresh debt
+    // ------------------------------------------------------------------
+    // A refresh slot that ends before its REFA leaves the refresh owed,
+    // and later refresh slots repay it with extra REFAs. An extra REFA is
+    // issued only while more than TIMING_RFC cycles of the slot are left,
+    // so that its refresh ends inside the slot. The debt acts only on the
+    // next state below; the PREA and REFA terms stay as they were.
+    logic        slot_first;
+    logic        slot_refa;
+    logic [9:0]  rfc_need;
+    logic        rfc_room;
+    logic        clear_seen;
+    logic        refresh_start;
+    logic        owed_full;
+    logic        lost_set;
+    logic        lost_reset;
+    logic        refa_again;
+
+    assign refresh_start = refresh_slot & slot_first;
+    assign owed_full     = (ref_owed == 4'd8);
+    assign lost_set      = ~run | (refresh_start & owed_full);
+    assign lost_reset    = lost_clear ^ clear_seen;
+    assign refa_again    = (ref_owed > 4'd1) & rfc_room;
+
+    // TIMING_RFC comes from cfg_clk, so the room's threshold is registered
+    // ahead of its compare with the remaining slot cycles
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            slot_first <= 1'b1;
+            slot_refa  <= 1'b0;
+            rfc_need   <= '0;
+            rfc_room   <= 1'b0;
+            clear_seen <= 1'b0;
+        end else begin
+            slot_first <= ~live | slot_end;
+            slot_refa  <= live & ~slot_end & (slot_refa | refa);
+            rfc_need   <= 10'(trfc) + 10'd2;
+            rfc_room   <= slot_left > 16'(rfc_need);
+            clear_seen <= lost_clear;
+        end
+    end
+
+    // A slot that starts with eight refreshes owed loses its own
+    always_ff @(posedge clk) begin
+        if (rst | ~run) begin
+            ref_owed <= '0;
+        end else if (refresh_start & ~owed_full) begin
+            ref_owed <= ref_owed + 1'b1;
+        end else if (refa) begin
+            ref_owed <= ref_owed - 1'b1;
+        end
+    end
+
+    // The device keeps needing refresh through a core reset or a stop,
+    // while the debt is forgotten, so both set the lost bit
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            ref_lost <= 1'b1;
+        end else begin
+            ref_lost <= lost_set | (ref_lost & ~lost_reset);
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst | ~live | slot_end) begin
             refresh_state <= REF_PREA;
         end else if (slot_prea) begin
             refresh_state <= REF_REFA;
         end else if (refa) begin
+            refresh_state <= refa_again ? REF_REFA : REF_DONE;
+        end else if (slot_refa & ~rfc_room & (refresh_state == REF_REFA)) begin
             refresh_state <= REF_DONE;
         end
     end
@@ -363,4 +436,7 @@
     a_act2_slot: assert property (@(posedge clk) disable iff (rst)
         act2_pending |-> ~row_pick & ~prea & ~refa);
 
+    a_refresh_start: assert property (@(posedge clk) disable iff (rst)
+        refresh_start |-> ~refa);
+
 endmodule
diff -ruN a/rtl/dmc_frame_seq.sv b/rtl/dmc_frame_seq.sv
--- a/rtl/dmc_frame_seq.sv	2026-12-24 05:34:47.319312595 +0000
+++ b/rtl/dmc_frame_seq.sv	2026-12-24 05:34:54.048572854 +0000
@@ -25,6 +25,7 @@
     output slot_kind_t        slot_kind,
     output logic [BANKS-1:0]  slot_banks,
     output logic              slot_end,
+    output logic [15:0]       slot_left,
     output logic              carry_open,
     output logic              crit_slot_ended
 );
@@ -160,5 +161,6 @@
     end
 
     assign slot_valid = walking;
+    assign slot_left  = remaining;
 
 endmodule
