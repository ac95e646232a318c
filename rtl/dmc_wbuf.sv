// ----------------------------------------------------------------------
// dmc_wbuf.sv    Write buffer of one channel
// ----------------------------------------------------------------------

module dmc_wbuf
    import dmc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,

    // Beats from the steering
    input  logic                  beat_valid,
    input  logic [WSLOT_BITS-1:0] beat_slot,
    input  logic [BURST_BITS-1:0] beat_data,
    input  logic                  beat_last,
    input  logic [WSLOT_BITS-1:0] beat_first,
    output logic [1:0]            hold_ready,

    // Completed writes to the window
    output logic                  wr_done_valid,
    output logic [WSLOT_BITS-1:0] wr_done_slot,
    output logic [127:0]          wr_done_map,

    // Reads for the command transmitter
    input  logic                  wbuf_rd_req,
    input  logic [WSLOT_BITS-1:0] wbuf_rd_slot,
    output logic                  wbuf_rd_valid,
    output logic [BURST_BITS-1:0] wbuf_rd_data,

    // Freed slots to the ingress
    output logic                  free_valid,
    output logic [WSLOT_BITS-1:0] free_slot
);

    // ------------------------------------------------------------------
    // Holding registers, index 0 even slots, 1 odd slots
    // ------------------------------------------------------------------
    logic                  phase;
    logic [1:0]            write_phase;
    logic [1:0]            hold_valid;
    logic [BURST_BITS-1:0] hold_data  [2];
    logic [5:0]            hold_addr  [2];
    logic [1:0]            hold_last;
    logic [WSLOT_BITS-1:0] hold_first [2];
    logic [1:0]            mem_write;

    // The even macro writes in phase 0, the odd one in phase 1
    assign write_phase = {phase, ~phase};
    assign hold_ready  = ~hold_valid | write_phase;
    assign mem_write   = hold_valid & write_phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase      <= 1'b0;
            hold_valid <= 2'b00;
        end else begin
            phase <= ~phase;
            for (int p = 0; p < 2; p++) begin
                hold_valid[p] <= (hold_valid[p] & ~mem_write[p]) | (beat_valid & (beat_slot[0] == p[0]));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (beat_valid & (beat_slot[0] == p[0])) begin
                hold_data[p]  <= beat_data;
                hold_addr[p]  <= beat_slot[WSLOT_BITS-1:1];
                hold_last[p]  <= beat_last;
                hold_first[p] <= beat_first;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------
    // A request in the wrong phase for its macro waits one cycle
    logic                  pend_valid;
    logic [WSLOT_BITS-1:0] pend_slot;
    logic                  req_now;
    logic                  read_now;
    logic [WSLOT_BITS-1:0] read_slot;
    logic [1:0]            mem_read;
    logic                  land_valid;
    logic                  land_odd;

    assign req_now   = wbuf_rd_req & (wbuf_rd_slot[0] ^ phase);
    assign read_now  = req_now | pend_valid;
    assign read_slot = pend_valid ? pend_slot : wbuf_rd_slot;
    assign mem_read  = {read_now & read_slot[0], read_now & ~read_slot[0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            pend_valid    <= 1'b0;
            land_valid    <= 1'b0;
            wbuf_rd_valid <= 1'b0;
            free_valid    <= 1'b0;
        end else begin
            pend_valid    <= wbuf_rd_req & ~req_now;
            land_valid    <= read_now;
            wbuf_rd_valid <= land_valid;
            free_valid    <= read_now;
        end
    end

    always_ff @(posedge clk) begin
        if (wbuf_rd_req) begin
            pend_slot <= wbuf_rd_slot;
        end
        land_odd  <= read_slot[0];
        free_slot <= read_slot;
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    logic [BURST_BITS-1:0] ram_rdata [2];

    dmc_sram_64x256 u_ram_even (
        .clk    (clk),
        .enable (mem_write[0] | mem_read[0]),
        .write  (write_phase[0]),
        .addr   (write_phase[0] ? hold_addr[0] : read_slot[WSLOT_BITS-1:1]),
        .wdata  (hold_data[0]),
        .rdata  (ram_rdata[0])
    );

    dmc_sram_64x256 u_ram_odd (
        .clk    (clk),
        .enable (mem_write[1] | mem_read[1]),
        .write  (write_phase[1]),
        .addr   (write_phase[1] ? hold_addr[1] : read_slot[WSLOT_BITS-1:1]),
        .wdata  (hold_data[1]),
        .rdata  (ram_rdata[1])
    );

    always_ff @(posedge clk) begin
        if (land_valid) begin
            wbuf_rd_data <= ram_rdata[land_odd];
        end
    end

    // ------------------------------------------------------------------
    // Write completion
    // ------------------------------------------------------------------
    // At most one macro writes in a cycle
    logic                  done_now;
    logic [WSLOT_BITS-1:0] done_first;

    assign done_now   = |(mem_write & hold_last);
    assign done_first = mem_write[1] ? hold_first[1] : hold_first[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_done_valid <= 1'b0;
            wr_done_map   <= '0;
        end else begin
            wr_done_valid <= done_now;
            for (int s = 0; s < 128; s++) begin
                if (done_now & (done_first == WSLOT_BITS'(s))) begin
                    wr_done_map[s] <= 1'b1;
                end else if (read_now & (read_slot == WSLOT_BITS'(s))) begin
                    wr_done_map[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (done_now) begin
            wr_done_slot <= done_first;
        end
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~beat_valid | hold_ready[beat_slot[0]]);
    assert property (@(posedge clk) disable iff (rst) ~wbuf_rd_req | ~pend_valid);

endmodule
