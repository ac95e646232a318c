diff -ru a/model/dmc_ref_pkg.sv b/model/dmc_ref_pkg.sv
--- a/model/dmc_ref_pkg.sv
+++ b/model/dmc_ref_pkg.sv
@@ -114,6 +114,12 @@
     longint run_changed [2]   = '{0, 0};
     bit     sel_state [2]     = '{0, 0};
 
+    // Edges at which CTRL.RUN_X was last set and last cleared, [channel], as
+    // the configuration port takes the CTRL write (-1: none since the last
+    // core reset). The channel models judge the forwarded clocks from them.
+    longint run_set_edge [2]   = '{-1, -1};
+    longint run_clear_edge [2] = '{-1, -1};
+
     // Frames as programmed, [channel][frame]
     slot_t  frames [2][2][$];
 
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,8 +69,10 @@
 4. Channel model
 ================
 
-The command lane is sampled at every falling edge of ``core_clk``. The model holds the open row and the
-timers of each bank, the rank timers and the last column command of each bank group, and checks the rules
+The command lane is sampled at every falling edge of ``core_clk``, and a command or a write beat counts only
+when that lane's forwarded clock rose at the ``core_clk`` edge before, as the PHY takes it. A word at the pins
+without its edge is lost and is an error, and the device model keeps the old value of a location whose write
+data was lost, so that a later read shows it. The model holds the open row and the timers of each bank, the rank timers and the last column command of each bank group, and checks the rules
 below with the current values of the timing registers.
 
 ==================  ==============================================================================
@@ -87,10 +89,21 @@
                     refresh owed.
 Row commands        ACT1, PRE, PREA and REFA never in the cycle after another of them to the same
                     bank. PREA and REFA count as commands to every bank.
-Any                 No stray operand bits or unknown bits, deselect while RUN is clear and in core
-                    reset, PREA as the first command after RUN is set or after a core reset.
+Any                 No stray operand bits or unknown bits, deselect in core reset and from T+2 after
+                    RUN_X clears at T (an ACT2 at T+2 completes an ACT1 at T+1), PREA as the
+                    first command after RUN is set or after a core reset.
 ==================  ==============================================================================
 
+The testbench knows the ``core_clk`` edge at which CTRL.RUN_X is set (S) or cleared (T): two cycles after
+the ``cfg_clk`` edge that takes the CTRL write. The forwarded clocks are checked against it (DMC
+specification, section 6.1, release 1.2):
+
+* the three clocks of a channel rise together, and in a core reset they stop from its second edge on;
+* from S+2 they rise at every edge;
+* after T they rise at every edge up to the one that carries the idle word after the last word in flight
+  (deselect, ``en`` low), which is T+1 with nothing in flight and T+WL+3 at most, and then not again until
+  S+2. A stop while a word or its idle word is due and an edge after the idle word are errors.
+
 An auto-precharge closes its bank at the earliest cycle its PRE timers allow. Write data must be on both
 write lanes in the two cycles that start ``TIMING_WL`` cycles after the write command, with the enables high
 in exactly those cycles, and each byte must follow the inversion rule. Read data is returned 20 core cycles
@@ -113,14 +126,16 @@
 * The lane clock rises only in the time step of a rising edge of ``core_clk``.
 * The word changes only in the time step of a rising edge of the lane clock.
 * The word may also change at a rising edge of ``core_clk`` at which the lane clock has stopped, provided the
-  lane clock does not rise at the next edge either.
+  lane clock does not rise at the next edge either, and only in a core reset (``core_rst_n`` low, or within
+  4 cycles of its release).
 
 A data flop on the falling edge, an inverted or delayed lane clock and a lane clock that skips edges each
-break one of these rules. Words change after the lane clock has stopped when a core reset clears the write
-lanes, and when RUN is cleared while a command or write data is still on its way to the pins. The order of
+break one of these rules. Words change after the lane clock has stopped when a core reset clears the lanes.
+Since release 1.2 the lanes drain on their own edges after a RUN clear, so a word that changes after its
+clock stopped outside a core reset is lost: each one is an error, and their count must be zero. The order of
 events within one time step is not defined, so each event is judged at a later falling edge of ``core_clk``.
-Every run prints the number of words checked and of those that changed after their clock stopped, and fails
-when no word changed.
+Every run prints the number of words checked and of those that changed after their clock stopped, in a core
+reset and outside one, and fails when no word changed.
 
 6. Runs
 =======
@@ -130,8 +145,10 @@
 The runs are listed below. Release 1.1 adds four parts on refresh debt to three of the twelve runs, each
 part after a core reset whose two offered accesses drain in a frame of one streaming and one critical
 slot, with both run enables then cleared: ``refresh_owed`` and ``refresh_lost`` follow the template run,
-``refresh_reset`` the reset_core run and ``refresh_crit`` the crit_latency run. The parts are described
-after the table.
+``refresh_reset`` the reset_core run and ``refresh_crit`` the crit_latency run. Release 1.2 adds four parts
+on the drain of the forwarded clocks: ``drain_sweep``, ``drain_rerun`` and ``drain_wl`` come first in the
+writes run, which goes on after a core reset, and ``drain_reset`` follows the reset_all run after one. The
+parts are described after the table.
 
 ==============  ======================================================================  ===============
 Run             Stimulus and checks                                                     Covers
@@ -224,6 +241,25 @@
                 to an idle bank. Only the last repays the debt, and every read has
                 ACT1 at most 8 cycles after acceptance. At the reset timing and with
                 RFC 150 and RP 12.
+drain_sweep     Both run enables cleared at T, from a CTRL write offered at a cfg_clk   Release 1.2
+(writes)        edge, against a read, a write and a read to a closed bank on each
+                channel, with short timers (RCD 8, RRD 2, WTR and RTW 4, RFC 30). The
+                write's WR is placed at every cycle from T+1 back to the idle word
+                after its data at T+1, at WL 4 and 15, so that an ACT2 at T+2, a read
+                and the data beats also drain; B runs one cycle behind A. Each case
+                is restarted and every write read back. Offsets that a case misses
+                are tried again, and every one must be seen on both channels.
+drain_rerun     RUN set again at T+6 to T+20 with the WR at T+1 and at T at WL 15, and  Release 1.2
+(writes)        at T+6 and T+8 at WL 4: during the drain the clocks run on, after it
+                they restart at S+2; PREA waits for WR after the write.
+drain_wl        TIMING_WL written in the configuration access after the clear, with     Release 1.2
+(writes)        a write in the delay line (15 to 4 at offsets 0 and 6, 15 to 9, 4 to
+                15). The data is read back, then 12 writes of 16 bursts on each
+                channel pass every write-buffer slot.
+drain_reset     A core reset at T+4, T+9 and T+16 of a drain at WL 15 (the write's      Release 1.2
+(reset_all)     data is then lost, which is allowed), and read-lane resets of both
+                channels from T+4 to T+16, which leave the drain and its clocks as
+                they are.
 ==============  ======================================================================  ===============
 
 7. Frames, refresh and bank close timing
diff -ru a/tb/dmc_dram_model.sv b/tb/dmc_dram_model.sv
--- a/tb/dmc_dram_model.sv
+++ b/tb/dmc_dram_model.sv
@@ -62,6 +62,20 @@
     bit          started = 0;
     int          reset_cycles = 0;
 
+    // Last cycle at which a lane delivered a word other than the idle word,
+    // and the WL of the last write
+    longint      last_word = LONG_AGO;
+    int          last_wr_wl = 0;
+
+    // core_clk edges in the present core reset; core_rst_n never changes at
+    // a rising edge of core_clk
+    int          reset_edges = 0;
+
+    // Rising edges of each lane clock since the last falling edge of core_clk
+    bit          ca_rose = 0;
+    bit          wd0_rose = 0;
+    bit          wd1_rose = 0;
+
     // Memory as of the command order on the lane
     logic [255:0] memory [addr_t];
 
@@ -476,10 +490,15 @@
     // Write lanes
     // ------------------------------------------------------------------
 
+    // A write keeps the location's value before it, and what its lanes
+    // delivered on their own forwarded edges
     typedef struct {
         longint       due;
         logic [255:0] data;
         addr_t        addr;
+        logic [255:0] prior;
+        logic [255:0] got;
+        bit           lost;
     } write_due_t;
     write_due_t write_queue [$];
 
@@ -487,29 +506,45 @@
         return dmi ? popcount8(sent) < 4 : popcount8(sent) <= 4;
     endfunction
 
-    function automatic void check_write_lanes(longint t, bit checking);
+    // The device holds what the lanes delivered, or the old value where a
+    // beat was lost, unless a later write to the location came since
+    function automatic void write_done();
+        write_due_t w = write_queue.pop_front();
+        if (!memory.exists(w.addr) || memory[w.addr] !== w.data) return;
+        memory[w.addr] = w.lost ? w.prior : w.got;
+    endfunction
+
+    // A write lane word is taken only with a rising edge of its own clock
+    function automatic void check_write_lanes(longint t, bit take0, bit take1);
         logic [127:0] half;
         logic [127:0] sent;
         logic [15:0]  dmi;
+        logic         en0 = take0 ? wd0_en : 1'b0;
+        logic         en1 = take1 ? wd1_en : 1'b0;
         int           phase = -1;
-        if (!checking) return;
+        if (!take0 && wd0_en === 1'b1)
+            fail($sformatf("channel %s write lane wd0 enabled at %0d with no edge of tx_clk_wd0: word lost", NAME, t));
+        if (!take1 && wd1_en === 1'b1)
+            fail($sformatf("channel %s write lane wd1 enabled at %0d with no edge of tx_clk_wd1: word lost", NAME, t));
         if (write_queue.size() != 0) begin
             if (write_queue[0].due == t)          phase = 0;
             else if (write_queue[0].due + 1 == t) phase = 1;
             else if (write_queue[0].due + 1 < t) begin
                 fail($sformatf("channel %s write data for %h lost", NAME, write_queue[0].addr));
-                void'(write_queue.pop_front());
+                write_queue[0].lost = 1;
+                write_done();
             end
         end
         if (phase < 0) begin
-            if (wd0_en !== 1'b0 || wd1_en !== 1'b0)
-                fail($sformatf("channel %s write lane enable %b%b with no write due", NAME, wd1_en, wd0_en));
+            if (en0 !== 1'b0 || en1 !== 1'b0)
+                fail($sformatf("channel %s write lane enable %b%b with no write due", NAME, en1, en0));
             return;
         end
-        if (wd0_en !== 1'b1 || wd1_en !== 1'b1) begin
-            fail($sformatf("channel %s write lanes not enabled %0d cycles after WR (half %0d)", NAME, timing[T_WL],
-                           phase));
-            if (phase == 1) void'(write_queue.pop_front());
+        if (en0 !== 1'b1 || en1 !== 1'b1) begin
+            fail($sformatf("channel %s write lanes not enabled at %0d for the write due at %0d (half %0d)", NAME, t,
+                           write_queue[0].due, phase));
+            write_queue[0].lost = 1;
+            if (phase == 1) write_done();
             return;
         end
         sent = {wd1_dq, wd0_dq};
@@ -523,7 +558,8 @@
         if (half !== write_queue[0].data[128*phase +: 128])
             fail($sformatf("channel %s write data half %0d for %h: %h, expected %h", NAME, phase,
                            write_queue[0].addr, half[63:0], write_queue[0].data[128*phase +: 64]));
-        if (phase == 1) void'(write_queue.pop_front());
+        write_queue[0].got[128*phase +: 128] = half;
+        if (phase == 1) write_done();
     endfunction
 
     // ------------------------------------------------------------------
@@ -647,8 +683,10 @@
                 addr  = make_addr(CHANNEL, bank, open_row[bank], col);
                 burst = model.column_issued(CHANNEL, write, auto, bank, open_row[bank], col, t);
                 if (write) begin
+                    logic [255:0] prior = read_memory(addr);
                     if (burst != null) memory[addr] = burst.data;
-                    write_queue.push_back('{t + timing[T_WL], burst != null ? burst.data : 'x, addr});
+                    write_queue.push_back('{t + timing[T_WL], burst != null ? burst.data : 'x, addr, prior, 'x, 0});
+                    last_wr_wl    = timing[T_WL];
                     wr_time[bank] = t;
                     last_wr_any   = t;
                     write_count++;
@@ -734,18 +772,28 @@
     // Lanes change on the forwarded clock, which follows the rising edge of
     // core_clk, so every lane is sampled at the falling edge.
     always @(negedge core_clk) begin
-        automatic longint t = now_cycle;
-        automatic bit     ready;
-        automatic bit     work;
-        automatic bit     run = run_state[CHANNEL];
-
+        automatic longint     t = now_cycle;
+        automatic bit         ready;
+        automatic bit         work;
+        automatic bit         run = run_state[CHANNEL];
+        automatic logic [2:0] rose = {wd1_rose, wd0_rose, ca_rose};
+        automatic logic [15:0] taken;
+
+        ca_rose  = 0;
+        wd0_rose = 0;
+        wd1_rose = 0;
         if (core_rst_n !== 1'b1) begin
             reset_cycles++;
             if (reset_cycles >= 3) started = 1;
+            if (started && reset_edges >= 2 && rose != 0)
+                fail($sformatf("channel %s lane clocks rose at the core_clk edge %0d of a core reset", NAME,
+                               reset_edges));
             if (write_queue.size() != 0) begin
                 foreach (write_queue[i]) model.mark_unknown(write_queue[i].addr);
                 write_queue.delete();
             end
+            last_word    = LONG_AGO;
+            last_wr_wl   = 0;
             act1_pending = 0;
             for (int b = 0; b < 16; b++) last_row_cmd[b] = LONG_AGO;
             need_prea = 1;
@@ -770,13 +818,25 @@
             ready = row_hit_ready(t);
             work  = stream_work();
 
-            if (!run && t - run_changed[CHANNEL] > 8 && ca !== 16'h0000)
-                fail($sformatf("channel %s command %04x while RUN is clear", NAME, ca));
-
-            command(t, ca);
+            // No new command once RUN_X clears at T, but an ACT2 at T+2 after
+            // an ACT1 at T+1; a command picked at S, as RUN_X is set, is at
+            // the pins at S+1
+            if (run_clear_edge[CHANNEL] >= 0 && t >= run_clear_edge[CHANNEL] + 2 && ca !== 16'h0000 &&
+                !(run_set_edge[CHANNEL] > run_clear_edge[CHANNEL] && t > run_set_edge[CHANNEL]) &&
+                !(t == run_clear_edge[CHANNEL] + 2 && ca[3:0] == OP_ACT2 && act1_pending &&
+                  act1_time == run_clear_edge[CHANNEL] + 1))
+                fail($sformatf("channel %s command %04x at T+%0d, RUN_%s cleared at T = %0d", NAME, ca,
+                               t - run_clear_edge[CHANNEL], NAME, run_clear_edge[CHANNEL]));
+
+            // The device takes a command only with a rising edge of tx_clk_ca
+            taken = rose[0] ? ca : 16'h0000;
+            if (!rose[0] && ca !== 16'h0000)
+                fail($sformatf("channel %s command %04x at %0d with no edge of tx_clk_ca: word lost", NAME, ca, t));
+            if (taken != 16'h0000) last_word = t;
+            command(t, taken);
             refresh_note(t);
 
-            if (ca[3:0] inside {OP_RD, OP_RDA, OP_WR, OP_WRA}) begin
+            if (taken[3:0] inside {OP_RD, OP_RDA, OP_WR, OP_WRA}) begin
                 if (measure_gap && gap_prev_serial == slot_serial && slot_interior(gap_prev_col, KIND_STREAM) &&
                     slot_interior(t, KIND_STREAM)) begin
                     if (gap_ready_all) begin
@@ -804,7 +864,9 @@
                 gap_work_all &= work;
             end
 
-            check_write_lanes(t, 1);
+            check_write_lanes(t, rose[1], rose[2]);
+            if ((rose[1] && wd0_en === 1'b1) || (rose[2] && wd1_en === 1'b1)) last_word = t;
+            clocks_step(t, rose);
         end
     end
 
@@ -812,20 +874,73 @@
     // Forwarded clocks
     // ------------------------------------------------------------------
 
-    // The lane clocks are high in the first half of a core cycle while RUN is set
-    // and held low while it is clear.
+    // A lane clock rises in the time step of a core_clk edge, so the word that
+    // edge launches is read at the falling edge after it.
+    always @(posedge core_clk) reset_edges = core_rst_n !== 1'b1 ? reset_edges + 1 : 0;
+
+    always @(posedge tx_clk_ca)  ca_rose  = 1;
+    always @(posedge tx_clk_wd0) wd0_rose = 1;
+    always @(posedge tx_clk_wd1) wd1_rose = 1;
+
+    // A forwarded clock shows its gate's enable while core_clk is high, and
+    // the three of a channel share one enable
     always @(posedge core_clk) begin
         #(core_period_ns / 4.0);
-        if (started && core_rst_n === 1'b1 && now_cycle - run_changed[CHANNEL] > 24) begin
-            if (!run_state[CHANNEL] && {tx_clk_ca, tx_clk_wd0, tx_clk_wd1} !== 3'b000)
-                fail($sformatf("channel %s lane clocks %b%b%b while RUN is clear", NAME, tx_clk_wd1, tx_clk_wd0,
-                               tx_clk_ca));
-            if (run_state[CHANNEL] && {tx_clk_ca, tx_clk_wd0, tx_clk_wd1} !== 3'b111)
-                fail($sformatf("channel %s lane clocks %b%b%b stopped while RUN is set", NAME, tx_clk_wd1,
-                               tx_clk_wd0, tx_clk_ca));
-        end
+        if (started && core_rst_n === 1'b1 && ($isunknown({tx_clk_ca, tx_clk_wd0, tx_clk_wd1}) ||
+                                               tx_clk_ca !== tx_clk_wd0 || tx_clk_ca !== tx_clk_wd1))
+            fail($sformatf("channel %s lane clocks %b%b%b differ while core_clk is high", NAME, tx_clk_wd1, tx_clk_wd0,
+                           tx_clk_ca));
     end
 
+    // One report of each kind for each RUN_X change
+    longint clock_reported [4] = '{-1, -1, -1, -1};
+
+    function automatic void clock_fail(int kind, longint change, string message);
+        if (clock_reported[kind] == change) return;
+        clock_reported[kind] = change;
+        fail($sformatf("channel %s %s", NAME, message));
+    endfunction
+
+    // The three clocks rise together. From S+2, S the edge at which RUN_X is
+    // set, they rise at every edge. After T, the edge at which it clears, they
+    // rise at every edge up to the one that carries the idle word after the
+    // last word in flight (T+1 with nothing in flight, T+WL+3 at most), and
+    // not again until S+2 of the next set.
+    function automatic void clocks_step(longint t, logic [2:0] rose);
+        longint s   = run_set_edge[CHANNEL];
+        longint c   = run_clear_edge[CHANNEL];
+        bit     any = rose != 3'b000;
+        longint last;
+        int     wl;
+        if (rose != 3'b000 && rose != 3'b111)
+            fail($sformatf("channel %s lane clocks do not rise together at %0d (wd1 wd0 ca %b)", NAME, t, rose));
+        if (s >= 0 && s <= t && (c > t || c < s)) begin
+            if (t >= s + 2) begin
+                if (!any) clock_fail(0, s, $sformatf("lane clocks stopped at S+%0d while RUN_%s is set (S = %0d)", t - s,
+                                                     NAME, s));
+                return;
+            end
+        end
+        if (c > t) c = -1;
+
+        // Edge of the idle word after the last word in flight
+        last = c + 1;
+        if (last_word + 1 > last) last = last_word + 1;
+        if (act1_pending && act1_time + 2 > last) last = act1_time + 2;
+        foreach (write_queue[i]) if (write_queue[i].due + 2 > last) last = write_queue[i].due + 2;
+        wl = timing[T_WL] > last_wr_wl ? timing[T_WL] : last_wr_wl;
+
+        if (!any && t <= last)
+            clock_fail(1, c, $sformatf("lane clocks stopped at T+%0d with a word or its idle word due at T+%0d (T = %0d)",
+                                       t - c, last - c, c));
+        if (any && t > last)
+            clock_fail(2, c, c < 0 ? $sformatf("lane clocks rose at %0d, RUN_%s not set since the core reset", t, NAME) :
+                             $sformatf("lane clocks rose at T+%0d after the idle word at T+%0d (T = %0d)", t - c,
+                                       last - c, c));
+        if (any && c >= 0 && t > c + wl + 3)
+            clock_fail(3, c, $sformatf("lane clocks rose at T+%0d, beyond T+WL+3 = T+%0d (T = %0d)", t - c, wl + 3, c));
+    endfunction
+
     // ------------------------------------------------------------------
     // Read lanes
     // ------------------------------------------------------------------
diff -ru a/tb/dmc_tb.sv b/tb/dmc_tb.sv
--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -15,6 +15,7 @@
     parameter int    WIDTH = 16
 ) (
     input  logic             core_clk,
+    input  logic             core_rst_n,
     input  logic             checking,
     input  logic             lane_clk,
     input  logic [WIDTH-1:0] lane_word
@@ -23,15 +24,25 @@
     // A word may change only with a rising edge of its lane clock, and the
     // lane clock may rise only with core_clk, so every word leaves on the edge
     // the PHY takes it with. A word may also change once the lane clock has
-    // stopped (RUN clear, core reset), but never one edge before it rises.
+    // stopped in a core reset, but never one edge before it rises. Outside a
+    // core reset a word that changes after its clock stopped is lost, since
+    // the lanes drain on their own edges after a RUN clear.
+
+    // A change counts as in a core reset while core_rst_n is low and for
+    // RESET_TAIL core_clk periods after it rises, while the reset synchronizer
+    // still holds the block.
+    localparam int RESET_TAIL = 4;
 
     realtime          core_rises [$];
     realtime          lane_rises [$];
     realtime          lane_unchecked [$];
     realtime          changes [$];
+    bit               change_in_reset [$];
+    realtime          reset_left = 0.0;
     logic [WIDTH-1:0] last_word;
     longint           words = 0;
     longint           stopped = 0;
+    longint           stopped_running = 0;
     longint           errors = 0;
 
     // ------------------------------------------------------------------
@@ -51,8 +62,13 @@
         end
     end
 
+    always @(posedge core_rst_n) reset_left = $realtime;
+
     always @(lane_word) begin
-        if (checking && !$isunknown({last_word, lane_word})) changes.push_back($realtime);
+        if (checking && !$isunknown({last_word, lane_word})) begin
+            changes.push_back($realtime);
+            change_in_reset.push_back(core_rst_n !== 1'b1 || $realtime - reset_left < RESET_TAIL * core_period_ns);
+        end
         last_word = lane_word;
     end
 
@@ -92,10 +108,16 @@
                 if (next < 0.0 || next >= now) break;
                 if (listed(next, lane_rises))
                     lane_fail($sformatf("word changed at %.3f ns, one edge before tx_clk_%s rose", at, NAME));
-                else
+                else if (change_in_reset[0])
                     stopped++;
+                else begin
+                    stopped_running++;
+                    lane_fail($sformatf("word changed at %.3f ns after tx_clk_%s stopped, outside a core reset", at,
+                                        NAME));
+                end
             end
             void'(changes.pop_front());
+            void'(change_in_reset.pop_front());
             words++;
         end
 
@@ -454,6 +476,7 @@
 
     dmc_lane_check #(.NAME("a_ca"), .WIDTH(16)) u_lane_a_ca (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_a_ca),
         .lane_word  (tx_a_ca)
@@ -461,6 +484,7 @@
 
     dmc_lane_check #(.NAME("a_wd0"), .WIDTH(73)) u_lane_a_wd0 (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_a_wd0),
         .lane_word  ({tx_a_wd0_en, tx_a_wd0_dmi, tx_a_wd0_dq})
@@ -468,6 +492,7 @@
 
     dmc_lane_check #(.NAME("a_wd1"), .WIDTH(73)) u_lane_a_wd1 (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_a_wd1),
         .lane_word  ({tx_a_wd1_en, tx_a_wd1_dmi, tx_a_wd1_dq})
@@ -475,6 +500,7 @@
 
     dmc_lane_check #(.NAME("b_ca"), .WIDTH(16)) u_lane_b_ca (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_b_ca),
         .lane_word  (tx_b_ca)
@@ -482,6 +508,7 @@
 
     dmc_lane_check #(.NAME("b_wd0"), .WIDTH(73)) u_lane_b_wd0 (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_b_wd0),
         .lane_word  ({tx_b_wd0_en, tx_b_wd0_dmi, tx_b_wd0_dq})
@@ -489,6 +516,7 @@
 
     dmc_lane_check #(.NAME("b_wd1"), .WIDTH(73)) u_lane_b_wd1 (
         .core_clk   (core_clk),
+        .core_rst_n (core_rst_n),
         .checking   (checks_on),
         .lane_clk   (tx_clk_b_wd1),
         .lane_word  ({tx_b_wd1_en, tx_b_wd1_dmi, tx_b_wd1_dq})
@@ -545,6 +573,25 @@
         do @(negedge core_clk); while (axi_phase === phase);
     endtask
 
+    // CTRL changes CTRL_LAG cycles after the cfg_clk edge that takes the
+    // second of address and data, and the channel models take that edge as
+    // the edge at which RUN_X is set or cleared.
+    localparam int CTRL_LAG = 2;
+
+    bit     ctrl_run [2] = '{0, 0};
+    longint cfg_write_taken = -1;
+
+    function automatic void ctrl_taken(logic [1:0] run);
+        for (int ch = 0; ch < 2; ch++)
+            if (run[ch] != ctrl_run[ch]) begin
+                ctrl_run[ch] = run[ch];
+                if (run[ch]) run_set_edge[ch] = now_cycle + CTRL_LAG;
+                else         run_clear_edge[ch] = now_cycle + CTRL_LAG;
+                if (verbose) $display("%0d: RUN_%s %s at %0d", now_cycle, ch ? "B" : "A", run[ch] ? "set" : "cleared",
+                                      now_cycle + CTRL_LAG);
+            end
+    endfunction
+
     task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp,
                              input int order = 0);
         bit   aw_done = 0;
@@ -565,6 +612,10 @@
             cfg_edge();
             if (axi_awvalid && aw_ready_seen === 1'b1) begin aw_done = 1; axi_awvalid = 0; end
             if (axi_wvalid && w_ready_seen === 1'b1)   begin w_done = 1;  axi_wvalid = 0;  end
+            if (aw_done && w_done) begin
+                cfg_write_taken = now_cycle;
+                if (addr[11:2] == REG_CTRL[11:2] && strb[0]) ctrl_taken(data[1:0]);
+            end
             steps++;
             if (order == 1 && aw_done && !w_done) axi_wvalid = 1;
             if (order == 2 && !aw_done && !axi_awvalid && (w_done || steps >= 3)) axi_awvalid = 1;
@@ -719,9 +770,12 @@
         model.core_reset();
         clear_agents();
         for (int ch = 0; ch < 2; ch++) begin
-            run_state[ch]   = 0;
-            run_changed[ch] = now_cycle;
-            sel_state[ch]   = 0;
+            run_state[ch]      = 0;
+            run_changed[ch]    = now_cycle;
+            sel_state[ch]      = 0;
+            ctrl_run[ch]       = 0;
+            run_set_edge[ch]   = -1;
+            run_clear_edge[ch] = -1;
         end
         timing = TIMING_RESET;
 
@@ -769,13 +823,18 @@
                                u_lane_b_ca.stopped + u_lane_b_wd0.stopped + u_lane_b_wd1.stopped;
         longint lane_errors = u_lane_a_ca.errors + u_lane_a_wd0.errors + u_lane_a_wd1.errors +
                               u_lane_b_ca.errors + u_lane_b_wd0.errors + u_lane_b_wd1.errors;
+        longint lane_running = u_lane_a_ca.stopped_running + u_lane_a_wd0.stopped_running +
+                               u_lane_a_wd1.stopped_running + u_lane_b_ca.stopped_running +
+                               u_lane_b_wd0.stopped_running + u_lane_b_wd1.stopped_running;
         $display("FIGURE cycles %0d", now_cycle);
         $display("read beats %0d (%0d with error), write beats %0d, commands A %0d/%0d columns B %0d/%0d columns",
                  rr_taken, rr_errors, wd_taken, u_dram_a.column_count, u_dram_a.act_count,
                  u_dram_b.column_count, u_dram_b.act_count);
         if (lane_words == 0) fail("no lane word changed in the run");
-        $display("lane words %0d (%0d after their clock stopped), %0d errors off their clock edges", lane_words,
-                 lane_stopped, lane_errors);
+        $display("lane words %0d (%0d after their clock stopped in a core reset, %0d outside one), %0d errors off their clock edges",
+                 lane_words, lane_stopped, lane_running, lane_errors);
+        if (lane_running != 0)
+            fail($sformatf("%0d lane words changed after their clock stopped outside a core reset", lane_running));
         if (error_count != 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
         else                  $display("BENCH PASS");
         $finish;
@@ -2208,6 +2267,280 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Release 1.2 drain of the forwarded clocks: parts of the runs writes
+    // (drain_sweep, drain_rerun, drain_wl) and reset_all (drain_reset)
+    // ------------------------------------------------------------------
+
+    // Short timers, so that a read, a write and the ACT of a second read of
+    // one channel come within a few cycles of each other
+    localparam int DRAIN_TIMING [TIMING_COUNT] = '{8, 6, 18, 2, 9, 4, 4, 26, 3, 30, 2, 4};
+    localparam int DRAIN_BANK_WR  = 0;
+    localparam int DRAIN_BANK_RD  = 1;
+    localparam int DRAIN_BANK_ACT = 2;
+
+    // How a case goes on after the clear at T: nothing more, RUN set again at
+    // T + at, TIMING_WL written in the next configuration access, a core
+    // reset, or a read-lane reset of both channels
+    localparam int AFTER_NONE     = 0;
+    localparam int AFTER_RERUN    = 1;
+    localparam int AFTER_WL       = 2;
+    localparam int AFTER_CORE_RST = 3;
+    localparam int AFTER_RX_RST   = 4;
+
+    slot_t  drain_frame [$];
+    int     drain_row = 0;
+    int     drain_latency = 24;
+    int     drain_act_delay = 11;
+    int     drain_cases = 0;
+
+    // CTRL written with address and data offered together at the cfg_clk
+    // edge the caller has just seen, so that the port takes it at the next
+    // one and RUN_X changes CTRL_LAG cycles after that
+    task automatic set_run_now(bit run_a, bit run_b);
+        bit         run [2] = '{run_a, run_b};
+        logic       ready_seen;
+        logic       b_valid_seen;
+        logic [1:0] resp;
+        int         steps = 0;
+        for (int ch = 0; ch < 2; ch++)
+            if (run[ch] != run_state[ch]) begin
+                run_state[ch]   = run[ch];
+                run_changed[ch] = now_cycle;
+                if (!run[ch]) run_state[ch] = 1;
+            end
+        axi_awaddr  = REG_CTRL;
+        axi_wdata   = {30'h0, run_b, run_a};
+        axi_wstrb   = 4'hf;
+        axi_awvalid = 1;
+        axi_wvalid  = 1;
+        ready_seen  = axi_awready & axi_wready;
+        cfg_edge();
+        axi_awvalid = 0;
+        axi_wvalid  = 0;
+        if (ready_seen !== 1'b1) fail("CTRL write not taken at the first cfg_clk edge");
+        cfg_write_taken = now_cycle;
+        ctrl_taken({run_b, run_a});
+        axi_bready = 1;
+        do begin
+            b_valid_seen = axi_bvalid;
+            resp         = axi_bresp;
+            cfg_edge();
+            if (++steps > 200) begin
+                fail("CTRL write got no response");
+                finish_run();
+            end
+        end while (b_valid_seen !== 1'b1);
+        axi_bready = 0;
+        if (resp !== 2'b00) fail($sformatf("write to CTRL got response %0d", resp));
+        for (int ch = 0; ch < 2; ch++)
+            if (!run[ch] && run_state[ch]) begin
+                run_state[ch]   = 0;
+                run_changed[ch] = now_cycle;
+            end
+    endtask
+
+    // Both channels stopped with nothing in flight, so that their clocks
+    // stop at T+1, and started again, so that a case starts with every bank
+    // closed, every timer run out and the frame at its first slot
+    task automatic drain_fresh_start();
+        set_run(0, 0);
+        tick(4);
+        set_run(1, 1);
+        tick(56);
+    endtask
+
+    task automatic drain_setup(int wl);
+        int values [TIMING_COUNT] = DRAIN_TIMING;
+        values[T_WL] = wl;
+        set_run(0, 0);
+        set_timing(values);
+        drain_frame = '{slot(KIND_STREAM, ALL_BANKS, 3000), slot(KIND_CRIT, ALL_BANKS, 40)};
+        program_frame(0, 0, drain_frame);
+        program_frame(1, 0, drain_frame);
+        reg_write(REG_FRAME, 32'h0);
+        sel_state = '{0, 0};
+        cmd_log.delete();
+        cmd_log_enable = 1;
+        set_run(1, 1);
+        tick(56);
+    endtask
+
+    // WR of the write of a channel at the pins, or -1
+    function automatic longint drain_wr_cycle(int channel, dmc_desc w);
+        foreach (cmd_log[i])
+            if (cmd_log[i].channel == channel && cmd_log[i].op == OP_WR && cmd_log[i].bank == DRAIN_BANK_WR &&
+                cmd_log[i].cycle >= w.accept_cycle && w.accept_cycle >= 0)
+                return cmd_log[i].cycle;
+        return -1;
+    endfunction
+
+    // One clear of both run enables at T against a write on each channel. A
+    // read to bank 1, the write to bank 0 and a read to the closed bank 2 are
+    // offered so that channel A's WR is at the pins at T+1-offset, with the
+    // latency from acceptance to WR of the case before; channel B's traffic
+    // follows one cycle later. Every write is read back once the channels run
+    // again. Returns each channel's offset T+1-WR, or -100 where the WR came
+    // after the restart.
+    task automatic drain_case(int offset, int after, int at, output int seen [2]);
+        longint  t_pred;
+        longint  accept_at;
+        longint  wr_at;
+        int      waits = 0;
+        int      row = 16'h1c00 + drain_row++;
+        int      wl = timing[T_WL];
+        dmc_desc w [2];
+        cmd_log.delete();
+        drain_cases++;
+
+        // A CTRL write offered at cfg_clk edge N changes RUN at N + 4
+        cfg_edge();
+        while (now_cycle + 2 * waits + 4 + 1 - offset - drain_latency < now_cycle + 4) waits++;
+        t_pred    = now_cycle + 2 * waits + 4;
+        accept_at = t_pred + 1 - offset - drain_latency;
+        for (int ch = 0; ch < 2; ch++)
+            void'(send(0, 0, ch, DRAIN_BANK_RD, row, 0, 1, stream_id(ch, 1), accept_at - 2 + ch));
+        for (int ch = 0; ch < 2; ch++)
+            w[ch] = send(0, 1, ch, DRAIN_BANK_WR, row, 8, 1, stream_id(ch, 2), accept_at + ch);
+        for (int ch = 0; ch < 2; ch++)
+            void'(send(0, 0, ch, DRAIN_BANK_ACT, row, 16, 1, stream_id(ch, 3), accept_at + drain_act_delay + ch));
+        repeat (waits) cfg_edge();
+        set_run_now(0, 0);
+        if (run_clear_edge[0] != t_pred)
+            fail($sformatf("drain case: RUN cleared at %0d, planned for %0d", run_clear_edge[0], t_pred));
+
+        case (after)
+            AFTER_RERUN: begin
+                // RUN set again at T + at: the CTRL write is offered at T + at - 4
+                while (now_cycle < run_clear_edge[0] + at - 4) cfg_edge();
+                if (now_cycle != run_clear_edge[0] + at - 4)
+                    fail($sformatf("drain case: RUN not set again at T+%0d", at));
+                set_run_now(1, 1);
+            end
+            AFTER_WL: begin
+                reg_write(REG_TIMING + 4 * T_WL, at);
+                timing[T_WL] = at;
+            end
+            AFTER_CORE_RST: begin
+                wait_cycle(run_clear_edge[0] + at);
+                core_reset(64);
+                while (!requests_idle()) tick();
+                early_beats = 0;
+            end
+            AFTER_RX_RST: begin
+                wait_cycle(run_clear_edge[0] + at);
+                fork
+                    rx_reset(0, 64);
+                    rx_reset(1, 64);
+                join
+            end
+            default: ;
+        endcase
+        tick(timing[T_WL] > 12 ? timing[T_WL] + 8 : 20);
+
+        for (int ch = 0; ch < 2; ch++) begin
+            wr_at = drain_wr_cycle(ch, w[ch]);
+            seen[ch] = wr_at < 0 || wr_at > run_clear_edge[ch] + 1 ? -100 : int'(run_clear_edge[ch] + 1 - wr_at);
+            if (ch == 0 && wr_at >= 0 && w[ch].accept_cycle >= 0) drain_latency = int'(wr_at - w[ch].accept_cycle);
+        end
+        if (verbose) begin
+            $display("%0d: drain case offset %0d: seen A %0d B %0d, T %0d", now_cycle, offset, seen[0], seen[1],
+                     run_clear_edge[0]);
+            foreach (cmd_log[i]) $display("  %0d (T %0d): channel %0d op %0d bank %0d", cmd_log[i].cycle,
+                                          cmd_log[i].cycle - run_clear_edge[cmd_log[i].channel], cmd_log[i].channel,
+                                          cmd_log[i].op, cmd_log[i].bank);
+        end
+
+        // Restart and read back; after a core reset, the accesses offered
+        // through it drain in a frame with a short critical slot first
+        if (after == AFTER_CORE_RST) begin
+            slot_t frame [$];
+            frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
+            start(frame, frame);
+            wait_drained(3000, "drain case: accesses offered through the core reset");
+            drain_setup(wl);
+        end
+        if (!run_state[0]) set_run(1, 1);
+        for (int ch = 0; ch < 2; ch++)
+            void'(send(0, 0, ch, DRAIN_BANK_WR, row, 8, 1, stream_id(ch, 4)));
+        wait_drained(3000, "drain case");
+        drain_fresh_start();
+    endtask
+
+    // (a) Both run enables cleared at every cycle from a WR at the pins to
+    // the idle word after its data, at WL 4 and 15. Offsets that a case
+    // misses are tried again; every one must be seen on both channels.
+    task automatic drain_sweep();
+        int wls [2] = '{4, 15};
+        int seen [2];
+        foreach (wls[i]) begin
+            bit covered [2][int];
+            int wl = wls[i];
+            drain_setup(wl);
+            for (int pass = 0; pass < 3; pass++)
+                for (int k = 0; k <= wl + 3; k++) begin
+                    if (covered[0].exists(k) && (k == 0 || covered[1].exists(k - 1))) continue;
+                    drain_case(k, AFTER_NONE, 0, seen);
+                    covered[0][seen[0]] = 1;
+                    covered[1][seen[1]] = 1;
+                end
+            for (int ch = 0; ch < 2; ch++)
+                for (int k = 0; k <= wl + 2; k++)
+                    if (!covered[ch].exists(k))
+                        fail($sformatf("drain_sweep: WL %0d, channel %s: no case with the WR at T+1-%0d", wl,
+                                       ch ? "B" : "A", k));
+            $display("drain_sweep: WL %0d, %0d cases, offsets A %0d B %0d", wl, drain_cases, covered[0].num(),
+                     covered[1].num());
+        end
+    endtask
+
+    // (b) RUN set again during the drain and just after it: with the WR at
+    // T+1 (offset 0) the last edge of a drain is T+WL+3, and at T (offset 1)
+    // one cycle earlier
+    task automatic drain_rerun();
+        int seen [2];
+        int at_15 [5] = '{6, 12, 16, 18, 20};
+        int at_4 [2]  = '{6, 8};
+        drain_setup(15);
+        foreach (at_15[i]) begin
+            drain_case(0, AFTER_RERUN, at_15[i], seen);
+            drain_case(1, AFTER_RERUN, at_15[i], seen);
+        end
+        drain_setup(4);
+        foreach (at_4[i]) drain_case(0, AFTER_RERUN, at_4[i], seen);
+    endtask
+
+    // (d) TIMING_WL written in the configuration access after the clear,
+    // with a write still in the delay line, then traffic past every slot of
+    // the write buffer
+    task automatic drain_wl();
+        int seen [2];
+        int cases [4][3] = '{'{15, 0, 4}, '{15, 6, 4}, '{15, 2, 9}, '{4, 0, 15}};
+        foreach (cases[i]) begin
+            drain_setup(cases[i][0]);
+            drain_case(cases[i][1], AFTER_WL, cases[i][2], seen);
+            if (seen[0] < 0 || seen[0] > cases[i][0] + 2)
+                fail($sformatf("drain_wl: write not in flight at the clear (offset %0d)", seen[0]));
+            for (int n = 0; n < 12; n++)
+                for (int ch = 0; ch < 2; ch++)
+                    void'(send(0, 1, ch, 4 + n % 4, 16'h1e00 + 16 * i + n, 16 * (n % 4), 16, stream_id(ch, n)));
+            wait_drained(6000, "drain_wl: writes after the TIMING_WL change");
+        end
+    endtask
+
+    // (c) A core reset and a read-lane reset of both channels during the
+    // drain of a write at WL 15
+    task automatic drain_reset();
+        int seen [2];
+        int at [3] = '{4, 9, 16};
+        foreach (at[i]) begin
+            drain_setup(15);
+            drain_case(0, AFTER_CORE_RST, at[i], seen);
+        end
+        drain_setup(15);
+        foreach (at[i]) drain_case(i, AFTER_RX_RST, at[i], seen);
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------
 
@@ -2258,7 +2591,13 @@
             end
             "order":        test_order();
             "ids":          test_ids();
-            "writes":       test_writes();
+            "writes":       begin
+                drain_sweep();
+                drain_rerun();
+                drain_wl();
+                refresh_restart("writes");
+                test_writes();
+            end
             "bank":         test_bank();
             "turnaround":   test_turnaround();
             "reset_core":   begin
@@ -2267,7 +2606,11 @@
                 test_refresh_reset();
             end
             "reset_rx":     test_reset_rx();
-            "reset_all":    test_reset_all();
+            "reset_all":    begin
+                test_reset_all();
+                refresh_restart("drain_reset");
+                drain_reset();
+            end
             "template":     begin
                 test_template();
                 refresh_restart("refresh_owed");
