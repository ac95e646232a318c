diff -ruN a/model/dmc_ref_pkg.sv b/model/dmc_ref_pkg.sv
--- a/model/dmc_ref_pkg.sv	2026-12-24 14:44:06.487871953 +0000
+++ b/model/dmc_ref_pkg.sv	2026-12-24 14:44:06.495013216 +0000
@@ -17,9 +17,11 @@
     localparam logic [11:0] REG_TMPL_ADDR = 12'h010;
     localparam logic [11:0] REG_TMPL_LO   = 12'h014;
     localparam logic [11:0] REG_TMPL_HI   = 12'h018;
+    localparam logic [11:0] REG_REFRESH   = 12'h01c;
     localparam logic [11:0] REG_TIMING    = 12'h020;
 
     localparam logic [31:0] ID_VALUE = 32'h444d4301;
+    localparam logic [31:0] REFRESH_RESET = 32'h00030000;
 
     // Timing register order, as at REG_TIMING + 4 * index
     localparam int T_RCD  = 0;
@@ -68,6 +70,16 @@
         int          length;
     } slot_t;
 
+    // One refresh slot as a channel model saw it
+    typedef struct {
+        longint start;
+        longint stop;
+        int     debt;
+        bit     lost;
+        int     preas;
+        int     refas;
+    } refresh_slot_t;
+
     function automatic logic [63:0] template_entry(slot_t slot, bit last);
         logic [63:0] entry;
         entry         = '0;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 14:44:06.441845040 +0000
+++ b/tb/README.rst	2026-12-24 14:55:03.027611660 +0000
@@ -83,7 +83,8 @@
                     and streaming requests do not.
 PRE, PREA           RAS, WR and RTP for every open bank. PRE only to an open bank. PREA RFC
                     since the last REFA.
-REFA                Every bank closed, RP since its precharge and RFC since the last REFA.
+REFA                Every bank closed, RP since its precharge, RFC since the last REFA and a
+                    refresh owed.
 Row commands        ACT1, PRE, PREA and REFA never in the cycle after another of them to the same
                     bank. PREA and REFA count as commands to every bank.
 Any                 No stray operand bits or unknown bits, deselect while RUN is clear and in core
@@ -95,10 +96,11 @@
 in exactly those cycles, and each byte must follow the inversion rule. Read data is returned 20 core cycles
 after the read command on ``rx_clk_X``, with random read inversion, in command order.
 
-The model follows the frame that software programmed, taking the frame to start one cycle after the
-initial PREA. Slot edges are therefore known only to a few cycles, and the slot checks (streaming column
-commands in streaming slots, PREA and REFA in refresh slots, one PREA and one REFA in each refresh slot)
-leave a guard of 8 cycles at each edge.
+The model follows the frame that software programmed. The first slot starts two cycles after the initial
+PREA at the pins, since READY is set in the cycle after the PREA is picked and the first slot is loaded in
+the cycle after that. Slot edges are therefore known to the cycle while the frame select is unchanged. The
+kind checks (streaming column commands in streaming slots, PREA and REFA in refresh slots) still leave a
+guard of 8 cycles at each edge, and refresh slots are judged as section 7 describes.
 
 5. Transmit lane edges
 ======================
@@ -125,7 +127,11 @@
 
 Each run ends with a drain check: every accepted descriptor has issued, every read has returned and every
 write beat has been taken. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with a count.
-The runs are listed below.
+The runs are listed below. Release 1.1 adds four parts on refresh debt to three of the twelve runs, each
+part after a core reset whose two offered accesses drain in a frame of one streaming and one critical
+slot, with both run enables then cleared: ``refresh_owed`` and ``refresh_lost`` follow the template run,
+``refresh_reset`` the reset_core run and ``refresh_crit`` the crit_latency run. The parts are described
+after the table.
 
 ==============  ======================================================================  ===============
 Run             Stimulus and checks                                                     Covers
@@ -175,11 +181,12 @@
                 writes continue, STATUS shows the reset, new reads are correct.
 reset_all       Read-lane resets swept over 14 cycles of a burst's transfer, core       R9, R10
                 resets alone and with both read-lane resets.
-template        Frame with refresh, streaming, critical and idle slots; one PREA and    R11
-                one REFA per refresh slot; the idle frame rewritten while running;
-                switches in both directions; nothing issues while RUN is clear.
-                Refresh slots back to back, the first one 18 to 30 cycles long so
-                that its REFA meets the next slot's PREA, and across the frame wrap.
+template        Frame with refresh, streaming, critical and idle slots, with the PREA   R11
+                and REFAs of each refresh slot checked; the idle frame rewritten while
+                running; switches in both directions; nothing issues while RUN is
+                clear. Refresh slots back to back, the first one 18 to 30 cycles
+                long so that its REFA meets the next slot's PREA or, below 23
+                cycles, its refresh is owed, and across the frame wrap.
                 Prints the count of PREAs within ``TIMING_RFC`` of a REFA, which
                 must be zero. Last, a frame of a streaming slot of length 3, an
                 idle slot of length 0, a streaming slot of length 0 and an idle
@@ -193,6 +200,32 @@
                 180 and RTP 3, with bank close timing.
 ==============  ======================================================================  ===============
 
+==============  ======================================================================  ===============
+Part (run)      Stimulus and checks                                                     Covers
+==============  ======================================================================  ===============
+refresh_owed    A refresh slot within ``TIMING_RFC`` of the REFA before it owes its     Release 1.1
+(template)      refresh, and a 1100-cycle refresh slot repays it with extra REFAs:
+                one owed on A and two on B, twice. REFRESH reads the debt, then zero.
+                REFAs per refresh slot 1, 0, 2 on A and 1, 0, 0, 3 on B.
+refresh_lost    Debt rising by one a frame to 8 on both channels, read every frame;     Release 1.1
+(template)      the lost bits set by the frame that starts with 8, cleared by writing
+                1, kept by writing 0 or without byte 2, cleared one channel at a
+                time. Clears swept from 3 cycles before the set of A to 2 after it,
+                with B's set one cycle after A's; a clear in the cycle of a set
+                leaves the bit set, on each channel.
+refresh_reset   RUN_A cleared inside a refresh slot after its REFA with refresh owed:   Release 1.1
+(reset_core)    OWED_A reads zero and LOST_A stays set through a clear while RUN_A is
+                clear. Both restarted, then a core reset in the same place: REFRESH
+                reads its reset value and keeps it through a clear. The debt counts
+                from zero after each restart, with the lost bits still set.
+refresh_crit    Refresh slots owing one refresh with too little room for an extra       Release 1.1, R6
+(crit_latency)  REFA, with exactly ``TIMING_RFC`` cycles left at its pick, and with
+                one more, each followed by a critical slot that takes a critical read
+                to an idle bank. Only the last repays the debt, and every read has
+                ACT1 at most 8 cycles after acceptance. At the reset timing and with
+                RFC 150 and RP 12.
+==============  ======================================================================  ===============
+
 7. Frames, refresh and bank close timing
 ========================================
 
@@ -214,6 +247,34 @@
 cycles of that time plus RP, RRD and FAW. Cases within 8 cycles of a slot edge are not counted, and at
 least 100 cases must be measured.
 
+Release 1.1 owes a refresh that its slot could not issue (DMC specification, section 4.7). Each channel
+model keeps the debt of its channel from the slot edges and the REFAs on its lane: one more at the first
+cycle of every refresh slot, or the lost bit set instead when the slot starts with 8 owed, and one less at
+every REFA. The debt is held at zero and the lost bit set while the channel's run enable is clear and in
+core reset. A REFA with no refresh owed is an error.
+
+While a run checks refresh slots, each refresh slot is judged at its end by the rules below.
+
+==========  ==========================================================================================
+Command     Rule
+==========  ==========================================================================================
+PREA        At most one, before any REFA of the slot. It may be missing only when the slot ends within
+            2 cycles of the earliest cycle its timers allow it, and such a slot is counted as unsure.
+            The refresh runs allow no unsure slot.
+First REFA  Present exactly when ``PREA + RP``, and ``TIMING_RFC`` after the last REFA, fall inside
+            the slot.
+Extra REFA  ``TIMING_RFC`` after the REFA before it, exactly when refresh is still owed after that REFA
+            and more than ``TIMING_RFC`` cycles of the slot are left at its pick, the cycle of the pick
+            included.
+==========  ==========================================================================================
+
+The REFRESH register is read only where neither model has changed its debt or lost bit within 4 cycles,
+and the value must match both the channel models and the value that the run expects. The testbench offers
+a REFRESH write with address and data together at a ``cfg_clk`` edge. A lost-bit clear is taken to act 4
+cycles after the ``cfg_clk`` edge that takes the write, counted at the command-lane pins like the slot
+edges. The DMC specification does not give this delay, and the value is the one the block shows. The
+``refresh_lost`` part needs it to place a clear in the cycle of a set.
+
 8. Figures
 ==========
 
diff -ruN a/tb/dmc_dram_model.sv b/tb/dmc_dram_model.sv
--- a/tb/dmc_dram_model.sv	2026-12-24 14:44:06.452979111 +0000
+++ b/tb/dmc_dram_model.sv	2026-12-24 14:44:06.493350793 +0000
@@ -102,45 +102,224 @@
     // Slot tracking
     // ------------------------------------------------------------------
 
-    // The frame is taken to start one cycle after the initial PREA at the pins,
-    // so slot edges are only known to a few cycles and checks keep a guard band.
-    localparam int GUARD = 8;
+    // The first slot starts two cycles after the initial PREA at the pins: READY
+    // is set in the cycle after the PREA's pick, and the sequencer loads the
+    // first slot in the cycle after that. Kind checks still keep a guard band.
+    localparam int GUARD    = 8;
+    localparam int SLOT_LAG = 2;
 
     bit     slots_on = 0;
+    bit     slots_exact = 0;
+    bit     sel_seen = 0;
     int     slot_frame = 0;
     int     slot_index = 0;
     longint slot_start = 0;
     longint slot_end = 0;
     longint slot_serial = 0;
     longint slot_edges [$];
-    longint refresh_start [$];
-    longint refresh_end [$];
-    longint prea_times [$];
-    longint refa_times [$];
-
-    // A refresh slot is judged once it is GUARD cycles past, from the PREA and
-    // REFA seen within half a guard of its edges.
-    function automatic void check_refresh(longint t);
-        while (refresh_end.size() != 0 && t >= refresh_end[0] + GUARD) begin
-            longint from = refresh_start.pop_front() - GUARD / 2;
-            longint to   = refresh_end.pop_front() + GUARD / 2;
-            int     preas = 0;
-            int     refas = 0;
-            longint first_prea = -1;
-            longint first_refa = -1;
-            foreach (prea_times[i]) if (prea_times[i] >= from && prea_times[i] < to) begin
-                preas++;
-                if (first_prea < 0) first_prea = prea_times[i];
-            end
-            foreach (refa_times[i]) if (refa_times[i] >= from && refa_times[i] < to) begin
-                refas++;
-                if (first_refa < 0) first_refa = refa_times[i];
-            end
-            if (preas != 1 || refas != 1 || first_refa < first_prea)
-                fail($sformatf("channel %s refresh slot at %0d: %0d PREA and %0d REFA, PREA at %0d, REFA at %0d",
-                               NAME, from + GUARD / 2, preas, refas, first_prea, first_refa));
-            refresh_slots_seen[CHANNEL]++;
+
+    // ------------------------------------------------------------------
+    // Refresh debt
+    // ------------------------------------------------------------------
+
+    // Times are command-lane cycles. A REFRESH read taken at cycle q shows every
+    // change up to q. A lost-bit clear acts at the cycle the testbench names,
+    // and a set in that same cycle wins.
+    localparam int DEBT_MAX = 8;
+
+    // PREA can trail its timers by a cycle or two after a busy slot, so a
+    // refresh slot that ends within PREA_SLACK of them may go without one.
+    localparam int PREA_SLACK = 2;
+
+    typedef struct {
+        longint at;
+        int     debt;
+        bit     lost;
+    } refresh_change_t;
+
+    int              debt = 0;
+    bit              lost = 1;
+    refresh_change_t refresh_history [$];
+    refresh_slot_t   refresh_log [$];
+    longint          lost_clears [$];
+    longint          refresh_serial = -1;
+
+    bit              refresh_on = 0;
+    refresh_slot_t   refresh_slot;
+    longint          prea_due = -1;
+    longint          refa_due = -1;
+    longint          extra_due = -1;
+    bit              clear_now = 0;
+
+    longint          lost_sets = 0;
+    longint          lost_races = 0;
+    longint          extra_refas = 0;
+    longint          refresh_unsure = 0;
+
+    function automatic bit refresh_checking();
+        return check_refresh_slots && slots_exact && now_cycle - run_changed[CHANNEL] > 32;
+    endfunction
+
+    function automatic void refresh_fail(string message);
+        if (refresh_checking()) fail($sformatf("channel %s %s", NAME, message));
+    endfunction
+
+    function automatic void refresh_note(longint t);
+        if (refresh_history.size() != 0 && refresh_history[$].debt == debt && refresh_history[$].lost == lost)
+            return;
+        refresh_history.push_back('{t, debt, lost});
+        if (refresh_history.size() > 256) void'(refresh_history.pop_front());
+    endfunction
+
+    function automatic void refresh_reset(longint t);
+        debt = 0;
+        lost = 1;
+        refresh_on = 0;
+        lost_clears.delete();
+        refresh_note(t);
+    endfunction
+
+    function automatic void lost_clear(longint at);
+        lost_clears.push_back(at);
+    endfunction
+
+    // Values as a REFRESH read taken at cycle q returns them
+    function automatic int debt_at(longint q);
+        int value = 0;
+        foreach (refresh_history[i]) if (refresh_history[i].at <= q) value = refresh_history[i].debt;
+        return value;
+    endfunction
+
+    function automatic bit lost_at(longint q);
+        bit value = 1;
+        foreach (refresh_history[i]) if (refresh_history[i].at <= q) value = refresh_history[i].lost;
+        return value;
+    endfunction
+
+    function automatic bit refresh_changed(longint from, longint to);
+        foreach (refresh_history[i]) if (refresh_history[i].at >= from && refresh_history[i].at <= to) return 1;
+        return 0;
+    endfunction
+
+    // The debt is predicted only while the slot edges are known
+    function automatic bit refresh_known();
+        return !slots_on || slots_exact;
+    endfunction
+
+    // Earliest PREA the bank and rank timers allow from cycle t
+    function automatic longint prea_earliest(longint t);
+        longint at = t;
+        if (last_refa + timing[T_RFC] > at) at = last_refa + timing[T_RFC];
+        for (int b = 0; b < 16; b++) begin
+            if (bank_open[b]) begin
+                if (act_time[b] + timing[T_RAS] > at) at = act_time[b] + timing[T_RAS];
+                if (wr_time[b] + timing[T_WR] > at)   at = wr_time[b] + timing[T_WR];
+                if (rd_time[b] + timing[T_RTP] > at)  at = rd_time[b] + timing[T_RTP];
+            end else if (pre_time[b] > at) begin
+                at = pre_time[b];
+            end
+            if (last_row_cmd[b] + 2 > at) at = last_row_cmd[b] + 2;
+        end
+        if (act1_pending && act1_time + 2 > at) at = act1_time + 2;
+        return at;
+    endfunction
+
+    // Clears first, then the sets of this cycle, so that a set wins
+    function automatic void refresh_step(longint t, bit run);
+        clear_now = 0;
+        while (lost_clears.size() != 0 && lost_clears[0] <= t) begin
+            if (lost_clears[0] < t) fail($sformatf("channel %s lost-bit clear for cycle %0d seen late", NAME,
+                                                   lost_clears[0]));
+            void'(lost_clears.pop_front());
+            lost = 0;
+            clear_now = 1;
+        end
+        if (!run) begin
+            debt = 0;
+            lost = 1;
+            refresh_on = 0;
+        end
+        if (sel_state[CHANNEL] != sel_seen) begin
+            sel_seen = sel_state[CHANNEL];
+            if (slots_on) slots_exact = 0;
+        end
+        if (slots_on && t >= slot_start && slot_serial != refresh_serial) begin
+            refresh_serial = slot_serial;
+            if (current_slot().kind == KIND_REFRESH) refresh_slot_begin(t);
+        end
+        refresh_note(t);
+    endfunction
+
+    function automatic void refresh_slot_begin(longint t);
+        refresh_slot = '{t, slot_end, 0, 0, 0, 0};
+        if (debt == DEBT_MAX) begin
+            if (clear_now) lost_races++;
+            lost = 1;
+            refresh_slot.lost = 1;
+            lost_sets++;
+        end else begin
+            debt++;
+        end
+        refresh_slot.debt = debt;
+        refresh_on = 1;
+        prea_due   = prea_earliest(t);
+        refa_due   = -1;
+        extra_due  = -1;
+    endfunction
+
+    function automatic void refresh_prea(longint t);
+        longint ready = t + timing[T_RP];
+        if (!refresh_on) return;
+        if (refresh_slot.refas != 0) refresh_fail($sformatf("PREA at %0d after a REFA of its refresh slot", t));
+        if (refresh_slot.preas != 0) refresh_fail($sformatf("second PREA at %0d in one refresh slot", t));
+        refresh_slot.preas++;
+
+        // The first REFA follows once every bank's ACT timer has run out
+        for (int b = 0; b < 16; b++)
+            if (pre_time[b] + timing[T_RP] > ready) ready = pre_time[b] + timing[T_RP];
+        if (last_refa + timing[T_RFC] > ready) ready = last_refa + timing[T_RFC];
+        refa_due = ready < refresh_slot.stop ? ready : -1;
+    endfunction
+
+    // An extra REFA comes TIMING_RFC after the one before while refresh is
+    // owed and more than TIMING_RFC cycles of the slot are left at its pick
+    function automatic void refresh_refa(longint t);
+        longint next = t + timing[T_RFC];
+        if (debt == 0) refresh_fail($sformatf("REFA at %0d with no refresh owed", t));
+        else           debt--;
+        if (!refresh_on) begin
+            refresh_fail($sformatf("REFA at %0d outside a refresh slot", t));
+            return;
         end
+        if (refresh_slot.preas == 0) refresh_fail($sformatf("REFA at %0d before the PREA of its slot", t));
+        if (refresh_slot.refas != 0) begin
+            extra_refas++;
+            if (t != extra_due)
+                refresh_fail($sformatf("extra REFA at %0d in the slot at %0d, expected %s", t, refresh_slot.start,
+                                       extra_due < 0 ? "none" : $sformatf("at %0d", extra_due)));
+        end
+        refresh_slot.refas++;
+        extra_due = debt > 0 && refresh_slot.stop - next > timing[T_RFC] ? next : -1;
+    endfunction
+
+    function automatic void refresh_slot_end();
+        string what = $sformatf("refresh slot %0d to %0d (debt %0d at its start)", refresh_slot.start,
+                                refresh_slot.stop, refresh_slot.debt);
+        refresh_on = 0;
+        if (now_cycle - run_changed[CHANNEL] <= 32) return;
+        if (refresh_slot.preas == 0) begin
+            if (prea_due + PREA_SLACK < refresh_slot.stop)
+                refresh_fail($sformatf("%s: no PREA, timers allowed it at %0d", what, prea_due));
+            else if (prea_due < refresh_slot.stop)
+                refresh_unsure++;
+        end
+        if (refresh_slot.refas == 0 && refa_due >= 0)
+            refresh_fail($sformatf("%s: no REFA, timers allowed it at %0d", what, refa_due));
+        if (extra_due >= 0)
+            refresh_fail($sformatf("%s: no extra REFA at %0d with %0d owed", what, extra_due, debt));
+        if (refresh_checking()) refresh_slots_seen[CHANNEL]++;
+        refresh_log.push_back(refresh_slot);
+        if (refresh_log.size() > 256) void'(refresh_log.pop_front());
     endfunction
 
     // Kind checks apply only away from slot edges
@@ -158,9 +337,24 @@
         return length < 16 ? 16 : length;
     endfunction
 
+    // Start of the next slot of an index at or after cycle t, with the frame
+    // as it is now
+    function automatic longint next_slot_start(int index, longint t);
+        int     i  = slot_index;
+        longint at = slot_start;
+        if (!slots_on) return -1;
+        while (i != index || at < t) begin
+            at += slot_length(slot_frame, i);
+            i = (i + 1) % frames[CHANNEL][slot_frame].size();
+        end
+        return at;
+    endfunction
+
     function automatic void slots_start(longint t);
         slots_on = frames[CHANNEL][sel_state[CHANNEL]].size() != 0;
         slot_frame = sel_state[CHANNEL];
+        slots_exact = 1;
+        sel_seen = sel_state[CHANNEL];
         slot_index = 0;
         slot_start = t;
         if (slots_on) slot_end = t + slot_length(slot_frame, 0);
@@ -170,11 +364,7 @@
 
     function automatic void slots_advance(longint t);
         while (slots_on && t >= slot_end) begin
-            slot_t slot = current_slot();
-            if (slot.kind == KIND_REFRESH && check_refresh_slots) begin
-                refresh_start.push_back(slot_start);
-                refresh_end.push_back(slot_end);
-            end
+            if (refresh_on) refresh_slot_end();
             slot_index++;
             if (slot_index >= frames[CHANNEL][slot_frame].size()) begin
                 slot_index = 0;
@@ -510,11 +700,11 @@
                 check_spacing(t, last_refa, timing[T_RFC], "PREA after REFA (RFC)", 0);
                 if (need_prea) begin
                     need_prea = 0;
-                    slots_start(t + 1);
+                    slots_start(t + SLOT_LAG);
                 end else begin
                     if (check_slots && inside_other_slot(t, KIND_REFRESH))
                         fail($sformatf("channel %s PREA outside a refresh slot", NAME));
-                    prea_times.push_back(t);
+                    refresh_prea(t);
                 end
                 prea_count++;
             end
@@ -528,8 +718,8 @@
                 check_spacing(t, last_refa, timing[T_RFC], "REFA after REFA (RFC)", 0);
                 if (check_slots && inside_other_slot(t, KIND_REFRESH))
                     fail($sformatf("channel %s REFA outside a refresh slot", NAME));
+                refresh_refa(t);
                 last_refa = t;
-                refa_times.push_back(t);
                 refa_count++;
             end
 
@@ -561,6 +751,7 @@
             need_prea = 1;
             last_run = 0;
             slots_on = 0;
+            refresh_reset(t);
             if (started && reset_cycles >= 3 && ca !== 16'h0000)
                 fail($sformatf("channel %s command lane %04x in core reset", NAME, ca));
         end else if (started) begin
@@ -572,8 +763,9 @@
             if (run && !last_run) need_prea = 1;
             last_run = run;
 
+            if (!run) slots_on = 0;
             slots_advance(t);
-            check_refresh(t);
+            refresh_step(t, run);
             reorder_room_step(t);
             ready = row_hit_ready(t);
             work  = stream_work();
@@ -582,6 +774,7 @@
                 fail($sformatf("channel %s command %04x while RUN is clear", NAME, ca));
 
             command(t, ca);
+            refresh_note(t);
 
             if (ca[3:0] inside {OP_RD, OP_RDA, OP_WR, OP_WRA}) begin
                 if (measure_gap && gap_prev_serial == slot_serial && slot_interior(gap_prev_col, KIND_STREAM) &&
diff -ruN a/tb/dmc_tb.sv b/tb/dmc_tb.sv
--- a/tb/dmc_tb.sv	2026-12-24 14:44:06.464983070 +0000
+++ b/tb/dmc_tb.sv	2026-12-24 14:44:13.358161372 +0000
@@ -1658,9 +1658,11 @@
         reg_write(REG_FRAME, 32'h3);
         sel_state = '{1, 1};
         refas = '{u_dram_a.refa_count, u_dram_b.refa_count};
+        check_refresh_slots = 1;
         set_run(1, 1);
         tick(length + 800);
         set_run(0, 0);
+        check_refresh_slots = 0;
 
         $display("refresh pairs: REFA A %0d, B %0d; PREA within TIMING_RFC of a REFA: A %0d, B %0d",
                  u_dram_a.refa_count - refas[0], u_dram_b.refa_count - refas[1], u_dram_a.prea_in_rfc,
@@ -1762,7 +1764,7 @@
         slot_t       frame [$];
         logic [31:0] data;
         logic [1:0]  resp;
-        logic [11:0] unmapped [$] = '{12'h01c, 12'h050, 12'h054, 12'h100, 12'h7fc, 12'hffc};
+        logic [11:0] unmapped [$] = '{12'h050, 12'h054, 12'h100, 12'h7fc, 12'hffc};
         int          timing_a [TIMING_COUNT] = '{12, 14, 30, 4, 20, 30, 9, 40, 6, 120, 6, 6};
         int          timing_b [TIMING_COUNT] = '{8, 6, 18, 2, 9, 21, 18, 26, 3, 60, 2, 15};
         int          timing_c [TIMING_COUNT] = '{6, 10, 180, 4, 16, 20, 12, 36, 3, 150, 4, 8};
@@ -1775,6 +1777,7 @@
         reg_expect(REG_TMPL_ADDR, 0, "reset value");
         reg_expect(REG_TMPL_LO, 0, "reset value");
         reg_expect(REG_TMPL_HI, 0, "reset value");
+        reg_expect(REG_REFRESH, REFRESH_RESET, "reset value");
         for (int i = 0; i < TIMING_COUNT; i++)
             reg_expect(REG_TIMING + 12'(4 * i), TIMING_RESET[i], "reset value");
 
@@ -1842,6 +1845,369 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Release 1.1 refresh debt: parts of the runs template (refresh_owed,
+    // refresh_lost), reset_core (refresh_reset) and crit_latency
+    // (refresh_crit), each started from a core reset
+    // ------------------------------------------------------------------
+
+    // A core reset between two parts of one run. The two accesses that the
+    // reset task offers drain in a frame that serves them, then both run
+    // enables are cleared, so that the next part starts as a run does: no
+    // traffic, reset timing, frame 0 selected, the lost bits set.
+    task automatic refresh_restart(string part);
+        slot_t frame [$];
+        check_slots         = 0;
+        check_refresh_slots = 0;
+        cmd_log_enable      = 0;
+        cmd_log.delete();
+        wait_drained(20000, $sformatf("before part %s", part));
+        set_run(0, 0);
+        core_reset(64);
+        while (!requests_idle()) tick();
+        early_beats = 0;
+        frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
+        start(frame, frame);
+        wait_drained(8000, $sformatf("core reset before part %s", part));
+        set_run(0, 0);
+        tick(40);
+        $display("%0d: part %s", now_cycle, part);
+    endtask
+
+    // A lost-bit clear acts LOST_CLEAR_LAG command-lane cycles after the
+    // cfg_clk edge that takes the REFRESH write.
+    localparam int LOST_CLEAR_LAG = 4;
+
+    longint lost_clear_cycle;
+
+    function automatic logic [31:0] refresh_value(longint q);
+        return {14'h0, u_dram_b.lost_at(q), u_dram_a.lost_at(q), 4'h0, 4'(u_dram_b.debt_at(q)), 4'h0,
+                4'(u_dram_a.debt_at(q))};
+    endfunction
+
+    function automatic logic [31:0] refresh_word(int owed_a, int owed_b, bit lost_a, bit lost_b);
+        return {14'h0, lost_b, lost_a, 4'h0, 4'(owed_b), 4'h0, 4'(owed_a)};
+    endfunction
+
+    task automatic wait_cycle(longint cycle);
+        while (now_cycle < cycle) tick();
+    endtask
+
+    // The expected value of a run is checked against the channel models too,
+    // which needs a read away from every change of the debt or a lost bit.
+    task automatic refresh_expect(logic [31:0] expected, string what);
+        logic [31:0] data;
+        longint      from = now_cycle;
+        reg_read(REG_REFRESH, data);
+        tick(4);
+        if (!u_dram_a.refresh_known() || !u_dram_b.refresh_known())
+            fail($sformatf("%s: REFRESH read at %0d with the slot edges unknown", what, from));
+        else if (u_dram_a.refresh_changed(from - 4, now_cycle) || u_dram_b.refresh_changed(from - 4, now_cycle))
+            fail($sformatf("%s: REFRESH read at %0d next to a change of the refresh state", what, from));
+        else if (refresh_value(now_cycle) !== expected)
+            fail($sformatf("%s: channel models give REFRESH %08x, run expects %08x", what, refresh_value(now_cycle),
+                           expected));
+        if (data !== expected) fail($sformatf("%s: REFRESH reads %08x, expected %08x", what, data, expected));
+        $display("%0d: %s: REFRESH %08x", from, what, data);
+    endtask
+
+    // Address and data are offered together at a cfg_clk edge and taken at
+    // the next one. With land given, that edge is chosen so that the clear
+    // acts at cycle land, or one cycle earlier where the cfg_clk phase rules
+    // land out.
+    task automatic refresh_write(logic [31:0] data, logic [3:0] strb = 4'hf, longint land = -1);
+        logic       ready_seen;
+        logic       b_valid_seen;
+        logic [1:0] resp;
+        int         steps = 0;
+        cfg_edge();
+        while (land >= 0 && now_cycle + 2 + LOST_CLEAR_LAG < land - 1) cfg_edge();
+        if (land >= 0 && now_cycle + 2 + LOST_CLEAR_LAG > land)
+            fail($sformatf("REFRESH write for cycle %0d started at %0d, too late", land, now_cycle));
+        axi_awaddr  = REG_REFRESH;
+        axi_wdata   = data;
+        axi_wstrb   = strb;
+        axi_awvalid = 1;
+        axi_wvalid  = 1;
+        ready_seen  = axi_awready & axi_wready;
+        cfg_edge();
+        axi_awvalid = 0;
+        axi_wvalid  = 0;
+        if (ready_seen !== 1'b1) fail("REFRESH write not taken at the first cfg_clk edge");
+        lost_clear_cycle = now_cycle + LOST_CLEAR_LAG;
+        if (strb[2] && data[16]) u_dram_a.lost_clear(lost_clear_cycle);
+        if (strb[2] && data[17]) u_dram_b.lost_clear(lost_clear_cycle);
+
+        axi_bready = 1;
+        do begin
+            b_valid_seen = axi_bvalid;
+            resp         = axi_bresp;
+            cfg_edge();
+            if (++steps > 200) begin
+                fail("REFRESH write got no response");
+                finish_run();
+            end
+        end while (b_valid_seen !== 1'b1);
+        axi_bready = 0;
+        if (resp !== 2'b00) fail($sformatf("write to REFRESH got response %0d", resp));
+        wait_cycle(lost_clear_cycle + 6);
+    endtask
+
+    task automatic refresh_run(slot_t frame_a [$], slot_t frame_b [$]);
+        check_refresh_slots = 1;
+        start(frame_a, frame_b);
+        while (!u_dram_a.slots_on || !u_dram_b.slots_on) tick();
+    endtask
+
+    // REFAs of each refresh slot started from cycle from on, against the
+    // counts of one frame taken in turn
+    function automatic void check_refa_counts(int channel, longint from, int counts [$], int frames, string what);
+        refresh_slot_t log [$] = channel ? u_dram_b.refresh_log : u_dram_a.refresh_log;
+        int            n = 0;
+        foreach (log[i]) begin
+            refresh_slot_t entry = log[i];
+            if (entry.start < from) continue;
+            if (entry.refas != counts[n % counts.size()])
+                fail($sformatf("%s: channel %s refresh slot at %0d has %0d REFA, expected %0d", what,
+                               channel ? "B" : "A", entry.start, entry.refas, counts[n % counts.size()]));
+            n++;
+        end
+        $display("%s: channel %s, %0d refresh slots checked", what, channel ? "B" : "A", n);
+        if (n < frames * counts.size())
+            fail($sformatf("%s: channel %s only %0d refresh slots, expected %0d", what, channel ? "B" : "A", n,
+                           frames * counts.size()));
+    endfunction
+
+    function automatic void refresh_summary();
+        $display("refresh: slots A %0d, B %0d; extra REFA A %0d, B %0d; lost A %0d, B %0d; races A %0d, B %0d",
+                 refresh_slots_seen[0], refresh_slots_seen[1], u_dram_a.extra_refas, u_dram_b.extra_refas,
+                 u_dram_a.lost_sets, u_dram_b.lost_sets, u_dram_a.lost_races, u_dram_b.lost_races);
+        if (u_dram_a.refresh_unsure + u_dram_b.refresh_unsure != 0)
+            fail($sformatf("%0d refresh slots ended next to their PREA", u_dram_a.refresh_unsure +
+                           u_dram_b.refresh_unsure));
+    endfunction
+
+    // A refresh slot within TIMING_RFC of the REFA before it issues no REFA and
+    // owes its refresh, which a long refresh slot later repays with extra REFAs.
+    // B owes two refreshes where A owes one.
+    task automatic test_refresh_owed();
+        slot_t  frame_a [$];
+        slot_t  frame_b [$];
+        longint from;
+        frame_a = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 100),
+                    slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 400),
+                    slot(KIND_REFRESH, ALL_BANKS, 1100), slot(KIND_IDLE, ALL_BANKS, 300)};
+        frame_b = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 60),
+                    slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_REFRESH, ALL_BANKS, 40),
+                    slot(KIND_IDLE, ALL_BANKS, 400), slot(KIND_REFRESH, ALL_BANKS, 1100),
+                    slot(KIND_IDLE, ALL_BANKS, 300)};
+        refresh_run(frame_a, frame_b);
+        from = u_dram_a.slot_start;
+        refresh_write(32'h00030000);
+
+        for (int pass = 0; pass < 2; pass++) begin
+            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 100);
+            refresh_expect(refresh_word(1, 2, 0, 0), "refresh owed");
+            wait_cycle(u_dram_a.next_slot_start(5, now_cycle) + 100);
+            refresh_expect(refresh_word(0, 0, 0, 0), "refresh repaid");
+        end
+
+        check_refa_counts(0, from, '{1, 0, 2}, 2, "refresh_owed");
+        check_refa_counts(1, from, '{1, 0, 0, 3}, 2, "refresh_owed");
+        refresh_summary();
+    endtask
+
+    // The debt climbs by one a frame to 8. A frame that then starts with 8
+    // owed sets the lost bits, which are cleared by writing 1 and kept by
+    // writing 0. B runs one cycle behind A, so that one write can race the set
+    // of either channel.
+    task automatic test_refresh_lost();
+        slot_t frame_a [$];
+        slot_t frame_b [$];
+        int    offsets [$] = '{0, 0, 1, 1, -2, 2, -1, 3};
+        frame_a = '{slot(KIND_IDLE, ALL_BANKS, 20), slot(KIND_REFRESH, ALL_BANKS, 40),
+                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 381)};
+        frame_b = '{slot(KIND_IDLE, ALL_BANKS, 21), slot(KIND_REFRESH, ALL_BANKS, 40),
+                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 380)};
+        refresh_run(frame_a, frame_b);
+
+        // Debt up to 8, the lost bits set at the frame that starts with 8
+        for (int f = 1; f <= 9; f++) begin
+            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+            if (f == 1) refresh_write(32'h00030000);
+            refresh_expect(f <= 8 ? refresh_word(f, f, 0, 0) : refresh_word(8, 8, 1, 1),
+                           $sformatf("frame %0d", f));
+        end
+        refresh_write(32'h00030000);
+        refresh_expect(refresh_word(8, 8, 0, 0), "lost bits cleared");
+
+        // Set again, then writes that must not clear, then one bit at a time
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_expect(refresh_word(8, 8, 1, 1), "lost bits set again");
+        refresh_write(32'h00000000);
+        refresh_expect(refresh_word(8, 8, 1, 1), "zero written");
+        refresh_write(32'hffff0f0f, 4'b1011);
+        refresh_expect(refresh_word(8, 8, 1, 1), "ones written without byte 2");
+        refresh_write(32'h00010000);
+        refresh_expect(refresh_word(8, 8, 0, 1), "LOST_A cleared");
+        refresh_write(32'h00020000);
+        refresh_expect(refresh_word(8, 8, 0, 0), "LOST_B cleared");
+
+        // Clears swept across the sets of A and B
+        foreach (offsets[i]) begin
+            longint set_a = u_dram_a.next_slot_start(1, now_cycle);
+            longint set_b = u_dram_b.next_slot_start(1, now_cycle);
+            bit     kept_a;
+            bit     kept_b;
+            refresh_write(32'h00030000, 4'hf, set_a + offsets[i]);
+            kept_a = lost_clear_cycle <= set_a;
+            kept_b = lost_clear_cycle <= set_b;
+            $display("clear at %0d against sets at %0d (A) and %0d (B)", lost_clear_cycle, set_a, set_b);
+            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+            refresh_expect(refresh_word(8, 8, kept_a, kept_b), $sformatf("clear %0d cycles after the set of A",
+                                                                          lost_clear_cycle - set_a));
+            refresh_write(32'h00030000);
+        end
+        if (u_dram_a.lost_races == 0 || u_dram_b.lost_races == 0)
+            fail($sformatf("no clear in the cycle of a set (A %0d, B %0d)", u_dram_a.lost_races,
+                           u_dram_b.lost_races));
+        refresh_summary();
+    endtask
+
+    // Run enable and core reset, each inside a refresh slot after its REFA with
+    // refresh owed: the debt restarts from zero and the lost bits stay set
+    // until software clears them once the channel runs.
+    task automatic test_refresh_reset();
+        slot_t frame_a [$];
+        slot_t frame_b [$];
+        frame_a = '{slot(KIND_REFRESH, ALL_BANKS, 200), slot(KIND_REFRESH, ALL_BANKS, 16),
+                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 140),
+                    slot(KIND_STREAM, ALL_BANKS, 100), slot(KIND_CRIT, ALL_BANKS, 40)};
+        frame_b = '{slot(KIND_REFRESH, ALL_BANKS, 200), slot(KIND_REFRESH, ALL_BANKS, 16),
+                    slot(KIND_IDLE, ALL_BANKS, 156), slot(KIND_STREAM, ALL_BANKS, 100),
+                    slot(KIND_CRIT, ALL_BANKS, 40)};
+        refresh_run(frame_a, frame_b);
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_write(32'h00030000);
+        refresh_expect(refresh_word(2, 1, 0, 0), "first frame");
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_expect(refresh_word(4, 2, 0, 0), "second frame");
+
+        // RUN_A cleared; a clear of LOST_A while it is clear has no effect
+        wait_cycle(u_dram_a.next_slot_start(0, now_cycle) + 60);
+        set_run(0, 1);
+        wait_cycle(u_dram_b.next_slot_start(2, now_cycle) + 40);
+        refresh_expect(refresh_word(0, 3, 1, 0), "RUN_A clear");
+        refresh_write(32'h00010000);
+        refresh_expect(refresh_word(0, 3, 1, 0), "LOST_A cleared while RUN_A is clear");
+        wait_cycle(u_dram_b.next_slot_start(2, now_cycle) + 40);
+        refresh_expect(refresh_word(0, 4, 1, 0), "RUN_A still clear");
+        set_run(0, 0);
+        tick(40);
+        refresh_expect(refresh_word(0, 0, 1, 1), "both run enables clear");
+
+        set_run(1, 1);
+        while (!u_dram_a.slots_on || !u_dram_b.slots_on) tick();
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_expect(refresh_word(2, 1, 1, 1), "restarted");
+        refresh_write(32'h00030000);
+        refresh_expect(refresh_word(2, 1, 0, 0), "restarted, lost bits cleared");
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_expect(refresh_word(4, 2, 0, 0), "restarted, second frame");
+
+        // Core reset inside the refresh slot, after its REFA
+        wait_cycle(u_dram_a.next_slot_start(0, now_cycle) + 60);
+        core_reset(64);
+        refresh_expect(REFRESH_RESET, "after core reset");
+        refresh_write(32'h00030000);
+        refresh_expect(REFRESH_RESET, "lost bits cleared with both run enables clear");
+        while (!requests_idle()) tick();
+        early_beats = 0;
+        refresh_run(frame_a, frame_b);
+        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+        refresh_expect(refresh_word(2, 1, 1, 1), "after core reset, running");
+        refresh_write(32'h00030000);
+        refresh_expect(refresh_word(2, 1, 0, 0), "after core reset, lost bits cleared");
+        refresh_summary();
+    endtask
+
+    // Refresh slots with too little room for an extra REFA, with exactly
+    // TIMING_RFC cycles left at its pick, and with one more, each followed
+    // by a critical slot that takes a critical read to an idle bank. The
+    // frame is run with the reset timing and with a short TIMING_RFC.
+    task automatic refresh_crit_pass(int pass);
+        int      rp  = timing[T_RP];
+        int      rfc = timing[T_RFC];
+        int      lengths [3] = '{rp + rfc + rfc / 2, rp + 2 * rfc, rp + 2 * rfc + 1};
+        slot_t   frame [$];
+        dmc_desc reads [$];
+        int      read_channel [$];
+        longint  from;
+        int      worst = 0;
+        frame = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 60),
+                  slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 300)};
+        foreach (lengths[i])
+            frame = {frame, slot(KIND_REFRESH, ALL_BANKS, lengths[i]), slot(KIND_CRIT, ALL_BANKS, 40),
+                     slot(KIND_IDLE, ALL_BANKS, i == 2 ? 400 : 60)};
+        cmd_log.delete();
+        cmd_log_enable = 1;
+        refresh_run(frame, frame);
+        from = u_dram_a.slot_start;
+        refresh_write(32'h00030000);
+
+        for (int f = 0; f < 2; f++) begin
+            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
+            refresh_expect(refresh_word(1, 1, 0, 0), "refresh owed");
+            for (int k = 0; k < 3; k++) begin
+                for (int ch = 0; ch < 2; ch++) begin
+                    longint at = (ch ? u_dram_b.next_slot_start(5 + 3 * k, now_cycle) :
+                                       u_dram_a.next_slot_start(5 + 3 * k, now_cycle)) + 2;
+                    int     n  = 8 * pass + 4 * f + k;
+                    reads.push_back(send(1, 0, ch, 8 + n % 8, 16'h1a00 + n, n, 1, crit_id(ch, n), at));
+                    read_channel.push_back(ch);
+                end
+                wait_cycle(u_dram_a.next_slot_start(6 + 3 * k, now_cycle) + 20);
+                refresh_expect(refresh_word(k < 2, k < 2, 0, 0), $sformatf("after refresh slot of %0d cycles",
+                                                                           lengths[k]));
+            end
+        end
+        wait_drained(4000, "refresh_crit");
+        cmd_log_enable = 0;
+
+        // Acceptance to ACT1 at the pins, as in the crit_latency run
+        foreach (reads[i]) begin
+            longint act = -1;
+            foreach (cmd_log[k])
+                if (act < 0 && cmd_log[k].channel == read_channel[i] && cmd_log[k].op == OP_ACT1 &&
+                    cmd_log[k].bank == reads[i].bank && cmd_log[k].cycle >= reads[i].accept_cycle)
+                    act = cmd_log[k].cycle;
+            if (act < 0) begin
+                fail($sformatf("refresh_crit: no ACT1 for the critical read accepted at %0d", reads[i].accept_cycle));
+                continue;
+            end
+            $display("channel %s critical read after a refresh slot of %0d cycles: ACT1 %0d cycles after acceptance",
+                     read_channel[i] ? "B" : "A", lengths[i / 2 % 3], act - reads[i].accept_cycle);
+            if (act - reads[i].accept_cycle > worst) worst = act - reads[i].accept_cycle;
+            if (act - reads[i].accept_cycle > 8)
+                fail($sformatf("refresh_crit: critical read latency %0d cycles, limit 8", act - reads[i].accept_cycle));
+        end
+        $display("refresh_crit: TIMING_RFC %0d, worst critical read latency %0d cycles", rfc, worst);
+        check_refa_counts(0, from, '{1, 0, 1, 1, 2}, 2, "refresh_crit");
+        check_refa_counts(1, from, '{1, 0, 1, 1, 2}, 2, "refresh_crit");
+        cmd_log.delete();
+    endtask
+
+    task automatic test_refresh_crit();
+        int short_rfc [TIMING_COUNT] = TIMING_RESET;
+        refresh_crit_pass(0);
+        set_run(0, 0);
+        short_rfc[T_RP]  = 12;
+        short_rfc[T_RFC] = 150;
+        set_timing(short_rfc);
+        refresh_crit_pass(1);
+        refresh_summary();
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------
 
@@ -1885,16 +2251,30 @@
 
         case (test_name)
             "workload":     test_workload();
-            "crit_latency": test_crit_latency();
+            "crit_latency": begin
+                test_crit_latency();
+                refresh_restart("refresh_crit");
+                test_refresh_crit();
+            end
             "order":        test_order();
             "ids":          test_ids();
             "writes":       test_writes();
             "bank":         test_bank();
             "turnaround":   test_turnaround();
-            "reset_core":   test_reset_core();
+            "reset_core":   begin
+                test_reset_core();
+                refresh_restart("refresh_reset");
+                test_refresh_reset();
+            end
             "reset_rx":     test_reset_rx();
             "reset_all":    test_reset_all();
-            "template":     test_template();
+            "template":     begin
+                test_template();
+                refresh_restart("refresh_owed");
+                test_refresh_owed();
+                refresh_restart("refresh_lost");
+                test_refresh_lost();
+            end
             "errors":       test_errors();
             default:        fail($sformatf("unknown run %s", test_name));
         endcase
