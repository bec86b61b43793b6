// ----------------------------------------------------------------------------
// tmvp_ctrl.sv : picture start, picture registers and status
// ----------------------------------------------------------------------------

module tmvp_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // Picture start through the crossing
  input  logic         start_request,
  output logic         start_done,
  input  logic [13:0]  cfg_pic_width,
  input  logic [13:0]  cfg_pic_height,
  input  logic [31:11] cfg_col_base,
  input  logic [31:11] cfg_cur_base,
  input  logic [7:0]   cfg_tb_l0,
  input  logic [7:0]   cfg_tb_l1,
  input  logic         cfg_lt_l0,
  input  logic         cfg_lt_l1,
  input  logic         cfg_no_backward,
  input  logic         cfg_col_from_l0,

  // Traffic control
  input  logic         lookups_idle,
  input  logic         writeback_idle,
  input  logic         packer_idle,
  output logic         lookup_enable,
  output logic         writeback_enable,
  output logic         picture_start,

  // Picture registers of the running picture
  output logic [13:0]  pic_width,
  output logic [13:0]  pic_height,
  output logic [31:11] col_base,
  output logic [31:11] cur_base,
  output logic [6:0]   ctus_per_row,
  output logic [7:0]   pic_tb_l0,
  output logic [7:0]   pic_tb_l1,
  output logic         pic_lt_l0,
  output logic         pic_lt_l1,
  output logic         pic_no_backward,
  output logic         pic_col_from_l0,

  // Status events and snapshots
  input  logic [2:0]   miss_count_inc,
  input  logic         lost_wb_set,
  input  logic         axi_error_set,
  input  logic         status_taken,
  output logic         status_ready,
  output logic         status_lost_wb,
  output logic         status_axi_error,
  output logic [9:0]   status_miss_delta
);

  // ==========================================================================
  // Picture start
  // ==========================================================================

  // Lookups and beats stop first. The picture registers are copied only
  // after every idle flag has held for four cycles in a row, which covers the
  // hand-over from packer to engine and the pipeline stages ahead of the
  // router's own flag.
  logic       halting;
  logic [1:0] idle_count;
  logic       all_idle;
  logic       loaded;
  logic       accept_enable;

  assign all_idle   = lookups_idle & writeback_idle & packer_idle;
  assign start_done = halting & start_request & all_idle & (idle_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halting       <= 1'b0;
      idle_count    <= 2'd0;
      loaded        <= 1'b0;
      picture_start <= 1'b0;
      status_ready  <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      halting       <= start_request & ~start_done;
      idle_count    <= (halting & all_idle) ? idle_count + {1'b0, idle_count != 2'd3} : 2'd0;
      loaded        <= start_done;
      picture_start <= loaded;
      status_ready  <= status_ready | start_done;
      accept_enable <= (status_ready | start_done) & ~start_request & ~start_done & ~loaded;
    end
  end

  assign lookup_enable    = accept_enable;
  assign writeback_enable = accept_enable;

  // ==========================================================================
  // Picture registers
  // ==========================================================================

  // The configuration side holds its registers while the start is pending,
  // so they are copied here in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_width       <= '0;
      pic_height      <= '0;
      col_base        <= '0;
      cur_base        <= '0;
      pic_tb_l0       <= '0;
      pic_tb_l1       <= '0;
      pic_lt_l0       <= 1'b0;
      pic_lt_l1       <= 1'b0;
      pic_no_backward <= 1'b0;
      pic_col_from_l0 <= 1'b0;
    end else if (start_done) begin
      pic_width       <= cfg_pic_width;
      pic_height      <= cfg_pic_height;
      col_base        <= cfg_col_base;
      cur_base        <= cfg_cur_base;
      pic_tb_l0       <= cfg_tb_l0;
      pic_tb_l1       <= cfg_tb_l1;
      pic_lt_l0       <= cfg_lt_l0;
      pic_lt_l1       <= cfg_lt_l1;
      pic_no_backward <= cfg_no_backward;
      pic_col_from_l0 <= cfg_col_from_l0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctus_per_row <= '0;
    end else if (loaded) begin
      ctus_per_row <= pic_width[13:7] + {6'd0, |pic_width[6:0]};
    end
  end

  // ==========================================================================
  // Status since the last snapshot
  // ==========================================================================

  logic [10:0] miss_sum;

  assign miss_sum = {1'b0, status_taken ? 10'd0 : status_miss_delta} + {8'd0, miss_count_inc};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_lost_wb    <= 1'b0;
      status_axi_error  <= 1'b0;
      status_miss_delta <= '0;
    end else begin
      status_lost_wb    <= (status_lost_wb & ~status_taken) | lost_wb_set;
      status_axi_error  <= (status_axi_error & ~status_taken) | axi_error_set;
      status_miss_delta <= miss_sum[10] ? 10'h3FF : miss_sum[9:0];
    end
  end

endmodule
