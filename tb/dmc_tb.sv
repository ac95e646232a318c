// ----------------------------------------------------------------------
// dmc_tb.sv    Self-checking top-level testbench of the DMC
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Same-edge check of one transmit lane
// ======================================================================

module dmc_lane_check
    import dmc_ref_pkg::*;
#(
    parameter string NAME  = "a_ca",
    parameter int    WIDTH = 16
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             checking,
    input  logic             lane_clk,
    input  logic [WIDTH-1:0] lane_word
);

    // A word may change only with a rising edge of its lane clock, and the
    // lane clock may rise only with core_clk, so every word leaves on the edge
    // the PHY takes it with. A word may also change once the lane clock has
    // stopped in a core reset, but never one edge before it rises. Outside a
    // core reset a word that changes after its clock stopped is lost, since
    // the lanes drain on their own edges after a RUN clear.

    // A change counts as in a core reset while core_rst_n is low and for
    // RESET_TAIL core_clk periods after it rises, while the reset synchronizer
    // still holds the block.
    localparam int RESET_TAIL = 4;

    realtime          core_rises [$];
    realtime          lane_rises [$];
    realtime          lane_unchecked [$];
    realtime          changes [$];
    bit               change_in_reset [$];
    realtime          reset_left = 0.0;
    logic [WIDTH-1:0] last_word;
    longint           words = 0;
    longint           stopped = 0;
    longint           stopped_running = 0;
    longint           errors = 0;

    // ------------------------------------------------------------------
    // Edges and changes
    // ------------------------------------------------------------------

    always @(posedge core_clk) begin
        core_rises.push_back($realtime);
        if (core_rises.size() > 4) void'(core_rises.pop_front());
    end

    always @(posedge lane_clk) begin
        if (checking) begin
            lane_rises.push_back($realtime);
            lane_unchecked.push_back($realtime);
            if (lane_rises.size() > 4) void'(lane_rises.pop_front());
        end
    end

    always @(posedge core_rst_n) reset_left = $realtime;

    always @(lane_word) begin
        if (checking && !$isunknown({last_word, lane_word})) begin
            changes.push_back($realtime);
            change_in_reset.push_back(core_rst_n !== 1'b1 || $realtime - reset_left < RESET_TAIL * core_period_ns);
        end
        last_word = lane_word;
    end

    // ------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------

    function automatic void lane_fail(string message);
        errors++;
        fail($sformatf("lane %s: %s", NAME, message));
    endfunction

    function automatic bit listed(realtime at, realtime times [$]);
        foreach (times[i]) if (times[i] == at) return 1;
        return 0;
    endfunction

    function automatic realtime next_core_rise(realtime at);
        foreach (core_rises[i]) if (core_rises[i] > at) return core_rises[i];
        return -1.0;
    endfunction

    // The order of processes inside one time step is not defined, so events
    // are judged at a later falling edge of core_clk. A change without a lane
    // edge waits there until the next core_clk edge has passed.
    always @(negedge core_clk) begin
        automatic realtime now = $realtime;
        automatic realtime at;
        automatic realtime next;

        while (changes.size() != 0 && changes[0] < now) begin
            at = changes[0];
            if (!listed(at, core_rises)) begin
                lane_fail($sformatf("word changed at %.3f ns off a core_clk edge", at));
            end else if (!listed(at, lane_rises)) begin
                next = next_core_rise(at);
                if (next < 0.0 || next >= now) break;
                if (listed(next, lane_rises))
                    lane_fail($sformatf("word changed at %.3f ns, one edge before tx_clk_%s rose", at, NAME));
                else if (change_in_reset[0])
                    stopped++;
                else begin
                    stopped_running++;
                    lane_fail($sformatf("word changed at %.3f ns after tx_clk_%s stopped, outside a core reset", at,
                                        NAME));
                end
            end
            void'(changes.pop_front());
            void'(change_in_reset.pop_front());
            words++;
        end

        while (lane_unchecked.size() != 0 && lane_unchecked[0] < now) begin
            at = lane_unchecked.pop_front();
            if (!listed(at, core_rises))
                lane_fail($sformatf("tx_clk_%s rose at %.3f ns off a core_clk edge", NAME, at));
        end
    end

endmodule

// ======================================================================
// Testbench
// ======================================================================

module dmc_tb #(
    parameter int WINDOW_ENTRIES = 12
);

    import dmc_ref_pkg::*;

    // ------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic         rx_clk_a;
    logic         rx_clk_b;
    logic         rx_rst_a_n;
    logic         rx_rst_b_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic         st_req_valid;
    logic         st_req_ready;
    logic [63:0]  st_req_desc;
    logic         cr_req_valid;
    logic         cr_req_ready;
    logic [63:0]  cr_req_desc;
    logic         wd_valid;
    logic         wd_ready;
    logic [255:0] wd_data;
    logic         rr_valid;
    logic         rr_ready;
    logic [255:0] rr_data;
    logic [11:0]  rr_id;
    logic         rr_class;
    logic         rr_last;
    logic         rr_err;

    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_phase;

    logic         tx_clk_a_ca,  tx_clk_b_ca;
    logic [15:0]  tx_a_ca,      tx_b_ca;
    logic         tx_clk_a_wd0, tx_clk_b_wd0;
    logic [63:0]  tx_a_wd0_dq,  tx_b_wd0_dq;
    logic [7:0]   tx_a_wd0_dmi, tx_b_wd0_dmi;
    logic         tx_a_wd0_en,  tx_b_wd0_en;
    logic         tx_clk_a_wd1, tx_clk_b_wd1;
    logic [63:0]  tx_a_wd1_dq,  tx_b_wd1_dq;
    logic [7:0]   tx_a_wd1_dmi, tx_b_wd1_dmi;
    logic         tx_a_wd1_en,  tx_b_wd1_en;
    logic [63:0]  rx_a_rd0_dq,  rx_b_rd0_dq;
    logic [7:0]   rx_a_rd0_dbi, rx_b_rd0_dbi;
    logic [63:0]  rx_a_rd1_dq,  rx_b_rd1_dq;
    logic [7:0]   rx_a_rd1_dbi, rx_b_rd1_dbi;
    logic         rx_a_rd_valid, rx_b_rd_valid;

    dmc dut (.*);

    // ------------------------------------------------------------------
    // Channel models
    // ------------------------------------------------------------------

    dmc_dram_model #(.CHANNEL(0)) u_dram_a (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .ca         (tx_a_ca),
        .tx_clk_ca  (tx_clk_a_ca),
        .tx_clk_wd0 (tx_clk_a_wd0),
        .tx_clk_wd1 (tx_clk_a_wd1),
        .wd0_dq     (tx_a_wd0_dq),
        .wd0_dmi    (tx_a_wd0_dmi),
        .wd0_en     (tx_a_wd0_en),
        .wd1_dq     (tx_a_wd1_dq),
        .wd1_dmi    (tx_a_wd1_dmi),
        .wd1_en     (tx_a_wd1_en),
        .rx_clk     (rx_clk_a),
        .rx_rst_n   (rx_rst_a_n),
        .rd0_dq     (rx_a_rd0_dq),
        .rd0_dbi    (rx_a_rd0_dbi),
        .rd1_dq     (rx_a_rd1_dq),
        .rd1_dbi    (rx_a_rd1_dbi),
        .rd_valid   (rx_a_rd_valid)
    );

    dmc_dram_model #(.CHANNEL(1)) u_dram_b (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .ca         (tx_b_ca),
        .tx_clk_ca  (tx_clk_b_ca),
        .tx_clk_wd0 (tx_clk_b_wd0),
        .tx_clk_wd1 (tx_clk_b_wd1),
        .wd0_dq     (tx_b_wd0_dq),
        .wd0_dmi    (tx_b_wd0_dmi),
        .wd0_en     (tx_b_wd0_en),
        .wd1_dq     (tx_b_wd1_dq),
        .wd1_dmi    (tx_b_wd1_dmi),
        .wd1_en     (tx_b_wd1_en),
        .rx_clk     (rx_clk_b),
        .rx_rst_n   (rx_rst_b_n),
        .rd0_dq     (rx_b_rd0_dq),
        .rd0_dbi    (rx_b_rd0_dbi),
        .rd1_dq     (rx_b_rd1_dq),
        .rd1_dbi    (rx_b_rd1_dbi),
        .rd_valid   (rx_b_rd_valid)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real period_ns = 0.833;

    // Edges are placed on an exact grid and rounded to the time precision,
    // so the mean period stays exact for periods finer than a picosecond.
    initial begin
        real edge_time;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_period_ns = period_ns;
        core_clk  = 0;
        edge_time = 0.0;
        forever begin
            edge_time += period_ns / 2.0;
            #(edge_time - $realtime);
            core_clk = ~core_clk;
        end
    end

    initial begin
        automatic real edge_time = 0.117;
        rx_clk_a = 0;
        forever begin
            #(edge_time - $realtime);
            rx_clk_a = ~rx_clk_a;
            edge_time += 0.8330 / 2.0;
        end
    end

    initial begin
        automatic real edge_time = 0.291;
        rx_clk_b = 0;
        forever begin
            #(edge_time - $realtime);
            rx_clk_b = ~rx_clk_b;
            edge_time += 0.8337 / 2.0;
        end
    end

    always @(posedge core_clk) now_cycle++;

    int rx_edges [2] = '{0, 0};
    always @(posedge rx_clk_a) rx_edges[0]++;
    always @(posedge rx_clk_b) rx_edges[1]++;

    // ------------------------------------------------------------------
    // Fabric agents
    // ------------------------------------------------------------------

    // Port 0 is the streaming request port and port 1 the critical one.
    dmc_desc req_queue [2][$];
    longint  req_not_before [2][$];
    dmc_desc req_current [2];
    bit      req_busy [2] = '{0, 0};
    bit      early_beats = 0;
    longint  req_taken [2] = '{0, 0};
    longint  req_last_accept [2] = '{0, 0};

    int      rr_ready_percent = 100;
    bit      rr_stalls = 0;
    int      rr_phase = 0;
    int      rr_phase_left = 0;
    int      wd_stall_percent = 0;
    longint  wd_hold_until = 0;
    longint  wd_taken = 0;
    longint  wd_cycles [$];
    bit      wd_log = 0;
    longint  rr_taken = 0;
    longint  rr_errors = 0;

    bit      checks_on = 0;
    longint  reset_release = -1;
    int      reset_seen = 0;

    bit           rr_hold = 0;
    logic [271:0] rr_held;

    function automatic logic [63:0] present(int port);
        dmc_desc d;
        if (!req_busy[port] && req_queue[port].size() != 0 && now_cycle >= req_not_before[port][0]) begin
            req_current[port] = req_queue[port].pop_front();
            void'(req_not_before[port].pop_front());
            req_busy[port] = 1;
            if (early_beats && req_current[port].write) model.queue_beats_early(req_current[port]);
        end
        return req_busy[port] ? req_current[port].raw : {$urandom, $urandom};
    endfunction

    function automatic void request_step(int port, logic ready);
        logic [63:0] raw = present(port);
        if (port == 0) begin
            st_req_valid = req_busy[0];
            st_req_desc  = raw;
            stream_offer_bank = '{-1, -1};
            if (req_busy[0]) stream_offer_bank[req_current[0].channel] = req_current[0].bank;
        end else begin
            cr_req_valid = req_busy[1];
            cr_req_desc  = raw;
        end
        if (req_busy[port] && ready === 1'b1) begin
            model.accept(req_current[port], now_cycle, early_beats && req_current[port].write);
            if (verbose) $display("%0d: %s port took %h", now_cycle, port ? "critical" : "streaming",
                                  req_current[port].raw);
            req_busy[port] = 0;
            req_taken[port]++;
            req_last_accept[port] = now_cycle;
        end
    endfunction

    function automatic void write_data_step();
        if (!wd_valid && (model.beats.size() == 0 || now_cycle < wd_hold_until ||
                          $urandom_range(99) < wd_stall_percent)) begin
            wd_valid = 0;
            wd_data  = {8{$urandom}};
            return;
        end
        if (model.beats.size() == 0) begin
            wd_valid = 0;
            return;
        end
        wd_valid = 1;
        wd_data  = model.beats[0].data;
        if (wd_ready === 1'b1) begin
            model.beat_taken(now_cycle);
            if (verbose) $display("%0d: write beat taken", now_cycle);
            wd_taken++;
            if (wd_log) wd_cycles.push_back(now_cycle);
        end
    endfunction

    // Long stalls, single-cycle gaps, sparse gaps and full rate, in random phases
    function automatic logic stall_pattern();
        if (rr_phase_left == 0) begin
            rr_phase      = $urandom_range(3);
            rr_phase_left = rr_phase == 0 ? $urandom_range(30, 250) : $urandom_range(8, 60);
        end
        rr_phase_left--;
        case (rr_phase)
            0:       return 0;
            1:       return rr_phase_left % 2;
            2:       return $urandom_range(5) != 0;
            default: return 1;
        endcase
    endfunction

    // While core_rst_n is low the host takes no beat: rr_valid is a flop with a synchronous reset, so it keeps
    // its power-up value until the synchronized reset reaches it (check_ports holds it low from the third edge),
    // and a reset may withdraw a beat that was on offer.
    function automatic void read_return_step();
        logic [271:0] now_beat = {rr_data, rr_id, rr_class, rr_last, rr_err};
        if (core_rst_n !== 1'b1) begin
            rr_ready = 0;
            rr_hold  = 0;
            return;
        end
        if (rr_hold && (rr_valid !== 1'b1 || now_beat !== rr_held))
            fail("read-return beat changed or withdrawn before it was taken");
        rr_ready = rr_stalls ? stall_pattern() : $urandom_range(99) < rr_ready_percent;
        rr_hold  = 0;
        if (rr_valid === 1'b1) begin
            if (rr_ready) begin
                if (verbose) $display("%0d: read return id %03x class %0d last %0d err %0d", now_cycle, rr_id,
                                      rr_class, rr_last, rr_err);
                model.read_return(rr_id, rr_class, rr_last, rr_err, rr_data, now_cycle);
                rr_taken++;
                if (rr_err) rr_errors++;
            end else begin
                rr_hold = 1;
                rr_held = now_beat;
            end
        end
    endfunction

    // Readies and valids must be known once reset has acted, and low in reset
    function automatic void check_ports();
        if (core_rst_n !== 1'b1) begin
            reset_seen++;
            if (reset_seen >= 2 && (st_req_ready !== 1'b0 || cr_req_ready !== 1'b0 || wd_ready !== 1'b0 ||
                                    axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
                fail($sformatf("a port is ready in core reset (st %b cr %b wd %b aw %b w %b ar %b)", st_req_ready,
                               cr_req_ready, wd_ready, axi_awready, axi_wready, axi_arready));
            if (reset_seen >= 3 && rr_valid !== 1'b0) fail("read-return valid in core reset");
            if (reset_seen >= 3 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
                fail($sformatf("configuration response valid in core reset (bvalid %b rvalid %b)", axi_bvalid,
                               axi_rvalid));
            if (reset_seen >= 3) checks_on = 1;
            return;
        end
        reset_seen = 0;
        if (!checks_on) return;
        if ($isunknown({st_req_ready, cr_req_ready, wd_ready, rr_valid, axi_awready, axi_wready, axi_arready,
                        axi_bvalid, axi_rvalid, axi_phase}))
            fail("unknown on a ready, valid or axi_phase output");
        if (rr_valid === 1'b1 && $isunknown({rr_id, rr_class, rr_last, rr_err}))
            fail("unknown on the read-return sideband");
        if (scan_out !== 16'h0000) fail($sformatf("scan_out %04x with scan_mode clear", scan_out));
    endfunction

    always @(negedge core_clk) begin
        automatic logic st_ready = st_req_ready;
        automatic logic cr_ready = cr_req_ready;
        check_ports();
        if (core_rst_n !== 1'b1) begin
            st_ready = 0;
            cr_ready = 0;
        end
        read_return_step();
        write_data_step();
        request_step(1, cr_ready);
        request_step(0, st_ready);
    end

    // ------------------------------------------------------------------
    // Transmit lane edges
    // ------------------------------------------------------------------

    dmc_lane_check #(.NAME("a_ca"), .WIDTH(16)) u_lane_a_ca (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_a_ca),
        .lane_word  (tx_a_ca)
    );

    dmc_lane_check #(.NAME("a_wd0"), .WIDTH(73)) u_lane_a_wd0 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_a_wd0),
        .lane_word  ({tx_a_wd0_en, tx_a_wd0_dmi, tx_a_wd0_dq})
    );

    dmc_lane_check #(.NAME("a_wd1"), .WIDTH(73)) u_lane_a_wd1 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_a_wd1),
        .lane_word  ({tx_a_wd1_en, tx_a_wd1_dmi, tx_a_wd1_dq})
    );

    dmc_lane_check #(.NAME("b_ca"), .WIDTH(16)) u_lane_b_ca (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_b_ca),
        .lane_word  (tx_b_ca)
    );

    dmc_lane_check #(.NAME("b_wd0"), .WIDTH(73)) u_lane_b_wd0 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_b_wd0),
        .lane_word  ({tx_b_wd0_en, tx_b_wd0_dmi, tx_b_wd0_dq})
    );

    dmc_lane_check #(.NAME("b_wd1"), .WIDTH(73)) u_lane_b_wd1 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .checking   (checks_on),
        .lane_clk   (tx_clk_b_wd1),
        .lane_word  ({tx_b_wd1_en, tx_b_wd1_dmi, tx_b_wd1_dq})
    );

    // ------------------------------------------------------------------
    // Request helpers
    // ------------------------------------------------------------------

    function automatic dmc_desc send(bit critical, bit write, bit channel, int bank, int row, int column,
                                     int bursts, int id, longint not_before = 0);
        dmc_desc d = model.decode(make_desc(write, channel, 4'(bank), 18'(row), 6'(column), 4'(bursts - 1),
                                            12'(id)), critical);
        req_queue[critical].push_back(d);
        req_not_before[critical].push_back(not_before);
        return d;
    endfunction

    function automatic bit requests_idle();
        return req_queue[0].size() == 0 && req_queue[1].size() == 0 && !req_busy[0] && !req_busy[1];
    endfunction

    task automatic tick(int count = 1);
        repeat (count) @(negedge core_clk);
        #(period_ns / 4.0);
    endtask

    task automatic wait_drained(int limit, string what);
        longint start = now_cycle;
        while (!(requests_idle() && model.drained())) begin
            tick();
            if (now_cycle - start > limit) begin
                fail($sformatf("%s: traffic not drained after %0d cycles", what, limit));
                model.report_outstanding();
                finish_run();
            end
        end
    endtask

    task automatic wait_queue_below(int port, int count);
        while (req_queue[port].size() >= count) tick();
    endtask

    // ------------------------------------------------------------------
    // Configuration master
    // ------------------------------------------------------------------

    // The slave runs on cfg_clk; axi_phase changes at every cfg_clk edge, and
    // each step below returns at the falling edge that follows one.
    task automatic cfg_edge();
        logic phase;
        @(negedge core_clk);
        phase = axi_phase;
        do @(negedge core_clk); while (axi_phase === phase);
    endtask

    // CTRL changes CTRL_LAG cycles after the cfg_clk edge that takes the
    // second of address and data, and the channel models take that edge as
    // the edge at which RUN_X is set or cleared.
    localparam int CTRL_LAG = 2;

    bit     ctrl_run [2] = '{0, 0};
    longint cfg_write_taken = -1;

    function automatic void ctrl_taken(logic [1:0] run);
        for (int ch = 0; ch < 2; ch++)
            if (run[ch] != ctrl_run[ch]) begin
                ctrl_run[ch] = run[ch];
                if (run[ch]) run_set_edge[ch] = now_cycle + CTRL_LAG;
                else         run_clear_edge[ch] = now_cycle + CTRL_LAG;
                if (verbose) $display("%0d: RUN_%s %s at %0d", now_cycle, ch ? "B" : "A", run[ch] ? "set" : "cleared",
                                      now_cycle + CTRL_LAG);
            end
    endfunction

    task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp,
                             input int order = 0);
        bit   aw_done = 0;
        bit   w_done  = 0;
        logic aw_ready_seen;
        logic w_ready_seen;
        logic b_valid_seen;
        int   steps = 0;
        cfg_edge();
        axi_awaddr  = addr;
        axi_wdata   = data;
        axi_wstrb   = strb;
        axi_awvalid = (order != 2);
        axi_wvalid  = (order != 1);
        while (!(aw_done && w_done)) begin
            aw_ready_seen = axi_awready;
            w_ready_seen  = axi_wready;
            cfg_edge();
            if (axi_awvalid && aw_ready_seen === 1'b1) begin aw_done = 1; axi_awvalid = 0; end
            if (axi_wvalid && w_ready_seen === 1'b1)   begin w_done = 1;  axi_wvalid = 0;  end
            if (aw_done && w_done) begin
                cfg_write_taken = now_cycle;
                if (addr[11:2] == REG_CTRL[11:2] && strb[0]) ctrl_taken(data[1:0]);
            end
            steps++;
            if (order == 1 && aw_done && !w_done) axi_wvalid = 1;
            if (order == 2 && !aw_done && !axi_awvalid && (w_done || steps >= 3)) axi_awvalid = 1;
            if (steps > 200) begin
                fail($sformatf("configuration write to %03x not taken", addr));
                finish_run();
            end
        end
        axi_bready = 1;
        do begin
            b_valid_seen = axi_bvalid;
            resp         = axi_bresp;
            cfg_edge();
            if (++steps > 400) begin
                fail($sformatf("configuration write to %03x got no response", addr));
                finish_run();
            end
        end while (b_valid_seen !== 1'b1);
        axi_bready = 0;
    endtask

    task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        logic ar_ready_seen;
        logic r_valid_seen;
        int   steps = 0;
        cfg_edge();
        axi_araddr  = addr;
        axi_arvalid = 1;
        do begin
            ar_ready_seen = axi_arready;
            cfg_edge();
            if (++steps > 200) begin
                fail($sformatf("configuration read of %03x not taken", addr));
                finish_run();
            end
        end while (ar_ready_seen !== 1'b1);
        axi_arvalid = 0;
        axi_rready  = 1;
        do begin
            r_valid_seen = axi_rvalid;
            data         = axi_rdata;
            resp         = axi_rresp;
            cfg_edge();
            if (++steps > 400) begin
                fail($sformatf("configuration read of %03x got no data", addr));
                finish_run();
            end
        end while (r_valid_seen !== 1'b1);
        axi_rready = 0;
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
        logic [1:0] resp;
        axi_write(addr, data, 4'hf, resp);
        if (resp !== 2'b00) fail($sformatf("write to register %03x got response %0d", addr, resp));
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        axi_read(addr, data, resp);
        if (resp !== 2'b00) fail($sformatf("read of register %03x got response %0d", addr, resp));
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== expected) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data,
                                              expected));
    endtask

    // ------------------------------------------------------------------
    // Bring-up
    // ------------------------------------------------------------------

    task automatic program_frame(int channel, int frame, slot_t slots [$]);
        frames[channel][frame] = slots;
        foreach (slots[i]) begin
            reg_write(REG_TMPL_ADDR, {24'h0, 1'(channel), 7'(64 * frame + i)});
            reg_write(REG_TMPL_LO, template_entry(slots[i], i == slots.size() - 1)[31:0]);
            reg_write(REG_TMPL_HI, template_entry(slots[i], i == slots.size() - 1)[63:32]);
        end
    endtask

    // A channel being started is marked before the write, so that its model
    // expects PREA first; one being stopped is marked once the write is done.
    task automatic set_run(bit run_a, bit run_b);
        bit run [2] = '{run_a, run_b};
        for (int ch = 0; ch < 2; ch++)
            if (run[ch] != run_state[ch]) begin
                run_state[ch]   = run[ch];
                run_changed[ch] = now_cycle;
                if (!run[ch]) run_state[ch] = 1;
            end
        reg_write(REG_CTRL, {30'h0, run_b, run_a});
        for (int ch = 0; ch < 2; ch++)
            if (!run[ch] && run_state[ch]) begin
                run_state[ch]   = 0;
                run_changed[ch] = now_cycle;
            end
    endtask

    task automatic set_timing(int values [TIMING_COUNT]);
        for (int i = 0; i < TIMING_COUNT; i++) begin
            reg_write(REG_TIMING + 12'(4 * i), values[i]);
            timing[i] = values[i];
        end
    endtask

    task automatic start(slot_t slots_a [$], slot_t slots_b [$]);
        program_frame(0, 0, slots_a);
        program_frame(1, 0, slots_b);
        set_run(1, 1);
    endtask

    function automatic slot_t slot(int kind, int banks, int length);
        slot_t s;
        s.kind   = kind;
        s.banks  = 16'(banks);
        s.length = length;
        return s;
    endfunction

    // Minimum reset: 64 cycles of core_clk and of both read-lane clocks
    task automatic hold_reset(int cycles);
        longint start_cycle = now_cycle;
        int     start_a = rx_edges[0];
        int     start_b = rx_edges[1];
        while (now_cycle - start_cycle < cycles || rx_edges[0] - start_a < cycles || rx_edges[1] - start_b < cycles)
            @(negedge core_clk);
    endtask

    task automatic clear_agents();
        for (int port = 0; port < 2; port++) begin
            req_queue[port].delete();
            req_not_before[port].delete();
            req_busy[port] = 0;
        end
        wd_valid = 0;
    endtask

    dmc_desc first_st;
    dmc_desc first_cr;

    task automatic core_reset(int cycles, bit with_rx = 0, bit cfg_dropped = 0);
        core_rst_n = 0;
        if (with_rx) begin
            rx_rst_a_n = 0;
            rx_rst_b_n = 0;
            rx_reset_start[0].push_back(now_cycle);
            rx_reset_start[1].push_back(now_cycle);
        end
        model.core_reset();
        clear_agents();
        for (int ch = 0; ch < 2; ch++) begin
            run_state[ch]      = 0;
            run_changed[ch]    = now_cycle;
            sel_state[ch]      = 0;
            ctrl_run[ch]       = 0;
            run_set_edge[ch]   = -1;
            run_clear_edge[ch] = -1;
        end
        timing = TIMING_RESET;

        // Accesses offered through the release, the write with its beat
        early_beats = 1;
        first_st = send(0, 0, 0, 3, 16'h0a00 + $urandom_range(255), 1, 2, stream_id(0, 1));
        first_cr = send(1, 1, 1, 4, 16'h0b00 + $urandom_range(255), 2, 1, crit_id(1, 1));

        hold_reset(cycles);
        #(period_ns / 4.0);
        core_rst_n = 1;
        if (with_rx) begin
            rx_rst_a_n = 1;
            rx_rst_b_n = 1;
            rx_reset_end[0].push_back(now_cycle);
            rx_reset_end[1].push_back(now_cycle);
        end
        reset_release = now_cycle;
        if (cfg_dropped) check_cfg_port_after_reset();

        // Configuration access at the first cfg_clk edge after the release
        reg_expect(REG_ID, ID_VALUE, "first access after core reset");
    endtask

    task automatic rx_reset(int channel, int cycles);
        if (channel) rx_rst_b_n = 0; else rx_rst_a_n = 0;
        rx_reset_start[channel].push_back(now_cycle);
        hold_reset(cycles);
        @(negedge (channel ? rx_clk_b : rx_clk_a));
        if (channel) rx_rst_b_n = 1; else rx_rst_a_n = 1;
        rx_reset_end[channel].push_back(now_cycle);
    endtask

    // ------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------

    string test_name = "workload";
    longint watchdog_cycles = 60000;

    task automatic finish_run();
        longint lane_words = u_lane_a_ca.words + u_lane_a_wd0.words + u_lane_a_wd1.words +
                             u_lane_b_ca.words + u_lane_b_wd0.words + u_lane_b_wd1.words;
        longint lane_stopped = u_lane_a_ca.stopped + u_lane_a_wd0.stopped + u_lane_a_wd1.stopped +
                               u_lane_b_ca.stopped + u_lane_b_wd0.stopped + u_lane_b_wd1.stopped;
        longint lane_errors = u_lane_a_ca.errors + u_lane_a_wd0.errors + u_lane_a_wd1.errors +
                              u_lane_b_ca.errors + u_lane_b_wd0.errors + u_lane_b_wd1.errors;
        longint lane_running = u_lane_a_ca.stopped_running + u_lane_a_wd0.stopped_running +
                               u_lane_a_wd1.stopped_running + u_lane_b_ca.stopped_running +
                               u_lane_b_wd0.stopped_running + u_lane_b_wd1.stopped_running;
        $display("FIGURE cycles %0d", now_cycle);
        $display("read beats %0d (%0d with error), write beats %0d, commands A %0d/%0d columns B %0d/%0d columns",
                 rr_taken, rr_errors, wd_taken, u_dram_a.column_count, u_dram_a.act_count,
                 u_dram_b.column_count, u_dram_b.act_count);
        if (lane_words == 0) fail("no lane word changed in the run");
        $display("lane words %0d (%0d after their clock stopped in a core reset, %0d outside one), %0d errors off their clock edges",
                 lane_words, lane_stopped, lane_running, lane_errors);
        if (lane_running != 0)
            fail($sformatf("%0d lane words changed after their clock stopped outside a core reset", lane_running));
        if (error_count != 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        else                  $display("BENCH PASS");
        $finish;
    endtask

    initial begin
        #1;
        while (now_cycle < watchdog_cycles) @(negedge core_clk);
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        model.report_outstanding();
        finish_run();
    end

    // ------------------------------------------------------------------
    // Shared traffic patterns
    // ------------------------------------------------------------------

    localparam int ALL_BANKS = 16'hffff;

    // The two upper nibbles are equal, so the ID hash is the low nibble: streaming
    // reads of A hash to 0-3 and of B to 4-7, critical reads to 8-11 and 12-15.
    function automatic int stream_id(int channel, int n);
        return ((n & 15) << 8) | ((n & 15) << 4) | (channel ? 4 : 0) | (n & 3);
    endfunction

    function automatic int crit_id(int channel, int n);
        return ((n & 15) << 8) | ((n & 15) << 4) | (channel ? 12 : 8) | (n & 3);
    endfunction

    // Mixed traffic on both channels with random banks, rows and sizes
    task automatic random_traffic(int count, int row_base, int rows, bit critical_too);
        for (int n = 0; n < count; n++) begin
            int ch   = $urandom_range(1);
            int bank = $urandom_range(15);
            int row  = row_base + $urandom_range(rows - 1);
            if (critical_too && $urandom_range(3) == 0)
                void'(send(1, $urandom_range(1), ch, bank, row, $urandom_range(63), 1, crit_id(ch, n)));
            else
                void'(send(0, $urandom_range(1), ch, bank, row, $urandom_range(63), $urandom_range(1, 16),
                           stream_id(ch, n)));
            if (n % 8 == 7) wait_queue_below(0, 4);
        end
    endtask

    // ------------------------------------------------------------------
    // Bank close timing
    // ------------------------------------------------------------------

    // With a request to another row waiting, a bank must close as soon as its
    // timers allow. A PRE, or the ACT after an auto-precharge, may come at most
    // CLOSE_SLACK cycles after the earliest cycle the timers allow.
    localparam int     CLOSE_SLACK = 4;
    localparam longint UNKNOWN = -1;

    function automatic void check_close_timing(int channel, longint from, string what, inout int measured,
                                               inout int worst);
        longint act_at [16];
        longint col_at [16];
        bit     col_write [16];
        longint closed_at [16];
        longint acts [$];
        foreach (act_at[b]) begin
            act_at[b]    = UNKNOWN;
            col_at[b]    = UNKNOWN;
            closed_at[b] = UNKNOWN;
        end

        foreach (cmd_log[i]) begin
            cmd_log_t c = cmd_log[i];
            int       b = c.bank;
            longint   earliest = UNKNOWN;
            if (c.channel != channel || c.cycle < from) continue;
            case (c.op)
                OP_ACT1: begin
                    if (closed_at[b] != UNKNOWN) begin
                        earliest = closed_at[b] + timing[T_RP];
                        if (acts.size() != 0 && acts[$] + timing[T_RRD] > earliest)
                            earliest = acts[$] + timing[T_RRD];
                        if (acts.size() >= 4 && acts[acts.size() - 4] + timing[T_FAW] > earliest)
                            earliest = acts[acts.size() - 4] + timing[T_FAW];
                    end
                    act_at[b]    = c.cycle;
                    col_at[b]    = UNKNOWN;
                    closed_at[b] = UNKNOWN;
                    acts.push_back(c.cycle);
                end
                OP_RD, OP_RDA, OP_WR, OP_WRA: begin
                    col_at[b]    = c.cycle;
                    col_write[b] = c.op inside {OP_WR, OP_WRA};
                    if (c.op inside {OP_RDA, OP_WRA} && act_at[b] != UNKNOWN) begin
                        closed_at[b] = c.cycle + (col_write[b] ? timing[T_WR] : timing[T_RTP]);
                        if (act_at[b] + timing[T_RAS] > closed_at[b]) closed_at[b] = act_at[b] + timing[T_RAS];
                        act_at[b] = UNKNOWN;
                    end
                end
                OP_PRE: begin
                    if (act_at[b] != UNKNOWN && col_at[b] != UNKNOWN) begin
                        earliest = col_at[b] + (col_write[b] ? timing[T_WR] : timing[T_RTP]);
                        if (act_at[b] + timing[T_RAS] > earliest) earliest = act_at[b] + timing[T_RAS];
                    end
                    act_at[b] = UNKNOWN;
                end
                OP_PREA, OP_REFA:
                    foreach (act_at[k]) begin
                        act_at[k]    = UNKNOWN;
                        closed_at[k] = UNKNOWN;
                    end
                default: ;
            endcase

            // Cases next to a slot edge may wait for their slot
            if (earliest != UNKNOWN && !(channel ? u_dram_b.edge_near(earliest, c.cycle) :
                                                   u_dram_a.edge_near(earliest, c.cycle))) begin
                measured++;
                if (c.cycle - earliest > worst) worst = c.cycle - earliest;
                if (c.cycle - earliest > CLOSE_SLACK)
                    fail($sformatf("%s: channel %s bank %0d %s at %0d, %0d cycles after the timers allowed it", what,
                                   channel ? "B" : "A", b, c.op == OP_PRE ? "PRE" : "ACT after auto-precharge",
                                   c.cycle, c.cycle - earliest));
            end
        end
    endfunction

    // Pairs of requests to two rows of one bank, four banks in four bank groups
    // at a time, in a frame of one long critical and one long streaming slot
    task automatic close_timing_rounds(string what);
        slot_t frame [$];
        int    measured = 0;
        int    worst = 0;
        frame = '{slot(KIND_CRIT, ALL_BANKS, 2000), slot(KIND_STREAM, ALL_BANKS, 2000)};
        set_run(0, 0);
        program_frame(0, 1, frame);
        program_frame(1, 1, frame);
        reg_write(REG_FRAME, 32'h3);
        sel_state = '{1, 1};
        cmd_log.delete();
        cmd_log_enable = 1;
        set_run(1, 1);

        for (int critical = 1; critical >= 0; critical--)
            for (int write = 0; write < 2; write++)
                for (int group = 0; group < 4; group++) begin
                    longint from = now_cycle;
                    for (int ch = 0; ch < 2; ch++)
                        for (int k = 0; k < 4; k++) begin
                            int bank = group + 4 * k;
                            int row  = 16'h2000 + 8 * bank + 4 * critical + 2 * write;
                            int n    = 4 * group + k;
                            for (int r = 0; r < 2; r++)
                                void'(send(critical, write, ch, bank, row + r, 8 * k + r, 1,
                                           critical ? crit_id(ch, n) : stream_id(ch, n)));
                        end
                    wait_drained(6000, what);
                    for (int ch = 0; ch < 2; ch++) check_close_timing(ch, from, what, measured, worst);
                end

        cmd_log_enable = 0;
        cmd_log.delete();
        $display("%s: %0d bank closes measured, latest %0d cycles after the timers allowed", what, measured, worst);
        if (measured < 100) fail($sformatf("%s: only %0d bank closes measured", what, measured));
        set_run(0, 0);
        reg_write(REG_FRAME, 32'h0);
        sel_state = '{0, 0};
    endtask

    // ------------------------------------------------------------------
    // Run 1: workload
    // ------------------------------------------------------------------

    task automatic test_workload();
        slot_t frame [$];
        int    sent = 0;
        int    crit = 0;
        int    read_banks [4]  = '{0, 4, 1, 5};
        int    write_banks [4] = '{8, 12, 9, 13};
        int    crit_banks [8]  = '{2, 3, 6, 7, 10, 11, 14, 15};

        frame = '{slot(KIND_STREAM, 16'h3333, 600), slot(KIND_CRIT, 16'hcccc, 40),
                  slot(KIND_STREAM, 16'h3333, 600), slot(KIND_CRIT, 16'hcccc, 40),
                  slot(KIND_REFRESH, ALL_BANKS, 120)};
        check_slots = 1;
        start(frame, frame);

        // Channel A streams reads and channel B writes, one row per bank so that
        // rows stay open. A direction change inside a slot costs the DRAM's
        // turnaround time, which the turnaround run measures on its own, so
        // critical traffic follows the direction of its channel's stream.
        for (int n = 0; n < 100; n++) begin
            for (int ch = 0; ch < 2; ch++) begin
                bit write = ch;
                int bank  = write ? write_banks[n % 4] : read_banks[n % 4];
                int  bursts = 16;
                void'(send(0, write, ch, bank, 16'h0400 + bank, $urandom_range(63), bursts, stream_id(ch, n)));
            end
            if (n % 3 == 0) begin
                int ch = crit % 2;
                void'(send(1, ch, ch, crit_banks[$urandom_range(7)], 16'h0800 + $urandom_range(255),
                           $urandom_range(63), 1, crit_id(ch, crit), now_cycle + 30));
                crit++;
            end
            // Sustained figures run from the point where every stream bank has been
            // opened to the point where the senders stop, leaving out the drain
            if (n == 24) measure_gap = 1;
            if (n == 96) measure_gap = 0;
            wait_queue_below(0, 8);
        end
        wait_drained(40000, "workload");

        $display("FIGURE stream_col_gap_cycles %0d", u_dram_a.max_gap > u_dram_b.max_gap ?
                 u_dram_a.max_gap : u_dram_b.max_gap);
        $display("FIGURE stream_col_gap_all_cycles %0d", u_dram_a.max_gap_all > u_dram_b.max_gap_all ?
                 u_dram_a.max_gap_all : u_dram_b.max_gap_all);
        $display("FIGURE stream_col_cmds %0d", u_dram_a.stream_column_count + u_dram_b.stream_column_count);
        $display("column gaps measured: A %0d, B %0d", u_dram_a.gaps_counted, u_dram_b.gaps_counted);
        $display("column gaps with streaming work: A %0d, longest %0d at %0d; B %0d, longest %0d at %0d",
                 u_dram_a.gaps_all_counted, u_dram_a.max_gap_all, u_dram_a.max_gap_all_cycle,
                 u_dram_b.gaps_all_counted, u_dram_b.max_gap_all, u_dram_b.max_gap_all_cycle);
        if (u_dram_a.stream_column_count + u_dram_b.stream_column_count < 1000)
            fail("fewer than 1000 column commands in streaming slots");
        if (u_dram_a.refa_count == 0 || u_dram_b.refa_count == 0) fail("no refresh in the workload");
    endtask

    // ------------------------------------------------------------------
    // Run 2: critical read latency
    // ------------------------------------------------------------------

    localparam int LAT_STREAM = 65;
    localparam int LAT_CRIT   = 32;
    localparam int LAT_PERIOD = LAT_STREAM + LAT_CRIT;
    localparam int LAT_PIPELINE = 5;

    task automatic test_crit_latency();
        slot_t  frame [$];
        longint crit_start [2];
        int     offsets [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 20, 32};
        int     worst = 0;
        int     worst_write = 0;

        frame = '{slot(KIND_STREAM, 16'h00ff, LAT_STREAM), slot(KIND_CRIT, 16'hff00, LAT_CRIT)};
        start(frame, frame);

        // Slot phase from a dense streaming read stream on both channels
        cmd_log.delete();
        cmd_log_enable = 1;
        for (int n = 0; n < 14; n++)
            for (int ch = 0; ch < 2; ch++)
                void'(send(0, 0, ch, n % 2 ? 4 : 0, 16'h0100, 0, 16, stream_id(ch, n)));
        wait_drained(8000, "latency calibration");
        cmd_log_enable = 0;

        for (int ch = 0; ch < 2; ch++) begin
            longint last_col = -1;
            longint phase [$];
            longint reference;
            longint low = 0;
            longint high = 0;
            foreach (cmd_log[i]) begin
                if (cmd_log[i].channel != ch || cmd_log[i].op != OP_RD) continue;
                if (last_col >= 0 && cmd_log[i].cycle - last_col > 20) phase.push_back(last_col - 1);
                last_col = cmd_log[i].cycle;
            end
            if (phase.size() < 3) begin
                fail($sformatf("latency calibration: channel %s streaming slots not seen", ch ? "B" : "A"));
                return;
            end
            reference = phase[0];
            foreach (phase[i]) begin
                longint delta = (phase[i] - reference) % LAT_PERIOD;
                if (delta < 0) delta += LAT_PERIOD;
                if (delta > LAT_PERIOD / 2) delta -= LAT_PERIOD;
                if (delta < low) low = delta;
                if (delta > high) high = delta;
            end
            if (high - low > 1)
                fail($sformatf("channel %s streaming slot ends vary by %0d cycles", ch ? "B" : "A", high - low));
            crit_start[ch] = reference + high;
            $display("channel %s critical slot starts at cycle %0d (mod %0d)", ch ? "B" : "A",
                     crit_start[ch] % LAT_PERIOD, LAT_PERIOD);
        end

        // One read, then one write, a frame, to an idle bank, accepted at a set
        // distance from the slot end. Both take the pipeline of the specification
        // (ACT1 at the pins 5 cycles after acceptance) from an empty queue.
        cmd_log.delete();
        cmd_log_enable = 1;
        foreach (offsets[i]) begin
            for (int ch = 0; ch < 2; ch++) begin
                for (int write = 0; write < 2; write++) begin
                    longint target = crit_start[ch] + LAT_CRIT - offsets[i];
                    int     bank   = 8 + (2 * i + ch + 4 * write) % 8;
                    longint act = -1;
                    dmc_desc d;
                    while (target < now_cycle + 4) target += LAT_PERIOD;
                    d = send(1, write, ch, bank, 16'h0200 + i, i, 1, crit_id(ch, i), target);
                    while (!(requests_idle() && d.accept_cycle != 0)) tick();
                    wait_drained(2000, "latency case");
                    foreach (cmd_log[k])
                        if (act < 0 && cmd_log[k].channel == ch && cmd_log[k].op == OP_ACT1 &&
                            cmd_log[k].bank == bank && cmd_log[k].cycle >= d.accept_cycle)
                            act = cmd_log[k].cycle;
                    if (d.accept_cycle != target)
                        fail($sformatf("latency case: accepted at %0d, offered at %0d", d.accept_cycle, target));
                    if (act < 0) fail("latency case: no ACT1 seen");
                    else begin
                        $display("channel %s %s accepted %0d cycles before the slot end: ACT1 after %0d cycles",
                                 ch ? "B" : "A", write ? "write" : "read", offsets[i], act - d.accept_cycle);
                        if (!write && act - d.accept_cycle > worst) worst = act - d.accept_cycle;
                        if (write && act - d.accept_cycle > worst_write) worst_write = act - d.accept_cycle;
                        if (act - d.accept_cycle > LAT_PIPELINE)
                            fail($sformatf("channel %s critical %s: ACT1 %0d cycles after acceptance, expected %0d",
                                           ch ? "B" : "A", write ? "write" : "read", act - d.accept_cycle,
                                           LAT_PIPELINE));
                    end
                end
            end
        end
        cmd_log_enable = 0;
        $display("FIGURE crit_rd_latency_cycles %0d", worst);
        $display("FIGURE crit_wr_latency_cycles %0d", worst_write);
        if (worst > 8) fail($sformatf("critical read latency %0d cycles, limit 8", worst));
    endtask

    // ------------------------------------------------------------------
    // Run 3: ordering
    // ------------------------------------------------------------------

    task automatic test_order();
        slot_t frame [$];
        frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 48)};
        start(frame, frame);

        for (int pass = 0; pass < 3; pass++) begin
            for (int ch = 0; ch < 2; ch++) begin
                int row = 16'h1000 + 16 * pass;
                int id  = ch ? 12'h011 : 12'h022;

                // Read after write and write after read inside ranges
                void'(send(0, 1, ch, 2, row, 0, 16, id));
                void'(send(0, 0, ch, 2, row, 5, 1, id));
                void'(send(0, 0, ch, 3, row, 10, 8, id));
                void'(send(0, 1, ch, 3, row, 12, 4, id));
                void'(send(0, 0, ch, 3, row, 12, 4, id));
                void'(send(0, 0, ch, 10, row, 5, 1, id));
                void'(send(0, 1, ch, 10, row, 0, 16, id));
                void'(send(0, 0, ch, 10, row, 0, 16, id));

                // Page wrap
                void'(send(0, 1, ch, 6, row + 1, 56, 16, id));
                void'(send(0, 0, ch, 6, row + 1, 60, 16, id));

                // Critical descriptors with a nonzero bursts field
                begin
                    dmc_desc w = model.decode(make_desc(1, ch, 5, 18'(row + 2), 7, 4'd3, 12'(id + 8)), 1);
                    dmc_desc r = model.decode(make_desc(0, ch, 5, 18'(row + 2), 7, 4'd9, 12'(id + 8)), 1);
                    req_queue[1].push_back(w);
                    req_not_before[1].push_back(0);
                    req_queue[1].push_back(r);
                    req_not_before[1].push_back(0);
                end
                void'(send(1, 0, ch, 5, row + 2, 8, 1, id + 8));

                // One address in both classes, outstanding together
                void'(send(0, 1, ch, 7, row + 3, 3, 4, id));
                void'(send(1, 0, ch, 7, row + 3, 4, 1, id + 8));
                void'(send(1, 1, ch, 9, row + 4, 0, 1, id + 8));
                void'(send(0, 0, ch, 9, row + 4, 0, 2, id));

                // Same row, other rows of the bank in between
                void'(send(0, 1, ch, 11, row, 20, 3, id));
                void'(send(0, 0, ch, 11, row + 5, 20, 3, id));
                void'(send(0, 0, ch, 11, row, 21, 2, id));
            end
            wait_drained(8000, "order");
        end

        deep_queues();
    endtask

    // Many more critical requests than the window holds and the short critical
    // slots drain, so that they wait in the queue memories, with a streaming
    // request beside each. Few locations are used, so the order rules are
    // checked through the queues. The last round trickles into empty queues.
    task automatic deep_queues();
        int counts [2][2] = '{'{50, 80}, '{40, 40}};   // [channel][write]
        for (int round = 0; round < 3; round++) begin
            int crit [$];
            for (int ch = 0; ch < 2; ch++)
                for (int write = 0; write < 2; write++)
                    repeat (round == 2 ? 6 : counts[ch][write] / (round + 1)) crit.push_back(2 * ch + write);
            crit.shuffle();
            foreach (crit[i]) begin
                int     ch      = crit[i] / 2;
                int     stream  = i % 2;
                longint offered = round == 2 ? now_cycle + 40 * i : 0;
                void'(send(1, crit[i] % 2, ch, $urandom_range(15), 16'h3000 + $urandom_range(3), $urandom_range(7),
                           1, crit_id(ch, i), offered));
                void'(send(0, $urandom_range(1), stream, $urandom_range(7), 16'h3100 + $urandom_range(1),
                           $urandom_range(15), $urandom_range(1, 2), stream_id(stream, i), offered));
            end
            wait_drained(30000, $sformatf("deep queues, round %0d", round));
        end
    endtask

    // ------------------------------------------------------------------
    // Run 4: IDs across channels
    // ------------------------------------------------------------------

    task automatic test_ids();
        slot_t frame [$];
        frame = '{slot(KIND_STREAM, ALL_BANKS, 80), slot(KIND_CRIT, ALL_BANKS, 40)};
        start(frame, frame);
        rr_ready_percent = 70;

        // Open the row of channel B first
        void'(send(0, 0, 1, 1, 16'h0200, 0, 1, 12'h123));
        wait_drained(3000, "ids setup");

        for (int n = 0; n < 12; n++) begin
            void'(send(0, 0, 0, 2, 16'h0300 + n, n, 1 + n % 4, 12'h005));
            void'(send(0, 0, 1, 1, 16'h0200, n, 1 + n % 3, n % 3 == 2 ? 12'h050 : 12'h005));
            void'(send(1, 0, 0, 3, 16'h0400 + n, n, 1, 12'h007));
            void'(send(1, 0, 1, 4, 16'h0500, n, 1, n % 2 ? 12'h070 : 12'h007));
            void'(send(0, 0, n % 2, 6 + n % 2, 16'h0600, n, 2, 12'h009 + 16 * n));
        end
        wait_drained(10000, "ids");
        rr_ready_percent = 100;

        // Read-return stalls while both classes of both channels return, with
        // critical reads to many banks so that several wait in the reorder buffer
        rr_stalls = 1;
        for (int round = 0; round < 3; round++) begin
            for (int n = 0; n < 24; n++)
                for (int ch = 0; ch < 2; ch++) begin
                    void'(send(0, 0, ch, n % 8, 16'h0800 + round, 4 * n, 1 + (n + round) % 8, stream_id(ch, n)));
                    void'(send(1, 0, ch, 8 + n % 8, 16'h0810 + n, n, 1, crit_id(ch, n)));
                    if (n % 6 == 0) void'(send(1, 1, ch, 8 + (n + 3) % 8, 16'h0810 + n, n, 1, crit_id(ch, n)));
                end
            wait_drained(20000, "read-return stalls");
        end
        rr_stalls = 0;
    endtask

    // ------------------------------------------------------------------
    // Run 5: writes
    // ------------------------------------------------------------------

    task automatic test_writes();
        slot_t  frame [$];
        longint start_cycle;
        longint span;
        frame = '{slot(KIND_STREAM, ALL_BANKS, 300), slot(KIND_CRIT, ALL_BANKS, 40)};
        start(frame, frame);

        // Both channels stream 16-burst writes at once
        measure_gap = 1;
        for (int n = 0; n < 24; n++)
            for (int ch = 0; ch < 2; ch++)
                void'(send(0, 1, ch, n % 2 ? 12 : 8, 16'h0300, 16 * (n % 4), 16, stream_id(ch, n)));
        wait_drained(6000, "dual write stream");
        measure_gap = 0;
        $display("FIGURE write_col_gap_cycles %0d", u_dram_a.max_gap > u_dram_b.max_gap ?
                 u_dram_a.max_gap : u_dram_b.max_gap);
        if (u_dram_a.max_gap > 2 || u_dram_b.max_gap > 2 || u_dram_a.gaps_counted < 100 ||
            u_dram_b.gaps_counted < 100)
            fail($sformatf("write streams: column gap A %0d (%0d gaps), B %0d (%0d gaps), expected 2",
                           u_dram_a.max_gap, u_dram_a.gaps_counted, u_dram_b.max_gap, u_dram_b.gaps_counted));

        // A streaming write waits for buffer space while critical writes follow
        wd_hold_until = now_cycle + 400;
        for (int n = 0; n < 9; n++) void'(send(0, 1, 0, n % 2 ? 13 : 9, 16'h0310, 0, 16, stream_id(0, n)));
        for (int n = 0; n < 6; n++) void'(send(1, 1, n % 2, 2 + n, 16'h0320, n, 1, crit_id(n % 2, n)));
        void'(send(0, 0, 1, 3, 16'h0330, 0, 4, stream_id(1, 1)));
        wait_drained(6000, "write waiting for buffer space");

        // Single-burst writes alternating between channels
        wd_log = 1;
        wd_cycles.delete();
        for (int n = 0; n < 200; n++)
            void'(send(0, 1, n % 2, (n / 2) % 2 ? 12 : 8, 16'h0340, (n / 4) % 64, 1, stream_id(n % 2, n)));
        wait_drained(6000, "alternating single writes");
        wd_log = 0;
        if (wd_cycles.size() < 181) begin
            fail($sformatf("alternating writes: only %0d beats taken", wd_cycles.size()));
            return;
        end
        span = wd_cycles[180] - wd_cycles[20];
        $display("FIGURE alternating_write_cycles %0d", span);
        if (span > 168) fail($sformatf("alternating writes: 160 beats took %0d cycles", span));
    endtask

    // ------------------------------------------------------------------
    // Run 6: bank state
    // ------------------------------------------------------------------

    task automatic test_bank();
        slot_t frame [$];
        frame = '{slot(KIND_STREAM, ALL_BANKS, 64), slot(KIND_CRIT, ALL_BANKS, 32)};
        start(frame, frame);

        // ACTs to many closed banks at once
        for (int pass = 0; pass < 3; pass++) begin
            for (int bank = 0; bank < 8; bank++)
                for (int ch = 0; ch < 2; ch++)
                    void'(send(0, 0, ch, bank + 8 * (pass % 2), 16'h0700 + pass, bank, 1, stream_id(ch, bank)));
            for (int bank = 0; bank < 8; bank++)
                void'(send(1, bank % 2, bank % 2, 2 * bank + 1, 16'h0710 + pass, bank, 1, crit_id(bank % 2, bank)));
            wait_drained(3000, "ACT burst");
        end

        // Insertion in the cycle of an ACT, a PRE and an auto-precharge to the same bank
        for (int delay = 0; delay < 16; delay++) begin
            for (int ch = 0; ch < 2; ch++) begin
                void'(send(1, 0, ch, 5, 16'h0020, 1, 1, crit_id(ch, 0)));
                void'(send(0, 0, ch, 6, 16'h0030, 1, 2, stream_id(ch, 0)));
                void'(send(0, 0, ch, 6, 16'h0031, 2, 1, stream_id(ch, 0)));
            end
            tick(delay);
            for (int ch = 0; ch < 2; ch++) begin
                void'(send(1, 0, ch, 5, 16'h0021 + delay % 2, 3, 1, crit_id(ch, 0)));
                void'(send(0, 0, ch, 5, 16'h0020, 4, 1, stream_id(ch, 0)));
                void'(send(0, 0, ch, 6, 16'h0030, 5, 1, stream_id(ch, 0)));
                void'(send(0, 1, ch, 6, 16'h0031, 6, 1, stream_id(ch, 0)));
            end
            wait_drained(2000, $sformatf("insertion sweep, delay %0d", delay));
        end

        // One entry's back-to-back bursts in one bank group
        void'(send(0, 0, 0, 9, 16'h0050, 0, 16, stream_id(0, 1)));
        void'(send(0, 1, 1, 9, 16'h0050, 0, 16, stream_id(1, 1)));
        wait_drained(2000, "single entry bursts");

        // Every bank closes as soon as its timers allow
        close_timing_rounds("bank close timing");
    endtask

    // ------------------------------------------------------------------
    // Run 7: read/write turnaround
    // ------------------------------------------------------------------

    // Counts the bursts of younger stream entries that issue after the odd entry
    // is ready and before it issues.
    task automatic turnaround_case(bit stream_write, output longint passed, output longint waited);
        dmc_desc stream [$];
        dmc_desc odd;
        longint  ready;
        longint  issue;
        passed = 0;
        for (int n = 0; n < 40; n++) begin
            stream.push_back(send(0, stream_write, 0, n % 2 ? 4 : 0, 16'h0900, 0, 16, stream_id(0, n)));
            if (n == 12) odd = send(0, !stream_write, 0, 10, 16'h0910, 0, 1, stream_id(0, 2));
            wait_queue_below(0, 2);
        end
        wait_drained(8000, "turnaround");
        ready = odd.write ? odd.ready_cycle : odd.accept_cycle;
        issue = odd.burst[0].issue_cycle;
        foreach (stream[i])
            if (stream[i].serial > odd.serial)
                foreach (stream[i].burst[k])
                    if (stream[i].burst[k].issue_cycle > ready + 8 && stream[i].burst[k].issue_cycle < issue)
                        passed++;
        waited = issue - ready;
    endtask

    task automatic test_turnaround();
        slot_t  frame [$];
        longint passed;
        longint waited;
        longint worst = 0;
        frame = '{slot(KIND_STREAM, ALL_BANKS, 2000)};
        start(frame, frame);
        void'(send(0, 1, 0, 10, 16'h0910, 0, 1, stream_id(0, 3)));
        wait_drained(2000, "turnaround setup");

        for (int dir = 0; dir < 2; dir++) begin
            turnaround_case(dir, passed, waited);
            $display("%s stream: the %s waited %0d cycles, passed by %0d column commands",
                     dir ? "write" : "read", dir ? "read" : "write", waited, passed);
            if (passed > 10) fail($sformatf("turnaround: %0d column commands passed the waiting entry", passed));
            if (waited > worst) worst = waited;
        end
        $display("FIGURE turnaround_wait_cycles %0d", worst);
    endtask

    // ------------------------------------------------------------------
    // Runs 8 to 10: resets
    // ------------------------------------------------------------------

    slot_t reset_frame [$];

    // A write and a read are taken by the configuration port, and their
    // responses are left waiting with bready and rready low.
    task automatic cfg_responses_waiting(logic [11:0] write_addr, logic [31:0] data, logic [11:0] read_addr);
        logic aw_ready_seen;
        logic w_ready_seen;
        logic ar_ready_seen;
        logic b_valid_seen;
        logic r_valid_seen;
        int   steps = 0;
        cfg_edge();
        axi_awaddr  = write_addr;
        axi_wdata   = data;
        axi_wstrb   = 4'hf;
        axi_araddr  = read_addr;
        axi_awvalid = 1;
        axi_wvalid  = 1;
        axi_arvalid = 1;
        do begin
            aw_ready_seen = axi_awready;
            w_ready_seen  = axi_wready;
            ar_ready_seen = axi_arready;
            b_valid_seen  = axi_bvalid;
            r_valid_seen  = axi_rvalid;
            cfg_edge();
            if (axi_awvalid && aw_ready_seen === 1'b1) axi_awvalid = 0;
            if (axi_wvalid && w_ready_seen === 1'b1)   axi_wvalid  = 0;
            if (axi_arvalid && ar_ready_seen === 1'b1) axi_arvalid = 0;
            if (++steps > 200) begin
                fail("configuration write and read not answered before the core reset");
                finish_run();
            end
        end while (axi_awvalid || axi_wvalid || axi_arvalid || b_valid_seen !== 1'b1 || r_valid_seen !== 1'b1);
    endtask

    // After a core reset the port answers nothing it took before, and takes
    // accesses again by CFG_READY_CYCLES after the release.
    localparam int CFG_READY_CYCLES = 8;

    task automatic check_cfg_port_after_reset();
        for (int n = 0; n <= CFG_READY_CYCLES; n++) begin
            if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
                fail($sformatf("configuration response %0d cycles after the core reset (bvalid %b rvalid %b)", n,
                               axi_bvalid, axi_rvalid));
            if (n == CFG_READY_CYCLES && {axi_awready, axi_wready, axi_arready} !== 3'b111)
                fail($sformatf("configuration port not ready %0d cycles after the core reset (aw %b w %b ar %b)",
                               n, axi_awready, axi_wready, axi_arready));
            if (n < CFG_READY_CYCLES) @(negedge core_clk);
        end
    endtask

    task automatic restart_after_core_reset();
        logic [31:0] data;
        while (!requests_idle()) tick();
        early_beats = 0;
        $display("after core reset: streaming taken %0d, critical taken %0d cycles after release",
                 first_st.accept_cycle - reset_release, first_cr.accept_cycle - reset_release);
        if (first_st.accept_cycle - reset_release > 8 || first_cr.accept_cycle - reset_release > 8)
            fail("request ports not ready within 8 cycles of the core reset release");
        reg_read(REG_CTRL, data);
        if (data !== 0) fail("CTRL not cleared by the core reset");
        start(reset_frame, reset_frame);
    endtask

    task automatic test_reset_core();
        reset_frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
        start(reset_frame, reset_frame);
        for (int pass = 0; pass < 3; pass++) begin
            fork
                random_traffic(60, 16'h0c00 + 64 * pass, 4, 1);
            join_none
            tick(300 + 97 * pass);
            disable fork;

            // Configuration responses dropped by the reset
            cfg_responses_waiting(REG_TMPL_LO, 32'ha5a50000 | pass, REG_TMPL_ADDR);
            core_reset(64, 0, 1);
            reg_expect(REG_TMPL_LO, 0, "after core reset");
            reg_expect(REG_TMPL_HI, 0, "after core reset");
            reg_expect(REG_TMPL_ADDR, 0, "after core reset");
            restart_after_core_reset();
            random_traffic(30, 16'h0d00 + 64 * pass, 4, 1);
            wait_drained(8000, "after core reset");
        end
    endtask

    task automatic check_no_reads(int channel, longint from, longint to);
        foreach (cmd_log[i])
            if (cmd_log[i].channel == channel && cmd_log[i].op inside {OP_RD, OP_RDA} &&
                cmd_log[i].cycle >= from && cmd_log[i].cycle <= to)
                fail($sformatf("channel %s read command at %0d during its read-lane reset", channel ? "B" : "A",
                               cmd_log[i].cycle));
    endtask

    task automatic wait_read_command(int channel);
        int seen = cmd_log.size();
        longint start_cycle = now_cycle;
        forever begin
            tick();
            for (int i = seen; i < cmd_log.size(); i++)
                if (cmd_log[i].channel == channel && cmd_log[i].op inside {OP_RD, OP_RDA}) return;
            seen = cmd_log.size();
            if (now_cycle - start_cycle > 3000) begin
                fail("no read command to time a reset against");
                return;
            end
        end
    endtask

    task automatic rx_reset_case(int channel, int offset, bit check_status);
        longint asserted;
        longint released;
        longint writes_before;
        logic [31:0] status;
        begin
            wait_read_command(channel);
            tick(offset);
            asserted = now_cycle;
            writes_before = channel ? u_dram_b.write_count : u_dram_a.write_count;
            fork
                rx_reset(channel, 64);
                if (check_status) begin
                    tick(20);
                    reg_read(REG_STATUS, status);
                    if (status[4 + channel] !== 1'b1)
                        fail($sformatf("STATUS %08x does not show the read-lane reset of channel %s", status,
                                       channel ? "B" : "A"));
                end
            join
            released = now_cycle;
            for (int n = 0; n < 4; n++)
                void'(send(0, 0, channel, 12 + n, 16'h0e00 + offset, n, 2, stream_id(channel, n)));
            void'(send(1, 0, channel, 2, 16'h0e80 + offset, 0, 1, crit_id(channel, 0)));
            check_no_reads(channel, asserted + 8, released);
            if (check_status && (channel ? u_dram_b.write_count : u_dram_a.write_count) == writes_before)
                fail($sformatf("no writes on channel %s during its read-lane reset", channel ? "B" : "A"));
        end
    endtask

    task automatic reads_and_writes(int count, int row);
        for (int n = 0; n < count; n++)
            for (int ch = 0; ch < 2; ch++) begin
                void'(send(0, 0, ch, n % 8, row + n % 3, 4 * n, 4, stream_id(ch, n)));
                void'(send(0, 1, ch, 8 + n % 8, row, 4 * n, 4, stream_id(ch, n)));
                if (n % 4 == 0) void'(send(1, 0, ch, 2 + n % 8, row + 7, n, 1, crit_id(ch, n)));
            end
    endtask

    task automatic test_reset_rx();
        int offsets [$] = '{0, 6, 12, 18, 21, 24};
        reset_frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
        start(reset_frame, reset_frame);
        rr_ready_percent = 80;
        cmd_log_enable = 1;
        foreach (offsets[i]) begin
            for (int ch = 0; ch < 2; ch++) begin
                reads_and_writes(12, 16'h0f00 + 8 * i);
                rx_reset_case(ch, offsets[i], i < 2);
                wait_drained(6000, "after read-lane reset");
            end
        end
        cmd_log_enable = 0;
        if (rr_errors == 0) fail("no read completed with rr_err");
    endtask

    task automatic test_reset_all();
        reset_frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
        start(reset_frame, reset_frame);
        cmd_log_enable = 1;

        // Read-lane resets swept over a burst's transfer into the core
        for (int offset = 16; offset < 30; offset++) begin
            int ch = offset % 2;
            reads_and_writes(4, 16'h1100 + offset);
            rx_reset_case(ch, offset, 0);
            wait_drained(6000, "after swept read-lane reset");
        end

        // Core reset alone and with both read-lane resets
        for (int n = 0; n < 6; n++) begin
            reads_and_writes(4, 16'h1200 + 8 * n);
            wait_read_command(n % 2);
            tick(18 + 2 * n);
            core_reset(64, n % 2);
            restart_after_core_reset();
            reads_and_writes(3, 16'h1280 + 8 * n);
            wait_drained(8000, "after core reset");
        end
        cmd_log_enable = 0;
    endtask

    // ------------------------------------------------------------------
    // Run 11: template
    // ------------------------------------------------------------------

    task automatic wait_active(int channel, bit frame);
        logic [31:0] data;
        longint start_cycle = now_cycle;
        do begin
            reg_read(REG_FRAME, data);
            if (now_cycle - start_cycle > 2000) begin
                fail($sformatf("channel %s: ACTIVE does not follow SEL", channel ? "B" : "A"));
                return;
            end
        end while (data[8 + channel] !== frame);
        if (data[channel] !== frame) fail("FRAME.SEL reads back wrong");
    endtask

    task automatic test_template();
        slot_t frame0 [$];
        slot_t frame1 [$];
        longint stop;
        // Each frame places its critical and later streaming slots outside the
        // RFC shadow of its refresh slot, or their ACTs could never issue.
        frame0 = '{slot(KIND_REFRESH, ALL_BANKS, 120), slot(KIND_STREAM, ALL_BANKS, 500),
                   slot(KIND_CRIT, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 20)};
        frame1 = '{slot(KIND_REFRESH, ALL_BANKS, 100), slot(KIND_STREAM, 16'h0f0f, 500),
                   slot(KIND_CRIT, ALL_BANKS, 48), slot(KIND_STREAM, 16'hf0f0, 300)};
        check_slots = 1;
        check_refresh_slots = 1;
        start(frame0, frame0);
        random_traffic(40, 16'h1400, 3, 1);
        wait_drained(8000, "frame 0");

        // Rewrite the idle frame while frame 0 runs, then switch
        fork
            random_traffic(30, 16'h1410, 3, 1);
            begin
                program_frame(0, 1, frame1);
                program_frame(1, 1, frame1);
            end
        join
        wait_drained(8000, "frame 0 with template writes");
        if (refresh_slots_seen[0] < 2 || refresh_slots_seen[1] < 2) fail("refresh slots not seen");
        check_slots = 0;
        check_refresh_slots = 0;
        reg_write(REG_FRAME, 32'h3);
        sel_state = '{1, 1};
        if (verbose) $display("%0d: frame 1 selected", now_cycle);
        wait_active(0, 1);
        wait_active(1, 1);
        random_traffic(40, 16'h1420, 3, 1);
        wait_drained(8000, "frame 1");

        // Back to frame 0 while traffic runs
        fork
            random_traffic(30, 16'h1430, 3, 1);
            begin
                reg_write(REG_FRAME, 32'h0);
                sel_state = '{0, 0};
                wait_active(0, 0);
                wait_active(1, 0);
            end
        join
        wait_drained(8000, "frame 0 again");

        // Nothing issues while RUN is clear, and PREA comes first once set
        tick(20);
        set_run(0, 1);
        for (int n = 0; n < 8; n++) void'(send(0, n % 2, 0, n, 16'h1440, n, 4, stream_id(0, n)));
        void'(send(1, 0, 0, 9, 16'h1441, 0, 1, crit_id(0, 1)));
        tick(400);
        stop = u_dram_a.column_count;
        if (model.pending[0].size() == 0) fail("channel A traffic issued while RUN_A was clear");
        set_run(1, 1);
        wait_drained(8000, "after RUN set again");
        if (u_dram_a.column_count == stop) fail("channel A did not resume");

        // Refresh slots back to back, the first swept in length so that its REFA
        // falls at each cycle near its end, and one pair across the frame wrap.
        // Idle slots let each RFC run out before the next pair.
        refresh_pairs();

        short_slots();
    endtask

    task automatic refresh_pairs();
        slot_t  frame [$];
        longint refas [2];
        longint length = 0;
        frame = '{slot(KIND_REFRESH, ALL_BANKS, 360), slot(KIND_IDLE, ALL_BANKS, 340)};
        for (int first = 19; first <= 30; first++)
            frame = {frame, slot(KIND_REFRESH, ALL_BANKS, first), slot(KIND_REFRESH, ALL_BANKS, 360),
                     slot(KIND_IDLE, ALL_BANKS, 340)};
        frame.push_back(slot(KIND_REFRESH, ALL_BANKS, 18));
        foreach (frame[i]) length += frame[i].length;

        tick(20);
        set_run(0, 0);
        program_frame(0, 1, frame);
        program_frame(1, 1, frame);
        reg_write(REG_FRAME, 32'h3);
        sel_state = '{1, 1};
        refas = '{u_dram_a.refa_count, u_dram_b.refa_count};
        check_refresh_slots = 1;
        set_run(1, 1);
        tick(length + 800);
        set_run(0, 0);
        check_refresh_slots = 0;

        $display("refresh pairs: REFA A %0d, B %0d; PREA within TIMING_RFC of a REFA: A %0d, B %0d",
                 u_dram_a.refa_count - refas[0], u_dram_b.refa_count - refas[1], u_dram_a.prea_in_rfc,
                 u_dram_b.prea_in_rfc);
        // A first slot shorter than PREA to REFA leaves its REFA to the slot after
        // it, so only the 13 long slots and the first slots of 23 cycles or more count
        if (u_dram_a.refa_count - refas[0] < 21 || u_dram_b.refa_count - refas[1] < 21)
            fail("refresh pairs: a refresh slot without REFA");
        reg_write(REG_FRAME, 32'h0);
        sel_state = '{0, 0};
        set_run(1, 1);
    endtask

    // Template lengths below 16 count as 16. The frame holds streaming slots
    // of length 3 and 0, each followed by an idle slot (length 0, then 40), so
    // streaming column commands come in windows of at most 16 cycles whose
    // starts are 32 and 56 cycles apart in turn.
    localparam int MIN_SLOT     = 16;
    localparam int LONG_IDLE    = 40;
    localparam int WARM_WINDOWS = 3;

    task automatic short_slots();
        slot_t  frame [$];
        longint expected [2] = '{2 * MIN_SLOT, MIN_SLOT + LONG_IDLE};
        frame = '{slot(KIND_STREAM, ALL_BANKS, 3), slot(KIND_IDLE, ALL_BANKS, 0),
                  slot(KIND_STREAM, ALL_BANKS, 0), slot(KIND_IDLE, ALL_BANKS, LONG_IDLE)};

        tick(20);
        set_run(0, 0);
        program_frame(0, 1, frame);
        program_frame(1, 1, frame);
        reg_write(REG_FRAME, 32'h3);
        sel_state = '{1, 1};
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots = 1;
        set_run(1, 1);

        // Reads to one row in each of two bank groups
        for (int n = 0; n < 24; n++)
            for (int ch = 0; ch < 2; ch++)
                void'(send(0, 0, ch, n % 2 ? 4 : 0, 16'h1800, 16 * (n % 4), 16, stream_id(ch, n)));
        wait_drained(8000, "short slots");
        cmd_log_enable = 0;
        check_slots = 0;

        for (int ch = 0; ch < 2; ch++) begin
            string  name = ch ? "B" : "A";
            longint first [$];
            longint last [$];
            longint widest = 0;
            int     turn = -1;
            int     spaced = 0;

            // Windows of read commands, split at gaps of more than 8 cycles
            foreach (cmd_log[i]) begin
                if (cmd_log[i].channel != ch || cmd_log[i].op != OP_RD) continue;
                if (last.size() == 0 || cmd_log[i].cycle - last[$] > 8) begin
                    first.push_back(cmd_log[i].cycle);
                    last.push_back(cmd_log[i].cycle);
                end else begin
                    last[$] = cmd_log[i].cycle;
                end
            end

            // The first windows wait for their ACTs, so their starts are left out
            foreach (first[k]) begin
                longint gap;
                if (last[k] - first[k] + 1 > widest) widest = last[k] - first[k] + 1;
                if (k <= WARM_WINDOWS) continue;
                gap  = first[k] - first[k - 1];
                turn = turn < 0 ? gap > (expected[0] + expected[1]) / 2 : 1 - turn;
                if (verbose) $display("short slots: channel %s window %0d to %0d, %0d after the one before", name,
                                      first[k], last[k], gap);
                if (gap != expected[turn])
                    fail($sformatf("short slots: channel %s window at %0d starts %0d cycles after the last, not %0d",
                                   name, first[k], gap, expected[turn]));
                spaced++;
            end

            $display("short slots: channel %s, %0d streaming windows, %0d spacings checked, widest %0d cycles", name,
                     first.size(), spaced, widest);
            if (widest > MIN_SLOT) fail($sformatf("short slots: channel %s window of %0d cycles", name, widest));
            if (spaced < 20) fail($sformatf("short slots: channel %s only %0d window spacings", name, spaced));
        end

        cmd_log.delete();
        set_run(0, 0);
        reg_write(REG_FRAME, 32'h0);
        sel_state = '{0, 0};
        set_run(1, 1);
    endtask

    // ------------------------------------------------------------------
    // Run 12: configuration port and timing registers
    // ------------------------------------------------------------------

    task automatic test_errors();
        slot_t       frame [$];
        logic [31:0] data;
        logic [1:0]  resp;
        logic [11:0] unmapped [$] = '{12'h050, 12'h054, 12'h100, 12'h7fc, 12'hffc};
        int          timing_a [TIMING_COUNT] = '{12, 14, 30, 4, 20, 30, 9, 40, 6, 120, 6, 6};
        int          timing_b [TIMING_COUNT] = '{8, 6, 18, 2, 9, 21, 18, 26, 3, 60, 2, 15};
        int          timing_c [TIMING_COUNT] = '{6, 10, 180, 4, 16, 20, 12, 36, 3, 150, 4, 8};

        // Reset values
        reg_expect(REG_ID, ID_VALUE, "reset value");
        reg_expect(REG_CTRL, 0, "reset value");
        reg_expect(REG_FRAME, 0, "reset value");
        reg_expect(REG_STATUS, 0, "reset value");
        reg_expect(REG_TMPL_ADDR, 0, "reset value");
        reg_expect(REG_TMPL_LO, 0, "reset value");
        reg_expect(REG_TMPL_HI, 0, "reset value");
        reg_expect(REG_REFRESH, REFRESH_RESET, "reset value");
        for (int i = 0; i < TIMING_COUNT; i++)
            reg_expect(REG_TIMING + 12'(4 * i), TIMING_RESET[i], "reset value");

        // Unmapped addresses
        foreach (unmapped[i]) begin
            axi_read(unmapped[i], data, resp);
            if (resp !== 2'b10) fail($sformatf("read of unmapped %03x got response %0d", unmapped[i], resp));
            axi_write(unmapped[i], 32'hffffffff, 4'hf, resp, i % 3);
            if (resp !== 2'b10) fail($sformatf("write to unmapped %03x got response %0d", unmapped[i], resp));
        end
        reg_expect(REG_CTRL, 0, "after unmapped writes");
        reg_expect(REG_TMPL_LO, 0, "after unmapped writes");

        // Byte strobes, and address and data in either order
        axi_write(REG_TMPL_LO, 32'h11223344, 4'b0101, resp, 1);
        reg_expect(REG_TMPL_LO, 32'h00220044, "strobes 0101");
        axi_write(REG_TMPL_LO, 32'haabbccdd, 4'b1010, resp, 2);
        reg_expect(REG_TMPL_LO, 32'haa22cc44, "strobes 1010");
        axi_write(REG_TMPL_HI, 32'h55667788, 4'b0000, resp, 0);
        reg_expect(REG_TMPL_HI, 32'h0, "strobes 0000");
        axi_write(REG_TIMING + 4 * T_RRD, 32'hffffff07, 4'b0001, resp, 2);
        reg_expect(REG_TIMING + 4 * T_RRD, 32'h7, "timing strobe 0001");
        axi_write(REG_TIMING + 4 * T_RRD, 32'h00000100, 4'b0010, resp, 1);
        reg_expect(REG_TIMING + 4 * T_RRD, 32'h107, "timing strobe 0010");
        axi_write(REG_FRAME, 32'hffffffff, 4'b0010, resp, 0);
        reg_expect(REG_FRAME, 32'h0, "ACTIVE is read-only");
        axi_write(REG_ID, 32'h0, 4'hf, resp, 0);
        reg_expect(REG_ID, ID_VALUE, "ID is read-only");
        reg_write(REG_TIMING + 4 * T_RRD, TIMING_RESET[T_RRD]);

        // Other legal timing values, checked by the channel models
        frame = '{slot(KIND_REFRESH, ALL_BANKS, 80), slot(KIND_STREAM, ALL_BANKS, 200),
                  slot(KIND_CRIT, ALL_BANKS, 40)};
        set_timing(timing_a);
        for (int i = 0; i < TIMING_COUNT; i++) reg_expect(REG_TIMING + 12'(4 * i), timing_a[i], "timing");
        start(frame, frame);
        reg_read(REG_STATUS, data);
        random_traffic(50, 16'h1600, 2, 1);
        wait_drained(10000, "timing set A");
        reg_expect(REG_STATUS, 32'h3, "READY after the initial precharge");

        tick(20);
        set_run(0, 0);
        tick(100);
        set_timing(timing_b);
        set_run(1, 1);
        random_traffic(50, 16'h1610, 2, 1);
        wait_drained(10000, "timing set B");
        if (u_dram_a.refa_count == 0) fail("no refresh with the short timing set");

        // A long RAS against a short RTP, so that a read soon after its ACT
        // leaves most of RAS to run before the bank may close
        tick(20);
        set_run(0, 0);
        tick(100);
        set_timing(timing_c);
        close_timing_rounds("long RAS close timing");
        frame = '{slot(KIND_REFRESH, ALL_BANKS, 240), slot(KIND_STREAM, ALL_BANKS, 700),
                  slot(KIND_CRIT, ALL_BANKS, 300)};
        program_frame(0, 0, frame);
        program_frame(1, 0, frame);
        set_run(1, 1);
        random_traffic(50, 16'h1620, 2, 1);
        wait_drained(12000, "timing set C");
    endtask

    // ------------------------------------------------------------------
    // Release 1.1 refresh debt: parts of the runs template (refresh_owed,
    // refresh_lost), reset_core (refresh_reset) and crit_latency
    // (refresh_crit), each started from a core reset
    // ------------------------------------------------------------------

    // A core reset between two parts of one run. The two accesses that the
    // reset task offers drain in a frame that serves them, then both run
    // enables are cleared, so that the next part starts as a run does: no
    // traffic, reset timing, frame 0 selected, the lost bits set.
    task automatic refresh_restart(string part);
        slot_t frame [$];
        check_slots         = 0;
        check_refresh_slots = 0;
        cmd_log_enable      = 0;
        cmd_log.delete();
        wait_drained(20000, $sformatf("before part %s", part));
        set_run(0, 0);
        core_reset(64);
        while (!requests_idle()) tick();
        early_beats = 0;
        frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
        start(frame, frame);
        wait_drained(8000, $sformatf("core reset before part %s", part));
        set_run(0, 0);
        tick(40);
        $display("%0d: part %s", now_cycle, part);
    endtask

    // A lost-bit clear acts LOST_CLEAR_LAG command-lane cycles after the
    // cfg_clk edge that takes the REFRESH write.
    localparam int LOST_CLEAR_LAG = 4;

    longint lost_clear_cycle;

    function automatic logic [31:0] refresh_value(longint q);
        return {14'h0, u_dram_b.lost_at(q), u_dram_a.lost_at(q), 4'h0, 4'(u_dram_b.debt_at(q)), 4'h0,
                4'(u_dram_a.debt_at(q))};
    endfunction

    function automatic logic [31:0] refresh_word(int owed_a, int owed_b, bit lost_a, bit lost_b);
        return {14'h0, lost_b, lost_a, 4'h0, 4'(owed_b), 4'h0, 4'(owed_a)};
    endfunction

    task automatic wait_cycle(longint cycle);
        while (now_cycle < cycle) tick();
    endtask

    // The expected value of a run is checked against the channel models too,
    // which needs a read away from every change of the debt or a lost bit.
    task automatic refresh_expect(logic [31:0] expected, string what);
        logic [31:0] data;
        longint      from = now_cycle;
        reg_read(REG_REFRESH, data);
        tick(4);
        if (!u_dram_a.refresh_known() || !u_dram_b.refresh_known())
            fail($sformatf("%s: REFRESH read at %0d with the slot edges unknown", what, from));
        else if (u_dram_a.refresh_changed(from - 4, now_cycle) || u_dram_b.refresh_changed(from - 4, now_cycle))
            fail($sformatf("%s: REFRESH read at %0d next to a change of the refresh state", what, from));
        else if (refresh_value(now_cycle) !== expected)
            fail($sformatf("%s: channel models give REFRESH %08x, run expects %08x", what, refresh_value(now_cycle),
                           expected));
        if (data !== expected) fail($sformatf("%s: REFRESH reads %08x, expected %08x", what, data, expected));
        $display("%0d: %s: REFRESH %08x", from, what, data);
    endtask

    // Address and data are offered together at a cfg_clk edge and taken at
    // the next one. With land given, that edge is chosen so that the clear
    // acts at cycle land, or one cycle earlier where the cfg_clk phase rules
    // land out.
    task automatic refresh_write(logic [31:0] data, logic [3:0] strb = 4'hf, longint land = -1);
        logic       ready_seen;
        logic       b_valid_seen;
        logic [1:0] resp;
        int         steps = 0;
        cfg_edge();
        while (land >= 0 && now_cycle + 2 + LOST_CLEAR_LAG < land - 1) cfg_edge();
        if (land >= 0 && now_cycle + 2 + LOST_CLEAR_LAG > land)
            fail($sformatf("REFRESH write for cycle %0d started at %0d, too late", land, now_cycle));
        axi_awaddr  = REG_REFRESH;
        axi_wdata   = data;
        axi_wstrb   = strb;
        axi_awvalid = 1;
        axi_wvalid  = 1;
        ready_seen  = axi_awready & axi_wready;
        cfg_edge();
        axi_awvalid = 0;
        axi_wvalid  = 0;
        if (ready_seen !== 1'b1) fail("REFRESH write not taken at the first cfg_clk edge");
        lost_clear_cycle = now_cycle + LOST_CLEAR_LAG;
        if (strb[2] && data[16]) u_dram_a.lost_clear(lost_clear_cycle);
        if (strb[2] && data[17]) u_dram_b.lost_clear(lost_clear_cycle);

        axi_bready = 1;
        do begin
            b_valid_seen = axi_bvalid;
            resp         = axi_bresp;
            cfg_edge();
            if (++steps > 200) begin
                fail("REFRESH write got no response");
                finish_run();
            end
        end while (b_valid_seen !== 1'b1);
        axi_bready = 0;
        if (resp !== 2'b00) fail($sformatf("write to REFRESH got response %0d", resp));
        wait_cycle(lost_clear_cycle + 6);
    endtask

    task automatic refresh_run(slot_t frame_a [$], slot_t frame_b [$]);
        check_refresh_slots = 1;
        start(frame_a, frame_b);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on) tick();
    endtask

    // REFAs of each refresh slot started from cycle from on, against the
    // counts of one frame taken in turn
    function automatic void check_refa_counts(int channel, longint from, int counts [$], int frames, string what);
        refresh_slot_t log [$] = channel ? u_dram_b.refresh_log : u_dram_a.refresh_log;
        int            n = 0;
        foreach (log[i]) begin
            refresh_slot_t entry = log[i];
            if (entry.start < from) continue;
            if (entry.refas != counts[n % counts.size()])
                fail($sformatf("%s: channel %s refresh slot at %0d has %0d REFA, expected %0d", what,
                               channel ? "B" : "A", entry.start, entry.refas, counts[n % counts.size()]));
            n++;
        end
        $display("%s: channel %s, %0d refresh slots checked", what, channel ? "B" : "A", n);
        if (n < frames * counts.size())
            fail($sformatf("%s: channel %s only %0d refresh slots, expected %0d", what, channel ? "B" : "A", n,
                           frames * counts.size()));
    endfunction

    function automatic void refresh_summary();
        $display("refresh: slots A %0d, B %0d; extra REFA A %0d, B %0d; lost A %0d, B %0d; races A %0d, B %0d",
                 refresh_slots_seen[0], refresh_slots_seen[1], u_dram_a.extra_refas, u_dram_b.extra_refas,
                 u_dram_a.lost_sets, u_dram_b.lost_sets, u_dram_a.lost_races, u_dram_b.lost_races);
        if (u_dram_a.refresh_unsure + u_dram_b.refresh_unsure != 0)
            fail($sformatf("%0d refresh slots ended next to their PREA", u_dram_a.refresh_unsure +
                           u_dram_b.refresh_unsure));
    endfunction

    // A refresh slot within TIMING_RFC of the REFA before it issues no REFA and
    // owes its refresh, which a long refresh slot later repays with extra REFAs.
    // B owes two refreshes where A owes one.
    task automatic test_refresh_owed();
        slot_t  frame_a [$];
        slot_t  frame_b [$];
        longint from;
        frame_a = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 100),
                    slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 400),
                    slot(KIND_REFRESH, ALL_BANKS, 1100), slot(KIND_IDLE, ALL_BANKS, 300)};
        frame_b = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 60),
                    slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_REFRESH, ALL_BANKS, 40),
                    slot(KIND_IDLE, ALL_BANKS, 400), slot(KIND_REFRESH, ALL_BANKS, 1100),
                    slot(KIND_IDLE, ALL_BANKS, 300)};
        refresh_run(frame_a, frame_b);
        from = u_dram_a.slot_start;
        refresh_write(32'h00030000);

        for (int pass = 0; pass < 2; pass++) begin
            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 100);
            refresh_expect(refresh_word(1, 2, 0, 0), "refresh owed");
            wait_cycle(u_dram_a.next_slot_start(5, now_cycle) + 100);
            refresh_expect(refresh_word(0, 0, 0, 0), "refresh repaid");
        end

        check_refa_counts(0, from, '{1, 0, 2}, 2, "refresh_owed");
        check_refa_counts(1, from, '{1, 0, 0, 3}, 2, "refresh_owed");
        refresh_summary();
    endtask

    // The debt climbs by one a frame to 8. A frame that then starts with 8
    // owed sets the lost bits, which are cleared by writing 1 and kept by
    // writing 0. B runs one cycle behind A, so that one write can race the set
    // of either channel.
    task automatic test_refresh_lost();
        slot_t frame_a [$];
        slot_t frame_b [$];
        int    offsets [$] = '{0, 0, 1, 1, -2, 2, -1, 3};
        frame_a = '{slot(KIND_IDLE, ALL_BANKS, 20), slot(KIND_REFRESH, ALL_BANKS, 40),
                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 381)};
        frame_b = '{slot(KIND_IDLE, ALL_BANKS, 21), slot(KIND_REFRESH, ALL_BANKS, 40),
                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 380)};
        refresh_run(frame_a, frame_b);

        // Debt up to 8, the lost bits set at the frame that starts with 8
        for (int f = 1; f <= 9; f++) begin
            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
            if (f == 1) refresh_write(32'h00030000);
            refresh_expect(f <= 8 ? refresh_word(f, f, 0, 0) : refresh_word(8, 8, 1, 1),
                           $sformatf("frame %0d", f));
        end
        refresh_write(32'h00030000);
        refresh_expect(refresh_word(8, 8, 0, 0), "lost bits cleared");

        // Set again, then writes that must not clear, then one bit at a time
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_expect(refresh_word(8, 8, 1, 1), "lost bits set again");
        refresh_write(32'h00000000);
        refresh_expect(refresh_word(8, 8, 1, 1), "zero written");
        refresh_write(32'hffff0f0f, 4'b1011);
        refresh_expect(refresh_word(8, 8, 1, 1), "ones written without byte 2");
        refresh_write(32'h00010000);
        refresh_expect(refresh_word(8, 8, 0, 1), "LOST_A cleared");
        refresh_write(32'h00020000);
        refresh_expect(refresh_word(8, 8, 0, 0), "LOST_B cleared");

        // Clears swept across the sets of A and B
        foreach (offsets[i]) begin
            longint set_a = u_dram_a.next_slot_start(1, now_cycle);
            longint set_b = u_dram_b.next_slot_start(1, now_cycle);
            bit     kept_a;
            bit     kept_b;
            refresh_write(32'h00030000, 4'hf, set_a + offsets[i]);
            kept_a = lost_clear_cycle <= set_a;
            kept_b = lost_clear_cycle <= set_b;
            $display("clear at %0d against sets at %0d (A) and %0d (B)", lost_clear_cycle, set_a, set_b);
            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
            refresh_expect(refresh_word(8, 8, kept_a, kept_b), $sformatf("clear %0d cycles after the set of A",
                                                                          lost_clear_cycle - set_a));
            refresh_write(32'h00030000);
        end
        if (u_dram_a.lost_races == 0 || u_dram_b.lost_races == 0)
            fail($sformatf("no clear in the cycle of a set (A %0d, B %0d)", u_dram_a.lost_races,
                           u_dram_b.lost_races));
        refresh_summary();
    endtask

    // Run enable and core reset, each inside a refresh slot after its REFA with
    // refresh owed: the debt restarts from zero and the lost bits stay set
    // until software clears them once the channel runs.
    task automatic test_refresh_reset();
        slot_t frame_a [$];
        slot_t frame_b [$];
        frame_a = '{slot(KIND_REFRESH, ALL_BANKS, 200), slot(KIND_REFRESH, ALL_BANKS, 16),
                    slot(KIND_REFRESH, ALL_BANKS, 16), slot(KIND_IDLE, ALL_BANKS, 140),
                    slot(KIND_STREAM, ALL_BANKS, 100), slot(KIND_CRIT, ALL_BANKS, 40)};
        frame_b = '{slot(KIND_REFRESH, ALL_BANKS, 200), slot(KIND_REFRESH, ALL_BANKS, 16),
                    slot(KIND_IDLE, ALL_BANKS, 156), slot(KIND_STREAM, ALL_BANKS, 100),
                    slot(KIND_CRIT, ALL_BANKS, 40)};
        refresh_run(frame_a, frame_b);
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_write(32'h00030000);
        refresh_expect(refresh_word(2, 1, 0, 0), "first frame");
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_expect(refresh_word(4, 2, 0, 0), "second frame");

        // RUN_A cleared; a clear of LOST_A while it is clear has no effect
        wait_cycle(u_dram_a.next_slot_start(0, now_cycle) + 60);
        set_run(0, 1);
        wait_cycle(u_dram_b.next_slot_start(2, now_cycle) + 40);
        refresh_expect(refresh_word(0, 3, 1, 0), "RUN_A clear");
        refresh_write(32'h00010000);
        refresh_expect(refresh_word(0, 3, 1, 0), "LOST_A cleared while RUN_A is clear");
        wait_cycle(u_dram_b.next_slot_start(2, now_cycle) + 40);
        refresh_expect(refresh_word(0, 4, 1, 0), "RUN_A still clear");
        set_run(0, 0);
        tick(40);
        refresh_expect(refresh_word(0, 0, 1, 1), "both run enables clear");

        set_run(1, 1);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on) tick();
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_expect(refresh_word(2, 1, 1, 1), "restarted");
        refresh_write(32'h00030000);
        refresh_expect(refresh_word(2, 1, 0, 0), "restarted, lost bits cleared");
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_expect(refresh_word(4, 2, 0, 0), "restarted, second frame");

        // Core reset inside the refresh slot, after its REFA
        wait_cycle(u_dram_a.next_slot_start(0, now_cycle) + 60);
        core_reset(64);
        refresh_expect(REFRESH_RESET, "after core reset");
        refresh_write(32'h00030000);
        refresh_expect(REFRESH_RESET, "lost bits cleared with both run enables clear");
        while (!requests_idle()) tick();
        early_beats = 0;
        refresh_run(frame_a, frame_b);
        wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
        refresh_expect(refresh_word(2, 1, 1, 1), "after core reset, running");
        refresh_write(32'h00030000);
        refresh_expect(refresh_word(2, 1, 0, 0), "after core reset, lost bits cleared");
        refresh_summary();
    endtask

    // Refresh slots with too little room for an extra REFA, with exactly
    // TIMING_RFC cycles left at its pick, and with one more, each followed
    // by a critical slot that takes a critical read to an idle bank. The
    // frame is run with the reset timing and with a short TIMING_RFC.
    task automatic refresh_crit_pass(int pass);
        int      rp  = timing[T_RP];
        int      rfc = timing[T_RFC];
        int      lengths [3] = '{rp + rfc + rfc / 2, rp + 2 * rfc, rp + 2 * rfc + 1};
        slot_t   frame [$];
        dmc_desc reads [$];
        int      read_channel [$];
        longint  from;
        int      worst = 0;
        frame = '{slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 60),
                  slot(KIND_REFRESH, ALL_BANKS, 40), slot(KIND_IDLE, ALL_BANKS, 300)};
        foreach (lengths[i])
            frame = {frame, slot(KIND_REFRESH, ALL_BANKS, lengths[i]), slot(KIND_CRIT, ALL_BANKS, 40),
                     slot(KIND_IDLE, ALL_BANKS, i == 2 ? 400 : 60)};
        cmd_log.delete();
        cmd_log_enable = 1;
        refresh_run(frame, frame);
        from = u_dram_a.slot_start;
        refresh_write(32'h00030000);

        for (int f = 0; f < 2; f++) begin
            wait_cycle(u_dram_a.next_slot_start(3, now_cycle) + 40);
            refresh_expect(refresh_word(1, 1, 0, 0), "refresh owed");
            for (int k = 0; k < 3; k++) begin
                for (int ch = 0; ch < 2; ch++) begin
                    longint at = (ch ? u_dram_b.next_slot_start(5 + 3 * k, now_cycle) :
                                       u_dram_a.next_slot_start(5 + 3 * k, now_cycle)) + 2;
                    int     n  = 8 * pass + 4 * f + k;
                    reads.push_back(send(1, 0, ch, 8 + n % 8, 16'h1a00 + n, n, 1, crit_id(ch, n), at));
                    read_channel.push_back(ch);
                end
                wait_cycle(u_dram_a.next_slot_start(6 + 3 * k, now_cycle) + 20);
                refresh_expect(refresh_word(k < 2, k < 2, 0, 0), $sformatf("after refresh slot of %0d cycles",
                                                                           lengths[k]));
            end
        end
        wait_drained(4000, "refresh_crit");
        cmd_log_enable = 0;

        // Acceptance to ACT1 at the pins, as in the crit_latency run
        foreach (reads[i]) begin
            longint act = -1;
            foreach (cmd_log[k])
                if (act < 0 && cmd_log[k].channel == read_channel[i] && cmd_log[k].op == OP_ACT1 &&
                    cmd_log[k].bank == reads[i].bank && cmd_log[k].cycle >= reads[i].accept_cycle)
                    act = cmd_log[k].cycle;
            if (act < 0) begin
                fail($sformatf("refresh_crit: no ACT1 for the critical read accepted at %0d", reads[i].accept_cycle));
                continue;
            end
            $display("channel %s critical read after a refresh slot of %0d cycles: ACT1 %0d cycles after acceptance",
                     read_channel[i] ? "B" : "A", lengths[i / 2 % 3], act - reads[i].accept_cycle);
            if (act - reads[i].accept_cycle > worst) worst = act - reads[i].accept_cycle;
            if (act - reads[i].accept_cycle > 8)
                fail($sformatf("refresh_crit: critical read latency %0d cycles, limit 8", act - reads[i].accept_cycle));
        end
        $display("refresh_crit: TIMING_RFC %0d, worst critical read latency %0d cycles", rfc, worst);
        check_refa_counts(0, from, '{1, 0, 1, 1, 2}, 2, "refresh_crit");
        check_refa_counts(1, from, '{1, 0, 1, 1, 2}, 2, "refresh_crit");
        cmd_log.delete();
    endtask

    task automatic test_refresh_crit();
        int short_rfc [TIMING_COUNT] = TIMING_RESET;
        refresh_crit_pass(0);
        set_run(0, 0);
        short_rfc[T_RP]  = 12;
        short_rfc[T_RFC] = 150;
        set_timing(short_rfc);
        refresh_crit_pass(1);
        refresh_summary();
    endtask

    // ------------------------------------------------------------------
    // Release 1.2 drain of the forwarded clocks: parts of the runs writes
    // (drain_sweep, drain_rerun, drain_wl) and reset_all (drain_reset)
    // ------------------------------------------------------------------

    // Short timers, so that a read, a write and the ACT of a second read of
    // one channel come within a few cycles of each other
    localparam int DRAIN_TIMING [TIMING_COUNT] = '{8, 6, 18, 2, 9, 4, 4, 26, 3, 30, 2, 4};
    localparam int DRAIN_BANK_WR  = 0;
    localparam int DRAIN_BANK_RD  = 1;
    localparam int DRAIN_BANK_ACT = 2;

    // How a case goes on after the clear at T: nothing more, RUN set again at
    // T + at, TIMING_WL written in the next configuration access, a core
    // reset, or a read-lane reset of both channels
    localparam int AFTER_NONE     = 0;
    localparam int AFTER_RERUN    = 1;
    localparam int AFTER_WL       = 2;
    localparam int AFTER_CORE_RST = 3;
    localparam int AFTER_RX_RST   = 4;

    slot_t  drain_frame [$];
    int     drain_row = 0;
    int     drain_latency = 24;
    int     drain_act_delay = 11;
    int     drain_cases = 0;

    // CTRL written with address and data offered together at the cfg_clk
    // edge the caller has just seen, so that the port takes it at the next
    // one and RUN_X changes CTRL_LAG cycles after that
    task automatic set_run_now(bit run_a, bit run_b);
        bit         run [2] = '{run_a, run_b};
        logic       ready_seen;
        logic       b_valid_seen;
        logic [1:0] resp;
        int         steps = 0;
        for (int ch = 0; ch < 2; ch++)
            if (run[ch] != run_state[ch]) begin
                run_state[ch]   = run[ch];
                run_changed[ch] = now_cycle;
                if (!run[ch]) run_state[ch] = 1;
            end
        axi_awaddr  = REG_CTRL;
        axi_wdata   = {30'h0, run_b, run_a};
        axi_wstrb   = 4'hf;
        axi_awvalid = 1;
        axi_wvalid  = 1;
        ready_seen  = axi_awready & axi_wready;
        cfg_edge();
        axi_awvalid = 0;
        axi_wvalid  = 0;
        if (ready_seen !== 1'b1) fail("CTRL write not taken at the first cfg_clk edge");
        cfg_write_taken = now_cycle;
        ctrl_taken({run_b, run_a});
        axi_bready = 1;
        do begin
            b_valid_seen = axi_bvalid;
            resp         = axi_bresp;
            cfg_edge();
            if (++steps > 200) begin
                fail("CTRL write got no response");
                finish_run();
            end
        end while (b_valid_seen !== 1'b1);
        axi_bready = 0;
        if (resp !== 2'b00) fail($sformatf("write to CTRL got response %0d", resp));
        for (int ch = 0; ch < 2; ch++)
            if (!run[ch] && run_state[ch]) begin
                run_state[ch]   = 0;
                run_changed[ch] = now_cycle;
            end
    endtask

    // Both channels stopped with nothing in flight, so that their clocks
    // stop at T+1, and started again, so that a case starts with every bank
    // closed, every timer run out and the frame at its first slot
    task automatic drain_fresh_start();
        set_run(0, 0);
        tick(4);
        set_run(1, 1);
        tick(56);
    endtask

    task automatic drain_setup(int wl);
        int values [TIMING_COUNT] = DRAIN_TIMING;
        values[T_WL] = wl;
        set_run(0, 0);
        set_timing(values);
        drain_frame = '{slot(KIND_STREAM, ALL_BANKS, 3000), slot(KIND_CRIT, ALL_BANKS, 40)};
        program_frame(0, 0, drain_frame);
        program_frame(1, 0, drain_frame);
        reg_write(REG_FRAME, 32'h0);
        sel_state = '{0, 0};
        cmd_log.delete();
        cmd_log_enable = 1;
        set_run(1, 1);
        tick(56);
    endtask

    // WR of the write of a channel at the pins, or -1
    function automatic longint drain_wr_cycle(int channel, dmc_desc w);
        foreach (cmd_log[i])
            if (cmd_log[i].channel == channel && cmd_log[i].op == OP_WR && cmd_log[i].bank == DRAIN_BANK_WR &&
                cmd_log[i].cycle >= w.accept_cycle && w.accept_cycle >= 0)
                return cmd_log[i].cycle;
        return -1;
    endfunction

    // One clear of both run enables at T against a write on each channel. A
    // read to bank 1, the write to bank 0 and a read to the closed bank 2 are
    // offered so that channel A's WR is at the pins at T+1-offset, with the
    // latency from acceptance to WR of the case before; channel B's traffic
    // follows one cycle later. Every write is read back once the channels run
    // again. Returns each channel's offset T+1-WR, or -100 where the WR came
    // after the restart.
    task automatic drain_case(int offset, int after, int at, output int seen [2]);
        longint  t_pred;
        longint  accept_at;
        longint  wr_at;
        int      waits = 0;
        int      row = 16'h1c00 + drain_row++;
        int      wl = timing[T_WL];
        dmc_desc w [2];
        cmd_log.delete();
        drain_cases++;

        // A CTRL write offered at cfg_clk edge N changes RUN at N + 4
        cfg_edge();
        while (now_cycle + 2 * waits + 4 + 1 - offset - drain_latency < now_cycle + 4) waits++;
        t_pred    = now_cycle + 2 * waits + 4;
        accept_at = t_pred + 1 - offset - drain_latency;
        for (int ch = 0; ch < 2; ch++)
            void'(send(0, 0, ch, DRAIN_BANK_RD, row, 0, 1, stream_id(ch, 1), accept_at - 2 + ch));
        for (int ch = 0; ch < 2; ch++)
            w[ch] = send(0, 1, ch, DRAIN_BANK_WR, row, 8, 1, stream_id(ch, 2), accept_at + ch);
        for (int ch = 0; ch < 2; ch++)
            void'(send(0, 0, ch, DRAIN_BANK_ACT, row, 16, 1, stream_id(ch, 3), accept_at + drain_act_delay + ch));
        repeat (waits) cfg_edge();
        set_run_now(0, 0);
        if (run_clear_edge[0] != t_pred)
            fail($sformatf("drain case: RUN cleared at %0d, planned for %0d", run_clear_edge[0], t_pred));

        case (after)
            AFTER_RERUN: begin
                // RUN set again at T + at: the CTRL write is offered at T + at - 4
                while (now_cycle < run_clear_edge[0] + at - 4) cfg_edge();
                if (now_cycle != run_clear_edge[0] + at - 4)
                    fail($sformatf("drain case: RUN not set again at T+%0d", at));
                set_run_now(1, 1);
            end
            AFTER_WL: begin
                reg_write(REG_TIMING + 4 * T_WL, at);
                timing[T_WL] = at;
            end
            AFTER_CORE_RST: begin
                wait_cycle(run_clear_edge[0] + at);
                core_reset(64);
                while (!requests_idle()) tick();
                early_beats = 0;
            end
            AFTER_RX_RST: begin
                wait_cycle(run_clear_edge[0] + at);
                fork
                    rx_reset(0, 64);
                    rx_reset(1, 64);
                join
            end
            default: ;
        endcase
        tick(timing[T_WL] > 12 ? timing[T_WL] + 8 : 20);

        for (int ch = 0; ch < 2; ch++) begin
            wr_at = drain_wr_cycle(ch, w[ch]);
            seen[ch] = wr_at < 0 || wr_at > run_clear_edge[ch] + 1 ? -100 : int'(run_clear_edge[ch] + 1 - wr_at);
            if (ch == 0 && wr_at >= 0 && w[ch].accept_cycle >= 0) drain_latency = int'(wr_at - w[ch].accept_cycle);
        end
        if (verbose) begin
            $display("%0d: drain case offset %0d: seen A %0d B %0d, T %0d", now_cycle, offset, seen[0], seen[1],
                     run_clear_edge[0]);
            foreach (cmd_log[i]) $display("  %0d (T %0d): channel %0d op %0d bank %0d", cmd_log[i].cycle,
                                          cmd_log[i].cycle - run_clear_edge[cmd_log[i].channel], cmd_log[i].channel,
                                          cmd_log[i].op, cmd_log[i].bank);
        end

        // Restart and read back; after a core reset, the accesses offered
        // through it drain in a frame with a short critical slot first
        if (after == AFTER_CORE_RST) begin
            slot_t frame [$];
            frame = '{slot(KIND_STREAM, ALL_BANKS, 96), slot(KIND_CRIT, ALL_BANKS, 32)};
            start(frame, frame);
            wait_drained(3000, "drain case: accesses offered through the core reset");
            drain_setup(wl);
        end
        if (!run_state[0]) set_run(1, 1);
        for (int ch = 0; ch < 2; ch++)
            void'(send(0, 0, ch, DRAIN_BANK_WR, row, 8, 1, stream_id(ch, 4)));
        wait_drained(3000, "drain case");
        drain_fresh_start();
    endtask

    // (a) Both run enables cleared at every cycle from a WR at the pins to
    // the idle word after its data, at WL 4 and 15. Offsets that a case
    // misses are tried again; every one must be seen on both channels.
    task automatic drain_sweep();
        int wls [2] = '{4, 15};
        int seen [2];
        foreach (wls[i]) begin
            bit covered [2][int];
            int wl = wls[i];
            drain_setup(wl);
            for (int pass = 0; pass < 3; pass++)
                for (int k = 0; k <= wl + 3; k++) begin
                    if (covered[0].exists(k) && (k == 0 || covered[1].exists(k - 1))) continue;
                    drain_case(k, AFTER_NONE, 0, seen);
                    covered[0][seen[0]] = 1;
                    covered[1][seen[1]] = 1;
                end
            for (int ch = 0; ch < 2; ch++)
                for (int k = 0; k <= wl + 2; k++)
                    if (!covered[ch].exists(k))
                        fail($sformatf("drain_sweep: WL %0d, channel %s: no case with the WR at T+1-%0d", wl,
                                       ch ? "B" : "A", k));
            $display("drain_sweep: WL %0d, %0d cases, offsets A %0d B %0d", wl, drain_cases, covered[0].num(),
                     covered[1].num());
        end
    endtask

    // (b) RUN set again during the drain and just after it: with the WR at
    // T+1 (offset 0) the last edge of a drain is T+WL+3, and at T (offset 1)
    // one cycle earlier
    task automatic drain_rerun();
        int seen [2];
        int at_15 [5] = '{6, 12, 16, 18, 20};
        int at_4 [2]  = '{6, 8};
        drain_setup(15);
        foreach (at_15[i]) begin
            drain_case(0, AFTER_RERUN, at_15[i], seen);
            drain_case(1, AFTER_RERUN, at_15[i], seen);
        end
        drain_setup(4);
        foreach (at_4[i]) drain_case(0, AFTER_RERUN, at_4[i], seen);
    endtask

    // (d) TIMING_WL written in the configuration access after the clear,
    // with a write still in the delay line, then traffic past every slot of
    // the write buffer
    task automatic drain_wl();
        int seen [2];
        int cases [4][3] = '{'{15, 0, 4}, '{15, 6, 4}, '{15, 2, 9}, '{4, 0, 15}};
        foreach (cases[i]) begin
            drain_setup(cases[i][0]);
            drain_case(cases[i][1], AFTER_WL, cases[i][2], seen);
            if (seen[0] < 0 || seen[0] > cases[i][0] + 2)
                fail($sformatf("drain_wl: write not in flight at the clear (offset %0d)", seen[0]));
            for (int n = 0; n < 12; n++)
                for (int ch = 0; ch < 2; ch++)
                    void'(send(0, 1, ch, 4 + n % 4, 16'h1e00 + 16 * i + n, 16 * (n % 4), 16, stream_id(ch, n)));
            wait_drained(6000, "drain_wl: writes after the TIMING_WL change");
        end
    endtask

    // (c) A core reset and a read-lane reset of both channels during the
    // drain of a write at WL 15
    task automatic drain_reset();
        int seen [2];
        int at [3] = '{4, 9, 16};
        foreach (at[i]) begin
            drain_setup(15);
            drain_case(0, AFTER_CORE_RST, at[i], seen);
        end
        drain_setup(15);
        foreach (at[i]) drain_case(i, AFTER_RX_RST, at[i], seen);
    endtask

    // ------------------------------------------------------------------
    // Window insertion: parts of the runs crit_latency (window_stream)
    // and reset_rx (the window_rx parts)
    // ------------------------------------------------------------------

    // Small timing values, each drawn from its own range
    localparam int WINDOW_TIMING_LOW [TIMING_COUNT]  = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 4};
    localparam int WINDOW_TIMING_HIGH [TIMING_COUNT] = '{12, 12, 30, 8, 32, 30, 20, 40, 12, 60, 6, 15};

    task automatic window_timing(string part);
        int values [TIMING_COUNT];
        for (int i = 0; i < TIMING_COUNT; i++)
            values[i] = $urandom_range(WINDOW_TIMING_LOW[i], WINDOW_TIMING_HIGH[i]);
        set_timing(values);
        $display("%s: RCD %0d RP %0d RAS %0d RRD %0d FAW %0d WTR %0d RTW %0d WR %0d RTP %0d RFC %0d CCDL %0d WL %0d",
                 part, values[T_RCD], values[T_RP], values[T_RAS], values[T_RRD], values[T_FAW], values[T_WTR],
                 values[T_RTW], values[T_WR], values[T_RTP], values[T_RFC], values[T_CCDL], values[T_WL]);
    endtask

    // Least streaming slot for n carried entries on one bank
    function automatic int least_stream_slot(int n);
        int hold = timing[T_WR] > timing[T_RAS] - timing[T_RCD] ? timing[T_WR] : timing[T_RAS] - timing[T_RCD];
        return n * (1 + timing[T_RCD] + hold + timing[T_RP]) + timing[T_RCD] + 2;
    endfunction

    localparam int STARVE_OFFER = 200;
    localparam int STARVE_CRIT  = 60;

    // Channel A alone, with a critical backlog against one streaming read.
    // The critical port keeps WINDOW_ENTRIES + 30 reads unreturned, which
    // stays under the 64 reorder slots of the class at 32 entries.
    task automatic window_stream();
        slot_t   frame [$];
        dmc_desc stream;
        int      backlog = WINDOW_ENTRIES + 30;
        int      bank = $urandom_range(15);
        int      stream_length;
        int      crit_sent = 0;
        longint  zero;
        longint  next_start = -1;
        longint  deadline = -1;

        window_timing("window_stream");
        stream_length = least_stream_slot(2) + 400;
        frame = '{slot(KIND_STREAM, ALL_BANKS, stream_length), slot(KIND_CRIT, ALL_BANKS, STARVE_CRIT)};
        program_frame(0, 0, frame);
        program_frame(0, 1, frame);
        rr_ready_percent = 100;
        rr_stalls        = 0;
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots    = 1;
        set_run(1, 0);
        while (!u_dram_a.slots_on || now_cycle < u_dram_a.slot_start) tick();
        zero = u_dram_a.slot_start;

        // Critical reads from cycle 0, the streaming read at cycle 200. The
        // next streaming slot is the first one that starts after acceptance.
        stream = send(0, 0, 0, bank, 1, 0, 1, stream_id(0, 1), zero + STARVE_OFFER);
        while (deadline < 0 || now_cycle < deadline) begin
            if (req_queue[1].size() == 0 && !req_busy[1] && model.returns[0][1].size() < backlog) begin
                void'(send(1, 0, 0, $urandom_range(15), $urandom_range(7), $urandom_range(63), 1,
                           $urandom_range(4095)));
                crit_sent++;
            end
            tick();
            if (deadline < 0 && stream.accept_cycle != 0) begin
                next_start = u_dram_a.next_slot_start(0, stream.accept_cycle + 1);
                deadline   = next_start + stream_length;
            end
            if (deadline < 0 && now_cycle > zero + STARVE_OFFER + stream_length + STARVE_CRIT) begin
                fail("window_stream: streaming read not accepted within a frame of its offer");
                break;
            end
        end

        // Streaming read in the next streaming slot
        if (deadline >= 0) begin
            if (!stream.burst[0].issued || stream.burst[0].issue_cycle >= deadline)
                fail($sformatf("window_stream: streaming read to bank %0d accepted at cycle %0d has no RD by %s %0d",
                               bank, stream.accept_cycle - zero, "the end of the next streaming slot, cycle",
                               deadline - zero));
            $display("window_stream: slots of %0d and %0d cycles, read to bank %0d accepted at cycle %0d, %s %0d to %0d",
                     stream_length, STARVE_CRIT, bank, stream.accept_cycle - zero, "next streaming slot",
                     next_start - zero, deadline - zero);
        end

        // Critical reads issue in every critical slot meanwhile
        for (longint at = zero + stream_length; at + STARVE_CRIT <= now_cycle; at += stream_length + STARVE_CRIT) begin
            int reads = 0;
            foreach (cmd_log[i])
                if (cmd_log[i].channel == 0 && cmd_log[i].op == OP_RDA && cmd_log[i].cycle >= at &&
                    cmd_log[i].cycle < at + STARVE_CRIT) reads++;
            $display("window_stream: critical slot at cycle %0d, %0d critical reads", at - zero, reads);
            if (reads == 0)
                fail($sformatf("window_stream: no critical read in the critical slot at cycle %0d", at - zero));
        end

        wait_drained(20000, "window_stream");
        $display("window_stream: %0d critical reads, streaming read RD at cycle %0d", crit_sent,
                 stream.burst[0].issued ? stream.burst[0].issue_cycle - zero : -1);
        cmd_log_enable = 0;
        check_slots    = 0;
        cmd_log.delete();
    endtask

    // Reads that wait in channel B's read-lane reset: critical or streaming
    // reads of B with writes of B after them, or critical reads of B with
    // writes of both channels
    localparam int RX_CRIT   = 0;
    localparam int RX_STREAM = 1;
    localparam int RX_BOTH   = 2;

    localparam int RX_SLOT   = 3000;
    localparam int RX_HOLD   = 2100;
    localparam int RX_WRITES = 50;

    // A write needs at most one bank change, 1 + RCD + max(WR, RAS - RCD) + RP
    // cycles (65 at the top of the ranges), and sends its bursts CCDL apart,
    // so ten 16-burst writes of one channel take at most 1,610 cycles one
    // after another, and channel A's writes in window_rx_both wait for no more
    // than the buffer slots of channel B's first two writes.
    localparam int RX_WRITE_WINDOW = 2000;

    task automatic window_rx(string part, int kind);
        slot_t   frame [$];
        dmc_desc writes [$];
        dmc_desc reads [$];
        longint  zero;
        longint  released;
        longint  errors_before = rr_errors;

        window_timing(part);
        frame = '{slot(KIND_STREAM, ALL_BANKS, RX_SLOT), slot(KIND_CRIT, ALL_BANKS, 200)};
        for (int ch = 0; ch < 2; ch++)
            for (int f = 0; f < 2; f++) program_frame(ch, f, frame);
        rr_ready_percent = 100;
        wd_stall_percent = 0;
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots    = 1;
        set_run(1, 1);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on || now_cycle < u_dram_a.slot_start ||
               now_cycle < u_dram_b.slot_start) tick();
        zero = now_cycle;

        fork
            rx_reset(1, RX_HOLD);
        join_none

        // Reads from cycle 0, writes from cycle 50
        if (kind == RX_STREAM)
            for (int n = 0; n < WINDOW_ENTRIES - 4; n++)
                reads.push_back(send(0, 0, 1, n % 4, 0, 1, 1, stream_id(1, n), zero));
        else
            for (int n = 0; n < WINDOW_ENTRIES; n++)
                reads.push_back(send(1, 0, 1, n % 16, 0, 1, 1, crit_id(1, n), zero));
        for (int ch = 1; ch >= (kind == RX_BOTH ? 0 : 1); ch--)
            for (int n = 0; n < 10; n++) begin
                if (kind == RX_STREAM)
                    writes.push_back(send(0, 1, ch, 8 + n % 8, 16'h0020, 4 * n, 4, stream_id(ch, n), zero + RX_WRITES));
                else
                    writes.push_back(send(0, 1, ch, $urandom_range(15), 16'h0020 + n, $urandom_range(63),
                                          kind == RX_BOTH ? 16 : $urandom_range(1, 16), stream_id(ch, n),
                                          zero + RX_WRITES));
            end

        // Every write burst within the window, the reset still held
        wait_cycle(zero + RX_WRITE_WINDOW);
        if (rx_rst_b_n !== 1'b0) fail($sformatf("%s: read-lane reset of B released inside the write window", part));
        for (int ch = 1; ch >= 0; ch--) begin
            int total = 0;
            int issued = 0;
            foreach (writes[i])
                if (writes[i].channel == ch)
                    foreach (writes[i].burst[k]) begin
                        total++;
                        if (writes[i].burst[k].issued && writes[i].burst[k].issue_cycle < zero + RX_WRITE_WINDOW)
                            issued++;
                    end
            if (total == 0) continue;
            $display("%s: channel %s, %0d of %0d write bursts issued in the first %0d cycles of the %s", part,
                     ch ? "B" : "A", issued, total, RX_WRITE_WINDOW, "read-lane reset of B");
            if (issued != total)
                fail($sformatf("%s: channel %s issued %0d of %0d write bursts in the first %0d cycles of the %s",
                               part, ch ? "B" : "A", issued, total, RX_WRITE_WINDOW, "read-lane reset of B"));
        end

        // Reads wait for the end of the reset, then complete
        while (rx_rst_b_n !== 1'b1) tick();
        released = rx_reset_end[1][$];
        check_no_reads(1, zero + 8, released);
        wait_drained(12000, part);
        begin
            longint first = -1;
            foreach (reads[i])
                if (first < 0 || reads[i].burst[0].issue_cycle < first) first = reads[i].burst[0].issue_cycle;
            $display("%s: %0d reads waited through the reset (released at cycle %0d), %s %0d, %0d beats with rr_err",
                     part, reads.size(), released - zero, "first read command at cycle", first - zero,
                     rr_errors - errors_before);
        end
        cmd_log_enable = 0;
        check_slots    = 0;
        cmd_log.delete();
    endtask

    // A critical write to the address of an older critical read that waits in
    // channel A's read-lane reset must wait behind it, while an earlier
    // critical write to another bank passes the read and issues in the reset
    task automatic window_rx_order();
        slot_t   frame [$];
        dmc_desc read;
        dmc_desc same;
        dmc_desc other;
        longint  zero;

        window_timing("window_rx_order");
        frame = '{slot(KIND_STREAM, ALL_BANKS, 600), slot(KIND_CRIT, ALL_BANKS, 200)};
        for (int ch = 0; ch < 2; ch++)
            for (int f = 0; f < 2; f++) program_frame(ch, f, frame);
        rr_ready_percent = 100;
        wd_stall_percent = 0;
        set_run(1, 1);
        while (!u_dram_a.slots_on || now_cycle < u_dram_a.slot_start) tick();
        zero = now_cycle;

        fork
            rx_reset(0, RX_HOLD);
        join_none
        read  = send(1, 0, 0, 5, 16'h0030, 2, 1, crit_id(0, 1), zero + 20);
        other = send(1, 1, 0, 9, 16'h0031, 2, 1, crit_id(0, 3), zero + 50);
        same  = send(1, 1, 0, 5, 16'h0030, 2, 1, crit_id(0, 2), zero + 60);

        while (rx_rst_a_n !== 1'b1) tick();
        wait_drained(12000, "window_rx_order");
        $display("window_rx_order: read at cycle %0d, write to its address at cycle %0d, write to bank 9 at cycle %0d",
                 read.burst[0].issue_cycle - zero, same.burst[0].issue_cycle - zero, other.burst[0].issue_cycle - zero);
        if (!read.burst[0].issued || !same.burst[0].issued || same.burst[0].issue_cycle <= read.burst[0].issue_cycle)
            fail("window_rx_order: critical write issued ahead of the older critical read of its address");
        if (!other.burst[0].issued || other.burst[0].issue_cycle >= rx_reset_end[0][$])
            fail("window_rx_order: critical write to another bank did not issue during the read-lane reset of A");
    endtask

    // Reads of B that wait in its read-lane reset ahead of independent
    // writes: queued behind the reset, inserted in the window before it, or
    // carried over from a critical slot. In queued_depend one write depends
    // on a read deep in the read queue and holds the writes behind it.
    localparam int RX_QUEUED        = 0;
    localparam int RX_QUEUED_MIX    = 1;
    localparam int RX_QUEUED_CRIT   = 2;
    localparam int RX_INSERTED      = 3;
    localparam int RX_INSERTED_MANY = 4;
    localparam int RX_CARRIED       = 5;
    localparam int RX_QUEUED_DEPEND = 6;

    localparam int RX_WAIT_HOLD   = 3100;
    localparam int RX_QUEUE_OFFER = 10;
    localparam int RX_LATE_READ   = 20;
    localparam int RX_LATE_RESET  = 40;
    localparam int RX_LATE_WRITES = 60;

    // Write bounds from the offer, with a bank change of at most 65 cycles and
    // bursts at most 6 apart at the top of the ranges:
    //   queued         nine 4-burst writes, 84 cycles each one after another
    //   queued_mix     B's sixteen writes of up to 16 bursts take 156 cycles
    //                  each, 2,496 in all. A's writes follow B's last write
    //                  into the port, which needs at most 128 of B's bursts
    //                  issued, and then take 1,248 cycles on their own channel.
    //   queued_crit    the critical slot at cycles 3000 to 3200 opens nine
    //                  banks under FAW in under 100 cycles, and a write that
    //                  carries over has 400 cycles of the next streaming slot
    //   inserted       ten 4-burst writes, 84 cycles each, one of them closing
    //                  a bank that a waiting read opened
    //   carried        the writes to banks 8 to 15 open each bank once, 520
    //                  cycles, and send 64 bursts at most, 384 cycles
    //   queued_depend  one independent 4-burst write, 84 cycles
    localparam int RX_WAIT_BOUND [7] = '{2000, 3000, 3600, 2000, 2000, 2500, 2000};

    task automatic window_rx_wait(string part, int kind);
        bit      late = kind inside {RX_INSERTED, RX_INSERTED_MANY, RX_CARRIED};
        bit      critical = kind inside {RX_QUEUED_CRIT, RX_CARRIED};
        int      bound = RX_WAIT_BOUND[kind];
        int      hold;
        slot_t   frame [$];
        dmc_desc reads [$];
        dmc_desc writes [$];
        dmc_desc held [$];
        dmc_desc behind [$];
        longint  zero;
        longint  read_at;
        longint  asserted;
        longint  offer;
        longint  released;

        window_timing(part);
        frame = '{slot(KIND_STREAM, ALL_BANKS, RX_SLOT),
                  slot(KIND_CRIT, kind == RX_CARRIED ? 16'hfff7 : ALL_BANKS, 200)};
        for (int ch = 0; ch < 2; ch++)
            for (int f = 0; f < 2; f++) program_frame(ch, f, frame);
        rr_ready_percent = 100;
        wd_stall_percent = 0;
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots    = 1;
        set_run(1, 1);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on || now_cycle < u_dram_a.slot_start ||
               now_cycle < u_dram_b.slot_start) tick();
        zero = now_cycle;

        // Event cycles
        if (late) begin
            read_at  = u_dram_b.next_slot_start(1, zero) + RX_LATE_READ;
            asserted = read_at + RX_LATE_RESET;
            offer    = u_dram_b.next_slot_start(0, read_at) + RX_LATE_WRITES;
        end else begin
            read_at  = zero + RX_QUEUE_OFFER;
            asserted = zero;
            offer    = read_at;
        end
        hold = offer + bound + 100 - asserted;
        if (hold < RX_WAIT_HOLD) hold = RX_WAIT_HOLD;

        // Stimulus
        case (kind)
            RX_QUEUED, RX_QUEUED_CRIT, RX_INSERTED, RX_CARRIED: begin
                int bursts = critical ? 1 : 4;
                reads.push_back(send(critical, 0, 1, 3, 0, 0, 1, critical ? crit_id(1, 0) : stream_id(1, 0),
                                     read_at));
                if (kind == RX_INSERTED) begin
                    writes.push_back(send(0, 1, 1, 3, 5, 0, 4, stream_id(1, 1), offer));
                    writes.push_back(send(0, 1, 1, 9, 1, 0, 4, stream_id(1, 2), offer));
                end else if (kind == RX_CARRIED) begin
                    for (int n = 0; n < WINDOW_ENTRIES; n++) begin
                        held.push_back(send(0, 1, 1, 3, $urandom_range(3), $urandom_range(63), 1, stream_id(1, n),
                                            offer));
                        writes.push_back(send(0, 1, 1, 8 + n % 8, 1, 2 * n, 2, stream_id(1, n), offer));
                    end
                end else begin
                    writes.push_back(send(critical, 1, 1, 3, 5, 0, bursts, stream_id(1, 1), offer));
                    for (int n = 0; n < 8; n++)
                        writes.push_back(send(critical, 1, 1, 8 + n, 1, 0, bursts, stream_id(1, 2 + n), offer));
                end
            end
            RX_QUEUED_MIX: begin
                for (int n = 0; n < 16; n++) begin
                    reads.push_back(send(0, 0, 1, $urandom_range(15), $urandom_range(3), $urandom_range(63),
                                         $urandom_range(1, 4), stream_id(1, n), offer));
                    writes.push_back(send(0, 1, 1, $urandom_range(15), 4 + $urandom_range(3), $urandom_range(63),
                                          $urandom_range(8, 16), stream_id(1, n), offer));
                end
                for (int n = 0; n < 8; n++)
                    writes.push_back(send(0, 1, 0, $urandom_range(15), 4 + $urandom_range(3), $urandom_range(63),
                                          $urandom_range(8, 16), stream_id(0, n), offer));
            end
            RX_INSERTED_MANY: begin
                for (int n = 0; n < WINDOW_ENTRIES - 5; n++)
                    reads.push_back(send(0, 0, 1, n % 16, n / 16, 0, 1, stream_id(1, n), read_at));
                for (int n = 0; n < 10; n++)
                    writes.push_back(send(0, 1, 1, $urandom_range(15), 4 + $urandom_range(3), $urandom_range(63), 4,
                                          stream_id(1, n), offer));
            end
            RX_QUEUED_DEPEND: begin
                for (int n = 0; n < 8; n++)
                    reads.push_back(send(0, 0, 1, n, 2, 0, 1, stream_id(1, n), read_at));
                writes.push_back(send(0, 1, 1, 12, 1, 0, 4, stream_id(1, 8), offer));
                behind.push_back(send(0, 1, 1, 5, 2, 0, 4, stream_id(1, 9), offer));
                behind.push_back(send(0, 1, 1, 13, 1, 0, 4, stream_id(1, 10), offer));
            end
        endcase

        wait_cycle(asserted);
        fork
            rx_reset(1, hold);
        join_none
        if (late)
            foreach (reads[i])
                if (reads[i].accept_cycle == 0 || reads[i].accept_cycle >= asserted)
                    fail($sformatf("%s: read to bank %0d not accepted before the read-lane reset of B", part,
                                   reads[i].bank));

        // Every write burst within the bound, the reset still held
        wait_cycle(offer + bound);
        if (rx_rst_b_n !== 1'b0) fail($sformatf("%s: read-lane reset of B released inside the write bound", part));
        for (int ch = 1; ch >= 0; ch--) begin
            int total = 0;
            int issued = 0;
            foreach (writes[i])
                if (writes[i].channel == ch)
                    foreach (writes[i].burst[k]) begin
                        total++;
                        if (writes[i].burst[k].issued && writes[i].burst[k].issue_cycle < offer + bound) issued++;
                    end
            if (total == 0) continue;
            $display("%s: channel %s, %0d of %0d write bursts issued within %0d cycles of their offer at cycle %0d",
                     part, ch ? "B" : "A", issued, total, bound, offer - zero);
            if (issued != total)
                fail($sformatf("%s: channel %s issued %0d of %0d write bursts within %0d cycles of their offer, %s",
                               part, ch ? "B" : "A", issued, total, bound, "in the read-lane reset of B"));
        end

        // Reads wait for the end of the reset, then complete with the writes
        // to the carried read's bank
        while (rx_rst_b_n !== 1'b1) tick();
        released = rx_reset_end[1][$];
        check_no_reads(1, asserted + 8, released);
        wait_drained(12000, part);
        begin
            longint first = -1;
            longint held_last = -1;
            foreach (reads[i])
                if (first < 0 || reads[i].burst[0].issue_cycle < first) first = reads[i].burst[0].issue_cycle;
            foreach (held[i])
                if (held[i].burst[0].issue_cycle > held_last) held_last = held[i].burst[0].issue_cycle;
            $display("%s: reset from cycle %0d to %0d, %0d reads, first read command at cycle %0d%s", part,
                     asserted - zero, released - zero, reads.size(), first - zero,
                     held.size() ? $sformatf(", last write to bank 3 at cycle %0d", held_last - zero) : "");
        end

        // Dependent write after its read, both held writes after the reset
        if (kind == RX_QUEUED_DEPEND) begin
            dmc_desc read = reads[5];
            $display("%s: read to bank 5 at cycle %0d, write to its row at cycle %0d, write to bank 13 at cycle %0d",
                     part, read.burst[0].issue_cycle - zero, behind[0].burst[0].issue_cycle - zero,
                     behind[1].burst[0].issue_cycle - zero);
            if (!read.burst[0].issued || !behind[0].burst[0].issued ||
                behind[0].burst[0].issue_cycle <= read.burst[0].issue_cycle)
                fail($sformatf("%s: write to bank 5, row 2, issued at cycle %0d, not after the read of its row at %0d",
                               part, behind[0].burst[0].issue_cycle - zero, read.burst[0].issue_cycle - zero));
            foreach (behind[i])
                if (behind[i].burst[0].issued && behind[i].burst[0].issue_cycle < released)
                    fail($sformatf("%s: write to bank %0d issued at cycle %0d, in the read-lane reset of B", part,
                                   behind[i].bank, behind[i].burst[0].issue_cycle - zero));
        end
        cmd_log_enable = 0;
        check_slots    = 0;
        cmd_log.delete();
    endtask

    // Reads that must wait in the read-lane reset of B step aside from their
    // port, and the writes of both channels behind them go on. A read of B
    // waits for reorder space of its class or for a read of its ID hash, and
    // in the later parts a read of A or a dependent write follows reads
    // that wait in the port's buffer.
    localparam int ASIDE_STREAM_ROOM = 0;
    localparam int ASIDE_CRIT_ROOM   = 1;
    localparam int ASIDE_HASH        = 2;
    localparam int ASIDE_PASS        = 3;
    localparam int ASIDE_DEPEND      = 4;
    localparam int ASIDE_ORDER       = 5;
    localparam int ASIDE_OTHER_WRITE = 6;
    localparam int ASIDE_FULL        = 7;

    localparam int ASIDE_STREAM_SLOT = 3000;
    localparam int ASIDE_CRIT_SLOT   = 300;
    localparam int ASIDE_HOLD        = 4400;
    localparam int ASIDE_READS       = 20;
    localparam int ASIDE_WAITING     = 120;
    localparam int ASIDE_WRITES      = 140;
    localparam int ASIDE_CRIT_LAG    = 50;
    localparam int ASIDE_LATE_WRITE  = 100;
    localparam int ASIDE_CRIT_READS  = 65;
    localparam int ASIDE_HASH_ID     = 12'h015;
    localparam int ASIDE_OTHER_ID    = 12'h020;
    localparam int ASIDE_BUFFER      = 8;

    // Bounds from the offer, at the top of the timing ranges. A request is
    // ready for a slot of its class within 400 cycles of its offer, which
    // covers two searches of 64 queued critical reads of B at two cycles an
    // entry in window_rx_crit_room. It then needs at most 150 cycles of slot
    // time (ACT, RCD, two bursts CCDL apart, a turnaround). One that misses
    // the end of a slot waits for the next slot of its class, which starts at
    // most 300 cycles later for a streaming request and 3,000 for a critical
    // one:
    //   streaming  400 + 300 + 2 * 150   =  1,000
    //   critical   400 + 3,000 + 2 * 150 =  3,700
    // The critical writes are offered by cycle 250, after the 65 critical
    // reads too, so the reset of 4,400 cycles outlasts every bound.
    localparam int ASIDE_BOUND [2] = '{1000, 3700};
    localparam int ASIDE_MARGIN    = 100;

    function automatic string request_name(dmc_desc d);
        string name;
        if (d.critical) name = "critical"; else name = "streaming";
        if (d.write) name = {name, " write"}; else name = {name, " read"};
        return $sformatf("%s of %s to bank %0d", name, d.channel ? "B" : "A", d.bank);
    endfunction

    task automatic window_rx_aside(string part, int kind);
        int      phase = $urandom_range(ASIDE_STREAM_SLOT + ASIDE_CRIT_SLOT - 1);
        int      errors_before = error_count;
        slot_t   frame [$];
        dmc_desc filled [$];
        dmc_desc reads [$];
        dmc_desc bounded [$];
        longint  due [$];
        dmc_desc waiting;
        dmc_desc other;
        dmc_desc depend;
        dmc_desc later;
        dmc_desc held [$];
        longint  zero;
        longint  writes_at;
        longint  released;
        int      late = 0;

        window_timing(part);
        frame = '{slot(KIND_STREAM, ALL_BANKS, ASIDE_STREAM_SLOT), slot(KIND_CRIT, ALL_BANKS, ASIDE_CRIT_SLOT)};
        for (int ch = 0; ch < 2; ch++)
            for (int f = 0; f < 2; f++) program_frame(ch, f, frame);
        rr_ready_percent = 100;
        rr_stalls        = 0;
        wd_stall_percent = 0;
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots    = 1;
        set_run(1, 1);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on || now_cycle < u_dram_a.slot_start ||
               now_cycle < u_dram_b.slot_start) tick();
        wait_cycle(now_cycle + phase);
        zero = now_cycle;

        fork
            rx_reset(1, ASIDE_HOLD);
        join_none
        wait (rx_rst_b_n === 1'b0);

        // Reads
        writes_at = zero + ASIDE_WRITES;
        case (kind)
            ASIDE_CRIT_ROOM: begin
                for (int n = 0; n < ASIDE_CRIT_READS - 1; n++)
                    filled.push_back(send(1, 0, 1, n % 16, 0, 0, 1, crit_id(1, n), zero + ASIDE_READS));
                waiting = send(1, 0, 1, (ASIDE_CRIT_READS - 1) % 16, 0, 0, 1, crit_id(1, ASIDE_CRIT_READS - 1),
                               zero + ASIDE_READS);
                while (waiting.accept_cycle == 0 && now_cycle < zero + ASIDE_WAITING + 400) tick();
                if (waiting.accept_cycle == 0)
                    fail($sformatf("%s: critical port did not take the last of %0d critical reads", part,
                                   ASIDE_CRIT_READS));
                writes_at = now_cycle + 20;
            end
            ASIDE_HASH: begin
                waiting = send(0, 0, 1, 1, 0, 0, 1, ASIDE_HASH_ID, zero + 20);
                other   = send(0, 0, 0, 2, 0, 0, 1, ASIDE_HASH_ID, zero + 40);
                writes_at = zero + 60;
            end
            ASIDE_ORDER: begin
                // No fill read may share hash 4 of the waiting read's ID, or the ID
                // table alone would hold the read of A back.
                for (int n = 0; n < 4; n++)
                    filled.push_back(send(0, 0, 1, n, 0, 0, 16, stream_id(1, 2 * n + 1), zero + ASIDE_READS));
                waiting = send(0, 0, 1, 5, 0, 0, 1, ASIDE_HASH_ID, zero + ASIDE_WAITING);
                other   = send(0, 0, 0, 2, 0, 0, 1, ASIDE_HASH_ID, zero + ASIDE_WAITING);
                later   = send(0, 0, 0, 3, 0, 0, 1, ASIDE_OTHER_ID, zero + ASIDE_WAITING);
            end
            default: begin
                for (int n = 0; n < 4; n++)
                    filled.push_back(send(0, 0, 1, n, 0, 0, 16, stream_id(1, n), zero + ASIDE_READS));
                waiting = send(0, 0, 1, 5, 0, 0, 1, stream_id(1, 4), zero + ASIDE_WAITING);
                if (kind == ASIDE_FULL)
                    for (int n = 1; n <= ASIDE_BUFFER; n++)
                        reads.push_back(send(0, 0, 1, 5 + n, 0, 0, 1, stream_id(1, 4 + n), zero + ASIDE_WAITING));
                if (kind == ASIDE_PASS) begin
                    reads.push_back(send(0, 0, 1, 12, 0, 0, 1, stream_id(1, 5), zero + ASIDE_WAITING));
                    reads.push_back(send(0, 0, 1, 13, 0, 0, 1, stream_id(1, 6), zero + ASIDE_WAITING));
                    other = send(0, 0, 0, 4, 0, 0, 1, stream_id(0, 1), zero + ASIDE_WAITING);
                    bounded.push_back(other);
                    due.push_back(zero + ASIDE_WAITING + ASIDE_BOUND[0]);
                end
            end
        endcase
        reads.push_front(waiting);

        // Writes that depend on no read, then the dependent one
        if (kind == ASIDE_OTHER_WRITE) begin
            bounded.push_back(send(0, 1, 0, 5, 0, 0, 2, stream_id(0, 9), writes_at));
            due.push_back(writes_at + ASIDE_BOUND[0]);
        end
        if (kind == ASIDE_FULL) begin
            held.push_back(send(0, 1, 0, 6, 1, 0, 2, stream_id(0, 8), writes_at));
            held.push_back(send(0, 1, 1, 7, 1, 0, 2, stream_id(1, 8), writes_at));
        end else begin
            bounded.push_back(send(0, 1, 0, 6, 1, 0, 2, stream_id(0, 8), writes_at));
            bounded.push_back(send(0, 1, 1, 7, 1, 0, 2, stream_id(1, 8), writes_at));
            due.push_back(writes_at + ASIDE_BOUND[0]);
            due.push_back(writes_at + ASIDE_BOUND[0]);
        end
        for (int n = 0; n < 4; n++) begin
            dmc_desc d = send(1, 1, n % 2, 8 + n, 1, 0, 1, crit_id(n % 2, 8 + n), writes_at + ASIDE_CRIT_LAG);
            if (kind == ASIDE_FULL) begin
                held.push_back(d);
            end else begin
                bounded.push_back(d);
                due.push_back(writes_at + ASIDE_CRIT_LAG + ASIDE_BOUND[1]);
            end
        end
        if (kind == ASIDE_DEPEND)
            depend = send(0, 1, 1, 5, 0, 0, 2, stream_id(1, 9), writes_at + ASIDE_CRIT_LAG + ASIDE_LATE_WRITE);

        // Bounds inside the reset
        while (rx_rst_b_n !== 1'b1) tick();
        released = rx_reset_end[1][$];
        foreach (filled[i])
            if (filled[i].accept_cycle == 0 || filled[i].accept_cycle >= writes_at)
                fail($sformatf("%s: read of B to bank %0d not accepted before the writes", part, filled[i].bank));
        foreach (bounded[i]) begin
            dmc_desc  d = bounded[i];
            dmc_burst last = d.burst[d.bursts - 1];
            string    what = request_name(d);
            if (due[i] + ASIDE_MARGIN > released)
                fail($sformatf("%s: bound of the %s at cycle %0d runs past the reset", part, what, due[i] - zero));
            if (last.issued)
                $display("%s: %s, last burst at cycle %0d, bound %0d", part, what, last.issue_cycle - zero,
                         due[i] - zero);
            else
                $display("%s: %s, not issued in the reset (cycle %0d), bound %0d", part, what, released - zero,
                         due[i] - zero);
            if (!last.issued || last.issue_cycle >= due[i]) late++;
        end
        if (late != 0)
            fail($sformatf("%s: %0d of %0d requests not issued within their bounds, in the read-lane reset of B",
                           part, late, bounded.size()));
        check_no_reads(1, zero + 8, released);

        // Streaming port held by the read after a full buffer. That read and
        // the write of A to bank 6 fill the slice, and the critical writes
        // leave their slice after that write in write acceptance order, so no
        // write may issue before the reset ends.
        if (kind == ASIDE_FULL) begin
            for (int n = 0; n < ASIDE_BUFFER; n++)
                if (reads[n].accept_cycle == 0 || reads[n].accept_cycle >= writes_at)
                    fail($sformatf("%s: read of B to bank %0d not taken into the buffer before the writes", part,
                                   reads[n].bank));
            if (held[1].accept_cycle != 0)
                fail($sformatf("%s: %s taken at cycle %0d, behind the read of B to bank %0d in the slice", part,
                               request_name(held[1]), held[1].accept_cycle - zero, reads[ASIDE_BUFFER].bank));
            foreach (held[i])
                if (held[i].burst[0].issued)
                    fail($sformatf("%s: %s issued at cycle %0d, in the reset behind the read that holds the port",
                                   part, request_name(held[i]), held[i].burst[0].issue_cycle - zero));
        end

        // Reads of A behind a waiting read of B
        if (kind == ASIDE_ORDER && (later.accept_cycle == 0 || later.accept_cycle >= released))
            fail($sformatf("%s: read of A with ID %03x not taken in the reset", part, ASIDE_OTHER_ID));
        wait_drained(20000, part);

        // Order after the reset
        if (kind == ASIDE_ORDER) begin
            $display("%s: read of A with ID %03x taken at cycle %0d, issued at cycle %0d, returned at cycle %0d",
                     part, ASIDE_OTHER_ID, later.accept_cycle - zero, later.burst[0].issue_cycle - zero,
                     later.burst[0].return_cycle - zero);
            if (later.burst[0].return_cycle <= other.burst[0].return_cycle)
                fail($sformatf("%s: read of A with ID %03x returned ahead of the older read of A", part,
                               ASIDE_OTHER_ID));
        end
        if (kind == ASIDE_FULL) begin
            $display("%s: read of B to bank %0d taken at cycle %0d", part, reads[ASIDE_BUFFER].bank,
                     reads[ASIDE_BUFFER].accept_cycle - zero);
            foreach (held[i])
                $display("%s: %s taken at cycle %0d, issued at cycle %0d", part, request_name(held[i]),
                         held[i].accept_cycle - zero, held[i].burst[0].issue_cycle - zero);
        end
        if (kind inside {ASIDE_HASH, ASIDE_ORDER}) begin
            $display("%s: read of B returned at cycle %0d, read of A with its ID at cycle %0d", part,
                     waiting.burst[0].return_cycle - zero, other.burst[0].return_cycle - zero);
            if (other.burst[0].return_cycle <= waiting.burst[0].return_cycle)
                fail($sformatf("%s: read of A with ID %03x returned ahead of the older read of B", part,
                               ASIDE_HASH_ID));
        end
        if (kind == ASIDE_DEPEND) begin
            $display("%s: read of B to bank 5 at cycle %0d, write to its row at cycle %0d", part,
                     waiting.burst[0].issue_cycle - zero, depend.burst[0].issue_cycle - zero);
            if (depend.burst[0].issue_cycle <= waiting.burst[0].issue_cycle || depend.burst[0].issue_cycle < released)
                fail($sformatf("%s: write to bank 5, row 0, issued at cycle %0d, %s at %0d or in the reset", part,
                               depend.burst[0].issue_cycle - zero, "before the read of its row",
                               waiting.burst[0].issue_cycle - zero));
        end
        begin
            longint first = -1;
            foreach (filled[i]) reads.push_back(filled[i]);
            foreach (reads[i])
                if (first < 0 || reads[i].burst[0].issue_cycle < first) first = reads[i].burst[0].issue_cycle;
            $display("%s: reset from cycle 0 to %0d, cycle 0 at %0d cycles into the frame, first read of B at cycle %0d, %0d errors",
                     part, released - zero, phase, first - zero, error_count - errors_before);
        end
        cmd_log_enable = 0;
        check_slots    = 0;
        cmd_log.delete();
    endtask

    // Reads of A that can be taken, or that wait only for room of their own,
    // go on past a read of B in the port's buffer of waiting reads while the
    // read-lane reset of B is held. In window_rx_buffer_slice the read of B
    // leaves the buffer in a cycle in which a read of A is in the slice. In
    // the other two parts reads of A run short of reorder space or queue room
    // behind a waiting read of B, on the streaming and the critical port.
    localparam int BUFFER_SLICE  = 0;
    localparam int BUFFER_STREAM = 1;
    localparam int BUFFER_CRIT   = 2;

    localparam int BUFFER_FIRST_READ = 60;
    localparam int BUFFER_SECOND     = 70;
    localparam int BUFFER_RETURN_LAG = 80;
    localparam int BUFFER_STEP       = 20;
    localparam int BUFFER_OFFER_END  = 1000;
    localparam int BUFFER_STREAM_BANKS [6] = '{0, 5, 10, 15, 4, 9};

    // Reset lengths, with the bounds of the waiting-read parts. In buffer_slice
    // the read of A to bank 15 issues within the streaming bound of its offer
    // at cycle 60, and the reads of A and the writes follow 80 to 154 cycles
    // later, so the critical writes are due by cycle 4,914. In the other two
    // the writes are offered by cycle 1,040 and the critical writes are due
    // by cycle 4,790. The 68 critical reads of A need at most the three
    // critical slots that start after cycle 300, the last of which ends by
    // cycle 10,500.
    localparam int BUFFER_HOLD [3] = '{5100, 12100, 12100};

    // ID of hash h, with n setting the two upper nibbles
    function automatic int buffer_id(int hash, int n);
        return ((n & 15) << 8) | ((n & 15) << 4) | (hash & 15);
    endfunction

    task automatic window_rx_buffer(string part, int kind);
        int      phase = $urandom_range(ASIDE_STREAM_SLOT + ASIDE_CRIT_SLOT - 1);
        int      errors_before = error_count;
        slot_t   frame [$];
        dmc_desc filled [$];
        dmc_desc waiting [$];
        dmc_desc passing [$];
        dmc_desc writes [$];
        dmc_desc first;
        longint  zero;
        longint  reads_at;
        longint  writes_at;
        longint  released;

        window_timing(part);
        frame = '{slot(KIND_STREAM, ALL_BANKS, ASIDE_STREAM_SLOT), slot(KIND_CRIT, ALL_BANKS, ASIDE_CRIT_SLOT)};
        for (int ch = 0; ch < 2; ch++)
            for (int f = 0; f < 2; f++) program_frame(ch, f, frame);
        rr_ready_percent = 100;
        rr_stalls        = 0;
        wd_stall_percent = 0;
        cmd_log.delete();
        cmd_log_enable = 1;
        check_slots    = 1;
        set_run(1, 1);
        while (!u_dram_a.slots_on || !u_dram_b.slots_on || now_cycle < u_dram_a.slot_start ||
               now_cycle < u_dram_b.slot_start) tick();
        wait_cycle(now_cycle + phase);
        zero = now_cycle;

        fork
            rx_reset(1, BUFFER_HOLD[kind]);
        join_none
        wait (rx_rst_b_n === 1'b0);
        if (kind == BUFFER_SLICE) rr_ready_percent = 0;

        // Reads
        case (kind)
            BUFFER_SLICE: begin
                // 63 of B's 64 streaming reorder slots, then a read of A and
                // one of B with the same ID. The read of B waits for the read
                // of A to return, and a 16-burst read of B waits behind it.
                for (int n = 0; n < 4; n++)
                    filled.push_back(send(0, 0, 1, n, 0, 0, n == 3 ? 15 : 16, buffer_id(1 + n, 0),
                                          zero + ASIDE_READS));
                first = send(0, 0, 0, 15, 0, 0, 1, buffer_id(5, 0), zero + BUFFER_FIRST_READ);
                waiting.push_back(send(0, 0, 1, 5, 0, 0, 1, buffer_id(5, 0), zero + BUFFER_SECOND));
                waiting.push_back(send(0, 0, 1, 6, 0, 0, 16, buffer_id(6, 0), zero + BUFFER_SECOND));

                // Twelve reads of A, one every other cycle, once the beat of
                // the first read of A waits at the read-return port
                while (!first.burst[0].issued && now_cycle < zero + BUFFER_FIRST_READ + ASIDE_BOUND[0]) tick();
                if (!first.burst[0].issued)
                    fail($sformatf("%s: read of A with ID %03x not issued within %0d cycles of its offer", part,
                                   first.id, ASIDE_BOUND[0]));
                reads_at = (first.burst[0].issued ? first.burst[0].issue_cycle : now_cycle) + BUFFER_RETURN_LAG;
                for (int n = 0; n < 12; n++)
                    passing.push_back(send(0, 0, 0, n, 0, 0, 1, buffer_id(8 + n % 8, 1 + n / 8), reads_at + 2 * n));
                writes_at = reads_at + 2 * 12;
            end
            BUFFER_STREAM: begin
                // All 64 of B's streaming reorder slots, then a read of B that
                // waits and six 16-burst reads of A
                for (int n = 0; n < 4; n++)
                    filled.push_back(send(0, 0, 1, n, 0, 0, 16, buffer_id(n, 0), zero + ASIDE_READS));
                while (filled[3].accept_cycle == 0 && now_cycle < zero + BUFFER_OFFER_END) tick();
                reads_at = now_cycle + BUFFER_STEP;
                waiting.push_back(send(0, 0, 1, 5, 0, 0, 1, buffer_id(4, 0), reads_at));
                reads_at += BUFFER_STEP;
                for (int n = 0; n < 6; n++)
                    passing.push_back(send(0, 0, 0, BUFFER_STREAM_BANKS[n], 0, n, 16, buffer_id(8 + n, 0),
                                           reads_at));
                writes_at = reads_at;
            end
            default: begin
                // All 64 of B's critical reorder slots, a read of B that waits
                // and 68 critical reads of A, all back to back
                for (int n = 0; n < 64; n++)
                    filled.push_back(send(1, 0, 1, n % 16, 0, n, 1, buffer_id(n % 4, n / 4), zero + ASIDE_READS));
                waiting.push_back(send(1, 0, 1, 5, 0, 0, 1, buffer_id(4, 0), zero + ASIDE_READS));
                reads_at = zero + ASIDE_READS;
                for (int n = 0; n < 68; n++)
                    passing.push_back(send(1, 0, 0, n % 16, 0, n % 64, 1, buffer_id(8 + n % 8, n / 8), reads_at));
                while (passing[$].accept_cycle == 0 && now_cycle < zero + BUFFER_OFFER_END) tick();
                writes_at = now_cycle + BUFFER_STEP;
            end
        endcase

        // Writes that depend on no read
        writes.push_back(send(0, 1, 0, 6, 1, 0, 2, stream_id(0, 8), writes_at));
        writes.push_back(send(0, 1, 1, 7, 1, 0, 2, stream_id(1, 8), writes_at));
        for (int n = 0; n < 4; n++)
            writes.push_back(send(1, 1, n % 2, 8 + n, 1, 0, 1, crit_id(n % 2, 8 + n), writes_at + ASIDE_CRIT_LAG));

        // Read-return port opened in the cycle after the third read of A is taken
        if (kind == BUFFER_SLICE) begin
            while (passing[2].accept_cycle == 0 && rx_rst_b_n !== 1'b1) tick();
            rr_ready_percent = 100;
            if (passing[2].accept_cycle != 0)
                $display("%s: read of A with ID %03x issued at cycle %0d, read-return port open from cycle %0d", part,
                         first.id, first.burst[0].issue_cycle - zero, passing[2].accept_cycle + 1 - zero);
        end

        // Every read of A and every write in the reset. The read-return port
        // is opened here too, so that the part drains when the third read of
        // A was not taken in the reset.
        while (rx_rst_b_n !== 1'b1) tick();
        released = rx_reset_end[1][$];
        rr_ready_percent = 100;
        foreach (filled[i])
            if (filled[i].accept_cycle == 0 || filled[i].accept_cycle >= writes_at)
                fail($sformatf("%s: read of B to bank %0d not accepted before the writes", part, filled[i].bank));
        foreach (waiting[i])
            if (waiting[i].accept_cycle == 0 || waiting[i].accept_cycle >= released)
                fail($sformatf("%s: read of B to bank %0d not accepted in the reset", part,
                               waiting[i].bank));
        begin
            int     reads_issued = 0;
            int     writes_issued = 0;
            longint read_last = -1;
            longint write_last = -1;
            string  missed = "";
            foreach (passing[i]) begin
                dmc_burst last = passing[i].burst[passing[i].bursts - 1];
                if (last.issued && last.issue_cycle < released) begin
                    reads_issued++;
                    if (last.issue_cycle > read_last) read_last = last.issue_cycle;
                end else if (missed == "") begin
                    missed = $sformatf("%s with ID %03x", request_name(passing[i]), passing[i].id);
                end
            end
            foreach (writes[i]) begin
                dmc_burst last = writes[i].burst[writes[i].bursts - 1];
                if (last.issued && last.issue_cycle < released) begin
                    writes_issued++;
                    if (last.issue_cycle > write_last) write_last = last.issue_cycle;
                end else if (missed == "") begin
                    missed = request_name(writes[i]);
                end
            end
            $display("%s: %0d of %0d reads of A issued in the reset, the last at cycle %0d, %0d of %0d writes, the last at cycle %0d, reset released at cycle %0d",
                     part, reads_issued, passing.size(), read_last < 0 ? -1 : read_last - zero, writes_issued,
                     writes.size(), write_last < 0 ? -1 : write_last - zero, released - zero);
            if (reads_issued != passing.size() || writes_issued != writes.size())
                fail($sformatf("%s: %0d of %0d reads of A and %0d of %0d writes not issued in the read-lane reset of B, the first of them the %s",
                               part, passing.size() - reads_issued, passing.size(), writes.size() - writes_issued,
                               writes.size(), missed));
        end
        check_no_reads(1, zero + 8, released);
        wait_drained(20000, part);

        // Reads of one ID in acceptance order across the channels
        if (kind == BUFFER_SLICE) begin
            $display("%s: read of A with ID %03x returned at cycle %0d, read of B with it at cycle %0d", part,
                     first.id, first.burst[0].return_cycle - zero, waiting[0].burst[0].return_cycle - zero);
            if (waiting[0].burst[0].return_cycle <= first.burst[0].return_cycle)
                fail($sformatf("%s: read of B with ID %03x returned ahead of the older read of A", part, first.id));
        end
        begin
            longint first_b = -1;
            foreach (waiting[i]) filled.push_back(waiting[i]);
            foreach (filled[i])
                if (first_b < 0 || filled[i].burst[0].issue_cycle < first_b) first_b = filled[i].burst[0].issue_cycle;
            $display("%s: reset from cycle 0 to %0d, cycle 0 at %0d cycles into the frame, first read of B at cycle %0d, %0d errors",
                     part, released - zero, phase, first_b - zero, error_count - errors_before);
        end
        cmd_log_enable = 0;
        check_slots    = 0;
        cmd_log.delete();
    endtask

    // One loop for each task, so that the simulator's build holds one copy of it
    task automatic window_rx_parts();
        string parts [3] = '{"window_rx_crit", "window_rx_stream", "window_rx_both"};
        int    kinds [3] = '{RX_CRIT, RX_STREAM, RX_BOTH};
        string waits [7] = '{"window_rx_queued", "window_rx_queued_mix", "window_rx_queued_crit",
                             "window_rx_inserted", "window_rx_inserted_many", "window_rx_carried",
                             "window_rx_queued_depend"};
        string asides [8] = '{"window_rx_stream_room", "window_rx_crit_room", "window_rx_id_hash",
                              "window_rx_buffer_pass", "window_rx_buffer_depend", "window_rx_buffer_order",
                              "window_rx_buffer_write", "window_rx_buffer_full"};
        string buffers [3] = '{"window_rx_buffer_slice", "window_rx_buffer_stream", "window_rx_buffer_crit"};
        foreach (parts[i]) begin
            refresh_restart(parts[i]);
            window_rx(parts[i], kinds[i]);
        end
        refresh_restart("window_rx_order");
        window_rx_order();
        foreach (waits[i]) begin
            refresh_restart(waits[i]);
            window_rx_wait(waits[i], i);
        end
        foreach (asides[i]) begin
            refresh_restart(asides[i]);
            window_rx_aside(asides[i], i);
        end
        foreach (buffers[i]) begin
            refresh_restart(buffers[i]);
            window_rx_buffer(buffers[i], i);
        end
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        core_rst_n  = 0;
        rx_rst_a_n  = 0;
        rx_rst_b_n  = 0;
        scan_clk    = 0;
        scan_mode   = 0;
        scan_en     = 0;
        scan_in     = '0;
        st_req_valid = 0;
        st_req_desc  = '0;
        cr_req_valid = 0;
        cr_req_desc  = '0;
        wd_valid    = 0;
        wd_data     = '0;
        rr_ready    = 0;
        axi_awvalid = 0;
        axi_awaddr  = '0;
        axi_wvalid  = 0;
        axi_wdata   = '0;
        axi_wstrb   = '0;
        axi_bready  = 0;
        axi_arvalid = 0;
        axi_araddr  = '0;
        axi_rready  = 0;

        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose");
        if (test_name inside {"workload", "reset_all"}) watchdog_cycles = 120000;
        if (test_name == "reset_rx") watchdog_cycles = 240000;
        $display("run %s, core_clk period %.4f ns, window of %0d entries", test_name, period_ns, WINDOW_ENTRIES);

        hold_reset(70);
        #(period_ns / 4.0);
        core_rst_n = 1;
        rx_rst_a_n = 1;
        rx_rst_b_n = 1;
        reset_release = now_cycle;
        tick(4);

        case (test_name)
            "workload":     test_workload();
            "crit_latency": begin
                test_crit_latency();
                refresh_restart("refresh_crit");
                test_refresh_crit();
                refresh_restart("window_stream");
                window_stream();
            end
            "order":        test_order();
            "ids":          test_ids();
            "writes":       begin
                drain_sweep();
                drain_rerun();
                drain_wl();
                refresh_restart("writes");
                test_writes();
            end
            "bank":         test_bank();
            "turnaround":   test_turnaround();
            "reset_core":   begin
                test_reset_core();
                refresh_restart("refresh_reset");
                test_refresh_reset();
            end
            "reset_rx":     begin
                test_reset_rx();
                window_rx_parts();
            end
            "reset_all":    begin
                test_reset_all();
                refresh_restart("drain_reset");
                drain_reset();
            end
            "template":     begin
                test_template();
                refresh_restart("refresh_owed");
                test_refresh_owed();
                refresh_restart("refresh_lost");
                test_refresh_lost();
            end
            "errors":       test_errors();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase

        wait_drained(20000, "final drain");
        tick(60);
        if (!model.drained()) model.report_outstanding();
        finish_run();
    end

endmodule
