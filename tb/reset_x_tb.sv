// ----------------------------------------------------------------------
// reset_x_tb.sv    Known control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD  = 0.833;
    localparam real RX_A_PERIOD  = 0.8330;
    localparam real RX_B_PERIOD  = 0.8337;
    localparam real SCAN_PERIOD  = 10.0;
    localparam int  RESET_CYCLES = 64;

    // The internal resets leave through two-flop synchronizers, two cycles
    // after the port in the core and cfg_clk domains and two rx_clk cycles in
    // the read lanes, and the first cfg_clk edge out of reset comes one cycle
    // later. Sampling starts once all of that is over, so a ready that is
    // gated by its synchronized reset shows its own register.
    localparam int  FIRST_CYCLE  = 8;
    localparam int  CHECK_CYCLES = 500;

    // ------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic         rx_clk_a;
    logic         rx_clk_b;
    logic         rx_rst_a_n;
    logic         rx_rst_b_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic         st_req_valid;
    logic         st_req_ready;
    logic [63:0]  st_req_desc;
    logic         cr_req_valid;
    logic         cr_req_ready;
    logic [63:0]  cr_req_desc;
    logic         wd_valid;
    logic         wd_ready;
    logic [255:0] wd_data;
    logic         rr_valid;
    logic         rr_ready;
    logic [255:0] rr_data;
    logic [11:0]  rr_id;
    logic         rr_class;
    logic         rr_last;
    logic         rr_err;

    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_phase;

    logic         tx_clk_a_ca,  tx_clk_b_ca;
    logic [15:0]  tx_a_ca,      tx_b_ca;
    logic         tx_clk_a_wd0, tx_clk_b_wd0;
    logic [63:0]  tx_a_wd0_dq,  tx_b_wd0_dq;
    logic [7:0]   tx_a_wd0_dmi, tx_b_wd0_dmi;
    logic         tx_a_wd0_en,  tx_b_wd0_en;
    logic         tx_clk_a_wd1, tx_clk_b_wd1;
    logic [63:0]  tx_a_wd1_dq,  tx_b_wd1_dq;
    logic [7:0]   tx_a_wd1_dmi, tx_b_wd1_dmi;
    logic         tx_a_wd1_en,  tx_b_wd1_en;
    logic [63:0]  rx_a_rd0_dq,  rx_b_rd0_dq;
    logic [7:0]   rx_a_rd0_dbi, rx_b_rd0_dbi;
    logic [63:0]  rx_a_rd1_dq,  rx_b_rd1_dq;
    logic [7:0]   rx_a_rd1_dbi, rx_b_rd1_dbi;
    logic         rx_a_rd_valid, rx_b_rd_valid;

    dmc dut (.*);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        core_clk = 0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        rx_clk_a = 0;
        #0.117;
        forever #(RX_A_PERIOD / 2.0) rx_clk_a = ~rx_clk_a;
    end

    initial begin
        rx_clk_b = 0;
        #0.291;
        forever #(RX_B_PERIOD / 2.0) rx_clk_b = ~rx_clk_b;
    end

    initial begin
        scan_clk = 0;
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end

    int core_edges = 0;
    int rx_a_edges = 0;
    int rx_b_edges = 0;
    always @(posedge core_clk) core_edges++;
    always @(posedge rx_clk_a) rx_a_edges++;
    always @(posedge rx_clk_b) rx_b_edges++;

    // ------------------------------------------------------------------
    // Idle inputs
    // ------------------------------------------------------------------

    initial begin
        core_rst_n = 0;
        rx_rst_a_n = 0;
        rx_rst_b_n = 0;

        scan_mode = 0;
        scan_en   = 0;
        scan_in   = '0;

        st_req_valid = 0;
        st_req_desc  = '0;
        cr_req_valid = 0;
        cr_req_desc  = '0;
        wd_valid     = 0;
        wd_data      = '0;
        rr_ready     = 0;

        axi_awvalid = 0;
        axi_awaddr  = '0;
        axi_wvalid  = 0;
        axi_wdata   = '0;
        axi_wstrb   = '0;
        axi_bready  = 0;
        axi_arvalid = 0;
        axi_araddr  = '0;
        axi_rready  = 0;

        rx_a_rd0_dq = '0;  rx_a_rd0_dbi = '0;  rx_a_rd1_dq = '0;  rx_a_rd1_dbi = '0;  rx_a_rd_valid = 0;
        rx_b_rd0_dq = '0;  rx_b_rd0_dbi = '0;  rx_b_rd1_dq = '0;  rx_b_rd1_dbi = '0;  rx_b_rd_valid = 0;
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    int    error_count = 0;
    int    unknown_samples [string];
    string failed_names = "";

    function automatic void check(string name, logic [15:0] value, int width, int cycle);
        string bits;
        if (!$isunknown(value)) return;
        error_count++;
        if (!unknown_samples.exists(name)) begin
            unknown_samples[name] = 0;
            failed_names = {failed_names, " ", name};
            bits = $sformatf("%b", value);
            $display("RESET-X unknown: %s = %s at cycle %0d after release", name, bits.substr(16 - width, 15),
                     cycle);
        end
        unknown_samples[name]++;
    endfunction

    `define CHECK_KNOWN(signal) check(`"signal`", signal, $bits(signal), cycle);

    // Taken while core_clk is high, where a forwarded clock shows its gate
    function automatic void check_outputs(int cycle);
        `CHECK_KNOWN(st_req_ready)
        `CHECK_KNOWN(cr_req_ready)
        `CHECK_KNOWN(wd_ready)
        `CHECK_KNOWN(rr_valid)

        `CHECK_KNOWN(axi_awready)
        `CHECK_KNOWN(axi_wready)
        `CHECK_KNOWN(axi_bvalid)
        `CHECK_KNOWN(axi_bresp)
        `CHECK_KNOWN(axi_arready)
        `CHECK_KNOWN(axi_rvalid)
        `CHECK_KNOWN(axi_rresp)
        `CHECK_KNOWN(axi_phase)

        `CHECK_KNOWN(tx_clk_a_ca)
        `CHECK_KNOWN(tx_a_ca)
        `CHECK_KNOWN(tx_clk_a_wd0)
        `CHECK_KNOWN(tx_a_wd0_en)
        `CHECK_KNOWN(tx_clk_a_wd1)
        `CHECK_KNOWN(tx_a_wd1_en)
        `CHECK_KNOWN(tx_clk_b_ca)
        `CHECK_KNOWN(tx_b_ca)
        `CHECK_KNOWN(tx_clk_b_wd0)
        `CHECK_KNOWN(tx_b_wd0_en)
        `CHECK_KNOWN(tx_clk_b_wd1)
        `CHECK_KNOWN(tx_b_wd1_en)

        `CHECK_KNOWN(scan_out)
    endfunction

    `undef CHECK_KNOWN

    // ------------------------------------------------------------------
    // Reset and sampling
    // ------------------------------------------------------------------

    initial begin
        while (core_edges < RESET_CYCLES || rx_a_edges < RESET_CYCLES || rx_b_edges < RESET_CYCLES)
            @(negedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1;
        rx_rst_a_n = 1;
        rx_rst_b_n = 1;
        $display("reset-x: resets released after %0d core, %0d rx_clk_a and %0d rx_clk_b cycles", core_edges,
                 rx_a_edges, rx_b_edges);

        for (int cycle = 1; cycle < FIRST_CYCLE + CHECK_CYCLES; cycle++) begin
            @(posedge core_clk);
            #(CORE_PERIOD / 4.0);
            if (cycle >= FIRST_CYCLE) check_outputs(cycle);
        end

        $display("reset-x: 25 control outputs sampled in cycles %0d to %0d after release", FIRST_CYCLE,
                 FIRST_CYCLE + CHECK_CYCLES - 1);
        if (error_count != 0) $display("RESET-X FAIL: %0d unknown samples on%s", error_count, failed_names);
        else                  $display("RESET-X PASS");
        $finish;
    end

endmodule
