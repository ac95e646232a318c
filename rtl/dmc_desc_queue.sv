// ----------------------------------------------------------------------
// dmc_desc_queue.sv    Descriptor FIFO in one SRAM macro
// ----------------------------------------------------------------------

module dmc_desc_queue
    import dmc_pkg::*;
#(
    parameter int DEPTH = 256,
    parameter bit FIND  = 1'b0
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         push,
    input  queue_entry_t push_entry,
    output logic         room,

    output logic         head_valid,
    output queue_entry_t head,
    output logic         pending,
    input  logic         pop,

    // Search for an older entry of one bank and row
    input  logic                find_req,
    input  logic [3:0]          find_bank,
    input  logic [ROW_BITS-1:0] find_row,
    input  logic [SEQ_BITS-1:0] find_seq,
    output logic                find_done,
    output logic                find_hit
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
    logic                 find_read;
    logic [ADDR_BITS-1:0] find_addr;
    logic [ADDR_BITS-1:0] ram_addr;

    // ------------------------------------------------------------------
    // Routing of a new entry
    // ------------------------------------------------------------------
    // Phase 0 writes the macro, phase 1 reads it
    assign mem_empty     = (mem_count == '0);
    assign out_full      = head_valid & prefetch_valid;
    assign backing_empty = ~hold_valid & ~read_pending & mem_empty;

    assign bypass     = push & backing_empty & ~out_full;

    // Entries held, the head included. With the head empty and entries left,
    // the head is being refilled and the oldest entry is not yet visible.
    assign pending    = (total != '0);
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

    assign ram_addr = ~phase ? wr_addr : (find_read ? find_addr : rd_addr);

    if (DEPTH == 256) begin : g_ram_256
        dmc_sram_256x64 u_ram (
            .clk    (clk),
            .enable (mem_write | mem_read | find_read),
            .write  (~phase),
            .addr   (ram_addr),
            .wdata  (hold),
            .rdata  (ram_rdata)
        );
    end else begin : g_ram_128
        dmc_sram_128x64 u_ram (
            .clk    (clk),
            .enable (mem_write | mem_read | find_read),
            .write  (~phase),
            .addr   (ram_addr),
            .wdata  (hold),
            .rdata  (ram_rdata)
        );
    end

    // ------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------
    // Looks for an entry of the given bank and row that is older than the
    // given sequence number. The registers are compared every cycle and the
    // macro is read in read phases that the head does not need. A pop or a
    // head read moves entries, so the search starts again after either.
    if (FIND) begin : g_find
        logic                 busy;
        logic                 stop;
        logic                 restart;
        logic                 data_valid;
        logic                 cmp_valid;
        logic [3:0]           cmp_bank;
        logic [ROW_BITS-1:0]  cmp_row;
        logic [SEQ_BITS-1:0]  cmp_seq;
        logic [CNT_BITS-1:0]  left;
        logic                 reg_hit;
        logic                 cmp_older;
        logic                 cmp_hit;
        logic                 finished;
        queue_entry_t         ram_entry;

        function automatic logic older_match(input queue_entry_t entry, input logic [3:0] bank,
                                             input logic [ROW_BITS-1:0] row, input logic [SEQ_BITS-1:0] seq);
            logic [SEQ_BITS-1:0] diff;
            diff = entry.seq - seq;
            return (entry.bank == bank) && (entry.row == row) && diff[SEQ_BITS-1];
        endfunction

        assign ram_entry = queue_entry_t'(ram_rdata);
        assign restart   = ~find_req | pop | mem_read;
        assign find_read = busy & ~restart & phase & ~stop & (left != '0);
        assign reg_hit   = (head_valid & older_match(head, find_bank, find_row, find_seq))
                         | (prefetch_valid & older_match(prefetch, find_bank, find_row, find_seq))
                         | (hold_valid & older_match(hold, find_bank, find_row, find_seq));

        always_comb begin
            logic [SEQ_BITS-1:0] diff;
            diff      = cmp_seq - find_seq;
            cmp_older = diff[SEQ_BITS-1];
            cmp_hit   = cmp_valid & cmp_older & (cmp_bank == find_bank) & (cmp_row == find_row);
        end

        assign finished = (stop | (left == '0)) & ~find_read & ~data_valid & ~cmp_valid;

        always_ff @(posedge clk) begin
            if (rst | restart) begin
                busy       <= 1'b0;
                find_done  <= 1'b0;
                data_valid <= 1'b0;
                cmp_valid  <= 1'b0;
            end else if (~busy & ~find_done) begin
                busy      <= 1'b1;
                stop      <= 1'b0;
                find_hit  <= reg_hit;
                find_addr <= rd_addr;
                left      <= mem_count;
            end else if (busy) begin
                data_valid <= find_read;
                cmp_valid  <= data_valid;
                stop       <= stop | (cmp_valid & ~cmp_older);
                find_hit   <= find_hit | reg_hit | cmp_hit;
                if (find_read) begin
                    find_addr <= find_addr + 1'b1;
                    left      <= left - 1'b1;
                end
                if (finished) begin
                    busy      <= 1'b0;
                    find_done <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            cmp_bank <= ram_entry.bank;
            cmp_row  <= ram_entry.row;
            cmp_seq  <= ram_entry.seq;
        end
    end else begin : g_no_find
        assign find_read = 1'b0;
        assign find_addr = '0;
        assign find_done = 1'b0;
        assign find_hit  = 1'b0;
    end

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) ~push | room);
    assert property (@(posedge clk) disable iff (rst) ~pop | head_valid);

endmodule
