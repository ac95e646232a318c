// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam int  EXTRA       = 8;
    localparam int  GATE_CYCLES = 16;
    localparam int  DOMAINS     = 3;

    logic        core_clk  = 1'b0;
    logic        scan_clk  = 1'b0;
    logic        rx_clk_a  = 1'b0;
    logic        rx_clk_b  = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [15:0] scan_in   = '0;
    wire  [15:0] scan_out;

    // Only scan, clock and reset ports are driven; shift ignores the rest
    dmc u_dmc (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .rx_clk_a   (rx_clk_a),
        .rx_rst_a_n (1'b1),
        .rx_clk_b   (rx_clk_b),
        .rx_rst_b_n (1'b1)
    );

    // ----------------------------------------------------------------------
    // Stimulus and check state
    // ----------------------------------------------------------------------

    bit          history  [CHAINS][$];
    bit   [31:0] pattern  [CHAINS];
    int          compared [CHAINS];
    int          errors   [CHAINS];
    int          unknowns [CHAINS];
    int          domain_cycles [DOMAINS];
    int          total_cycles;
    int          gate_errors;
    int          failures;

    function automatic bit next_bit(int chain);
        bit [31:0] state = pattern[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain] = state;
        return state[0];
    endfunction

    task automatic clock_edges(bit [DOMAINS-1:0] running, bit with_core);
        #(HALF_PERIOD);
        scan_clk = running[0];
        rx_clk_a = running[1];
        rx_clk_b = running[2];
        core_clk = with_core;
        #(HALF_PERIOD);
        scan_clk = 1'b0;
        rx_clk_a = 1'b0;
        rx_clk_b = 1'b0;
        core_clk = 1'b0;
    endtask

    function automatic string clock_name(int domain);
        return domain == 0 ? "scan_clk" : (domain == 1 ? "rx_clk_a" : "rx_clk_b");
    endfunction

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------

    // Every domain runs until its longest chain plus EXTRA cycles have been
    // shifted; each chain is compared from the cycle its first bit arrives
    initial begin
        bit [DOMAINS-1:0] running;
        int               length;

        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            if (LENGTH[chain] + EXTRA > domain_cycles[CLOCK[chain]])
                domain_cycles[CLOCK[chain]] = LENGTH[chain] + EXTRA;
        end
        foreach (domain_cycles[domain])
            if (domain_cycles[domain] > total_cycles)
                total_cycles = domain_cycles[domain];

        for (int cycle = 0; cycle <= total_cycles; cycle++) begin

            // Sample after `cycle` rising edges
            for (int chain = 0; chain < CHAINS; chain++) begin
                length = LENGTH[chain];
                if (cycle >= length && length > 0 && cycle <= domain_cycles[CLOCK[chain]]) begin
                    compared[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknowns[chain]++;
                    else if (scan_out[chain] !== (history[chain][cycle - length] ^ INVERT[chain][0]))
                        errors[chain]++;
                end
            end

            // Next bit on every chain still shifting
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < domain_cycles[CLOCK[chain]]) begin
                    history[chain].push_back(next_bit(chain));
                    scan_in[chain] = history[chain][cycle];
                end
            end

            if (cycle < total_cycles) begin
                for (int domain = 0; domain < DOMAINS; domain++)
                    running[domain] = cycle < domain_cycles[domain];
                clock_edges(running, 1'b0);
            end
        end

        // Scan outputs held low outside test
        scan_mode = 1'b0;
        #1;
        for (int cycle = 0; cycle < GATE_CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = next_bit(chain);
            clock_edges('1, 1'b1);
            if ($isunknown(scan_out) || scan_out !== '0)
                gate_errors++;
        end

        // ----------------------------------------------------------------------
        // Results
        // ----------------------------------------------------------------------

        for (int chain = 0; chain < CHAINS; chain++) begin
            bit pass;
            pass = STRUCTURE_OK[chain] == 1 && LENGTH[chain] == TRACED[chain] && compared[chain] > EXTRA
                   && errors[chain] == 0 && unknowns[chain] == 0;
            failures += !pass;
            $display("chain %2d  %s  report %4d  traced %4d  %s  compared %0d  mismatch %0d  unknown %0d  %s",
                     chain, clock_name(CLOCK[chain]), LENGTH[chain], TRACED[chain],
                     INVERT[chain] ? "inverted" : "true    ", compared[chain], errors[chain], unknowns[chain],
                     pass ? "pass" : "FAIL");
        end
        failures += gate_errors != 0;
        $display("gate      scan_mode=0  %2d cycles  scan_out nonzero or unknown %2d  %s",
                 GATE_CYCLES, gate_errors, gate_errors == 0 ? "pass" : "FAIL");
        if (failures != 0) begin
            $display("SCAN FAIL");
            $fatal(1, "%0d scan checks failed", failures);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
