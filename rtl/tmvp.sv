// ----------------------------------------------------------------------------
// tmvp.sv : collocated motion store and TMVP candidate unit
// ----------------------------------------------------------------------------

module tmvp
  import tmvp_pkg::*;
(
  // Clocks, resets and test
  input  logic                         clk_core,
  input  logic                         clk_fab,
  input  logic                         clk_cfg,
  input  logic                         rst_core_n,
  input  logic                         rst_fab_n,
  input  logic                         rst_cfg_n,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]       scan_out,

  // Lookup requests
  input  logic [LANES-1:0]             lk_req_valid,
  output logic [LANES-1:0]             lk_req_ready,
  input  logic [LANES*POS_BITS-1:0]    lk_req_x,
  input  logic [LANES*POS_BITS-1:0]    lk_req_y,
  input  logic [LANES*3-1:0]           lk_req_log2w,
  input  logic [LANES*3-1:0]           lk_req_log2h,
  input  logic [LANES*TAG_BITS-1:0]    lk_req_tag,

  // Lookup responses
  output logic [LANES-1:0]             lk_rsp_valid,
  input  logic [LANES-1:0]             lk_rsp_ready,
  output logic [LANES*TAG_BITS-1:0]    lk_rsp_tag,
  output logic [LANES-1:0]             lk_rsp_l0_valid,
  output logic [LANES-1:0]             lk_rsp_l0_center,
  output logic [LANES*MV_BITS-1:0]     lk_rsp_l0_mvx,
  output logic [LANES*MV_BITS-1:0]     lk_rsp_l0_mvy,
  output logic [LANES-1:0]             lk_rsp_l1_valid,
  output logic [LANES-1:0]             lk_rsp_l1_center,
  output logic [LANES*MV_BITS-1:0]     lk_rsp_l1_mvx,
  output logic [LANES*MV_BITS-1:0]     lk_rsp_l1_mvy,

  // Write-back
  input  logic                         wb_valid,
  output logic                         wb_ready,
  input  logic [CTU_BITS-1:0]          wb_ctu_x,
  input  logic [CTU_BITS-1:0]          wb_ctu_y,
  input  logic [3:0]                   wb_row,
  input  logic [1:0]                   wb_strip,
  input  logic [3:0]                   wb_mask,
  input  logic                         wb_last,
  input  logic [3:0]                   wb_l0_pred,
  input  logic [3:0]                   wb_l0_lt,
  input  logic [4*DIST_BITS-1:0]       wb_l0_dist,
  input  logic [4*MV_BITS-1:0]         wb_l0_mvx,
  input  logic [4*MV_BITS-1:0]         wb_l0_mvy,
  input  logic [3:0]                   wb_l1_pred,
  input  logic [3:0]                   wb_l1_lt,
  input  logic [4*DIST_BITS-1:0]       wb_l1_dist,
  input  logic [4*MV_BITS-1:0]         wb_l1_mvx,
  input  logic [4*MV_BITS-1:0]         wb_l1_mvy,

  // AXI4 master
  output logic [AXI_ID_BITS-1:0]       axi_awid,
  output logic [AXI_ADDR_BITS-1:0]     axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_DATA_BITS-1:0]     axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0]   axi_wstrb,
  output logic                         axi_wlast,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ID_BITS-1:0]       axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]                   axi_bresp,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  output logic [AXI_ID_BITS-1:0]       axi_arid,
  output logic [AXI_ADDR_BITS-1:0]     axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ID_BITS-1:0]       axi_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [AXI_DATA_BITS-1:0]     axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,

  // Register port
  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_sync_n;
  logic rst_fab_sync_n;
  logic rst_cfg_sync_n;

  tmvp_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  tmvp_reset_sync u_reset_sync_fab (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .rst_sync_n (rst_fab_sync_n)
  );

  tmvp_reset_sync u_reset_sync_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .rst_sync_n (rst_cfg_sync_n)
  );

  // ==========================================================================
  // Register file and configuration crossing
  // ==========================================================================

  logic         port_enable;
  logic         busy;
  logic         clear_registers;
  logic         status_ready_cfg;
  logic         status_load;
  logic         status_lost_wb_cfg;
  logic         status_axi_error_cfg;
  logic [9:0]   status_miss_delta_cfg;
  logic         start;
  logic [13:0]  cfg_pic_width;
  logic [13:0]  cfg_pic_height;
  logic [31:11] cfg_col_base;
  logic [31:11] cfg_cur_base;
  logic [7:0]   cfg_tb_l0;
  logic [7:0]   cfg_tb_l1;
  logic         cfg_lt_l0;
  logic         cfg_lt_l1;
  logic         cfg_no_backward;
  logic         cfg_col_from_l0;

  tmvp_regfile u_regfile (
    .clk               (clk_cfg),
    .rst_n             (rst_cfg_sync_n),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .port_enable       (port_enable),
    .busy              (busy),
    .clear_registers   (clear_registers),
    .ready             (status_ready_cfg),
    .status_load       (status_load),
    .status_lost_wb    (status_lost_wb_cfg),
    .status_axi_error  (status_axi_error_cfg),
    .status_miss_delta (status_miss_delta_cfg),
    .start             (start),
    .pic_width         (cfg_pic_width),
    .pic_height        (cfg_pic_height),
    .col_base          (cfg_col_base),
    .cur_base          (cfg_cur_base),
    .pic_tb_l0         (cfg_tb_l0),
    .pic_tb_l1         (cfg_tb_l1),
    .pic_lt_l0         (cfg_lt_l0),
    .pic_lt_l1         (cfg_lt_l1),
    .pic_no_backward   (cfg_no_backward),
    .pic_col_from_l0   (cfg_col_from_l0)
  );

  logic       start_request;
  logic       start_done;
  logic       status_ready;
  logic       status_lost_wb;
  logic       status_axi_error;
  logic [9:0] status_miss_delta;
  logic       status_taken;

  tmvp_cfg_cross u_cfg_cross (
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_sync_n),
    .start             (start),
    .busy              (busy),
    .port_enable       (port_enable),
    .clear_registers   (clear_registers),
    .ready             (status_ready_cfg),
    .status_load       (status_load),
    .status_lost_wb    (status_lost_wb_cfg),
    .status_axi_error  (status_axi_error_cfg),
    .status_miss_delta (status_miss_delta_cfg),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .start_request     (start_request),
    .start_done        (start_done),
    .core_ready        (status_ready),
    .core_lost_wb      (status_lost_wb),
    .core_axi_error    (status_axi_error),
    .core_miss_delta   (status_miss_delta),
    .status_taken      (status_taken)
  );

  // ==========================================================================
  // Picture control
  // ==========================================================================

  logic         lookups_idle;
  logic         writeback_idle;
  logic         packer_idle;
  logic         lookup_enable;
  logic         writeback_enable;
  logic         picture_start;
  logic [13:0]  pic_width;
  logic [13:0]  pic_height;
  logic [31:11] col_base;
  logic [31:11] cur_base;
  logic [6:0]   ctus_per_row;
  logic [7:0]   pic_tb_l0;
  logic [7:0]   pic_tb_l1;
  logic         pic_lt_l0;
  logic         pic_lt_l1;
  logic         pic_no_backward;
  logic         pic_col_from_l0;
  logic [2:0]   miss_count_inc;
  logic         lost_wb_set;
  logic         axi_error_set;

  tmvp_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .start_request     (start_request),
    .start_done        (start_done),
    .cfg_pic_width     (cfg_pic_width),
    .cfg_pic_height    (cfg_pic_height),
    .cfg_col_base      (cfg_col_base),
    .cfg_cur_base      (cfg_cur_base),
    .cfg_tb_l0         (cfg_tb_l0),
    .cfg_tb_l1         (cfg_tb_l1),
    .cfg_lt_l0         (cfg_lt_l0),
    .cfg_lt_l1         (cfg_lt_l1),
    .cfg_no_backward   (cfg_no_backward),
    .cfg_col_from_l0   (cfg_col_from_l0),
    .lookups_idle      (lookups_idle),
    .writeback_idle    (writeback_idle),
    .packer_idle       (packer_idle),
    .lookup_enable     (lookup_enable),
    .writeback_enable  (writeback_enable),
    .picture_start     (picture_start),
    .pic_width         (pic_width),
    .pic_height        (pic_height),
    .col_base          (col_base),
    .cur_base          (cur_base),
    .ctus_per_row      (ctus_per_row),
    .pic_tb_l0         (pic_tb_l0),
    .pic_tb_l1         (pic_tb_l1),
    .pic_lt_l0         (pic_lt_l0),
    .pic_lt_l1         (pic_lt_l1),
    .pic_no_backward   (pic_no_backward),
    .pic_col_from_l0   (pic_col_from_l0),
    .miss_count_inc    (miss_count_inc),
    .lost_wb_set       (lost_wb_set),
    .axi_error_set     (axi_error_set),
    .status_taken      (status_taken),
    .status_ready      (status_ready),
    .status_lost_wb    (status_lost_wb),
    .status_axi_error  (status_axi_error),
    .status_miss_delta (status_miss_delta)
  );

  // ==========================================================================
  // Lookup router
  // ==========================================================================

  logic [BANKS-1:0]             lk_valid;
  logic [BANKS*TICKET_BITS-1:0] lk_ticket;
  logic [BANKS*3-1:0]           lk_a_slot;
  logic [BANKS*4-1:0]           lk_a_row;
  logic [BANKS*2-1:0]           lk_a_col;
  logic [BANKS-1:0]             lk_a_center;
  logic [BANKS-1:0]             lk_b_valid;
  logic [BANKS*3-1:0]           lk_b_slot;
  logic [BANKS*4-1:0]           lk_b_row;
  logic [BANKS*2-1:0]           lk_b_col;
  logic [BANKS-1:0]             rs_valid;
  logic [BANKS*TICKET_BITS-1:0] rs_ticket;
  logic [BANKS-1:0]             rs_l0_valid;
  logic [BANKS-1:0]             rs_l0_center;
  logic [BANKS*MV_BITS-1:0]     rs_l0_mvx;
  logic [BANKS*MV_BITS-1:0]     rs_l0_mvy;
  logic [BANKS-1:0]             rs_l1_valid;
  logic [BANKS-1:0]             rs_l1_center;
  logic [BANKS*MV_BITS-1:0]     rs_l1_mvx;
  logic [BANKS*MV_BITS-1:0]     rs_l1_mvy;
  logic [BANKS-1:0]             rs_refill_wait;
  logic [BANKS-1:0]             lookup_clock_request;

  logic                         fetch_valid;
  logic                         fetch_ready;
  logic [2:0]                   fetch_slot;
  logic [CTU_BITS-1:0]          fetch_ctu_x;
  logic [CTU_BITS-1:0]          fetch_ctu_y;
  logic                         fetch_done;
  logic [2:0]                   fetch_done_slot;
  logic                         fetch_abandon;
  logic [2:0]                   fetch_abandon_slot;

  tmvp_router u_router (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .lookup_enable      (lookup_enable),
    .picture_start      (picture_start),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .lookups_idle       (lookups_idle),
    .miss_count_inc     (miss_count_inc),
    .bank_clock_request (lookup_clock_request),
    .lk_req_valid       (lk_req_valid),
    .lk_req_ready       (lk_req_ready),
    .lk_req_x           (lk_req_x),
    .lk_req_y           (lk_req_y),
    .lk_req_log2w       (lk_req_log2w),
    .lk_req_log2h       (lk_req_log2h),
    .lk_req_tag         (lk_req_tag),
    .lk_rsp_valid       (lk_rsp_valid),
    .lk_rsp_ready       (lk_rsp_ready),
    .lk_rsp_tag         (lk_rsp_tag),
    .lk_rsp_l0_valid    (lk_rsp_l0_valid),
    .lk_rsp_l0_center   (lk_rsp_l0_center),
    .lk_rsp_l0_mvx      (lk_rsp_l0_mvx),
    .lk_rsp_l0_mvy      (lk_rsp_l0_mvy),
    .lk_rsp_l1_valid    (lk_rsp_l1_valid),
    .lk_rsp_l1_center   (lk_rsp_l1_center),
    .lk_rsp_l1_mvx      (lk_rsp_l1_mvx),
    .lk_rsp_l1_mvy      (lk_rsp_l1_mvy),
    .lk_valid           (lk_valid),
    .lk_ticket          (lk_ticket),
    .lk_a_slot          (lk_a_slot),
    .lk_a_row           (lk_a_row),
    .lk_a_col           (lk_a_col),
    .lk_a_center        (lk_a_center),
    .lk_b_valid         (lk_b_valid),
    .lk_b_slot          (lk_b_slot),
    .lk_b_row           (lk_b_row),
    .lk_b_col           (lk_b_col),
    .rs_valid           (rs_valid),
    .rs_ticket          (rs_ticket),
    .rs_l0_valid        (rs_l0_valid),
    .rs_l0_center       (rs_l0_center),
    .rs_l0_mvx          (rs_l0_mvx),
    .rs_l0_mvy          (rs_l0_mvy),
    .rs_l1_valid        (rs_l1_valid),
    .rs_l1_center       (rs_l1_center),
    .rs_l1_mvx          (rs_l1_mvx),
    .rs_l1_mvy          (rs_l1_mvy),
    .rs_refill_wait     (rs_refill_wait),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_slot         (fetch_slot),
    .fetch_ctu_x        (fetch_ctu_x),
    .fetch_ctu_y        (fetch_ctu_y),
    .fetch_done         (fetch_done),
    .fetch_done_slot    (fetch_done_slot),
    .fetch_abandon      (fetch_abandon),
    .fetch_abandon_slot (fetch_abandon_slot)
  );

  // ==========================================================================
  // Write-back packer
  // ==========================================================================

  logic [1:0]                  half_free;
  logic                        staging_block;
  logic                        ctu_done;
  logic                        ctu_done_half;
  logic [CTU_BITS-1:0]         ctu_done_x;
  logic [CTU_BITS-1:0]         ctu_done_y;
  logic                        st_valid;
  logic [6:0]                  st_addr;
  logic [BANKS*ENTRY_BITS-1:0] st_data;
  logic                        staging_clock_request;

  tmvp_packer u_packer (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_ctu_x           (wb_ctu_x),
    .wb_ctu_y           (wb_ctu_y),
    .wb_row             (wb_row),
    .wb_strip           (wb_strip),
    .wb_mask            (wb_mask),
    .wb_last            (wb_last),
    .wb_l0_pred         (wb_l0_pred),
    .wb_l0_lt           (wb_l0_lt),
    .wb_l0_dist         (wb_l0_dist),
    .wb_l0_mvx          (wb_l0_mvx),
    .wb_l0_mvy          (wb_l0_mvy),
    .wb_l1_pred         (wb_l1_pred),
    .wb_l1_lt           (wb_l1_lt),
    .wb_l1_dist         (wb_l1_dist),
    .wb_l1_mvx          (wb_l1_mvx),
    .wb_l1_mvy          (wb_l1_mvy),
    .writeback_enable   (writeback_enable),
    .picture_start      (picture_start),
    .packer_idle        (packer_idle),
    .half_free          (half_free),
    .staging_block      (staging_block),
    .ctu_done           (ctu_done),
    .ctu_done_half      (ctu_done_half),
    .ctu_done_x         (ctu_done_x),
    .ctu_done_y         (ctu_done_y),
    .st_valid           (st_valid),
    .st_addr            (st_addr),
    .st_data            (st_data),
    .bank_clock_request (staging_clock_request)
  );

  // ==========================================================================
  // Memory engine and fabric side
  // ==========================================================================

  // Refill data, slot, row and column go to every bank, and only the valid
  // bit is per bank. The same holds for the drain address.
  logic [BANKS-1:0]            rf_valid;
  logic [2:0]                  rf_slot;
  logic [3:0]                  rf_row;
  logic [1:0]                  rf_col;
  logic [ENTRY_BITS-1:0]       rf_data;
  logic [BANKS-1:0]            rf_credit;
  logic [BANKS-1:0]            dr_req;
  logic [6:0]                  dr_addr;
  logic [BANKS-1:0]            dr_valid;
  logic [BANKS*ENTRY_BITS-1:0] dr_data;
  logic [BANKS-1:0]            refill_clock_request;

  logic                        fab_up;
  logic                        read_command_valid;
  logic [23:0]                 read_command_address;
  logic                        read_command_ready;
  logic                        write_command_valid;
  logic [23:0]                 write_command_address;
  logic                        write_command_ready;
  logic                        write_beat_valid;
  logic [AXI_DATA_BITS-1:0]    write_beat;
  logic                        write_beat_ready;
  logic                        read_beat_valid;
  logic [AXI_DATA_BITS:0]      read_beat;
  logic [2:0]                  read_beat_free;
  logic                        response_valid;
  logic                        response_error;
  logic [1:0]                  response_free;

  tmvp_engine u_engine (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_sync_n),
    .clk_fab               (clk_fab),
    .rst_fab_n             (rst_fab_sync_n),
    .picture_start         (picture_start),
    .col_base              (col_base),
    .cur_base              (cur_base),
    .ctus_per_row          (ctus_per_row),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_slot            (fetch_slot),
    .fetch_ctu_x           (fetch_ctu_x),
    .fetch_ctu_y           (fetch_ctu_y),
    .fetch_done            (fetch_done),
    .fetch_done_slot       (fetch_done_slot),
    .fetch_abandon         (fetch_abandon),
    .fetch_abandon_slot    (fetch_abandon_slot),
    .rf_valid              (rf_valid),
    .rf_slot               (rf_slot),
    .rf_row                (rf_row),
    .rf_col                (rf_col),
    .rf_data               (rf_data),
    .rf_credit             (rf_credit),
    .ctu_done              (ctu_done),
    .ctu_done_half         (ctu_done_half),
    .ctu_done_x            (ctu_done_x),
    .ctu_done_y            (ctu_done_y),
    .st_valid              (st_valid),
    .half_free             (half_free),
    .staging_block         (staging_block),
    .dr_req                (dr_req),
    .dr_addr               (dr_addr),
    .dr_valid              (dr_valid),
    .dr_data               (dr_data),
    .writeback_idle        (writeback_idle),
    .lost_wb_set           (lost_wb_set),
    .axi_error_set         (axi_error_set),
    .bank_clock_request    (refill_clock_request),
    .fab_up                (fab_up),
    .read_command_valid    (read_command_valid),
    .read_command_address  (read_command_address),
    .read_command_ready    (read_command_ready),
    .write_command_valid   (write_command_valid),
    .write_command_address (write_command_address),
    .write_command_ready   (write_command_ready),
    .write_beat_valid      (write_beat_valid),
    .write_beat            (write_beat),
    .write_beat_ready      (write_beat_ready),
    .read_beat_valid       (read_beat_valid),
    .read_beat             (read_beat),
    .read_beat_free        (read_beat_free),
    .response_valid        (response_valid),
    .response_error        (response_error),
    .response_free         (response_free)
  );

  tmvp_axi_master u_axi_master (
    .clk_fab               (clk_fab),
    .rst_n                 (rst_fab_sync_n),
    .up                    (fab_up),
    .read_command_valid    (read_command_valid),
    .read_command_address  (read_command_address),
    .read_command_ready    (read_command_ready),
    .write_command_valid   (write_command_valid),
    .write_command_address (write_command_address),
    .write_command_ready   (write_command_ready),
    .write_beat_valid      (write_beat_valid),
    .write_beat            (write_beat),
    .write_beat_ready      (write_beat_ready),
    .read_beat_valid       (read_beat_valid),
    .read_beat             (read_beat),
    .read_beat_free        (read_beat_free),
    .response_valid        (response_valid),
    .response_error        (response_error),
    .response_free         (response_free),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready)
  );

  // ==========================================================================
  // Banks and their root clock gates
  // ==========================================================================

  // Bank b holds the 8x8 columns whose index is b modulo four, and takes
  // slice b of every bank bus.
  logic bank_clk_0;

  tmvp_root_gate u_root_gate0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .lookup_request  (lookup_clock_request[0]),
    .refill_request  (refill_clock_request[0]),
    .staging_request (staging_clock_request),
    .gated_clk       (bank_clk_0)
  );

  tmvp_bank u_bank0 (
    .clk_core        (bank_clk_0),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .lk_valid        (lk_valid[0]),
    .lk_ticket       (lk_ticket[0*TICKET_BITS +: TICKET_BITS]),
    .lk_a_slot       (lk_a_slot[0*3 +: 3]),
    .lk_a_row        (lk_a_row[0*4 +: 4]),
    .lk_a_col        (lk_a_col[0*2 +: 2]),
    .lk_a_center     (lk_a_center[0]),
    .lk_b_valid      (lk_b_valid[0]),
    .lk_b_slot       (lk_b_slot[0*3 +: 3]),
    .lk_b_row        (lk_b_row[0*4 +: 4]),
    .lk_b_col        (lk_b_col[0*2 +: 2]),
    .rs_valid        (rs_valid[0]),
    .rs_ticket       (rs_ticket[0*TICKET_BITS +: TICKET_BITS]),
    .rs_l0_valid     (rs_l0_valid[0]),
    .rs_l0_center    (rs_l0_center[0]),
    .rs_l0_mvx       (rs_l0_mvx[0*MV_BITS +: MV_BITS]),
    .rs_l0_mvy       (rs_l0_mvy[0*MV_BITS +: MV_BITS]),
    .rs_l1_valid     (rs_l1_valid[0]),
    .rs_l1_center    (rs_l1_center[0]),
    .rs_l1_mvx       (rs_l1_mvx[0*MV_BITS +: MV_BITS]),
    .rs_l1_mvy       (rs_l1_mvy[0*MV_BITS +: MV_BITS]),
    .rs_refill_wait  (rs_refill_wait[0]),
    .rf_valid        (rf_valid[0]),
    .rf_slot         (rf_slot),
    .rf_row          (rf_row),
    .rf_col          (rf_col),
    .rf_data         (rf_data),
    .rf_credit       (rf_credit[0]),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data[0*ENTRY_BITS +: ENTRY_BITS]),
    .dr_req          (dr_req[0]),
    .dr_addr         (dr_addr),
    .dr_valid        (dr_valid[0]),
    .dr_data         (dr_data[0*ENTRY_BITS +: ENTRY_BITS]),
    .pic_tb_l0       (pic_tb_l0),
    .pic_tb_l1       (pic_tb_l1),
    .pic_lt_l0       (pic_lt_l0),
    .pic_lt_l1       (pic_lt_l1),
    .pic_no_backward (pic_no_backward),
    .pic_col_from_l0 (pic_col_from_l0)
  );

  logic bank_clk_1;

  tmvp_root_gate u_root_gate1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .lookup_request  (lookup_clock_request[1]),
    .refill_request  (refill_clock_request[1]),
    .staging_request (staging_clock_request),
    .gated_clk       (bank_clk_1)
  );

  tmvp_bank u_bank1 (
    .clk_core        (bank_clk_1),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .lk_valid        (lk_valid[1]),
    .lk_ticket       (lk_ticket[1*TICKET_BITS +: TICKET_BITS]),
    .lk_a_slot       (lk_a_slot[1*3 +: 3]),
    .lk_a_row        (lk_a_row[1*4 +: 4]),
    .lk_a_col        (lk_a_col[1*2 +: 2]),
    .lk_a_center     (lk_a_center[1]),
    .lk_b_valid      (lk_b_valid[1]),
    .lk_b_slot       (lk_b_slot[1*3 +: 3]),
    .lk_b_row        (lk_b_row[1*4 +: 4]),
    .lk_b_col        (lk_b_col[1*2 +: 2]),
    .rs_valid        (rs_valid[1]),
    .rs_ticket       (rs_ticket[1*TICKET_BITS +: TICKET_BITS]),
    .rs_l0_valid     (rs_l0_valid[1]),
    .rs_l0_center    (rs_l0_center[1]),
    .rs_l0_mvx       (rs_l0_mvx[1*MV_BITS +: MV_BITS]),
    .rs_l0_mvy       (rs_l0_mvy[1*MV_BITS +: MV_BITS]),
    .rs_l1_valid     (rs_l1_valid[1]),
    .rs_l1_center    (rs_l1_center[1]),
    .rs_l1_mvx       (rs_l1_mvx[1*MV_BITS +: MV_BITS]),
    .rs_l1_mvy       (rs_l1_mvy[1*MV_BITS +: MV_BITS]),
    .rs_refill_wait  (rs_refill_wait[1]),
    .rf_valid        (rf_valid[1]),
    .rf_slot         (rf_slot),
    .rf_row          (rf_row),
    .rf_col          (rf_col),
    .rf_data         (rf_data),
    .rf_credit       (rf_credit[1]),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data[1*ENTRY_BITS +: ENTRY_BITS]),
    .dr_req          (dr_req[1]),
    .dr_addr         (dr_addr),
    .dr_valid        (dr_valid[1]),
    .dr_data         (dr_data[1*ENTRY_BITS +: ENTRY_BITS]),
    .pic_tb_l0       (pic_tb_l0),
    .pic_tb_l1       (pic_tb_l1),
    .pic_lt_l0       (pic_lt_l0),
    .pic_lt_l1       (pic_lt_l1),
    .pic_no_backward (pic_no_backward),
    .pic_col_from_l0 (pic_col_from_l0)
  );

  logic bank_clk_2;

  tmvp_root_gate u_root_gate2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .lookup_request  (lookup_clock_request[2]),
    .refill_request  (refill_clock_request[2]),
    .staging_request (staging_clock_request),
    .gated_clk       (bank_clk_2)
  );

  tmvp_bank u_bank2 (
    .clk_core        (bank_clk_2),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .lk_valid        (lk_valid[2]),
    .lk_ticket       (lk_ticket[2*TICKET_BITS +: TICKET_BITS]),
    .lk_a_slot       (lk_a_slot[2*3 +: 3]),
    .lk_a_row        (lk_a_row[2*4 +: 4]),
    .lk_a_col        (lk_a_col[2*2 +: 2]),
    .lk_a_center     (lk_a_center[2]),
    .lk_b_valid      (lk_b_valid[2]),
    .lk_b_slot       (lk_b_slot[2*3 +: 3]),
    .lk_b_row        (lk_b_row[2*4 +: 4]),
    .lk_b_col        (lk_b_col[2*2 +: 2]),
    .rs_valid        (rs_valid[2]),
    .rs_ticket       (rs_ticket[2*TICKET_BITS +: TICKET_BITS]),
    .rs_l0_valid     (rs_l0_valid[2]),
    .rs_l0_center    (rs_l0_center[2]),
    .rs_l0_mvx       (rs_l0_mvx[2*MV_BITS +: MV_BITS]),
    .rs_l0_mvy       (rs_l0_mvy[2*MV_BITS +: MV_BITS]),
    .rs_l1_valid     (rs_l1_valid[2]),
    .rs_l1_center    (rs_l1_center[2]),
    .rs_l1_mvx       (rs_l1_mvx[2*MV_BITS +: MV_BITS]),
    .rs_l1_mvy       (rs_l1_mvy[2*MV_BITS +: MV_BITS]),
    .rs_refill_wait  (rs_refill_wait[2]),
    .rf_valid        (rf_valid[2]),
    .rf_slot         (rf_slot),
    .rf_row          (rf_row),
    .rf_col          (rf_col),
    .rf_data         (rf_data),
    .rf_credit       (rf_credit[2]),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data[2*ENTRY_BITS +: ENTRY_BITS]),
    .dr_req          (dr_req[2]),
    .dr_addr         (dr_addr),
    .dr_valid        (dr_valid[2]),
    .dr_data         (dr_data[2*ENTRY_BITS +: ENTRY_BITS]),
    .pic_tb_l0       (pic_tb_l0),
    .pic_tb_l1       (pic_tb_l1),
    .pic_lt_l0       (pic_lt_l0),
    .pic_lt_l1       (pic_lt_l1),
    .pic_no_backward (pic_no_backward),
    .pic_col_from_l0 (pic_col_from_l0)
  );

  logic bank_clk_3;

  tmvp_root_gate u_root_gate3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .lookup_request  (lookup_clock_request[3]),
    .refill_request  (refill_clock_request[3]),
    .staging_request (staging_clock_request),
    .gated_clk       (bank_clk_3)
  );

  tmvp_bank u_bank3 (
    .clk_core        (bank_clk_3),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .lk_valid        (lk_valid[3]),
    .lk_ticket       (lk_ticket[3*TICKET_BITS +: TICKET_BITS]),
    .lk_a_slot       (lk_a_slot[3*3 +: 3]),
    .lk_a_row        (lk_a_row[3*4 +: 4]),
    .lk_a_col        (lk_a_col[3*2 +: 2]),
    .lk_a_center     (lk_a_center[3]),
    .lk_b_valid      (lk_b_valid[3]),
    .lk_b_slot       (lk_b_slot[3*3 +: 3]),
    .lk_b_row        (lk_b_row[3*4 +: 4]),
    .lk_b_col        (lk_b_col[3*2 +: 2]),
    .rs_valid        (rs_valid[3]),
    .rs_ticket       (rs_ticket[3*TICKET_BITS +: TICKET_BITS]),
    .rs_l0_valid     (rs_l0_valid[3]),
    .rs_l0_center    (rs_l0_center[3]),
    .rs_l0_mvx       (rs_l0_mvx[3*MV_BITS +: MV_BITS]),
    .rs_l0_mvy       (rs_l0_mvy[3*MV_BITS +: MV_BITS]),
    .rs_l1_valid     (rs_l1_valid[3]),
    .rs_l1_center    (rs_l1_center[3]),
    .rs_l1_mvx       (rs_l1_mvx[3*MV_BITS +: MV_BITS]),
    .rs_l1_mvy       (rs_l1_mvy[3*MV_BITS +: MV_BITS]),
    .rs_refill_wait  (rs_refill_wait[3]),
    .rf_valid        (rf_valid[3]),
    .rf_slot         (rf_slot),
    .rf_row          (rf_row),
    .rf_col          (rf_col),
    .rf_data         (rf_data),
    .rf_credit       (rf_credit[3]),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data[3*ENTRY_BITS +: ENTRY_BITS]),
    .dr_req          (dr_req[3]),
    .dr_addr         (dr_addr),
    .dr_valid        (dr_valid[3]),
    .dr_data         (dr_data[3*ENTRY_BITS +: ENTRY_BITS]),
    .pic_tb_l0       (pic_tb_l0),
    .pic_tb_l1       (pic_tb_l1),
    .pic_lt_l0       (pic_lt_l0),
    .pic_lt_l1       (pic_lt_l1),
    .pic_no_backward (pic_no_backward),
    .pic_col_from_l0 (pic_col_from_l0)
  );

  // The flow stitches the top's own chains, core, fabric and configuration
  assign scan_out[SCAN_CHAINS-1:BANKS] = '0;

endmodule
