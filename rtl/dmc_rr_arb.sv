// ----------------------------------------------------------------------
// dmc_rr_arb.sv    Round-robin read return over four buffers
// ----------------------------------------------------------------------

module dmc_rr_arb
    import dmc_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst,

    // Reorder heads, index {channel, class}
    input  logic [3:0]                 head_valid,
    input  logic [3:0][BURST_BITS-1:0] head_data,
    input  logic [3:0][ID_BITS-1:0]    head_id,
    input  logic [3:0]                 head_last,
    input  logic [3:0]                 head_err,
    output logic [3:0]                 head_take,

    // Read-return port
    output logic                       rr_valid,
    input  logic                       rr_ready,
    output logic [BURST_BITS-1:0]      rr_data,
    output logic [ID_BITS-1:0]         rr_id,
    output logic                       rr_class,
    output logic                       rr_last,
    output logic                       rr_err,

    // Last beats taken, to the read-ID table
    output logic                       rr_done_valid,
    output logic                       rr_done_class,
    output logic [ID_BITS-1:0]         rr_done_id
);

    localparam int BEAT_BITS = BURST_BITS + ID_BITS + 3;

    // ------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------
    logic [1:0]           last_grant;
    logic                 slice_ready;
    logic                 grant_valid;
    logic [1:0]           grant;
    logic [BEAT_BITS-1:0] beat;

    always_comb begin
        grant_valid = 1'b0;
        grant       = last_grant;
        for (int k = 4; k >= 1; k--) begin
            if (head_valid[2'(last_grant + 2'(k))]) begin
                grant_valid = 1'b1;
                grant       = 2'(last_grant + 2'(k));
            end
        end
    end

    assign head_take = (grant_valid & slice_ready) ? (4'd1 << grant) : 4'd0;
    assign beat      = {head_data[grant], head_id[grant], grant[0], head_last[grant], head_err[grant]};

    always_ff @(posedge clk) begin
        if (rst) begin
            last_grant <= '0;
        end else if (grant_valid & slice_ready) begin
            last_grant <= grant;
        end
    end

    // ------------------------------------------------------------------
    // Return slice
    // ------------------------------------------------------------------
    dmc_reg_slice #(
        .WIDTH (BEAT_BITS)
    ) u_slice (
        .clk           (clk),
        .rst           (rst),
        .rst_n_sync    (1'b1),
        .in_valid      (grant_valid),
        .in_ready      (slice_ready),
        .in_data       (beat),
        .in_allow_next (1'b1),
        .out_valid     (rr_valid),
        .out_ready     (rr_ready),
        .out_data      ({rr_data, rr_id, rr_class, rr_last, rr_err})
    );

    // ------------------------------------------------------------------
    // Completed reads
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            rr_done_valid <= 1'b0;
        end else begin
            rr_done_valid <= rr_valid & rr_ready & rr_last;
        end
        rr_done_class <= rr_class;
        rr_done_id    <= rr_id;
    end

endmodule
