// ----------------------------------------------------------------------
// dmc.sv    Frame controller of one LPDDR5X x32 subsystem
// ----------------------------------------------------------------------

module dmc
    import dmc_pkg::*;
#(
    parameter int WINDOW_ENTRIES = 12
) (
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          scan_clk,
    input  logic          scan_mode,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,
    input  logic          st_req_valid,
    output logic          st_req_ready,
    input  logic [63:0]   st_req_desc,
    input  logic          cr_req_valid,
    output logic          cr_req_ready,
    input  logic [63:0]   cr_req_desc,
    input  logic          wd_valid,
    output logic          wd_ready,
    input  logic [255:0]  wd_data,
    output logic          rr_valid,
    input  logic          rr_ready,
    output logic [255:0]  rr_data,
    output logic [11:0]   rr_id,
    output logic          rr_class,
    output logic          rr_last,
    output logic          rr_err,
    input  logic          axi_awvalid,
    output logic          axi_awready,
    input  logic [11:0]   axi_awaddr,
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    input  logic [11:0]   axi_araddr,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,
    output logic          axi_phase,
    output logic          tx_clk_a_ca,
    output logic [15:0]   tx_a_ca,
    output logic          tx_clk_a_wd0,
    output logic [63:0]   tx_a_wd0_dq,
    output logic [7:0]    tx_a_wd0_dmi,
    output logic          tx_a_wd0_en,
    output logic          tx_clk_a_wd1,
    output logic [63:0]   tx_a_wd1_dq,
    output logic [7:0]    tx_a_wd1_dmi,
    output logic          tx_a_wd1_en,
    input  logic          rx_clk_a,
    input  logic          rx_rst_a_n,
    input  logic [63:0]   rx_a_rd0_dq,
    input  logic [7:0]    rx_a_rd0_dbi,
    input  logic [63:0]   rx_a_rd1_dq,
    input  logic [7:0]    rx_a_rd1_dbi,
    input  logic          rx_a_rd_valid,
    output logic          tx_clk_b_ca,
    output logic [15:0]   tx_b_ca,
    output logic          tx_clk_b_wd0,
    output logic [63:0]   tx_b_wd0_dq,
    output logic [7:0]    tx_b_wd0_dmi,
    output logic          tx_b_wd0_en,
    output logic          tx_clk_b_wd1,
    output logic [63:0]   tx_b_wd1_dq,
    output logic [7:0]    tx_b_wd1_dmi,
    output logic          tx_b_wd1_en,
    input  logic          rx_clk_b,
    input  logic          rx_rst_b_n,
    input  logic [63:0]   rx_b_rd0_dq,
    input  logic [7:0]    rx_b_rd0_dbi,
    input  logic [63:0]   rx_b_rd1_dq,
    input  logic [7:0]    rx_b_rd1_dbi,
    input  logic          rx_b_rd_valid
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk_core;
    logic cfg_clk;
    logic rst_n_cfg;
    logic rst_core;
    logic rst_n_sync;
    logic rst_rx_a;
    logic rst_rx_fifo_a;
    logic rx_reset_core_a;
    logic rst_rx_b;
    logic rst_rx_fifo_b;
    logic rx_reset_core_b;

    dmc_clk_rst u_clk_rst (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .rx_clk_a        (rx_clk_a),
        .rx_clk_b        (rx_clk_b),
        .rx_rst_a_n      (rx_rst_a_n),
        .rx_rst_b_n      (rx_rst_b_n),
        .clk_core        (clk_core),
        .cfg_clk         (cfg_clk),
        .rst_n_cfg       (rst_n_cfg),
        .rst_core        (rst_core),
        .rst_rx_a        (rst_rx_a),
        .rst_rx_fifo_a   (rst_rx_fifo_a),
        .rx_reset_core_a (rx_reset_core_a),
        .rst_rx_b        (rst_rx_b),
        .rst_rx_fifo_b   (rst_rx_fifo_b),
        .rx_reset_core_b (rx_reset_core_b)
    );

    assign rst_n_sync = ~rst_core;

    // Chains are stitched in layout; the outputs stay low until then
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    logic         run_a;
    logic         run_b;
    logic         frame_sel_a;
    logic         frame_sel_b;
    timing_t      timing;
    logic         frame_active_a;
    logic         frame_active_b;
    logic         ready_a;
    logic         ready_b;
    logic         tmpl_req;
    logic         tmpl_channel;
    logic [6:0]   tmpl_index;
    logic [63:0]  tmpl_data;
    logic [3:0]   ref_owed_a;
    logic [3:0]   ref_owed_b;
    logic         ref_lost_a;
    logic         ref_lost_b;
    logic         lost_clear_a;
    logic         lost_clear_b;

    dmc_cfg u_cfg (
        .clk             (cfg_clk),
        .rst             (rst_core),
        .rst_n_port      (rst_n_cfg),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_phase       (axi_phase),
        .run_a           (run_a),
        .run_b           (run_b),
        .frame_sel_a     (frame_sel_a),
        .frame_sel_b     (frame_sel_b),
        .timing          (timing),
        .frame_active_a  (frame_active_a),
        .frame_active_b  (frame_active_b),
        .ready_a         (ready_a),
        .ready_b         (ready_b),
        .rx_reset_core_a (rx_reset_core_a),
        .rx_reset_core_b (rx_reset_core_b),
        .ref_owed_a      (ref_owed_a),
        .ref_owed_b      (ref_owed_b),
        .ref_lost_a      (ref_lost_a),
        .ref_lost_b      (ref_lost_b),
        .lost_clear_a    (lost_clear_a),
        .lost_clear_b    (lost_clear_b),
        .tmpl_req        (tmpl_req),
        .tmpl_channel    (tmpl_channel),
        .tmpl_index      (tmpl_index),
        .tmpl_data       (tmpl_data)
    );

    // ------------------------------------------------------------------
    // Ingress and write-data steering
    // ------------------------------------------------------------------

    // Queue order: A st_rd, A st_wr, A cr_rd, A cr_wr, then B alike
    logic [7:0]            queue_room;
    logic [7:0]            queue_push;
    queue_entry_t          st_entry;
    queue_entry_t          cr_entry;
    logic                  rsv_valid;
    logic                  rsv_channel;
    logic [3:0]            rsv_len;
    logic [WSLOT_BITS-1:0] rsv_slot;
    logic                  order_room;
    logic                  wbuf_free_valid_a;
    logic [WSLOT_BITS-1:0] wbuf_free_slot_a;
    logic                  wbuf_free_valid_b;
    logic [WSLOT_BITS-1:0] wbuf_free_slot_b;
    logic [1:0]            rob_free_a;
    logic [1:0]            rob_free_b;
    logic                  rr_done_valid;
    logic                  rr_done_class;
    logic [ID_BITS-1:0]    rr_done_id;

    dmc_ingress u_ingress (
        .clk               (clk_core),
        .rst               (rst_core),
        .rst_n_sync        (rst_n_sync),
        .st_req_valid      (st_req_valid),
        .st_req_ready      (st_req_ready),
        .st_req_desc       (st_req_desc),
        .cr_req_valid      (cr_req_valid),
        .cr_req_ready      (cr_req_ready),
        .cr_req_desc       (cr_req_desc),
        .queue_room        (queue_room),
        .queue_push        (queue_push),
        .st_entry          (st_entry),
        .cr_entry          (cr_entry),
        .rsv_valid         (rsv_valid),
        .rsv_channel       (rsv_channel),
        .rsv_len           (rsv_len),
        .rsv_slot          (rsv_slot),
        .order_room        (order_room),
        .wbuf_free_valid_a (wbuf_free_valid_a),
        .wbuf_free_slot_a  (wbuf_free_slot_a),
        .wbuf_free_valid_b (wbuf_free_valid_b),
        .wbuf_free_slot_b  (wbuf_free_slot_b),
        .rob_free_a        (rob_free_a),
        .rob_free_b        (rob_free_b),
        .rr_done_valid     (rr_done_valid),
        .rr_done_class     (rr_done_class),
        .rr_done_id        (rr_done_id)
    );

    logic [1:0]            hold_ready_a;
    logic [1:0]            hold_ready_b;
    logic                  beat_valid_a;
    logic                  beat_valid_b;
    logic [WSLOT_BITS-1:0] beat_slot;
    logic [BURST_BITS-1:0] beat_data;
    logic                  beat_last;
    logic [WSLOT_BITS-1:0] beat_first;

    dmc_wd_steer u_wd_steer (
        .clk          (clk_core),
        .rst          (rst_core),
        .rst_n_sync   (rst_n_sync),
        .wd_valid     (wd_valid),
        .wd_ready     (wd_ready),
        .wd_data      (wd_data),
        .rsv_valid    (rsv_valid),
        .rsv_channel  (rsv_channel),
        .rsv_len      (rsv_len),
        .rsv_slot     (rsv_slot),
        .order_room   (order_room),
        .hold_ready_a (hold_ready_a),
        .hold_ready_b (hold_ready_b),
        .beat_valid_a (beat_valid_a),
        .beat_valid_b (beat_valid_b),
        .beat_slot    (beat_slot),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .beat_first   (beat_first)
    );

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    // Heads in arbiter order: A streaming, A critical, B streaming, B critical
    logic [3:0]                 rob_head_valid;
    logic [3:0][BURST_BITS-1:0] rob_head_data;
    logic [3:0][ID_BITS-1:0]    rob_head_id;
    logic [3:0]                 rob_head_last;
    logic [3:0]                 rob_head_err;
    logic [3:0]                 rob_head_take;

    dmc_rr_arb u_rr_arb (
        .clk           (clk_core),
        .rst           (rst_core),
        .head_valid    (rob_head_valid),
        .head_data     (rob_head_data),
        .head_id       (rob_head_id),
        .head_last     (rob_head_last),
        .head_err      (rob_head_err),
        .head_take     (rob_head_take),
        .rr_valid      (rr_valid),
        .rr_ready      (rr_ready),
        .rr_data       (rr_data),
        .rr_id         (rr_id),
        .rr_class      (rr_class),
        .rr_last       (rr_last),
        .rr_err        (rr_err),
        .rr_done_valid (rr_done_valid),
        .rr_done_class (rr_done_class),
        .rr_done_id    (rr_done_id)
    );

    // ------------------------------------------------------------------
    // Channel A
    // ------------------------------------------------------------------

    // Descriptor queues
    logic         st_rd_head_valid_a;
    queue_entry_t st_rd_head_a;
    logic         st_rd_pop_a;
    logic         st_wr_head_valid_a;
    queue_entry_t st_wr_head_a;
    logic         st_wr_pop_a;
    logic         cr_rd_head_valid_a;
    queue_entry_t cr_rd_head_a;
    logic         cr_rd_pop_a;
    logic         cr_wr_head_valid_a;
    queue_entry_t cr_wr_head_a;
    logic         cr_wr_pop_a;

    logic                st_rd_pending_a;
    logic                st_wr_pending_a;
    logic                cr_rd_pending_a;
    logic                cr_wr_pending_a;
    logic                st_find_req_a;
    logic [3:0]          st_find_bank_a;
    logic [ROW_BITS-1:0] st_find_row_a;
    logic [SEQ_BITS-1:0] st_find_seq_a;
    logic                st_find_done_a;
    logic                st_find_hit_a;
    logic                cr_find_req_a;
    logic [3:0]          cr_find_bank_a;
    logic [ROW_BITS-1:0] cr_find_row_a;
    logic [SEQ_BITS-1:0] cr_find_seq_a;
    logic                cr_find_done_a;
    logic                cr_find_hit_a;

    dmc_desc_queue #(
        .DEPTH (256),
        .FIND  (1'b1)
    ) u_q_a_st_rd (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[0]),
        .push_entry (st_entry),
        .room       (queue_room[0]),
        .head_valid (st_rd_head_valid_a),
        .head       (st_rd_head_a),
        .pending    (st_rd_pending_a),
        .pop        (st_rd_pop_a),
        .find_req   (st_find_req_a),
        .find_bank  (st_find_bank_a),
        .find_row   (st_find_row_a),
        .find_seq   (st_find_seq_a),
        .find_done  (st_find_done_a),
        .find_hit   (st_find_hit_a)
    );

    dmc_desc_queue #(
        .DEPTH (256)
    ) u_q_a_st_wr (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[1]),
        .push_entry (st_entry),
        .room       (queue_room[1]),
        .head_valid (st_wr_head_valid_a),
        .head       (st_wr_head_a),
        .pending    (st_wr_pending_a),
        .pop        (st_wr_pop_a),
        .find_req   (1'b0),
        .find_bank  ('0),
        .find_row   ('0),
        .find_seq   ('0),
        .find_done  (),
        .find_hit   ()
    );

    dmc_desc_queue #(
        .DEPTH (128),
        .FIND  (1'b1)
    ) u_q_a_cr_rd (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[2]),
        .push_entry (cr_entry),
        .room       (queue_room[2]),
        .head_valid (cr_rd_head_valid_a),
        .head       (cr_rd_head_a),
        .pending    (cr_rd_pending_a),
        .pop        (cr_rd_pop_a),
        .find_req   (cr_find_req_a),
        .find_bank  (cr_find_bank_a),
        .find_row   (cr_find_row_a),
        .find_seq   (cr_find_seq_a),
        .find_done  (cr_find_done_a),
        .find_hit   (cr_find_hit_a)
    );

    dmc_desc_queue #(
        .DEPTH (128)
    ) u_q_a_cr_wr (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[3]),
        .push_entry (cr_entry),
        .room       (queue_room[3]),
        .head_valid (cr_wr_head_valid_a),
        .head       (cr_wr_head_a),
        .pending    (cr_wr_pending_a),
        .pop        (cr_wr_pop_a),
        .find_req   (1'b0),
        .find_bank  ('0),
        .find_row   ('0),
        .find_seq   ('0),
        .find_done  (),
        .find_hit   ()
    );

    // Write buffer
    logic                  wr_done_valid_a;
    logic [WSLOT_BITS-1:0] wr_done_slot_a;
    logic [127:0]          wr_done_map_a;
    logic                  wbuf_rd_req_a;
    logic [WSLOT_BITS-1:0] wbuf_rd_slot_a;
    logic                  wbuf_rd_valid_a;
    logic [BURST_BITS-1:0] wbuf_rd_data_a;

    dmc_wbuf u_wbuf_a (
        .clk           (clk_core),
        .rst           (rst_core),
        .beat_valid    (beat_valid_a),
        .beat_slot     (beat_slot),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_first    (beat_first),
        .hold_ready    (hold_ready_a),
        .wr_done_valid (wr_done_valid_a),
        .wr_done_slot  (wr_done_slot_a),
        .wr_done_map   (wr_done_map_a),
        .wbuf_rd_req   (wbuf_rd_req_a),
        .wbuf_rd_slot  (wbuf_rd_slot_a),
        .wbuf_rd_valid (wbuf_rd_valid_a),
        .wbuf_rd_data  (wbuf_rd_data_a),
        .free_valid    (wbuf_free_valid_a),
        .free_slot     (wbuf_free_slot_a)
    );

    // Frame sequencer
    logic              slot_valid_a;
    slot_kind_t        slot_kind_a;
    logic [BANKS-1:0]  slot_banks_a;
    logic              slot_end_a;
    logic [15:0]       slot_left_a;
    logic              carry_open_a;
    logic              crit_slot_ended_a;

    dmc_frame_seq #(
        .CHANNEL (1'b0)
    ) u_seq_a (
        .clk             (clk_core),
        .rst             (rst_core),
        .run             (run_a),
        .frame_sel       (frame_sel_a),
        .start           (ready_a),
        .frame_active    (frame_active_a),
        .tmpl_req        (tmpl_req),
        .tmpl_channel    (tmpl_channel),
        .tmpl_index      (tmpl_index),
        .tmpl_data       (tmpl_data),
        .slot_valid      (slot_valid_a),
        .slot_kind       (slot_kind_a),
        .slot_banks      (slot_banks_a),
        .slot_end        (slot_end_a),
        .slot_left       (slot_left_a),
        .carry_open      (carry_open_a),
        .crit_slot_ended (crit_slot_ended_a)
    );

    // Window
    logic [WINDOW_ENTRIES-1:0]                     entry_valid_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_crit_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_write_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_carry_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_rowhit_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_col_ok_a;
    logic [WINDOW_ENTRIES-1:0]                     entry_last_a;
    logic [WINDOW_ENTRIES-1:0][BANKS-1:0]          entry_bank_a;
    logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       entry_row_a;
    logic [WINDOW_ENTRIES-1:0][COL_BITS-1:0]       entry_col_a;
    logic [WINDOW_ENTRIES-1:0][WSLOT_BITS-1:0]     entry_slot_a;
    logic [WINDOW_ENTRIES-1:0][ID_BITS-1:0]        entry_id_a;
    logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] entry_older_a;
    logic [BANKS-1:0]                              carry_bank_a;
    logic [BANKS-1:0]                              hit_st_a;
    logic [BANKS-1:0]                              hit_cr_a;
    logic [WINDOW_ENTRIES-1:0]                     col_sel_a;
    logic [WINDOW_ENTRIES-1:0]                     act_sel_a;
    logic [BANKS-1:0]                              close_bank_a;
    logic [BANKS-1:0]                              bank_open_a;
    logic [BANKS-1:0][ROW_BITS-1:0]                open_row_a;
    opcode_t                                       cmd_op_a;
    logic [3:0]                                    cmd_bank_a;
    logic [ROW_BITS-1:0]                           cmd_row_a;
    logic [COL_BITS-1:0]                           cmd_col_a;
    logic [WSLOT_BITS-1:0]                         cmd_wslot_a;

    dmc_window #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_win_a (
        .clk              (clk_core),
        .rst              (rst_core),
        .st_rd_head_valid (st_rd_head_valid_a),
        .st_rd_head       (st_rd_head_a),
        .st_rd_pop        (st_rd_pop_a),
        .st_wr_head_valid (st_wr_head_valid_a),
        .st_wr_head       (st_wr_head_a),
        .st_wr_pop        (st_wr_pop_a),
        .cr_rd_head_valid (cr_rd_head_valid_a),
        .cr_rd_head       (cr_rd_head_a),
        .cr_rd_pop        (cr_rd_pop_a),
        .cr_wr_head_valid (cr_wr_head_valid_a),
        .cr_wr_head       (cr_wr_head_a),
        .cr_wr_pop        (cr_wr_pop_a),
        .st_rd_push       (queue_push[0]),
        .st_rd_push_bank  (st_entry.bank),
        .cr_rd_push       (queue_push[2]),
        .cr_rd_push_bank  (cr_entry.bank),
        .st_rd_pending      (st_rd_pending_a),
        .st_wr_pending      (st_wr_pending_a),
        .cr_rd_pending      (cr_rd_pending_a),
        .cr_wr_pending      (cr_wr_pending_a),
        .st_find_req         (st_find_req_a),
        .st_find_bank        (st_find_bank_a),
        .st_find_row         (st_find_row_a),
        .st_find_seq         (st_find_seq_a),
        .st_find_done        (st_find_done_a),
        .st_find_hit         (st_find_hit_a),
        .cr_find_req         (cr_find_req_a),
        .cr_find_bank        (cr_find_bank_a),
        .cr_find_row         (cr_find_row_a),
        .cr_find_seq         (cr_find_seq_a),
        .cr_find_done        (cr_find_done_a),
        .cr_find_hit         (cr_find_hit_a),
        .rx_reset_core    (rx_reset_core_a),
        .wr_done_valid    (wr_done_valid_a),
        .wr_done_slot     (wr_done_slot_a),
        .wr_done_map      (wr_done_map_a),
        .carry_open       (carry_open_a),
        .crit_slot_ended  (crit_slot_ended_a),
        .bank_open        (bank_open_a),
        .open_row         (open_row_a),
        .cmd_op           (cmd_op_a),
        .cmd_bank         (cmd_bank_a),
        .cmd_row          (cmd_row_a),
        .col_sel          (col_sel_a),
        .act_sel          (act_sel_a),
        .close_bank       (close_bank_a),
        .entry_valid      (entry_valid_a),
        .entry_crit       (entry_crit_a),
        .entry_write      (entry_write_a),
        .entry_carry      (entry_carry_a),
        .entry_rowhit     (entry_rowhit_a),
        .entry_col_ok     (entry_col_ok_a),
        .entry_last       (entry_last_a),
        .entry_bank       (entry_bank_a),
        .entry_row        (entry_row_a),
        .entry_col        (entry_col_a),
        .entry_slot       (entry_slot_a),
        .entry_id         (entry_id_a),
        .entry_older      (entry_older_a),
        .carry_bank       (carry_bank_a),
        .hit_st           (hit_st_a),
        .hit_cr           (hit_cr_a)
    );

    // Compositor and bank state
    logic                  rd_issue_valid_a;
    logic                  rd_issue_class_a;
    logic [RSLOT_BITS-1:0] rd_issue_slot_a;
    logic [ID_BITS-1:0]    rd_issue_id_a;
    logic                  rd_issue_last_a;
    logic [BANKS-1:0]      col_flag_a;
    logic [BANKS-1:0]      act_flag_a;
    logic [BANKS-1:0]      pre_flag_a;
    logic                  rd_flag_a;
    logic                  wr_flag_a;
    logic                  prea_flag_a;
    logic                  refa_flag_a;
    logic                  init_a;
    logic                  col_pick_a;
    logic                  col_write_a;
    logic                  col_auto_a;
    logic [BANKS-1:0]      col_bank_a;
    logic                  row_pick_a;
    logic                  act_pick_a;
    logic [BANKS-1:0]      act_bank_a;
    logic [BANKS-1:0]      pre_bank_a;
    logic                  prea_a;
    logic                  refa_a;

    dmc_compositor #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_comp_a (
        .clk            (clk_core),
        .rst            (rst_core),
        .run            (run_a),
        .rx_reset_core  (rx_reset_core_a),
        .ready          (ready_a),
        .slot_valid     (slot_valid_a),
        .slot_kind      (slot_kind_a),
        .slot_banks     (slot_banks_a),
        .slot_end       (slot_end_a),
        .slot_left      (slot_left_a),
        .entry_valid    (entry_valid_a),
        .entry_crit     (entry_crit_a),
        .entry_write    (entry_write_a),
        .entry_carry    (entry_carry_a),
        .entry_rowhit   (entry_rowhit_a),
        .entry_col_ok   (entry_col_ok_a),
        .entry_last     (entry_last_a),
        .entry_bank     (entry_bank_a),
        .entry_row      (entry_row_a),
        .entry_col      (entry_col_a),
        .entry_slot     (entry_slot_a),
        .entry_id       (entry_id_a),
        .entry_older    (entry_older_a),
        .carry_bank     (carry_bank_a),
        .hit_st         (hit_st_a),
        .hit_cr         (hit_cr_a),
        .col_sel        (col_sel_a),
        .act_sel        (act_sel_a),
        .close_bank     (close_bank_a),
        .bank_open      (bank_open_a),
        .col_flag       (col_flag_a),
        .act_flag       (act_flag_a),
        .pre_flag       (pre_flag_a),
        .rd_flag        (rd_flag_a),
        .wr_flag        (wr_flag_a),
        .prea_flag      (prea_flag_a),
        .refa_flag      (refa_flag_a),
        .init           (init_a),
        .col_pick       (col_pick_a),
        .col_write      (col_write_a),
        .col_auto       (col_auto_a),
        .col_bank       (col_bank_a),
        .row_pick       (row_pick_a),
        .act_pick       (act_pick_a),
        .act_bank       (act_bank_a),
        .pre_bank       (pre_bank_a),
        .prea           (prea_a),
        .refa           (refa_a),
        .trfc           (timing.trfc),
        .lost_clear     (lost_clear_a),
        .ref_owed       (ref_owed_a),
        .ref_lost       (ref_lost_a),
        .cmd_op         (cmd_op_a),
        .cmd_bank       (cmd_bank_a),
        .cmd_row        (cmd_row_a),
        .cmd_col        (cmd_col_a),
        .cmd_wslot      (cmd_wslot_a),
        .rd_issue_valid (rd_issue_valid_a),
        .rd_issue_class (rd_issue_class_a),
        .rd_issue_slot  (rd_issue_slot_a),
        .rd_issue_id    (rd_issue_id_a),
        .rd_issue_last  (rd_issue_last_a)
    );

    dmc_bank_state u_bank_a (
        .clk        (clk_core),
        .rst        (rst_core),
        .timing     (timing),
        .init       (init_a),
        .col_pick   (col_pick_a),
        .col_write  (col_write_a),
        .col_auto   (col_auto_a),
        .col_bank   (col_bank_a),
        .row_pick   (row_pick_a),
        .act_pick   (act_pick_a),
        .act_bank   (act_bank_a),
        .pre_bank   (pre_bank_a),
        .prea       (prea_a),
        .refa       (refa_a),
        .cmd_op     (cmd_op_a),
        .cmd_bank   (cmd_bank_a),
        .cmd_row    (cmd_row_a),
        .bank_open  (bank_open_a),
        .open_row   (open_row_a),
        .col_flag   (col_flag_a),
        .act_flag   (act_flag_a),
        .pre_flag   (pre_flag_a),
        .rd_flag    (rd_flag_a),
        .wr_flag    (wr_flag_a),
        .prea_flag  (prea_flag_a),
        .refa_flag  (refa_flag_a)
    );

    // PHY lanes
    dmc_cmd_tx u_tx_a (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .run           (run_a),
        .wl            (timing.wl[3:0]),
        .cmd_op        (cmd_op_a),
        .cmd_bank      (cmd_bank_a),
        .cmd_row       (cmd_row_a),
        .cmd_col       (cmd_col_a),
        .cmd_wslot     (cmd_wslot_a),
        .wbuf_rd_req   (wbuf_rd_req_a),
        .wbuf_rd_slot  (wbuf_rd_slot_a),
        .wbuf_rd_valid (wbuf_rd_valid_a),
        .wbuf_rd_data  (wbuf_rd_data_a),
        .tx_clk_ca     (tx_clk_a_ca),
        .tx_ca         (tx_a_ca),
        .tx_clk_wd0    (tx_clk_a_wd0),
        .tx_wd0_dq     (tx_a_wd0_dq),
        .tx_wd0_dmi    (tx_a_wd0_dmi),
        .tx_wd0_en     (tx_a_wd0_en),
        .tx_clk_wd1    (tx_clk_a_wd1),
        .tx_wd1_dq     (tx_a_wd1_dq),
        .tx_wd1_dmi    (tx_a_wd1_dmi),
        .tx_wd1_en     (tx_a_wd1_en)
    );

    logic                  rx_burst_valid_a;
    logic [BURST_BITS-1:0] rx_burst_data_a;

    dmc_rx u_rx_a (
        .rx_clk         (rx_clk_a),
        .rst_rx         (rst_rx_a),
        .rst_rx_fifo    (rst_rx_fifo_a),
        .rx_rd0_dq      (rx_a_rd0_dq),
        .rx_rd0_dbi     (rx_a_rd0_dbi),
        .rx_rd1_dq      (rx_a_rd1_dq),
        .rx_rd1_dbi     (rx_a_rd1_dbi),
        .rx_rd_valid    (rx_a_rd_valid),
        .clk            (clk_core),
        .rst            (rst_core),
        .rx_reset_core  (rx_reset_core_a),
        .rx_burst_valid (rx_burst_valid_a),
        .rx_burst_data  (rx_burst_data_a)
    );

    // Reorder buffers
    dmc_reorder u_rob_a (
        .clk            (clk_core),
        .rst            (rst_core),
        .rd_issue_valid (rd_issue_valid_a),
        .rd_issue_class (rd_issue_class_a),
        .rd_issue_slot  (rd_issue_slot_a),
        .rd_issue_id    (rd_issue_id_a),
        .rd_issue_last  (rd_issue_last_a),
        .rx_burst_valid (rx_burst_valid_a),
        .rx_burst_data  (rx_burst_data_a),
        .rx_reset_core  (rx_reset_core_a),
        .head_valid     (rob_head_valid[1:0]),
        .head_data      (rob_head_data[1:0]),
        .head_id        (rob_head_id[1:0]),
        .head_last      (rob_head_last[1:0]),
        .head_err       (rob_head_err[1:0]),
        .head_take      (rob_head_take[1:0]),
        .free           (rob_free_a)
    );

    // ------------------------------------------------------------------
    // Channel B
    // ------------------------------------------------------------------

    // Descriptor queues
    logic         st_rd_head_valid_b;
    queue_entry_t st_rd_head_b;
    logic         st_rd_pop_b;
    logic         st_wr_head_valid_b;
    queue_entry_t st_wr_head_b;
    logic         st_wr_pop_b;
    logic         cr_rd_head_valid_b;
    queue_entry_t cr_rd_head_b;
    logic         cr_rd_pop_b;
    logic         cr_wr_head_valid_b;
    queue_entry_t cr_wr_head_b;
    logic         cr_wr_pop_b;

    logic                st_rd_pending_b;
    logic                st_wr_pending_b;
    logic                cr_rd_pending_b;
    logic                cr_wr_pending_b;
    logic                st_find_req_b;
    logic [3:0]          st_find_bank_b;
    logic [ROW_BITS-1:0] st_find_row_b;
    logic [SEQ_BITS-1:0] st_find_seq_b;
    logic                st_find_done_b;
    logic                st_find_hit_b;
    logic                cr_find_req_b;
    logic [3:0]          cr_find_bank_b;
    logic [ROW_BITS-1:0] cr_find_row_b;
    logic [SEQ_BITS-1:0] cr_find_seq_b;
    logic                cr_find_done_b;
    logic                cr_find_hit_b;

    dmc_desc_queue #(
        .DEPTH (256),
        .FIND  (1'b1)
    ) u_q_b_st_rd (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[4]),
        .push_entry (st_entry),
        .room       (queue_room[4]),
        .head_valid (st_rd_head_valid_b),
        .head       (st_rd_head_b),
        .pending    (st_rd_pending_b),
        .pop        (st_rd_pop_b),
        .find_req   (st_find_req_b),
        .find_bank  (st_find_bank_b),
        .find_row   (st_find_row_b),
        .find_seq   (st_find_seq_b),
        .find_done  (st_find_done_b),
        .find_hit   (st_find_hit_b)
    );

    dmc_desc_queue #(
        .DEPTH (256)
    ) u_q_b_st_wr (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[5]),
        .push_entry (st_entry),
        .room       (queue_room[5]),
        .head_valid (st_wr_head_valid_b),
        .head       (st_wr_head_b),
        .pending    (st_wr_pending_b),
        .pop        (st_wr_pop_b),
        .find_req   (1'b0),
        .find_bank  ('0),
        .find_row   ('0),
        .find_seq   ('0),
        .find_done  (),
        .find_hit   ()
    );

    dmc_desc_queue #(
        .DEPTH (128),
        .FIND  (1'b1)
    ) u_q_b_cr_rd (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[6]),
        .push_entry (cr_entry),
        .room       (queue_room[6]),
        .head_valid (cr_rd_head_valid_b),
        .head       (cr_rd_head_b),
        .pending    (cr_rd_pending_b),
        .pop        (cr_rd_pop_b),
        .find_req   (cr_find_req_b),
        .find_bank  (cr_find_bank_b),
        .find_row   (cr_find_row_b),
        .find_seq   (cr_find_seq_b),
        .find_done  (cr_find_done_b),
        .find_hit   (cr_find_hit_b)
    );

    dmc_desc_queue #(
        .DEPTH (128)
    ) u_q_b_cr_wr (
        .clk        (clk_core),
        .rst        (rst_core),
        .push       (queue_push[7]),
        .push_entry (cr_entry),
        .room       (queue_room[7]),
        .head_valid (cr_wr_head_valid_b),
        .head       (cr_wr_head_b),
        .pending    (cr_wr_pending_b),
        .pop        (cr_wr_pop_b),
        .find_req   (1'b0),
        .find_bank  ('0),
        .find_row   ('0),
        .find_seq   ('0),
        .find_done  (),
        .find_hit   ()
    );

    // Write buffer
    logic                  wr_done_valid_b;
    logic [WSLOT_BITS-1:0] wr_done_slot_b;
    logic [127:0]          wr_done_map_b;
    logic                  wbuf_rd_req_b;
    logic [WSLOT_BITS-1:0] wbuf_rd_slot_b;
    logic                  wbuf_rd_valid_b;
    logic [BURST_BITS-1:0] wbuf_rd_data_b;

    dmc_wbuf u_wbuf_b (
        .clk           (clk_core),
        .rst           (rst_core),
        .beat_valid    (beat_valid_b),
        .beat_slot     (beat_slot),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_first    (beat_first),
        .hold_ready    (hold_ready_b),
        .wr_done_valid (wr_done_valid_b),
        .wr_done_slot  (wr_done_slot_b),
        .wr_done_map   (wr_done_map_b),
        .wbuf_rd_req   (wbuf_rd_req_b),
        .wbuf_rd_slot  (wbuf_rd_slot_b),
        .wbuf_rd_valid (wbuf_rd_valid_b),
        .wbuf_rd_data  (wbuf_rd_data_b),
        .free_valid    (wbuf_free_valid_b),
        .free_slot     (wbuf_free_slot_b)
    );

    // Frame sequencer
    logic              slot_valid_b;
    slot_kind_t        slot_kind_b;
    logic [BANKS-1:0]  slot_banks_b;
    logic              slot_end_b;
    logic [15:0]       slot_left_b;
    logic              carry_open_b;
    logic              crit_slot_ended_b;

    dmc_frame_seq #(
        .CHANNEL (1'b1)
    ) u_seq_b (
        .clk             (clk_core),
        .rst             (rst_core),
        .run             (run_b),
        .frame_sel       (frame_sel_b),
        .start           (ready_b),
        .frame_active    (frame_active_b),
        .tmpl_req        (tmpl_req),
        .tmpl_channel    (tmpl_channel),
        .tmpl_index      (tmpl_index),
        .tmpl_data       (tmpl_data),
        .slot_valid      (slot_valid_b),
        .slot_kind       (slot_kind_b),
        .slot_banks      (slot_banks_b),
        .slot_end        (slot_end_b),
        .slot_left       (slot_left_b),
        .carry_open      (carry_open_b),
        .crit_slot_ended (crit_slot_ended_b)
    );

    // Window
    logic [WINDOW_ENTRIES-1:0]                     entry_valid_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_crit_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_write_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_carry_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_rowhit_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_col_ok_b;
    logic [WINDOW_ENTRIES-1:0]                     entry_last_b;
    logic [WINDOW_ENTRIES-1:0][BANKS-1:0]          entry_bank_b;
    logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       entry_row_b;
    logic [WINDOW_ENTRIES-1:0][COL_BITS-1:0]       entry_col_b;
    logic [WINDOW_ENTRIES-1:0][WSLOT_BITS-1:0]     entry_slot_b;
    logic [WINDOW_ENTRIES-1:0][ID_BITS-1:0]        entry_id_b;
    logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] entry_older_b;
    logic [BANKS-1:0]                              carry_bank_b;
    logic [BANKS-1:0]                              hit_st_b;
    logic [BANKS-1:0]                              hit_cr_b;
    logic [WINDOW_ENTRIES-1:0]                     col_sel_b;
    logic [WINDOW_ENTRIES-1:0]                     act_sel_b;
    logic [BANKS-1:0]                              close_bank_b;
    logic [BANKS-1:0]                              bank_open_b;
    logic [BANKS-1:0][ROW_BITS-1:0]                open_row_b;
    opcode_t                                       cmd_op_b;
    logic [3:0]                                    cmd_bank_b;
    logic [ROW_BITS-1:0]                           cmd_row_b;
    logic [COL_BITS-1:0]                           cmd_col_b;
    logic [WSLOT_BITS-1:0]                         cmd_wslot_b;

    dmc_window #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_win_b (
        .clk              (clk_core),
        .rst              (rst_core),
        .st_rd_head_valid (st_rd_head_valid_b),
        .st_rd_head       (st_rd_head_b),
        .st_rd_pop        (st_rd_pop_b),
        .st_wr_head_valid (st_wr_head_valid_b),
        .st_wr_head       (st_wr_head_b),
        .st_wr_pop        (st_wr_pop_b),
        .cr_rd_head_valid (cr_rd_head_valid_b),
        .cr_rd_head       (cr_rd_head_b),
        .cr_rd_pop        (cr_rd_pop_b),
        .cr_wr_head_valid (cr_wr_head_valid_b),
        .cr_wr_head       (cr_wr_head_b),
        .cr_wr_pop        (cr_wr_pop_b),
        .st_rd_push       (queue_push[4]),
        .st_rd_push_bank  (st_entry.bank),
        .cr_rd_push       (queue_push[6]),
        .cr_rd_push_bank  (cr_entry.bank),
        .st_rd_pending      (st_rd_pending_b),
        .st_wr_pending      (st_wr_pending_b),
        .cr_rd_pending      (cr_rd_pending_b),
        .cr_wr_pending      (cr_wr_pending_b),
        .st_find_req         (st_find_req_b),
        .st_find_bank        (st_find_bank_b),
        .st_find_row         (st_find_row_b),
        .st_find_seq         (st_find_seq_b),
        .st_find_done        (st_find_done_b),
        .st_find_hit         (st_find_hit_b),
        .cr_find_req         (cr_find_req_b),
        .cr_find_bank        (cr_find_bank_b),
        .cr_find_row         (cr_find_row_b),
        .cr_find_seq         (cr_find_seq_b),
        .cr_find_done        (cr_find_done_b),
        .cr_find_hit         (cr_find_hit_b),
        .rx_reset_core    (rx_reset_core_b),
        .wr_done_valid    (wr_done_valid_b),
        .wr_done_slot     (wr_done_slot_b),
        .wr_done_map      (wr_done_map_b),
        .carry_open       (carry_open_b),
        .crit_slot_ended  (crit_slot_ended_b),
        .bank_open        (bank_open_b),
        .open_row         (open_row_b),
        .cmd_op           (cmd_op_b),
        .cmd_bank         (cmd_bank_b),
        .cmd_row          (cmd_row_b),
        .col_sel          (col_sel_b),
        .act_sel          (act_sel_b),
        .close_bank       (close_bank_b),
        .entry_valid      (entry_valid_b),
        .entry_crit       (entry_crit_b),
        .entry_write      (entry_write_b),
        .entry_carry      (entry_carry_b),
        .entry_rowhit     (entry_rowhit_b),
        .entry_col_ok     (entry_col_ok_b),
        .entry_last       (entry_last_b),
        .entry_bank       (entry_bank_b),
        .entry_row        (entry_row_b),
        .entry_col        (entry_col_b),
        .entry_slot       (entry_slot_b),
        .entry_id         (entry_id_b),
        .entry_older      (entry_older_b),
        .carry_bank       (carry_bank_b),
        .hit_st           (hit_st_b),
        .hit_cr           (hit_cr_b)
    );

    // Compositor and bank state
    logic                  rd_issue_valid_b;
    logic                  rd_issue_class_b;
    logic [RSLOT_BITS-1:0] rd_issue_slot_b;
    logic [ID_BITS-1:0]    rd_issue_id_b;
    logic                  rd_issue_last_b;
    logic [BANKS-1:0]      col_flag_b;
    logic [BANKS-1:0]      act_flag_b;
    logic [BANKS-1:0]      pre_flag_b;
    logic                  rd_flag_b;
    logic                  wr_flag_b;
    logic                  prea_flag_b;
    logic                  refa_flag_b;
    logic                  init_b;
    logic                  col_pick_b;
    logic                  col_write_b;
    logic                  col_auto_b;
    logic [BANKS-1:0]      col_bank_b;
    logic                  row_pick_b;
    logic                  act_pick_b;
    logic [BANKS-1:0]      act_bank_b;
    logic [BANKS-1:0]      pre_bank_b;
    logic                  prea_b;
    logic                  refa_b;

    dmc_compositor #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_comp_b (
        .clk            (clk_core),
        .rst            (rst_core),
        .run            (run_b),
        .rx_reset_core  (rx_reset_core_b),
        .ready          (ready_b),
        .slot_valid     (slot_valid_b),
        .slot_kind      (slot_kind_b),
        .slot_banks     (slot_banks_b),
        .slot_end       (slot_end_b),
        .slot_left      (slot_left_b),
        .entry_valid    (entry_valid_b),
        .entry_crit     (entry_crit_b),
        .entry_write    (entry_write_b),
        .entry_carry    (entry_carry_b),
        .entry_rowhit   (entry_rowhit_b),
        .entry_col_ok   (entry_col_ok_b),
        .entry_last     (entry_last_b),
        .entry_bank     (entry_bank_b),
        .entry_row      (entry_row_b),
        .entry_col      (entry_col_b),
        .entry_slot     (entry_slot_b),
        .entry_id       (entry_id_b),
        .entry_older    (entry_older_b),
        .carry_bank     (carry_bank_b),
        .hit_st         (hit_st_b),
        .hit_cr         (hit_cr_b),
        .col_sel        (col_sel_b),
        .act_sel        (act_sel_b),
        .close_bank     (close_bank_b),
        .bank_open      (bank_open_b),
        .col_flag       (col_flag_b),
        .act_flag       (act_flag_b),
        .pre_flag       (pre_flag_b),
        .rd_flag        (rd_flag_b),
        .wr_flag        (wr_flag_b),
        .prea_flag      (prea_flag_b),
        .refa_flag      (refa_flag_b),
        .init           (init_b),
        .col_pick       (col_pick_b),
        .col_write      (col_write_b),
        .col_auto       (col_auto_b),
        .col_bank       (col_bank_b),
        .row_pick       (row_pick_b),
        .act_pick       (act_pick_b),
        .act_bank       (act_bank_b),
        .pre_bank       (pre_bank_b),
        .prea           (prea_b),
        .refa           (refa_b),
        .trfc           (timing.trfc),
        .lost_clear     (lost_clear_b),
        .ref_owed       (ref_owed_b),
        .ref_lost       (ref_lost_b),
        .cmd_op         (cmd_op_b),
        .cmd_bank       (cmd_bank_b),
        .cmd_row        (cmd_row_b),
        .cmd_col        (cmd_col_b),
        .cmd_wslot      (cmd_wslot_b),
        .rd_issue_valid (rd_issue_valid_b),
        .rd_issue_class (rd_issue_class_b),
        .rd_issue_slot  (rd_issue_slot_b),
        .rd_issue_id    (rd_issue_id_b),
        .rd_issue_last  (rd_issue_last_b)
    );

    dmc_bank_state u_bank_b (
        .clk        (clk_core),
        .rst        (rst_core),
        .timing     (timing),
        .init       (init_b),
        .col_pick   (col_pick_b),
        .col_write  (col_write_b),
        .col_auto   (col_auto_b),
        .col_bank   (col_bank_b),
        .row_pick   (row_pick_b),
        .act_pick   (act_pick_b),
        .act_bank   (act_bank_b),
        .pre_bank   (pre_bank_b),
        .prea       (prea_b),
        .refa       (refa_b),
        .cmd_op     (cmd_op_b),
        .cmd_bank   (cmd_bank_b),
        .cmd_row    (cmd_row_b),
        .bank_open  (bank_open_b),
        .open_row   (open_row_b),
        .col_flag   (col_flag_b),
        .act_flag   (act_flag_b),
        .pre_flag   (pre_flag_b),
        .rd_flag    (rd_flag_b),
        .wr_flag    (wr_flag_b),
        .prea_flag  (prea_flag_b),
        .refa_flag  (refa_flag_b)
    );

    // PHY lanes
    dmc_cmd_tx u_tx_b (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .run           (run_b),
        .wl            (timing.wl[3:0]),
        .cmd_op        (cmd_op_b),
        .cmd_bank      (cmd_bank_b),
        .cmd_row       (cmd_row_b),
        .cmd_col       (cmd_col_b),
        .cmd_wslot     (cmd_wslot_b),
        .wbuf_rd_req   (wbuf_rd_req_b),
        .wbuf_rd_slot  (wbuf_rd_slot_b),
        .wbuf_rd_valid (wbuf_rd_valid_b),
        .wbuf_rd_data  (wbuf_rd_data_b),
        .tx_clk_ca     (tx_clk_b_ca),
        .tx_ca         (tx_b_ca),
        .tx_clk_wd0    (tx_clk_b_wd0),
        .tx_wd0_dq     (tx_b_wd0_dq),
        .tx_wd0_dmi    (tx_b_wd0_dmi),
        .tx_wd0_en     (tx_b_wd0_en),
        .tx_clk_wd1    (tx_clk_b_wd1),
        .tx_wd1_dq     (tx_b_wd1_dq),
        .tx_wd1_dmi    (tx_b_wd1_dmi),
        .tx_wd1_en     (tx_b_wd1_en)
    );

    logic                  rx_burst_valid_b;
    logic [BURST_BITS-1:0] rx_burst_data_b;

    dmc_rx u_rx_b (
        .rx_clk         (rx_clk_b),
        .rst_rx         (rst_rx_b),
        .rst_rx_fifo    (rst_rx_fifo_b),
        .rx_rd0_dq      (rx_b_rd0_dq),
        .rx_rd0_dbi     (rx_b_rd0_dbi),
        .rx_rd1_dq      (rx_b_rd1_dq),
        .rx_rd1_dbi     (rx_b_rd1_dbi),
        .rx_rd_valid    (rx_b_rd_valid),
        .clk            (clk_core),
        .rst            (rst_core),
        .rx_reset_core  (rx_reset_core_b),
        .rx_burst_valid (rx_burst_valid_b),
        .rx_burst_data  (rx_burst_data_b)
    );

    // Reorder buffers
    dmc_reorder u_rob_b (
        .clk            (clk_core),
        .rst            (rst_core),
        .rd_issue_valid (rd_issue_valid_b),
        .rd_issue_class (rd_issue_class_b),
        .rd_issue_slot  (rd_issue_slot_b),
        .rd_issue_id    (rd_issue_id_b),
        .rd_issue_last  (rd_issue_last_b),
        .rx_burst_valid (rx_burst_valid_b),
        .rx_burst_data  (rx_burst_data_b),
        .rx_reset_core  (rx_reset_core_b),
        .head_valid     (rob_head_valid[3:2]),
        .head_data      (rob_head_data[3:2]),
        .head_id        (rob_head_id[3:2]),
        .head_last      (rob_head_last[3:2]),
        .head_err       (rob_head_err[3:2]),
        .head_take      (rob_head_take[3:2]),
        .free           (rob_free_b)
    );

endmodule
