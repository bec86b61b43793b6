// ----------------------------------------------------------------------------
// tmvp_engine.sv : memory engine with its fabric crossings
// ----------------------------------------------------------------------------

module tmvp_engine
  import tmvp_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_fab,
  input  logic                         rst_fab_n,

  input  logic                         picture_start,
  input  logic [20:0]                  col_base,
  input  logic [20:0]                  cur_base,
  input  logic [6:0]                   ctus_per_row,

  input  logic                         fetch_valid,
  output logic                         fetch_ready,
  input  logic [2:0]                   fetch_slot,
  input  logic [CTU_BITS-1:0]          fetch_ctu_x,
  input  logic [CTU_BITS-1:0]          fetch_ctu_y,
  output logic                         fetch_done,
  output logic [2:0]                   fetch_done_slot,
  output logic                         fetch_abandon,
  output logic [2:0]                   fetch_abandon_slot,

  output logic [BANKS-1:0]             rf_valid,
  output logic [2:0]                   rf_slot,
  output logic [3:0]                   rf_row,
  output logic [1:0]                   rf_col,
  output logic [ENTRY_BITS-1:0]        rf_data,
  input  logic [BANKS-1:0]             rf_credit,

  input  logic                         ctu_done,
  input  logic                         ctu_done_half,
  input  logic [CTU_BITS-1:0]          ctu_done_x,
  input  logic [CTU_BITS-1:0]          ctu_done_y,
  input  logic                         st_valid,
  output logic [1:0]                   half_free,
  output logic                         staging_block,

  output logic [BANKS-1:0]             dr_req,
  output logic [6:0]                   dr_addr,
  input  logic [BANKS-1:0]             dr_valid,
  input  logic [BANKS*ENTRY_BITS-1:0]  dr_data,

  output logic                         writeback_idle,
  output logic                         lost_wb_set,
  output logic                         axi_error_set,
  output logic [BANKS-1:0]             bank_clock_request,

  output logic                         fab_up,
  output logic                         read_command_valid,
  output logic [23:0]                  read_command_address,
  input  logic                         read_command_ready,
  output logic                         write_command_valid,
  output logic [23:0]                  write_command_address,
  input  logic                         write_command_ready,
  output logic                         write_beat_valid,
  output logic [AXI_DATA_BITS-1:0]     write_beat,
  input  logic                         write_beat_ready,
  input  logic                         read_beat_valid,
  input  logic [AXI_DATA_BITS:0]       read_beat,
  output logic [2:0]                   read_beat_free,
  input  logic                         response_valid,
  input  logic                         response_error,
  output logic [1:0]                   response_free
);

  logic       core_clear;
  logic       fab_clear;
  logic       core_up;
  logic [4:0] core_peer_zero;
  logic [4:0] fab_peer_zero;

  logic        refill_command_valid;
  logic [23:0] refill_command_address;
  logic        refill_command_ready;
  logic        refill_beat_valid;
  logic [AXI_DATA_BITS:0] refill_beat;
  logic        refill_beat_ready;
  logic        refill_error;
  logic [BANKS-1:0] refill_request;

  logic        writeback_command_valid;
  logic [23:0] writeback_command_address;
  logic        writeback_command_ready;
  logic        writeback_beat_valid;
  logic [AXI_DATA_BITS-1:0] writeback_beat;
  logic [2:0]  writeback_beat_free;
  logic        writeback_response_valid;
  logic        writeback_response_error;
  logic        writeback_response_ready;
  logic        writeback_error;
  logic [BANKS-1:0] writeback_request;

  // ==========================================================================
  // Reset handshake of the crossing
  // ==========================================================================

  // The core side leads, because every transfer starts from a core command
  tmvp_fifo_reset_sync u_handshake (
    .lead_clk         (clk_core),
    .lead_rst_n       (rst_core_n),
    .lead_peer_zero   (&core_peer_zero),
    .lead_clear       (core_clear),
    .lead_up          (core_up),
    .follow_clk       (clk_fab),
    .follow_rst_n     (rst_fab_n),
    .follow_peer_zero (&fab_peer_zero),
    .follow_clear     (fab_clear),
    .follow_up        (fab_up)
  );

  // ==========================================================================
  // Core to fabric
  // ==========================================================================

  tmvp_async_fifo #(
    .WIDTH      (24),
    .DEPTH_LOG2 (1)
  ) u_read_command (
    .wr_clk       (clk_core),
    .wr_clear     (core_clear),
    .wr_up        (core_up),
    .wr_valid     (refill_command_valid),
    .wr_data      (refill_command_address),
    .wr_ready     (refill_command_ready),
    .wr_free      (),
    .wr_peer_zero (core_peer_zero[0]),
    .rd_clk       (clk_fab),
    .rd_clear     (fab_clear),
    .rd_up        (fab_up),
    .rd_valid     (read_command_valid),
    .rd_data      (read_command_address),
    .rd_ready     (read_command_ready),
    .rd_peer_zero (fab_peer_zero[0])
  );

  tmvp_async_fifo #(
    .WIDTH      (24),
    .DEPTH_LOG2 (1)
  ) u_write_command (
    .wr_clk       (clk_core),
    .wr_clear     (core_clear),
    .wr_up        (core_up),
    .wr_valid     (writeback_command_valid),
    .wr_data      (writeback_command_address),
    .wr_ready     (writeback_command_ready),
    .wr_free      (),
    .wr_peer_zero (core_peer_zero[1]),
    .rd_clk       (clk_fab),
    .rd_clear     (fab_clear),
    .rd_up        (fab_up),
    .rd_valid     (write_command_valid),
    .rd_data      (write_command_address),
    .rd_ready     (write_command_ready),
    .rd_peer_zero (fab_peer_zero[1])
  );

  tmvp_async_fifo #(
    .WIDTH      (AXI_DATA_BITS),
    .DEPTH_LOG2 (2)
  ) u_write_data (
    .wr_clk       (clk_core),
    .wr_clear     (core_clear),
    .wr_up        (core_up),
    .wr_valid     (writeback_beat_valid),
    .wr_data      (writeback_beat),
    .wr_ready     (),
    .wr_free      (writeback_beat_free),
    .wr_peer_zero (core_peer_zero[2]),
    .rd_clk       (clk_fab),
    .rd_clear     (fab_clear),
    .rd_up        (fab_up),
    .rd_valid     (write_beat_valid),
    .rd_data      (write_beat),
    .rd_ready     (write_beat_ready),
    .rd_peer_zero (fab_peer_zero[2])
  );

  // ==========================================================================
  // Fabric to core
  // ==========================================================================

  tmvp_async_fifo #(
    .WIDTH      (AXI_DATA_BITS + 1),
    .DEPTH_LOG2 (2)
  ) u_read_data (
    .wr_clk       (clk_fab),
    .wr_clear     (fab_clear),
    .wr_up        (fab_up),
    .wr_valid     (read_beat_valid),
    .wr_data      (read_beat),
    .wr_ready     (),
    .wr_free      (read_beat_free),
    .wr_peer_zero (fab_peer_zero[3]),
    .rd_clk       (clk_core),
    .rd_clear     (core_clear),
    .rd_up        (core_up),
    .rd_valid     (refill_beat_valid),
    .rd_data      (refill_beat),
    .rd_ready     (refill_beat_ready),
    .rd_peer_zero (core_peer_zero[3])
  );

  tmvp_async_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (1)
  ) u_response (
    .wr_clk       (clk_fab),
    .wr_clear     (fab_clear),
    .wr_up        (fab_up),
    .wr_valid     (response_valid),
    .wr_data      (response_error),
    .wr_ready     (),
    .wr_free      (response_free),
    .wr_peer_zero (fab_peer_zero[4]),
    .rd_clk       (clk_core),
    .rd_clear     (core_clear),
    .rd_up        (core_up),
    .rd_valid     (writeback_response_valid),
    .rd_data      (writeback_response_error),
    .rd_ready     (writeback_response_ready),
    .rd_peer_zero (core_peer_zero[4])
  );

  // ==========================================================================
  // Refill and write-back
  // ==========================================================================

  tmvp_engine_refill u_refill (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .up                 (core_up),
    .picture_start      (picture_start),
    .col_base           (col_base),
    .ctus_per_row       (ctus_per_row),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_slot         (fetch_slot),
    .fetch_ctu_x        (fetch_ctu_x),
    .fetch_ctu_y        (fetch_ctu_y),
    .fetch_done         (fetch_done),
    .fetch_done_slot    (fetch_done_slot),
    .fetch_abandon      (fetch_abandon),
    .fetch_abandon_slot (fetch_abandon_slot),
    .rf_valid           (rf_valid),
    .rf_slot            (rf_slot),
    .rf_row             (rf_row),
    .rf_col             (rf_col),
    .rf_data            (rf_data),
    .rf_credit          (rf_credit),
    .command_valid      (refill_command_valid),
    .command_address    (refill_command_address),
    .command_ready      (refill_command_ready),
    .beat_valid         (refill_beat_valid),
    .beat               (refill_beat),
    .beat_ready         (refill_beat_ready),
    .error_set          (refill_error),
    .bank_request       (refill_request)
  );

  tmvp_engine_writeback u_writeback (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .up              (core_up),
    .cur_base        (cur_base),
    .ctus_per_row    (ctus_per_row),
    .ctu_done        (ctu_done),
    .ctu_done_half   (ctu_done_half),
    .ctu_done_x      (ctu_done_x),
    .ctu_done_y      (ctu_done_y),
    .st_valid        (st_valid),
    .half_free       (half_free),
    .staging_block   (staging_block),
    .dr_req          (dr_req),
    .dr_addr         (dr_addr),
    .dr_valid        (dr_valid),
    .dr_data         (dr_data),
    .command_valid   (writeback_command_valid),
    .command_address (writeback_command_address),
    .command_ready   (writeback_command_ready),
    .beat_valid      (writeback_beat_valid),
    .beat            (writeback_beat),
    .beat_free       (writeback_beat_free),
    .response_valid  (writeback_response_valid),
    .response_error  (writeback_response_error),
    .response_ready  (writeback_response_ready),
    .writeback_idle  (writeback_idle),
    .lost_wb_set     (lost_wb_set),
    .error_set       (writeback_error),
    .bank_request    (writeback_request)
  );

  assign axi_error_set      = refill_error || writeback_error;
  assign bank_clock_request = refill_request | writeback_request;

endmodule
