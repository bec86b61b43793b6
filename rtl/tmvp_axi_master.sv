// ----------------------------------------------------------------------------
// tmvp_axi_master.sv : AXI4 channel registers of the memory engine
// ----------------------------------------------------------------------------

module tmvp_axi_master
  import tmvp_pkg::*;
(
  input  logic                      clk_fab,
  input  logic                      rst_n,
  input  logic                      up,

  input  logic                      read_command_valid,
  input  logic [23:0]               read_command_address,
  output logic                      read_command_ready,
  input  logic                      write_command_valid,
  input  logic [23:0]               write_command_address,
  output logic                      write_command_ready,
  input  logic                      write_beat_valid,
  input  logic [AXI_DATA_BITS-1:0]  write_beat,
  output logic                      write_beat_ready,
  output logic                      read_beat_valid,
  output logic [AXI_DATA_BITS:0]    read_beat,
  input  logic [2:0]                read_beat_free,
  output logic                      response_valid,
  output logic                      response_error,
  input  logic [1:0]                response_free,

  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [AXI_ADDR_BITS-1:0]  axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [AXI_DATA_BITS-1:0]  axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0] axi_wstrb,
  output logic                      axi_wlast,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  input  logic [1:0]                axi_bresp,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  input  logic [AXI_DATA_BITS-1:0]  axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic                      axi_rvalid,
  output logic                      axi_rready
);

  // Bursts in flight at the port, and those whose data the core still wants
  logic [3:0] reads_total;
  logic [3:0] reads_kept;
  logic [3:0] reads_total_next;
  logic [3:0] reads_kept_next;
  logic [3:0] writes_total;
  logic [3:0] writes_kept;
  logic [3:0] writes_total_next;
  logic [3:0] writes_kept_next;

  // W beats owed to loaded AW commands, and those to send without strobes
  logic [5:0] beats_owed;
  logic [5:0] beats_owed_next;
  logic [5:0] beats_blank;

  logic ar_load;
  logic aw_load;
  logic w_free;
  logic blank_load;
  logic beat_load;
  logic r_take;
  logic r_keep;
  logic r_last;
  logic b_take;
  logic b_keep;

  // Every burst is 16 beats of 16 bytes, ID 0, incrementing
  assign axi_arid    = '0;
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_awid    = '0;
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;

  // ==========================================================================
  // Read address
  // ==========================================================================

  assign ar_load = up && read_command_valid && (!axi_arvalid || axi_arready)
                && (reads_total != 4'hF);
  assign read_command_ready = ar_load;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (ar_load) begin
      axi_araddr <= {read_command_address, 8'h00};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Responses return in order, so the oldest bursts are the unwanted ones
  assign r_take = axi_rvalid && axi_rready;
  assign r_last = r_take && axi_rlast;
  assign r_keep = (reads_total == reads_kept);

  assign read_beat_valid = r_take && r_keep;
  assign read_beat       = {(axi_rresp != 2'b00), axi_rdata};

  assign reads_total_next = reads_total + 4'(ar_load) - 4'(r_last);
  assign reads_kept_next  = up ? (reads_kept + 4'(ar_load) - 4'(r_last && r_keep)) : 4'd0;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      reads_total <= '0;
      reads_kept  <= '0;
      axi_rready  <= 1'b0;
    end else begin
      reads_total <= reads_total_next;
      reads_kept  <= reads_kept_next;
      axi_rready  <= (reads_total_next != reads_kept_next)
                  || (up && (read_beat_free > 3'(read_beat_valid)));
    end
  end

  // ==========================================================================
  // Write address
  // ==========================================================================

  assign aw_load = up && write_command_valid && (!axi_awvalid || axi_awready)
                && (writes_total != 4'hF) && (beats_owed <= 6'd16);
  assign write_command_ready = aw_load;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (aw_load) begin
      axi_awaddr <= {write_command_address, 8'h00};
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // Beats follow their AW command. Once the crossing drops, every beat
  // still owed goes out without strobes so that started bursts complete.
  assign w_free     = !axi_wvalid || axi_wready;
  assign blank_load = w_free && (beats_blank != '0);
  assign beat_load  = w_free && (beats_blank == '0) && (beats_owed != '0) && write_beat_valid;
  assign write_beat_ready = beat_load;

  assign beats_owed_next = beats_owed + (aw_load ? 6'd16 : 6'd0)
                         - 6'(blank_load || beat_load);

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      axi_wvalid  <= 1'b0;
      beats_owed  <= '0;
      beats_blank <= '0;
    end else begin
      if (blank_load || beat_load) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      beats_owed  <= beats_owed_next;
      beats_blank <= up ? (beats_blank - 6'(blank_load)) : beats_owed_next;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (blank_load || beat_load) begin
      axi_wlast <= (beats_owed[3:0] == 4'd1);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (blank_load || beat_load) begin
      axi_wstrb <= {(AXI_DATA_BITS/8){beat_load}};
    end
    if (beat_load) begin
      axi_wdata <= write_beat;
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  assign b_take = axi_bvalid && axi_bready;
  assign b_keep = (writes_total == writes_kept);

  assign response_valid = b_take && b_keep;
  assign response_error = (axi_bresp != 2'b00);

  assign writes_total_next = writes_total + 4'(aw_load) - 4'(b_take);
  assign writes_kept_next  = up ? (writes_kept + 4'(aw_load) - 4'(b_take && b_keep)) : 4'd0;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      writes_total <= '0;
      writes_kept  <= '0;
      axi_bready   <= 1'b0;
    end else begin
      writes_total <= writes_total_next;
      writes_kept  <= writes_kept_next;
      axi_bready   <= (writes_total_next != writes_kept_next)
                   || (up && (response_free > 2'(response_valid)));
    end
  end

endmodule
