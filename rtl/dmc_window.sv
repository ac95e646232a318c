// ----------------------------------------------------------------------
// dmc_window.sv    Scheduling window of one channel
// ----------------------------------------------------------------------

module dmc_window
    import dmc_pkg::*;
#(
    parameter int WINDOW_ENTRIES = 32
) (
    input  logic                                          clk,
    input  logic                                          rst,

    // Queue heads
    input  logic                                          st_rd_head_valid,
    input  queue_entry_t                                  st_rd_head,
    output logic                                          st_rd_pop,
    input  logic                                          st_wr_head_valid,
    input  queue_entry_t                                  st_wr_head,
    output logic                                          st_wr_pop,
    input  logic                                          cr_rd_head_valid,
    input  queue_entry_t                                  cr_rd_head,
    output logic                                          cr_rd_pop,
    input  logic                                          cr_wr_head_valid,
    input  queue_entry_t                                  cr_wr_head,
    output logic                                          cr_wr_pop,
    input  logic                                          st_rd_pending,
    input  logic                                          st_wr_pending,
    input  logic                                          cr_rd_pending,
    input  logic                                          cr_wr_pending,

    // Read pushes into the queues
    input  logic                                          st_rd_push,
    input  logic [3:0]                                    st_rd_push_bank,
    input  logic                                          cr_rd_push,
    input  logic [3:0]                                    cr_rd_push_bank,

    // Searches of the read queues for a write head
    output logic                                          st_find_req,
    output logic                                          cr_find_req,
    output logic [3:0]                                    st_find_bank,
    output logic [ROW_BITS-1:0]                           st_find_row,
    output logic [SEQ_BITS-1:0]                           st_find_seq,
    output logic [3:0]                                    cr_find_bank,
    output logic [ROW_BITS-1:0]                           cr_find_row,
    output logic [SEQ_BITS-1:0]                           cr_find_seq,
    input  logic                                          st_find_done,
    input  logic                                          st_find_hit,
    input  logic                                          cr_find_done,
    input  logic                                          cr_find_hit,

    // Read-lane reset of this channel, as the core sees it
    input  logic                                          rx_reset_core,

    // Write buffer
    input  logic                                          wr_done_valid,
    input  logic [WSLOT_BITS-1:0]                         wr_done_slot,
    input  logic [(1 << WSLOT_BITS)-1:0]                  wr_done_map,

    // Frame sequencer
    input  logic                                          carry_open,
    input  logic                                          crit_slot_ended,

    // Bank state and registered command
    input  logic [BANKS-1:0]                              bank_open,
    input  logic [BANKS-1:0][ROW_BITS-1:0]                open_row,
    input  opcode_t                                       cmd_op,
    input  logic [3:0]                                    cmd_bank,
    input  logic [ROW_BITS-1:0]                           cmd_row,

    // Picks of this cycle
    input  logic [WINDOW_ENTRIES-1:0]                     col_sel,
    input  logic [WINDOW_ENTRIES-1:0]                     act_sel,
    input  logic [BANKS-1:0]                              close_bank,

    // Entries
    output logic [WINDOW_ENTRIES-1:0]                     entry_valid,
    output logic [WINDOW_ENTRIES-1:0]                     entry_crit,
    output logic [WINDOW_ENTRIES-1:0]                     entry_write,
    output logic [WINDOW_ENTRIES-1:0]                     entry_carry,
    output logic [WINDOW_ENTRIES-1:0]                     entry_rowhit,
    output logic [WINDOW_ENTRIES-1:0]                     entry_col_ok,
    output logic [WINDOW_ENTRIES-1:0]                     entry_last,
    output logic [WINDOW_ENTRIES-1:0][BANKS-1:0]          entry_bank,
    output logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       entry_row,
    output logic [WINDOW_ENTRIES-1:0][COL_BITS-1:0]       entry_col,
    output logic [WINDOW_ENTRIES-1:0][WSLOT_BITS-1:0]     entry_slot,
    output logic [WINDOW_ENTRIES-1:0][ID_BITS-1:0]        entry_id,
    output logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] entry_older,
    output logic [BANKS-1:0]                              carry_bank,
    output logic [BANKS-1:0]                              hit_st,
    output logic [BANKS-1:0]                              hit_cr
);

    localparam int N           = WINDOW_ENTRIES;
    localparam int COUNT_BITS  = $clog2(N + 1);
    localparam int CLASS_LIMIT = N - 4;
    localparam int CLASS_READS = N - 5;
    localparam int READ_LIMIT  = N - 2;
    localparam int QUEUED_BITS = 9;
    localparam int HIT_BITS    = 3;

    function automatic logic seq_older(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
        logic [SEQ_BITS-1:0] diff;
        diff = a - b;
        return diff[SEQ_BITS-1];
    endfunction

    // ------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------
    logic [N-1:0]                 valid_q;
    logic [N-1:0]                 crit_q;
    logic [N-1:0]                 write_q;
    logic [N-1:0]                 carry_q;
    logic [N-1:0]                 rowhit_q;
    logic [N-1:0]                 wok_q;
    logic [N-1:0]                 behind_q;
    logic [N-1:0][BANKS-1:0]      bank_q;
    logic [N-1:0][ROW_BITS-1:0]   row_q;
    logic [N-1:0][COL_BITS-1:0]   col_q;
    logic [N-1:0][3:0]            len_q;
    logic [N-1:0][WSLOT_BITS-1:0] slot_q;
    logic [N-1:0][ID_BITS-1:0]    id_q;

    logic [N-1:0]                 act_q;
    logic [BANKS-1:0]             close_q;
    logic                         st_room;
    logic                         st_rd_room;
    logic                         cr_room;
    logic                         cr_rd_room;
    logic                         rd_room;

    logic [N-1:0][N-1:0]          same_row;
    logic [N-1:0][N-1:0]          conflict;

    // ------------------------------------------------------------------
    // Reads waiting in the queues, by bank
    // ------------------------------------------------------------------
    logic [BANKS-1:0][QUEUED_BITS-1:0] st_rd_queued;
    logic [BANKS-1:0][QUEUED_BITS-1:0] cr_rd_queued;
    logic [BANKS-1:0]                  st_rd_none;
    logic [BANKS-1:0]                  cr_rd_none;

    always_ff @(posedge clk) begin
        if (rst) begin
            st_rd_queued <= '0;
            cr_rd_queued <= '0;
            st_rd_none   <= '1;
            cr_rd_none   <= '1;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                logic [QUEUED_BITS-1:0] st_next;
                logic [QUEUED_BITS-1:0] cr_next;

                st_next = st_rd_queued[b] + QUEUED_BITS'(st_rd_push && st_rd_push_bank == 4'(b))
                                              - QUEUED_BITS'(st_rd_pop && st_rd_head.bank == 4'(b));
                cr_next = cr_rd_queued[b] + QUEUED_BITS'(cr_rd_push && cr_rd_push_bank == 4'(b))
                                              - QUEUED_BITS'(cr_rd_pop && cr_rd_head.bank == 4'(b));
                st_rd_queued[b] <= st_next;
                cr_rd_queued[b] <= cr_next;
                st_rd_none[b]   <= (st_next == '0);
                cr_rd_none[b]   <= (cr_next == '0);
            end
        end
    end

    // ------------------------------------------------------------------
    // Head choice
    // ------------------------------------------------------------------
    // Reads wait in their queue through a read-lane reset, and reads that
    // were inserted before it leave every class room for a write. A write
    // passes an older read head that cannot go in when no read of its class
    // waits in the queue for its bank, or when a search of the read queue
    // finds no older read of its bank and row.
    logic         cr_rd_first;
    logic         st_rd_first;
    logic         rd_allowed;
    logic         cr_rd_blocked;
    logic         st_rd_blocked;
    logic         cr_take_rd;
    logic         cr_take_wr;
    logic         st_take_rd;
    logic         st_take_wr;
    logic         free_any;
    logic         insert_cr;
    logic         insert_st;
    logic [N-1:0] free;
    logic [N-1:0] ins_hot;

    assign cr_rd_first = cr_rd_head_valid & (~cr_wr_head_valid | seq_older(cr_rd_head.seq, cr_wr_head.seq));
    assign st_rd_first = st_rd_head_valid & (~st_wr_head_valid | seq_older(st_rd_head.seq, st_wr_head.seq));

    assign rd_allowed    = rd_room & ~rx_reset_core;
    assign cr_rd_blocked = ~(rd_allowed & cr_room & cr_rd_room);
    assign st_rd_blocked = ~(rd_allowed & st_room & st_rd_room);

    // Search state of each write head
    logic cr_wr_clear;
    logic cr_wr_held;
    logic st_wr_clear;
    logic st_wr_held;
    logic cr_find_want;
    logic st_find_want;

    assign cr_find_want = cr_wr_head_valid & cr_rd_first & cr_rd_blocked & ~cr_rd_none[cr_wr_head.bank]
                        & ~cr_wr_clear & ~cr_wr_held;
    assign st_find_want = st_wr_head_valid & st_rd_first & st_rd_blocked & ~st_rd_none[st_wr_head.bank]
                        & ~st_wr_clear & ~st_wr_held;

    // A queue whose head is being refilled may hold an older entry than the
    // other queue's head, so neither head is taken until it shows
    logic cr_rd_hidden;
    logic cr_wr_hidden;
    logic st_rd_hidden;
    logic st_wr_hidden;

    assign cr_rd_hidden = cr_rd_pending & ~cr_rd_head_valid;
    assign cr_wr_hidden = cr_wr_pending & ~cr_wr_head_valid;
    assign st_rd_hidden = st_rd_pending & ~st_rd_head_valid;
    assign st_wr_hidden = st_wr_pending & ~st_wr_head_valid;

    assign cr_take_rd = cr_rd_first & ~cr_rd_blocked & ~cr_wr_hidden;
    assign cr_take_wr = cr_wr_head_valid & cr_room & ~cr_rd_hidden
                      & (~cr_rd_first | (cr_rd_blocked & (cr_rd_none[cr_wr_head.bank] | cr_wr_clear)));
    assign st_take_rd = st_rd_first & ~st_rd_blocked & ~st_wr_hidden;
    assign st_take_wr = st_wr_head_valid & st_room & ~st_rd_hidden
                      & (~st_rd_first | (st_rd_blocked & (st_rd_none[st_wr_head.bank] | st_wr_clear)));

    assign free      = ~valid_q;
    assign free_any  = |free;
    assign insert_cr = free_any & (cr_take_rd | cr_take_wr);
    assign insert_st = free_any & ~(cr_take_rd | cr_take_wr) & (st_take_rd | st_take_wr);
    assign ins_hot   = free & (~free + 1'b1) & {N{insert_cr | insert_st}};

    assign cr_rd_pop = insert_cr & cr_take_rd;
    assign cr_wr_pop = insert_cr & ~cr_take_rd;
    assign st_rd_pop = insert_st & st_take_rd;
    assign st_wr_pop = insert_st & ~st_take_rd;

    // A search runs one cycle behind its request. A result is kept until its
    // write head leaves, and a hit until a read of the class leaves too.
    always_ff @(posedge clk) begin
        if (rst) begin
            cr_find_req <= 1'b0;
            st_find_req <= 1'b0;
            cr_wr_clear <= 1'b0;
            cr_wr_held  <= 1'b0;
            st_wr_clear <= 1'b0;
            st_wr_held  <= 1'b0;
        end else begin
            cr_find_req <= cr_find_want & ~cr_wr_pop & ~cr_rd_pop;
            st_find_req <= st_find_want & ~st_wr_pop & ~st_rd_pop;
            cr_wr_clear <= ~cr_wr_pop & (cr_wr_clear | (cr_find_req & cr_find_want & cr_find_done & ~cr_find_hit));
            cr_wr_held  <= ~cr_wr_pop & ~cr_rd_pop
                         & (cr_wr_held | (cr_find_req & cr_find_want & cr_find_done & cr_find_hit));
            st_wr_clear <= ~st_wr_pop & (st_wr_clear | (st_find_req & st_find_want & st_find_done & ~st_find_hit));
            st_wr_held  <= ~st_wr_pop & ~st_rd_pop
                         & (st_wr_held | (st_find_req & st_find_want & st_find_done & st_find_hit));
        end
    end

    always_ff @(posedge clk) begin
        cr_find_bank <= cr_wr_head.bank;
        cr_find_row  <= cr_wr_head.row;
        cr_find_seq  <= cr_wr_head.seq;
        st_find_bank <= st_wr_head.bank;
        st_find_row  <= st_wr_head.row;
        st_find_seq  <= st_wr_head.seq;
    end

    // ------------------------------------------------------------------
    // New entry
    // ------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    queue_entry_t          new_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  new_crit;
    logic                  new_write;
    logic [BANKS-1:0]      new_bank;
    logic [ROW_BITS-1:0]   ref_row;
    logic                  new_rowhit;
    logic                  new_wok;
    logic                  new_carry;
    logic [N-1:0]          new_same_bank;
    logic [N-1:0]          new_match;
    logic [N-1:0]          new_conflict;
    logic                  new_behind;

    always_comb begin
        if (cr_take_rd | cr_take_wr) begin
            new_entry = cr_take_rd ? cr_rd_head : cr_wr_head;
        end else begin
            new_entry = st_take_rd ? st_rd_head : st_wr_head;
        end
    end

    assign new_crit  = cr_take_rd | cr_take_wr;
    assign new_write = new_crit ? ~cr_take_rd : ~st_take_rd;
    assign new_bank  = BANKS'(1) << new_entry.bank;

    // An ACT registered last cycle is not yet in the open-row table
    assign ref_row    = (cmd_op == OP_ACT1 && cmd_bank == new_entry.bank) ? cmd_row : open_row[new_entry.bank];
    assign new_rowhit = bank_open[new_entry.bank] & (ref_row == new_entry.row);

    assign new_wok   = ~new_write | wr_done_map[new_entry.slot] | (wr_done_valid & (wr_done_slot == new_entry.slot));
    assign new_carry = new_crit & carry_open;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            new_same_bank[j] = |(bank_q[j] & new_bank);
            new_match[j]     = new_same_bank[j] & (row_q[j] == new_entry.row);
            new_conflict[j]  = new_match[j] & (crit_q[j] == new_crit) & (write_q[j] | new_write);
        end
    end

    // A streaming entry behind an older streaming entry for another row
    assign new_behind = ~new_crit & (|(valid_q & ~crit_q & new_same_bank & ~new_match));

    // ------------------------------------------------------------------
    // Pair matrices, one bit a pair
    // ------------------------------------------------------------------
    // entry_older[i][j] is set when entry j is older than entry i
    for (genvar i = 0; i < N; i++) begin : g_row
        assign entry_older[i][i] = 1'b0;
        assign same_row[i][i]    = 1'b1;
        assign conflict[i][i]    = 1'b0;

        for (genvar j = i + 1; j < N; j++) begin : g_pair
            logic i_older;
            logic same;
            logic depend;

            always_ff @(posedge clk) begin
                if (ins_hot[i]) begin
                    i_older <= 1'b0;
                    same    <= new_match[j];
                    depend  <= new_conflict[j];
                end else if (ins_hot[j]) begin
                    i_older <= 1'b1;
                    same    <= new_match[i];
                    depend  <= new_conflict[i];
                end
            end

            assign entry_older[j][i] = i_older;
            assign entry_older[i][j] = ~i_older;
            assign same_row[i][j]    = same;
            assign same_row[j][i]    = same;
            assign conflict[i][j]    = depend;
            assign conflict[j][i]    = depend;
        end
    end

    // ------------------------------------------------------------------
    // Row-hit, dependency and retirement
    // ------------------------------------------------------------------
    // Row-hit updates land one cycle after their pick. Every timer is at
    // least two cycles and a row pick masks row commands for a cycle, so
    // the stale bit cannot be acted on.
    logic [N-1:0]     dep_blocked;
    logic [N-1:0]     row_set;
    logic [N-1:0]     row_clear;
    logic [N-1:0]     rowhit_kept;
    logic [N-1:0]     last;
    logic [N-1:0]     retire;
    logic [N-1:0]     hit_masked;
    logic [BANKS-1:0] hit_block;
    logic [N-1:0]     awake;

    // A read cannot issue in a read-lane reset, so it neither keeps its row
    // open, nor holds back other rows of its bank, nor holds a carried bank
    assign awake = write_q | {N{~rx_reset_core}};

    always_comb begin
        for (int i = 0; i < N; i++) begin
            dep_blocked[i] = |(valid_q & conflict[i] & entry_older[i]);
            row_set[i]     = |(act_q & same_row[i]);
            row_clear[i]   = |(bank_q[i] & close_q);
            rowhit_kept[i] = (rowhit_q[i] & ~row_clear[i]) | row_set[i];
            last[i]        = (len_q[i] == 4'd0);
            hit_masked[i]  = behind_q[i] & (|(bank_q[i] & hit_block));
        end
    end

    assign retire = col_sel & last;

    // ------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
            act_q   <= '0;
            close_q <= '0;
        end else begin
            valid_q <= ins_hot | (valid_q & ~retire);
            act_q   <= act_sel;
            close_q <= close_bank;
        end
    end

    for (genvar i = 0; i < N; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (ins_hot[i]) begin
                crit_q[i]   <= new_crit;
                write_q[i]  <= new_write;
                carry_q[i]  <= new_carry;
                rowhit_q[i] <= new_rowhit;
                wok_q[i]    <= new_wok;
                behind_q[i] <= new_behind;
                bank_q[i]   <= new_bank;
                row_q[i]    <= new_entry.row;
                col_q[i]    <= new_entry.col;
                len_q[i]    <= new_entry.len;
                slot_q[i]   <= new_entry.slot;
                id_q[i]     <= new_entry.id;
            end else begin
                carry_q[i]  <= carry_q[i] | (crit_slot_ended & crit_q[i]);
                behind_q[i] <= behind_q[i] & ~act_q[i];
                rowhit_q[i] <= rowhit_kept[i];
                wok_q[i]    <= wok_q[i] | (wr_done_valid & (wr_done_slot == slot_q[i]));
                if (col_sel[i]) begin
                    col_q[i]  <= col_q[i] + 1'b1;
                    len_q[i]  <= len_q[i] - 1'b1;
                    slot_q[i] <= slot_q[i] + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Row hits passing a waiting entry
    // ------------------------------------------------------------------
    // Counted from the registered command, one cycle after the pick. A
    // column pick clears every column flag for a cycle, so the mask still
    // lands before the next column command can be picked.
    logic                           pass_col_q;
    logic [BANKS-1:0]               miss_st;
    logic [BANKS-1:0]               pass_bank;
    logic [BANKS-1:0][HIT_BITS-1:0] hit_passes;

    always_comb begin
        miss_st = '0;
        for (int i = 0; i < N; i++) begin
            miss_st = miss_st | ({BANKS{valid_q[i] & ~crit_q[i] & ~rowhit_kept[i] & awake[i]}} & bank_q[i]);
        end
        miss_st   = miss_st & bank_open;
        pass_bank = miss_st & ({BANKS{pass_col_q}} & (BANKS'(1) << cmd_bank));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_col_q <= 1'b0;
            hit_passes <= '0;
            hit_block  <= '0;
        end else begin
            pass_col_q <= |(col_sel & behind_q);
            for (int b = 0; b < BANKS; b++) begin
                if (~miss_st[b]) begin
                    hit_passes[b] <= '0;
                end else if (pass_bank[b]) begin
                    hit_passes[b] <= hit_passes[b] + 1'b1;
                end
                hit_block[b] <= miss_st[b] & (hit_block[b] | (pass_bank[b] & (&hit_passes[b])));
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank summaries and room
    // ------------------------------------------------------------------
    // A fresh insertion blocks a PRE of its bank for a cycle whether or
    // not it hits, which keeps the row compare out of this path.
    logic [BANKS-1:0]      carry_bank_next;
    logic [BANKS-1:0]      hit_st_next;
    logic [BANKS-1:0]      hit_cr_next;
    logic [COUNT_BITS-1:0] st_count;
    logic [COUNT_BITS-1:0] st_rd_count;
    logic [COUNT_BITS-1:0] cr_count;
    logic [COUNT_BITS-1:0] cr_rd_count;
    logic [COUNT_BITS:0]   rd_count;
    logic [N-1:0]          st_valid;
    logic [N-1:0]          st_rd_valid;
    logic [N-1:0]          cr_valid;
    logic [N-1:0]          cr_rd_valid;
    logic                  new_read;

    assign st_valid    = valid_q & ~crit_q;
    assign st_rd_valid = st_valid & ~write_q;
    assign cr_valid    = valid_q & crit_q;
    assign cr_rd_valid = cr_valid & ~write_q;
    assign new_read    = ~new_write;
    assign rd_count    = st_rd_count + cr_rd_count;

    // Counts include this cycle's insertion but not its retirements, so a
    // limit is never passed
    always_comb begin
        carry_bank_next = {BANKS{insert_cr & carry_open}} & new_bank;
        hit_st_next     = {BANKS{insert_st}} & new_bank;
        hit_cr_next     = {BANKS{insert_cr}} & new_bank;
        st_count        = COUNT_BITS'(insert_st);
        st_rd_count     = COUNT_BITS'(insert_st & new_read);
        cr_count        = COUNT_BITS'(insert_cr);
        cr_rd_count     = COUNT_BITS'(insert_cr & new_read);
        for (int i = 0; i < N; i++) begin
            carry_bank_next = carry_bank_next | ({BANKS{valid_q[i] & awake[i] & (carry_q[i] | (crit_slot_ended & crit_q[i]))}} & bank_q[i]);
            hit_st_next     = hit_st_next | ({BANKS{valid_q[i] & awake[i] & ~crit_q[i] & rowhit_kept[i] & ~hit_masked[i] & ~dep_blocked[i]}} & bank_q[i]);
            hit_cr_next     = hit_cr_next | ({BANKS{valid_q[i] & awake[i] & crit_q[i] & rowhit_kept[i]}} & bank_q[i]);
            st_count        = st_count + COUNT_BITS'(st_valid[i]);
            st_rd_count     = st_rd_count + COUNT_BITS'(st_rd_valid[i]);
            cr_count        = cr_count + COUNT_BITS'(cr_valid[i]);
            cr_rd_count     = cr_rd_count + COUNT_BITS'(cr_rd_valid[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            carry_bank <= '0;
            hit_st     <= '0;
            hit_cr     <= '0;
            st_room    <= 1'b1;
            st_rd_room <= 1'b1;
            cr_room    <= 1'b1;
            cr_rd_room <= 1'b1;
            rd_room    <= 1'b1;
        end else begin
            carry_bank <= carry_bank_next;
            hit_st     <= hit_st_next;
            hit_cr     <= hit_cr_next;
            st_room    <= (st_count < COUNT_BITS'(CLASS_LIMIT));
            st_rd_room <= (st_rd_count < COUNT_BITS'(CLASS_READS));
            cr_room    <= (cr_count < COUNT_BITS'(CLASS_LIMIT));
            cr_rd_room <= (cr_rd_count < COUNT_BITS'(CLASS_READS));
            rd_room    <= (rd_count < (COUNT_BITS + 1)'(READ_LIMIT));
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------
    assign entry_valid  = valid_q;
    assign entry_crit   = crit_q;
    assign entry_write  = write_q;
    assign entry_carry  = carry_q;
    assign entry_rowhit = rowhit_q;
    assign entry_col_ok = valid_q & rowhit_q & wok_q & ~dep_blocked & ~hit_masked;
    assign entry_last   = last;
    assign entry_bank   = bank_q;
    assign entry_row    = row_q;
    assign entry_col    = col_q;
    assign entry_slot   = slot_q;
    assign entry_id     = id_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    a_crit_rd_single: assert property (@(posedge clk) disable iff (rst)
        cr_rd_head_valid |-> cr_rd_head.len == 4'd0);

    a_crit_wr_single: assert property (@(posedge clk) disable iff (rst)
        cr_wr_head_valid |-> cr_wr_head.len == 4'd0);

    a_col_valid: assert property (@(posedge clk) disable iff (rst)
        (col_sel & ~valid_q) == '0);

    a_col_unmasked: assert property (@(posedge clk) disable iff (rst)
        (col_sel & hit_masked) == '0);

endmodule
