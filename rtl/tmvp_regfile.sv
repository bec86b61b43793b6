// ----------------------------------------------------------------------------
// tmvp_regfile.sv : register port and register file
// ----------------------------------------------------------------------------

module tmvp_regfile (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Crossing to the core
  input  logic        port_enable,
  input  logic        busy,
  input  logic        clear_registers,
  input  logic        ready,
  input  logic        status_load,
  input  logic        status_lost_wb,
  input  logic        status_axi_error,
  input  logic [9:0]  status_miss_delta,
  output logic        start,

  // Picture registers, held while a start is pending
  output logic [13:0] pic_width,
  output logic [13:0] pic_height,
  output logic [31:11] col_base,
  output logic [31:11] cur_base,
  output logic [7:0]  pic_tb_l0,
  output logic [7:0]  pic_tb_l1,
  output logic        pic_lt_l0,
  output logic        pic_lt_l1,
  output logic        pic_no_backward,
  output logic        pic_col_from_l0
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_PIC_SIZE   = 6'h02;
  localparam logic [5:0] ADDR_COL_BASE   = 6'h03;
  localparam logic [5:0] ADDR_CUR_BASE   = 6'h04;
  localparam logic [5:0] ADDR_PIC_PARAMS = 6'h05;
  localparam logic [5:0] ADDR_MISS_COUNT = 6'h06;
  localparam logic [5:0] ADDR_CLEAR      = 6'h07;
  localparam logic [5:0] ADDR_ID         = 6'h08;

  localparam logic [31:0] ID_VALUE = 32'h544D_5650;

  // ==========================================================================
  // Port
  // ==========================================================================

  // The requester keeps cfg_req high in the cycle after the acknowledge, so a
  // request counts once until cfg_req has been seen low.
  logic       served;
  logic       accept;
  logic       write;
  logic [5:0] word;

  // A misaligned address reads as unmapped
  assign word   = (cfg_addr[1:0] == 2'd0) ? cfg_addr[7:2] : 6'h3F;
  assign accept = cfg_req & ~served & port_enable & (~cfg_we | ~busy);
  assign write  = accept & cfg_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served  <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      served  <= cfg_req & (served | accept);
      cfg_ack <= accept;
    end
  end

  // ==========================================================================
  // Picture registers
  // ==========================================================================

  // These are cleared through the crossing's handshake rather than by the
  // local reset, because the core may still be copying them when it begins.
  logic [19:0] pic_params;

  always_ff @(posedge clk) begin
    if (clear_registers) begin
      pic_width  <= '0;
      pic_height <= '0;
      col_base   <= '0;
      cur_base   <= '0;
      pic_params <= '0;
    end else if (write) begin
      case (word)
        ADDR_PIC_SIZE: begin
          pic_width  <= cfg_wdata[13:0];
          pic_height <= cfg_wdata[29:16];
        end
        ADDR_COL_BASE: begin
          col_base <= cfg_wdata[31:11];
        end
        ADDR_CUR_BASE: begin
          cur_base <= cfg_wdata[31:11];
        end
        ADDR_PIC_PARAMS: begin
          pic_params <= cfg_wdata[19:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign pic_tb_l0       = pic_params[7:0];
  assign pic_tb_l1       = pic_params[15:8];
  assign pic_lt_l0       = pic_params[16];
  assign pic_lt_l1       = pic_params[17];
  assign pic_no_backward = pic_params[18];
  assign pic_col_from_l0 = pic_params[19];

  assign start = write & (word == ADDR_CTRL) & cfg_wdata[0];

  // ==========================================================================
  // Status
  // ==========================================================================

  logic        lost_wb;
  logic        axi_error;
  logic [31:0] miss_count;
  logic        clear_write;
  logic [32:0] miss_sum;

  assign clear_write = write & (word == ADDR_CLEAR);
  assign miss_sum    = {1'b0, miss_count} + {23'd0, status_miss_delta};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_wb    <= 1'b0;
      axi_error  <= 1'b0;
      miss_count <= '0;
    end else begin
      if (clear_write && cfg_wdata[0]) begin
        lost_wb <= 1'b0;
      end else if (status_load && status_lost_wb) begin
        lost_wb <= 1'b1;
      end

      if (clear_write && cfg_wdata[1]) begin
        axi_error <= 1'b0;
      end else if (status_load && status_axi_error) begin
        axi_error <= 1'b1;
      end

      if (clear_write && cfg_wdata[2]) begin
        miss_count <= '0;
      end else if (status_load) begin
        miss_count <= miss_sum[32] ? 32'hFFFF_FFFF : miss_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_STATUS:     read_value = {28'd0, ready, axi_error, lost_wb, busy};
      ADDR_PIC_SIZE:   read_value = {2'd0, pic_height, 2'd0, pic_width};
      ADDR_COL_BASE:   read_value = {col_base, 11'd0};
      ADDR_CUR_BASE:   read_value = {cur_base, 11'd0};
      ADDR_PIC_PARAMS: read_value = {12'd0, pic_params};
      ADDR_MISS_COUNT: read_value = miss_count;
      ADDR_ID:         read_value = ID_VALUE;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
