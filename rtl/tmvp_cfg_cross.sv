// ----------------------------------------------------------------------------
// tmvp_cfg_cross.sv : configuration and core clock crossing
// ----------------------------------------------------------------------------

module tmvp_cfg_cross (
  // Configuration side
  input  logic       clk_cfg,
  input  logic       rst_cfg_n,
  input  logic       start,
  output logic       busy,
  output logic       port_enable,
  output logic       clear_registers,
  output logic       ready,
  output logic       status_load,
  output logic       status_lost_wb,
  output logic       status_axi_error,
  output logic [9:0] status_miss_delta,

  // Core side
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       start_request,
  input  logic       start_done,
  input  logic       core_ready,
  input  logic       core_lost_wb,
  input  logic       core_axi_error,
  input  logic [9:0] core_miss_delta,
  output logic       status_taken
);

  // Picture start travels as a toggle from the configuration side. The core
  // answers with status snapshots, each a toggle with data held until the
  // configuration side echoes it. A snapshot also carries the core's copy of
  // the start toggle, so BUSY falls together with the status that the start
  // produced.

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic cfg_request;
  logic cfg_acknowledge;
  logic cfg_clear;
  logic cfg_up;
  logic core_request;
  logic core_acknowledge;
  logic core_clear;
  logic core_up;

  tmvp_top_link u_cfg_link (
    .clk                (clk_cfg),
    .rst_n              (rst_cfg_n),
    .remote_request     (core_request),
    .remote_acknowledge (core_acknowledge),
    .request            (cfg_request),
    .acknowledge        (cfg_acknowledge),
    .clear              (cfg_clear),
    .reset_clear        (clear_registers),
    .up                 (cfg_up)
  );

  tmvp_top_link u_core_link (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .remote_request     (cfg_request),
    .remote_acknowledge (cfg_acknowledge),
    .request            (core_request),
    .acknowledge        (core_acknowledge),
    .clear              (core_clear),
    .reset_clear        (),
    .up                 (core_up)
  );

  // ==========================================================================
  // Configuration side
  // ==========================================================================

  logic       start_toggle;
  logic       status_echo;
  logic       status_toggle_seen;
  logic       status_toggle;
  logic       snapshot_ready;
  logic       snapshot_lost_wb;
  logic       snapshot_axi_error;
  logic [9:0] snapshot_miss_delta;
  logic       snapshot_start;
  logic       start_answered;
  logic       status_valid;

  tmvp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (status_toggle),
    .q     (status_toggle_seen)
  );

  assign status_load = cfg_up & (status_toggle_seen != status_echo);

  // Snapshot fields are held by the core until the echo returns
  assign status_lost_wb    = snapshot_lost_wb;
  assign status_axi_error  = snapshot_axi_error;
  assign status_miss_delta = snapshot_miss_delta;

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      start_toggle   <= 1'b0;
      status_echo    <= 1'b0;
      start_answered <= 1'b0;
      ready          <= 1'b0;
      status_valid   <= 1'b0;
    end else if (cfg_up) begin
      if (start) begin
        start_toggle <= ~start_toggle;
      end
      if (status_load) begin
        status_echo    <= status_toggle_seen;
        start_answered <= snapshot_start;
        ready          <= snapshot_ready;
        status_valid   <= 1'b1;
      end
    end
  end

  assign busy        = start_toggle != start_answered;
  assign port_enable = cfg_up & status_valid;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic start_toggle_seen;
  logic status_echo_seen;
  logic start_seen;
  logic send;

  tmvp_sync2 #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({start_toggle, status_echo}),
    .q     ({start_toggle_seen, status_echo_seen})
  );

  assign start_request = core_up & (start_toggle_seen != start_seen);
  assign send          = core_up & (status_toggle == status_echo_seen);
  assign status_taken  = send;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      start_seen    <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      if (start_done) begin
        start_seen <= ~start_seen;
      end
      if (send) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      snapshot_ready      <= core_ready;
      snapshot_lost_wb    <= core_lost_wb;
      snapshot_axi_error  <= core_axi_error;
      snapshot_miss_delta <= core_miss_delta;
      snapshot_start      <= start_seen;
    end
  end

endmodule
