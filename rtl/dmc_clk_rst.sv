// ----------------------------------------------------------------------
// dmc_clk_rst.sv    Core clock select, cfg_clk gate, reset synchronizers
// ----------------------------------------------------------------------

module dmc_clk_rst (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic rx_clk_a,
    input  logic rx_clk_b,

    // Each read-lane reset is both an asynchronous reset in its own domain
    // and synchronized data in the core
    /* verilator lint_off SYNCASYNCNET */
    input  logic rx_rst_a_n,
    input  logic rx_rst_b_n,
    /* verilator lint_on SYNCASYNCNET */

    output logic clk_core,
    output logic cfg_clk,
    output logic rst_n_cfg,
    output logic rst_core,
    output logic rst_rx_a,
    output logic rst_rx_fifo_a,
    output logic rx_reset_core_a,
    output logic rst_rx_b,
    output logic rst_rx_fifo_b,
    output logic rx_reset_core_b
);

    // ------------------------------------------------------------------
    // Core root clock
    // ------------------------------------------------------------------
    dmc_clk_mux u_core_mux (
        .func_clk    (core_clk),
        .test_clk    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (clk_core)
    );

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------
    logic core_rst_n_sync;

    dmc_reset_sync u_core_rst_sync (
        .clk         (clk_core),
        .rst_n_async (core_rst_n),
        .rst_n_sync  (core_rst_n_sync)
    );

    assign rst_core = ~core_rst_n_sync;

    // ------------------------------------------------------------------
    // cfg_clk divider and gate
    // ------------------------------------------------------------------

    // The divider is set asynchronously with the core reset so that the
    // gate passes every core edge while the reset is held, and cfg_clk
    // flops see the reset. It is released with the synchronized reset.
    logic cfg_enable;

    always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            cfg_enable <= 1'b1;
        end else begin
            cfg_enable <= ~cfg_enable;
        end
    end

    dmc_clk_gate u_cfg_gate (
        .clk         (clk_core),
        .enable      (cfg_enable),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // The AXI readies leave the block on cfg_clk, so their reset gate is
    // released on a cfg_clk edge; a core_clk copy would leave 3 ps there
    dmc_reset_sync u_cfg_rst_sync (
        .clk         (cfg_clk),
        .rst_n_async (core_rst_n),
        .rst_n_sync  (rst_n_cfg)
    );

    // ------------------------------------------------------------------
    // Read lane A resets
    // ------------------------------------------------------------------
    logic core_rst_a_n_sync;
    logic lane_rst_a_n_sync;
    logic lane_rst_a_n_core;

    dmc_reset_sync u_rx_a_core_rst_sync (
        .clk         (rx_clk_a),
        .rst_n_async (core_rst_n),
        .rst_n_sync  (core_rst_a_n_sync)
    );

    dmc_reset_sync u_rx_a_lane_rst_sync (
        .clk         (rx_clk_a),
        .rst_n_async (rx_rst_a_n),
        .rst_n_sync  (lane_rst_a_n_sync)
    );

    dmc_sync u_rx_a_rst_core_sync (
        .clk (clk_core),
        .d   (rx_rst_a_n),
        .q   (lane_rst_a_n_core)
    );

    assign rst_rx_fifo_a   = ~core_rst_a_n_sync;
    assign rst_rx_a        = ~core_rst_a_n_sync | ~lane_rst_a_n_sync;
    assign rx_reset_core_a = ~lane_rst_a_n_core;

    // ------------------------------------------------------------------
    // Read lane B resets
    // ------------------------------------------------------------------
    logic core_rst_b_n_sync;
    logic lane_rst_b_n_sync;
    logic lane_rst_b_n_core;

    dmc_reset_sync u_rx_b_core_rst_sync (
        .clk         (rx_clk_b),
        .rst_n_async (core_rst_n),
        .rst_n_sync  (core_rst_b_n_sync)
    );

    dmc_reset_sync u_rx_b_lane_rst_sync (
        .clk         (rx_clk_b),
        .rst_n_async (rx_rst_b_n),
        .rst_n_sync  (lane_rst_b_n_sync)
    );

    dmc_sync u_rx_b_rst_core_sync (
        .clk (clk_core),
        .d   (rx_rst_b_n),
        .q   (lane_rst_b_n_core)
    );

    assign rst_rx_fifo_b   = ~core_rst_b_n_sync;
    assign rst_rx_b        = ~core_rst_b_n_sync | ~lane_rst_b_n_sync;
    assign rx_reset_core_b = ~lane_rst_b_n_core;

endmodule
