// ----------------------------------------------------------------------
// dmc_frame_seq.sv    Frame template memory and slot sequencing
// ----------------------------------------------------------------------

module dmc_frame_seq
    import dmc_pkg::*;
#(
    parameter bit CHANNEL = 1'b0
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              run,
    input  logic              frame_sel,
    input  logic              start,
    output logic              frame_active,

    // Template writes from the configuration registers
    input  logic              tmpl_req,
    input  logic              tmpl_channel,
    input  logic [6:0]        tmpl_index,
    input  logic [63:0]       tmpl_data,

    // Current slot
    output logic              slot_valid,
    output slot_kind_t        slot_kind,
    output logic [BANKS-1:0]  slot_banks,
    output logic              slot_end,
    output logic [15:0]       slot_left,
    output logic              carry_open,
    output logic              crit_slot_ended
);

    localparam int LEN_BITS   = 16;
    localparam int MIN_LEN    = 16;
    localparam int CARRY_LEFT = 11;

    // ------------------------------------------------------------------
    // Template macro: writes in phase 0, reads in phase 1
    // ------------------------------------------------------------------
    logic        phase;
    logic        req_seen;
    logic        write_due;
    logic        read_now;
    logic        ram_enable;
    logic [6:0]  ram_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  next_addr;

    assign write_due  = (tmpl_req != req_seen);
    assign read_now   = phase & run;
    assign ram_enable = read_now | (~phase & write_due & (tmpl_channel == CHANNEL));
    assign ram_addr   = phase ? next_addr : tmpl_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase    <= 1'b0;
            req_seen <= 1'b0;
        end else begin
            phase <= ~phase;
            if (~phase) begin
                req_seen <= tmpl_req;
            end
        end
    end

    dmc_sram_128x64 u_ram (
        .clk    (clk),
        .enable (ram_enable),
        .write  (~phase),
        .addr   (ram_addr),
        .wdata  (tmpl_data),
        .rdata  (ram_rdata)
    );

    // ------------------------------------------------------------------
    // Read-ahead of the next entry
    // ------------------------------------------------------------------
    logic                 read_q;
    logic [6:0]           read_index;
    logic                 next_loaded;
    logic [6:0]           next_index;
    slot_kind_t           next_kind;
    logic                 next_last;
    logic [BANKS-1:0]     next_banks;
    logic [LEN_BITS-1:0]  next_len;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q      <= 1'b0;
            next_loaded <= 1'b0;
        end else begin
            read_q      <= read_now;
            next_loaded <= run & (next_loaded | read_q);
        end
    end

    always_ff @(posedge clk) begin
        read_index <= next_addr;
        if (read_q) begin
            next_index <= read_index;
            next_kind  <= slot_kind_t'(ram_rdata[63:62]);
            next_last  <= ram_rdata[61];
            next_banks <= ram_rdata[47:32];
            next_len   <= ram_rdata[15:0];
        end
    end

    // ------------------------------------------------------------------
    // Slot walk
    // ------------------------------------------------------------------
    // The entry that starts a slot is the last one read, so a frame
    // select changed within a few cycles of a boundary waits a frame.
    logic                walking;
    logic                load_slot;
    logic [6:0]          cur_index;
    logic                cur_last;
    logic [LEN_BITS-1:0] remaining;
    logic                crit_now;

    assign load_slot = run & (walking ? slot_end : (start & next_loaded));
    assign crit_now  = walking & (slot_kind == SLOT_CRIT);

    always_ff @(posedge clk) begin
        if (rst) begin
            walking         <= 1'b0;
            slot_end        <= 1'b0;
            carry_open      <= 1'b0;
            crit_slot_ended <= 1'b0;
            frame_active    <= 1'b0;
        end else begin
            walking         <= run & (walking | load_slot);
            slot_end        <= run & walking & ~load_slot & (remaining == LEN_BITS'(2));
            carry_open      <= (crit_now & (remaining <= LEN_BITS'(CARRY_LEFT))) | crit_slot_ended;
            crit_slot_ended <= crit_now & slot_end;
            if (load_slot) begin
                frame_active <= next_index[6];
            end else if (~walking) begin
                frame_active <= frame_sel;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_slot) begin
            cur_index  <= next_index;
            cur_last   <= next_last;
            slot_kind  <= next_kind;
            slot_banks <= next_banks;
            remaining  <= (next_len < LEN_BITS'(MIN_LEN)) ? LEN_BITS'(MIN_LEN) : next_len;
        end else if (walking) begin
            remaining  <= remaining - 1'b1;
        end

        if (walking & ~cur_last & (cur_index[5:0] != 6'd63)) begin
            next_addr <= cur_index + 1'b1;
        end else begin
            next_addr <= {frame_sel, 6'd0};
        end
    end

    assign slot_valid = walking;
    assign slot_left  = remaining;

endmodule
