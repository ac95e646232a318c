// ----------------------------------------------------------------------
// dmc_wd_steer.sv    Write-data slice and steering to the buffers
// ----------------------------------------------------------------------

module dmc_wd_steer
    import dmc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  rst_n_sync,

    // Write-data port
    input  logic                  wd_valid,
    output logic                  wd_ready,
    input  logic [BURST_BITS-1:0] wd_data,

    // Write reservations from the ingress, in acceptance order
    input  logic                  rsv_valid,
    input  logic                  rsv_channel,
    input  logic [3:0]            rsv_len,
    input  logic [WSLOT_BITS-1:0] rsv_slot,
    output logic                  order_room,

    // Beats to the write buffers
    input  logic [1:0]            hold_ready_a,
    input  logic [1:0]            hold_ready_b,
    output logic                  beat_valid_a,
    output logic                  beat_valid_b,
    output logic [WSLOT_BITS-1:0] beat_slot,
    output logic [BURST_BITS-1:0] beat_data,
    output logic                  beat_last,
    output logic [WSLOT_BITS-1:0] beat_first
);

    localparam int ORDER_DEPTH = 32;
    localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

    // ------------------------------------------------------------------
    // Beat credit
    // ------------------------------------------------------------------
    // A beat is taken only against a reservation already made, so the
    // port never runs ahead of its descriptors
    logic       port_take;
    logic [8:0] owed;
    logic [8:0] owed_added;
    logic       credit_next;

    assign port_take   = wd_valid & wd_ready;
    assign owed_added  = owed + (rsv_valid ? 9'(rsv_len) + 9'd1 : 9'd0);
    assign credit_next = (owed_added >= 9'd2) | ((owed_added != 9'd0) & ~port_take);

    always_ff @(posedge clk) begin
        if (rst) begin
            owed <= '0;
        end else begin
            owed <= owed_added - 9'(port_take);
        end
    end

    // ------------------------------------------------------------------
    // Data slice
    // ------------------------------------------------------------------
    logic                  head_valid;
    logic                  head_take;

    dmc_reg_slice #(
        .WIDTH (BURST_BITS)
    ) u_slice (
        .clk           (clk),
        .rst           (rst),
        .rst_n_sync    (rst_n_sync),
        .in_valid      (wd_valid),
        .in_ready      (wd_ready),
        .in_data       (wd_data),
        .in_allow_next (credit_next),
        .out_valid     (head_valid),
        .out_ready     (head_take),
        .out_data      (beat_data)
    );

    // ------------------------------------------------------------------
    // Order FIFO of reserved writes
    // ------------------------------------------------------------------
    logic [WSLOT_BITS+4:0] order_mem [ORDER_DEPTH];
    logic [ORDER_BITS-1:0] order_wr_ptr;
    logic [ORDER_BITS-1:0] order_rd_ptr;
    logic [ORDER_BITS:0]   order_count;
    logic                  order_pop;

    always_ff @(posedge clk) begin
        if (rsv_valid) begin
            order_mem[order_wr_ptr] <= {rsv_channel, rsv_len, rsv_slot};
        end
    end

    // Room covers the reservation in flight and one more
    always_ff @(posedge clk) begin
        if (rst) begin
            order_wr_ptr <= '0;
            order_rd_ptr <= '0;
            order_count  <= '0;
            order_room   <= 1'b0;
        end else begin
            if (rsv_valid) begin
                order_wr_ptr <= order_wr_ptr + 1'b1;
            end
            if (order_pop) begin
                order_rd_ptr <= order_rd_ptr + 1'b1;
            end
            order_count <= order_count + (ORDER_BITS+1)'(rsv_valid) - (ORDER_BITS+1)'(order_pop);
            order_room  <= order_count <= (ORDER_BITS+1)'(ORDER_DEPTH - 3);
        end
    end

    // ------------------------------------------------------------------
    // Current write
    // ------------------------------------------------------------------
    logic                  cur_valid;
    logic                  cur_channel;
    logic [3:0]            cur_len;
    logic [3:0]            beat_index;
    logic [WSLOT_BITS-1:0] cur_first;
    logic [WSLOT_BITS-1:0] cur_slot;
    logic                  cur_ready;
    logic                  cur_done;

    assign beat_slot  = cur_slot;
    assign cur_ready  = cur_channel ? hold_ready_b[beat_slot[0]] : hold_ready_a[beat_slot[0]];
    assign head_take  = head_valid & cur_valid & cur_ready;
    assign beat_last  = (beat_index == cur_len);
    assign beat_first = cur_first;
    assign cur_done   = head_take & beat_last;
    assign order_pop  = (cur_done | ~cur_valid) & (order_count != '0);

    assign beat_valid_a = head_take & ~cur_channel;
    assign beat_valid_b = head_take & cur_channel;

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_valid  <= 1'b0;
            beat_index <= '0;
        end else begin
            if (cur_done | ~cur_valid) begin
                cur_valid <= order_count != '0;
            end
            if (head_take) begin
                beat_index <= beat_last ? 4'd0 : beat_index + 1'b1;
            end
        end
    end

    // The first slot comes with the reservation, since the allocation
    // pointer can step over slots held by critical writes
    always_ff @(posedge clk) begin
        if (order_pop) begin
            {cur_channel, cur_len, cur_first} <= order_mem[order_rd_ptr];
            cur_slot                          <= order_mem[order_rd_ptr][WSLOT_BITS-1:0];
        end else if (head_take) begin
            cur_slot <= cur_slot + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~rsv_valid | (order_count != (ORDER_BITS+1)'(ORDER_DEPTH)));
    assert property (@(posedge clk) disable iff (rst) ~head_valid | cur_valid | (order_count != '0));

endmodule
