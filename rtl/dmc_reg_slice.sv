// ----------------------------------------------------------------------
// dmc_reg_slice.sv    Two-entry register slice
// ----------------------------------------------------------------------

module dmc_reg_slice #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             rst_n_sync,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_allow_next,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             ready_q;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             accept;
    logic             release_head;
    logic             skid_valid_next;

    assign in_ready     = ready_q & rst_n_sync;
    assign accept       = in_valid & in_ready;
    assign release_head = out_ready | ~out_valid;

    // The skid entry fills only while the head is held
    assign skid_valid_next = release_head ? 1'b0 : (skid_valid | accept);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            ready_q    <= in_allow_next & ~skid_valid_next;
            if (release_head) begin
                out_valid <= skid_valid | accept;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (release_head) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (~release_head & ~skid_valid) begin
            skid_data <= in_data;
        end
    end

endmodule
