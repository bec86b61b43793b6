// ----------------------------------------------------------------------------
// stall_count.sv : STALL_COUNT saturation and clear precedence
// ----------------------------------------------------------------------------

// The register file of release 1.1 with every input free. With WRAPS
// defined the harness expects the counter to wrap, which must fail. The harness keeps
// its own copy of the port's served flag, so that it knows the cycles in
// which a CLEAR write is taken, and checks the counter's next value against
// the interface specification, section 7.2. The counter may start anywhere,
// which covers the values next to 2^32-1 that no simulation reaches.

module stall_count (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        port_enable,
  input logic        busy,
  input logic        clear_registers,
  input logic        ready,
  input logic        status_load,
  input logic        status_lost_wb,
  input logic        status_axi_error,
  input logic [9:0]  status_miss_delta,
  input logic [9:0]  status_stall_delta
);

  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  tmvp_regfile u_regfile (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .port_enable        (port_enable),
    .busy               (busy),
    .clear_registers    (clear_registers),
    .ready              (ready),
    .status_load        (status_load),
    .status_lost_wb     (status_lost_wb),
    .status_axi_error   (status_axi_error),
    .status_miss_delta  (status_miss_delta),
    .status_stall_delta (status_stall_delta),
    .start              (),
    .pic_width          (),
    .pic_height         (),
    .col_base           (),
    .cur_base           (),
    .pic_tb_l0          (),
    .pic_tb_l1          (),
    .pic_lt_l0          (),
    .pic_lt_l1          (),
    .pic_no_backward    (),
    .pic_col_from_l0    ()
  );

  // ==========================================================================
  // Accesses
  // ==========================================================================

  logic served = 1'b0;
  logic accept;
  logic read_stall;
  logic clear_stall;
  logic started = 1'b0;

  assign accept      = cfg_req && !served && port_enable && (!cfg_we || !busy);
  assign read_stall  = accept && !cfg_we && (cfg_addr == 8'h24);
  assign clear_stall = accept && cfg_we && (cfg_addr == 8'h1C) && cfg_wdata[3];

  always_ff @(posedge clk) begin
    served  <= rst_n && cfg_req && (served || accept);
    started <= 1'b1;
  end

  // A reset first, which clears the register file's own served flag; the
  // harness's copy must then follow it
  // The wrap case starts from any counter value instead, with no access
  always_comb begin
`ifdef WRAPS
    assume (rst_n && !cfg_req);
`else
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (served == u_regfile.served);
    end
`endif
  end

  // ==========================================================================
  // Counter
  // ==========================================================================

  // The counter is read back through a register read
  logic [31:0] count;
  logic [32:0] sum;
  logic        was_reset;
  logic        was_clear;
  logic        was_load;
  logic [32:0] was_sum;
  logic        was_read;
  logic [31:0] count_at_read;

  assign count = u_regfile.stall_count;
  assign sum   = {1'b0, count} + {23'd0, status_stall_delta};

  always_ff @(posedge clk) begin
    was_reset     <= !rst_n;
    was_clear     <= rst_n && clear_stall;
    was_load      <= rst_n && status_load;
    was_sum       <= sum;
    was_read      <= rst_n && read_stall;
    count_at_read <= count;
  end

  always_comb begin
    if (started) begin
      if (was_reset) begin
        assert (count == '0);
      end else if (was_clear) begin
        assert (count == '0);
      end else if (was_load) begin
`ifdef WRAPS
        assert (count == was_sum[31:0]);
`else
        assert (count == (was_sum[32] ? 32'hFFFF_FFFF : was_sum[31:0]));
`endif
      end
      if (was_read) begin
        assert (cfg_rdata == count_at_read);
      end
    end
  end

endmodule
