// ----------------------------------------------------------------------
// dmc_ref_pkg.sv    Reference model and scoreboard of the DMC
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package dmc_ref_pkg;

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    localparam logic [11:0] REG_ID        = 12'h000;
    localparam logic [11:0] REG_CTRL      = 12'h004;
    localparam logic [11:0] REG_FRAME     = 12'h008;
    localparam logic [11:0] REG_STATUS    = 12'h00c;
    localparam logic [11:0] REG_TMPL_ADDR = 12'h010;
    localparam logic [11:0] REG_TMPL_LO   = 12'h014;
    localparam logic [11:0] REG_TMPL_HI   = 12'h018;
    localparam logic [11:0] REG_REFRESH   = 12'h01c;
    localparam logic [11:0] REG_TIMING    = 12'h020;

    localparam logic [31:0] ID_VALUE = 32'h444d4301;
    localparam logic [31:0] REFRESH_RESET = 32'h00030000;

    // Timing register order, as at REG_TIMING + 4 * index
    localparam int T_RCD  = 0;
    localparam int T_RP   = 1;
    localparam int T_RAS  = 2;
    localparam int T_RRD  = 3;
    localparam int T_FAW  = 4;
    localparam int T_WTR  = 5;
    localparam int T_RTW  = 6;
    localparam int T_WR   = 7;
    localparam int T_RTP  = 8;
    localparam int T_RFC  = 9;
    localparam int T_CCDL = 10;
    localparam int T_WL   = 11;
    localparam int TIMING_COUNT = 12;

    localparam int TIMING_RESET [TIMING_COUNT] = '{22, 22, 51, 6, 24, 24, 14, 53, 9, 336, 4, 10};

    // ------------------------------------------------------------------
    // Command lane
    // ------------------------------------------------------------------

    localparam logic [3:0] OP_DES  = 4'd0;
    localparam logic [3:0] OP_ACT1 = 4'd1;
    localparam logic [3:0] OP_ACT2 = 4'd2;
    localparam logic [3:0] OP_RD   = 4'd3;
    localparam logic [3:0] OP_RDA  = 4'd4;
    localparam logic [3:0] OP_WR   = 4'd5;
    localparam logic [3:0] OP_WRA  = 4'd6;
    localparam logic [3:0] OP_PRE  = 4'd7;
    localparam logic [3:0] OP_PREA = 4'd8;
    localparam logic [3:0] OP_REFA = 4'd9;

    // ------------------------------------------------------------------
    // Template
    // ------------------------------------------------------------------

    localparam int KIND_STREAM  = 0;
    localparam int KIND_CRIT    = 1;
    localparam int KIND_REFRESH = 2;
    localparam int KIND_IDLE    = 3;

    typedef struct {
        int          kind;
        logic [15:0] banks;
        int          length;
    } slot_t;

    // One refresh slot as a channel model saw it
    typedef struct {
        longint start;
        longint stop;
        int     debt;
        bit     lost;
        int     preas;
        int     refas;
    } refresh_slot_t;

    function automatic logic [63:0] template_entry(slot_t slot, bit last);
        logic [63:0] entry;
        entry         = '0;
        entry[63:62]  = slot.kind[1:0];
        entry[61]     = last;
        entry[47:32]  = slot.banks;
        entry[15:0]   = slot.length[15:0];
        return entry;
    endfunction

    // ------------------------------------------------------------------
    // Shared bench state
    // ------------------------------------------------------------------

    // Core cycle count, advanced at every rising edge of core_clk
    longint now_cycle = 0;

    int     timing [TIMING_COUNT] = TIMING_RESET;
    real    core_period_ns = 0.833;

    // Checks and measurements that runs switch on
    bit     check_slots = 0;
    bit     check_refresh_slots = 0;
    bit     measure_gap = 0;
    int     refresh_slots_seen [2] = '{0, 0};

    // Bank of the streaming descriptor on offer at the request port, [channel], -1 for none
    int     stream_offer_bank [2] = '{-1, -1};

    // Run state as software sees it, with the cycle of its last change
    bit     run_state [2]     = '{0, 0};
    longint run_changed [2]   = '{0, 0};
    bit     sel_state [2]     = '{0, 0};

    // Edges at which CTRL.RUN_X was last set and last cleared, [channel], as
    // the configuration port takes the CTRL write (-1: none since the last
    // core reset). The channel models judge the forwarded clocks from them.
    longint run_set_edge [2]   = '{-1, -1};
    longint run_clear_edge [2] = '{-1, -1};

    // Frames as programmed, [channel][frame]
    slot_t  frames [2][2][$];

    // Read-lane resets seen, [channel], as cycle intervals
    longint rx_reset_start [2][$];
    longint rx_reset_end   [2][$];

    // ACT1 and column command log for directed runs
    typedef struct {
        longint      cycle;
        bit          channel;
        logic [3:0]  op;
        logic [3:0]  bank;
        logic [5:0]  column;
    } cmd_log_t;
    cmd_log_t cmd_log [$];
    bit       cmd_log_enable = 0;
    bit       verbose = 0;

    // ------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    typedef logic [28:0] addr_t;

    function automatic addr_t make_addr(bit channel, logic [3:0] bank, logic [17:0] row, logic [5:0] column);
        return {channel, bank, row, column};
    endfunction

    function automatic logic [3:0] id_hash(logic [11:0] id);
        return id[3:0] ^ id[7:4] ^ id[11:8];
    endfunction

    // Content of a DRAM location never written, distinct from written data
    function automatic logic [255:0] initial_data(addr_t addr);
        logic [255:0] data;
        logic [31:0]  word;
        word = {3'b101, addr} ^ 32'h9e3779b9;
        for (int i = 0; i < 8; i++) begin
            word = word * 32'h01000193 + 32'h7f4a7c15 + i;
            data[32*i +: 32] = word;
        end
        data[255:248] = 8'hA5;
        return data;
    endfunction

    function automatic logic [63:0] make_desc(bit write, bit channel, logic [3:0] bank, logic [17:0] row,
                                             logic [5:0] column, logic [3:0] bursts, logic [11:0] id);
        logic [63:0] desc;
        desc        = '0;
        desc[63]    = write;
        desc[62]    = channel;
        desc[61:58] = bank;
        desc[57:40] = row;
        desc[39:34] = column;
        desc[33:30] = bursts;
        desc[29:18] = id;
        desc[17:0]  = 18'h2a5c3;
        return desc;
    endfunction

    function automatic int popcount8(logic [7:0] value);
        int count = 0;
        for (int i = 0; i < 8; i++) count += value[i];
        return count;
    endfunction

    // ------------------------------------------------------------------
    // Descriptors and bursts
    // ------------------------------------------------------------------

    class dmc_burst;
        addr_t        addr;
        logic [5:0]   column;
        bit           last;
        logic [255:0] data;           // write data, or read data at the read command
        logic [255:0] expected [$];   // values a read may return by the ordering rules
        bit           any_value;      // location lost to a core reset
        bit           issued;
        longint       issue_cycle;
        longint       data_cycle;     // write: cycle its beat was taken
        longint       return_cycle = -1; // read: cycle its beat was taken on the read-return port
    endclass

    class dmc_desc;
        bit           write;
        bit           channel;
        bit           critical;
        logic [3:0]   bank;
        logic [17:0]  row;
        logic [5:0]   column;
        int           bursts;
        logic [11:0]  id;
        logic [63:0]  raw;
        longint       serial;
        longint       accept_cycle;
        longint       ready_cycle;    // write: cycle its last beat was taken
        longint       room_cycle = -1; // read: first cycle its bursts fit in the reorder slots
        int           issued_count;
        int           beats_taken;
        dmc_burst     burst [$];

        function bit done();
            return issued_count == bursts;
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    class dmc_ref_model;

        // Descriptors with bursts still to issue, [channel], in acceptance order
        dmc_desc  pending [2][$];

        // Read bursts still to return, [channel][class]
        dmc_burst returns [2][2][$];
        dmc_desc  return_desc [2][2][$];

        // Write beats owed on the write-data port, in acceptance order
        dmc_burst beats [$];
        dmc_desc  beat_desc [$];

        // Location state
        logic [255:0] last_write [2][addr_t];
        logic [255:0] committed [addr_t];
        bit           unknown [addr_t];
        typedef struct { logic [255:0] data; bit critical; longint cycle; } write_rec_t;
        write_rec_t   history [addr_t][$];

        longint   serial_count = 0;
        longint   accepted_count [2][2][2];   // [channel][class][write]
        longint   returned_beats = 0;
        longint   error_beats = 0;
        int       data_counter = 0;

        function logic [255:0] base_value(addr_t addr);
            if (committed.exists(addr)) return committed[addr];
            return initial_data(addr);
        endfunction

        function logic [255:0] new_write_data(addr_t addr);
            logic [255:0] data;
            data_counter++;
            for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom;
            data[255:224] = 32'h5a000000 | data_counter;
            data[28:0]    = addr;
            return data;
        endfunction

        // Decode a descriptor taken at a request port
        function dmc_desc decode(logic [63:0] raw, bit critical);
            dmc_desc d = new;
            d.raw      = raw;
            d.write    = raw[63];
            d.channel  = raw[62];
            d.bank     = raw[61:58];
            d.row      = raw[57:40];
            d.column   = raw[39:34];
            d.bursts   = critical ? 1 : int'(raw[33:30]) + 1;
            d.id       = raw[29:18];
            d.critical = critical;
            for (int k = 0; k < d.bursts; k++) begin
                dmc_burst b = new;
                b.column = d.column + 6'(k);
                b.addr   = make_addr(d.channel, d.bank, d.row, b.column);
                b.last   = (k == d.bursts - 1);
                if (d.write) b.data = new_write_data(b.addr);
                d.burst.push_back(b);
            end
            return d;
        endfunction

        // Acceptance at a request port
        function void accept(dmc_desc d, longint cycle, bit beats_already_queued);
            int cls = d.critical;
            int ch  = d.channel;
            d.serial       = serial_count++;
            d.accept_cycle = cycle;
            d.ready_cycle  = d.write ? -1 : cycle;
            accepted_count[ch][cls][d.write]++;
            pending[ch].push_back(d);

            if (d.write) begin
                foreach (d.burst[k]) begin
                    last_write[cls][d.burst[k].addr] = d.burst[k].data;
                    history[d.burst[k].addr].push_back('{d.burst[k].data, d.critical, cycle});
                    if (!beats_already_queued) begin
                        beats.push_back(d.burst[k]);
                        beat_desc.push_back(d);
                    end
                end
            end else begin
                foreach (d.burst[k]) begin
                    dmc_burst b = d.burst[k];
                    if (unknown.exists(b.addr)) b.any_value = 1;
                    if (last_write[cls].exists(b.addr)) b.expected.push_back(last_write[cls][b.addr]);
                    else                                b.expected.push_back(base_value(b.addr));
                    returns[ch][cls].push_back(b);
                    return_desc[ch][cls].push_back(d);
                end
            end
        endfunction

        // Beats queued ahead of acceptance, for a master that offers data early
        function void queue_beats_early(dmc_desc d);
            foreach (d.burst[k]) begin
                beats.push_back(d.burst[k]);
                beat_desc.push_back(d);
            end
        endfunction

        function void beat_taken(longint cycle);
            dmc_burst b = beats.pop_front();
            dmc_desc  d = beat_desc.pop_front();
            b.data_cycle = cycle;
            d.beats_taken++;
            if (d.beats_taken == d.bursts) d.ready_cycle = cycle;
        endfunction

        // A column command seen on the command lane; returns the burst it serves
        function dmc_burst column_issued(bit ch, bit write, bit auto_pre, logic [3:0] bank, logic [17:0] row,
                                         logic [5:0] column, longint cycle);
            dmc_desc found;
            int      found_index = -1;
            for (int i = 0; i < pending[ch].size(); i++) begin
                dmc_desc d = pending[ch][i];
                if (d.write == write && d.bank == bank && d.row == row && !d.done() &&
                    d.burst[d.issued_count].column == column && d.critical == auto_pre) begin
                    found = d;
                    found_index = i;
                    break;
                end
            end
            if (found_index < 0) begin
                for (int i = 0; i < pending[ch].size(); i++) begin
                    dmc_desc d = pending[ch][i];
                    if (d.write == write && d.bank == bank && d.row == row && !d.done() &&
                        d.burst[d.issued_count].column == column) begin
                        fail($sformatf("channel %s %s id %03x bank %0d column %0d issued %s auto-precharge",
                                       ch ? "B" : "A", d.critical ? "critical" : "streaming", d.id, bank, column,
                                       auto_pre ? "with" : "without"));
                        found = d;
                        found_index = i;
                        break;
                    end
                end
            end
            if (found_index < 0) begin
                fail($sformatf("channel %s %s%s bank %0d row %05x column %0d matches no accepted request",
                               ch ? "B" : "A", write ? "WR" : "RD", auto_pre ? "A" : "", bank, row, column));
                return null;
            end

            // Older requests of the class to the same bank and row must have issued when either writes
            for (int i = 0; i < found_index; i++) begin
                dmc_desc older = pending[ch][i];
                if (older.critical == found.critical && older.bank == bank && older.row == row &&
                    (older.write || write) && !older.done())
                    fail($sformatf("channel %s %s id %03x issued before older %s id %03x to bank %0d row %05x",
                                   ch ? "B" : "A", write ? "write" : "read", found.id,
                                   older.write ? "write" : "read", older.id, bank, row));
            end
            if (write && found.ready_cycle < 0)
                fail($sformatf("write id %03x issued before its data was taken", found.id));

            begin
                dmc_burst b = found.burst[found.issued_count];
                b.issued      = 1;
                b.issue_cycle = cycle;
                found.issued_count++;
                if (found.done()) pending[ch].delete(found_index);
                if (write) begin
                    committed[b.addr] = b.data;
                    if (unknown.exists(b.addr)) unknown.delete(b.addr);
                end
                return b;
            end
        endfunction

        // A beat taken on the read-return port
        function void read_return(logic [11:0] id, bit cls, bit last, bit err, logic [255:0] data, longint cycle);
            int       pick = -1;
            dmc_burst b;
            dmc_desc  d;
            bit       match [2];
            for (int ch = 0; ch < 2; ch++)
                match[ch] = returns[ch][cls].size() != 0 && return_desc[ch][cls][0].id == id;
            // Reads of one ID and class return in acceptance order across channels
            if (match[0] && match[1])
                pick = return_desc[0][cls][0].serial < return_desc[1][cls][0].serial ? 0 : 1;
            else if (match[0]) pick = 0;
            else if (match[1])     pick = 1;
            if (pick < 0) begin
                fail($sformatf("read return id %03x class %0d matches no expected burst (heads A %s, B %s)", id, cls,
                               returns[0][cls].size() ? $sformatf("%03x", return_desc[0][cls][0].id) : "none",
                               returns[1][cls].size() ? $sformatf("%03x", return_desc[1][cls][0].id) : "none"));
                return;
            end

            b = returns[pick][cls].pop_front();
            d = return_desc[pick][cls].pop_front();
            b.return_cycle = cycle;
            returned_beats++;
            for (int i = 0; i < return_desc[!pick][cls].size(); i++)
                if (return_desc[!pick][cls][i].id == id && return_desc[!pick][cls][i].serial < d.serial) begin
                    fail($sformatf("read id %03x class %0d on channel %s returned ahead of an older read of that ID",
                                   id, cls, pick ? "B" : "A"));
                    break;
                end
            if (b.last != last)
                fail($sformatf("read id %03x burst at column %0d: rr_last %0d, expected %0d", id, b.column, last, b.last));

            if (err) begin
                error_beats++;
                if (data !== '0) fail($sformatf("read id %03x returned with rr_err and nonzero data", id));
                if (!rx_reset_touches(pick, b, cycle))
                    fail($sformatf("read id %03x channel %s returned with rr_err without a read-lane reset",
                                   id, pick ? "B" : "A"));
                return;
            end
            if (!b.issued) begin
                fail($sformatf("read id %03x column %0d returned before its read command", id, b.column));
                return;
            end
            if (b.any_value) return;
            if (data !== b.data)
                fail($sformatf("read id %03x channel %s bank %0d column %0d: data %h, DRAM gave %h", id,
                               pick ? "B" : "A", d.bank, b.column, data[63:0], b.data[63:0]));
            else if (!allowed(b, cls, cycle))
                fail($sformatf("read id %03x channel %s bank %0d column %0d returned data that breaks the order rules",
                               id, pick ? "B" : "A", d.bank, b.column));
        endfunction

        // A read sees the last same-class write before it, or any write of the other class
        function bit allowed(dmc_burst b, bit cls, longint cycle);
            foreach (b.expected[i]) if (b.data === b.expected[i]) return 1;
            if (history.exists(b.addr))
                for (int i = 0; i < history[b.addr].size(); i++)
                    if (history[b.addr][i].critical != cls && history[b.addr][i].cycle <= cycle &&
                        history[b.addr][i].data === b.data) return 1;
            return 0;
        endfunction

        function bit rx_reset_touches(int ch, dmc_burst b, longint cycle);
            for (int i = 0; i < rx_reset_start[ch].size(); i++) begin
                longint stop = (i < rx_reset_end[ch].size()) ? rx_reset_end[ch][i] : cycle;
                if (rx_reset_start[ch][i] <= cycle && b.issued && b.issue_cycle <= stop &&
                    b.issue_cycle + 64 >= rx_reset_start[ch][i]) return 1;
            end
            return 0;
        endfunction

        // Core reset: everything held in the block is gone
        function void core_reset();
            foreach (pending[ch]) begin
                for (int i = 0; i < pending[ch].size(); i++) begin
                    dmc_desc d = pending[ch][i];
                    if (d.write)
                        for (int k = d.issued_count; k < d.bursts; k++) unknown[d.burst[k].addr] = 1;
                end
                pending[ch].delete();
                for (int cls = 0; cls < 2; cls++) begin
                    returns[ch][cls].delete();
                    return_desc[ch][cls].delete();
                end
            end
            beats.delete();
            beat_desc.delete();
            last_write[0].delete();
            last_write[1].delete();
            history.delete();
        endfunction

        function void mark_unknown(addr_t addr);
            unknown[addr] = 1;
        endfunction

        function bit drained();
            for (int ch = 0; ch < 2; ch++) begin
                if (pending[ch].size() != 0) return 0;
                for (int cls = 0; cls < 2; cls++) if (returns[ch][cls].size() != 0) return 0;
            end
            return beats.size() == 0;
        endfunction

        function void report_outstanding();
            for (int ch = 0; ch < 2; ch++) begin
                for (int i = 0; i < pending[ch].size(); i++)
                    if (i < 4)
                        fail($sformatf("channel %s %s %s id %03x bank %0d row %05x: %0d of %0d bursts issued",
                                       ch ? "B" : "A", pending[ch][i].critical ? "critical" : "streaming",
                                       pending[ch][i].write ? "write" : "read", pending[ch][i].id,
                                       pending[ch][i].bank, pending[ch][i].row,
                                       pending[ch][i].issued_count, pending[ch][i].bursts));
                for (int cls = 0; cls < 2; cls++)
                    if (returns[ch][cls].size() != 0)
                        fail($sformatf("channel %s class %0d: %0d read bursts not returned", ch ? "B" : "A", cls,
                                       returns[ch][cls].size()));
            end
            if (beats.size() != 0) fail($sformatf("%0d write beats not taken", beats.size()));
        endfunction

    endclass

    dmc_ref_model model = new;

endpackage
