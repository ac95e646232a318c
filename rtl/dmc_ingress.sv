// ----------------------------------------------------------------------
// dmc_ingress.sv    Request slices, decode and reservations
// ----------------------------------------------------------------------

module dmc_ingress
    import dmc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  rst_n_sync,

    // Request ports
    input  logic                  st_req_valid,
    output logic                  st_req_ready,
    input  logic [63:0]           st_req_desc,
    input  logic                  cr_req_valid,
    output logic                  cr_req_ready,
    input  logic [63:0]           cr_req_desc,

    // Descriptor queues, index {channel, class, write}
    input  logic [7:0]            queue_room,
    output logic [7:0]            queue_push,
    output queue_entry_t          st_entry,
    output queue_entry_t          cr_entry,

    // Write order to the steering
    output logic                  rsv_valid,
    output logic                  rsv_channel,
    output logic [3:0]            rsv_len,
    output logic [WSLOT_BITS-1:0] rsv_slot,
    input  logic                  order_room,

    // Freed write-buffer slots
    input  logic                  wbuf_free_valid_a,
    input  logic [WSLOT_BITS-1:0] wbuf_free_slot_a,
    input  logic                  wbuf_free_valid_b,
    input  logic [WSLOT_BITS-1:0] wbuf_free_slot_b,

    // Freed reorder slots, index class
    input  logic [1:0]            rob_free_a,
    input  logic [1:0]            rob_free_b,

    // Last beats taken on the read-return port
    input  logic                  rr_done_valid,
    input  logic                  rr_done_class,
    input  logic [ID_BITS-1:0]    rr_done_id
);

    // ------------------------------------------------------------------
    // Register slices, port 0 streaming, port 1 critical
    // ------------------------------------------------------------------
    // The slices keep only the fields in use
    logic [45:0] st_head;
    logic [41:0] cr_head;
    logic [1:0]  head_valid;
    logic [1:0]  slice_take;

    dmc_reg_slice #(
        .WIDTH (46)
    ) u_st_slice (
        .clk           (clk),
        .rst           (rst),
        .rst_n_sync    (rst_n_sync),
        .in_valid      (st_req_valid),
        .in_ready      (st_req_ready),
        .in_data       (st_req_desc[63:18]),
        .in_allow_next (1'b1),
        .out_valid     (head_valid[0]),
        .out_ready     (slice_take[0]),
        .out_data      (st_head)
    );

    dmc_reg_slice #(
        .WIDTH (42)
    ) u_cr_slice (
        .clk           (clk),
        .rst           (rst),
        .rst_n_sync    (rst_n_sync),
        .in_valid      (cr_req_valid),
        .in_ready      (cr_req_ready),
        .in_data       ({cr_req_desc[63:34], cr_req_desc[29:18]}),
        .in_allow_next (1'b1),
        .out_valid     (head_valid[1]),
        .out_ready     (slice_take[1]),
        .out_data      (cr_head)
    );

    // ------------------------------------------------------------------
    // Decode of the slice heads
    // ------------------------------------------------------------------
    logic [1:0]          write;
    logic [1:0]          channel;
    logic [3:0]          bank    [2];
    logic [ROW_BITS-1:0] row     [2];
    logic [COL_BITS-1:0] col     [2];
    logic [3:0]          len     [2];
    logic [ID_BITS-1:0]  id      [2];
    logic [3:0]          id_hash [2];

    assign {write[0], channel[0], bank[0], row[0], col[0], len[0], id[0]} = st_head;
    assign {write[1], channel[1], bank[1], row[1], col[1], id[1]}         = cr_head;
    assign len[1] = 4'd0;

    for (genvar p = 0; p < 2; p++) begin : g_hash
        assign id_hash[p] = id[p][3:0] ^ id[p][7:4] ^ id[p][11:8];
    end

    // ------------------------------------------------------------------
    // Write acceptance order
    // ------------------------------------------------------------------
    // One bit a write held in the slices, 1 for the critical port
    logic [3:0] order;
    logic [2:0] order_count;
    logic       st_write_in;
    logic       cr_write_in;
    logic       write_take;
    logic [1:0] direct;

    assign st_write_in = st_req_valid & st_req_ready & st_req_desc[63];
    assign cr_write_in = cr_req_valid & cr_req_ready & cr_req_desc[63];

    always_ff @(posedge clk) begin
        if (rst) begin
            order_count <= '0;
        end else begin
            order_count <= order_count - 3'(write_take) + 3'(st_write_in) + 3'(cr_write_in);
        end
    end

    // Same-cycle acceptance puts the critical write first
    always_ff @(posedge clk) begin
        logic [3:0] shifted;
        logic [2:0] fill;
        shifted = write_take ? {1'b0, order[3:1]} : order;
        fill    = order_count - 3'(write_take);
        if (cr_write_in) begin
            shifted[fill[1:0]] = 1'b1;
            fill               = fill + 1'b1;
        end
        if (st_write_in) begin
            shifted[fill[1:0]] = 1'b0;
        end
        order <= shifted;
    end

    // ------------------------------------------------------------------
    // Write-buffer space, per channel
    // ------------------------------------------------------------------
    // The free window is rotated one cycle late from the busy map and
    // then shifted by the reservation or step of that cycle
    logic [WSLOT_BITS-1:0] wbuf_ptr    [2];
    logic [127:0]          crit_busy   [2];
    logic [127:0]          wbuf_busy   [2];
    logic [31:0]           wbuf_window [2];
    logic [4:0]            wbuf_shift  [2];
    logic [15:0]           wbuf_free   [2];
    logic [15:0]           need        [2];
    logic [1:0]            wbuf_ok;
    logic                  write_channel;
    logic [3:0]            write_len;
    logic [1:0]            write_take_channel;
    logic                  head_write;
    logic [15:0]           head_need;

    for (genvar c = 0; c < 2; c++) begin : g_wbuf_window
        assign wbuf_free[c] = 16'(wbuf_window[c] >> wbuf_shift[c]);
    end

    for (genvar p = 0; p < 2; p++) begin : g_wbuf_ok
        assign need[p]    = 16'((17'd2 << len[p]) - 17'd1);
        assign wbuf_ok[p] = &(wbuf_free[channel[p]] | ~need[p]);
    end

    assign write_take    = |(direct & write);
    assign write_channel = order[0] ? channel[1] : channel[0];
    assign write_len     = order[0] ? 4'd0 : len[0];
    assign head_write    = (order_count != '0) & head_valid[order[0]] & write[order[0]];
    assign head_need     = order[0] ? need[1] : need[0];

    for (genvar c = 0; c < 2; c++) begin : g_wbuf
        logic [255:0]          range_wide;
        logic [127:0]          range_mask;
        logic                  freed_valid;
        logic [WSLOT_BITS-1:0] freed_slot;
        logic [127:0]          freed_mask;
        logic [15:0]           blocked;
        logic [15:0]           first_busy;
        logic [3:0]            first_index;
        logic                  step_check;
        logic [3:0]            step_index;
        logic [WSLOT_BITS-1:0] step_slot;
        logic                  step;

        assign write_take_channel[c] = write_take & (write_channel == c[0]);

        assign range_wide = {240'd0, 16'((17'd2 << write_len) - 17'd1)} << wbuf_ptr[c];
        assign range_mask = range_wide[127:0] | range_wide[255:128];

        assign freed_valid = c ? wbuf_free_valid_b : wbuf_free_valid_a;
        assign freed_slot  = c ? wbuf_free_slot_b : wbuf_free_slot_a;
        assign freed_mask  = freed_valid ? (128'd1 << freed_slot) : '0;

        // Step over a held critical slot
        // A critical write can hold its slot until the next critical slot,
        // longer than the streaming writes take to wrap the buffer. When
        // the first busy slot in the way of the waiting write is such a
        // slot, the pointer steps past it. The check is registered to keep
        // the slot lookup off the reservation path.
        assign blocked    = ~wbuf_free[c] & head_need;
        assign first_busy = blocked & (~blocked + 16'd1);
        assign step_slot  = wbuf_ptr[c] + 7'(step_index);
        assign step       = step_check & crit_busy[c][step_slot] & ~write_take_channel[c];

        always_comb begin
            first_index = '0;
            for (int k = 0; k < 16; k++) begin
                first_index = first_index | ({4{first_busy[k]}} & 4'(k));
            end
        end

        always_ff @(posedge clk) begin
            step_index <= first_index;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                wbuf_ptr[c]    <= '0;
                wbuf_busy[c]   <= '0;
                crit_busy[c]   <= '0;
                wbuf_window[c] <= '0;
                wbuf_shift[c]  <= '0;
                step_check     <= 1'b0;
            end else begin
                wbuf_window[c] <= 32'({~wbuf_busy[c], ~wbuf_busy[c]} >> wbuf_ptr[c]);
                step_check     <= head_write & (write_channel == c[0]) & (|blocked) & ~step;
                if (write_take_channel[c]) begin
                    wbuf_ptr[c]   <= wbuf_ptr[c] + 7'(write_len) + 7'd1;
                    wbuf_shift[c] <= 5'(write_len) + 5'd1;
                    wbuf_busy[c]  <= (wbuf_busy[c] & ~freed_mask) | range_mask;
                end else if (step) begin
                    wbuf_ptr[c]   <= step_slot + 7'd1;
                    wbuf_shift[c] <= 5'(step_index) + 5'd1;
                    wbuf_busy[c]  <= wbuf_busy[c] & ~freed_mask;
                end else begin
                    wbuf_shift[c] <= '0;
                    wbuf_busy[c]  <= wbuf_busy[c] & ~freed_mask;
                end
                if (write_take_channel[c] & order[0]) begin
                    crit_busy[c] <= (crit_busy[c] & ~freed_mask) | range_mask;
                end else begin
                    crit_busy[c] <= crit_busy[c] & ~freed_mask;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Reads set aside, per port
    // ------------------------------------------------------------------
    // A read that cannot be taken leaves its slice for this buffer, so that
    // the writes behind it go on. A waiting read is taken once it can be and
    // no older waiting read of its port is for the same channel or has the
    // same ID hash. Later reads of the port to the same channel or with the
    // same ID hash wait behind it, and a write to its channel, bank and row
    // waits at the slice.
    localparam int ASIDE_DEPTH = 8;

    typedef struct packed {
        logic                channel;
        logic [3:0]          bank;
        logic [ROW_BITS-1:0] row;
        logic [COL_BITS-1:0] col;
        logic [3:0]          len;
        logic [ID_BITS-1:0]  id;
        logic [3:0]          hash;
    } aside_t;

    aside_t                 aside_entry   [2][ASIDE_DEPTH];
    logic [ASIDE_DEPTH-1:0] aside_used    [2];
    logic [ASIDE_DEPTH-1:0] aside_older   [2][ASIDE_DEPTH];
    logic [ASIDE_DEPTH-1:0] aside_behind  [2][ASIDE_DEPTH];
    logic [ASIDE_DEPTH-1:0] aside_match   [2];
    logic [ASIDE_DEPTH-1:0] aside_ready   [2];
    logic [ASIDE_DEPTH-1:0] aside_pick    [2];
    logic [ASIDE_DEPTH-1:0] aside_free    [2];
    logic [ASIDE_DEPTH-1:0] aside_slot    [2];
    aside_t                 aside_head    [2];
    logic [1:0]             aside_full;
    logic [1:0]             aside_go;
    logic [1:0]             aside_push;
    logic [1:0]             aside_order;
    logic [1:0]             aside_depend;

    for (genvar p = 0; p < 2; p++) begin : g_aside
        assign aside_full[p] = &aside_used[p];
        assign aside_free[p] = ~aside_used[p];
        assign aside_slot[p] = aside_free[p] & (~aside_free[p] + 1'b1);

        always_comb begin
            aside_depend[p] = 1'b0;
            for (int k = 0; k < ASIDE_DEPTH; k++) begin
                aside_match[p][k] = (aside_entry[p][k].channel == channel[p]) | (aside_entry[p][k].hash == id_hash[p]);
                aside_depend[p]   = aside_depend[p] | (aside_used[p][k] & (aside_entry[p][k].channel == channel[p])
                                                                       & (aside_entry[p][k].bank == bank[p])
                                                                       & (aside_entry[p][k].row == row[p]));
            end
            aside_order[p] = |(aside_used[p] & aside_match[p]);
        end

        // Oldest ready read
        always_comb begin
            aside_go[p]   = |aside_ready[p];
            aside_head[p] = '0;
            for (int k = 0; k < ASIDE_DEPTH; k++) begin
                aside_pick[p][k] = aside_ready[p][k] & ~|(aside_ready[p] & aside_older[p][k]);
                aside_head[p]    = aside_head[p] | ({$bits(aside_t){aside_pick[p][k]}} & aside_entry[p][k]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                aside_used[p] <= '0;
            end else begin
                aside_used[p] <= (aside_used[p] & ~aside_pick[p]) | (aside_slot[p] & {ASIDE_DEPTH{aside_push[p]}});
            end
        end

        // Age and order of each entry against the others
        // A new read is younger than every read that stays, and it waits
        // behind those for its channel or with its ID hash. The bits of its
        // place are cleared in the other rows, where they belonged to a read
        // that has left.
        for (genvar k = 0; k < ASIDE_DEPTH; k++) begin : g_age
            always_ff @(posedge clk) begin
                if (rst) begin
                    aside_older[p][k]  <= '0;
                    aside_behind[p][k] <= '0;
                end else if (aside_push[p] & aside_slot[p][k]) begin
                    aside_older[p][k]  <= aside_used[p] & ~aside_pick[p];
                    aside_behind[p][k] <= aside_used[p] & ~aside_pick[p] & aside_match[p];
                end else if (aside_push[p]) begin
                    aside_older[p][k]  <= aside_older[p][k] & ~aside_slot[p];
                    aside_behind[p][k] <= aside_behind[p][k] & ~aside_slot[p];
                end
            end

            always_ff @(posedge clk) begin
                if (aside_push[p] & aside_slot[p][k]) begin
                    aside_entry[p][k] <= '{channel: channel[p], bank: bank[p], row: row[p],
                                           col: col[p], len: len[p], id: id[p], hash: id_hash[p]};
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Descriptor taken into the queues, per port
    // ------------------------------------------------------------------
    logic [1:0]          take;
    logic [1:0]          take_write;
    logic [1:0]          take_channel;
    logic [3:0]          take_bank [2];
    logic [ROW_BITS-1:0] take_row  [2];
    logic [COL_BITS-1:0] take_col  [2];
    logic [3:0]          take_len  [2];
    logic [ID_BITS-1:0]  take_id   [2];
    logic [3:0]          take_hash [2];

    for (genvar p = 0; p < 2; p++) begin : g_taken
        assign take[p]         = aside_go[p] | direct[p];
        assign take_write[p]   = ~aside_go[p] & write[p];
        assign take_channel[p] = aside_go[p] ? aside_head[p].channel : channel[p];
        assign take_bank[p]    = aside_go[p] ? aside_head[p].bank : bank[p];
        assign take_row[p]     = aside_go[p] ? aside_head[p].row : row[p];
        assign take_col[p]     = aside_go[p] ? aside_head[p].col : col[p];
        assign take_len[p]     = aside_go[p] ? aside_head[p].len : len[p];
        assign take_id[p]      = aside_go[p] ? aside_head[p].id : id[p];
        assign take_hash[p]    = aside_go[p] ? aside_head[p].hash : id_hash[p];
    end

    // ------------------------------------------------------------------
    // Reorder space and sequence numbers, index {channel, class}
    // ------------------------------------------------------------------
    logic [RSLOT_BITS-1:0] rob_ptr  [4];
    logic [RSLOT_BITS:0]   rob_room [4];
    logic [SEQ_BITS-1:0]   seq      [4];
    logic [1:0]            rob_ok;

    for (genvar p = 0; p < 2; p++) begin : g_rob_ok
        assign rob_ok[p] = rob_room[{channel[p], p[0]}] > (RSLOT_BITS+1)'(len[p]);
    end

    for (genvar q = 0; q < 4; q++) begin : g_rob
        localparam int CLS = q % 2;
        logic                take_here;
        logic                read_here;
        logic                freed;
        logic [RSLOT_BITS:0] room_base;

        assign take_here = take[CLS] & (take_channel[CLS] == q[1]);
        assign read_here = take_here & ~take_write[CLS];
        assign freed     = q[1] ? rob_free_b[CLS] : rob_free_a[CLS];
        assign room_base = rob_room[q] + (RSLOT_BITS+1)'(freed);

        always_ff @(posedge clk) begin
            if (rst) begin
                rob_ptr[q]  <= '0;
                rob_room[q] <= (RSLOT_BITS+1)'(64);
                seq[q]      <= '0;
            end else begin
                if (read_here) begin
                    rob_ptr[q]  <= rob_ptr[q] + RSLOT_BITS'(take_len[CLS]) + 1'b1;
                    rob_room[q] <= room_base - (RSLOT_BITS+1)'(take_len[CLS]) - 1'b1;
                end else begin
                    rob_room[q] <= room_base;
                end
                if (take_here) begin
                    seq[q] <= seq[q] + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Read-ID table, per class and hash bucket
    // ------------------------------------------------------------------
    // A new read enters the table one cycle after its reservation and is
    // checked from the pending event meanwhile
    logic [6:0] id_count   [2][16];
    logic       id_channel [2][16];
    logic [1:0] inc_valid;
    logic [3:0] inc_hash   [2];
    logic [1:0] inc_channel;
    logic [3:0] dec_hash;
    logic [1:0] id_blocked;

    assign dec_hash = rr_done_id[3:0] ^ rr_done_id[7:4] ^ rr_done_id[11:8];

    for (genvar p = 0; p < 2; p++) begin : g_id_check
        logic table_busy;
        logic pending_busy;

        assign table_busy   = (id_count[p][id_hash[p]] != '0) & (id_channel[p][id_hash[p]] != channel[p]);
        assign pending_busy = inc_valid[p] & (inc_hash[p] == id_hash[p]) & (inc_channel[p] != channel[p]);
        assign id_blocked[p] = table_busy | pending_busy;
    end

    for (genvar k = 0; k < 2; k++) begin : g_id_class
        always_ff @(posedge clk) begin
            if (rst) begin
                inc_valid[k] <= 1'b0;
            end else begin
                inc_valid[k] <= take[k] & ~take_write[k];
            end
            inc_hash[k]    <= take_hash[k];
            inc_channel[k] <= take_channel[k];
        end

        for (genvar b = 0; b < 16; b++) begin : g_bucket
            logic inc;
            logic dec;
            assign inc = inc_valid[k] & (inc_hash[k] == 4'(b));
            assign dec = rr_done_valid & (rr_done_class == k[0]) & (dec_hash == 4'(b));

            always_ff @(posedge clk) begin
                if (rst) begin
                    id_count[k][b] <= '0;
                end else begin
                    id_count[k][b] <= id_count[k][b] + 7'(inc) - 7'(dec);
                end
                if (inc) begin
                    id_channel[k][b] <= inc_channel[k];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------
    // A waiting read goes ahead of the slice
    for (genvar p = 0; p < 2; p++) begin : g_aside_ready
        for (genvar k = 0; k < ASIDE_DEPTH; k++) begin : g_entry
            aside_t entry;
            logic   room;
            logic   rob_fit;
            logic   table_busy;
            logic   pending_busy;

            assign entry        = aside_entry[p][k];
            assign room         = queue_room[{entry.channel, p[0], 1'b0}];
            assign rob_fit      = rob_room[{entry.channel, p[0]}] > (RSLOT_BITS+1)'(entry.len);
            assign table_busy   = (id_count[p][entry.hash] != '0) & (id_channel[p][entry.hash] != entry.channel);
            assign pending_busy = inc_valid[p] & (inc_hash[p] == entry.hash) & (inc_channel[p] != entry.channel);

            assign aside_ready[p][k] = aside_used[p][k] & room & rob_fit & ~table_busy & ~pending_busy
                                     & ~|(aside_used[p] & aside_behind[p][k]);
        end
    end

    // A read goes to the buffer only when it cannot itself be taken
    for (genvar p = 0; p < 2; p++) begin : g_take
        logic room_here;
        logic write_ok;
        logic read_ok;
        assign room_here     = queue_room[{channel[p], p[0], write[p]}];
        assign write_ok      = wbuf_ok[p] & (order_count != '0) & (order[0] == p[0]) & order_room & ~aside_depend[p];
        assign read_ok       = rob_ok[p] & ~id_blocked[p] & ~aside_order[p];
        assign direct[p]     = head_valid[p] & room_here & ~aside_go[p] & (write[p] ? write_ok : read_ok);
        assign aside_push[p] = head_valid[p] & ~write[p] & ~(room_here & read_ok) & ~aside_full[p];
        assign slice_take[p] = direct[p] | aside_push[p];
    end

    always_comb begin
        queue_push = '0;
        queue_push[{take_channel[0], 1'b0, take_write[0]}] = take[0];
        queue_push[{take_channel[1], 1'b1, take_write[1]}] = take[1];
    end

    // ------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------
    function automatic queue_entry_t make_entry(
        input logic [ID_BITS-1:0]    entry_id,
        input logic [SEQ_BITS-1:0]   entry_seq,
        input logic [WSLOT_BITS-1:0] entry_slot,
        input logic [3:0]            entry_len,
        input logic [COL_BITS-1:0]   entry_col,
        input logic [ROW_BITS-1:0]   entry_row,
        input logic [3:0]            entry_bank
    );
        queue_entry_t entry;
        entry.unused = 2'b00;
        entry.id     = entry_id;
        entry.seq    = entry_seq;
        entry.slot   = entry_slot;
        entry.len    = entry_len;
        entry.col    = entry_col;
        entry.row    = entry_row;
        entry.bank   = entry_bank;
        return entry;
    endfunction

    logic [WSLOT_BITS-1:0] slot [2];

    for (genvar p = 0; p < 2; p++) begin : g_slot
        assign slot[p] = take_write[p] ? wbuf_ptr[take_channel[p]] : {1'b0, rob_ptr[{take_channel[p], p[0]}]};
    end

    assign st_entry = make_entry(take_id[0], seq[{take_channel[0], 1'b0}], slot[0], take_len[0], take_col[0],
                                 take_row[0], take_bank[0]);
    assign cr_entry = make_entry(take_id[1], seq[{take_channel[1], 1'b1}], slot[1], take_len[1], take_col[1],
                                 take_row[1], take_bank[1]);

    // ------------------------------------------------------------------
    // Reservation to the steering
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            rsv_valid <= 1'b0;
        end else begin
            rsv_valid <= write_take;
        end
        rsv_channel <= write_channel;
        rsv_len     <= write_len;
        rsv_slot    <= wbuf_ptr[write_channel];
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~(take[0] & take_write[0] & take[1] & take_write[1]));
    assert property (@(posedge clk) disable iff (rst) ~(head_valid[0] & write[0]) | (order_count != '0));
    assert property (@(posedge clk) disable iff (rst) ~(aside_push[0] & aside_full[0]) & ~(aside_push[1] & aside_full[1]));

    // Waiting reads of one channel or ID hash leave in age order
    for (genvar p = 0; p < 2; p++) begin : g_aside_check
        for (genvar k = 0; k < ASIDE_DEPTH; k++) begin : g_entry
            for (genvar j = 0; j < ASIDE_DEPTH; j++) begin : g_other
                if (j != k) begin : g_pair
                    assert property (@(posedge clk) disable iff (rst)
                        ~(aside_used[p][k] & aside_used[p][j]) | (aside_older[p][k][j] != aside_older[p][j][k]));
                    assert property (@(posedge clk) disable iff (rst)
                        ~(aside_pick[p][k] & aside_used[p][j] & aside_older[p][k][j])
                        | ((aside_entry[p][j].channel != aside_entry[p][k].channel)
                           & (aside_entry[p][j].hash != aside_entry[p][k].hash)));
                end
            end
        end
    end

endmodule
