// ----------------------------------------------------------------------
// dmc_reorder.sv    In-flight reads and reorder buffers of a channel
// ----------------------------------------------------------------------

module dmc_reorder
    import dmc_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,

    // Read column commands from the compositor
    input  logic                             rd_issue_valid,
    input  logic                             rd_issue_class,
    input  logic [RSLOT_BITS-1:0]            rd_issue_slot,
    input  logic [ID_BITS-1:0]               rd_issue_id,
    input  logic                             rd_issue_last,

    // Read bursts from the read lanes
    input  logic                             rx_burst_valid,
    input  logic [BURST_BITS-1:0]            rx_burst_data,
    input  logic                             rx_reset_core,

    // Heads to the return arbiter, index class
    output logic [1:0]                       head_valid,
    output logic [1:0][BURST_BITS-1:0]       head_data,
    output logic [1:0][ID_BITS-1:0]          head_id,
    output logic [1:0]                       head_last,
    output logic [1:0]                       head_err,
    input  logic [1:0]                       head_take,

    // Returned slots to the ingress, index class
    output logic [1:0]                       free
);

    localparam int LIST_DEPTH = 32;
    localparam int LIST_BITS  = $clog2(LIST_DEPTH);
    localparam int SLOTS      = 1 << RSLOT_BITS;

    logic phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // ------------------------------------------------------------------
    // In-flight list of issued reads, {class, slot}
    // ------------------------------------------------------------------
    logic [RSLOT_BITS:0]  list_mem [LIST_DEPTH];
    logic [LIST_BITS-1:0] list_wr_ptr;
    logic [LIST_BITS-1:0] list_rd_ptr;
    logic [LIST_BITS:0]   list_count;
    logic                 list_pop;
    logic                 burst_in;
    logic                 drain;
    logic                 list_class;
    logic [RSLOT_BITS-1:0] list_slot;

    // A read-lane reset completes one listed read a cycle with an error,
    // well inside the minimum reset length
    assign burst_in = rx_burst_valid & ~rx_reset_core;
    assign drain    = rx_reset_core & (list_count != '0);
    assign list_pop = burst_in | drain;
    assign {list_class, list_slot} = list_mem[list_rd_ptr];

    always_ff @(posedge clk) begin
        if (rd_issue_valid) begin
            list_mem[list_wr_ptr] <= {rd_issue_class, rd_issue_slot};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            list_wr_ptr <= '0;
            list_rd_ptr <= '0;
            list_count  <= '0;
        end else begin
            if (rd_issue_valid) begin
                list_wr_ptr <= list_wr_ptr + 1'b1;
            end
            if (list_pop) begin
                list_rd_ptr <= list_rd_ptr + 1'b1;
            end
            list_count <= list_count + (LIST_BITS+1)'(rd_issue_valid) - (LIST_BITS+1)'(list_pop);
        end
    end

    // ------------------------------------------------------------------
    // Burst holding register, written to its macro in phase 0
    // ------------------------------------------------------------------
    logic                  hold_valid;
    logic                  hold_class;
    logic [RSLOT_BITS-1:0] hold_slot;
    logic [BURST_BITS-1:0] hold_data;
    logic                  hold_write;

    assign hold_write = hold_valid & ~phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= (hold_valid & ~hold_write) | burst_in;
        end
    end

    always_ff @(posedge clk) begin
        if (burst_in) begin
            hold_class <= list_class;
            hold_slot  <= list_slot;
            hold_data  <= rx_burst_data;
        end
    end

    // ------------------------------------------------------------------
    // Reorder buffers, one per class
    // ------------------------------------------------------------------
    logic [1:0]            ram_enable;
    logic [RSLOT_BITS-1:0] ram_addr  [2];
    logic [BURST_BITS-1:0] ram_rdata [2];
    logic [1:0]            head_valid_q;
    logic [1:0]            free_q;

    assign head_valid = head_valid_q;
    assign free       = free_q;

    dmc_sram_64x256 u_ram_st (
        .clk    (clk),
        .enable (ram_enable[0]),
        .write  (~phase),
        .addr   (ram_addr[0]),
        .wdata  (hold_data),
        .rdata  (ram_rdata[0])
    );

    dmc_sram_64x256 u_ram_cr (
        .clk    (clk),
        .enable (ram_enable[1]),
        .write  (~phase),
        .addr   (ram_addr[1]),
        .wdata  (hold_data),
        .rdata  (ram_rdata[1])
    );

    for (genvar c = 0; c < 2; c++) begin : g_class
        logic [SLOTS-1:0]      slot_ready;
        logic [SLOTS-1:0]      slot_err;
        logic [SLOTS-1:0]      slot_last;
        logic [ID_BITS-1:0]    slot_id [SLOTS];
        logic [SLOTS-1:0]      set_ready;
        logic [SLOTS-1:0]      ready_or_set;
        logic [RSLOT_BITS-1:0] next_ptr;
        logic [RSLOT_BITS-1:0] after_ptr;
        logic                  read_flag;
        logic                  read_now;
        logic                  land_pending;
        logic                  land;
        logic                  write_here;

        assign after_ptr  = next_ptr + 1'b1;
        assign write_here = hold_write & (hold_class == c[0]);
        assign read_now   = phase & read_flag;

        // Read data that finds the head full is dropped and read again
        assign land = land_pending & (~head_valid_q[c] | head_take[c]);

        always_comb begin
            set_ready = '0;
            if (write_here) begin
                set_ready[hold_slot] = 1'b1;
            end
            if (drain & (list_class == c[0])) begin
                set_ready[list_slot] = 1'b1;
            end
        end
        assign ready_or_set = slot_ready | set_ready;

        // Slot metadata
        always_ff @(posedge clk) begin
            if (rst) begin
                slot_ready <= '0;
            end else begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (set_ready[s]) begin
                        slot_ready[s] <= 1'b1;
                    end else if (land & (next_ptr == RSLOT_BITS'(s))) begin
                        slot_ready[s] <= 1'b0;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (rd_issue_valid & (rd_issue_class == c[0]) & (rd_issue_slot == RSLOT_BITS'(s))) begin
                    slot_id[s]   <= rd_issue_id;
                    slot_last[s] <= rd_issue_last;
                    slot_err[s]  <= 1'b0;
                end else if (drain & (list_class == c[0]) & (list_slot == RSLOT_BITS'(s))) begin
                    slot_err[s]  <= 1'b1;
                end
            end
        end

        // Return order
        always_ff @(posedge clk) begin
            if (rst) begin
                next_ptr     <= '0;
                read_flag    <= 1'b0;
                land_pending <= 1'b0;
                head_valid_q[c] <= 1'b0;
                free_q[c]    <= 1'b0;
            end else begin
                read_flag    <= land ? ready_or_set[after_ptr] : ready_or_set[next_ptr];
                land_pending <= read_now;
                free_q[c]    <= head_take[c];
                if (land) begin
                    next_ptr      <= after_ptr;
                    head_valid_q[c] <= 1'b1;
                end else if (head_take[c]) begin
                    head_valid_q[c] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (land) begin
                head_data[c] <= slot_err[next_ptr] ? '0 : ram_rdata[c];
                head_id[c]   <= slot_id[next_ptr];
                head_last[c] <= slot_last[next_ptr];
                head_err[c]  <= slot_err[next_ptr];
            end
        end

        assign ram_enable[c] = write_here | read_now;
        assign ram_addr[c]   = phase ? next_ptr : hold_slot;
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~burst_in | (list_count != '0));
    assert property (@(posedge clk) disable iff (rst) ~burst_in | ~hold_valid | hold_write);
    assert property (@(posedge clk) disable iff (rst) ~rd_issue_valid | list_pop | (list_count != (LIST_BITS+1)'(LIST_DEPTH)));

endmodule
