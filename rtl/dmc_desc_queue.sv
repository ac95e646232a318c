// ----------------------------------------------------------------------
// dmc_desc_queue.sv    Descriptor FIFO in one SRAM macro
// ----------------------------------------------------------------------

module dmc_desc_queue
    import dmc_pkg::*;
#(
    parameter int DEPTH = 256
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         push,
    input  queue_entry_t push_entry,
    output logic         room,

    output logic         head_valid,
    output queue_entry_t head,
    input  logic         pop
);

    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int CNT_BITS  = ADDR_BITS + 1;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    logic                 phase;
    logic                 prefetch_valid;
    queue_entry_t         prefetch;
    logic                 hold_valid;
    queue_entry_t         hold;
    logic                 read_pending;
    logic [ADDR_BITS-1:0] wr_addr;
    logic [ADDR_BITS-1:0] rd_addr;
    logic [CNT_BITS-1:0]  mem_count;
    logic [CNT_BITS-1:0]  total;

    logic                 mem_empty;
    logic                 out_full;
    logic                 backing_empty;
    logic                 bypass;
    logic                 move;
    logic                 hold_load;
    logic                 hold_stays;
    logic                 mem_write;
    logic                 mem_read;
    logic                 incoming_valid;
    queue_entry_t         incoming;
    logic [63:0]          ram_rdata;

    // ------------------------------------------------------------------
    // Routing of a new entry
    // ------------------------------------------------------------------
    // Phase 0 writes the macro, phase 1 reads it
    assign mem_empty     = (mem_count == '0);
    assign out_full      = head_valid & prefetch_valid;
    assign backing_empty = ~hold_valid & ~read_pending & mem_empty;

    assign bypass     = push & backing_empty & ~out_full;
    assign hold_load  = push & ~bypass;
    assign move       = hold_valid & ~read_pending & mem_empty & ~out_full;
    assign mem_write  = hold_valid & ~move & ~phase;
    assign mem_read   = phase & ~mem_empty & ~out_full;
    assign hold_stays = hold_valid & ~move & ~mem_write;

    always_comb begin
        incoming_valid = bypass | move | read_pending;
        if (bypass) begin
            incoming = push_entry;
        end else if (move) begin
            incoming = hold;
        end else begin
            incoming = queue_entry_t'(ram_rdata);
        end
    end

    // ------------------------------------------------------------------
    // Head and prefetch registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid     <= 1'b0;
            prefetch_valid <= 1'b0;
        end else if (pop) begin
            head_valid     <= prefetch_valid | incoming_valid;
            prefetch_valid <= prefetch_valid & incoming_valid;
        end else if (~head_valid) begin
            head_valid     <= incoming_valid;
        end else if (~prefetch_valid) begin
            prefetch_valid <= incoming_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pop | ~head_valid) begin
            head <= (pop & prefetch_valid) ? prefetch : incoming;
        end
        if (pop ? prefetch_valid : (head_valid & ~prefetch_valid)) begin
            prefetch <= incoming;
        end
    end

    // ------------------------------------------------------------------
    // Macro side
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            phase        <= 1'b0;
            hold_valid   <= 1'b0;
            read_pending <= 1'b0;
            wr_addr      <= '0;
            rd_addr      <= '0;
            mem_count    <= '0;
            total        <= '0;
            room         <= 1'b0;
        end else begin
            phase        <= ~phase;
            hold_valid   <= hold_stays | hold_load;
            read_pending <= mem_read;
            if (mem_write) begin
                wr_addr <= wr_addr + 1'b1;
            end
            if (mem_read) begin
                rd_addr <= rd_addr + 1'b1;
            end
            mem_count    <= mem_count + CNT_BITS'(mem_write) - CNT_BITS'(mem_read);
            total        <= total + CNT_BITS'(push) - CNT_BITS'(pop);
            // Room leaves one push in flight and one in the next cycle
            room         <= (total <= CNT_BITS'(DEPTH - 2)) & (phase | ~(hold_stays | hold_load));
        end
    end

    always_ff @(posedge clk) begin
        if (hold_load) begin
            hold <= push_entry;
        end
    end

    if (DEPTH == 256) begin : g_ram_256
        dmc_sram_256x64 u_ram (
            .clk    (clk),
            .enable (mem_write | mem_read),
            .write  (~phase),
            .addr   (phase ? rd_addr : wr_addr),
            .wdata  (hold),
            .rdata  (ram_rdata)
        );
    end else begin : g_ram_128
        dmc_sram_128x64 u_ram (
            .clk    (clk),
            .enable (mem_write | mem_read),
            .write  (~phase),
            .addr   (phase ? rd_addr : wr_addr),
            .wdata  (hold),
            .rdata  (ram_rdata)
        );
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~push | room);
    assert property (@(posedge clk) disable iff (rst) ~pop | head_valid);

endmodule
