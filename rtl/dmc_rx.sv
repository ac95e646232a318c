// ----------------------------------------------------------------------
// dmc_rx.sv    Read lane capture and clock-crossing FIFO
// ----------------------------------------------------------------------

module dmc_rx
    import dmc_pkg::*;
(
    // Read lane domain
    input  logic                   rx_clk,
    input  logic                   rst_rx,
    input  logic                   rst_rx_fifo,
    input  logic [63:0]            rx_rd0_dq,
    input  logic [7:0]             rx_rd0_dbi,
    input  logic [63:0]            rx_rd1_dq,
    input  logic [7:0]             rx_rd1_dbi,
    input  logic                   rx_rd_valid,

    // Core domain
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   rx_reset_core,
    output logic                   rx_burst_valid,
    output logic [BURST_BITS-1:0]  rx_burst_data
);

    localparam int DEPTH    = 8;
    localparam int PTR_BITS = 4;

    // ------------------------------------------------------------------
    // Capture flops
    // ------------------------------------------------------------------
    logic [63:0] capture_dq0;
    logic [7:0]  capture_dbi0;
    logic [63:0] capture_dq1;
    logic [7:0]  capture_dbi1;
    logic        capture_valid;

    always_ff @(posedge rx_clk) begin
        capture_dq0  <= rx_rd0_dq;
        capture_dbi0 <= rx_rd0_dbi;
        capture_dq1  <= rx_rd1_dq;
        capture_dbi1 <= rx_rd1_dbi;
    end

    always_ff @(posedge rx_clk) begin
        if (rst_rx) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= rx_rd_valid;
        end
    end

    // ------------------------------------------------------------------
    // DBI decode
    // ------------------------------------------------------------------
    logic [127:0] beat;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            beat[8*b +: 8]      = capture_dq0[8*b +: 8] ^ {8{capture_dbi0[b]}};
            beat[64 + 8*b +: 8] = capture_dq1[8*b +: 8] ^ {8{capture_dbi1[b]}};
        end
    end

    // ------------------------------------------------------------------
    // Burst assembly and FIFO write
    // ------------------------------------------------------------------

    // The first beat goes into the low half of the entry at the write
    // pointer, the second into the high half, and then the pointer moves.
    logic [BURST_BITS-1:0] fifo_data [DEPTH];
    logic                  second_beat;
    logic [PTR_BITS-1:0]   wr_ptr;
    logic [PTR_BITS-1:0]   wr_ptr_next;
    logic [PTR_BITS-1:0]   wr_gray;
    logic                  wr_push;

    assign wr_push     = capture_valid & second_beat;
    assign wr_ptr_next = wr_ptr + PTR_BITS'(1);

    always_ff @(posedge rx_clk) begin
        if (rst_rx) begin
            second_beat <= 1'b0;
        end else if (capture_valid) begin
            second_beat <= ~second_beat;
        end
    end

    always_ff @(posedge rx_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (capture_valid && wr_ptr[PTR_BITS-2:0] == (PTR_BITS-1)'(i)) begin
                if (second_beat) begin
                    fifo_data[i][255:128] <= beat;
                end else begin
                    fifo_data[i][127:0] <= beat;
                end
            end
        end
    end

    always_ff @(posedge rx_clk) begin
        if (rst_rx_fifo) begin
            wr_ptr  <= '0;
            wr_gray <= '0;
        end else if (wr_push) begin
            wr_ptr  <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    // ------------------------------------------------------------------
    // Write pointer crossing
    // ------------------------------------------------------------------
    logic [PTR_BITS-1:0] wr_gray_core;
    logic [PTR_BITS-1:0] wr_ptr_core;

    for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
        dmc_sync u_sync (
            .clk (clk),
            .d   (wr_gray[i]),
            .q   (wr_gray_core[i])
        );
    end

    always_comb begin
        wr_ptr_core[PTR_BITS-1] = wr_gray_core[PTR_BITS-1];
        for (int i = PTR_BITS - 2; i >= 0; i--) begin
            wr_ptr_core[i] = wr_ptr_core[i + 1] ^ wr_gray_core[i];
        end
    end

    // ------------------------------------------------------------------
    // FIFO read
    // ------------------------------------------------------------------

    // A read takes at most every other cycle, so the valid register
    // blocks the cycle after a read. In either reset the read pointer
    // follows the synchronized write pointer rather than clearing, to
    // avoid a pointer mismatch when the write side leaves its reset at
    // another time, and bursts arriving meanwhile are dropped.
    logic [PTR_BITS-1:0] rd_ptr;
    logic                rd_pop;

    assign rd_pop = rd_ptr != wr_ptr_core && !rx_burst_valid;

    always_ff @(posedge clk) begin
        if (rst || rx_reset_core) begin
            rd_ptr         <= wr_ptr_core;
            rx_burst_valid <= 1'b0;
        end else begin
            rx_burst_valid <= rd_pop;
            if (rd_pop) begin
                rd_ptr <= rd_ptr + PTR_BITS'(1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_pop) begin
            rx_burst_data <= fifo_data[rd_ptr[PTR_BITS-2:0]];
        end
    end

endmodule
