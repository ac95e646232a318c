// ----------------------------------------------------------------------
// dmc_dram_model.sv    LPDDR5X channel and PHY model with protocol checks
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dmc_dram_model
    import dmc_ref_pkg::*;
#(
    parameter bit CHANNEL = 0
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [15:0] ca,
    input  logic        tx_clk_ca,
    input  logic        tx_clk_wd0,
    input  logic        tx_clk_wd1,
    input  logic [63:0] wd0_dq,
    input  logic [7:0]  wd0_dmi,
    input  logic        wd0_en,
    input  logic [63:0] wd1_dq,
    input  logic [7:0]  wd1_dmi,
    input  logic        wd1_en,
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    output logic [63:0] rd0_dq,
    output logic [7:0]  rd0_dbi,
    output logic [63:0] rd1_dq,
    output logic [7:0]  rd1_dbi,
    output logic        rd_valid
);

    localparam string NAME = CHANNEL ? "B" : "A";
    localparam longint LONG_AGO = -100000;

    // ------------------------------------------------------------------
    // Bank and rank state
    // ------------------------------------------------------------------

    bit          bank_open [16];
    logic [17:0] open_row [16];
    longint      act_time [16];
    longint      pre_time [16];
    longint      rd_time [16];
    longint      wr_time [16];
    longint      act_history [$];
    longint      last_act = LONG_AGO;
    longint      last_rd_any = LONG_AGO;
    longint      last_wr_any = LONG_AGO;
    longint      last_col = LONG_AGO;
    longint      last_col_group [4];
    longint      last_refa = LONG_AGO;
    longint      last_row_cmd [16];

    bit          act1_pending = 0;
    longint      act1_time;
    logic [3:0]  act1_bank;
    logic [5:0]  act1_row_high;

    bit          need_prea = 1;
    bit          last_run = 0;
    bit          started = 0;
    int          reset_cycles = 0;

    // Last cycle at which a lane delivered a word other than the idle word,
    // and the WL of the last write
    longint      last_word = LONG_AGO;
    int          last_wr_wl = 0;

    // core_clk edges in the present core reset; core_rst_n never changes at
    // a rising edge of core_clk
    int          reset_edges = 0;

    // Rising edges of each lane clock since the last falling edge of core_clk
    bit          ca_rose = 0;
    bit          wd0_rose = 0;
    bit          wd1_rose = 0;

    // Memory as of the command order on the lane
    logic [255:0] memory [addr_t];

    // Statistics
    longint      column_count = 0;
    longint      stream_column_count = 0;
    longint      read_count = 0;
    longint      write_count = 0;
    longint      act_count = 0;
    longint      refa_count = 0;
    longint      prea_count = 0;
    longint      prea_in_rfc = 0;
    longint      max_gap = 0;
    longint      gaps_counted = 0;
    longint      max_gap_all = 0;
    longint      max_gap_all_cycle = -1;
    longint      gaps_all_counted = 0;

    initial begin
        for (int b = 0; b < 16; b++) begin
            bank_open[b] = 0;
            open_row[b]  = '0;
            act_time[b]  = LONG_AGO;
            pre_time[b]  = LONG_AGO;
            rd_time[b]   = LONG_AGO;
            wr_time[b]   = LONG_AGO;
            last_row_cmd[b] = LONG_AGO;
        end
        for (int g = 0; g < 4; g++) last_col_group[g] = LONG_AGO;
    end

    function automatic logic [255:0] read_memory(addr_t addr);
        if (memory.exists(addr)) return memory[addr];
        return initial_data(addr);
    endfunction

    // ------------------------------------------------------------------
    // Slot tracking
    // ------------------------------------------------------------------

    // The first slot starts two cycles after the initial PREA at the pins: READY
    // is set in the cycle after the PREA's pick, and the sequencer loads the
    // first slot in the cycle after that. Kind checks still keep a guard band.
    localparam int GUARD    = 8;
    localparam int SLOT_LAG = 2;

    bit     slots_on = 0;
    bit     slots_exact = 0;
    bit     sel_seen = 0;
    int     slot_frame = 0;
    int     slot_index = 0;
    longint slot_start = 0;
    longint slot_end = 0;
    longint slot_serial = 0;
    longint slot_edges [$];

    // ------------------------------------------------------------------
    // Refresh debt
    // ------------------------------------------------------------------

    // Times are command-lane cycles. A REFRESH read taken at cycle q shows every
    // change up to q. A lost-bit clear acts at the cycle the testbench names,
    // and a set in that same cycle wins.
    localparam int DEBT_MAX = 8;

    // PREA can trail its timers by a cycle or two after a busy slot, so a
    // refresh slot that ends within PREA_SLACK of them may go without one.
    localparam int PREA_SLACK = 2;

    typedef struct {
        longint at;
        int     debt;
        bit     lost;
    } refresh_change_t;

    int              debt = 0;
    bit              lost = 1;
    refresh_change_t refresh_history [$];
    refresh_slot_t   refresh_log [$];
    longint          lost_clears [$];
    longint          refresh_serial = -1;

    bit              refresh_on = 0;
    refresh_slot_t   refresh_slot;
    longint          prea_due = -1;
    longint          refa_due = -1;
    longint          extra_due = -1;
    bit              clear_now = 0;

    longint          lost_sets = 0;
    longint          lost_races = 0;
    longint          extra_refas = 0;
    longint          refresh_unsure = 0;

    function automatic bit refresh_checking();
        return check_refresh_slots && slots_exact && now_cycle - run_changed[CHANNEL] > 32;
    endfunction

    function automatic void refresh_fail(string message);
        if (refresh_checking()) fail($sformatf("channel %s %s", NAME, message));
    endfunction

    function automatic void refresh_note(longint t);
        if (refresh_history.size() != 0 && refresh_history[$].debt == debt && refresh_history[$].lost == lost)
            return;
        refresh_history.push_back('{t, debt, lost});
        if (refresh_history.size() > 256) void'(refresh_history.pop_front());
    endfunction

    function automatic void refresh_reset(longint t);
        debt = 0;
        lost = 1;
        refresh_on = 0;
        lost_clears.delete();
        refresh_note(t);
    endfunction

    function automatic void lost_clear(longint at);
        lost_clears.push_back(at);
    endfunction

    // Values as a REFRESH read taken at cycle q returns them
    function automatic int debt_at(longint q);
        int value = 0;
        foreach (refresh_history[i]) if (refresh_history[i].at <= q) value = refresh_history[i].debt;
        return value;
    endfunction

    function automatic bit lost_at(longint q);
        bit value = 1;
        foreach (refresh_history[i]) if (refresh_history[i].at <= q) value = refresh_history[i].lost;
        return value;
    endfunction

    function automatic bit refresh_changed(longint from, longint to);
        foreach (refresh_history[i]) if (refresh_history[i].at >= from && refresh_history[i].at <= to) return 1;
        return 0;
    endfunction

    // The debt is predicted only while the slot edges are known
    function automatic bit refresh_known();
        return !slots_on || slots_exact;
    endfunction

    // Earliest PREA the bank and rank timers allow from cycle t
    function automatic longint prea_earliest(longint t);
        longint at = t;
        if (last_refa + timing[T_RFC] > at) at = last_refa + timing[T_RFC];
        for (int b = 0; b < 16; b++) begin
            if (bank_open[b]) begin
                if (act_time[b] + timing[T_RAS] > at) at = act_time[b] + timing[T_RAS];
                if (wr_time[b] + timing[T_WR] > at)   at = wr_time[b] + timing[T_WR];
                if (rd_time[b] + timing[T_RTP] > at)  at = rd_time[b] + timing[T_RTP];
            end else if (pre_time[b] > at) begin
                at = pre_time[b];
            end
            if (last_row_cmd[b] + 2 > at) at = last_row_cmd[b] + 2;
        end
        if (act1_pending && act1_time + 2 > at) at = act1_time + 2;
        return at;
    endfunction

    // Clears first, then the sets of this cycle, so that a set wins
    function automatic void refresh_step(longint t, bit run);
        clear_now = 0;
        while (lost_clears.size() != 0 && lost_clears[0] <= t) begin
            if (lost_clears[0] < t) fail($sformatf("channel %s lost-bit clear for cycle %0d seen late", NAME,
                                                   lost_clears[0]));
            void'(lost_clears.pop_front());
            lost = 0;
            clear_now = 1;
        end
        if (!run) begin
            debt = 0;
            lost = 1;
            refresh_on = 0;
        end
        if (sel_state[CHANNEL] != sel_seen) begin
            sel_seen = sel_state[CHANNEL];
            if (slots_on) slots_exact = 0;
        end
        if (slots_on && t >= slot_start && slot_serial != refresh_serial) begin
            refresh_serial = slot_serial;
            if (current_slot().kind == KIND_REFRESH) refresh_slot_begin(t);
        end
        refresh_note(t);
    endfunction

    function automatic void refresh_slot_begin(longint t);
        refresh_slot = '{t, slot_end, 0, 0, 0, 0};
        if (debt == DEBT_MAX) begin
            if (clear_now) lost_races++;
            lost = 1;
            refresh_slot.lost = 1;
            lost_sets++;
        end else begin
            debt++;
        end
        refresh_slot.debt = debt;
        refresh_on = 1;
        prea_due   = prea_earliest(t);
        refa_due   = -1;
        extra_due  = -1;
    endfunction

    function automatic void refresh_prea(longint t);
        longint ready = t + timing[T_RP];
        if (!refresh_on) return;
        if (refresh_slot.refas != 0) refresh_fail($sformatf("PREA at %0d after a REFA of its refresh slot", t));
        if (refresh_slot.preas != 0) refresh_fail($sformatf("second PREA at %0d in one refresh slot", t));
        refresh_slot.preas++;

        // The first REFA follows once every bank's ACT timer has run out
        for (int b = 0; b < 16; b++)
            if (pre_time[b] + timing[T_RP] > ready) ready = pre_time[b] + timing[T_RP];
        if (last_refa + timing[T_RFC] > ready) ready = last_refa + timing[T_RFC];
        refa_due = ready < refresh_slot.stop ? ready : -1;
    endfunction

    // An extra REFA comes TIMING_RFC after the one before while refresh is
    // owed and more than TIMING_RFC cycles of the slot are left at its pick
    function automatic void refresh_refa(longint t);
        longint next = t + timing[T_RFC];
        if (debt == 0) refresh_fail($sformatf("REFA at %0d with no refresh owed", t));
        else           debt--;
        if (!refresh_on) begin
            refresh_fail($sformatf("REFA at %0d outside a refresh slot", t));
            return;
        end
        if (refresh_slot.preas == 0) refresh_fail($sformatf("REFA at %0d before the PREA of its slot", t));
        if (refresh_slot.refas != 0) begin
            extra_refas++;
            if (t != extra_due)
                refresh_fail($sformatf("extra REFA at %0d in the slot at %0d, expected %s", t, refresh_slot.start,
                                       extra_due < 0 ? "none" : $sformatf("at %0d", extra_due)));
        end
        refresh_slot.refas++;
        extra_due = debt > 0 && refresh_slot.stop - next > timing[T_RFC] ? next : -1;
    endfunction

    function automatic void refresh_slot_end();
        string what = $sformatf("refresh slot %0d to %0d (debt %0d at its start)", refresh_slot.start,
                                refresh_slot.stop, refresh_slot.debt);
        refresh_on = 0;
        if (now_cycle - run_changed[CHANNEL] <= 32) return;
        if (refresh_slot.preas == 0) begin
            if (prea_due + PREA_SLACK < refresh_slot.stop)
                refresh_fail($sformatf("%s: no PREA, timers allowed it at %0d", what, prea_due));
            else if (prea_due < refresh_slot.stop)
                refresh_unsure++;
        end
        if (refresh_slot.refas == 0 && refa_due >= 0)
            refresh_fail($sformatf("%s: no REFA, timers allowed it at %0d", what, refa_due));
        if (extra_due >= 0)
            refresh_fail($sformatf("%s: no extra REFA at %0d with %0d owed", what, extra_due, debt));
        if (refresh_checking()) refresh_slots_seen[CHANNEL]++;
        refresh_log.push_back(refresh_slot);
        if (refresh_log.size() > 256) void'(refresh_log.pop_front());
    endfunction

    // Kind checks apply only away from slot edges
    function automatic bit inside_other_slot(longint t, int kind);
        if (!slots_on || current_slot().kind == kind) return 0;
        return t >= slot_start + GUARD && t < slot_end - GUARD;
    endfunction

    function automatic slot_t current_slot();
        return frames[CHANNEL][slot_frame][slot_index];
    endfunction

    function automatic int slot_length(int frame, int index);
        int length = frames[CHANNEL][frame][index].length;
        return length < 16 ? 16 : length;
    endfunction

    // Start of the next slot of an index at or after cycle t, with the frame
    // as it is now
    function automatic longint next_slot_start(int index, longint t);
        int     i  = slot_index;
        longint at = slot_start;
        if (!slots_on) return -1;
        while (i != index || at < t) begin
            at += slot_length(slot_frame, i);
            i = (i + 1) % frames[CHANNEL][slot_frame].size();
        end
        return at;
    endfunction

    function automatic void slots_start(longint t);
        slots_on = frames[CHANNEL][sel_state[CHANNEL]].size() != 0;
        slot_frame = sel_state[CHANNEL];
        slots_exact = 1;
        sel_seen = sel_state[CHANNEL];
        slot_index = 0;
        slot_start = t;
        if (slots_on) slot_end = t + slot_length(slot_frame, 0);
        slot_serial++;
        slot_edges.push_back(t);
    endfunction

    function automatic void slots_advance(longint t);
        while (slots_on && t >= slot_end) begin
            if (refresh_on) refresh_slot_end();
            slot_index++;
            if (slot_index >= frames[CHANNEL][slot_frame].size()) begin
                slot_index = 0;
                slot_frame = sel_state[CHANNEL];
                if (frames[CHANNEL][slot_frame].size() == 0) begin
                    slots_on = 0;
                    return;
                end
            end
            slot_start = slot_end;
            slot_end   = slot_start + slot_length(slot_frame, slot_index);
            slot_serial++;
            slot_edges.push_back(slot_start);
        end
    endfunction

    function automatic bit slot_interior(longint t, int kind);
        slot_t slot;
        if (!slots_on) return 0;
        slot = current_slot();
        return slot.kind == kind && t >= slot_start + GUARD && t < slot_end - GUARD;
    endfunction

    // Slot edges near an interval, where a command may wait for its slot
    function automatic bit edge_near(longint from, longint to);
        foreach (slot_edges[i])
            if (slot_edges[i] >= from - GUARD && slot_edges[i] <= to + GUARD) return 1;
        return 0;
    endfunction

    function automatic bit slot_is(int kind);
        if (!slots_on) return 0;
        return current_slot().kind == kind;
    endfunction

    // ------------------------------------------------------------------
    // Row hits ready for the column-gap figure
    // ------------------------------------------------------------------

    // Only the oldest streaming descriptors of the channel are taken as held by
    // the window, so a gap is never blamed on an entry the window cannot hold.
    localparam int WINDOW_STREAM = 8;

    // A streaming read waits at its port until its bursts fit beside the
    // unreturned bursts of older reads in the 64 reorder slots of its channel
    // and class (DMC specification, section 5), so it is taken as held only
    // from 8 cycles after that point. Slots free in order as bursts return.
    localparam int ROB_SLOTS = 64;

    function automatic void reorder_room_step(longint t);
        int used = 0;
        for (int k = 0; k < model.return_desc[CHANNEL][0].size(); k++) begin
            dmc_desc d = model.return_desc[CHANNEL][0][k];
            used++;
            if (used > ROB_SLOTS) break;
            if (k + 1 == model.return_desc[CHANNEL][0].size() || model.return_desc[CHANNEL][0][k + 1] != d)
                if (d.room_cycle < 0) d.room_cycle = t;
        end
    endfunction

    function automatic bit row_hit_ready(longint t);
        int     seen = 0;
        slot_t  slot;
        if (!slot_is(KIND_STREAM)) return 0;
        slot = current_slot();
        if (t - last_col < 2) return 0;
        for (int i = 0; i < model.pending[CHANNEL].size(); i++) begin
            dmc_desc d = model.pending[CHANNEL][i];
            bit      blocked = 0;
            if (d.critical) continue;
            if (seen++ >= WINDOW_STREAM) break;
            if (d.accept_cycle > t - 8) continue;
            if (d.write && (d.ready_cycle < 0 || d.ready_cycle > t - 8)) continue;
            if (!d.write && (d.room_cycle < 0 || d.room_cycle > t - 8)) continue;
            if (!slot.banks[d.bank] || !bank_open[d.bank] || open_row[d.bank] != d.row) continue;
            if (t - act_time[d.bank] < timing[T_RCD]) continue;
            if (t - last_col_group[d.bank[3:2]] < timing[T_CCDL]) continue;
            if (d.write  && t - last_rd_any < timing[T_RTW]) continue;
            if (!d.write && t - last_wr_any < timing[T_WTR]) continue;
            for (int j = 0; j < i; j++) begin
                dmc_desc older = model.pending[CHANNEL][j];
                if (!older.critical && older.bank == d.bank && older.row == d.row && (older.write || d.write))
                    blocked = 1;
            end
            if (!blocked) return 1;
        end
        return 0;
    endfunction

    int     gap_report = 0;
    longint gap_prev_col = LONG_AGO;
    longint gap_prev_serial = -1;
    bit     gap_ready_all = 0;
    bit     gap_work_all = 0;

    // Streaming work of the channel for the slot's banks, offered at the
    // request port or accepted with bursts left, without the held rule
    function automatic bit stream_work();
        slot_t slot;
        if (!slot_is(KIND_STREAM)) return 0;
        slot = current_slot();
        if (stream_offer_bank[CHANNEL] >= 0 && slot.banks[stream_offer_bank[CHANNEL]]) return 1;
        foreach (model.pending[CHANNEL][i])
            if (!model.pending[CHANNEL][i].critical && slot.banks[model.pending[CHANNEL][i].bank]) return 1;
        return 0;
    endfunction

    // ------------------------------------------------------------------
    // Write lanes
    // ------------------------------------------------------------------

    // A write keeps the location's value before it, and what its lanes
    // delivered on their own forwarded edges
    typedef struct {
        longint       due;
        logic [255:0] data;
        addr_t        addr;
        logic [255:0] prior;
        logic [255:0] got;
        bit           lost;
    } write_due_t;
    write_due_t write_queue [$];

    function automatic bit lane_byte_ok(logic [7:0] sent, logic dmi);
        return dmi ? popcount8(sent) < 4 : popcount8(sent) <= 4;
    endfunction

    // The device holds what the lanes delivered, or the old value where a
    // beat was lost, unless a later write to the location came since
    function automatic void write_done();
        write_due_t w = write_queue.pop_front();
        if (!memory.exists(w.addr) || memory[w.addr] !== w.data) return;
        memory[w.addr] = w.lost ? w.prior : w.got;
    endfunction

    // A write lane word is taken only with a rising edge of its own clock
    function automatic void check_write_lanes(longint t, bit take0, bit take1);
        logic [127:0] half;
        logic [127:0] sent;
        logic [15:0]  dmi;
        logic         en0 = take0 ? wd0_en : 1'b0;
        logic         en1 = take1 ? wd1_en : 1'b0;
        int           phase = -1;
        if (!take0 && wd0_en === 1'b1)
            fail($sformatf("channel %s write lane wd0 enabled at %0d with no edge of tx_clk_wd0: word lost", NAME, t));
        if (!take1 && wd1_en === 1'b1)
            fail($sformatf("channel %s write lane wd1 enabled at %0d with no edge of tx_clk_wd1: word lost", NAME, t));
        if (write_queue.size() != 0) begin
            if (write_queue[0].due == t)          phase = 0;
            else if (write_queue[0].due + 1 == t) phase = 1;
            else if (write_queue[0].due + 1 < t) begin
                fail($sformatf("channel %s write data for %h lost", NAME, write_queue[0].addr));
                write_queue[0].lost = 1;
                write_done();
            end
        end
        if (phase < 0) begin
            if (en0 !== 1'b0 || en1 !== 1'b0)
                fail($sformatf("channel %s write lane enable %b%b with no write due", NAME, en1, en0));
            return;
        end
        if (en0 !== 1'b1 || en1 !== 1'b1) begin
            fail($sformatf("channel %s write lanes not enabled at %0d for the write due at %0d (half %0d)", NAME, t,
                           write_queue[0].due, phase));
            write_queue[0].lost = 1;
            if (phase == 1) write_done();
            return;
        end
        sent = {wd1_dq, wd0_dq};
        dmi  = {wd1_dmi, wd0_dmi};
        for (int k = 0; k < 16; k++) begin
            if (!lane_byte_ok(sent[8*k +: 8], dmi[k]))
                fail($sformatf("channel %s write byte %02x sent with dmi %b breaks the inversion rule", NAME,
                               sent[8*k +: 8], dmi[k]));
            half[8*k +: 8] = dmi[k] ? ~sent[8*k +: 8] : sent[8*k +: 8];
        end
        if (half !== write_queue[0].data[128*phase +: 128])
            fail($sformatf("channel %s write data half %0d for %h: %h, expected %h", NAME, phase,
                           write_queue[0].addr, half[63:0], write_queue[0].data[128*phase +: 64]));
        write_queue[0].got[128*phase +: 128] = half;
        if (phase == 1) write_done();
    endfunction

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    // Each burst is sent READ_LATENCY core cycles after its read command, on rx_clk.
    localparam int READ_LATENCY = 20;

    typedef struct {
        realtime      due;
        realtime      limit;
        logic [255:0] data;
    } read_due_t;
    read_due_t read_queue [$];

    // ------------------------------------------------------------------
    // Command checks
    // ------------------------------------------------------------------

    function automatic void check_spacing(longint t, longint since, int limit, string rule, int bank);
        if (t - since < limit)
            fail($sformatf("channel %s bank %0d: %s %0d cycles, needs %0d", NAME, bank, rule, t - since, limit));
    endfunction

    function automatic void check_pre_timers(longint t, int b, string what);
        check_spacing(t, act_time[b], timing[T_RAS], {what, " after ACT (RAS)"}, b);
        check_spacing(t, wr_time[b], timing[T_WR], {what, " after write (WR)"}, b);
        check_spacing(t, rd_time[b], timing[T_RTP], {what, " after read (RTP)"}, b);
    endfunction

    function automatic void command(longint t, logic [15:0] word);
        logic [3:0]  op   = word[3:0];
        logic [3:0]  bank = word[7:4];
        logic [5:0]  col  = word[13:8];
        bit          is_col = op inside {OP_RD, OP_RDA, OP_WR, OP_WRA};

        // ACT2 must follow its ACT1
        if (act1_pending && op != OP_ACT2) begin
            if (t - act1_time >= 2 || !(op == OP_DES || is_col)) begin
                fail($sformatf("channel %s ACT1 at %0d not completed by ACT2 (op %0d at %0d)", NAME, act1_time,
                               op, t));
                act1_pending = 0;
            end
        end

        if (op == OP_DES) begin
            if (word != 0) fail($sformatf("channel %s deselect word %04x has stray bits", NAME, word));
            return;
        end
        if (op > OP_REFA) begin
            fail($sformatf("channel %s illegal opcode in word %04x", NAME, word));
            return;
        end
        if (need_prea && op != OP_PREA) begin
            fail($sformatf("channel %s first command after run or reset is %0d, not PREA", NAME, op));
            need_prea = 0;
        end
        if (cmd_log_enable) cmd_log.push_back('{t, CHANNEL, op, bank, col});

        // Row commands of one bank never come in consecutive cycles; PREA and
        // REFA count as commands to every bank
        if (op inside {OP_ACT1, OP_PRE, OP_PREA, OP_REFA})
            for (int b = 0; b < 16; b++)
                if (b == bank || op inside {OP_PREA, OP_REFA}) begin
                    if (t - last_row_cmd[b] < 2) begin
                        fail($sformatf("channel %s row command %0d to bank %0d in the cycle after another", NAME, op,
                                       b));
                        break;
                    end
                    last_row_cmd[b] = t;
                end
        if (verbose) $display("%0d: channel %s command %0d word %04x", t, NAME, op, word);

        case (op)
            OP_ACT1: begin
                if (word[15:14] != 0) fail($sformatf("channel %s ACT1 word %04x has stray bits", NAME, word));
                if (bank_open[bank]) fail($sformatf("channel %s ACT1 to open bank %0d", NAME, bank));
                check_spacing(t, pre_time[bank], timing[T_RP], "ACT after PRE (RP)", bank);
                check_spacing(t, last_act, timing[T_RRD], "ACT after ACT (RRD)", bank);
                check_spacing(t, last_refa, timing[T_RFC], "ACT after REFA (RFC)", bank);
                if (act_history.size() >= 4)
                    check_spacing(t, act_history[act_history.size() - 4], timing[T_FAW], "fifth ACT (FAW)", bank);
                act_history.push_back(t);
                if (act_history.size() > 4) void'(act_history.pop_front());
                last_act = t;
                act1_pending  = 1;
                act1_time     = t;
                act1_bank     = bank;
                act1_row_high = word[13:8];
                act_count++;
            end

            OP_ACT2: begin
                if (!act1_pending) begin
                    fail($sformatf("channel %s ACT2 without ACT1", NAME));
                end else begin
                    act1_pending = 0;
                    bank_open[act1_bank] = 1;
                    open_row[act1_bank]  = {act1_row_high, word[15:8], word[7:4]};
                    act_time[act1_bank]  = act1_time;
                end
            end

            OP_RD, OP_RDA, OP_WR, OP_WRA: begin
                bit       write = op inside {OP_WR, OP_WRA};
                bit       auto  = op inside {OP_RDA, OP_WRA};
                dmc_burst burst;
                addr_t    addr;
                if (word[15:14] != 0) fail($sformatf("channel %s column word %04x has stray bits", NAME, word));
                if (!bank_open[bank]) begin
                    fail($sformatf("channel %s %s to closed bank %0d", NAME, write ? "WR" : "RD", bank));
                    return;
                end
                check_spacing(t, act_time[bank], timing[T_RCD], "column after ACT (RCD)", bank);
                check_spacing(t, last_col, 2, "column after column", bank);
                check_spacing(t, last_col_group[bank[3:2]], timing[T_CCDL], "column in bank group (CCDL)", bank);
                if (write) check_spacing(t, last_rd_any, timing[T_RTW], "write after read (RTW)", bank);
                else       check_spacing(t, last_wr_any, timing[T_WTR], "read after write (WTR)", bank);

                addr  = make_addr(CHANNEL, bank, open_row[bank], col);
                burst = model.column_issued(CHANNEL, write, auto, bank, open_row[bank], col, t);
                if (write) begin
                    logic [255:0] prior = read_memory(addr);
                    if (burst != null) memory[addr] = burst.data;
                    write_queue.push_back('{t + timing[T_WL], burst != null ? burst.data : 'x, addr, prior, 'x, 0});
                    last_wr_wl    = timing[T_WL];
                    wr_time[bank] = t;
                    last_wr_any   = t;
                    write_count++;
                end else begin
                    logic [255:0] data = read_memory(addr);
                    if (burst != null) burst.data = data;
                    read_queue.push_back('{$realtime + READ_LATENCY * core_period_ns,
                                           $realtime + 48 * core_period_ns, data});
                    rd_time[bank] = t;
                    last_rd_any   = t;
                    read_count++;
                end
                last_col = t;
                last_col_group[bank[3:2]] = t;
                column_count++;
                if (!auto && slot_is(KIND_STREAM)) stream_column_count++;
                if (!auto && check_slots && inside_other_slot(t, KIND_STREAM))
                    fail($sformatf("channel %s streaming column command in a slot of kind %0d", NAME,
                                   current_slot().kind));
                if (auto) begin
                    longint at = t + 1;
                    if (act_time[bank] + timing[T_RAS] > at) at = act_time[bank] + timing[T_RAS];
                    if (wr_time[bank] + timing[T_WR] > at)   at = wr_time[bank] + timing[T_WR];
                    if (rd_time[bank] + timing[T_RTP] > at)  at = rd_time[bank] + timing[T_RTP];
                    bank_open[bank] = 0;
                    pre_time[bank]  = at;
                end
            end

            OP_PRE: begin
                if (word[15:8] != 0) fail($sformatf("channel %s PRE word %04x has stray bits", NAME, word));
                if (!bank_open[bank]) fail($sformatf("channel %s PRE to closed bank %0d", NAME, bank));
                else begin
                    check_pre_timers(t, bank, "PRE");
                    bank_open[bank] = 0;
                    pre_time[bank]  = t;
                end
            end

            OP_PREA: begin
                if (word[15:4] != 0) fail($sformatf("channel %s PREA word %04x has stray bits", NAME, word));
                for (int b = 0; b < 16; b++)
                    if (bank_open[b]) begin
                        check_pre_timers(t, b, "PREA");
                        bank_open[b] = 0;
                        pre_time[b]  = t;
                    end
                if (t - last_refa < timing[T_RFC]) prea_in_rfc++;
                check_spacing(t, last_refa, timing[T_RFC], "PREA after REFA (RFC)", 0);
                if (need_prea) begin
                    need_prea = 0;
                    slots_start(t + SLOT_LAG);
                end else begin
                    if (check_slots && inside_other_slot(t, KIND_REFRESH))
                        fail($sformatf("channel %s PREA outside a refresh slot", NAME));
                    refresh_prea(t);
                end
                prea_count++;
            end

            OP_REFA: begin
                if (word[15:4] != 0) fail($sformatf("channel %s REFA word %04x has stray bits", NAME, word));
                for (int b = 0; b < 16; b++) begin
                    if (bank_open[b]) fail($sformatf("channel %s REFA with bank %0d open", NAME, b));
                    check_spacing(t, pre_time[b], timing[T_RP], "REFA after PRE (RP)", b);
                end
                check_spacing(t, last_refa, timing[T_RFC], "REFA after REFA (RFC)", 0);
                if (check_slots && inside_other_slot(t, KIND_REFRESH))
                    fail($sformatf("channel %s REFA outside a refresh slot", NAME));
                refresh_refa(t);
                last_refa = t;
                refa_count++;
            end

            default: ;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Command lane sampling
    // ------------------------------------------------------------------

    // Lanes change on the forwarded clock, which follows the rising edge of
    // core_clk, so every lane is sampled at the falling edge.
    always @(negedge core_clk) begin
        automatic longint     t = now_cycle;
        automatic bit         ready;
        automatic bit         work;
        automatic bit         run = run_state[CHANNEL];
        automatic logic [2:0] rose = {wd1_rose, wd0_rose, ca_rose};
        automatic logic [15:0] taken;

        ca_rose  = 0;
        wd0_rose = 0;
        wd1_rose = 0;
        if (core_rst_n !== 1'b1) begin
            reset_cycles++;
            if (reset_cycles >= 3) started = 1;
            if (started && reset_edges >= 2 && rose != 0)
                fail($sformatf("channel %s lane clocks rose at the core_clk edge %0d of a core reset", NAME,
                               reset_edges));
            if (write_queue.size() != 0) begin
                foreach (write_queue[i]) model.mark_unknown(write_queue[i].addr);
                write_queue.delete();
            end
            last_word    = LONG_AGO;
            last_wr_wl   = 0;
            act1_pending = 0;
            for (int b = 0; b < 16; b++) last_row_cmd[b] = LONG_AGO;
            need_prea = 1;
            last_run = 0;
            slots_on = 0;
            refresh_reset(t);
            if (started && reset_cycles >= 3 && ca !== 16'h0000)
                fail($sformatf("channel %s command lane %04x in core reset", NAME, ca));
        end else if (started) begin
            reset_cycles = 0;

            if ($isunknown(ca) || $isunknown({wd0_en, wd1_en}))
                fail($sformatf("channel %s unknown on command lane %04x or lane enables", NAME, ca));

            if (run && !last_run) need_prea = 1;
            last_run = run;

            if (!run) slots_on = 0;
            slots_advance(t);
            refresh_step(t, run);
            reorder_room_step(t);
            ready = row_hit_ready(t);
            work  = stream_work();

            // No new command once RUN_X clears at T, but an ACT2 at T+2 after
            // an ACT1 at T+1; a command picked at S, as RUN_X is set, is at
            // the pins at S+1
            if (run_clear_edge[CHANNEL] >= 0 && t >= run_clear_edge[CHANNEL] + 2 && ca !== 16'h0000 &&
                !(run_set_edge[CHANNEL] > run_clear_edge[CHANNEL] && t > run_set_edge[CHANNEL]) &&
                !(t == run_clear_edge[CHANNEL] + 2 && ca[3:0] == OP_ACT2 && act1_pending &&
                  act1_time == run_clear_edge[CHANNEL] + 1))
                fail($sformatf("channel %s command %04x at T+%0d, RUN_%s cleared at T = %0d", NAME, ca,
                               t - run_clear_edge[CHANNEL], NAME, run_clear_edge[CHANNEL]));

            // The device takes a command only with a rising edge of tx_clk_ca
            taken = rose[0] ? ca : 16'h0000;
            if (!rose[0] && ca !== 16'h0000)
                fail($sformatf("channel %s command %04x at %0d with no edge of tx_clk_ca: word lost", NAME, ca, t));
            if (taken != 16'h0000) last_word = t;
            command(t, taken);
            refresh_note(t);

            if (taken[3:0] inside {OP_RD, OP_RDA, OP_WR, OP_WRA}) begin
                if (measure_gap && gap_prev_serial == slot_serial && slot_interior(gap_prev_col, KIND_STREAM) &&
                    slot_interior(t, KIND_STREAM)) begin
                    if (gap_ready_all) begin
                        gaps_counted++;
                        if (t - gap_prev_col > max_gap) max_gap = t - gap_prev_col;
                        if (t - gap_prev_col > 2 && gap_report < 10) begin
                            gap_report++;
                            $display("channel %s column gap of %0d cycles at %0d", NAME, t - gap_prev_col, t);
                        end
                    end
                    if (gap_work_all) begin
                        gaps_all_counted++;
                        if (t - gap_prev_col > max_gap_all) begin
                            max_gap_all       = t - gap_prev_col;
                            max_gap_all_cycle = t;
                        end
                    end
                end
                gap_prev_col    = t;
                gap_prev_serial = slot_serial;
                gap_ready_all   = 1;
                gap_work_all    = 1;
            end else begin
                if (t >= gap_prev_col + 2) gap_ready_all &= ready;
                gap_work_all &= work;
            end

            check_write_lanes(t, rose[1], rose[2]);
            if ((rose[1] && wd0_en === 1'b1) || (rose[2] && wd1_en === 1'b1)) last_word = t;
            clocks_step(t, rose);
        end
    end

    // ------------------------------------------------------------------
    // Forwarded clocks
    // ------------------------------------------------------------------

    // A lane clock rises in the time step of a core_clk edge, so the word that
    // edge launches is read at the falling edge after it.
    always @(posedge core_clk) reset_edges = core_rst_n !== 1'b1 ? reset_edges + 1 : 0;

    always @(posedge tx_clk_ca)  ca_rose  = 1;
    always @(posedge tx_clk_wd0) wd0_rose = 1;
    always @(posedge tx_clk_wd1) wd1_rose = 1;

    // A forwarded clock shows its gate's enable while core_clk is high, and
    // the three of a channel share one enable
    always @(posedge core_clk) begin
        #(core_period_ns / 4.0);
        if (started && core_rst_n === 1'b1 && ($isunknown({tx_clk_ca, tx_clk_wd0, tx_clk_wd1}) ||
                                               tx_clk_ca !== tx_clk_wd0 || tx_clk_ca !== tx_clk_wd1))
            fail($sformatf("channel %s lane clocks %b%b%b differ while core_clk is high", NAME, tx_clk_wd1, tx_clk_wd0,
                           tx_clk_ca));
    end

    // One report of each kind for each RUN_X change
    longint clock_reported [4] = '{-1, -1, -1, -1};

    function automatic void clock_fail(int kind, longint change, string message);
        if (clock_reported[kind] == change) return;
        clock_reported[kind] = change;
        fail($sformatf("channel %s %s", NAME, message));
    endfunction

    // The three clocks rise together. From S+2, S the edge at which RUN_X is
    // set, they rise at every edge. After T, the edge at which it clears, they
    // rise at every edge up to the one that carries the idle word after the
    // last word in flight (T+1 with nothing in flight, T+WL+3 at most), and
    // not again until S+2 of the next set.
    function automatic void clocks_step(longint t, logic [2:0] rose);
        longint s   = run_set_edge[CHANNEL];
        longint c   = run_clear_edge[CHANNEL];
        bit     any = rose != 3'b000;
        longint last;
        int     wl;
        if (rose != 3'b000 && rose != 3'b111)
            fail($sformatf("channel %s lane clocks do not rise together at %0d (wd1 wd0 ca %b)", NAME, t, rose));
        if (s >= 0 && s <= t && (c > t || c < s)) begin
            if (t >= s + 2) begin
                if (!any) clock_fail(0, s, $sformatf("lane clocks stopped at S+%0d while RUN_%s is set (S = %0d)", t - s,
                                                     NAME, s));
                return;
            end
        end
        if (c > t) c = -1;

        // Edge of the idle word after the last word in flight
        last = c + 1;
        if (last_word + 1 > last) last = last_word + 1;
        if (act1_pending && act1_time + 2 > last) last = act1_time + 2;
        foreach (write_queue[i]) if (write_queue[i].due + 2 > last) last = write_queue[i].due + 2;
        wl = timing[T_WL] > last_wr_wl ? timing[T_WL] : last_wr_wl;

        if (!any && t <= last)
            clock_fail(1, c, $sformatf("lane clocks stopped at T+%0d with a word or its idle word due at T+%0d (T = %0d)",
                                       t - c, last - c, c));
        if (any && t > last)
            clock_fail(2, c, c < 0 ? $sformatf("lane clocks rose at %0d, RUN_%s not set since the core reset", t, NAME) :
                             $sformatf("lane clocks rose at T+%0d after the idle word at T+%0d (T = %0d)", t - c,
                                       last - c, c));
        if (any && c >= 0 && t > c + wl + 3)
            clock_fail(3, c, $sformatf("lane clocks rose at T+%0d, beyond T+WL+3 = T+%0d (T = %0d)", t - c, wl + 3, c));
    endfunction

    // ------------------------------------------------------------------
    // Read lanes
    // ------------------------------------------------------------------

    bit           sending = 0;
    logic [255:0] send_data;

    function automatic void drive_half(logic [127:0] half);
        logic [127:0] lane;
        logic [15:0]  dbi;
        for (int k = 0; k < 16; k++) begin
            dbi[k] = $urandom_range(1);
            lane[8*k +: 8] = dbi[k] ? ~half[8*k +: 8] : half[8*k +: 8];
        end
        rd0_dq  = lane[63:0];
        rd1_dq  = lane[127:64];
        rd0_dbi = dbi[7:0];
        rd1_dbi = dbi[15:8];
    endfunction

    initial begin
        rd_valid = 0;
        rd0_dq = '0; rd1_dq = '0; rd0_dbi = '0; rd1_dbi = '0;
    end

    always @(negedge rx_clk) begin
        if (sending) begin
            drive_half(send_data[255:128]);
            rd_valid = 1;
            sending  = 0;
        end else if (read_queue.size() != 0 && read_queue[0].due <= $realtime) begin
            automatic read_due_t item = read_queue.pop_front();
            if ($realtime > item.limit)
                fail($sformatf("channel %s model returned a burst late", NAME));
            send_data = item.data;
            drive_half(item.data[127:0]);
            rd_valid = 1;
            sending  = 1;
        end else begin
            rd_valid = 0;
            rd0_dq   = {$urandom, $urandom};
            rd1_dq   = {$urandom, $urandom};
            rd0_dbi  = 8'($urandom);
            rd1_dbi  = 8'($urandom);
        end
    end

endmodule
