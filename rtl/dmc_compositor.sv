// ----------------------------------------------------------------------
// dmc_compositor.sv    Pick loop and command register of one channel
// ----------------------------------------------------------------------

module dmc_compositor
    import dmc_pkg::*;
#(
    parameter int WINDOW_ENTRIES = 32
) (
    input  logic                                          clk,
    input  logic                                          rst,
    input  logic                                          run,
    input  logic                                          rx_reset_core,
    output logic                                          ready,

    // Frame sequencer
    input  logic                                          slot_valid,
    input  slot_kind_t                                    slot_kind,
    input  logic [BANKS-1:0]                              slot_banks,
    input  logic                                          slot_end,
    input  logic [15:0]                                   slot_left,

    // Window
    input  logic [WINDOW_ENTRIES-1:0]                     entry_valid,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_crit,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_write,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_carry,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_rowhit,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_col_ok,
    input  logic [WINDOW_ENTRIES-1:0]                     entry_last,
    input  logic [WINDOW_ENTRIES-1:0][BANKS-1:0]          entry_bank,
    input  logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       entry_row,
    input  logic [WINDOW_ENTRIES-1:0][COL_BITS-1:0]       entry_col,
    input  logic [WINDOW_ENTRIES-1:0][WSLOT_BITS-1:0]     entry_slot,
    input  logic [WINDOW_ENTRIES-1:0][ID_BITS-1:0]        entry_id,
    input  logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] entry_older,
    input  logic [BANKS-1:0]                              carry_bank,
    input  logic [BANKS-1:0]                              hit_st,
    input  logic [BANKS-1:0]                              hit_cr,
    output logic [WINDOW_ENTRIES-1:0]                     col_sel,
    output logic [WINDOW_ENTRIES-1:0]                     act_sel,
    output logic [BANKS-1:0]                              close_bank,

    // Bank state
    input  logic [BANKS-1:0]                              bank_open,
    input  logic [BANKS-1:0]                              col_flag,
    input  logic [BANKS-1:0]                              act_flag,
    input  logic [BANKS-1:0]                              pre_flag,
    input  logic                                          rd_flag,
    input  logic                                          wr_flag,
    input  logic                                          prea_flag,
    input  logic                                          refa_flag,
    output logic                                          init,
    output logic                                          col_pick,
    output logic                                          col_write,
    output logic                                          col_auto,
    output logic [BANKS-1:0]                              col_bank,
    output logic                                          row_pick,
    output logic                                          act_pick,
    output logic [BANKS-1:0]                              act_bank,
    output logic [BANKS-1:0]                              pre_bank,
    output logic                                          prea,
    output logic                                          refa,

    // Refresh debt
    input  logic [TIMER_BITS-1:0]                         trfc,
    input  logic                                          lost_clear,
    output logic [3:0]                                    ref_owed,
    output logic                                          ref_lost,

    // Command to the transmitter
    output opcode_t                                       cmd_op,
    output logic [3:0]                                    cmd_bank,
    output logic [ROW_BITS-1:0]                           cmd_row,
    output logic [COL_BITS-1:0]                           cmd_col,
    output logic [WSLOT_BITS-1:0]                         cmd_wslot,

    // Read issue to the reorder unit
    output logic                                          rd_issue_valid,
    output logic                                          rd_issue_class,
    output logic [RSLOT_BITS-1:0]                         rd_issue_slot,
    output logic [ID_BITS-1:0]                            rd_issue_id,
    output logic                                          rd_issue_last
);

    localparam int N         = WINDOW_ENTRIES;
    localparam int PASS_BITS = 3;

    typedef enum logic [1:0] {
        INIT_OFF,
        INIT_LOAD,
        INIT_WAIT,
        INIT_DONE
    } init_state_t;

    typedef enum logic [1:0] {
        REF_PREA,
        REF_REFA,
        REF_DONE
    } refresh_state_t;

    init_state_t    init_state;
    refresh_state_t refresh_state;
    logic           act2_pending;
    logic           wait_rd;
    logic           wait_wr;
    logic           rd_masked;
    logic           wr_masked;

    // ------------------------------------------------------------------
    // Slot eligibility by bank
    // ------------------------------------------------------------------
    logic             live;
    logic             refresh_slot;
    logic             carry_ok;
    logic [BANKS-1:0] elig_st;
    logic [BANKS-1:0] elig_cr;
    logic [BANKS-1:0] row_ok_st;
    logic [BANKS-1:0] row_ok_cr;
    logic             rd_ok;
    logic             wr_ok;

    assign live         = run & slot_valid;
    assign refresh_slot = live & (slot_kind == SLOT_REFRESH);
    assign carry_ok     = live & (slot_kind != SLOT_REFRESH);
    assign elig_st      = {BANKS{live & (slot_kind == SLOT_STREAM)}} & slot_banks & ~carry_bank;
    assign elig_cr      = {BANKS{live & (slot_kind == SLOT_CRIT)}} & slot_banks & ~carry_bank;

    assign row_ok_st = (act_flag | (pre_flag & ~hit_st)) & {BANKS{~act2_pending}};
    assign row_ok_cr = (act_flag | (pre_flag & ~hit_cr)) & {BANKS{~act2_pending}};

    assign rd_ok = rd_flag & ~rd_masked & ~rx_reset_core;
    assign wr_ok = wr_flag & ~wr_masked;

    // ------------------------------------------------------------------
    // Readiness
    // ------------------------------------------------------------------
    logic [N-1:0] entry_open;
    logic [N-1:0] elig;
    logic [N-1:0] col_ready;
    logic [N-1:0] row_ready;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            entry_open[i] = |(entry_bank[i] & bank_open);
            if (entry_carry[i]) begin
                elig[i] = carry_ok;
            end else begin
                elig[i] = |(entry_bank[i] & (entry_crit[i] ? elig_cr : elig_st));
            end
            col_ready[i] = entry_col_ok[i] & elig[i] & (|(entry_bank[i] & col_flag))
                         & (entry_write[i] ? wr_ok : rd_ok);
            row_ready[i] = entry_valid[i] & ~entry_rowhit[i] & elig[i] & (entry_write[i] | ~rx_reset_core)
                         & (|(entry_bank[i] & (entry_crit[i] ? row_ok_cr : row_ok_st)));
        end
    end

    // ------------------------------------------------------------------
    // Oldest-ready selects, column first
    // ------------------------------------------------------------------
    logic [N-1:0]     row_sel;
    logic [BANKS-1:0] row_bank;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            col_sel[i] = col_ready[i] & ~(|(col_ready & entry_older[i]));
            row_sel[i] = row_ready[i] & ~(|(row_ready & entry_older[i]));
        end
    end

    assign col_pick = |col_ready;
    assign row_pick = ~col_pick & (|row_ready);
    assign act_sel  = row_sel & ~entry_open & {N{~col_pick}};
    assign act_pick = |act_sel;

    always_comb begin
        col_bank  = '0;
        row_bank  = '0;
        col_write = 1'b0;
        col_auto  = 1'b0;
        for (int i = 0; i < N; i++) begin
            col_bank  = col_bank | ({BANKS{col_sel[i]}} & entry_bank[i]);
            row_bank  = row_bank | ({BANKS{row_sel[i]}} & entry_bank[i]);
            col_write = col_write | (col_sel[i] & entry_write[i]);
            col_auto  = col_auto | (col_sel[i] & entry_crit[i]);
        end
    end

    assign act_bank   = row_bank & ~bank_open & {BANKS{~col_pick}};
    assign pre_bank   = row_bank & bank_open & {BANKS{~col_pick}};
    assign close_bank = pre_bank | (col_bank & {BANKS{col_auto}}) | {BANKS{prea}};

    // ------------------------------------------------------------------
    // Power-up precharge and refresh slots
    // ------------------------------------------------------------------
    logic init_prea;
    logic slot_prea;

    assign init      = (init_state == INIT_LOAD);
    assign init_prea = (init_state == INIT_WAIT) & prea_flag & ~act2_pending;
    assign slot_prea = refresh_slot & (refresh_state == REF_PREA) & prea_flag & ~act2_pending;
    assign prea      = init_prea | slot_prea;
    assign refa      = refresh_slot & (refresh_state == REF_REFA) & refa_flag & ~act2_pending;
    assign ready     = (init_state == INIT_DONE);

    always_ff @(posedge clk) begin
        if (rst | ~run) begin
            init_state <= INIT_OFF;
        end else begin
            case (init_state)
                INIT_OFF:  init_state <= INIT_LOAD;
                INIT_LOAD: init_state <= INIT_WAIT;
                INIT_WAIT: init_state <= init_prea ? INIT_DONE : INIT_WAIT;
                default:   init_state <= INIT_DONE;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Refresh debt
    // ------------------------------------------------------------------
    // A refresh slot that ends before its REFA leaves the refresh owed,
    // and later refresh slots repay it with extra REFAs. An extra REFA is
    // issued only while more than TIMING_RFC cycles of the slot are left,
    // so that its refresh ends inside the slot. The debt acts only on the
    // next state below; the PREA and REFA terms stay as they were.
    logic        slot_first;
    logic        slot_refa;
    logic [9:0]  rfc_need;
    logic        rfc_room;
    logic        clear_seen;
    logic        refresh_start;
    logic        owed_full;
    logic        lost_set;
    logic        lost_reset;
    logic        refa_again;

    assign refresh_start = refresh_slot & slot_first;
    assign owed_full     = (ref_owed == 4'd8);
    assign lost_set      = ~run | (refresh_start & owed_full);
    assign lost_reset    = lost_clear ^ clear_seen;
    assign refa_again    = (ref_owed > 4'd1) & rfc_room;

    // TIMING_RFC comes from cfg_clk, so the room's threshold is registered
    // ahead of its compare with the remaining slot cycles
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_first <= 1'b1;
            slot_refa  <= 1'b0;
            rfc_need   <= '0;
            rfc_room   <= 1'b0;
            clear_seen <= 1'b0;
        end else begin
            slot_first <= ~live | slot_end;
            slot_refa  <= live & ~slot_end & (slot_refa | refa);
            rfc_need   <= 10'(trfc) + 10'd2;
            rfc_room   <= slot_left > 16'(rfc_need);
            clear_seen <= lost_clear;
        end
    end

    // A slot that starts with eight refreshes owed loses its own
    always_ff @(posedge clk) begin
        if (rst | ~run) begin
            ref_owed <= '0;
        end else if (refresh_start & ~owed_full) begin
            ref_owed <= ref_owed + 1'b1;
        end else if (refa) begin
            ref_owed <= ref_owed - 1'b1;
        end
    end

    // The device keeps needing refresh through a core reset or a stop,
    // while the debt is forgotten, so both set the lost bit
    always_ff @(posedge clk) begin
        if (rst) begin
            ref_lost <= 1'b1;
        end else begin
            ref_lost <= lost_set | (ref_lost & ~lost_reset);
        end
    end

    always_ff @(posedge clk) begin
        if (rst | ~live | slot_end) begin
            refresh_state <= REF_PREA;
        end else if (slot_prea) begin
            refresh_state <= REF_REFA;
        end else if (refa) begin
            refresh_state <= refa_again ? REF_REFA : REF_DONE;
        end else if (slot_refa & ~rfc_room & (refresh_state == REF_REFA)) begin
            refresh_state <= REF_DONE;
        end
    end

    // ------------------------------------------------------------------
    // Turnaround pass limit
    // ------------------------------------------------------------------
    // An entry waits on turnaround while it is ready but for direction.
    // After 8 column commands of the other direction pass it, that
    // direction is masked until the waiting one issues.
    logic                 rd_pick;
    logic                 wr_pick;
    logic [PASS_BITS-1:0] rd_passes;
    logic [PASS_BITS-1:0] wr_passes;

    assign rd_pick = col_pick & ~col_write;
    assign wr_pick = col_pick & col_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            wait_rd   <= 1'b0;
            wait_wr   <= 1'b0;
            rd_passes <= '0;
            wr_passes <= '0;
            rd_masked <= 1'b0;
            wr_masked <= 1'b0;
        end else begin
            wait_rd <= (|(entry_col_ok & ~entry_write & elig)) & ~rx_reset_core;
            wait_wr <= |(entry_col_ok & entry_write & elig);

            if (~wait_wr | wr_pick) begin
                rd_passes <= '0;
            end else if (rd_pick) begin
                rd_passes <= rd_passes + 1'b1;
            end
            if (~wait_rd | rd_pick) begin
                wr_passes <= '0;
            end else if (wr_pick) begin
                wr_passes <= wr_passes + 1'b1;
            end

            rd_masked <= wait_wr & ~wr_pick & (rd_masked | (rd_pick & (&rd_passes)));
            wr_masked <= wait_rd & ~rd_pick & (wr_masked | (wr_pick & (&wr_passes)));
        end
    end

    // ------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------
    // ACT2 takes the next cycle without a column command; a column can
    // slip between ACT1 and ACT2 but no row command can.
    opcode_t                   next_op;
    logic [BANKS-1:0]          pick_bank;
    logic [3:0]                pick_bank_code;
    logic [ROW_BITS-1:0]       pick_row;
    logic [COL_BITS-1:0]       pick_col;
    logic [WSLOT_BITS-1:0]     pick_slot;
    logic [ID_BITS-1:0]        pick_id;
    logic                      pick_last;

    always_comb begin
        if (act2_pending & ~col_pick) begin
            next_op = OP_ACT2;
        end else if (col_pick) begin
            if (col_write) begin
                next_op = col_auto ? OP_WRA : OP_WR;
            end else begin
                next_op = col_auto ? OP_RDA : OP_RD;
            end
        end else if (act_pick) begin
            next_op = OP_ACT1;
        end else if (row_pick) begin
            next_op = OP_PRE;
        end else if (prea) begin
            next_op = OP_PREA;
        end else if (refa) begin
            next_op = OP_REFA;
        end else begin
            next_op = OP_DES;
        end
    end

    assign pick_bank = col_bank | act_bank | pre_bank;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pick_bank_code[k] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
                if (b[k]) begin
                    pick_bank_code[k] = pick_bank_code[k] | pick_bank[b];
                end
            end
        end
    end

    always_comb begin
        pick_row  = '0;
        pick_col  = '0;
        pick_slot = '0;
        pick_id   = '0;
        pick_last = 1'b0;
        for (int i = 0; i < N; i++) begin
            pick_row  = pick_row | ({ROW_BITS{act_sel[i]}} & entry_row[i]);
            pick_col  = pick_col | ({COL_BITS{col_sel[i]}} & entry_col[i]);
            pick_slot = pick_slot | ({WSLOT_BITS{col_sel[i]}} & entry_slot[i]);
            pick_id   = pick_id | ({ID_BITS{col_sel[i]}} & entry_id[i]);
            pick_last = pick_last | (col_sel[i] & entry_last[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_op         <= OP_DES;
            cmd_row        <= '0;
            act2_pending   <= 1'b0;
            rd_issue_valid <= 1'b0;
        end else begin
            cmd_op         <= next_op;
            act2_pending   <= act_pick | (act2_pending & col_pick);
            rd_issue_valid <= rd_pick;
            if (act_pick) begin
                cmd_row <= pick_row;
            end
        end
    end

    always_ff @(posedge clk) begin
        cmd_bank       <= pick_bank_code;
        cmd_col        <= pick_col;
        cmd_wslot      <= pick_slot;
        rd_issue_class <= col_auto;
        rd_issue_slot  <= pick_slot[RSLOT_BITS-1:0];
        rd_issue_id    <= pick_id;
        rd_issue_last  <= pick_last;
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    a_col_onehot: assert property (@(posedge clk) disable iff (rst)
        $onehot0(col_sel));

    a_row_onehot: assert property (@(posedge clk) disable iff (rst)
        $onehot0(row_sel));

    a_act2_slot: assert property (@(posedge clk) disable iff (rst)
        act2_pending |-> ~row_pick & ~prea & ~refa);

    a_refresh_start: assert property (@(posedge clk) disable iff (rst)
        refresh_start |-> ~refa);

endmodule
