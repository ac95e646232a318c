// ----------------------------------------------------------------------
// dmc_sync.sv    Two-stage synchronizer for one bit
// ----------------------------------------------------------------------

module dmc_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage0;
    logic stage1;

    always_ff @(posedge clk) begin
        stage0 <= d;
        stage1 <= stage0;
    end

    assign q = stage1;

endmodule
