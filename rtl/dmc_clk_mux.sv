// ----------------------------------------------------------------------
// dmc_clk_mux.sv    Functional and scan clock select
// ----------------------------------------------------------------------

module dmc_clk_mux (
    input  logic func_clk,
    input  logic test_clk,
    input  logic select_test,
    output logic clk_out
);

    logic select_func;

    // Kit cells are instantiated so that synthesis leaves the root alone
    INVx2_ASAP7_75t_L u_sel_inv (
        .A (select_test),
        .Y (select_func)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (func_clk),
        .A2 (select_func),
        .B1 (test_clk),
        .B2 (select_test),
        .Y  (clk_out)
    );

endmodule
