// ----------------------------------------------------------------------
// dmc_reset_sync.sv    Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module dmc_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_n_sync
);

    logic stage0;
    logic stage1;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage0 <= 1'b0;
            stage1 <= 1'b0;
        end else begin
            stage0 <= 1'b1;
            stage1 <= stage0;
        end
    end

    assign rst_n_sync = stage1;

endmodule
