// ----------------------------------------------------------------------
// dmc_cmd_tx.sv    Command lane and write lanes of one channel
// ----------------------------------------------------------------------

module dmc_cmd_tx
    import dmc_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   run,
    input  logic [3:0]             wl,

    // Command from the compositor
    input  opcode_t                cmd_op,
    input  logic [3:0]             cmd_bank,
    input  logic [ROW_BITS-1:0]    cmd_row,
    input  logic [COL_BITS-1:0]    cmd_col,
    input  logic [WSLOT_BITS-1:0]  cmd_wslot,

    // Write buffer
    output logic                   wbuf_rd_req,
    output logic [WSLOT_BITS-1:0]  wbuf_rd_slot,
    input  logic                   wbuf_rd_valid,
    input  logic [BURST_BITS-1:0]  wbuf_rd_data,

    // Lanes
    output logic                   tx_clk_ca,
    output logic [15:0]            tx_ca,
    output logic                   tx_clk_wd0,
    output logic [63:0]            tx_wd0_dq,
    output logic [7:0]             tx_wd0_dmi,
    output logic                   tx_wd0_en,
    output logic                   tx_clk_wd1,
    output logic [63:0]            tx_wd1_dq,
    output logic [7:0]             tx_wd1_dmi,
    output logic                   tx_wd1_en
);

    localparam int WL_MIN       = 4;
    localparam int DELAY_STAGES = 12;

    // ------------------------------------------------------------------
    // Lane clock gates
    // ------------------------------------------------------------------
    // After RUN clears, the clocks run on while a command or a write is
    // in the pipeline, so that every word and the idle word after it
    // leave on a forwarded edge.
    logic                    run_q;
    logic                    cmd_write;
    logic [DELAY_STAGES-1:0] delay_valid;
    logic [2:0]              req_age;
    logic [1:0]              drain_tail;
    logic                    lanes_busy;

    assign lanes_busy = (cmd_op != OP_DES) | (|delay_valid) | (|req_age[1:0]) | (|drain_tail);

    always_ff @(posedge clk) begin
        if (rst) begin
            run_q <= 1'b0;
        end else begin
            run_q <= run | lanes_busy;
        end
    end

    // The last two burst stages sit among the lane flops, so the enable
    // reads this copy of them instead, which is kept out of the lane band.
    // It has no reset, so that synthesis does not merge it with the burst
    // schedule; a core reset clears it through req_age within two cycles.
    always_ff @(posedge clk) begin
        drain_tail <= {drain_tail[0], req_age[1]};
    end

    dmc_clk_gate u_gate_ca (
        .clk         (clk),
        .enable      (run_q),
        .test_enable (scan_en),
        .gated_clk   (tx_clk_ca)
    );

    dmc_clk_gate u_gate_wd0 (
        .clk         (clk),
        .enable      (run_q),
        .test_enable (scan_en),
        .gated_clk   (tx_clk_wd0)
    );

    dmc_clk_gate u_gate_wd1 (
        .clk         (clk),
        .enable      (run_q),
        .test_enable (scan_en),
        .gated_clk   (tx_clk_wd1)
    );

    // ------------------------------------------------------------------
    // Command word
    // ------------------------------------------------------------------
    logic [15:0] ca_word;

    always_comb begin
        ca_word      = '0;
        ca_word[3:0] = cmd_op;
        case (cmd_op)
            OP_ACT1: begin
                ca_word[7:4]  = cmd_bank;
                ca_word[13:8] = cmd_row[17:12];
            end
            OP_ACT2: begin
                ca_word[7:4]  = cmd_row[3:0];
                ca_word[15:8] = cmd_row[11:4];
            end
            OP_RD, OP_RDA, OP_WR, OP_WRA: begin
                ca_word[7:4]  = cmd_bank;
                ca_word[13:8] = cmd_col;
            end
            OP_PRE: begin
                ca_word[7:4] = cmd_bank;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_ca <= '0;
        end else begin
            tx_ca <= ca_word;
        end
    end

    // ------------------------------------------------------------------
    // Write delay line
    // ------------------------------------------------------------------

    // A write enters at stage WL - 4 and leaves stage 0 as the request,
    // WL - 3 cycles after the command. Its data returns 2 or 3 cycles
    // later, and the first beat enters the lane flops 3 cycles after the
    // request, so it reaches the pins WL cycles after the command.
    // A stage loads only when a write enters it, so that a write already
    // in the line keeps its latency when TIMING_WL changes.
    logic [DELAY_STAGES-1:0][WSLOT_BITS-1:0] delay_slot;

    assign cmd_write = cmd_op == OP_WR || cmd_op == OP_WRA;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DELAY_STAGES; i++) begin
            if (rst) begin
                delay_valid[i] <= 1'b0;
            end else if (wl == 4'(i + WL_MIN) && cmd_write) begin
                delay_valid[i] <= 1'b1;
            end else if (i == DELAY_STAGES - 1) begin
                delay_valid[i] <= 1'b0;
            end else begin
                delay_valid[i] <= delay_valid[i + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DELAY_STAGES; i++) begin
            if (wl == 4'(i + WL_MIN) && cmd_write) begin
                delay_slot[i] <= cmd_wslot;
            end else if (i < DELAY_STAGES - 1) begin
                delay_slot[i] <= delay_slot[i + 1];
            end
        end
    end

    assign wbuf_rd_req  = delay_valid[0];
    assign wbuf_rd_slot = delay_slot[0];

    // ------------------------------------------------------------------
    // Burst schedule
    // ------------------------------------------------------------------
    logic       beat0;
    logic       beat1;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_age <= '0;
            beat1   <= 1'b0;
        end else begin
            req_age <= {req_age[1:0], wbuf_rd_req};
            beat1   <= beat0;
        end
    end

    assign beat0 = req_age[2];

    // ------------------------------------------------------------------
    // Burst holding register
    // ------------------------------------------------------------------
    logic [BURST_BITS-1:0] burst;

    always_ff @(posedge clk) begin
        if (wbuf_rd_valid) begin
            burst <= wbuf_rd_data;
        end
    end

    // ------------------------------------------------------------------
    // Lane data with write DBI
    // ------------------------------------------------------------------

    // Data that returns 3 cycles after its request goes straight into the
    // lane flops as the first beat.
    logic [127:0] beat_data;
    logic [127:0] lane_dq;
    logic [15:0]  lane_dmi;

    always_comb begin
        if (beat0 && wbuf_rd_valid) begin
            beat_data = wbuf_rd_data[127:0];
        end else if (beat0) begin
            beat_data = burst[127:0];
        end else begin
            beat_data = burst[255:128];
        end
    end

    function automatic logic invert_byte(input logic [7:0] data);
        logic [3:0] ones;
        ones = '0;
        for (int i = 0; i < 8; i++) begin
            ones = ones + 4'(data[i]);
        end
        return ones > 4'd4;
    endfunction

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            lane_dmi[b]       = invert_byte(beat_data[8*b +: 8]);
            lane_dq[8*b +: 8] = beat_data[8*b +: 8] ^ {8{lane_dmi[b]}};
        end
    end

    always_ff @(posedge clk) begin
        if (beat0 || beat1) begin
            tx_wd0_dq  <= lane_dq[63:0];
            tx_wd0_dmi <= lane_dmi[7:0];
            tx_wd1_dq  <= lane_dq[127:64];
            tx_wd1_dmi <= lane_dmi[15:8];
        end else begin
            tx_wd0_dq  <= '0;
            tx_wd0_dmi <= '0;
            tx_wd1_dq  <= '0;
            tx_wd1_dmi <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_wd0_en <= 1'b0;
            tx_wd1_en <= 1'b0;
        end else begin
            tx_wd0_en <= beat0 | beat1;
            tx_wd1_en <= beat0 | beat1;
        end
    end

    // ------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) !(wbuf_rd_req && req_age[0]));
    assert property (@(posedge clk) disable iff (rst) !wbuf_rd_valid || req_age[1] || req_age[2]);

endmodule
