// ----------------------------------------------------------------------
// dmc_bank_state.sv    Bank and rank timers with legality flags
// ----------------------------------------------------------------------

module dmc_bank_state
    import dmc_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  timing_t                          timing,
    /* verilator lint_on UNUSEDSIGNAL */

    // Picks of this cycle
    input  logic                             init,
    input  logic                             col_pick,
    input  logic                             col_write,
    input  logic                             col_auto,
    input  logic [BANKS-1:0]                 col_bank,
    input  logic                             row_pick,
    input  logic                             act_pick,
    input  logic [BANKS-1:0]                 act_bank,
    input  logic [BANKS-1:0]                 pre_bank,
    input  logic                             prea,
    input  logic                             refa,

    // Registered command
    input  opcode_t                          cmd_op,
    input  logic [3:0]                       cmd_bank,
    input  logic [ROW_BITS-1:0]              cmd_row,

    // Registered state and flags
    output logic [BANKS-1:0]                 bank_open,
    output logic [BANKS-1:0][ROW_BITS-1:0]   open_row,
    output logic [BANKS-1:0]                 col_flag,
    output logic [BANKS-1:0]                 act_flag,
    output logic [BANKS-1:0]                 pre_flag,
    output logic                             rd_flag,
    output logic                             wr_flag,
    output logic                             prea_flag,
    output logic                             refa_flag
);

    // A counter holding c allows its command from c - 1 cycles on. A
    // command of timing T loads T, so a flag that a pick affects is clear
    // in the next cycle and the late pick only gates the flag.
    typedef logic [TIMER_BITS-1:0] count_t;

    function automatic count_t dec(input count_t value);
        return (value == '0) ? value : value - 1'b1;
    endfunction

    function automatic count_t max2(input count_t a, input count_t b);
        return (a > b) ? a : b;
    endfunction

    function automatic logic soon(input count_t value);
        return (value <= count_t'(2));
    endfunction

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    count_t [BANKS-1:0]       act_cnt;
    count_t [BANKS-1:0]       pre_cnt;
    count_t [BANKS-1:0]       rcd_cnt;
    logic   [BANKS-1:0]       pending;
    count_t [BANK_GROUPS-1:0] ccdl_cnt;
    count_t [3:0]             faw_cnt;
    logic   [1:0]             faw_ptr;
    count_t                   rrd_cnt;
    count_t                   rd_cnt;
    count_t                   wr_cnt;
    count_t                   init_wait;

    // Power-up wait covers every PRE source and a refresh in progress
    always_ff @(posedge clk) begin
        init_wait <= max2(max2(timing.tras, timing.twr), max2(timing.trtp, timing.trfc));
    end

    // ------------------------------------------------------------------
    // Bank timers
    // ------------------------------------------------------------------
    logic [BANKS-1:0]       implicit_pre;
    logic [BANKS-1:0]       close_now;
    logic [BANKS-1:0]       pre_soon;
    logic [BANKS-1:0]       pending_next;
    logic [BANK_GROUPS-1:0] group_col;
    count_t [BANKS-1:0]     act_dec;
    count_t [BANKS-1:0]     pre_dec;
    count_t [BANKS-1:0]     pre_after_rd;
    count_t [BANKS-1:0]     pre_after_wr;
    count_t [BANKS-1:0]     act_after_prea;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            act_dec[b]        = dec(act_cnt[b]);
            pre_dec[b]        = dec(pre_cnt[b]);
            pre_after_rd[b]   = max2(pre_dec[b], timing.trtp);
            pre_after_wr[b]   = max2(pre_dec[b], timing.twr);
            act_after_prea[b] = max2(act_dec[b], timing.trp);
            pre_soon[b]       = (pre_cnt[b] <= count_t'(1));
            implicit_pre[b]   = pending[b] & pre_soon[b];
            pending_next[b]   = pending[b] & ~pre_soon[b];
        end
        for (int g = 0; g < BANK_GROUPS; g++) begin
            group_col[g] = col_pick & (|col_bank[4*g +: 4]);
        end
    end

    assign close_now = pre_bank | (col_bank & {BANKS{col_auto}}) | {BANKS{prea}};

    always_ff @(posedge clk) begin
        if (rst) begin
            act_cnt   <= '0;
            pre_cnt   <= '0;
            rcd_cnt   <= '0;
            pending   <= '0;
            bank_open <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                if (init | refa) begin
                    act_cnt[b] <= timing.trfc;
                end else if (prea) begin
                    act_cnt[b] <= act_after_prea[b];
                end else if (pre_bank[b] | implicit_pre[b]) begin
                    act_cnt[b] <= timing.trp;
                end else begin
                    act_cnt[b] <= act_dec[b];
                end

                // The device takes no PREA while an all-bank refresh runs
                if (init) begin
                    pre_cnt[b] <= init_wait;
                end else if (refa) begin
                    pre_cnt[b] <= timing.trfc;
                end else if (act_bank[b]) begin
                    pre_cnt[b] <= timing.tras;
                end else if (col_bank[b]) begin
                    pre_cnt[b] <= col_write ? pre_after_wr[b] : pre_after_rd[b];
                end else begin
                    pre_cnt[b] <= pre_dec[b];
                end

                if (init | act_bank[b]) begin
                    rcd_cnt[b] <= timing.trcd;
                end else begin
                    rcd_cnt[b] <= dec(rcd_cnt[b]);
                end
            end

            pending   <= (col_bank & {BANKS{col_auto}}) | pending_next;
            bank_open <= act_bank | (bank_open & ~close_now);
        end
    end

    // Open rows follow the registered ACT1, one cycle after the pick
    always_ff @(posedge clk) begin
        if (cmd_op == OP_ACT1) begin
            open_row[cmd_bank] <= cmd_row;
        end
    end

    // ------------------------------------------------------------------
    // Rank timers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            ccdl_cnt <= '0;
            faw_cnt  <= '0;
            faw_ptr  <= '0;
            rrd_cnt  <= '0;
            rd_cnt   <= '0;
            wr_cnt   <= '0;
        end else begin
            for (int g = 0; g < BANK_GROUPS; g++) begin
                ccdl_cnt[g] <= (init | group_col[g]) ? timing.tccdl : dec(ccdl_cnt[g]);
            end
            for (int k = 0; k < 4; k++) begin
                faw_cnt[k] <= (init | (act_pick & (faw_ptr == 2'(k)))) ? timing.tfaw : dec(faw_cnt[k]);
            end
            if (act_pick) begin
                faw_ptr <= faw_ptr + 1'b1;
            end
            rrd_cnt <= (init | act_pick) ? timing.trrd : dec(rrd_cnt);
            rd_cnt  <= (init | (col_pick & col_write)) ? timing.twtr : dec(rd_cnt);
            wr_cnt  <= (init | (col_pick & ~col_write)) ? timing.trtw : dec(wr_cnt);
        end
    end

    // ------------------------------------------------------------------
    // Flags for the next cycle
    // ------------------------------------------------------------------
    logic [BANKS-1:0] col_base;
    logic [BANKS-1:0] act_base;
    logic [BANKS-1:0] pre_base;
    logic             rank_act;
    logic             prea_base;
    logic             refa_base;

    assign rank_act = soon(rrd_cnt) & soon(faw_cnt[faw_ptr]);

    always_comb begin
        prea_base = 1'b1;
        refa_base = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
            col_base[b] = bank_open[b] & soon(rcd_cnt[b]) & soon(ccdl_cnt[b / 4]);
            act_base[b] = ~bank_open[b] & ~pending[b] & soon(act_cnt[b]) & rank_act;
            pre_base[b] = bank_open[b] & soon(pre_cnt[b]);
            prea_base   = prea_base & soon(pre_cnt[b]) & ~pending_next[b];
            refa_base   = refa_base & ~bank_open[b] & ~pending[b] & soon(act_cnt[b]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            col_flag  <= '0;
            act_flag  <= '0;
            pre_flag  <= '0;
            rd_flag   <= 1'b0;
            wr_flag   <= 1'b0;
            prea_flag <= 1'b0;
            refa_flag <= 1'b0;
        end else begin
            col_flag  <= col_base & ~pre_bank & {BANKS{~col_pick & ~prea & ~init}};
            act_flag  <= act_base & {BANKS{~act_pick & ~prea & ~refa & ~init}};
            pre_flag  <= pre_base & ~col_bank & ~pre_bank & {BANKS{~prea & ~init}};
            rd_flag   <= soon(rd_cnt) & ~(col_pick & col_write) & ~init;
            wr_flag   <= soon(wr_cnt) & ~(col_pick & ~col_write) & ~init;
            prea_flag <= prea_base & ~col_pick & ~row_pick & ~prea & ~refa & ~init;
            refa_flag <= refa_base & ~col_pick & ~row_pick & ~prea & ~refa & ~init;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    a_one_pick: assert property (@(posedge clk) disable iff (rst)
        $onehot0({col_pick, row_pick, prea, refa, init}));

    a_col_legal: assert property (@(posedge clk) disable iff (rst)
        col_pick |-> ((col_bank & ~col_flag) == '0) && (col_write ? wr_flag : rd_flag));

    a_act_legal: assert property (@(posedge clk) disable iff (rst)
        (act_bank & ~act_flag) == '0);

    a_pre_legal: assert property (@(posedge clk) disable iff (rst)
        (pre_bank & ~pre_flag) == '0);

endmodule
