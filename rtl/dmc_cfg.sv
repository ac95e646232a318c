// ----------------------------------------------------------------------
// dmc_cfg.sv    AXI4-Lite slave and control registers
// ----------------------------------------------------------------------

module dmc_cfg
    import dmc_pkg::*;
(
    input  logic          clk,
    input  logic          rst,
    input  logic          rst_n_port,

    // AXI4-Lite slave
    input  logic          axi_awvalid,
    output logic          axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]   axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]   axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,
    output logic          axi_phase,

    // Channel controls
    output logic          run_a,
    output logic          run_b,
    output logic          frame_sel_a,
    output logic          frame_sel_b,
    output timing_t       timing,
    input  logic          frame_active_a,
    input  logic          frame_active_b,
    input  logic          ready_a,
    input  logic          ready_b,
    input  logic          rx_reset_core_a,
    input  logic          rx_reset_core_b,
    input  logic [3:0]    ref_owed_a,
    input  logic [3:0]    ref_owed_b,
    input  logic          ref_lost_a,
    input  logic          ref_lost_b,
    output logic          lost_clear_a,
    output logic          lost_clear_b,

    // Template write
    output logic          tmpl_req,
    output logic          tmpl_channel,
    output logic [6:0]    tmpl_index,
    output logic [63:0]   tmpl_data
);

    // ------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CTRL        = 10'h001;
    localparam logic [9:0] ADDR_FRAME       = 10'h002;
    localparam logic [9:0] ADDR_STATUS      = 10'h003;
    localparam logic [9:0] ADDR_TMPL_ADDR   = 10'h004;
    localparam logic [9:0] ADDR_TMPL_LO     = 10'h005;
    localparam logic [9:0] ADDR_TMPL_HI     = 10'h006;
    localparam logic [9:0] ADDR_REFRESH     = 10'h007;
    localparam logic [9:0] ADDR_TIMING_BASE = 10'h008;

    localparam int          TIMING_REGS = 12;
    localparam logic [31:0] ID_VALUE    = 32'h444d_4301;
    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------
    logic [1:0]            ctrl_run;
    logic [1:0]            frame_sel;
    logic [7:0]            tmpl_addr;
    logic [31:0]           tmpl_lo;
    logic [31:0]           tmpl_hi;
    logic [TIMER_BITS-1:0] timing_reg [TIMING_REGS];
    logic                  tmpl_toggle;
    logic [1:0]            lost_toggle;
    logic                  phase;

    // ------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------

    // Address and data are held until both have arrived. The response
    // then reopens both channels.
    logic                   aw_ready;
    logic                   w_ready;
    logic [9:0]             wr_addr;
    logic [31:0]            wr_data;
    logic [3:0]             wr_strb;
    logic                   b_valid;
    logic [1:0]             b_resp;
    logic                   wr_fire;
    logic                   wr_ctrl;
    logic                   wr_frame;
    logic                   wr_tmpl_addr;
    logic                   wr_tmpl_lo;
    logic                   wr_tmpl_hi;
    logic                   wr_refresh;
    logic [TIMING_REGS-1:0] wr_timing;
    logic                   wr_mapped;

    assign wr_fire = ~aw_ready & ~w_ready & ~b_valid;

    always_ff @(posedge clk) begin
        if (axi_awvalid && axi_awready) begin
            wr_addr <= axi_awaddr[11:2];
        end
        if (axi_wvalid && axi_wready) begin
            wr_data <= axi_wdata;
            wr_strb <= axi_wstrb;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            aw_ready <= 1'b1;
            w_ready  <= 1'b1;
            b_valid  <= 1'b0;
            b_resp   <= RESP_OKAY;
        end else begin
            if (axi_awvalid && axi_awready) begin
                aw_ready <= 1'b0;
            end
            if (axi_wvalid && axi_wready) begin
                w_ready <= 1'b0;
            end
            if (wr_fire) begin
                b_valid <= 1'b1;
                b_resp  <= wr_mapped ? RESP_OKAY : RESP_SLVERR;
            end
            if (b_valid && axi_bready) begin
                aw_ready <= 1'b1;
                w_ready  <= 1'b1;
                b_valid  <= 1'b0;
            end
        end
    end

    // Write decode
    always_comb begin
        wr_ctrl      = wr_fire && wr_addr == ADDR_CTRL;
        wr_frame     = wr_fire && wr_addr == ADDR_FRAME;
        wr_tmpl_addr = wr_fire && wr_addr == ADDR_TMPL_ADDR;
        wr_tmpl_lo   = wr_fire && wr_addr == ADDR_TMPL_LO;
        wr_tmpl_hi   = wr_fire && wr_addr == ADDR_TMPL_HI;
        wr_refresh   = wr_fire && wr_addr == ADDR_REFRESH;
        for (int i = 0; i < TIMING_REGS; i++) begin
            wr_timing[i] = wr_fire && wr_addr == ADDR_TIMING_BASE + 10'(i);
        end
        wr_mapped = wr_addr == ADDR_ID
                 || wr_addr == ADDR_CTRL
                 || wr_addr == ADDR_FRAME
                 || wr_addr == ADDR_STATUS
                 || wr_addr == ADDR_TMPL_ADDR
                 || wr_addr == ADDR_TMPL_LO
                 || wr_addr == ADDR_TMPL_HI
                 || wr_addr == ADDR_REFRESH
                 || (wr_addr >= ADDR_TIMING_BASE && wr_addr < ADDR_TIMING_BASE + 10'(TIMING_REGS));
    end

    // Register writes
    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_run    <= '0;
            frame_sel   <= '0;
            tmpl_addr   <= '0;
            tmpl_lo     <= '0;
            tmpl_hi     <= '0;
            tmpl_toggle <= 1'b0;
            lost_toggle <= '0;
            timing_reg  <= '{TIMING_RESET.trcd,
                             TIMING_RESET.trp,
                             TIMING_RESET.tras,
                             TIMING_RESET.trrd,
                             TIMING_RESET.tfaw,
                             TIMING_RESET.twtr,
                             TIMING_RESET.trtw,
                             TIMING_RESET.twr,
                             TIMING_RESET.trtp,
                             TIMING_RESET.trfc,
                             TIMING_RESET.tccdl,
                             TIMING_RESET.wl};
        end else begin
            if (wr_ctrl && wr_strb[0]) begin
                ctrl_run <= wr_data[1:0];
            end
            if (wr_frame && wr_strb[0]) begin
                frame_sel <= wr_data[1:0];
            end
            if (wr_tmpl_addr && wr_strb[0]) begin
                tmpl_addr <= wr_data[7:0];
            end
            for (int b = 0; b < 4; b++) begin
                if (wr_tmpl_lo && wr_strb[b]) begin
                    tmpl_lo[8*b +: 8] <= wr_data[8*b +: 8];
                end
                if (wr_tmpl_hi && wr_strb[b]) begin
                    tmpl_hi[8*b +: 8] <= wr_data[8*b +: 8];
                end
            end
            if (wr_tmpl_hi) begin
                tmpl_toggle <= ~tmpl_toggle;
            end

            // Each 1 written to a lost bit is one clear in core_clk
            if (wr_refresh && wr_strb[2]) begin
                lost_toggle <= lost_toggle ^ wr_data[17:16];
            end
            for (int i = 0; i < TIMING_REGS; i++) begin
                if (wr_timing[i] && wr_strb[0]) begin
                    timing_reg[i][7:0] <= wr_data[7:0];
                end
                if (wr_timing[i] && wr_strb[1]) begin
                    timing_reg[i][8] <= wr_data[8];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------
    logic          ar_ready;
    logic          r_valid;
    logic [31:0]   r_data;
    logic [1:0]    r_resp;
    logic [9:0]    rd_addr;
    logic [31:0]   rd_value;
    logic          rd_mapped;

    assign rd_addr = axi_araddr[11:2];

    always_comb begin
        rd_value  = '0;
        rd_mapped = 1'b1;
        case (rd_addr)
            ADDR_ID:        rd_value = ID_VALUE;
            ADDR_CTRL:      rd_value[1:0] = ctrl_run;
            ADDR_FRAME:     rd_value[9:0] = {frame_active_b, frame_active_a, 6'd0, frame_sel};
            ADDR_STATUS:    rd_value[5:0] = {rx_reset_core_b, rx_reset_core_a, 2'd0, ready_b, ready_a};
            ADDR_TMPL_ADDR: rd_value[7:0] = tmpl_addr;
            ADDR_TMPL_LO:   rd_value = tmpl_lo;
            ADDR_TMPL_HI:   rd_value = tmpl_hi;
            ADDR_REFRESH:   rd_value[17:0] = {ref_lost_b, ref_lost_a, 4'd0, ref_owed_b, 4'd0, ref_owed_a};
            default:        rd_mapped = 1'b0;
        endcase
        for (int i = 0; i < TIMING_REGS; i++) begin
            if (rd_addr == ADDR_TIMING_BASE + 10'(i)) begin
                rd_value[TIMER_BITS-1:0] = timing_reg[i];
                rd_mapped                = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (axi_arvalid && axi_arready) begin
            r_data <= rd_value;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ar_ready <= 1'b1;
            r_valid  <= 1'b0;
            r_resp   <= RESP_OKAY;
        end else begin
            if (axi_arvalid && axi_arready) begin
                ar_ready <= 1'b0;
                r_valid  <= 1'b1;
                r_resp   <= rd_mapped ? RESP_OKAY : RESP_SLVERR;
            end
            if (r_valid && axi_rready) begin
                ar_ready <= 1'b1;
                r_valid  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // cfg_clk phase
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    // Readies drop as soon as the core reset asserts, before any edge
    assign axi_awready = aw_ready & rst_n_port;
    assign axi_wready  = w_ready & rst_n_port;
    assign axi_arready = ar_ready & rst_n_port;
    assign axi_bvalid  = b_valid;
    assign axi_bresp   = b_resp;
    assign axi_rvalid  = r_valid;
    assign axi_rdata   = r_data;
    assign axi_rresp   = r_resp;
    assign axi_phase   = phase;

    assign run_a        = ctrl_run[0];
    assign run_b        = ctrl_run[1];
    assign frame_sel_a  = frame_sel[0];
    assign frame_sel_b  = frame_sel[1];
    assign tmpl_req     = tmpl_toggle;
    assign tmpl_channel = tmpl_addr[7];
    assign tmpl_index   = tmpl_addr[6:0];
    assign tmpl_data    = {tmpl_hi, tmpl_lo};
    assign lost_clear_a = lost_toggle[0];
    assign lost_clear_b = lost_toggle[1];

    assign timing = '{trcd  : timing_reg[0],
                      trp   : timing_reg[1],
                      tras  : timing_reg[2],
                      trrd  : timing_reg[3],
                      tfaw  : timing_reg[4],
                      twtr  : timing_reg[5],
                      trtw  : timing_reg[6],
                      twr   : timing_reg[7],
                      trtp  : timing_reg[8],
                      trfc  : timing_reg[9],
                      tccdl : timing_reg[10],
                      wl    : timing_reg[11]};

    // ------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) !b_valid || (!aw_ready && !w_ready));
    assert property (@(posedge clk) disable iff (rst) !r_valid || !ar_ready);

endmodule
