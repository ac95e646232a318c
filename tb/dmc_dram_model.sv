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

    // The frame is taken to start one cycle after the initial PREA at the pins,
    // so slot edges are only known to a few cycles and checks keep a guard band.
    localparam int GUARD = 8;

    bit     slots_on = 0;
    int     slot_frame = 0;
    int     slot_index = 0;
    longint slot_start = 0;
    longint slot_end = 0;
    longint slot_serial = 0;
    longint slot_edges [$];
    longint refresh_start [$];
    longint refresh_end [$];
    longint prea_times [$];
    longint refa_times [$];

    // A refresh slot is judged once it is GUARD cycles past, from the PREA and
    // REFA seen within half a guard of its edges.
    function automatic void check_refresh(longint t);
        while (refresh_end.size() != 0 && t >= refresh_end[0] + GUARD) begin
            longint from = refresh_start.pop_front() - GUARD / 2;
            longint to   = refresh_end.pop_front() + GUARD / 2;
            int     preas = 0;
            int     refas = 0;
            longint first_prea = -1;
            longint first_refa = -1;
            foreach (prea_times[i]) if (prea_times[i] >= from && prea_times[i] < to) begin
                preas++;
                if (first_prea < 0) first_prea = prea_times[i];
            end
            foreach (refa_times[i]) if (refa_times[i] >= from && refa_times[i] < to) begin
                refas++;
                if (first_refa < 0) first_refa = refa_times[i];
            end
            if (preas != 1 || refas != 1 || first_refa < first_prea)
                fail($sformatf("channel %s refresh slot at %0d: %0d PREA and %0d REFA, PREA at %0d, REFA at %0d",
                               NAME, from + GUARD / 2, preas, refas, first_prea, first_refa));
            refresh_slots_seen[CHANNEL]++;
        end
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

    function automatic void slots_start(longint t);
        slots_on = frames[CHANNEL][sel_state[CHANNEL]].size() != 0;
        slot_frame = sel_state[CHANNEL];
        slot_index = 0;
        slot_start = t;
        if (slots_on) slot_end = t + slot_length(slot_frame, 0);
        slot_serial++;
        slot_edges.push_back(t);
    endfunction

    function automatic void slots_advance(longint t);
        while (slots_on && t >= slot_end) begin
            slot_t slot = current_slot();
            if (slot.kind == KIND_REFRESH && check_refresh_slots) begin
                refresh_start.push_back(slot_start);
                refresh_end.push_back(slot_end);
            end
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

    typedef struct {
        longint       due;
        logic [255:0] data;
        addr_t        addr;
    } write_due_t;
    write_due_t write_queue [$];

    function automatic bit lane_byte_ok(logic [7:0] sent, logic dmi);
        return dmi ? popcount8(sent) < 4 : popcount8(sent) <= 4;
    endfunction

    function automatic void check_write_lanes(longint t, bit checking);
        logic [127:0] half;
        logic [127:0] sent;
        logic [15:0]  dmi;
        int           phase = -1;
        if (!checking) return;
        if (write_queue.size() != 0) begin
            if (write_queue[0].due == t)          phase = 0;
            else if (write_queue[0].due + 1 == t) phase = 1;
            else if (write_queue[0].due + 1 < t) begin
                fail($sformatf("channel %s write data for %h lost", NAME, write_queue[0].addr));
                void'(write_queue.pop_front());
            end
        end
        if (phase < 0) begin
            if (wd0_en !== 1'b0 || wd1_en !== 1'b0)
                fail($sformatf("channel %s write lane enable %b%b with no write due", NAME, wd1_en, wd0_en));
            return;
        end
        if (wd0_en !== 1'b1 || wd1_en !== 1'b1) begin
            fail($sformatf("channel %s write lanes not enabled %0d cycles after WR (half %0d)", NAME, timing[T_WL],
                           phase));
            if (phase == 1) void'(write_queue.pop_front());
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
        if (phase == 1) void'(write_queue.pop_front());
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
                    if (burst != null) memory[addr] = burst.data;
                    write_queue.push_back('{t + timing[T_WL], burst != null ? burst.data : 'x, addr});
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
                    slots_start(t + 1);
                end else begin
                    if (check_slots && inside_other_slot(t, KIND_REFRESH))
                        fail($sformatf("channel %s PREA outside a refresh slot", NAME));
                    prea_times.push_back(t);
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
                last_refa = t;
                refa_times.push_back(t);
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
        automatic longint t = now_cycle;
        automatic bit     ready;
        automatic bit     work;
        automatic bit     run = run_state[CHANNEL];

        if (core_rst_n !== 1'b1) begin
            reset_cycles++;
            if (reset_cycles >= 3) started = 1;
            if (write_queue.size() != 0) begin
                foreach (write_queue[i]) model.mark_unknown(write_queue[i].addr);
                write_queue.delete();
            end
            act1_pending = 0;
            for (int b = 0; b < 16; b++) last_row_cmd[b] = LONG_AGO;
            need_prea = 1;
            last_run = 0;
            slots_on = 0;
            if (started && reset_cycles >= 3 && ca !== 16'h0000)
                fail($sformatf("channel %s command lane %04x in core reset", NAME, ca));
        end else if (started) begin
            reset_cycles = 0;

            if ($isunknown(ca) || $isunknown({wd0_en, wd1_en}))
                fail($sformatf("channel %s unknown on command lane %04x or lane enables", NAME, ca));

            if (run && !last_run) need_prea = 1;
            last_run = run;

            slots_advance(t);
            check_refresh(t);
            reorder_room_step(t);
            ready = row_hit_ready(t);
            work  = stream_work();

            if (!run && t - run_changed[CHANNEL] > 8 && ca !== 16'h0000)
                fail($sformatf("channel %s command %04x while RUN is clear", NAME, ca));

            command(t, ca);

            if (ca[3:0] inside {OP_RD, OP_RDA, OP_WR, OP_WRA}) begin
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

            check_write_lanes(t, 1);
        end
    end

    // ------------------------------------------------------------------
    // Forwarded clocks
    // ------------------------------------------------------------------

    // The lane clocks are high in the first half of a core cycle while RUN is set
    // and held low while it is clear.
    always @(posedge core_clk) begin
        #(core_period_ns / 4.0);
        if (started && core_rst_n === 1'b1 && now_cycle - run_changed[CHANNEL] > 24) begin
            if (!run_state[CHANNEL] && {tx_clk_ca, tx_clk_wd0, tx_clk_wd1} !== 3'b000)
                fail($sformatf("channel %s lane clocks %b%b%b while RUN is clear", NAME, tx_clk_wd1, tx_clk_wd0,
                               tx_clk_ca));
            if (run_state[CHANNEL] && {tx_clk_ca, tx_clk_wd0, tx_clk_wd1} !== 3'b111)
                fail($sformatf("channel %s lane clocks %b%b%b stopped while RUN is set", NAME, tx_clk_wd1,
                               tx_clk_wd0, tx_clk_ca));
        end
    end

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
