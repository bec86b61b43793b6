// ----------------------------------------------------------------------------
// tmvp_reset_check.sv : unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tmvp_reset_check;

  import tmvp_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FAB_RESET_CYCLES  = 64;
  localparam int CFG_RESET_CYCLES  = 16;

  localparam int CHECK_CORE_CYCLES = 400;

  int seed = 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  logic clk_cfg  = 1'b0;

  // Every register starts unknown, and every reset is low from the start
  logic rst_core_n = 1'b0;
  logic rst_fab_n  = 1'b0;
  logic rst_cfg_n  = 1'b0;

  real fab_phase_ns;
  real cfg_phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    fab_phase_ns = real'(($urandom(seed) % 1250)) / 1000.0;
    cfg_phase_ns = real'(($urandom(seed + 1) % 5000)) / 1000.0;
  end

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.001;
    #(fab_phase_ns);
    forever #0.625 clk_fab = ~clk_fab;
  end

  initial begin
    #0.001;
    #(cfg_phase_ns);
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  // Each reset rises after its minimum length, away from its clock edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  end

  // ==========================================================================
  // Unit, with every input idle
  // ==========================================================================

  logic [LANES-1:0]          lk_req_ready;
  logic [LANES-1:0]          lk_rsp_valid;
  logic [LANES*TAG_BITS-1:0] lk_rsp_tag;
  logic [LANES-1:0]          lk_rsp_l0_valid;
  logic [LANES-1:0]          lk_rsp_l0_center;
  logic [LANES*MV_BITS-1:0]  lk_rsp_l0_mvx;
  logic [LANES*MV_BITS-1:0]  lk_rsp_l0_mvy;
  logic [LANES-1:0]          lk_rsp_l1_valid;
  logic [LANES-1:0]          lk_rsp_l1_center;
  logic [LANES*MV_BITS-1:0]  lk_rsp_l1_mvx;
  logic [LANES*MV_BITS-1:0]  lk_rsp_l1_mvy;
  logic                      wb_ready;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;

  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  tmvp dut (
    .clk_core         (clk_core),
    .clk_fab          (clk_fab),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_fab_n        (rst_fab_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),

    .lk_req_valid     ('0),
    .lk_req_ready     (lk_req_ready),
    .lk_req_x         ('0),
    .lk_req_y         ('0),
    .lk_req_log2w     ({LANES{3'd3}}),
    .lk_req_log2h     ({LANES{3'd3}}),
    .lk_req_tag       ('0),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_ready     ({LANES{1'b1}}),
    .lk_rsp_tag       (lk_rsp_tag),
    .lk_rsp_l0_valid  (lk_rsp_l0_valid),
    .lk_rsp_l0_center (lk_rsp_l0_center),
    .lk_rsp_l0_mvx    (lk_rsp_l0_mvx),
    .lk_rsp_l0_mvy    (lk_rsp_l0_mvy),
    .lk_rsp_l1_valid  (lk_rsp_l1_valid),
    .lk_rsp_l1_center (lk_rsp_l1_center),
    .lk_rsp_l1_mvx    (lk_rsp_l1_mvx),
    .lk_rsp_l1_mvy    (lk_rsp_l1_mvy),

    .wb_valid         (1'b0),
    .wb_ready         (wb_ready),
    .wb_ctu_x         ('0),
    .wb_ctu_y         ('0),
    .wb_row           ('0),
    .wb_strip         ('0),
    .wb_mask          ('0),
    .wb_last          (1'b0),
    .wb_l0_pred       ('0),
    .wb_l0_lt         ('0),
    .wb_l0_dist       ('0),
    .wb_l0_mvx        ('0),
    .wb_l0_mvy        ('0),
    .wb_l1_pred       ('0),
    .wb_l1_lt         ('0),
    .wb_l1_dist       ('0),
    .wb_l1_mvx        ('0),
    .wb_l1_mvy        ('0),

    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (1'b1),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (1'b1),
    .axi_bid          ('0),
    .axi_bresp        ('0),
    .axi_bvalid       (1'b0),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_rid          ('0),
    .axi_rdata        ('0),
    .axi_rresp        ('0),
    .axi_rlast        (1'b0),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),

    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         ('0),
    .cfg_wdata        ('0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each output is sampled mid-cycle of its own clock, from the release of
  // its domain's reset. A response's list flags are payload, so they are
  // checked only where the response is valid.
  int samples;
  int unknowns;
  int core_cycles;
  int unknowns_of [string];

  // The first unknown sample of each output is printed, the rest counted
  task automatic note_unknown(string name, logic [31:0] value);
    if (!unknowns_of.exists(name)) begin
      $display("reset_check: %s is %b at %0.3f ns", name, value, $realtime);
      unknowns_of[name] = 0;
    end
    unknowns_of[name]++;
    unknowns++;
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      samples++;
      core_cycles++;
      if ($isunknown(lk_req_ready))
        note_unknown("lk_req_ready", 32'(lk_req_ready));
      if ($isunknown(lk_rsp_valid))
        note_unknown("lk_rsp_valid", 32'(lk_rsp_valid));
      if ($isunknown(wb_ready))
        note_unknown("wb_ready", 32'(wb_ready));
      for (int lane = 0; lane < LANES; lane++) begin
        if (lk_rsp_valid[lane] === 1'b1 && $isunknown({lk_rsp_l0_valid[lane], lk_rsp_l1_valid[lane]}))
          note_unknown($sformatf("lk_rsp_l0/l1_valid[%0d]", lane), 32'({lk_rsp_l0_valid[lane], lk_rsp_l1_valid[lane]}));
      end
    end
  end

  always @(negedge clk_fab) begin
    if (rst_fab_n) begin
      samples++;
      if ($isunknown(axi_awvalid))
        note_unknown("axi_awvalid", 32'(axi_awvalid));
      if ($isunknown(axi_wvalid))
        note_unknown("axi_wvalid", 32'(axi_wvalid));
      if ($isunknown(axi_wlast))
        note_unknown("axi_wlast", 32'(axi_wlast));
      if ($isunknown(axi_bready))
        note_unknown("axi_bready", 32'(axi_bready));
      if ($isunknown(axi_arvalid))
        note_unknown("axi_arvalid", 32'(axi_arvalid));
      if ($isunknown(axi_rready))
        note_unknown("axi_rready", 32'(axi_rready));
    end
  end

  always @(negedge clk_cfg) begin
    if (rst_cfg_n) begin
      samples++;
      if ($isunknown(cfg_ack))
        note_unknown("cfg_ack", 32'(cfg_ack));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The unit's assertions see unknown state until the resets have been low
  // for their minimum lengths, so they are held off until every reset rises.
  initial begin
    $assertoff(0, dut);
    wait (rst_core_n && rst_fab_n && rst_cfg_n);
    $asserton(0, dut);
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    wait (rst_core_n && rst_fab_n && rst_cfg_n);
    wait (core_cycles >= CHECK_CORE_CYCLES);
    @(posedge clk_core);
    foreach (unknowns_of[name])
      $display("reset_check: %s unknown in %0d samples", name, unknowns_of[name]);
    if (unknowns != 0)
      $error("reset_check: %0d unknown samples", unknowns);
    $display("RESET_CHECK %s samples %0d unknown %0d core_cycles %0d",
             unknowns == 0 ? "PASS" : "FAIL", samples, unknowns, core_cycles);
    $finish;
  end

endmodule
