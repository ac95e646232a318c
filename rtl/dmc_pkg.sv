// ----------------------------------------------------------------------
// dmc_pkg.sv    Shared types and constants of the controller
// ----------------------------------------------------------------------

package dmc_pkg;

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------
    localparam int BANKS          = 16;
    localparam int BANK_GROUPS    = 4;
    localparam int ROW_BITS       = 18;
    localparam int COL_BITS       = 6;
    localparam int ID_BITS        = 12;
    localparam int SEQ_BITS       = 11;
    localparam int WSLOT_BITS     = 7;     // 128 write-buffer bursts per channel
    localparam int RSLOT_BITS     = 6;     // 64 reorder bursts per channel and class
    localparam int BURST_BITS     = 256;
    localparam int TIMER_BITS     = 9;

    // ------------------------------------------------------------------
    // Fabric descriptor
    // ------------------------------------------------------------------
    localparam int DESC_WRITE     = 63;
    localparam int DESC_CHANNEL   = 62;
    localparam int DESC_BANK_LSB  = 58;
    localparam int DESC_ROW_LSB   = 40;
    localparam int DESC_COL_LSB   = 34;
    localparam int DESC_LEN_LSB   = 30;
    localparam int DESC_ID_LSB    = 18;

    // ------------------------------------------------------------------
    // Descriptor queue entry (64 bits, bits 63:62 unused)
    // ------------------------------------------------------------------
    typedef struct packed {
        logic [1:0]            unused;
        logic [ID_BITS-1:0]    id;      // 61:50
        logic [SEQ_BITS-1:0]   seq;     // 49:39
        logic [WSLOT_BITS-1:0] slot;    // 38:32  write-buffer slot, or reorder slot in 37:32
        logic [3:0]            len;     // 31:28  bursts minus one
        logic [COL_BITS-1:0]   col;     // 27:22
        logic [ROW_BITS-1:0]   row;     // 21:4
        logic [3:0]            bank;    // 3:0
    } queue_entry_t;

    // ------------------------------------------------------------------
    // Command lane opcodes (tx_*_ca[3:0] of phase 0)
    // ------------------------------------------------------------------
    typedef enum logic [3:0] {
        OP_DES  = 4'd0,
        OP_ACT1 = 4'd1,
        OP_ACT2 = 4'd2,
        OP_RD   = 4'd3,
        OP_RDA  = 4'd4,
        OP_WR   = 4'd5,
        OP_WRA  = 4'd6,
        OP_PRE  = 4'd7,
        OP_PREA = 4'd8,
        OP_REFA = 4'd9
    } opcode_t;

    // ------------------------------------------------------------------
    // Frame template entry
    // ------------------------------------------------------------------
    typedef enum logic [1:0] {
        SLOT_STREAM  = 2'd0,
        SLOT_CRIT    = 2'd1,
        SLOT_REFRESH = 2'd2,
        SLOT_IDLE    = 2'd3
    } slot_kind_t;

    // ------------------------------------------------------------------
    // DRAM timing, in core cycles (CSR values)
    // ------------------------------------------------------------------
    typedef struct packed {
        logic [TIMER_BITS-1:0] trcd;
        logic [TIMER_BITS-1:0] trp;
        logic [TIMER_BITS-1:0] tras;
        logic [TIMER_BITS-1:0] trrd;
        logic [TIMER_BITS-1:0] tfaw;
        logic [TIMER_BITS-1:0] twtr;
        logic [TIMER_BITS-1:0] trtw;
        logic [TIMER_BITS-1:0] twr;
        logic [TIMER_BITS-1:0] trtp;
        logic [TIMER_BITS-1:0] trfc;
        logic [TIMER_BITS-1:0] tccdl;
        logic [TIMER_BITS-1:0] wl;
    } timing_t;

    localparam timing_t TIMING_RESET = '{
        trcd  : 9'd22,
        trp   : 9'd22,
        tras  : 9'd51,
        trrd  : 9'd6,
        tfaw  : 9'd24,
        twtr  : 9'd24,
        trtw  : 9'd14,
        twr   : 9'd53,
        trtp  : 9'd9,
        trfc  : 9'd336,
        tccdl : 9'd4,
        wl    : 9'd10
    };

endpackage
