// ----------------------------------------------------------------------------
// tmvp_tb.sv : top-level testbench of the TMVP unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tmvp_tb;

  import tmvp_pkg::*;
  import tmvp_ref_pkg::*;
  import tmvp_bench_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY           = 14;
  localparam int RESPONSE_SLOTS    = 16;
  localparam int TAGS              = 64;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FAB_RESET_CYCLES  = 64;
  localparam int CFG_RESET_CYCLES  = 16;
  localparam int RESET_GRACE       = 5;
  localparam int STATUS_DELAY_NS   = 50;
  localparam real FAB_PERIOD_NS    = 1.25;
  localparam real CFG_PERIOD_NS    = 5.0;

  // Least delay from an old row's last response to the new row's first read
  localparam int ROW_READ_CORE_CYCLES = 5;
  localparam int ROW_READ_FAB_CYCLES  = 3;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_PIC_SIZE   = 8'h08;
  localparam logic [7:0] REG_COL_BASE   = 8'h0C;
  localparam logic [7:0] REG_CUR_BASE   = 8'h10;
  localparam logic [7:0] REG_PIC_PARAMS = 8'h14;
  localparam logic [7:0] REG_MISS_COUNT = 8'h18;
  localparam logic [7:0] REG_CLEAR      = 8'h1C;
  localparam logic [7:0] REG_ID         = 8'h20;
  localparam logic [31:0] ID_VALUE      = 32'h544D5650;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_LOST_WB = 1;
  localparam int STATUS_AXI_ERR = 2;
  localparam int STATUS_READY   = 3;

  // Lookup classes for latency figures
  localparam int KIND_BR     = 0;
  localparam int KIND_CENTER = 1;
  localparam int KIND_NONE   = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 1.0;
  real  core_drive_ns  = 0.2;
  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  logic clk_cfg  = 1'b0;

  // Every run starts with all three resets asserted
  logic rst_core_n = 1'b0;
  logic rst_fab_n  = 1'b0;
  logic rst_cfg_n  = 1'b0;

  real  fab_phase_ns = 0.0;
  real  cfg_phase_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_drive_ns = core_period_ns * 0.2;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.05);
    #(fab_phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #(0.05);
    #(cfg_phase_ns);
    forever #(2.5) clk_cfg = ~clk_cfg;
  end

  // Every reset pulse of the bench, power-up included, keeps its port's
  // minimum low time
  int core_low_cycles = 0;
  int fab_low_cycles  = 0;
  int cfg_low_cycles  = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_cycles++;
    end else begin
      if (core_low_cycles != 0 && core_low_cycles < CORE_RESET_CYCLES)
        fail($sformatf("bench: rst_core_n low for %0d clk_core cycles, fewer than %0d", core_low_cycles,
                       CORE_RESET_CYCLES));
      core_low_cycles = 0;
    end
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_low_cycles++;
    end else begin
      if (fab_low_cycles != 0 && fab_low_cycles < FAB_RESET_CYCLES)
        fail($sformatf("bench: rst_fab_n low for %0d clk_fab cycles, fewer than %0d", fab_low_cycles,
                       FAB_RESET_CYCLES));
      fab_low_cycles = 0;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_low_cycles++;
    end else begin
      if (cfg_low_cycles != 0 && cfg_low_cycles < CFG_RESET_CYCLES)
        fail($sformatf("bench: rst_cfg_n low for %0d clk_cfg cycles, fewer than %0d", cfg_low_cycles,
                       CFG_RESET_CYCLES));
      cfg_low_cycles = 0;
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic [LANES-1:0]       lk_req_valid;
  logic [LANES-1:0]       lk_req_ready;
  logic [LANES*13-1:0]    lk_req_x;
  logic [LANES*13-1:0]    lk_req_y;
  logic [LANES*3-1:0]     lk_req_log2w;
  logic [LANES*3-1:0]     lk_req_log2h;
  logic [LANES*6-1:0]     lk_req_tag;
  logic [LANES-1:0]       lk_rsp_valid;
  logic [LANES-1:0]       lk_rsp_ready;
  logic [LANES*6-1:0]     lk_rsp_tag;
  logic [LANES-1:0]       lk_rsp_l0_valid;
  logic [LANES-1:0]       lk_rsp_l0_center;
  logic [LANES*18-1:0]    lk_rsp_l0_mvx;
  logic [LANES*18-1:0]    lk_rsp_l0_mvy;
  logic [LANES-1:0]       lk_rsp_l1_valid;
  logic [LANES-1:0]       lk_rsp_l1_center;
  logic [LANES*18-1:0]    lk_rsp_l1_mvx;
  logic [LANES*18-1:0]    lk_rsp_l1_mvy;

  logic                   wb_valid;
  logic                   wb_ready;
  logic [5:0]             wb_ctu_x;
  logic [5:0]             wb_ctu_y;
  logic [3:0]             wb_row;
  logic [1:0]             wb_strip;
  logic [3:0]             wb_mask;
  logic                   wb_last;
  logic [3:0]             wb_l0_pred;
  logic [3:0]             wb_l0_lt;
  logic [63:0]            wb_l0_dist;
  logic [71:0]            wb_l0_mvx;
  logic [71:0]            wb_l0_mvy;
  logic [3:0]             wb_l1_pred;
  logic [3:0]             wb_l1_lt;
  logic [63:0]            wb_l1_dist;
  logic [71:0]            wb_l1_mvx;
  logic [71:0]            wb_l1_mvy;

  logic [3:0]             axi_awid;
  logic [31:0]            axi_awaddr;
  logic [7:0]             axi_awlen;
  logic [2:0]             axi_awsize;
  logic [1:0]             axi_awburst;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [127:0]           axi_wdata;
  logic [15:0]            axi_wstrb;
  logic                   axi_wlast;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [3:0]             axi_bid;
  logic [1:0]             axi_bresp;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [3:0]             axi_arid;
  logic [31:0]            axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [3:0]             axi_rid;
  logic [127:0]           axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic                   axi_rvalid;
  logic                   axi_rready;

  logic                   cfg_req;
  logic                   cfg_we;
  logic [7:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tmvp dut (
    .clk_core         (clk_core),
    .clk_fab          (clk_fab),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_fab_n        (rst_fab_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lk_req_valid     (lk_req_valid),
    .lk_req_ready     (lk_req_ready),
    .lk_req_x         (lk_req_x),
    .lk_req_y         (lk_req_y),
    .lk_req_log2w     (lk_req_log2w),
    .lk_req_log2h     (lk_req_log2h),
    .lk_req_tag       (lk_req_tag),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_ready     (lk_rsp_ready),
    .lk_rsp_tag       (lk_rsp_tag),
    .lk_rsp_l0_valid  (lk_rsp_l0_valid),
    .lk_rsp_l0_center (lk_rsp_l0_center),
    .lk_rsp_l0_mvx    (lk_rsp_l0_mvx),
    .lk_rsp_l0_mvy    (lk_rsp_l0_mvy),
    .lk_rsp_l1_valid  (lk_rsp_l1_valid),
    .lk_rsp_l1_center (lk_rsp_l1_center),
    .lk_rsp_l1_mvx    (lk_rsp_l1_mvx),
    .lk_rsp_l1_mvy    (lk_rsp_l1_mvy),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_ctu_x         (wb_ctu_x),
    .wb_ctu_y         (wb_ctu_y),
    .wb_row           (wb_row),
    .wb_strip         (wb_strip),
    .wb_mask          (wb_mask),
    .wb_last          (wb_last),
    .wb_l0_pred       (wb_l0_pred),
    .wb_l0_lt         (wb_l0_lt),
    .wb_l0_dist       (wb_l0_dist),
    .wb_l0_mvx        (wb_l0_mvx),
    .wb_l0_mvy        (wb_l0_mvy),
    .wb_l1_pred       (wb_l1_pred),
    .wb_l1_lt         (wb_l1_lt),
    .wb_l1_dist       (wb_l1_dist),
    .wb_l1_mvx        (wb_l1_mvx),
    .wb_l1_mvy        (wb_l1_mvy),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  tmvp_axi_memory u_memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Picture state
  // ==========================================================================

  typedef struct {
    int          width;
    int          height;
    logic [31:0] col_base;
    logic [31:0] cur_base;
    params_t     params;
  } picture_t;

  // Register file as the bench expects it, and the core's copy
  picture_t registers_view;
  picture_t running;
  bit       start_since_core_reset = 1'b0;

  // ==========================================================================
  // Lookup records
  // ==========================================================================

  typedef struct {
    int      lane;
    int      tag;
    int      x;
    int      y;
    int      log2w;
    int      log2h;
    bit      in_picture;
    bit      br_used;
    int      first_bank;
    int      center_bank;
    bit      center_needed;
    bit      booking;
    int      row;
    int      min_column;
    int      max_column;
    result_t expected;
    bit      has_alternative;
    result_t alternative;
    bit      miss;
    bit      timed;
    bit      conflict_free;
    int      kind;
    longint  accepted;
    longint  present_at;
    bit      strict;
    int      order;
    int      overtaken;
  } lookup_t;

  lookup_t lane_queue[LANES][$];
  lookup_t presented[LANES];
  bit      presenting[LANES];
  lookup_t outstanding[LANES][TAGS];
  bit      tag_busy[LANES][TAGS];
  int      outstanding_count[LANES];
  int      next_tag[LANES];
  bit      rsp_ready_drive[LANES];
  bit      rsp_waiting[LANES];
  logic [81:0] rsp_held[LANES];

  bit      trace = 1'b0;
  bit      gang_mode = 1'b0;

  // Directed cases: response order, answer order and exact latency
  int      order_bound = 0;
  int      overtaken_max = 0;
  int      accept_order[LANES];
  bit      log_answers = 1'b0;
  int      answer_lanes[$];
  int      strict_count = 0;
  int      rsp_ready_permille = 1000;
  bit      rsp_ready_forced_low = 1'b0;

  // Window bookkeeping of the bench (section 5.3)
  bit      row_open = 1'b0;
  int      row_current = 0;
  int      row_max_column = 0;

  // Row change order at the ports
  bit      rsp_valid_before[LANES];
  bit      row_reads_on = 1'b0;
  int      read_row = -1;
  real     row_answer_ns[64];
  string   row_answer_text[64];
  real     row_left_ns[64];
  int      row_next[64];
  int      row_reads_checked = 0;
  real     row_read_gap_ns = 1.0e9;

  // Statistics
  longint  core_cycle = 0;
  longint  accepted_total = 0;
  longint  answered_total = 0;
  longint  last_accept_cycle = -100;
  int      max_outstanding[LANES];
  int      latency_max[3];
  int      latency_count[3];
  int      latency_off_nominal = 0;
  int      timed_count = 0;
  int      misses_expected = 0;
  int      misses_answered = 0;
  int      gang_streak = 0;
  bit      booked_previous[BANKS];
  longint  alternative_last_old = -1;
  longint  alternative_first_new = 64'h7FFF_FFFF_FFFF_FFFF;
  int      alternative_old = 0;
  int      alternative_new = 0;
  longint  last_progress_cycle = 0;
  longint  last_refill_cycle = -1000;

  // ==========================================================================
  // Write-back records
  // ==========================================================================

  typedef struct {
    int         ctu_x;
    int         ctu_y;
    int         row;
    int         strip;
    logic [3:0] mask;
    bit         last;
    motion_t    l0[4];
    motion_t    l1[4];
    int         ctu;
  } wb_beat_t;

  wb_beat_t   wb_queue[$];
  wb_beat_t   wb_presented;
  bit         wb_presenting = 1'b0;
  int         wb_permille = 1000;
  logic [63:0] ctu_entries[int];
  int         ctu_count = 0;
  int         ctus_closed = 0;
  int         ctus_lost = 0;
  int         wb_open_ctu = -1;
  bit         core_reset_since_start = 1'b0;

  // ==========================================================================
  // Resets in the core domain
  // ==========================================================================

  int      core_reset_cycles = 0;
  bit      core_checking = 1'b0;

  function automatic void core_reset_acted();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      presenting[lane] = 1'b0;
      rsp_waiting[lane] = 1'b0;
      outstanding_count[lane] = 0;
      for (int tag = 0; tag < TAGS; tag++)
        tag_busy[lane][tag] = 1'b0;
    end
    // The CTU being sent is dropped with the staging state; later CTUs stay queued
    if (wb_presenting)
      wb_open_ctu = wb_presented.ctu;
    if (wb_open_ctu >= 0) begin
      while (wb_queue.size() > 0 && wb_queue[0].ctu == wb_open_ctu)
        void'(wb_queue.pop_front());
      forget_ctu(wb_open_ctu);
      wb_open_ctu = -1;
    end
    wb_presenting = 1'b0;
    release_expected_bursts();
    core_reset_since_start = 1'b1;
    row_open = 1'b0;
    forget_row_reads();
    start_since_core_reset = 1'b0;
    gang_streak = 0;
  endfunction

  // ==========================================================================
  // Core cycle: sample, check, prepare, drive
  // ==========================================================================

  function automatic bit results_match(result_t seen, result_t expected);
    list_result_t seen_list;
    list_result_t expected_list;
    for (int target = 0; target < 2; target++) begin
      seen_list = target ? seen.l1 : seen.l0;
      expected_list = target ? expected.l1 : expected.l0;
      if (seen_list.valid != expected_list.valid)
        return 1'b0;
      if (seen_list.valid && seen_list != expected_list)
        return 1'b0;
      if (!seen_list.valid && (seen_list.mvx != 0 || seen_list.mvy != 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("L0 v%0d c%0d (%0d,%0d) L1 v%0d c%0d (%0d,%0d)",
                     result.l0.valid, result.l0.center,
                     signed_field(32'(result.l0.mvx), 18), signed_field(32'(result.l0.mvy), 18),
                     result.l1.valid, result.l1.center,
                     signed_field(32'(result.l1.mvx), 18), signed_field(32'(result.l1.mvy), 18));
  endfunction

  function automatic string lookup_text(lookup_t lookup);
    return $sformatf("lane %0d tag %0d CU (%0d,%0d) %0dx%0d (row %0d, columns %0d to %0d) accepted in cycle %0d",
                     lookup.lane, lookup.tag, lookup.x, lookup.y, 1 << lookup.log2w,
                     1 << lookup.log2h, lookup.row, lookup.min_column, lookup.max_column, lookup.accepted);
  endfunction

  function automatic void check_response(int lane, int tag, result_t seen);
    lookup_t lookup;
    int      latency;
    if (!tag_busy[lane][tag]) begin
      fail($sformatf("lane %0d: response with tag %0d, which is not outstanding", lane, tag));
      return;
    end
    lookup = outstanding[lane][tag];
    tag_busy[lane][tag] = 1'b0;
    outstanding_count[lane]--;
    for (int other = 0; other < TAGS; other++)
      if (tag_busy[lane][other] && outstanding[lane][other].order < lookup.order)
        outstanding[lane][other].overtaken++;
    if (lookup.overtaken > overtaken_max)
      overtaken_max = lookup.overtaken;
    if (order_bound > 0 && lookup.overtaken > order_bound)
      fail($sformatf("%s: %0d later lookups of the lane answered first, more than %0d", lookup_text(lookup),
                     lookup.overtaken, order_bound));
    if (log_answers)
      answer_lanes.push_back(lane);
    answered_total++;
    last_progress_cycle = core_cycle;
    latency = int'(core_cycle - lookup.accepted);
    if (trace)
      $display("%0d: answer lane %0d tag %0d latency %0d%s %s", core_cycle, lane, tag, latency,
               lookup.conflict_free ? " conflict-free" : "", result_text(seen));
    if (lookup.has_alternative && results_match(lookup.expected, lookup.alternative)) begin
      if (!results_match(seen, lookup.expected))
        fail($sformatf("%s: response %s, expected %s", lookup_text(lookup), result_text(seen),
                       result_text(lookup.expected)));
    end else if (results_match(seen, lookup.expected)) begin
      if (lookup.has_alternative) begin
        alternative_old++;
        if (lookup.accepted > alternative_last_old)
          alternative_last_old = lookup.accepted;
      end
    end else if (lookup.has_alternative && results_match(seen, lookup.alternative)) begin
      alternative_new++;
      if (lookup.accepted < alternative_first_new)
        alternative_first_new = lookup.accepted;
    end else begin
      fail($sformatf("%s: response %s, expected %s", lookup_text(lookup), result_text(seen),
                     result_text(lookup.expected)));
    end
    if (lookup.miss)
      misses_answered++;
    if (lookup.strict) begin
      strict_count++;
      if (latency != LATENCY)
        fail($sformatf("%s: latency %0d cycles with no bank conflict, expected %0d", lookup_text(lookup),
                       latency, LATENCY));
    end
    if (lookup.timed) begin
      timed_count++;
      if (latency != LATENCY)
        fail($sformatf("%s: latency %0d cycles, expected %0d", lookup_text(lookup), latency, LATENCY));
    end
    if (lookup.timed || lookup.conflict_free) begin
      if (latency > latency_max[lookup.kind])
        latency_max[lookup.kind] = latency;
      latency_count[lookup.kind]++;
      if (latency != LATENCY)
        latency_off_nominal++;
    end
  endfunction

  function automatic result_t lane_result(int lane);
    result_t result;
    result.l0.valid = lk_rsp_l0_valid[lane];
    result.l0.center = lk_rsp_l0_center[lane];
    result.l0.mvx = lk_rsp_l0_mvx[lane * 18 +: 18];
    result.l0.mvy = lk_rsp_l0_mvy[lane * 18 +: 18];
    result.l1.valid = lk_rsp_l1_valid[lane];
    result.l1.center = lk_rsp_l1_center[lane];
    result.l1.mvx = lk_rsp_l1_mvx[lane * 18 +: 18];
    result.l1.mvy = lk_rsp_l1_mvy[lane * 18 +: 18];
    return result;
  endfunction

  function automatic void forget_ctu(int ctu);
    for (int entry = 0; entry < 256; entry++)
      ctu_entries.delete(ctu * 256 + entry);
  endfunction

  function automatic void close_ctu(wb_beat_t beat);
    logic [31:0] address;
    burst_t      burst;
    address = ctu_address(running.cur_base, running.width, beat.ctu_x, beat.ctu_y);
    for (int index = 0; index < 8; index++) begin
      burst.address = address + 32'(index * 256);
      burst.ctu = beat.ctu;
      burst.optional = 1'b0;
      burst.lost_if_missing = 1'b0;
      for (int item = 0; item < 16; item++)
        burst.beats[item] = {ctu_entries[beat.ctu * 256 + index * 32 + item * 2 + 1],
                             ctu_entries[beat.ctu * 256 + index * 32 + item * 2]};
      expected_bursts.push_back(burst);
    end
    for (int entry = 0; entry < 256; entry++) begin
      golden_written[address + 32'(entry * 8)] = ctu_entries[beat.ctu * 256 + entry];
      if (golden_unknown.exists(address + 32'(entry * 8)))
        golden_unknown.delete(address + 32'(entry * 8));
    end
    forget_ctu(beat.ctu);
    ctus_closed++;
  endfunction

  // ==========================================================================
  // Row change order
  // ==========================================================================

  // The first read of a new CTU row is compared with the responses of the
  // old row's lookups answered through the banks. Only a response that
  // follows a cycle without one on its lane is taken, because any other may
  // have waited in the buffer behind responses of its lane.
  function automatic real row_read_bound_ns();
    return ROW_READ_CORE_CYCLES * core_period_ns + ROW_READ_FAB_CYCLES * FAB_PERIOD_NS;
  endfunction

  function automatic void forget_row_reads();
    read_row = -1;
    for (int row = 0; row < 64; row++) begin
      row_answer_ns[row] = -1.0;
      row_left_ns[row] = -1.0;
    end
  endfunction

  function automatic void check_row_gap(int row, real answer_ns, string answer_text);
    real gap_ns;
    gap_ns = row_left_ns[row] - answer_ns;
    if (gap_ns < row_read_gap_ns)
      row_read_gap_ns = gap_ns;
    if (gap_ns < row_read_bound_ns() - 0.001)
      fail($sformatf("first read of row %0d at %0.3f ns comes %0.3f ns after the response at %0.3f ns to %s, less than %0.3f ns",
                     row_next[row], row_left_ns[row], gap_ns, answer_ns, answer_text, row_read_bound_ns()));
  endfunction

  function automatic void note_row_answer(lookup_t lookup, result_t seen);
    int row;
    if (!row_reads_on || !(seen.l0.valid || seen.l0.center || seen.l1.valid || seen.l1.center))
      return;
    row = (lookup.y + (1 << lookup.log2h) / 2) >> 7;
    if (row >= 64)
      return;
    row_answer_ns[row] = $realtime;
    row_answer_text[row] = lookup_text(lookup);
    if (row_left_ns[row] >= 0.0)
      check_row_gap(row, row_answer_ns[row], row_answer_text[row]);
  endfunction

  // Refill reads begin at burst 0 of a CTU of the running picture
  function automatic void note_row_read(logic [31:0] address);
    longint offset;
    int     columns;
    int     row;
    columns = ctus_per_row(running.width);
    offset = longint'(address) - longint'({running.col_base[31:11], 11'b0});
    if (!row_reads_on || address[10:8] != 3'd0 || columns == 0 || offset < 0)
      return;
    row = int'(offset >> 11) / columns;
    if (row >= ((running.height + 127) >> 7))
      return;
    if (read_row >= 0 && row != read_row) begin
      row_left_ns[read_row] = $realtime;
      row_next[read_row] = row;
      if (row_answer_ns[read_row] >= 0.0) begin
        row_reads_checked++;
        check_row_gap(read_row, row_answer_ns[read_row], row_answer_text[read_row]);
      end
    end
    row_left_ns[row] = -1.0;
    read_row = row;
  endfunction

  always @(posedge clk_fab)
    if (core_checking && rst_fab_n && axi_arvalid && axi_arready)
      note_row_read(axi_araddr);

  // ==========================================================================
  // Picture start against the fetch in flight
  // ==========================================================================

  // Read addresses while read_log_on is set, with their core cycle
  typedef struct {
    logic [31:0] address;
    longint      cycle;
  } read_note_t;

  bit          read_log_on = 1'b0;
  read_note_t  read_log[$];
  longint      last_beat_cycle = -1;

  always @(posedge clk_fab)
    if (read_log_on && rst_fab_n) begin
      if (axi_arvalid && axi_arready)
        read_log.push_back('{axi_araddr, core_cycle});
      if (axi_rvalid && axi_rready && axi_rlast)
        last_beat_cycle = core_cycle;
    end

  // Cycles of the last START request, and of the first cycles after it in
  // which no lane was ready and then some lane was ready again
  longint      start_request_cycle = -1;
  longint      ready_fall_cycle = -1;
  longint      ready_rise_cycle = -1;

  function automatic void note_ready();
    if (start_request_cycle < 0 || core_cycle <= start_request_cycle)
      return;
    if (ready_fall_cycle < 0 && lk_req_ready == '0)
      ready_fall_cycle = core_cycle;
    else if (ready_fall_cycle >= 0 && ready_rise_cycle < 0 && lk_req_ready != '0)
      ready_rise_cycle = core_cycle;
  endfunction

  task automatic core_sample();
    bit      accepted_now[LANES];
    bit      all_accepted;
    bit      booked_now[BANKS];
    int      tag;
    lookup_t lookup;
    result_t seen;

    core_cycle++;

    // Reset
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles == RESET_GRACE) begin
        core_checking = 1'b1;
        core_reset_acted();
      end
      if (core_checking && core_reset_cycles >= RESET_GRACE
          && (lk_req_ready != 0 || lk_rsp_valid != 0 || wb_ready !== 1'b0))
        fail($sformatf("ready or valid high %0d core cycles into a core reset", core_reset_cycles));
    end else begin
      core_reset_cycles = 0;
    end
    note_ready();
    if (!core_checking)
      return;

    // Requests
    all_accepted = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_now[lane] = 1'b0;
      if (presenting[lane] && lk_req_ready[lane]) begin
        lookup = presented[lane];
        lookup.accepted = core_cycle;
        lookup.order = accept_order[lane]++;
        if (lookup.present_at != 0 && lookup.present_at != core_cycle)
          fail($sformatf("bench: lane %0d took a scheduled lookup in cycle %0d instead of %0d", lane,
                         core_cycle, lookup.present_at));
        if (!start_since_core_reset)
          fail($sformatf("lane %0d accepted a request before a picture start", lane));
        if (lookup.timed && core_cycle - last_accept_cycle < 3)
          lookup.timed = 1'b0;
        last_accept_cycle = core_cycle;
        outstanding[lane][lookup.tag] = lookup;
        tag_busy[lane][lookup.tag] = 1'b1;
        outstanding_count[lane]++;
        if (outstanding_count[lane] > max_outstanding[lane])
          max_outstanding[lane] = outstanding_count[lane];
        if (outstanding_count[lane] > RESPONSE_SLOTS)
          fail($sformatf("lane %0d holds %0d lookups, more than its %0d response slots", lane,
                         outstanding_count[lane], RESPONSE_SLOTS));
        presenting[lane] = 1'b0;
        accepted_now[lane] = 1'b1;
        if (trace)
          $display("%0d: accept lane %0d tag %0d CU (%0d,%0d) %0dx%0d columns %0d-%0d row %0d", core_cycle,
                   lane, lookup.tag, lookup.x, lookup.y, 1 << lookup.log2w, 1 << lookup.log2h,
                   lookup.min_column, lookup.max_column, lookup.row);
        accepted_total++;
        last_progress_cycle = core_cycle;
      end
      all_accepted &= accepted_now[lane];
    end

    // Conflicts of the lock-step workload, as the bench can tell them. A refill
    // write that waited 8 cycles takes a bank for a cycle unseen at the ports,
    // so lookups near refill traffic are left out of the latency figure.
    if (read_active)
      last_refill_cycle = core_cycle;
    if (gang_mode) begin
      gang_streak = all_accepted ? gang_streak + 1 : 0;
      for (int bank = 0; bank < BANKS; bank++)
        booked_now[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (accepted_now[lane]) begin
          tag = presented[lane].tag;
          lookup = outstanding[lane][tag];
          lookup.conflict_free = all_accepted && gang_streak >= 3
                                 && core_cycle - last_refill_cycle > 500
                                 && !booked_previous[lookup.first_bank]
                                 && (!lookup.center_needed || lookup.center_bank == lookup.first_bank);
          for (int other = 0; other < LANES; other++)
            if (other != lane && accepted_now[other]
                && outstanding[other][presented[other].tag].first_bank == lookup.first_bank)
              lookup.conflict_free = 1'b0;
          outstanding[lane][tag] = lookup;
          if (lookup.booking)
            booked_now[lookup.first_bank] = 1'b1;
        end
      booked_previous = booked_now;
    end

    // Responses
    for (int lane = 0; lane < LANES; lane++) begin
      seen = lane_result(lane);
      if (rsp_waiting[lane] && (!lk_rsp_valid[lane] || rsp_held[lane] != {lk_rsp_tag[lane * 6 +: 6], seen}))
        fail($sformatf("lane %0d: response dropped or changed while lk_rsp_ready was low", lane));
      if (lk_rsp_valid[lane] && rsp_ready_drive[lane]) begin
        tag = lk_rsp_tag[lane * 6 +: 6];
        if (!rsp_valid_before[lane] && tag_busy[lane][tag])
          note_row_answer(outstanding[lane][tag], seen);
        check_response(lane, tag, seen);
      end
      rsp_valid_before[lane] = lk_rsp_valid[lane];
      rsp_waiting[lane] = lk_rsp_valid[lane] && !rsp_ready_drive[lane];
      rsp_held[lane] = {lk_rsp_tag[lane * 6 +: 6], seen};
    end

    // Write-back
    if (wb_presenting && wb_ready) begin
      if (!start_since_core_reset)
        fail("write-back beat accepted before a picture start");
      if (wb_presented.last)
        close_ctu(wb_presented);
      wb_open_ctu = wb_presented.last ? -1 : wb_presented.ctu;
      wb_presenting = 1'b0;
    end
  endtask

  function automatic int free_tag(int lane);
    int tag;
    for (int step = 0; step < TAGS; step++) begin
      tag = (next_tag[lane] + step) % TAGS;
      if (!tag_busy[lane][tag]) begin
        next_tag[lane] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic core_prepare();
    bit gang_ready;
    int tag;
    gang_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (presenting[lane] || lane_queue[lane].size() == 0)
        gang_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!presenting[lane] && rst_core_n && lane_queue[lane].size() > 0
          && (!gang_mode || gang_ready) && lane_queue[lane][0].present_at <= core_cycle + 1) begin
        tag = free_tag(lane);
        if (tag >= 0) begin
          presented[lane] = lane_queue[lane].pop_front();
          presented[lane].lane = lane;
          presented[lane].tag = tag;
          presenting[lane] = 1'b1;
        end
      end
      rsp_ready_drive[lane] = rst_core_n && !rsp_ready_forced_low && chance(rsp_ready_permille);
    end
    if (!wb_presenting && rst_core_n && wb_queue.size() > 0 && chance(wb_permille)) begin
      wb_presented = wb_queue.pop_front();
      wb_presenting = 1'b1;
    end
  endtask

  task automatic core_drive();
    for (int lane = 0; lane < LANES; lane++) begin
      lk_req_valid[lane] = presenting[lane];
      lk_req_x[lane * 13 +: 13] = presenting[lane] ? 13'(presented[lane].x) : 13'h0;
      lk_req_y[lane * 13 +: 13] = presenting[lane] ? 13'(presented[lane].y) : 13'h0;
      lk_req_log2w[lane * 3 +: 3] = presenting[lane] ? 3'(presented[lane].log2w) : 3'h0;
      lk_req_log2h[lane * 3 +: 3] = presenting[lane] ? 3'(presented[lane].log2h) : 3'h0;
      lk_req_tag[lane * 6 +: 6] = presenting[lane] ? 6'(presented[lane].tag) : 6'h0;
      lk_rsp_ready[lane] = rsp_ready_drive[lane];
    end
    wb_valid = wb_presenting;
    wb_ctu_x = 6'(wb_presented.ctu_x);
    wb_ctu_y = 6'(wb_presented.ctu_y);
    wb_row = 4'(wb_presented.row);
    wb_strip = 2'(wb_presented.strip);
    wb_mask = wb_presented.mask;
    wb_last = wb_presenting && wb_presented.last;
    for (int k = 0; k < 4; k++) begin
      wb_l0_pred[k] = wb_presented.l0[k].pred;
      wb_l0_lt[k] = wb_presented.l0[k].lt;
      wb_l0_dist[k * 16 +: 16] = 16'(wb_presented.l0[k].distance);
      wb_l0_mvx[k * 18 +: 18] = 18'(wb_presented.l0[k].mvx);
      wb_l0_mvy[k * 18 +: 18] = 18'(wb_presented.l0[k].mvy);
      wb_l1_pred[k] = wb_presented.l1[k].pred;
      wb_l1_lt[k] = wb_presented.l1[k].lt;
      wb_l1_dist[k * 16 +: 16] = 16'(wb_presented.l1[k].distance);
      wb_l1_mvx[k * 18 +: 18] = 18'(wb_presented.l1[k].mvx);
      wb_l1_mvy[k * 18 +: 18] = 18'(wb_presented.l1[k].mvy);
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      presenting[lane] = 1'b0;
      outstanding_count[lane] = 0;
      next_tag[lane] = 0;
      rsp_ready_drive[lane] = 1'b0;
      rsp_waiting[lane] = 1'b0;
      rsp_held[lane] = '0;
      rsp_valid_before[lane] = 1'b0;
      max_outstanding[lane] = 0;
      accept_order[lane] = 0;
      for (int tag = 0; tag < TAGS; tag++)
        tag_busy[lane][tag] = 1'b0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      latency_max[kind] = 0;
      latency_count[kind] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++)
      booked_previous[bank] = 1'b0;
    wb_presented = '{default: 0};
    lk_req_valid = '0;
    lk_req_x = '0;
    lk_req_y = '0;
    lk_req_log2w = '0;
    lk_req_log2h = '0;
    lk_req_tag = '0;
    lk_rsp_ready = '0;
    wb_valid = 1'b0;
    core_drive();
    forever begin
      @(posedge clk_core);
      core_sample();
      core_prepare();
      #(core_drive_ns);
      core_drive();
    end
  end

  // ==========================================================================
  // Directed cases seen at the lookup ports
  // ==========================================================================

  // A watched request is bound to its lane and tag when the lane takes it,
  // and its case is counted when its response shows the expected answer
  localparam int ANSWER_ANY         = 0;
  localparam int ANSWER_DATA        = 1;
  localparam int ANSWER_CENTER      = 2;
  localparam int ANSWER_BOTH_CENTER = 3;
  localparam int ANSWER_FROM_C      = 4;
  localparam int ANSWER_NONE        = 5;

  // Exact request fields, or any request of a row whose C lies in a column range when x is negative
  typedef struct {
    string name;
    int    x;
    int    y;
    int    log2w;
    int    log2h;
    int    row;
    int    column_low;
    int    column_high;
    int    answer;
    int    remaining;
  } case_watch_t;

  case_watch_t case_watches[$];
  string       case_bound[LANES][TAGS];
  int          case_bound_answer[LANES][TAGS];

  // Cycle of each lane's last request taken and last response handed over
  longint      lane_taken_cycle[LANES];
  longint      lane_answered_cycle[LANES];

  function automatic bit case_watch_matches(case_watch_t watch, int x, int y, int log2w, int log2h);
    int row;
    int column;
    if (watch.x >= 0)
      return x == watch.x && y == watch.y && log2w == watch.log2w && log2h == watch.log2h;
    row = (y + ((1 << log2h) >> 1)) >> 7;
    column = (x + ((1 << log2w) >> 1)) >> 7;
    return row == watch.row && column >= watch.column_low && column <= watch.column_high;
  endfunction

  function automatic bit answer_shown(int answer, result_t seen);
    case (answer)
      ANSWER_DATA:        return seen.l0.valid || seen.l0.center || seen.l1.valid || seen.l1.center;
      ANSWER_CENTER:      return seen.l0.center || seen.l1.center;
      ANSWER_BOTH_CENTER: return seen.l0.center && seen.l1.center;
      ANSWER_FROM_C:      return seen.l0.center && seen.l1.center && (seen.l0.valid || seen.l1.valid);
      ANSWER_NONE:        return !(seen.l0.valid || seen.l0.center || seen.l1.valid || seen.l1.center);
      default:            return 1'b1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    int tag;
    int x;
    int y;
    int log2w;
    int log2h;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_core_n) begin
        for (int other = 0; other < TAGS; other++)
          case_bound[lane][other] = "";
        continue;
      end

      // Responses
      if (lk_rsp_valid[lane] && lk_rsp_ready[lane]) begin
        lane_answered_cycle[lane] = core_cycle;
        tag = int'(lk_rsp_tag[lane * 6 +: 6]);
        if (case_bound[lane][tag] != "" && answer_shown(case_bound_answer[lane][tag], lane_result(lane)))
          case_seen(case_bound[lane][tag]);
        case_bound[lane][tag] = "";
      end

      // Requests
      if (lk_req_valid[lane] && lk_req_ready[lane]) begin
        lane_taken_cycle[lane] = core_cycle;
        tag = int'(lk_req_tag[lane * 6 +: 6]);
        x = int'(lk_req_x[lane * 13 +: 13]);
        y = int'(lk_req_y[lane * 13 +: 13]);
        log2w = int'(lk_req_log2w[lane * 3 +: 3]);
        log2h = int'(lk_req_log2h[lane * 3 +: 3]);
        // Exact requests ahead of column ranges
        case_bound[lane][tag] = "";
        for (int exact = 1; exact >= 0; exact--)
          foreach (case_watches[index])
            if (case_bound[lane][tag] == "" && case_watches[index].remaining > 0
                && (case_watches[index].x >= 0) == exact[0]
                && case_watch_matches(case_watches[index], x, y, log2w, log2h)) begin
              case_bound[lane][tag] = case_watches[index].name;
              case_bound_answer[lane][tag] = case_watches[index].answer;
              case_watches[index].remaining--;
            end
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam real CFG_DRIVE_NS = 1.0;

  int cfg_reset_cycles = 0;
  bit cfg_checking = 1'b0;
  bit cfg_ack_previous = 1'b0;
  bit cfg_busy = 1'b0;

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_reset_cycles++;
        if (cfg_reset_cycles >= RESET_GRACE)
          cfg_checking = 1'b1;
        if (cfg_checking && cfg_reset_cycles >= RESET_GRACE && cfg_ack !== 1'b0)
          fail("cfg_ack high during a configuration reset");
      end else begin
        cfg_reset_cycles = 0;
      end
      if (cfg_checking && rst_cfg_n) begin
        if (cfg_ack && !cfg_req)
          fail("cfg_ack without cfg_req");
        if (cfg_ack && cfg_ack_previous)
          fail("cfg_ack high for two cycles");
      end
      cfg_ack_previous = cfg_ack;
    end
  end

  // One register access; done is clear when a configuration reset cut it short
  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic bit lanes_accepted();
    for (int lane = 0; lane < LANES; lane++)
      if (presenting[lane] || lane_queue[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction
  function automatic bit lanes_answered();
    if (!lanes_accepted())
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (outstanding_count[lane] > 0)
        return 1'b0;
    return 1'b1;
  endfunction
  function automatic bit writeback_done();
    return wb_queue.size() == 0 && !wb_presenting && required_bursts() == 0 && !write_active;
  endfunction
  function automatic string lanes_text();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" lane %0d: queued %0d presenting %0d outstanding %0d;", lane,
                              lane_queue[lane].size(), presenting[lane], outstanding_count[lane])};
    return text;
  endfunction
  // ==========================================================================
  // Results
  // ==========================================================================

  bit finishing = 1'b0;

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    case_report();
    reset_position_report();
    $display("lookups: %0d accepted, %0d answered, %0d misses; CTUs: %0d closed, %0d bursts written, %0d skipped, %0d lost",
             accepted_total, answered_total, misses_answered, ctus_closed, bursts_written, bursts_skipped,
             ctus_lost);
    $display("AXI: %0d reads, %0d writes; core cycles %0d", reads_accepted, writes_accepted, core_cycle);
    if (row_reads_checked > 0)
      $display("row changes: %0d checked, first read of the new row %0.3f ns or more after the old row's last response, at least %0.3f ns expected",
               row_reads_checked, row_read_gap_ns, row_read_bound_ns());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask
  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 200000.0;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_bench();
      end
      if (core_checking && !lanes_answered() && core_cycle - last_progress_cycle > 10000) begin
        fail($sformatf("watchdog: no lookup accepted or answered for 10000 cycles:%s", lanes_text()));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Reset positions
  // ==========================================================================

  // Records where each reset pulse after power-up falls against the
  // transfers between clocks that the ports show: a read burst from AR to
  // its last R beat, a write burst from AW to B, a picture start from the
  // START request to a STATUS read with BUSY clear, and a status transfer
  // for 50 ns after a miss response.
  localparam int POSITION_CAP = 63;

  longint position_fab_cycle = 0;
  longint read_open_since[$];
  int     read_open_beats = 0;
  longint write_open_since[$];
  int     start_open_cycles = -1;
  int     start_open_core_cycles = -1;
  int     status_open_cycles = -1;
  real    miss_response_ns = 0.0;
  bit     powered_up = 1'b0;
  bit     resets_together = 1'b0;
  bit     together_noted = 1'b0;
  int     reset_positions[string];
  event   reset_asserted;

  // Transfers at the last assertion, -1 where none was in flight
  int     reset_read_cycle = -1;
  int     reset_read_beats = 0;
  int     reset_write_cycle = -1;
  int     reset_start_cycle = -1;
  int     reset_start_core_cycle = -1;
  int     reset_status_cycle = -1;
  int     reset_lookups = 0;

  // Bursts at the AXI ports
  always @(posedge clk_fab) begin
    position_fab_cycle++;
    if (!rst_fab_n) begin
      read_open_since.delete();
      write_open_since.delete();
      read_open_beats = 0;
    end else begin
      if (axi_rvalid && axi_rready && read_open_since.size() > 0) begin
        read_open_beats++;
        if (axi_rlast) begin
          void'(read_open_since.pop_front());
          read_open_beats = 0;
        end
      end
      if (axi_arvalid && axi_arready)
        read_open_since.push_back(position_fab_cycle);
      if (axi_bvalid && axi_bready && write_open_since.size() > 0)
        void'(write_open_since.pop_front());
      if (axi_awvalid && axi_awready)
        write_open_since.push_back(position_fab_cycle);
    end
  end

  // Picture start and status at the register port
  real    start_open_ns = 0.0;

  always @(posedge cfg_req)
    if (cfg_we && cfg_addr == REG_CTRL && cfg_wdata[0]) begin
      start_open_cycles = 0;
      start_open_core_cycles = 0;
      start_open_ns = $realtime;
      start_request_cycle = core_cycle;
      ready_fall_cycle = -1;
      ready_rise_cycle = -1;
    end

  // The same start in clk_core cycles, for core resets. An edge at the
  // request's own time is not counted, whichever the simulator runs first.
  always @(posedge clk_core)
    if (start_open_cycles < 0)
      start_open_core_cycles = -1;
    else if ($realtime > start_open_ns)
      start_open_core_cycles++;

  // A wait, because Verilator misses value changes made from class methods
  int     misses_noted = 0;

  initial
    forever begin
      wait (misses_answered != misses_noted);
      misses_noted = misses_answered;
      miss_response_ns = $realtime;
      status_open_cycles = 0;
    end

  // Register accesses acknowledged, and SLVERR write responses
  int          register_writes = 0;
  logic [7:0]  last_write_address = '0;
  logic [7:0]  last_read_address = '0;
  int          error_responses = 0;

  always @(posedge clk_cfg)
    if (cfg_ack && rst_cfg_n) begin
      if (cfg_we) begin
        register_writes++;
        last_write_address = cfg_addr;
      end else begin
        last_read_address = cfg_addr;
      end
    end

  always @(posedge clk_fab)
    if (rst_fab_n && axi_bvalid && axi_bready && axi_bresp == 2'b10)
      error_responses++;

  always @(posedge clk_cfg) begin
    if (start_open_cycles >= 0)
      start_open_cycles++;
    if (cfg_ack && !cfg_we && cfg_addr == REG_STATUS && !cfg_rdata[STATUS_BUSY])
      start_open_cycles = -1;
    if (status_open_cycles >= 0)
      status_open_cycles++;
    if ($realtime - miss_response_ns > STATUS_DELAY_NS)
      status_open_cycles = -1;
  end

  function automatic int position_cycle(longint cycles);
    return (cycles > POSITION_CAP) ? POSITION_CAP : int'(cycles);
  endfunction

  function automatic void note_position(string resets, string transfer, int cycle);
    string key;
    key = $sformatf("%s %s %0d", resets, transfer, cycle);
    if (!reset_positions.exists(key))
      reset_positions[key] = 0;
    reset_positions[key]++;
  endfunction

  // A pulse_all_resets counts once, at the first of its three assertions
  function automatic void note_reset(string resets);
    if (!powered_up)
      return;
    if (resets_together) begin
      if (together_noted)
        return;
      together_noted = 1'b1;
      resets = "all";
    end
    reset_read_cycle = -1;
    reset_read_beats = 0;
    reset_write_cycle = -1;
    reset_start_cycle = -1;
    reset_start_core_cycle = -1;
    reset_status_cycle = -1;
    reset_lookups = 0;
    for (int lane = 0; lane < LANES; lane++)
      reset_lookups += outstanding_count[lane];
    if (read_open_since.size() > 0) begin
      reset_read_cycle = position_cycle(position_fab_cycle - read_open_since[0]);
      reset_read_beats = read_open_beats;
      note_position(resets, "read", reset_read_cycle);
    end
    if (write_open_since.size() > 0) begin
      reset_write_cycle = position_cycle(position_fab_cycle - write_open_since[0]);
      note_position(resets, "write", reset_write_cycle);
    end
    if (start_open_cycles >= 0) begin
      reset_start_cycle = position_cycle(start_open_cycles);
      reset_start_core_cycle = start_open_core_cycles;
      note_position(resets, "start", reset_start_cycle);
    end
    if (status_open_cycles >= 0 && $realtime - miss_response_ns <= STATUS_DELAY_NS) begin
      reset_status_cycle = position_cycle(status_open_cycles);
      note_position(resets, "status", reset_status_cycle);
    end
    if (reset_read_cycle < 0 && reset_write_cycle < 0 && reset_start_cycle < 0 && reset_status_cycle < 0)
      note_position(resets, "none", 0);
    -> reset_asserted;
  endfunction

  initial begin
    wait (rst_core_n && rst_fab_n && rst_cfg_n);
    powered_up = 1'b1;
  end

  always @(negedge rst_core_n)
    note_reset("core");
  always @(negedge rst_fab_n)
    note_reset("fab");
  always @(negedge rst_cfg_n)
    note_reset("cfg");
  always @(negedge resets_together)
    together_noted = 1'b0;

  function automatic void reset_position_report();
    foreach (reset_positions[key])
      $display("RESET_POSITION %s %0d", key, reset_positions[key]);
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // Held in a class, whose methods the simulator compiles once each instead of
  // copying every task into each of its callers.
  class bench_sequence;

    // ==========================================================================
    // Lookup construction
    // ==========================================================================

    function automatic logic [63:0] golden_entry(int x8, int y8);
      logic [63:0] value;
      logic [31:0] address;
      address = entry_address(running.col_base, running.width, x8, y8);
      if (!golden_read(address, value))
        fail($sformatf("bench: lookup needs entry %08h, which is not known", address));
      return value;
    endfunction

    function automatic lookup_t make_lookup(int x, int y, int log2w, int log2h);
      lookup_t     lookup;
      positions_t  where;
      logic [63:0] entry_br;
      logic [63:0] entry_center;
      lookup = '{default: 0};
      lookup.x = x;
      lookup.y = y;
      lookup.log2w = log2w;
      lookup.log2h = log2h;
      where = positions(x, y, log2w, log2h, running.width, running.height);
      lookup.in_picture = where.in_picture;
      lookup.br_used = where.br_used;
      lookup.row = y >> 7;
      lookup.expected = '0;
      lookup.kind = KIND_NONE;
      if (!where.in_picture)
        return lookup;
      entry_center = golden_entry(where.c_x8, where.c_y8);
      entry_br = 64'h0;
      if (where.br_used)
        entry_br = golden_entry(where.br_x8, where.br_y8);
      lookup.expected = select_result(entry_br, entry_center, where.br_used, running.params);
      lookup.center_needed = !where.br_used
                             || !candidate(entry_br, 1'b0, running.params).valid
                             || !candidate(entry_br, 1'b1, running.params).valid;
      lookup.first_bank = (where.br_used ? where.br_x8 : where.c_x8) & 3;
      lookup.center_bank = where.c_x8 & 3;
      lookup.booking = where.br_used && lookup.center_bank == lookup.first_bank
                       && where.br_y8[0] == where.c_y8[0];
      lookup.min_column = where.c_x8 >> 4;
      lookup.max_column = where.c_x8 >> 4;
      if (where.br_used && (where.br_x8 >> 4) > lookup.max_column)
        lookup.max_column = where.br_x8 >> 4;
      lookup.kind = lookup.center_needed ? KIND_CENTER : KIND_BR;
      return lookup;
    endfunction

    function automatic result_t no_candidate();
      result_t result;
      result = '0;
      return result;
    endfunction

    // A lookup the window has released: no candidate, counted in MISS_COUNT
    function automatic lookup_t make_miss(int x, int y, int log2w, int log2h);
      lookup_t lookup;
      lookup = make_lookup(x, y, log2w, log2h);
      lookup.expected = no_candidate();
      lookup.miss = 1'b1;
      lookup.kind = KIND_NONE;
      return lookup;
    endfunction

    // ==========================================================================
    // Register port
    // ==========================================================================
    task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data,
                              output logic [31:0] value, output bit done, input int limit = 20000);
      int waited;
      value = '0;
      done = 1'b0;
      while (cfg_busy)
        @(posedge clk_cfg);
      cfg_busy = 1'b1;
      @(posedge clk_cfg);
      #(CFG_DRIVE_NS);
      cfg_req = 1'b1;
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      waited = 0;
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n)
          break;
        if (cfg_ack) begin
          value = cfg_rdata;
          done = 1'b1;
          break;
        end
        waited++;
        if (waited > limit) begin
          fail($sformatf("no cfg_ack for %s of %02h after %0d cycles", write ? "write" : "read",
                         address, limit));
          finish_bench();
        end
      end
      #(CFG_DRIVE_NS);
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_busy = 1'b0;
    endtask

    function automatic logic [31:0] view_value(logic [7:0] address);
      case (address)
        REG_PIC_SIZE:   return {2'b0, 14'(registers_view.height), 2'b0, 14'(registers_view.width)};
        REG_COL_BASE:   return {registers_view.col_base[31:11], 11'b0};
        REG_CUR_BASE:   return {registers_view.cur_base[31:11], 11'b0};
        REG_PIC_PARAMS: return {12'b0, registers_view.params};
        REG_ID:         return ID_VALUE;
        default:        return 32'h0;
      endcase
    endfunction

    function automatic logic [31:0] view_mask(logic [7:0] address);
      case (address)
        REG_PIC_SIZE:   return 32'h3FFF_3FFF;
        REG_COL_BASE:   return 32'hFFFF_F800;
        REG_CUR_BASE:   return 32'hFFFF_F800;
        REG_PIC_PARAMS: return 32'h000F_FFFF;
        REG_STATUS:     return 32'h0;
        REG_MISS_COUNT: return 32'h0;
        default:        return 32'hFFFF_FFFF;
      endcase
    endfunction

    task automatic reg_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          done;
      cfg_access(1'b1, address, data, unused, done);
      if (!done)
        return;
      case (address)
        REG_PIC_SIZE: begin
          registers_view.width = int'(data[13:0]);
          registers_view.height = int'(data[29:16]);
        end
        REG_COL_BASE:   registers_view.col_base = data;
        REG_CUR_BASE:   registers_view.cur_base = data;
        REG_PIC_PARAMS: registers_view.params = data[19:0];
        default: ;
      endcase
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] value);
      bit done;
      cfg_access(1'b0, address, 32'h0, value, done);
    endtask

    // Reads a register and compares the bits that the register map defines
    task automatic reg_check(logic [7:0] address);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & view_mask(address)) != (view_value(address) & view_mask(address)))
        fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value,
                       view_value(address), view_mask(address)));
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    task automatic expect_status(int bit_index, bit expected, string what);
      logic [31:0] status;
      read_status(status);
      if (status[bit_index] != expected)
        fail($sformatf("STATUS %08h: %s should be %0d", status, what, expected));
    endtask

    task automatic expect_miss_count(int expected);
      logic [31:0] value;
      reg_read(REG_MISS_COUNT, value);
      if (value != 32'(expected))
        fail($sformatf("MISS_COUNT reads %0d, expected %0d", value, expected));
    endtask

    task automatic set_picture(picture_t picture);
      reg_write(REG_PIC_SIZE, {2'b0, 14'(picture.height), 2'b0, 14'(picture.width)});
      reg_write(REG_COL_BASE, picture.col_base);
      reg_write(REG_CUR_BASE, picture.cur_base);
      reg_write(REG_PIC_PARAMS, {12'b0, picture.params});
    endtask

    // ==========================================================================
    // Waiting
    // ==========================================================================

    task automatic wait_core(int cycles);
      repeat (cycles)
        @(posedge clk_core);
    endtask

    task automatic wait_ns(real delay);
      #(delay);
    endtask





    task automatic wait_answered(string what, int limit = 20000);
      int waited;
      waited = 0;
      while (!lanes_answered()) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: lookups not answered after %0d cycles:%s", what, limit, lanes_text()));
          finish_bench();
        end
      end
    endtask

    task automatic wait_accepted(string what, int limit = 20000);
      int waited;
      waited = 0;
      while (!lanes_accepted()) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: lookups not accepted after %0d cycles:%s", what, limit, lanes_text()));
          finish_bench();
        end
      end
    endtask

    task automatic wait_writeback(string what, int limit = 30000);
      int waited;
      waited = 0;
      while (!writeback_done()) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: write-back not finished after %0d cycles (beats queued %0d, bursts expected %0d)",
                         what, limit, wb_queue.size(), required_bursts()));
          finish_bench();
        end
      end
    endtask

    task automatic wait_reads_beyond(int count, string what);
      int waited;
      waited = 0;
      while (reads_accepted <= count) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: no AXI read", what));
          finish_bench();
        end
      end
    endtask

    task automatic wait_writes_beyond(int count, string what);
      int waited;
      waited = 0;
      while (writes_accepted <= count) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("%s: no AXI write", what));
          finish_bench();
        end
      end
    endtask

    task automatic wait_fabric_quiet(int cycles = 40);
      int quiet;
      quiet = 0;
      while (quiet < cycles) begin
        @(posedge clk_fab);
        quiet = (read_active || write_active) ? 0 : quiet + 1;
      end
    endtask

    // ==========================================================================
    // Lookup submission
    // ==========================================================================

    function automatic int queued_min_column();
      int minimum;
      minimum = 1 << 30;
      for (int lane = 0; lane < LANES; lane++) begin
        if (presenting[lane] && presented[lane].in_picture && !presented[lane].miss
            && presented[lane].min_column < minimum)
          minimum = presented[lane].min_column;
        foreach (lane_queue[lane][index])
          if (lane_queue[lane][index].in_picture && !lane_queue[lane][index].miss
              && lane_queue[lane][index].min_column < minimum)
            minimum = lane_queue[lane][index].min_column;

        // Taken lookups may still wait at their lanes for a column
        for (int tag = 0; tag < TAGS; tag++)
          if (tag_busy[lane][tag] && outstanding[lane][tag].in_picture && !outstanding[lane][tag].miss
              && outstanding[lane][tag].row == row_current && outstanding[lane][tag].min_column < minimum)
            minimum = outstanding[lane][tag].min_column;
      end
      return minimum;
    endfunction

    // Queues a lookup so that no waiting lookup falls out of the window: a new
    // CTU row waits until the old row is answered (or only accepted, when
    // row_change_in_flight is set), and a lookup that raises the highest column
    // waits until every queued or unanswered lookup of the row is within one
    // column of it.
    bit row_change_in_flight = 1'b0;

    task automatic push_lookup(int lane, lookup_t lookup);
      int new_max;
      int waited;
      if (lookup.in_picture && !lookup.miss) begin
        if (!row_open || lookup.row != row_current) begin
          if (row_change_in_flight)
            wait_accepted("row change");
          else
            wait_answered("row change");
          row_open = 1'b1;
          row_current = lookup.row;
          row_max_column = lookup.max_column;
        end else if (lookup.max_column > row_max_column) begin
          new_max = lookup.max_column;
          if (lookup.min_column < new_max - 1)
            fail($sformatf("bench: lookup spans columns %0d to %0d", lookup.min_column, new_max));
          waited = 0;
          while (queued_min_column() < new_max - 1) begin
            @(posedge clk_core);
            waited++;
            if (waited > 40000) begin
              fail($sformatf("column %0d: queued lookups not accepted:%s", new_max, lanes_text()));
              finish_bench();
            end
          end
          row_max_column = new_max;
        end else if (lookup.min_column < row_max_column - 1) begin
          fail($sformatf("bench: lookup in column %0d behind the window at %0d", lookup.min_column,
                         row_max_column));
        end
      end
      if (lookup.miss)
        misses_expected++;
      lane_queue[lane].push_back(lookup);
    endtask

    // Keeps at most depth lookups queued on a lane
    task automatic push_lookup_paced(int lane, lookup_t lookup, int depth = 4);
      while (lane_queue[lane].size() >= depth)
        @(posedge clk_core);
      push_lookup(lane, lookup);
    endtask

    // ==========================================================================
    // Picture start
    // ==========================================================================

    // Writes START and polls STATUS until the new picture runs. Lookups are
    // answered and beats sent first unless keep_traffic is set.
    task automatic start_picture(bit keep_traffic = 1'b0);
      logic [31:0] status;
      picture_t    snapshot;
      int          polls;
      if (!keep_traffic) begin
        wait_answered("picture start");
        while (wb_queue.size() > 0 || wb_presenting)
          @(posedge clk_core);
      end
      snapshot = registers_view;
      start_since_core_reset = 1'b1;
      row_reads_on = 1'b0;
      reg_write(REG_CTRL, 32'h1);
      polls = 0;
      forever begin
        read_status(status);
        if (!status[STATUS_BUSY] && status[STATUS_READY])
          break;
        polls++;
        if (polls > 4000) begin
          fail($sformatf("picture start: STATUS still %08h", status));
          finish_bench();
        end
      end
      // Bursts that a core reset left to the fabric side are not the core's to wait for
      if (required_bursts() != 0 || (!core_reset_since_start && write_responses_waiting != 0))
        fail($sformatf("picture started with %0d bursts unwritten and %0d unacknowledged",
                       required_bursts(), write_responses_waiting));
      running = snapshot;
      row_open = 1'b0;
      forget_row_reads();
      row_reads_on = 1'b1;
      core_reset_since_start = 1'b0;
    endtask

    // ==========================================================================
    // Write-back submission
    // ==========================================================================

    function automatic motion_t random_wb_motion(bit pred);
      bit [63:0] bits;
      bits = {random32(), random32()};
      return random_motion(bits, pred, 200);
    endfunction

    // Queues the 64 beats of a CTU in random order
    task automatic push_ctu(int ctu_x, int ctu_y, int mask_permille = 900);
      wb_beat_t   beats[64];
      wb_beat_t   beat;
      int         order[64];
      int         swap;
      int         pick;
      int         kind;
      int         index;
      for (int item = 0; item < 64; item++) begin
        beat = '{default: 0};
        beat.ctu_x = ctu_x;
        beat.ctu_y = ctu_y;
        beat.row = item >> 2;
        beat.strip = item & 3;
        beat.ctu = ctu_count;
        beat.mask = chance(mask_permille) ? 4'hF : 4'(random32());
        for (int k = 0; k < 4; k++) begin
          kind = random_range(0, 9);
          beat.l0[k] = random_wb_motion(kind != 0 && kind != 1 && kind != 4);
          beat.l1[k] = random_wb_motion(kind != 0 && kind != 2 && kind != 3);
          index = beat.row * 16 + beat.strip * 4 + k;
          ctu_entries[ctu_count * 256 + index] = beat.mask[k] ? pack_entry(beat.l0[k], beat.l1[k]) : 64'h0;
        end
        beats[item] = beat;
        order[item] = item;
      end
      for (int item = 63; item > 0; item--) begin
        pick = random_range(0, item);
        swap = order[item];
        order[item] = order[pick];
        order[pick] = swap;
      end
      for (int item = 0; item < 64; item++) begin
        beat = beats[order[item]];
        beat.last = (item == 63);
        wb_queue.push_back(beat);
      end
      ctu_count++;
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // From the next clk_core edge, or from the one just seen when edge_seen is set
    task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES, bit edge_seen = 1'b0);
      if (!edge_seen)
        @(posedge clk_core);
      #(core_drive_ns);
      rst_core_n = 1'b0;
      repeat (cycles)
        @(posedge clk_core);
      #(core_drive_ns);
      rst_core_n = 1'b1;
    endtask

    task automatic pulse_fab_reset(int cycles = FAB_RESET_CYCLES);
      @(posedge clk_fab);
      #(0.3);
      assert_fab_reset();
      repeat (cycles)
        @(posedge clk_fab);
      #(0.3);
      rst_fab_n = 1'b1;
    endtask

    // A fabric reset loses the CTUs whose drain had begun. CTUs still waiting
    // in staging may be written afterwards; any that never are count as lost.
    bit lost_expected = 1'b0;

    task automatic assert_fab_reset();
      int remaining[int];
      bit started[int];
      foreach (expected_bursts[index]) begin
        if (!remaining.exists(expected_bursts[index].ctu))
          remaining[expected_bursts[index].ctu] = 0;
        remaining[expected_bursts[index].ctu]++;
        foreach (open_write_addresses[open])
          if (open_write_addresses[open] == expected_bursts[index].address)
            started[expected_bursts[index].ctu] = 1'b1;
      end
      foreach (remaining[ctu])
        if (remaining[ctu] < 8)
          started[ctu] = 1'b1;
      for (int index = expected_bursts.size() - 1; index >= 0; index--) begin
        for (int entry = 0; entry < 32; entry++)
          golden_unknown[expected_bursts[index].address + 32'(entry * 8)] = 1'b1;
        if (started.exists(expected_bursts[index].ctu) || expected_bursts[index].optional) begin
          expected_bursts.delete(index);
        end else begin
          expected_bursts[index].optional = 1'b1;
          expected_bursts[index].lost_if_missing = 1'b1;
        end
      end
      if (started.size() > 0)
        lost_expected = 1'b1;
      ctus_lost += started.size();
      rst_fab_n = 1'b0;
    endtask

    task automatic pulse_cfg_reset(int cycles = CFG_RESET_CYCLES);
      @(posedge clk_cfg);
      #(CFG_DRIVE_NS);
      rst_cfg_n = 1'b0;
      repeat (cycles)
        @(posedge clk_cfg);
      #(CFG_DRIVE_NS);
      rst_cfg_n = 1'b1;
      registers_view = '{default: 0};
    endtask

    // All three at their minimum lengths, each from its own random offset
    task automatic pulse_all_resets();
      resets_together = 1'b1;
      fork
        begin
          wait_ns(real'(random_range(0, 20)));
          pulse_core_reset();
        end
        begin
          wait_ns(real'(random_range(0, 20)));
          pulse_fab_reset();
        end
        begin
          wait_ns(real'(random_range(0, 20)));
          pulse_cfg_reset();
        end
      join
      resets_together = 1'b0;
    endtask

    // Power-up: the resets are low from time zero and rise at random moments
    task automatic release_power_up_resets();
      fork
        begin
          repeat (CORE_RESET_CYCLES + random_range(0, 16))
            @(posedge clk_core);
          #(core_drive_ns);
          rst_core_n = 1'b1;
        end
        begin
          repeat (FAB_RESET_CYCLES + random_range(0, 16))
            @(posedge clk_fab);
          #(0.3);
          rst_fab_n = 1'b1;
        end
        begin
          repeat (CFG_RESET_CYCLES + random_range(0, 4))
            @(posedge clk_cfg);
          #(CFG_DRIVE_NS);
          rst_cfg_n = 1'b1;
        end
      join
      registers_view = '{default: 0};
    endtask

    // ==========================================================================
    // Reference check against the Python model's vectors
    // ==========================================================================

    logic [255:0] vectors[0:8191];

    task automatic check_vectors();
      logic [255:0] record;
      int           count;
      int           bad;
      motion_t      l0;
      motion_t      l1;
      positions_t   where;
      result_t      result;
      logic [9:0]   code;
      for (int index = 0; index < 8192; index++)
        vectors[index] = '0;
      $readmemh("tests/cases/tmvp_ref_vectors.hex", vectors);
      count = 0;
      bad = 0;
      for (int index = 0; index < 8192; index++) begin
        record = vectors[index];
        case (record[255:252])
          4'd1: begin
            code = round_component(signed_field(32'(record[17:0]), 18));
            if (code != {record[27:24], record[23:18]}
                || decode_component(code[5:0], code[9:6]) != signed_field(32'(record[47:28]), 20))
              bad++;
          end
          4'd2: begin
            l0.pred = record[0];
            l0.lt = record[1];
            l0.distance = signed_field(32'(record[17:2]), 16);
            l0.mvx = signed_field(32'(record[35:18]), 18);
            l0.mvy = signed_field(32'(record[53:36]), 18);
            l1.pred = record[54];
            l1.lt = record[55];
            l1.distance = signed_field(32'(record[71:56]), 16);
            l1.mvx = signed_field(32'(record[89:72]), 18);
            l1.mvy = signed_field(32'(record[107:90]), 18);
            if (pack_entry(l0, l1) != record[171:108])
              bad++;
          end
          4'd3: begin
            result = select_result(record[63:0], record[127:64], record[148], record[147:128]);
            if (result != record[224:149])
              bad++;
          end
          4'd4: begin
            where = positions(int'(record[12:0]), int'(record[25:13]), int'(record[28:26]),
                              int'(record[31:29]), int'(record[45:32]), int'(record[59:46]));
            if (where.in_picture != record[60] || where.br_used != record[61]
                || where.br_x8 != int'(record[72:62]) || where.br_y8 != int'(record[83:73])
                || where.c_x8 != int'(record[94:84]) || where.c_y8 != int'(record[105:95])
                || entry_address(record[137:106], int'(record[45:32]), where.br_x8, where.br_y8) != record[169:138]
                || entry_address(record[137:106], int'(record[45:32]), where.c_x8, where.c_y8) != record[201:170])
              bad++;
          end
          default: continue;
        endcase
        count++;
      end
      if (count < 4000)
        fail($sformatf("model vectors: only %0d records read", count));
      if (bad > 0)
        fail($sformatf("model vectors: %0d of %0d records differ from the bench's reference", bad, count));
      $display("model vectors: %0d records checked", count);
    endtask

    // ==========================================================================
    // Results
    // ==========================================================================

    // Lookups lost or left over, and write-back still owed
    task automatic final_checks();
      wait_answered("end of test");
      wait_writeback("end of test");
      wait_core(200);
      if (misses_answered != misses_expected)
        fail($sformatf("%0d window misses answered, %0d expected", misses_answered, misses_expected));
      if (!axi_error_expected)
        expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR with only OKAY responses");
    endtask

    // ==========================================================================
    // Test building blocks
    // ==========================================================================

    function automatic picture_t make_picture(int width, int height, logic [31:0] col_base,
                                              logic [31:0] cur_base, params_t params);
      picture_t picture;
      picture.width = width;
      picture.height = height;
      picture.col_base = col_base;
      picture.cur_base = cur_base;
      picture.params = params;
      return picture;
    endfunction

    function automatic params_t random_params();
      params_t params;
      params.tb_l0 = 8'(random_range(-8, 8));
      params.tb_l1 = 8'(random_range(-8, 8));
      if (chance(300))
        params.tb_l0 = 8'(random32());
      params.lt_l0 = chance(200);
      params.lt_l1 = chance(200);
      params.no_backward = chance(500);
      params.col_from_l0 = chance(500);
      return params;
    endfunction

    // Programs the registers and starts the picture
    task automatic begin_picture(picture_t picture);
      set_picture(picture);
      start_picture();
    endtask

    // A CU of the given shape, aligned to its size, inside CTU (column, row)
    function automatic lookup_t cu_in_ctu(int column, int row, int log2w, int log2h);
      int x;
      int y;
      x = column * 128 + random_range(0, (128 >> log2w) - 1) * (1 << log2w);
      y = row * 128 + random_range(0, (128 >> log2h) - 1) * (1 << log2h);
      return make_lookup(x, y, log2w, log2h);
    endfunction

    function automatic lookup_t random_cu(int column, int row);
      return cu_in_ctu(column, row, random_range(2, 7), random_range(2, 7));
    endfunction

    // A lookup of one CTU column at a time, clipped to the picture
    function automatic lookup_t random_cu_inside(int column, int row);
      lookup_t lookup;
      for (int attempt = 0; attempt < 16; attempt++) begin
        lookup = random_cu(column, row);
        if (lookup.in_picture)
          return lookup;
      end
      return cu_in_ctu(column, row, 2, 2);
    endfunction

    // First lookup of a row, then one lookup in each column up to last_column,
    // each answered, so the columns are valid
    task automatic warm_columns(int row, int first_column, int last_column);
      for (int column = first_column; column <= last_column; column++) begin
        push_lookup(column % LANES, make_lookup(column * 128 + 16, row * 128 + 8, 3, 3));
        wait_answered("warming the window");
      end
    endtask

    // Random lookups on every lane, moving right by one or more columns
    task automatic random_traffic(int row, int first_column, int last_column, int per_column,
                                  int skip_permille = 0);
      int column;
      column = first_column;
      while (column <= last_column) begin
        for (int item = 0; item < per_column; item++)
          push_lookup_paced(random_range(0, LANES - 1), random_cu_inside(column, row));
        column++;
        if (chance(skip_permille))
          column += random_range(1, 3);
      end
    endtask

    // Beats of count CTUs of a row, from first_column on
    task automatic writeback_row(int row, int first_column, int count, int columns);
      for (int item = 0; item < count; item++)
        push_ctu((first_column + item) % columns, row);
    endtask

    // ==========================================================================
    // Test: sustained workload on four distinct banks
    // ==========================================================================

    // Widths whose aligned BR lands in each bank, and heights for each BR row parity
    function automatic lookup_t workload_lookup(int column, int row, int bank, int parity);
      lookup_t lookup;
      int      log2w;
      int      log2h;
      int      x;
      int      y;
      for (int attempt = 0; attempt < 200; attempt++) begin
        case (bank)
          0:       log2w = random_range(2, 6);
          2:       log2w = random_range(2, 4);
          default: log2w = random_range(2, 3);
        endcase
        if (parity)
          log2h = random_range(2, 3);
        else
          log2h = random_range(2, 6);
        if ((128 >> log2w) < 2 || (128 >> log2h) < 2)
          continue;
        x = column * 128 + random_range(0, (128 >> log2w) - 2) * (1 << log2w);
        y = row * 128 + random_range(0, (128 >> log2h) - 2) * (1 << log2h);
        lookup = make_lookup(x, y, log2w, log2h);
        if (!lookup.br_used || lookup.first_bank != bank || lookup.max_column != column)
          continue;
        if ((((y + (1 << log2h)) >> 3) & 1) != parity)
          continue;
        if (lookup.booking)
          continue;
        if (lookup.center_needed && lookup.center_bank != bank)
          continue;
        return lookup;
      end
      fail($sformatf("bench: no workload CU for bank %0d parity %0d", bank, parity));
      return lookup;
    endfunction

    bit  generation_stop = 1'b0;
    int  workload_steps = 0;

    task automatic workload_generator(int row, int first_column, int steps_per_column, int last_column);
      int permutation[4];
      int swap;
      int pick;
      int column;
      lookup_t step_lookups[4];
      column = first_column;
      while (!generation_stop) begin
        for (int bank = 0; bank < 4; bank++)
          permutation[bank] = bank;
        for (int item = 3; item > 0; item--) begin
          pick = random_range(0, item);
          swap = permutation[item];
          permutation[item] = permutation[pick];
          permutation[pick] = swap;
        end
        for (int lane = 0; lane < LANES; lane++)
          step_lookups[lane] = workload_lookup(column, row, permutation[lane], workload_steps & 1);
        while (lane_queue[0].size() >= 4)
          @(posedge clk_core);
        for (int lane = 0; lane < LANES; lane++)
          push_lookup(lane, step_lookups[lane]);
        workload_steps++;
        if (workload_steps % steps_per_column == 0 && column < last_column)
          column++;
      end
    endtask

    // Workload cases, sampled at the falling edge ahead of the rising edge
    // that takes them, once the bench has driven its side
    task automatic workload_cases();
      bit bank_taken[BANKS];
      bit all_taken;
      int tag;
      fork
        forever begin
          @(negedge clk_core);
          if (!gang_mode)
            continue;

          // Requests
          all_taken = 1'b1;
          for (int bank = 0; bank < BANKS; bank++)
            bank_taken[bank] = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!(lk_req_valid[lane] && lk_req_ready[lane]) || bank_taken[presented[lane].first_bank])
              all_taken = 1'b0;
            else
              bank_taken[presented[lane].first_bank] = 1'b1;
          end
          if (all_taken)
            case_seen("workload: four lookups taken in one cycle, one per bank");
          if ((lk_req_valid & lk_req_ready) != '0 && read_active)
            case_seen("workload: lookup taken while a refill read is outstanding");
          if (all_taken && wb_valid && wb_ready)
            case_seen("workload: write-back beat taken beside four lookups");

          // Responses
          for (int lane = 0; lane < LANES; lane++) begin
            tag = lk_rsp_tag[lane * 6 +: 6];
            if (!(lk_rsp_valid[lane] && lk_rsp_ready[lane]) || !tag_busy[lane][tag])
              continue;
            if (outstanding[lane][tag].conflict_free && outstanding[lane][tag].kind == KIND_CENTER)
              case_seen("workload: conflict-free lookup answered through the center fallback");
            else if (outstanding[lane][tag].conflict_free)
              case_seen("workload: conflict-free lookup answered from BR");
          end
        end
        forever begin
          @(negedge clk_fab);
          if (gang_mode && axi_awvalid && axi_awready)
            case_seen("workload: CTU burst written during the lookup stream");
        end
      join
    endtask

    task automatic test_workload();
      picture_t picture;
      params_t  params;
        longint   start_count;
      real      start_ns;
      longint   end_count;
      real      end_ns;
      int       measure_cycles;
      int       rate;
      int       br_share;

      void'(add_region(32'h1000_0000, 3840, 2160, 100, 0));
      void'(add_region(32'h2000_0000, 3840, 2160, 0, 0));
      params = '0;
      params.tb_l0 = 8'(2);
      params.tb_l1 = 8'(-3);
      params.col_from_l0 = 1'b1;
      picture = make_picture(3840, 2160, 32'h1000_0000, 32'h2000_0000, params);
      begin_picture(picture);

      // Directed cases, counted only: the stream and its draws are those of the figures
      case_claim("workload: four lookups taken in one cycle, one per bank");
      case_claim("workload: conflict-free lookup answered from BR", 1000);
      case_claim("workload: conflict-free lookup answered through the center fallback", 20);
      case_claim("workload: lookup taken while a refill read is outstanding");
      case_claim("workload: write-back beat taken beside four lookups");
      case_claim("workload: CTU burst written during the lookup stream");
      fork
        workload_cases();
      join_none

      // Pre-warm: row start at column 2, then the lock-step stream
      warm_columns(3, 2, 2);
      wb_permille = 150;
      writeback_row(3, 0, 10, 30);
      gang_mode = 1'b1;
      generation_stop = 1'b0;
      fork
        workload_generator(3, 2, 2000, 28);
      join_none

      // Steady window, past the first column step
      while (accepted_total < 1 + 4 * 2500)
        @(posedge clk_core);
      measure_cycles = 4000;
        start_count = accepted_total;
      start_ns = $realtime;
      wait_core(measure_cycles);
      end_count = accepted_total;
      end_ns = $realtime;
      generation_stop = 1'b1;
      wait_answered("workload");
      gang_mode = 1'b0;

      rate = int'((end_count - start_count) * 1000 / measure_cycles);
      br_share = latency_count[KIND_BR] * 1000 / (latency_count[KIND_BR] + latency_count[KIND_CENTER] + 1);
      $display("workload: %0d lookups in %0d cycles, %0d conflict-free (%0d center), %0d off nominal",
               end_count - start_count, measure_cycles, latency_count[KIND_BR] + latency_count[KIND_CENTER],
               latency_count[KIND_CENTER], latency_off_nominal);
      $display("FIGURE lookups_per_kcycle %0d", rate);
      $display("FIGURE scalers_per_bank %0d", SCALERS_PER_BANK);
      $display("FIGURE latency_cycles %0d", latency_max[KIND_BR] > latency_max[KIND_CENTER]
                                            ? latency_max[KIND_BR] : latency_max[KIND_CENTER]);
      $display("FIGURE latency_center_cycles %0d", latency_max[KIND_CENTER]);
      $display("FIGURE br_candidate_permille %0d", br_share);
      $display("FIGURE window_start_ns %0.0f", start_ns);
      $display("FIGURE window_end_ns %0.0f", end_ns);
      if (latency_count[KIND_BR] < 1000 || latency_count[KIND_CENTER] < 20)
        fail($sformatf("workload: too few conflict-free lookups to measure latency (%0d, %0d center)",
                       latency_count[KIND_BR], latency_count[KIND_CENTER]));
      if (rate < 1960 * SCALERS_PER_BANK)
        fail($sformatf("workload: %0d lookups per 1000 cycles with distinct banks, below %0d",
                       rate, 1960 * SCALERS_PER_BANK));
      wait_writeback("workload");
      final_checks();
      $display("FIGURE cycles %0d", core_cycle);
    endtask

    // ==========================================================================
    // Test: mixed shapes
    // ==========================================================================

    task automatic mixed_generator(int row, int first_column, int per_column, int last_column);
      int column;
      int pushed;
      column = first_column;
      pushed = 0;
      while (!generation_stop) begin
        for (int lane = 0; lane < LANES; lane++)
          if (lane_queue[lane].size() < 4) begin
            push_lookup(lane, random_cu_inside(column, row));
            pushed++;
          end
        if (pushed >= per_column && column < last_column) begin
          column++;
          pushed = 0;
        end
        @(posedge clk_core);
      end
    endtask

    // Mixed cases, sampled at the falling edge ahead of the rising edge that
    // takes them. A response is out of order when an earlier lookup of its
    // lane is still unanswered.
    bit mixed_counting = 1'b0;

    task automatic mixed_cases();
      lookup_t lookup;
      result_t seen;
      int      tag;
      forever begin
        @(negedge clk_core);
        for (int lane = 0; lane < LANES; lane++) begin
          if (mixed_counting && lk_req_valid[lane] && lk_req_ready[lane] && presented[lane].in_picture
              && presented[lane].max_column > presented[lane].min_column)
            case_seen("mixed: lookup whose BR lies in the next column");
          tag = lk_rsp_tag[lane * 6 +: 6];
          if (!(lk_rsp_valid[lane] && lk_rsp_ready[lane]) || !tag_busy[lane][tag])
            continue;
          lookup = outstanding[lane][tag];
          seen = lane_result(lane);
          if (order_bound > 0 && lookup.overtaken > 0)
            case_seen($sformatf("mixed: finished response of lane %0d passed by later lookups", lane));
          if (!mixed_counting)
            continue;
          if ((seen.l0.valid && seen.l0.center) || (seen.l1.valid && seen.l1.center))
            case_seen("mixed: response with a center candidate");
          if (lookup.in_picture && !seen.l0.valid && !seen.l1.valid)
            case_seen("mixed: response with no candidate for either list");
          for (int other = 0; other < TAGS; other++)
            if (tag_busy[lane][other] && outstanding[lane][other].order < lookup.order) begin
              case_seen("mixed: response ahead of an earlier lookup of its lane");
              break;
            end
        end
      end
    endtask

    task automatic test_mixed();
      picture_t picture;
      longint   start_count;
      int       measure_cycles;

      // Directed cases
      case_claim("mixed: lookup whose BR lies in the next column");
      case_claim("mixed: response with a center candidate");
      case_claim("mixed: response with no candidate for either list");
      case_claim("mixed: response ahead of an earlier lookup of its lane");
      case_claim("mixed: lane with all 16 response entries reserved", LANES);
      for (int lane = 0; lane < LANES; lane++)
        case_claim($sformatf("mixed: finished response of lane %0d passed by later lookups", lane));
      fork
        mixed_cases();
      join_none

      void'(add_region(32'h1000_0000, 1920, 1080, 300, 100));
      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(picture);
      warm_columns(4, 1, 2);
      generation_stop = 1'b0;
      mixed_counting = 1'b1;
      fork
        mixed_generator(4, 2, 1600, 14);
      join_none
      wait_core(500);
      measure_cycles = 3000;
      start_count = accepted_total;
      wait_core(measure_cycles);
      $display("FIGURE mixed_lookups_per_kcycle %0d",
               int'((accepted_total - start_count) * 1000 / measure_cycles));
      generation_stop = 1'b1;
      final_checks();
      mixed_counting = 1'b0;
      response_order_lanes();
      final_checks();
    endtask

    // ==========================================================================
    // Test: center fallbacks at light load
    // ==========================================================================

    int center_cases_missing = 0;

    // Light load: one lookup at a time, spaced so that no two meet in a bank
    task automatic timed_lookup(lookup_t lookup);
      lookup.timed = 1'b1;
      push_lookup(random_range(0, LANES - 1), lookup);
      wait_core(4);
    endtask

    // Directed case counted when the response to this exact request shows the answer
    function automatic void watch_lookup(string name, lookup_t lookup, int answer);
      case_watch_t watch;
      watch = '{name: name, x: lookup.x, y: lookup.y, log2w: lookup.log2w, log2h: lookup.log2h, row: 0,
                column_low: 0, column_high: 0, answer: answer, remaining: 1};
      case_watches.push_back(watch);
    endfunction

    // Directed case counted for the next count requests of a row with C in the columns
    function automatic void watch_columns(string name, int row, int column_low, int column_high, int answer,
                                          int count);
      case_watch_t watch;
      watch = '{name: name, x: -1, y: 0, log2w: 0, log2h: 0, row: row, column_low: column_low,
                column_high: column_high, answer: answer, remaining: count};
      case_watches.push_back(watch);
    endfunction

    // --------------------------------------------------------------------------
    // Center fallback plan
    // --------------------------------------------------------------------------

    // The random field often holds no fitting entry for the large shapes, so
    // a CU of every shape and kind is chosen before its columns are fetched,
    // and where none fits, its BR and C entries are written into the memory
    // image. Entries of a chosen CU are pinned, so a later choice never
    // overwrites them. Shapes with few positions are chosen first.
    typedef struct {
      int x;
      int y;
    } corner_t;

    corner_t center_plan[string];
    bit      center_kind[string];
    bit      center_pinned[logic [31:0]];

    function automatic string center_key(int column_low, int row, int log2w, int log2h, bit want_intra);
      return $sformatf("%0d %0d %0d %0d %0d", column_low, row, log2w, log2h, want_intra);
    endfunction

    // BR used and without a candidate for some list (intra when want_intra,
    // else not intra), and a candidate for some list in the result
    function automatic bit center_fits(positions_t where, logic [63:0] entry_br, logic [63:0] entry_center,
                                       bit want_intra);
      result_t result;
      if (!where.in_picture || !where.br_used)
        return 1'b0;
      if (want_intra != (entry_br == 64'h0))
        return 1'b0;
      if (candidate(entry_br, 1'b0, running.params).valid && candidate(entry_br, 1'b1, running.params).valid)
        return 1'b0;
      result = select_result(entry_br, entry_center, 1'b1, running.params);
      return result.l0.valid || result.l1.valid;
    endfunction

    function automatic logic [63:0] random_entry();
      bit [63:0] bits;
      bits = {random32(), random32()};
      return pack_entry(random_motion(mix64(bits ^ 64'h1), 1'b1, 500), random_motion(mix64(bits ^ 64'h2), bits[0], 500));
    endfunction

    function automatic void write_collocated(logic [31:0] address, logic [63:0] value);
      memory_written[address] = value;
      golden_written[address] = value;
    endfunction

    // Entries of the CU already pinned. A fit on pinned entries is preferred,
    // so that each choice leaves most positions free for later shapes.
    function automatic int pinned_count(corner_t corner, int log2w, int log2h);
      positions_t where;
      where = positions(corner.x, corner.y, log2w, log2h, running.width, running.height);
      return int'(center_pinned.exists(entry_address(running.col_base, running.width, where.br_x8, where.br_y8)))
             + int'(center_pinned.exists(entry_address(running.col_base, running.width, where.c_x8, where.c_y8)));
    endfunction

    function automatic void plan_center_case(int column_low, int column_high, int row, int log2w, int log2h,
                                             bit want_intra);
      corner_t     fitting[$];
      corner_t     spare[$];
      corner_t     corner;
      positions_t  where;
      logic [31:0] address_br;
      logic [31:0] address_center;
      logic [63:0] entry_br;
      logic [63:0] entry_center;
      bit          written;
      int          pick;

      // Every aligned CU of the shape
      for (int column = column_low; column <= column_high; column++)
        for (int across = 0; across < (128 >> log2w); across++)
          for (int down = 0; down < (128 >> log2h); down++) begin
            corner.x = column * 128 + across * (1 << log2w);
            corner.y = row * 128 + down * (1 << log2h);
            where = positions(corner.x, corner.y, log2w, log2h, running.width, running.height);
            if (!where.in_picture || !where.br_used || (where.br_x8 >> 4) > column_high)
              continue;
            address_br = entry_address(running.col_base, running.width, where.br_x8, where.br_y8);
            address_center = entry_address(running.col_base, running.width, where.c_x8, where.c_y8);
            if (center_fits(where, golden_entry(where.br_x8, where.br_y8), golden_entry(where.c_x8, where.c_y8),
                            want_intra))
              fitting.push_back(corner);
            else if (address_br != address_center)
              spare.push_back(corner);
          end

      // A fitting CU, else a spare one with its unpinned entries written to fit
      written = 1'b0;
      if (fitting.size() > 0) begin
        corner = fitting[random_range(0, fitting.size() - 1)];
        foreach (fitting[index])
          if (pinned_count(fitting[index], log2w, log2h) > pinned_count(corner, log2w, log2h))
            corner = fitting[index];
      end else begin
        while (spare.size() > 0 && !written) begin
          pick = random_range(0, spare.size() - 1);
          corner = spare[pick];
          spare.delete(pick);
          where = positions(corner.x, corner.y, log2w, log2h, running.width, running.height);
          address_br = entry_address(running.col_base, running.width, where.br_x8, where.br_y8);
          address_center = entry_address(running.col_base, running.width, where.c_x8, where.c_y8);
          for (int attempt = 0; attempt < 200 && !written; attempt++) begin
            entry_br = want_intra ? 64'h0 : random_entry();
            entry_center = random_entry();
            if (center_pinned.exists(address_br))
              entry_br = golden_entry(where.br_x8, where.br_y8);
            if (center_pinned.exists(address_center))
              entry_center = golden_entry(where.c_x8, where.c_y8);
            written = center_fits(where, entry_br, entry_center, want_intra);
          end
        end
        if (!written)
          return;
        write_collocated(address_br, entry_br);
        write_collocated(address_center, entry_center);
      end
      where = positions(corner.x, corner.y, log2w, log2h, running.width, running.height);
      center_pinned[entry_address(running.col_base, running.width, where.br_x8, where.br_y8)] = 1'b1;
      center_pinned[entry_address(running.col_base, running.width, where.c_x8, where.c_y8)] = 1'b1;
      center_plan[center_key(column_low, row, log2w, log2h, want_intra)] = corner;
    endfunction

    // Interior shapes take both kinds, in an order drawn per shape, and the
    // right edge and bottom row one kind drawn per shape. The interior has a
    // single 128x64 CU with BR in columns 4 to 5, so only the kind planned
    // first is reached for that shape, each kind on about half the seeds.
    function automatic void plan_center_cases();
      string key;
      bit    intra_first;
      for (int log2w = 7; log2w >= 2; log2w--)
        for (int log2h = 6; log2h >= 2; log2h--) begin
          intra_first = chance(500);
          plan_center_case(4, 5, 2, log2w, log2h, intra_first);
          plan_center_case(4, 5, 2, log2w, log2h, !intra_first);
          key = center_key(13, 2, log2w, log2h, 1'b0);
          center_kind[key] = chance(500);
          plan_center_case(13, 14, 2, log2w, log2h, center_kind[key]);
          if (log2h <= 5) begin
            key = center_key(1, 8, log2w, log2h, 1'b0);
            center_kind[key] = chance(500);
            plan_center_case(1, 2, 8, log2w, log2h, center_kind[key]);
          end
        end
    endfunction

    function automatic void claim_center_cases();
      case_claim("center: interior CU with an intra BR, answered from C", 29);
      case_claim("center: interior CU whose BR lacks a candidate for a list, answered from C", 29);
      case_claim("center: right column CU whose BR lacks a candidate, answered from C", 30);
      case_claim("center: bottom row CU whose BR lacks a candidate, answered from C", 24);
      case_claim("center: CU at the bottom of a CTU row, BR unused", 72);
      case_claim("center: CU at the right picture edge, BR unused", 36);
      case_claim("center: CU at the bottom picture edge, BR unused", 24);
      case_claim("center: booked pairs with a needed center beside the refill of a column", 2);
      case_claim("center: column refilled beside continuous even-macro reads", 3);
    endfunction

    function automatic string center_case_name(int row, int column_low, bit want_intra);
      if (row == 8)
        return "center: bottom row CU whose BR lacks a candidate, answered from C";
      if (column_low >= 12)
        return "center: right column CU whose BR lacks a candidate, answered from C";
      if (want_intra)
        return "center: interior CU with an intra BR, answered from C";
      return "center: interior CU whose BR lacks a candidate for a list, answered from C";
    endfunction

    // The planned CU of the shape, whose BR entry gives no candidate for some
    // list (intra when want_intra, else a long-term mismatch) while C does
    task automatic center_case(int column_low, int column_high, int row, int log2w, int log2h,
                               bit want_intra);
      lookup_t     lookup;
      positions_t  where;
      string       key;
      key = center_key(column_low, row, log2w, log2h, want_intra);
      if (!center_plan.exists(key)) begin
        $display("center: no CU planned for %0dx%0d in columns %0d to %0d of row %0d, %s BR", 1 << log2w,
                 1 << log2h, column_low, column_high, row, want_intra ? "intra" : "long-term");
        center_cases_missing++;
        return;
      end
      lookup = make_lookup(center_plan[key].x, center_plan[key].y, log2w, log2h);
      where = positions(lookup.x, lookup.y, log2w, log2h, running.width, running.height);
      if (!center_fits(where, golden_entry(where.br_x8, where.br_y8), golden_entry(where.c_x8, where.c_y8),
                       want_intra) || !lookup.center_needed || lookup.max_column > column_high) begin
        fail($sformatf("bench: planned CU (%0d,%0d) %0dx%0d no longer fits", lookup.x, lookup.y, 1 << log2w,
                       1 << log2h));
        return;
      end
      watch_lookup(center_case_name(row, column_low, want_intra), lookup,
                   want_intra ? ANSWER_FROM_C : ANSWER_CENTER);
      timed_lookup(lookup);
    endtask

    // CUs whose BR is unused: at the CTU row's bottom, or the picture's right or bottom edge
    task automatic edge_case(int x, int y, int log2w, int log2h);
      lookup_t lookup;
      string   name;
      lookup = make_lookup(x, y, log2w, log2h);
      if (y + (1 << log2h) >= running.height)
        name = "center: CU at the bottom picture edge, BR unused";
      else if (x + (1 << log2w) >= running.width)
        name = "center: CU at the right picture edge, BR unused";
      else
        name = "center: CU at the bottom of a CTU row, BR unused";
      if (lookup.in_picture) begin
        watch_lookup(name, lookup, ANSWER_BOTH_CENTER);
        timed_lookup(lookup);
      end
    endtask

    task automatic settle_window();
      wait_answered("settling");
      wait_fabric_quiet(60);
      wait_core(100);
    endtask

    task automatic test_center();
      picture_t picture;
      params_t  params;
      int       w;
      int       h;

      void'(add_region(32'h1000_0000, 1920, 1080, 300, 500));
      params = random_params();
      params.lt_l0 = 1'b1;
      params.lt_l1 = 1'b0;
      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, params);
      begin_picture(picture);
      claim_center_cases();
      plan_center_cases();

      // Interior row: columns 3 to 5 warm, lookups in 4 and 5
      warm_columns(2, 3, 5);
      settle_window();
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 7; log2h++) begin
          w = 1 << log2w;
          h = 1 << log2h;
          if (log2h < 7) begin
            center_case(4, 5, 2, log2w, log2h, 1'b1);
            center_case(4, 5, 2, log2w, log2h, 1'b0);
            timed_lookup(cu_in_ctu(4, 2, log2w, log2h));
          end
          edge_case(5 * 128 + 128 - w, 2 * 128 + 128 - h, log2w, log2h);
          edge_case(4 * 128, 3 * 128 - h, log2w, log2h);
        end
      settle_window();

      // Right edge of the picture: columns 12 to 14
      warm_columns(2, 12, 14);
      settle_window();
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 7; log2h++) begin
          edge_case(1920 - (1 << log2w), 2 * 128 + random_range(0, (128 >> log2h) - 1) * (1 << log2h),
                    log2w, log2h);
          if (log2h < 7)
            center_case(13, 14, 2, log2w, log2h, center_kind[center_key(13, 2, log2w, log2h, 1'b0)]);
        end
      settle_window();

      // Bottom row of the picture, 56 lines tall
      warm_columns(8, 0, 2);
      settle_window();
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 5; log2h++) begin
          edge_case(128 + random_range(0, (128 >> log2w) - 1) * (1 << log2w), 1080 - (1 << log2h),
                    log2w, log2h);
          center_case(1, 2, 8, log2w, log2h, center_kind[center_key(1, 8, log2w, log2h, 1'b0)]);
        end
      settle_window();

      $display("center: %0d timed lookups, %0d shapes without a fitting entry", timed_count,
               center_cases_missing);
      $display("FIGURE light_center_latency_cycles %0d", latency_max[KIND_CENTER]);
      $display("FIGURE light_br_latency_cycles %0d", latency_max[KIND_BR]);
      if (latency_count[KIND_CENTER] < 100)
        fail($sformatf("center: only %0d center fallbacks timed", latency_count[KIND_CENTER]));
      final_checks();
      refill_cases();
      final_checks();
    endtask

    // Window cases

    // Row changes whose order check every seed reaches: 3 single changes
    // and 6 random ones, 12 in the row changes while lookups wait, 9 for
    // each of the two row turns and 1 back to row 0 after each, 12 second
    // passes before a row change, and 1 in the held lookup
    localparam int WINDOW_ROW_CHECKS = 54;

    int window_rows_checked_base = 0;

    function automatic void claim_window_cases();
      case_claim("window: row opened mid-picture at column 30", 1);
      case_claim("window: first lookup after a skipped column", 2);
      case_claim("window: lookup behind the window answered as a miss", 12);
      case_claim("window: lookup in the last column of the picture", 24);
      case_claim("window: CU at the right picture edge, BR unused", 30);
      case_claim("window: CU over the picture edge or of a size outside 2 to 7, answered without access", 5);
      case_claim("window: last CTU row opened at its last column", 24);
      case_claim("window: CU at the bottom right picture corner, BR unused", 30);
      case_claim("window: every lane waits for the refill of a new row", 1);
      case_claim("window: row change to a random row and column", 6);
      case_claim("window: new row asked for while lookups of the old row are unanswered", 6);
      case_claim("window: first read of a new row after the old row's last response", WINDOW_ROW_CHECKS);
      case_claim("window: row turns, a lane's second row asked for while the other lanes wait", 2);
      case_claim("window: lookup of column 0 offered while another row waits and a refill is held", 1);
      case_claim("window: lookup with a dropped secondary read answered from C", 12);
      case_claim("window: lookup of another row offered while a second pass is pending", 12);
      window_rows_checked_base = row_reads_checked;
    endfunction

    // A CU outside the picture or of a size outside 2 to 7
    task automatic push_outside(int lane, lookup_t lookup);
      watch_lookup("window: CU over the picture edge or of a size outside 2 to 7, answered without access", lookup,
                   ANSWER_NONE);
      push_lookup(lane, lookup);
    endtask

    function automatic int lookups_in_unit();
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        count += outstanding_count[lane];
      return count;
    endfunction

    function automatic int request_row(int lane);
      return (int'(lk_req_y[lane * 13 +: 13]) + ((1 << int'(lk_req_log2h[lane * 3 +: 3])) >> 1)) >> 7;
    endfunction

    // Releases the read data held by the caller once every lane holds a
    // lookup. A lane takes only a few lookups while they wait for a column,
    // so the data is released after a while in any case, before the
    // watchdog would end the run.
    task automatic release_reads_on_lanes(string name);
      bit seen;
      seen = 1'b0;
      for (int waited = 0; waited < 4000 && !seen; waited++) begin
        @(negedge clk_core);
        seen = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (outstanding_count[lane] == 0)
            seen = 1'b0;
      end
      if (seen)
        case_seen(name);
      r_valid_permille = 1000;
    endtask

    // The first lookup of the new row is offered while lookups of the old
    // row are unanswered
    task automatic new_row_offered(int new_row);
      for (int waited = 0; waited < 8000; waited++) begin
        @(negedge clk_core);
        for (int lane = 0; lane < LANES; lane++)
          if (lk_req_valid[lane] && request_row(lane) == new_row) begin
            if (lookups_in_unit() > 0)
              case_seen("window: new row asked for while lookups of the old row are unanswered");
            return;
          end
      end
    endtask

    // ==========================================================================
    // Test: window, refill and misses
    // ==========================================================================

    task automatic test_window();
      picture_t picture;
      lookup_t  lookup;

      void'(add_region(32'h4000_0000, 7680, 4320, 200, 0));
      picture = make_picture(7680, 4320, 32'h4000_0000, 32'h2000_0000, random_params());
      begin_picture(picture);
      rsp_ready_permille = 900;
      claim_window_cases();

      // Row starting mid-picture, skipping columns on the way
      watch_columns("window: row opened mid-picture at column 30", 5, 30, 30, ANSWER_DATA, 1);
      random_traffic(5, 30, 31, 24);
      watch_columns("window: first lookup after a skipped column", 5, 33, 33, ANSWER_DATA, 1);
      random_traffic(5, 33, 34, 24);
      watch_columns("window: first lookup after a skipped column", 5, 37, 37, ANSWER_DATA, 1);
      random_traffic(5, 37, 44, 16, 400);
      wait_answered("window: skipped columns");

      // Lookups behind the window, in columns this row never fetched
      watch_columns("window: lookup behind the window answered as a miss", 5, 10, 20, ANSWER_NONE, 12);
      for (int item = 0; item < 12; item++) begin
        lookup = make_miss(random_range(10, 20) * 128 + 32, 5 * 128 + 32, 4, 4);
        push_lookup(item % LANES, lookup);
      end
      random_traffic(5, 45, 46, 16);
      wait_answered("window: misses");
      wait_ns(STATUS_DELAY_NS);
      expect_miss_count(misses_expected);
      reg_write(REG_CLEAR, 32'h4);
      wait_ns(STATUS_DELAY_NS);
      expect_miss_count(0);

      // Last columns of a 7680-wide picture, with CUs at and over its right edge
      watch_columns("window: lookup in the last column of the picture", 5, 59, 59, ANSWER_DATA, 24);
      random_traffic(5, 57, 59, 24);
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 6; log2h++) begin
          lookup = make_lookup(7680 - (1 << log2w), 5 * 128, log2w, log2h);
          watch_lookup("window: CU at the right picture edge, BR unused", lookup, ANSWER_BOTH_CENTER);
          push_lookup(random_range(0, LANES - 1), lookup);
        end
      push_outside(0, make_lookup(7680 - 64, 5 * 128, 7, 3));
      push_outside(1, make_lookup(7680 - 8, 5 * 128 + 64, 4, 4));
      push_outside(2, make_lookup(59 * 128, 5 * 128, 1, 3));
      push_outside(3, make_lookup(59 * 128, 5 * 128, 3, 0));
      wait_answered("window: right edge");

      // Last CTU row, 96 lines tall, starting at its last column
      watch_columns("window: last CTU row opened at its last column", 33, 59, 59, ANSWER_DATA, 24);
      random_traffic(33, 59, 59, 24);
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 6; log2h++) begin
          lookup = make_lookup(7680 - (1 << log2w), 4320 - (1 << log2h), log2w, log2h);
          watch_lookup("window: CU at the bottom right picture corner, BR unused", lookup, ANSWER_BOTH_CENTER);
          push_lookup(random_range(0, LANES - 1), lookup);
        end
      push_outside(0, make_lookup(7680 - 128, 4320 - 64, 7, 7));
      wait_answered("window: bottom right corner");
      random_traffic(32, 0, 3, 24);

      // Refill under full load: fast column steps on every lane, asked for
      // while lookups of row 32 may still be in the unit
      rsp_ready_permille = 1000;
      random_traffic(10, 0, 20, 48, 200);
      wait_answered("window: refill under load");

      // Read data is held from the change to row 11 until every lane has
      // taken a lookup of the new row, which each lane is given first
      r_valid_permille = 0;
      fork
        release_reads_on_lanes("window: every lane waits for the refill of a new row");
      join_none
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, random_cu_inside(0, 11));
      random_traffic(11, 0, 3, 16, 200);
      wait_answered("window: every lane waits for the refill of a new row");

      // Row changes back and forth
      for (int item = 0; item < 6; item++) begin
        int column;
        int row;
        column = random_range(0, 58);

        // The next section must open row 14 anew
        do
          row = random_range(0, 33);
        while (row == row_current || row == 20 || (item == 5 && row == 14));
        watch_columns("window: row change to a random row and column", row, column, column + 1, ANSWER_DATA, 1);
        random_traffic(row, column, column + 1, 8);
      end

      // Row change while lookups of the old row wait for a refill
      for (int item = 0; item < 6; item++) begin
        random_traffic(14 + item * 2, 10 + item, 10 + item, 8);
        wait_answered("window: before a row change in flight");
        random_traffic(14 + item * 2, 30 + item, 30 + item, 8);
        row_change_in_flight = 1'b1;
        fork
          new_row_offered(15 + item * 2);
        join_none
        random_traffic(15 + item * 2, 5 + item, 5 + item, 8);
        row_change_in_flight = 1'b0;
        wait_answered("window: row change in flight");
      end
      final_checks();
      wait_ns(STATUS_DELAY_NS);
      expect_miss_count(0);
      row_change_cases();
      final_checks();
    endtask

    // ==========================================================================
    // Test: resets alone, together and mid-traffic
    // ==========================================================================

    picture_t reset_picture;
    bit       traffic_stop = 1'b0;
    bit       traffic_done = 1'b0;

    task automatic traffic_burst(int row, int column, int count);
      for (int item = 0; item < count && !traffic_stop; item++)
        push_lookup_paced(random_range(0, LANES - 1), random_cu_inside(column, row));
    endtask

    // Holds lk_rsp_ready and the AXI slave low from now until the next reset
    // is asserted, so the lookups and bursts in flight now are still in
    // flight when it falls
    // The first pass of the resets test holds the ports so that each reset
    // meets its transfer on every seed. The second repeats the sequence with
    // the seed's own timing, where a reset can meet a handshake.
    bit reset_forcing = 1'b1;

    task automatic hold_until_reset();
      if (!reset_forcing)
        return;
      rsp_ready_forced_low = 1'b1;
      axi_held = 1'b1;
      fork
        begin
          @(reset_asserted);
          rsp_ready_forced_low = 1'b0;
          axi_held = 1'b0;
        end
      join_none
    endtask

    function automatic int lookups_in_flight();
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        count += outstanding_count[lane];
      return count;
    endfunction

    // Until a lookup has been taken and, when bursts is set, an AXI burst is open
    task automatic wait_in_flight(bit bursts, string what);
      int waited;
      if (!reset_forcing)
        return;
      waited = 0;
      while (lookups_in_flight() == 0 || (bursts && read_open_since.size() == 0 && write_open_since.size() == 0)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: no lookup or burst in flight", what));
          finish_bench();
        end
      end
    endtask

    // LOST_WB after a fabric reset: set when a CTU went unwritten
    task automatic check_lost_wb();
      bit expected;
      wait_writeback("before reading LOST_WB");
      wait_fabric_quiet(40);

      // CTUs left in staging drain some time after the reset ends
      foreach (expected_bursts[index])
        if (expected_bursts[index].lost_if_missing) begin
          wait_fabric_quiet(800);
          break;
        end
      drop_optional_bursts();
      if (lost_bursts > 0)
        lost_expected = 1'b1;
      lost_bursts = 0;
      expected = lost_expected;
      wait_ns(STATUS_DELAY_NS + 100);
      expect_status(STATUS_LOST_WB, expected, "LOST_WB");
      if (expected) begin
        reg_write(REG_CLEAR, 32'h1);
        wait_ns(STATUS_DELAY_NS);
        expect_status(STATUS_LOST_WB, 1'b0, "LOST_WB after CLEAR");
      end
      lost_expected = 1'b0;
    endtask

    // Waits until a refill burst is part-way through its beats
    task automatic wait_inside_read_burst(string what);
      int reads;
      int waited;
      reads = reads_accepted;
      wait_reads_beyond(reads, what);
      waited = 0;
      while (read_beats % 16 < 5) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: refill burst did not progress", what));
          finish_bench();
        end
      end
    endtask

    // Core reset with lookups in every stage; the lookups and beats that the
    // bench offers from the first cycle after it wait for the picture start
    task automatic core_reset_in_traffic();
      traffic_stop = 1'b0;
      fork
        traffic_burst(3, 6, 1000);
      join_none
      push_ctu(2, 3);
      push_ctu(3, 3);
      wait_core(random_range(100, 200));
      traffic_stop = 1'b1;
      wait_in_flight(1'b0, "core reset in traffic");
      hold_until_reset();
      $display("resets: core reset with %0d lookups in flight", outstanding_count[0] + outstanding_count[1]
               + outstanding_count[2] + outstanding_count[3]);

      // A register read during the core reset is acknowledged only after it
      fork
        begin
          pulse_core_reset();
          if (reset_lookups > 0)
            case_seen("resets: core reset with lookups in flight");
        end
        begin
          wait (cfg_req === 1'b1);
          if (rst_core_n === 1'b0)
            case_seen("resets: register read requested during a core reset");
        end
        begin
          logic [31:0] value;
          wait_ns(30);
          reg_read(REG_ID, value);
          if (rst_core_n !== 1'b1)
            fail("register port acknowledged a read during a core reset");
          if (value != ID_VALUE)
            fail($sformatf("ID reads %08h after a core reset", value));
        end
      join
      push_ctu(4, 3);
      wait_ns(STATUS_DELAY_NS + 100);
      expect_status(STATUS_READY, 1'b0, "READY after a core reset");
      reg_check(REG_PIC_SIZE);
      reg_check(REG_PIC_PARAMS);
      start_picture(1'b1);
      traffic_stop = 1'b0;
      traffic_burst(3, 6, 100);
      wait_answered("after core reset");
      wait_fabric_quiet(40);
      drop_optional_bursts();
      wait_writeback("after core reset");
    endtask

    // Configuration reset in traffic; the running picture goes on
    task automatic cfg_reset_in_traffic();
      logic [31:0] value;
      bit          done;
      traffic_stop = 1'b0;
      fork
        traffic_burst(3, 7, 200);
        begin
          wait_core(random_range(30, 120));
          wait_in_flight(1'b0, "configuration reset in traffic");
          hold_until_reset();
          pulse_cfg_reset();
          if (reset_lookups > 0)
            case_seen("resets: configuration reset with lookups in flight");
          cfg_access(1'b0, REG_ID, 32'h0, value, done);
          if (done)
            case_seen("resets: first register access after a configuration reset");
          if (value != ID_VALUE)
            fail($sformatf("ID reads %08h in the first access after a configuration reset", value));
        end
      join
      wait_answered("configuration reset");
      for (int address = 8; address <= 8'h14; address += 4)
        reg_check(8'(address));
      wait_ns(STATUS_DELAY_NS + 100);
      expect_status(STATUS_READY, 1'b1, "READY after a configuration reset");
      expect_status(STATUS_BUSY, 1'b0, "BUSY after a configuration reset");
      traffic_burst(3, 7, 40);
      wait_answered("after configuration reset");
      set_picture(reset_picture);
    endtask

    // Fabric reset in the middle of a refill burst, lookups waiting for it
    task automatic fab_reset_during_fetch();
      push_lookup(0, random_cu_inside(9, 4));
      wait_inside_read_burst("fabric reset during a fetch");

      // Lanes stall behind lookups of the held column, so the traffic runs
      // beside the reset and the reset waits at most 100 cycles for it
      hold_until_reset();
      traffic_done = 1'b0;
      fork
        begin
          traffic_burst(4, 9, 20);
          traffic_done = 1'b1;
        end
      join_none
      for (int waited = 0; waited < 100 && !traffic_done; waited++)
        wait_core(1);
      pulse_fab_reset();
      wait (traffic_done);
      if (reset_read_beats > 0 && reset_lookups > 0)
        case_seen("resets: fabric reset inside a refill burst with lookups waiting");
      wait_answered("fabric reset during a fetch");
      check_lost_wb();
    endtask

    // Fabric reset in the middle of a drain, then write-back again at once
    task automatic fab_reset_during_drain();
      int writes;
      push_ctu(5, 4);
      push_ctu(6, 4);
      traffic_burst(4, 9, 20);
      writes = writes_accepted;
      wait_writes_beyond(writes, "fabric reset during a drain");
      while (write_beats % 16 < 3)
        @(posedge clk_fab);
      hold_until_reset();
      pulse_fab_reset();
      if (lost_expected && reset_write_cycle >= 0)
        case_seen("resets: fabric reset inside a drain");
      wait_answered("fabric reset during a drain");
      wait_writeback("fabric reset during a drain");
      check_lost_wb();
      push_ctu(7, 4);
      wait_writeback("after a fabric reset");
    endtask

    // Fabric reset alone in full traffic, with AXI ready in its first cycle after
    task automatic fab_reset_in_traffic();
      ar_ready_permille = 1000;
      traffic_stop = 1'b0;
      fork
        traffic_burst(5, 2, 300);
        begin
          push_ctu(0, 5);
          push_ctu(1, 5);
          wait_core(random_range(100, 300));
          wait_in_flight(1'b1, "fabric reset in traffic");
          hold_until_reset();
          pulse_fab_reset();
          if (reset_lookups > 0 && (reset_read_cycle >= 0 || reset_write_cycle >= 0))
            case_seen("resets: fabric reset with lookups and a burst in flight");
          @(posedge clk_fab);
          #(0.5);
          if (axi_arready)
            case_seen("resets: arready high in the first fabric cycle after a fabric reset");
        end
      join
      wait_answered("fabric reset in traffic");
      wait_writeback("fabric reset in traffic");
      check_lost_wb();
      ar_ready_permille = 700;
    endtask

    // All three resets at their minimum lengths in full traffic
    task automatic all_resets_in_traffic();
      traffic_stop = 1'b0;
      fork
        traffic_burst(2, 3, 1000);
      join_none
      push_ctu(1, 2);
      wait_core(random_range(20, 150));
      traffic_stop = 1'b1;
      wait_in_flight(1'b0, "all resets in traffic");
      hold_until_reset();
      fork
        pulse_all_resets();
        begin
          wait (!rst_core_n && !rst_fab_n && !rst_cfg_n);
          if (reset_lookups > 0)
            case_seen("resets: all resets together with lookups in flight");
        end
      join
      lost_expected = 1'b0;
      wait_core(10);
      set_picture(reset_picture);
      start_picture(1'b1);
      traffic_stop = 1'b0;
      traffic_burst(2, 3, 100);
      push_ctu(2, 2);
      wait_answered("after all resets");
      wait_fabric_quiet(40);
      drop_optional_bursts();
      wait_writeback("after all resets");

      // The configuration reset cleared LOST_WB, so CTUs that the fabric
      // reset lost are not carried into the next LOST_WB check
      lost_bursts = 0;
    endtask

    task automatic test_resets();
      case_claim("resets: fabric reset inside a refill burst with lookups waiting");
      case_claim("resets: fabric reset inside a drain");
      case_claim("resets: fabric reset with lookups and a burst in flight");
      case_claim("resets: arready high in the first fabric cycle after a fabric reset");
      case_claim("resets: core reset with lookups in flight");
      case_claim("resets: register read requested during a core reset");
      case_claim("resets: configuration reset with lookups in flight");
      case_claim("resets: first register access after a configuration reset");
      case_claim("resets: all resets together with lookups in flight");

      void'(add_region(32'h1000_0000, 1920, 1080, 200, 100));
      void'(add_region(32'h2000_0000, 1920, 1080, 200, 100));
      reset_picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(reset_picture);
      ar_ready_permille = 700;
      read_latency = 20;

      for (int pass = 0; pass < 2; pass++) begin
        reset_forcing = (pass == 0);
        fab_reset_during_fetch();
        $display("resets: fabric reset during a fetch done at %0.0f ns", $realtime);
        fab_reset_during_drain();
        $display("resets: fabric reset during a drain done at %0.0f ns", $realtime);
        fab_reset_in_traffic();
        $display("resets: fabric reset in traffic done at %0.0f ns", $realtime);
        core_reset_in_traffic();
        $display("resets: core reset in traffic done at %0.0f ns", $realtime);
        cfg_reset_in_traffic();
        $display("resets: configuration reset in traffic done at %0.0f ns", $realtime);
        start_picture();
        all_resets_in_traffic();
        $display("resets: all resets in traffic done at %0.0f ns", $realtime);
      end
      final_checks();
    endtask

    // ==========================================================================
    // Test: resets in each cycle of a transfer across each crossing
    // ==========================================================================

    localparam int SWEEP_WIDTH   = 1280;
    localparam int SWEEP_HEIGHT  = 1024;
    localparam int SWEEP_COLUMN  = 9;
    int            sweep_row = 0;

    // Configuration reset k cycles into a picture start: the core either takes
    // the new picture whole or keeps the old one
    task automatic sweep_cfg_start(int offset, picture_t old_picture, picture_t new_picture);
      logic [31:0] value;
      bit          done;
      lookup_t     lookup;
      int          old_count;
      int          new_count;
      set_picture(new_picture);
      fork
        begin
          start_since_core_reset = 1'b1;
          cfg_access(1'b1, REG_CTRL, 32'h1, value, done);
        end
        begin
          @(posedge clk_cfg);
          repeat (offset)
            @(posedge clk_cfg);
          pulse_cfg_reset();
          if (reset_start_cycle == offset + 1)
            case_seen($sformatf("sweep: configuration reset in cycle %0d of a picture start", offset + 1));
        end
      join

      // Lookups that tell the two pictures apart
      old_count = alternative_old;
      new_count = alternative_new;
      row_open = 1'b0;
      running = old_picture;
      for (int item = 0; item < 8; item++) begin
        lookup = cu_in_ctu(SWEEP_COLUMN, 1, 3, 3);
        running = new_picture;
        lookup.alternative = make_lookup(lookup.x, lookup.y, 3, 3).expected;
        running = old_picture;
        lookup.has_alternative = 1'b1;
        push_lookup(item % LANES, lookup);
      end
      wait_answered("configuration reset in a picture start");
      if (alternative_old != old_count && alternative_new != new_count)
        fail($sformatf("configuration reset %0d cycles into a start: %0d lookups saw the old picture and %0d the new",
                       offset, alternative_old - old_count, alternative_new - new_count));

      // Back to a known picture
      set_picture(old_picture);
      start_picture();
    endtask

    // A quiet start ends with a STATUS read 40 ns or more after the START
    // request, so a reset in its first 36 core cycles always falls inside
    // it. The later offsets reach the start's end on some seeds only.
    localparam int SWEEP_CORE_STARTS  = 48;
    localparam int SWEEP_CORE_CLAIMED = 36;

    // The register port stops acknowledging at most 8 clk_core and 4 clk_cfg
    // cycles after the core reset's port edge, and the bench sees an
    // acknowledge at the clk_cfg edge after it rises
    task automatic watch_port_in_core_reset(string what);
      real fell_ns;
      wait (rst_core_n === 1'b0);
      fell_ns = $realtime;
      while (rst_core_n === 1'b0) begin
        @(posedge clk_cfg);
        if (rst_core_n === 1'b0 && cfg_ack === 1'b1
            && $realtime - fell_ns > 8 * core_period_ns + 5 * CFG_PERIOD_NS)
          fail($sformatf("%s: register port acknowledged an access %0.1f ns into a core reset", what,
                         $realtime - fell_ns));
      end
    endtask

    // Lookups and a CTU offered from the first cycle after a reset, for the
    // picture that the next start loads. The lookups keep both positions in
    // column 0, so one fetch answers them.
    task automatic offer_after_reset(picture_t next);
      running = next;
      row_open = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, make_lookup(random_range(0, 14) * 8, 128 + random_range(0, 14) * 8, 3, 3));
      push_ctu(random_range(0, SWEEP_COLUMN), random_range(0, 7));
    endtask

    // core_sample fails a lookup or beat taken before the next start, so
    // the case only shows that they were offered all along
    function automatic void offered_until_start(string name);
      bit held;
      held = wb_presenting;
      for (int lane = 0; lane < LANES; lane++)
        held &= presenting[lane];
      if (held)
        case_seen(name);
    endfunction

    // Core reset k core cycles after the START request, while STATUS is
    // polled. Whether the start is pending or already done in the core, BUSY
    // and READY read 0 after the reset, the register file keeps its values
    // and nothing is taken until the next start. A START held across the
    // reset is a start after it.
    task automatic sweep_core_start(int offset, picture_t next);
      logic [31:0] value;
      logic [31:0] misses;
      logic [31:0] status;
      bit          done;
      bit          released;
      bit          restarted;
      bit          answered_after;
      int          polls;
      int          edges;
      real         request_ns;
      string       what;

      what = $sformatf("core reset %0d core cycles into a start", offset + 1);
      reg_read(REG_MISS_COUNT, misses);
      set_picture(next);
      released = 1'b0;
      fork
        begin
          start_since_core_reset = 1'b1;
          cfg_access(1'b1, REG_CTRL, 32'h1, value, done);
          restarted = released;
          if (restarted)
            start_since_core_reset = 1'b1;
          polls = 0;
          do begin
            read_status(status);
            polls++;
          end while (status[STATUS_BUSY] && polls < 4000);
          answered_after = released;
        end
        begin
          @(posedge clk_cfg);
          #(CFG_DRIVE_NS);

          // Edges counted as the bookkeeping of the start counts them
          request_ns = $realtime;
          edges = 0;
          while (edges <= offset) begin
            @(posedge clk_core);
            if ($realtime > request_ns)
              edges++;
          end
          fork
            watch_port_in_core_reset(what);
          join_none
          pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
          released = 1'b1;
          if (reset_start_core_cycle == offset + 1)
            case_seen($sformatf("sweep: core reset in core cycle %0d of a picture start", offset + 1));
          offer_after_reset(next);
        end
      join

      // A read taken after the reset returns the state after it
      if (status[STATUS_BUSY])
        fail($sformatf("%s: STATUS %08h, BUSY still set after %0d reads", what, status, polls));
      else if (answered_after && status[STATUS_READY] != restarted)
        fail($sformatf("%s: the first STATUS with BUSY clear after the reset reads %08h", what, status));
      read_status(status);
      if (status[STATUS_BUSY] || status[STATUS_READY] != restarted)
        fail($sformatf("%s: STATUS reads %08h after the reset, READY %0d expected", what, status, restarted));
      for (int address = REG_PIC_SIZE; address <= REG_PIC_PARAMS; address += 4)
        reg_check(8'(address));
      reg_read(REG_MISS_COUNT, value);
      if (value != misses)
        fail($sformatf("%s: MISS_COUNT reads %0d, %0d before the reset", what, value, misses));

      if (!restarted) begin
        offered_until_start("sweep: lookups and beats held after a core reset in a picture start");
        start_picture(1'b1);
      end
      wait_answered($sformatf("after a %s", what));
      wait_writeback($sformatf("after a %s", what));
    endtask

    // All three resets in cycle k of a picture start, each at the first edge
    // of its clock in that clk_cfg cycle. The unit comes back as from
    // power-up, with the register file at its reset values.
    task automatic sweep_all_start(int offset, picture_t next);
      logic [31:0] value;
      logic [31:0] status;
      bit          done;
      string       what;

      what = $sformatf("all resets in cycle %0d of a start", offset + 1);
      set_picture(next);
      fork
        begin
          start_since_core_reset = 1'b1;
          cfg_access(1'b1, REG_CTRL, 32'h1, value, done);
        end
        begin
          @(posedge clk_cfg);
          repeat (offset)
            @(posedge clk_cfg);
          resets_together = 1'b1;
          fork
            pulse_cfg_reset();
            begin
              @(posedge clk_cfg);
              pulse_core_reset();
            end
            begin
              @(posedge clk_cfg);
              pulse_fab_reset();
            end
          join
          resets_together = 1'b0;
          if (reset_start_cycle == offset + 1)
            case_seen($sformatf("sweep: all resets in cycle %0d of a picture start", offset + 1));
          offer_after_reset(next);
        end
      join
      lost_expected = 1'b0;
      lost_bursts = 0;

      read_status(status);
      if (status[3:0] != 4'h0)
        fail($sformatf("%s: STATUS reads %08h, expected BUSY, LOST_WB, AXI_ERR and READY clear", what, status));
      for (int address = REG_PIC_SIZE; address <= REG_PIC_PARAMS; address += 4)
        reg_check(8'(address));
      expect_miss_count(0);

      offered_until_start("sweep: lookups and beats held after all resets in a picture start");
      set_picture(next);
      start_picture(1'b1);
      wait_answered($sformatf("after %s", what));
      wait_writeback($sformatf("after %s", what));
    endtask

    // Configuration reset k cycles after a miss changes MISS_COUNT
    task automatic sweep_cfg_status(int offset);
      traffic_burst(1, SWEEP_COLUMN - 1, 4);
      wait_answered("before a miss");

      // The reset falls at most 5 x offset + 7 ns after the miss response,
      // inside the 50 ns of the status transfer up to offset 8 whatever the
      // clock phase. Offset 9 falls inside it on most phases.
      push_lookup(0, make_miss(0, 128 + 8, 3, 3));
      wait_answered("miss before a configuration reset");
      repeat (offset)
        @(posedge clk_cfg);
      pulse_cfg_reset();
      if (reset_status_cycle >= 0)
        case_seen("sweep: configuration reset in a status transfer");
      wait_ns(STATUS_DELAY_NS + 100);
      expect_status(STATUS_READY, 1'b1, "READY after a configuration reset");
      expect_miss_count(0);
      reg_write(REG_CLEAR, 32'h4);
      push_lookup(1, make_miss(128, 128 + 16, 3, 3));
      wait_answered("miss after a configuration reset");
      wait_ns(STATUS_DELAY_NS);
      expect_miss_count(1);
    endtask

    // Core reset k core cycles after a miss response, inside the status
    // transfer that carries the miss. The miss reaches MISS_COUNT or is lost
    // with the core's counts, and nothing else changes the count.
    localparam int SWEEP_CORE_STATUS = 45;
    logic [31:0]   sweep_misses = '0;

    task automatic sweep_core_status(int offset);
      logic [31:0] old_count;
      logic [31:0] new_count;
      int          reads;
      int          misses;
      int          waited;
      string       what;

      what = $sformatf("core reset %0d core cycles after a miss", offset + 1);

      reg_read(REG_MISS_COUNT, old_count);
      if (offset > 0 && old_count != sweep_misses)
        fail($sformatf("%s: MISS_COUNT moved from %0d to %0d since the previous reset", what, sweep_misses,
                       old_count));

      // A row opened at column 2 holds no slot for column 0, so a lookup
      // there misses at once while the first still waits for its fetch
      reads = reads_accepted;
      push_lookup(1, make_lookup(2 * 128 + 16, 128 + 8, 3, 3));
      wait_reads_beyond(reads, "fetch before a miss");

      // A random delay moves the miss against the transfers, which leave
      // one after another, so that a reset can meet either side of one
      wait_core(random_range(0, 15));
      misses = misses_answered;
      push_lookup(0, make_miss(0, 128 + 8, 3, 3));
      waited = 0;
      while (misses_answered == misses) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: the miss was not answered", what));
          finish_bench();
        end
      end

      // The reset falls at most offset + 2 clk_core cycles after the miss
      // response, inside the 50 ns of the status transfer at either period
      repeat (offset)
        @(posedge clk_core);
      fork
        watch_port_in_core_reset(what);
      join_none
      pulse_core_reset();
      if (reset_status_cycle >= 0)
        case_seen("sweep: core reset in a status transfer");
      expect_status(STATUS_READY, 1'b0, $sformatf("READY after a %s", what));
      reg_read(REG_MISS_COUNT, new_count);
      if (new_count == old_count + 1)
        case_seen("sweep: core reset in a status transfer, the miss counted");
      else if (new_count == old_count)
        case_seen("sweep: core reset in a status transfer, the miss lost");
      else
        fail($sformatf("%s: MISS_COUNT reads %0d, %0d before the miss", what, new_count, old_count));
      sweep_misses = new_count;
      start_picture();
    endtask

    // Fabric reset k fabric cycles after a refill read is accepted
    task automatic sweep_fab_read(int offset);
      int reads;
      sweep_row = (sweep_row + 1) % (SWEEP_HEIGHT / 128);
      reads = reads_accepted;
      push_lookup(offset % LANES, random_cu_inside(SWEEP_COLUMN, sweep_row));
      wait_reads_beyond(reads, "refill sweep");
      repeat (offset)
        @(posedge clk_fab);
      pulse_fab_reset();
      if (reset_read_cycle >= 0)
        case_seen("sweep: fabric reset with refill read data to come");
      wait_answered("fabric reset in a refill");
      if (lost_expected)
        fail("bench: write-back pending in a refill sweep");
    endtask

    // Core reset k fabric cycles after a refill read is accepted; the fabric
  // side absorbs the read data, and the next picture refills afresh
  task automatic sweep_core_read(int offset);
    int reads;
    sweep_row = (sweep_row + 1) % (SWEEP_HEIGHT / 128);
    reads = reads_accepted;
    push_lookup(offset % LANES, random_cu_inside(SWEEP_COLUMN, sweep_row));
    wait_reads_beyond(reads, "core reset sweep");
    repeat (offset)
      @(posedge clk_fab);
    pulse_core_reset();
    if (reset_read_cycle >= 0)
      case_seen("sweep: core reset with refill read data to come");
    wait_core(8);
    start_picture();
    push_lookup(0, random_cu_inside(SWEEP_COLUMN, sweep_row));
    wait_answered("after a core reset in a refill");
  endtask

  // Reset of one side k fabric cycles after a write burst starts
    task automatic sweep_write(int offset, bit core_side);
      int writes;
      push_ctu(random_range(0, SWEEP_COLUMN), random_range(0, 7));
      writes = writes_accepted;
      wait_writes_beyond(writes, "write sweep");
      repeat (offset)
        @(posedge clk_fab);
      if (core_side) begin
        pulse_core_reset();
        if (reset_write_cycle >= 0)
          case_seen("sweep: core reset in a write burst");
        wait_core(8);
        start_picture();
        wait_fabric_quiet(40);
        drop_optional_bursts();
      end else begin
        pulse_fab_reset();
        if (reset_write_cycle >= 0)
          case_seen("sweep: fabric reset in a write burst");
        check_lost_wb();
      end
      push_ctu(random_range(0, SWEEP_COLUMN), random_range(0, 7));
      wait_writeback("after a reset in a write burst");
    endtask

    task automatic test_sweep();
      picture_t old_picture;
      picture_t new_picture;
      for (int offset = 0; offset < 12; offset++)
        case_claim($sformatf("sweep: configuration reset in cycle %0d of a picture start", offset + 1));
      for (int offset = 0; offset < SWEEP_CORE_STARTS; offset++)
        case_claim($sformatf("sweep: core reset in core cycle %0d of a picture start", offset + 1),
                   (offset < SWEEP_CORE_CLAIMED) ? 1 : 0);
      case_claim("sweep: lookups and beats held after a core reset in a picture start", SWEEP_CORE_STARTS);
      for (int offset = 0; offset < 12; offset++)
        case_claim($sformatf("sweep: all resets in cycle %0d of a picture start", offset + 1));
      case_claim("sweep: lookups and beats held after all resets in a picture start", 12);
      case_claim("sweep: core reset in a status transfer", SWEEP_CORE_STATUS);
      case_claim("sweep: core reset in a status transfer, the miss counted", 0);
      case_claim("sweep: core reset in a status transfer, the miss lost", 0);
      case_claim("sweep: configuration reset in a status transfer", 9);
      case_claim("sweep: fabric reset with refill read data to come", 24);
      case_claim("sweep: core reset with refill read data to come", 12);
      case_claim("sweep: core reset in a write burst", 20);
      case_claim("sweep: fabric reset in a write burst", 20);

      void'(add_region(32'h1000_0000, SWEEP_WIDTH, SWEEP_HEIGHT, 200, 100));
      void'(add_region(32'h3000_0000, SWEEP_WIDTH, SWEEP_HEIGHT, 200, 100));
      old_picture = make_picture(SWEEP_WIDTH, SWEEP_HEIGHT, 32'h1000_0000, 32'h2000_0000, random_params());
      new_picture = make_picture(SWEEP_WIDTH, SWEEP_HEIGHT, 32'h3000_0000, 32'h2000_0000, random_params());
      begin_picture(old_picture);
      read_latency = 2;

      for (int offset = 0; offset < 12; offset++)
        sweep_cfg_start(offset, old_picture, new_picture);
      $display("sweep: configuration reset in a picture start, %0d lookups saw the old picture and %0d the new",
               alternative_old, alternative_new);
      for (int offset = 0; offset < SWEEP_CORE_STARTS; offset++)
        sweep_core_start(offset, (offset % 2 == 0) ? new_picture : old_picture);
      $display("sweep: core reset in a picture start done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 12; offset++)
        sweep_all_start(offset, (offset % 2 == 0) ? new_picture : old_picture);
      $display("sweep: all resets in a picture start done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 10; offset++)
        sweep_cfg_status(offset);
      $display("sweep: configuration reset in a status transfer done at %0.0f ns", $realtime);
      set_picture(old_picture);
      start_picture();
      for (int offset = 0; offset < SWEEP_CORE_STATUS; offset++)
        sweep_core_status(offset);
      $display("sweep: core reset in a status transfer done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 24; offset++)
        sweep_fab_read(offset);
      $display("sweep: fabric reset in a refill done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 12; offset++)
        sweep_core_read(offset);
      $display("sweep: core reset in a refill done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 20; offset++)
        sweep_write(offset, 1'b1);
      $display("sweep: core reset in a write burst done at %0.0f ns", $realtime);
      for (int offset = 0; offset < 20; offset++)
        sweep_write(offset, 1'b0);
      $display("sweep: fabric reset in a write burst done at %0.0f ns", $realtime);
      final_checks();
    endtask

    // ==========================================================================
    // Test: register port and picture start ordering
    // ==========================================================================

    // Lookups offered across a picture start see the old picture, then the new
    task automatic lookups_across_start(picture_t next);
      lookup_t     lookup;
      logic [31:0] status;
      picture_t    saved;
      set_picture(next);
      alternative_last_old = -1;
      alternative_first_new = 64'h7FFF_FFFF_FFFF_FFFF;
      fork
        begin
          for (int item = 0; item < 64; item++) begin
            lookup = cu_in_ctu(2, 0, 3, 3);
            saved = running;
            running = next;
            lookup.alternative = make_lookup(lookup.x, lookup.y, 3, 3).expected;
            running = saved;
            lookup.has_alternative = 1'b1;
            push_lookup_paced(item % LANES, lookup, 2);
            wait_core(2);
          end
        end
        begin
          wait_core(20);
          start_since_core_reset = 1'b1;
          reg_write(REG_CTRL, 32'h1);
        end
      join
      wait_answered("lookups across a start");
      if (alternative_last_old > alternative_first_new)
        fail($sformatf("a lookup accepted in cycle %0d saw the old picture after one in cycle %0d saw the new",
                       alternative_last_old, alternative_first_new));
      $display("registers: %0d lookups saw the old picture and %0d the new", alternative_old, alternative_new);
      do
        read_status(status);
      while (status[STATUS_BUSY] || !status[STATUS_READY]);
      running = next;
      row_open = 1'b0;
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] status;
      logic [7:0]  address;
      picture_t    first;
      picture_t    second;
      params_t     held_params;
      real         start_ns;
      int          old_count;
      int          new_count;
      int          errors;

      case_claim("registers: start during a held fetch of the last prefetch");
      case_claim("registers: reset values read before any write");
      case_claim("registers: unmapped address written and read", 5);
      case_claim("registers: unaligned address written and read", 4);
      case_claim("registers: write held by BUSY with a drain in flight");
      case_claim("registers: SLVERR response, then CLEAR");
      case_claim("registers: lookups taken on both sides of a start");
      case_claim("registers: start while lookups wait for a refill");

      // Reset values, ID and unmapped addresses
      for (int item = 0; item <= 8; item++)
        reg_check(8'(item * 4));
      expect_miss_count(0);
      read_status(status);
      if (status != 0)
        fail($sformatf("STATUS reads %08h after reset", status));
      if (register_writes == 0)
        case_seen("registers: reset values read before any write");
      for (int item = 0; item < 5; item++) begin
        address = (item == 0) ? 8'h24 : (item == 1) ? 8'h3C : (item == 2) ? 8'h40 : (item == 3) ? 8'h80 : 8'hFC;
        reg_write(address, 32'hFFFF_FFFF);
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("unmapped register %02h reads %08h", address, value));
        if (last_write_address == address && last_read_address == address)
          case_seen("registers: unmapped address written and read");
      end

      // Addresses that are not word aligned are unmapped
      reg_write(REG_PIC_SIZE, 32'h0123_0456);
      for (int item = 0; item < 4; item++) begin
        address = (item == 0) ? 8'h09 : (item == 1) ? 8'h0A : (item == 2) ? 8'h0B : 8'h21;
        reg_write(address, 32'hFFFF_FFFF);
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("register address %02h reads %08h", address, value));
        if (last_write_address == address && last_read_address == address)
          case_seen("registers: unaligned address written and read");
      end
      reg_check(REG_PIC_SIZE);

      // Read-write registers, and writes to read-only ones
      for (int item = 0; item < 8; item++) begin
        reg_write(REG_PIC_SIZE, random32());
        reg_write(REG_COL_BASE, random32());
        reg_write(REG_CUR_BASE, random32());
        reg_write(REG_PIC_PARAMS, random32());
        for (int index = 2; index <= 5; index++)
          reg_check(8'(index * 4));
      end
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_MISS_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_ID, 32'h0);
      read_status(status);
      if (status != 0)
        fail($sformatf("STATUS reads %08h after a write to it", status));
      expect_miss_count(0);
      reg_check(REG_ID);
      reg_check(REG_CTRL);

      // First picture: lookups, and write-back into the second picture's field
      void'(add_region(32'h1000_0000, 1920, 1080, 200, 100));
      void'(add_region(32'h2000_0000, 1920, 1080, 200, 100));
      first = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(first);
      random_traffic(5, 2, 4, 16);
      writeback_row(0, 0, 3, 15);
      wait_writeback("first picture");
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR after OKAY write responses");

      // Register writes during the picture take effect at the next start
      second = make_picture(1920, 1080, 32'h2000_0000, 32'h3000_0000, random_params());
      set_picture(second);
      random_traffic(5, 5, 6, 16);

      // START with a CTU draining slowly: BUSY is seen, and a write waits for it
      write_latency = 300;
      aw_ready_permille = 200;
      push_ctu(3, 0);
      while (wb_queue.size() > 0 || wb_presenting)
        @(posedge clk_core);
      wait_answered("before start");

      // The AXI slave is held from the drain's first write command until the
      // held write is requested, so the drain is in flight on every seed
      while (!axi_awvalid && write_open_since.size() == 0)
        @(posedge clk_fab);
      axi_held = 1'b1;
      start_since_core_reset = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      read_status(status);
      if (!status[STATUS_BUSY] || !status[STATUS_READY])
        fail($sformatf("STATUS %08h right after START with a drain in flight: BUSY or READY clear", status));
      held_params = random_params();
      start_ns = $realtime;
      fork
        begin
          wait (cfg_req === 1'b1);
          if (status[STATUS_BUSY] && (axi_awvalid || write_open_since.size() > 0))
            case_seen("registers: write held by BUSY with a drain in flight");
          axi_held = 1'b0;
        end
      join_none
      reg_write(REG_PIC_PARAMS, {12'b0, held_params});
      read_status(status);
      if (status[STATUS_BUSY] || !status[STATUS_READY])
        fail($sformatf("STATUS %08h after a write held by BUSY", status));
      if (required_bursts() != 0 || write_responses_waiting != 0)
        fail("picture started before its CTUs were written and acknowledged");
      running = second;
      row_open = 1'b0;
      write_latency = 2;
      aw_ready_permille = 1000;
      $display("registers: write held by BUSY for %0.0f ns", $realtime - start_ns);

      // Second picture reads the field the first wrote, from CTU row 0 again
      random_traffic(0, 0, 3, 24);
      wait_answered("second picture");

      // The held PIC_PARAMS write takes effect at the next start
      start_picture();
      random_traffic(0, 0, 2, 16);
      wait_answered("third picture");

      old_count = alternative_old;
      new_count = alternative_new;
      lookups_across_start(first);
      if (alternative_old > old_count && alternative_new > new_count)
        case_seen("registers: lookups taken on both sides of a start");

      // AXI error response, then OKAY ones after the clear
      bresp_error_next = 1;
      axi_error_expected = 1'b1;
      errors = error_responses;
      push_ctu(4, 0);
      wait_writeback("write error");
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b1, "AXI_ERR after SLVERR");
      reg_write(REG_CLEAR, 32'h2);
      if (error_responses > errors && last_write_address == REG_CLEAR)
        case_seen("registers: SLVERR response, then CLEAR");
      axi_error_expected = 1'b0;
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR after CLEAR");
      push_ctu(5, 0);
      wait_writeback("write after the clear");
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR after an OKAY response following CLEAR");

      // START while lookups wait for a refill: they finish in the old picture.
      // A lane takes no further lookup while its oldest waits for a column,
      // so one lookup a lane goes to column 9, and read data is held from
      // the column's first read address until START has been acknowledged.
      start_with_held_refill(9, second);

      // The same with a full column of lookups, which the seed's timing may
      // answer before START, so it is reported and not claimed
      random_traffic(0, 9, 9, 12);
      wait_accepted("lookups waiting for a refill");
      set_picture(second);
      fork
        begin
          wait (cfg_req === 1'b1);
          $display("registers: %0d lookups of a full column in flight at START, %0d read bursts open",
                   lookups_in_flight(), read_open_since.size());
        end
      join_none
      start_picture(1'b1);
      random_traffic(0, 0, 1, 16);

      fetch_across_start(1'b0);
      final_checks();
    endtask

    task automatic start_with_held_refill(int column, picture_t next);
      logic [31:0] address;
      address = ctu_address(running.col_base, running.width, column, 0);
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, random_cu_inside(column, 0));
      while (!(axi_arvalid && axi_arready && axi_araddr[31:11] == address[31:11]))
        @(posedge clk_fab);
      axi_held = 1'b1;
      wait_accepted("lookups waiting for a held refill");
      set_picture(next);
      fork
        begin
          wait (cfg_req === 1'b1);
          if (lookups_in_flight() > 0 && read_open_since.size() > 0)
            case_seen("registers: start while lookups wait for a refill");
          else
            fail("start with a held refill: no lookup waiting or no read open at START");
          wait (cfg_ack === 1'b1);
          axi_held = 1'b0;
        end
      join_none
      start_picture(1'b1);
    endtask

    // A picture start with a refill fetch held in flight and the window's
    // next fetch waiting behind it
    task automatic test_queued_fetch();
      case_claim("queued_fetch: start during a held fetch with the next fetch queued");
      fetch_across_start(1'b1);
      final_checks();
    endtask

    // START while a prefetch is still reading. Its bursts stay in the old
    // field, and the new picture's fetches read the new one. Read addresses
    // are held from the chosen burst of one prefetch until the start has
    // completed, so that fetch is in flight at the start on every seed. A
    // lookup in column 3 of CTU row 1 makes the window prefetch columns 4 and
    // 5. Holding column 5, the last, leaves no fetch waiting behind it;
    // holding column 4 leaves column 5's fetch waiting (queued).
    localparam real START_HELD_LIMIT_NS = 1000.0;

    task automatic fetch_across_start(bit queued);
      picture_t old_picture;
      picture_t new_picture;
      int       old_region;
      int       new_region;
      int       hold_burst;
      int       hold_column;
      int       waited;
      string    name;
      bit       started;

      wait_answered("before the fetch across a start");
      wait_writeback("before the fetch across a start");
      wait_fabric_quiet(600);
      old_region = add_region(32'h4000_0000, 1920, 1080, 200, 100);
      new_region = add_region(32'h5000_0000, 1920, 1080, 200, 100);
      old_picture = make_picture(1920, 1080, 32'h4000_0000, 32'h2000_0000, random_params());
      new_picture = make_picture(1920, 1080, 32'h5000_0000, 32'h2000_0000, random_params());
      begin_picture(old_picture);
      name = queued ? "queued_fetch: start during a held fetch with the next fetch queued"
                    : "registers: start during a held fetch of the last prefetch";

      // Slow read addresses, so a fetch spans many register accesses
      fetch_regions = '{old_region, new_region};
      fetch_read_index = 0;
      fetch_order_check = 1'b1;
      ar_ready_permille = 30;
      hold_burst = random_range(1, 7);
      hold_column = queued ? 4 : 5;
      fetch_hold_base = ctu_address(32'h4000_0000, 1920, hold_column, 1);
      fetch_hold_burst = hold_burst;
      push_lookup(0, make_lookup(3 * 128 + 16, 128 + 8, 3, 3));
      wait_answered("lookup before the fetch across a start");
      set_picture(new_picture);

      // Hold the prefetch at its chosen burst
      waited = 0;
      while (!ar_held) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("fetch across a start: the fetch of column %0d never reached burst %0d", hold_column,
                         hold_burst));
          finish_bench();
        end
      end
      if (queued && fetches_started != 3)
        fail($sformatf("fetch across a start: %0d fetches begun at the hold, expected columns 2, 3 and 4",
                       fetches_started));

      // START with the read addresses held: the start does not wait for the
      // fetch (interface specification, section 7.3)
      started = 1'b0;
      fork
        begin
          start_picture(1'b1);
          started = 1'b1;
        end
        begin
          wait_ns(START_HELD_LIMIT_NS);
          if (!started) begin
            fail($sformatf("fetch across a start: START not completed %0.0f ns after it was written, with the fetch of column %0d held at burst %0d",
                           START_HELD_LIMIT_NS, hold_column, hold_burst));
            ar_held = 1'b0;
          end
        end
      join
      if (ar_held && fetch_read_index == hold_burst && fetch_ctu_base == fetch_hold_base)
        case_seen(name);
      else
        fail($sformatf("fetch across a start: the fetch of column %0d was not held at burst %0d at the start (burst %0d of %08h)",
                       hold_column, hold_burst, fetch_read_index, fetch_ctu_base));
      $display("registers: picture start at burst %0d of the fetch of %08h%s", fetch_read_index, fetch_ctu_base,
               queued ? ", the next fetch queued" : "");
      fetch_new_after = fetches_started;
      fetch_new_region = new_region;
      ar_held = 1'b0;

      // New picture, from its own field, first in the held fetch's column
      // and the next one, which the queued fetch read in the old field
      push_lookup(3, make_lookup(hold_column * 128 + 24, 128 + 16, 3, 3));
      wait_answered("lookup in the held column after the start");
      push_lookup(0, make_lookup((hold_column + 1) * 128 + 40, 128 + 48, 3, 3));
      wait_answered("lookup in the column after the held one");
      push_lookup(1, make_lookup(6 * 128 + 16, 128 + 8, 3, 3));
      push_lookup(2, make_lookup(7 * 128 + 40, 128 + 24, 3, 3));
      wait_answered("lookups after the fetch across a start");
      ar_ready_permille = 1000;
      wait_fabric_quiet(600);
      if (fetch_read_index != 0)
        fail($sformatf("fetch across a start: a fetch stopped after burst %0d", fetch_read_index));
      if (fetches_started <= fetch_new_after)
        fail("fetch across a start: the new picture fetched nothing");

      // The new row opens at the held column, so the column before it is its
      // oldest missing one and is fetched first (section 5.3). A request
      // queued before the start and made after it would come ahead.
      else if (fetch_first_new != ctu_address(32'h5000_0000, 1920, hold_column - 1, 1))
        fail($sformatf("fetch across a start: the first fetch after the start read the CTU at %08h, not the one at %08h before the held column",
                       fetch_first_new, ctu_address(32'h5000_0000, 1920, hold_column - 1, 1)));
      fetch_order_check = 1'b0;
      fetch_new_region = -1;
    endtask

    // ==========================================================================
    // Test: picture start as the fetch in flight ends, the next fetch queued
    // ==========================================================================

    // Two pictures of the same size take turns, each with its own field
    localparam int CLOSING_WIDTH  = 1920;
    localparam int CLOSING_HEIGHT = 1080;

    // A lookup of a valid column taken a few cycles before acceptance stops
    // holds the start until it has left the banks, so acceptance resumes
    // exactly CLOSING_RESUME cycles after the lookup was taken. The START
    // request is placed so that acceptance stops 2 to 9 cycles after it.
    localparam int CLOSING_RESUME = 20;

    // Offsets from the last beat of the fetch in flight to the cycle in which
    // acceptance resumes, c7 of the start in the block plan, section 18.1.
    // The fetch returns to idle 267 or 268 cycles after its last beat, once
    // its 256 entries are in the banks, so these offsets end it in every
    // cycle from c(-3) to c9.
    localparam int CLOSING_FIRST = 265;
    localparam int CLOSING_LAST  = 278;

    // Fabric cycles without a transfer that cover the end of a released
    // fetch and the read addresses of any fetch the engine takes after it
    localparam int CLOSING_QUIET = 400;

    picture_t closing_pictures[2];
    int       closing_regions[2];
    int       closing_side = 0;
    int       closing_column = 0;
    int       closing_row = 0;
    int       closing_first_read = 0;
    int       closing_stop = 0;
    longint   closing_busy_clear = 0;
    int       closing_made_least = 1 << 30;
    int       closing_dropped_most = -1;

    function automatic logic [31:0] closing_ctu(int side, int column, int row);
      return ctu_address(closing_pictures[side].col_base, CLOSING_WIDTH, column, row);
    endfunction

    // Field of a read address: 0 or 1, -1 outside both
    function automatic int closing_field(logic [31:0] address);
      int region;
      region = find_region(address);
      for (int side = 0; side < 2; side++)
        if (region == closing_regions[side])
          return side;
      return -1;
    endfunction

    // An 8x8 CU whose C and BR both lie in CTU (column, row)
    function automatic lookup_t closing_lookup(int column, int row);
      return make_lookup(column * 128 + 8 * random_range(0, 14), row * 128 + 8 * random_range(0, 14), 3, 3);
    endfunction

    // Opens CTU row `row` of the running picture at `column`, so the window
    // fetches columns column - 1 to column + 2 in turn (interface
    // specification, section 5.3). The last beat of column + 1 is held,
    // which keeps that fetch in flight with the fetch of column + 2 queued
    // behind it.
    task automatic open_with_held_fetch(int column, int row);
      logic [31:0] first;
      logic [31:0] last;
      int          waited;
      closing_column = column;
      closing_row = row;
      read_hold_address = closing_ctu(closing_side, column + 1, row) + 32'(7 * 256);
      read_hold_beat = 15;
      read_hold_reached = 1'b0;
      read_hold = 1'b1;
      closing_first_read = read_log.size();
      push_lookup(random_range(0, LANES - 1), closing_lookup(column, row));
      wait_answered("opening the row of the held fetch");
      waited = 0;
      while (!read_hold_reached) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("closing fetch: the last beat of column %0d row %0d was never due", column + 1, row));
          finish_bench();
        end
      end

      // Columns column - 1 to column + 1, oldest first, and column + 2 not begun
      first = closing_ctu(closing_side, column - 1, row);
      last = closing_ctu(closing_side, column + 1, row);
      if (read_log.size() - closing_first_read != 24)
        fail($sformatf("closing fetch: %0d read bursts before the hold, expected 24 for columns %0d to %0d",
                       read_log.size() - closing_first_read, column - 1, column + 1));
      else if (read_log[closing_first_read].address != first)
        fail($sformatf("closing fetch: first read %08h of the row opened at column %0d, expected %08h",
                       read_log[closing_first_read].address, column, first));
      for (int index = closing_first_read; index < read_log.size(); index++)
        if (read_log[index].address < first || read_log[index].address >= last + 2048)
          fail($sformatf("closing fetch: read %08h while the row opened at column %0d", read_log[index].address,
                         column));
    endtask

    // Releases the held beat at a core edge; the cycle in which the fabric takes it
    task automatic release_held_beat(output longint beat_cycle);
      int waited;
      @(posedge clk_core);
      last_beat_cycle = -1;
      read_hold = 1'b0;
      waited = 0;
      while (last_beat_cycle < 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          fail("closing fetch: the held beat was not taken");
          finish_bench();
        end
      end
      beat_cycle = last_beat_cycle;
    endtask

    // An old-picture lookup of a valid column is taken in accept_cycle, and
    // START is written so that acceptance stops a few cycles later
    task automatic start_behind_lookup(longint accept_cycle);
      lookup_t lookup;
      lookup = closing_lookup(closing_column - random_range(0, 1), closing_row);
      lookup.present_at = accept_cycle;
      push_lookup(random_range(0, LANES - 1), lookup);
      while (core_cycle < accept_cycle + 2 - closing_stop)
        @(posedge clk_core);
      start_picture(1'b1);
    endtask

    // Bookkeeping once STATUS has shown BUSY clear
    function automatic void closing_started();
      closing_busy_clear = core_cycle;
      closing_side = 1 - closing_side;
      if (ready_fall_cycle >= 0 && ready_fall_cycle - start_request_cycle < closing_stop)
        closing_stop = int'(ready_fall_cycle - start_request_cycle);
    endfunction

    // Reads logged around a start, before any lookup of the new picture is
    // offered. Old-field reads may only be the fetch queued behind the held
    // one, or with refetch set the held column fetched again after a fabric
    // reset, each begun before BUSY read clear. Returns the bursts of the
    // queued fetch.
    function automatic int queued_reads(int old_side, bit refetch, string what);
      logic [31:0] address;
      logic [31:0] queued;
      logic [31:0] held;
      int          count;
      int          again;
      queued = closing_ctu(old_side, closing_column + 2, closing_row);
      held = closing_ctu(old_side, closing_column + 1, closing_row);
      count = 0;
      again = 0;
      foreach (read_log[index]) begin
        address = read_log[index].address;
        if (closing_field(address) == old_side && address[31:11] == queued[31:11]) begin
          count++;
        end else if (refetch && closing_field(address) == old_side && address[31:11] == held[31:11]) begin
          again++;
        end else if (closing_field(address) == 1 - old_side) begin
          fail($sformatf("%s: read %08h of the new field before a lookup of the new picture asked for a column",
                         what, address));
          continue;
        end else begin
          fail($sformatf("%s: read %08h after START is neither the fetch in flight nor the one queued behind it",
                         what, address));
          continue;
        end
        if (address[10:8] == 3'd0 && read_log[index].cycle >= closing_busy_clear)
          fail($sformatf("%s: fetch of the old field at %08h begun after STATUS showed BUSY clear", what, address));
      end
      if (count != 0 && count != 8)
        fail($sformatf("%s: %0d read bursts of the queued fetch, expected none or 8", what, count));
      if (again != 0 && again != 8)
        fail($sformatf("%s: %0d read bursts of the held column fetched again, expected none or 8", what, again));
      return count;
    endfunction

    // The next row is opened in the new picture. After a dropped fetch it
    // opens at the dropped column, which is then fetched from the new field.
    task automatic open_next(bit dropped);
      if (dropped && closing_column <= 9) begin
        open_with_held_fetch(closing_column + 2, closing_row);
        case_seen("closing_fetch: the dropped column asked for and fetched from the new field");
      end else begin
        open_with_held_fetch(random_range(1, 9), random_range(0, 7));
      end
    endtask

    // Plain start, which measures the cycles from the START request to the
    // cycle in which no lane is ready
    task automatic closing_calibrate();
      set_picture(closing_pictures[closing_side]);
      start_picture();
      if (ready_fall_cycle < 0) begin
        fail("closing fetch: the lanes stayed ready through a picture start");
        finish_bench();
      end
      closing_stop = int'(ready_fall_cycle - start_request_cycle);
    endtask

    // START with the last beat of the fetch in flight held. The start waits
    // neither for that fetch nor for the one queued behind it (interface
    // specification, section 7.3), and as the held fetch had not ended, the
    // queued fetch is not made.
    task automatic closing_held_start();
      longint beat_cycle;
      int     old_side;
      bit     started;
      string  what;

      what = "closing fetch, start with the last beat held";
      old_side = closing_side;
      set_picture(closing_pictures[1 - old_side]);
      read_log.delete();
      started = 1'b0;
      fork
        begin
          start_picture(1'b1);
          started = 1'b1;
        end
        begin
          wait_ns(START_HELD_LIMIT_NS);
          if (!started) begin
            fail($sformatf("%s: START not completed %0.0f ns after it was written", what, START_HELD_LIMIT_NS));
            read_hold = 1'b0;
          end
        end
      join
      closing_started();
      if (read_hold) begin
        case_seen("closing_fetch: start completed with the last beat of the fetch in flight held");
        release_held_beat(beat_cycle);
      end
      wait_fabric_quiet(CLOSING_QUIET);
      if (queued_reads(old_side, 1'b0, what) != 0)
        fail($sformatf("%s: the fetch queued behind the held one was made", what));
      open_next(1'b1);
    endtask

    // One start of the sweep: acceptance resumes `offset` cycles after the
    // last beat of the fetch in flight
    task automatic closing_start(int offset);
      longint beat_cycle;
      int     old_side;
      int     queued;
      int     seen;
      string  what;

      what = $sformatf("closing fetch, last beat %0d cycles before acceptance resumed", offset);
      old_side = closing_side;
      set_picture(closing_pictures[1 - old_side]);
      release_held_beat(beat_cycle);
      read_log.delete();
      start_behind_lookup(beat_cycle + offset - CLOSING_RESUME);
      closing_started();
      seen = int'(ready_rise_cycle - beat_cycle);
      if (seen >= CLOSING_FIRST && seen <= CLOSING_LAST)
        case_seen($sformatf("closing_fetch: last beat %0d cycles before acceptance resumed", seen));

      wait_fabric_quiet(CLOSING_QUIET);
      queued = queued_reads(old_side, 1'b0, what);
      if (trace)
        $display("%0d: %s: accepted at %0d, %0d bursts of the queued fetch", core_cycle, what, seen, queued);
      if (queued > 0) begin
        case_seen("closing_fetch: queued fetch read in the old field");
        if (seen < closing_made_least)
          closing_made_least = seen;
      end else begin
        case_seen("closing_fetch: queued fetch dropped");
        if (seen > closing_dropped_most)
          closing_dropped_most = seen;
      end
      open_next(queued == 0);
    endtask

    // --------------------------------------------------------------------------
    // Resets in a start with a fetch queued
    // --------------------------------------------------------------------------

    int closing_ctus = 0;

    // Write-back CTUs whose write address and data the fabric does not take,
    // so that a start waits for them. The first CTU's write address reaches
    // the port, and the others stay staged behind it.
    task automatic hold_writeback(int count);
      int waited;
      aw_ready_permille = 0;
      w_ready_permille = 0;

      // Each CTU at its own place, so a lost one is never taken for a later one
      for (int item = 0; item < count; item++) begin
        push_ctu(closing_ctus % 15, closing_ctus / 15);
        closing_ctus++;
      end
      waited = 0;
      while (wb_queue.size() > 0 || wb_presenting || !axi_awvalid) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail("closing fetch: write-back held, but no write address offered");
          finish_bench();
        end
      end
    endtask

    task automatic release_writeback();
      aw_ready_permille = 1000;
      w_ready_permille = 1000;
      b_valid_permille = 1000;
    endtask

    // START, then the cycle in which acceptance stops
    task automatic write_start(string what);
      int waited;
      start_since_core_reset = 1'b1;
      row_reads_on = 1'b0;
      reg_write(REG_CTRL, 32'h1);
      waited = 0;
      while (ready_fall_cycle < 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: acceptance did not stop after START", what));
          finish_bench();
        end
      end
    endtask

    task automatic poll_busy_clear(string what, output logic [31:0] status);
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_BUSY] && polls < 2000);
      if (status[STATUS_BUSY]) begin
        fail($sformatf("%s: STATUS %08h, BUSY still set", what, status));
        finish_bench();
      end
    endtask

    // The bookkeeping of start_picture for a start written by write_start
    function automatic void closing_enter(picture_t picture);
      running = picture;
      row_open = 1'b0;
      forget_row_reads();
      row_reads_on = 1'b1;
      core_reset_since_start = 1'b0;
      closing_started();
    endfunction

    // Core reset while the start waits for a held CTU: the start is
    // abandoned, BUSY clears, and no read follows until the next start
    task automatic closing_core_reset();
      logic [31:0] status;
      string       what;

      what = "closing fetch, core reset in a start with a fetch queued";
      set_picture(closing_pictures[1 - closing_side]);
      hold_writeback(1);
      write_start(what);
      read_log.delete();
      if (read_hold && read_hold_reached && axi_awvalid && !axi_awready)
        case_seen("closing_fetch: core reset in a start with a fetch queued");
      pulse_core_reset();
      release_writeback();
      read_hold = 1'b0;
      poll_busy_clear(what, status);
      if (status[STATUS_READY])
        fail($sformatf("%s: STATUS %08h after the reset, READY set", what, status));
      wait_fabric_quiet(CLOSING_QUIET);
      drop_optional_bursts();
      foreach (read_log[index])
        fail($sformatf("%s: read %08h after the reset, before the next start", what, read_log[index].address));

      // The registers kept the new picture, which the next start loads
      start_picture();
      closing_started();
      open_next(1'b0);
    endtask

    // Fabric reset while the start waits for two held CTUs. The first is
    // lost, and the second, still staged, is written once the crossing is
    // back. Its write responses are held, so the engine is back before the
    // start can complete and makes the queued fetch in the old field.
    task automatic closing_fab_reset_back();
      logic [31:0] status;
      logic [31:0] queued;
      picture_t    next;
      int          old_side;
      int          waited;
      bit          made;
      string       what;

      what = "closing fetch, fabric reset in a start, the crossing back before it completes";
      old_side = closing_side;
      next = closing_pictures[1 - old_side];
      set_picture(next);
      hold_writeback(2);
      write_start(what);
      read_log.delete();
      b_valid_permille = 0;
      pulse_fab_reset();
      aw_ready_permille = 1000;
      w_ready_permille = 1000;

      queued = closing_ctu(old_side, closing_column + 2, closing_row);
      made = 1'b0;
      for (waited = 0; waited < 4000 && !made; waited++) begin
        @(posedge clk_core);
        foreach (read_log[index])
          if (read_log[index].address == queued)
            made = 1'b1;
      end
      read_status(status);
      if (!status[STATUS_BUSY])
        fail($sformatf("%s: STATUS %08h, the start completed with write responses held", what, status));
      else if (made)
        case_seen("closing_fetch: fabric reset in a start, the queued fetch made before it completed");
      b_valid_permille = 1000;
      poll_busy_clear(what, status);
      closing_enter(next);
      wait_fabric_quiet(CLOSING_QUIET);
      void'(queued_reads(old_side, 1'b1, what));
      check_lost_wb();
      open_next(1'b0);
    endtask

    // Fabric reset while the start waits for one held CTU, which is lost.
    // The start completes before the crossing is back, so the queued fetch
    // is not made and no read follows until a lookup asks.
    task automatic closing_fab_reset_early();
      logic [31:0] status;
      picture_t    next;
      bit          early;
      string       what;

      what = "closing fetch, fabric reset in a start, the start completed first";
      next = closing_pictures[1 - closing_side];
      set_picture(next);
      hold_writeback(1);
      write_start(what);
      read_log.delete();
      early = 1'b0;
      fork
        begin
          wait (rst_fab_n === 1'b0);
          poll_busy_clear(what, status);
          early = rst_fab_n === 1'b0;
        end
        pulse_fab_reset(3 * FAB_RESET_CYCLES);
      join
      if (early)
        case_seen("closing_fetch: fabric reset in a start, the start completed before the crossing was back");
      release_writeback();
      closing_enter(next);
      wait_fabric_quiet(CLOSING_QUIET);
      foreach (read_log[index])
        fail($sformatf("%s: read %08h after the reset, before a lookup of the new picture", what,
                       read_log[index].address));
      check_lost_wb();
      open_next(1'b1);
    endtask

    // Configuration reset while the start waits for a held CTU: the core has
    // not loaded its copy, so the start is abandoned. Once the held fetch
    // ends, the queued fetch is made for the running picture.
    task automatic closing_cfg_reset_abandoned();
      logic [31:0] status;
      logic [31:0] queued;
      longint      beat_cycle;
      bit          made;
      string       what;

      what = "closing fetch, configuration reset in a start that is abandoned";
      set_picture(closing_pictures[1 - closing_side]);
      hold_writeback(1);
      write_start(what);
      if (read_hold && axi_awvalid && !axi_awready)
        case_seen("closing_fetch: configuration reset in a start held by write-back");
      pulse_cfg_reset();
      release_writeback();
      poll_busy_clear(what, status);
      if (!status[STATUS_READY])
        fail($sformatf("%s: STATUS %08h, READY clear after an abandoned start", what, status));
      row_reads_on = 1'b1;
      wait_writeback(what);

      // The running picture goes on and asks for the queued column
      read_log.delete();
      release_held_beat(beat_cycle);
      wait_fabric_quiet(CLOSING_QUIET);
      queued = closing_ctu(closing_side, closing_column + 2, closing_row);
      made = 1'b0;
      foreach (read_log[index])
        if (read_log[index].address == queued)
          made = 1'b1;
      if (made)
        case_seen("closing_fetch: configuration reset, start abandoned, queued fetch made for the running picture");
      else
        fail($sformatf("%s: the queued fetch of %08h was not made for the running picture", what, queued));
      push_lookup(random_range(0, LANES - 1), closing_lookup(closing_column + 2, closing_row));
      wait_answered(what);
      wait_fabric_quiet(CLOSING_QUIET);

      // The register file was reset, so the next picture is written again
      set_picture(closing_pictures[1 - closing_side]);
      start_picture();
      closing_started();
      open_next(1'b0);
    endtask

    // Configuration reset once acceptance has resumed but before STATUS has
    // shown BUSY clear. The core had loaded its copy, so the start completes
    // and the queued fetch is dropped.
    task automatic closing_cfg_reset_completed();
      logic [31:0] status;
      longint      beat_cycle;
      picture_t    next;
      int          old_side;
      int          waited;
      string       what;

      what = "closing fetch, configuration reset in a start that completes";
      old_side = closing_side;
      next = closing_pictures[1 - old_side];
      set_picture(next);
      write_start(what);
      read_log.delete();
      for (waited = 0; waited < 2000 && ready_rise_cycle < 0; waited++)
        @(posedge clk_core);
      if (ready_rise_cycle >= 0 && read_hold) begin
        case_seen("closing_fetch: configuration reset in a completed start, the last beat held");
      end else if (ready_rise_cycle < 0) begin
        fail($sformatf("%s: acceptance did not resume with the last beat held", what));
        read_hold = 1'b0;
        while (ready_rise_cycle < 0)
          @(posedge clk_core);
      end
      pulse_cfg_reset();
      poll_busy_clear(what, status);
      if (!status[STATUS_READY])
        fail($sformatf("%s: STATUS %08h, READY clear", what, status));
      closing_enter(next);
      if (read_hold)
        release_held_beat(beat_cycle);
      wait_fabric_quiet(CLOSING_QUIET);
      if (queued_reads(old_side, 1'b0, what) != 0)
        fail($sformatf("%s: the queued fetch was made", what));
      open_next(1'b1);
    endtask

    task automatic test_closing_fetch();
      case_claim("closing_fetch: start completed with the last beat of the fetch in flight held");
      for (int offset = CLOSING_FIRST; offset <= CLOSING_LAST; offset++)
        case_claim($sformatf("closing_fetch: last beat %0d cycles before acceptance resumed", offset));
      case_claim("closing_fetch: queued fetch read in the old field");
      case_claim("closing_fetch: queued fetch dropped");
      case_claim("closing_fetch: the dropped column asked for and fetched from the new field");
      case_claim("closing_fetch: core reset in a start with a fetch queued");
      case_claim("closing_fetch: fabric reset in a start, the queued fetch made before it completed");
      case_claim("closing_fetch: fabric reset in a start, the start completed before the crossing was back");
      case_claim("closing_fetch: configuration reset in a start held by write-back");
      case_claim("closing_fetch: configuration reset, start abandoned, queued fetch made for the running picture");
      case_claim("closing_fetch: configuration reset in a completed start, the last beat held");

      closing_regions[0] = add_region(32'h4000_0000, CLOSING_WIDTH, CLOSING_HEIGHT, 200, 100);
      closing_regions[1] = add_region(32'h5000_0000, CLOSING_WIDTH, CLOSING_HEIGHT, 200, 100);
      closing_pictures[0] = make_picture(CLOSING_WIDTH, CLOSING_HEIGHT, 32'h4000_0000, 32'h2000_0000,
                                         random_params());
      closing_pictures[1] = make_picture(CLOSING_WIDTH, CLOSING_HEIGHT, 32'h5000_0000, 32'h2000_0000,
                                         random_params());
      closing_side = 0;
      begin_picture(closing_pictures[0]);
      closing_calibrate();
      read_log_on = 1'b1;
      open_with_held_fetch(random_range(1, 9), random_range(0, 7));
      closing_held_start();

      // Offsets swept
      for (int offset = CLOSING_FIRST; offset <= CLOSING_LAST; offset++)
        closing_start(offset);
      $display("closing_fetch: queued fetch made from %0d cycles before acceptance resumed, dropped up to %0d",
               closing_made_least, closing_dropped_most);

      // Resets
      closing_core_reset();
      closing_fab_reset_back();
      closing_fab_reset_early();
      closing_cfg_reset_abandoned();
      closing_cfg_reset_completed();
      read_hold = 1'b0;
      read_log_on = 1'b0;
      final_checks();
    endtask

    // ==========================================================================
    // Test: back-pressure on every port, chained pictures
    // ==========================================================================

    // Stress cases, sampled at the falling edges ahead of the rising edges
    // that take them. A hold is counted in its first cycle.
    bit slots_full_seen[LANES];

    task automatic stress_cases();
      bit rsp_held_before[LANES];
      bit wb_held_before;
      bit ar_held_before;
      bit aw_held_before;
      bit w_held_before;
      bit r_paused_before;
      bit both_before;
      bit read_burst_open;
      int reads_open;
      int writes_open;
      for (int lane = 0; lane < LANES; lane++)
        rsp_held_before[lane] = 1'b0;
      wb_held_before = 1'b0;
      ar_held_before = 1'b0;
      aw_held_before = 1'b0;
      w_held_before = 1'b0;
      r_paused_before = 1'b0;
      both_before = 1'b0;
      read_burst_open = 1'b0;
      reads_open = 0;
      writes_open = 0;
      fork
        forever begin
          @(negedge clk_core);
          for (int lane = 0; lane < LANES; lane++) begin
            if (lk_rsp_valid[lane] && !lk_rsp_ready[lane] && !rsp_held_before[lane])
              case_seen("stress: response held by lk_rsp_ready low");
            rsp_held_before[lane] = lk_rsp_valid[lane] && !lk_rsp_ready[lane];
            if (rsp_ready_forced_low && outstanding_count[lane] == RESPONSE_SLOTS && lk_req_valid[lane]
                && !lk_req_ready[lane])
              slots_full_seen[lane] = 1'b1;
          end
          if (wb_valid && !wb_ready && !wb_held_before)
            case_seen("stress: write-back beat held by wb_ready low");
          wb_held_before = wb_valid && !wb_ready;
        end
        forever begin
          @(negedge clk_fab);
          if (axi_arvalid && !axi_arready && !ar_held_before)
            case_seen("stress: read address held by arready low");
          ar_held_before = axi_arvalid && !axi_arready;
          if (axi_awvalid && !axi_awready && !aw_held_before)
            case_seen("stress: write address held by awready low");
          aw_held_before = axi_awvalid && !axi_awready;
          if (axi_wvalid && !axi_wready && !w_held_before)
            case_seen("stress: write data held by wready low");
          w_held_before = axi_wvalid && !axi_wready;
          if (read_burst_open && !axi_rvalid && !r_paused_before)
            case_seen("stress: read burst paused between beats");
          r_paused_before = read_burst_open && !axi_rvalid;
          if (reads_open > 0 && writes_open > 0 && !both_before)
            case_seen("stress: refill read and write burst outstanding together");
          both_before = reads_open > 0 && writes_open > 0;

          // Bursts open after this edge
          if (axi_arvalid && axi_arready)
            reads_open++;
          if (axi_rvalid && axi_rready) begin
            read_burst_open = !axi_rlast;
            if (axi_rlast)
              reads_open--;
          end
          if (axi_awvalid && axi_awready)
            writes_open++;
          if (axi_bvalid && axi_bready)
            writes_open--;
        end
      join
    endtask

    // With lk_rsp_ready low, each lane takes requests until its 16 slots are reserved
    task automatic fill_response_slots(int row, int column);
      push_lookup(0, make_lookup(column * 128, row * 128, 3, 3));
      wait_answered("column valid before filling response slots");
      for (int lane = 0; lane < LANES; lane++)
        slots_full_seen[lane] = 1'b0;
      rsp_ready_forced_low = 1'b1;
      for (int item = 0; item < RESPONSE_SLOTS + 4; item++)
        for (int lane = 0; lane < LANES; lane++)
          lane_queue[lane].push_back(make_lookup(column * 128 + 8 * random_range(0, 13),
                                                 row * 128 + 8 * random_range(0, 13), 3, 3));
      wait_core(300);
      for (int lane = 0; lane < LANES; lane++)
        if (outstanding_count[lane] != RESPONSE_SLOTS || !presenting[lane])
          fail($sformatf("lane %0d holds %0d lookups with lk_rsp_ready low, expected %0d", lane,
                         outstanding_count[lane], RESPONSE_SLOTS));
      for (int lane = 0; lane < LANES; lane++)
        if (slots_full_seen[lane])
          case_seen("stress: request held with 16 lookups of the lane outstanding");
      rsp_ready_forced_low = 1'b0;
    endtask

    task automatic stress_picture(int width, int height, logic [31:0] col_base, logic [31:0] cur_base);
      picture_t picture;
      int       row;
      int       columns;
      picture = make_picture(width, height, col_base, cur_base, random_params());
      begin_picture(picture);
      columns = ctus_per_row(width);
      row = random_range(0, 3);
      writeback_row(row, 0, 6, columns);
      for (int phase = 0; phase < 3; phase++) begin
        random_traffic(row, random_range(0, 2), columns - 1, 24, 200);
        wait_answered("stress traffic");
        fill_response_slots(row, columns - 1);
        row = (row + 1) % ((height + 127) >> 7);
      end
      wait_answered("stress picture");
      wait_writeback("stress picture");
    endtask

    task automatic test_stress();

      // Directed cases
      case_claim("stress: request held with 16 lookups of the lane outstanding", 9 * LANES);
      case_claim("stress: response held by lk_rsp_ready low");
      case_claim("stress: write-back beat held by wb_ready low");
      case_claim("stress: read address held by arready low");
      case_claim("stress: write address held by awready low");
      case_claim("stress: write data held by wready low");
      case_claim("stress: read burst paused between beats");
      case_claim("stress: refill read and write burst outstanding together");
      fork
        stress_cases();
      join_none

      ar_ready_permille = random_range(300, 700);
      aw_ready_permille = random_range(300, 700);
      w_ready_permille = random_range(400, 800);
      r_valid_permille = random_range(500, 900);
      b_valid_permille = 500;
      read_latency = random_range(20, 120);
      write_latency = random_range(10, 60);
      rsp_ready_permille = 600;
      wb_permille = 400;
      void'(add_region(32'h1000_0000, 1024, 512, 250, 150));
      void'(add_region(32'h2000_0000, 1024, 512, 250, 150));
      void'(add_region(32'h3000_0000, 1024, 512, 250, 150));
      stress_picture(1024, 512, 32'h1000_0000, 32'h2000_0000);
      stress_picture(1024, 512, 32'h2000_0000, 32'h3000_0000);
      stress_picture(1024, 512, 32'h3000_0000, 32'h2000_0000);
      final_checks();
    endtask

    // ==========================================================================
    // Directed cases: response order, row-change turns, held lookups
    // ==========================================================================

    // A fetch still in flight at a picture start sends its remaining bursts
    // with the new picture's base, so these cases start their pictures only
    // after the window's prefetch has ended
    task automatic begin_quiet_picture(picture_t picture);
      wait_answered("before a picture start");
      wait_fabric_quiet(600);
      begin_picture(picture);
    endtask

    // C in the bank of the first position, so no second pass
    function automatic lookup_t order_lookup(int row);
      lookup_t lookup;
      do
        lookup = random_cu_inside(0, row);
      while (lookup.br_used && lookup.first_bank != lookup.center_bank);
      return lookup;
    endfunction

    // A lane's buffer sends finished responses in turn over its entries,
    // starting after the entry it last sent from the buffer, and gives a new
    // request its lowest free entry. Ten lookups held with lk_rsp_ready low
    // and then drained leave that turn between entries 2 and 9. Sixteen more
    // held the same way take entries 0 to 15 in request order, so the turn
    // sends at least entries 10 to 15 ahead of the earlier entry 2.
    task automatic overtake_setup(int lane, int row);
      rsp_ready_forced_low = 1'b1;
      for (int item = 0; item < 10; item++)
        push_lookup(lane, order_lookup(row));
      wait_accepted("response order, first batch");
      wait_core(2 * LATENCY);
      rsp_ready_permille = 1000;
      rsp_ready_forced_low = 1'b0;
      wait_answered("response order, first batch");

      rsp_ready_forced_low = 1'b1;
      for (int item = 0; item < RESPONSE_SLOTS; item++)
        push_lookup(lane, order_lookup(row));
      wait_accepted("response order, full buffer");
      wait_core(2 * LATENCY);
      if (outstanding_count[lane] == RESPONSE_SLOTS)
        case_seen("mixed: lane with all 16 response entries reserved");
      else
        fail($sformatf("response order: lane %0d holds %0d lookups with lk_rsp_ready low, expected %0d", lane,
                       outstanding_count[lane], RESPONSE_SLOTS));
      rsp_ready_forced_low = 1'b0;
    endtask

    // One lane alone in one valid column, with C in the bank of the first
    // position, so that no lookup takes a second pass and they finish in
    // request order. With lk_rsp_ready mostly low the buffer stays full, and
    // a finished response may be passed only by the other entries' turns.
    task automatic response_order(int lane, int row, int count);
      order_bound = RESPONSE_SLOTS - 1;
      overtake_setup(lane, row);
      rsp_ready_permille = 150;
      for (int item = 0; item < count; item++)
        push_lookup_paced(lane, order_lookup(row), 6);
      wait_answered("response order");
      order_bound = 0;
      rsp_ready_permille = 1000;
    endtask

    task automatic response_order_lanes();
      picture_t picture;
      void'(add_region(32'h5000_0000, 128, 1024, 300, 100));
      picture = make_picture(128, 1024, 32'h5000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      warm_columns(0, 0, 0);
      overtaken_max = 0;
      for (int lane = 0; lane < LANES; lane++)
        response_order(lane, 0, 240);
      $display("mixed: at most %0d later lookups of a lane answered ahead of one", overtaken_max);
    endtask

    // Lane first asks for two rows by turns and every other lane for one row
    // of its own. The lanes take turns to open a row, so each other lane is
    // answered before the first lane's second lookup.
    task automatic row_turns(int first, int base_row, int count);
      int seen_first;
      int row;
      warm_columns(0, 0, 0);
      answer_lanes.delete();
      log_answers = 1'b1;
      for (int item = 0; item < count; item++)
        lane_queue[first].push_back(random_cu_inside(0, base_row + (item & 1)));
      row = base_row + 2;
      for (int lane = 0; lane < LANES; lane++)
        if (lane != first) begin
          lane_queue[lane].push_back(random_cu_inside(0, row));
          row++;
        end
      row_turn_seen(first, base_row + 1);
      wait_answered("row turns", 40000);
      log_answers = 1'b0;
      row_open = 1'b0;
      seen_first = 0;
      foreach (answer_lanes[index]) begin
        if (answer_lanes[index] == first)
          seen_first++;
        else if (seen_first > 1)
          fail($sformatf("row turns: lane %0d answered after %0d row openings of lane %0d", answer_lanes[index],
                         seen_first, first));
      end
    endtask

    // Lane first offers its lookup of the second row while every other lane
    // still holds or offers its own
    task automatic row_turn_seen(int first, int second_row);
      bit others;
      for (int waited = 0; waited < 20000; waited++) begin
        @(negedge clk_core);
        if (lk_req_valid[first] && request_row(first) == second_row) begin
          others = 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            if (lane != first && !lk_req_valid[lane] && outstanding_count[lane] == 0)
              others = 1'b0;
          if (others)
            case_seen("window: row turns, a lane's second row asked for while the other lanes wait");
          return;
        end
      end
    endtask

    // A lookup that arrives while another row is wanted keeps no slot. Lane 2
    // waits for columns 7 and 8, lane 0 asks for row 1, and lane 1 sends a
    // lookup of column 0, whose slot column 8 takes over.
    task automatic held_lookup(int row);
      lookup_t lookup;
      warm_columns(row, 0, 0);
      settle_window();
      read_latency = 80;

      // Read data is held until lane 1 offers its lookup, so lane 2 still
      // waits for its columns then
      r_valid_permille = 0;
      push_lookup(2, make_lookup(7 * 128 + 112, row * 128 + 16, 4, 4));
      wait_core(40);
      lane_queue[0].push_back(make_lookup(16, (row + 1) * 128 + 8, 3, 3));
      wait_core(20);

      // Answered from row 0 once it opens again, or as a miss if column 0
      // was released while it waited
      lookup = make_lookup(40, row * 128 + 40, 3, 3);
      lookup.alternative = no_candidate();
      lookup.has_alternative = 1'b1;
      lane_queue[1].push_back(lookup);
      for (int waited = 0; waited < 20000 && !lk_req_valid[1]; waited++)
        @(negedge clk_core);
      if (lk_req_valid[1] && (lk_req_valid[0] || outstanding_count[0] > 0) && outstanding_count[2] > 0)
        case_seen("window: lookup of column 0 offered while another row waits and a refill is held");
      r_valid_permille = 1000;
      wait_answered("held lookup", 30000);
      read_latency = 4;
      row_open = 1'b0;
    endtask

    // Lane pass_lane's lookup needs C in another bank, and the next lane's
    // first position takes that bank in the same cycle. The secondary read is
    // dropped, so the lookup takes a second pass, while a lookup of another
    // row waits on a third lane. The picture is one column wide, so the
    // window fetches nothing beyond the column that each row opens with.
    localparam string PASS_CENTER = "window: second-pass lookup answered with a center bit";

    task automatic second_pass_row_change(int pass_lane, int row, int next_row);
      lookup_t pass_lookup;
      lookup_t blocker;
      lookup_t opener;
      longint  cycle;
      bit      found;
      bit      opened;
      bit      second_pass;
      int      centers;

      found = 1'b0;
      for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
        pass_lookup = cu_in_ctu(0, row, random_range(2, 6), random_range(2, 6));
        found = pass_lookup.in_picture && pass_lookup.br_used && pass_lookup.center_needed
                && pass_lookup.center_bank != pass_lookup.first_bank;
      end
      if (!found) begin
        fail($sformatf("bench: no lookup with a second pass in row %0d", row));
        return;
      end
      found = 1'b0;
      for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
        blocker = cu_in_ctu(0, row, random_range(2, 6), random_range(2, 6));
        found = blocker.in_picture && blocker.first_bank == pass_lookup.center_bank
                && (!blocker.center_needed || blocker.center_bank == blocker.first_bank);
      end
      if (!found) begin
        fail($sformatf("bench: no lookup for bank %0d in row %0d", pass_lookup.center_bank, row));
        return;
      end
      opener = random_cu_inside(0, next_row);

      cycle = core_cycle + random_range(4, 8);
      pass_lookup.present_at = cycle;
      blocker.present_at = cycle;
      opener.present_at = cycle + random_range(0, 3);
      centers = case_count.exists(PASS_CENTER) ? case_count[PASS_CENTER] : 0;
      watch_lookup(PASS_CENTER, pass_lookup, ANSWER_CENTER);
      lane_queue[pass_lane].push_back(pass_lookup);
      lane_queue[(pass_lane + 1) % LANES].push_back(blocker);
      lane_queue[(pass_lane + 2) % LANES].push_back(opener);
      for (int waited = 0; waited < 2000 && !lk_req_valid[(pass_lane + 2) % LANES]; waited++)
        @(negedge clk_core);
      opened = lk_req_valid[(pass_lane + 2) % LANES] && (lk_req_valid[pass_lane] || outstanding_count[pass_lane] > 0);
      wait_answered("second pass before a row change");

      // The secondary read was dropped when the blocker was taken in the same
      // cycle, and the second pass shows as a latency over the nominal one
      second_pass = lane_taken_cycle[pass_lane] == lane_taken_cycle[(pass_lane + 1) % LANES]
                    && lane_answered_cycle[pass_lane] - lane_taken_cycle[pass_lane] > LATENCY;
      if (second_pass && case_count[PASS_CENTER] > centers)
        case_seen("window: lookup with a dropped secondary read answered from C");
      if (second_pass && opened)
        case_seen("window: lookup of another row offered while a second pass is pending");
      row_open = 1'b0;
    endtask

    task automatic row_change_cases();
      picture_t picture;
      void'(add_region(32'h5000_0000, 128, 1024, 300, 100));
      void'(add_region(32'h6000_0000, 1280, 512, 300, 100));
      picture = make_picture(128, 1024, 32'h5000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      row_turns(0, 1, 6);
      row_turns(1, 1, 6);
      $display("window: row turns done at %0.0f ns", $realtime);
      warm_columns(0, 0, 0);
      for (int item = 0; item < 12; item++)
        second_pass_row_change(item % LANES, item % 8, (item + 1) % 8);
      $display("window: second passes before row changes done at %0.0f ns", $realtime);
      picture = make_picture(1280, 512, 32'h6000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      held_lookup(0);
      $display("window: held lookup done at %0.0f ns", $realtime);
      repeat (row_reads_checked - window_rows_checked_base)
        case_seen("window: first read of a new row after the old row's last response");
      window_rows_checked_base = row_reads_checked;
    endtask

    // ==========================================================================
    // Directed cases: refill beside booked center reads
    // ==========================================================================

    // Bank 0 takes a booked pair whose center is needed, leaves the next
    // cycle free, then takes six lookups of odd rows. The engine sends a
    // bank four entries of one row, one every four cycles, and the macro of
    // odd rows is free in two cycles of eight, so no refill entry waits 8
    // cycles and every lookup answers in exactly 14 cycles.
    lookup_t booked_lookups[$];
    lookup_t odd_lookups[$];

    // Pairs 64 wide with BR and C in even rows of bank 0, and CUs at the
    // bottom of the CTU row whose only position is in row 15 of bank 0
    task automatic booked_candidates(int column, int row);
      lookup_t lookup;
      booked_lookups.delete();
      odd_lookups.delete();
      for (int x = 0; x <= 32; x += 32)
        for (int y = 0; y <= 80; y += 16)
          for (int log2h = 5; log2h <= 6; log2h++) begin
            if (y + (1 << log2h) >= 128)
              continue;
            lookup = make_lookup(column * 128 + x, row * 128 + y, 6, log2h);
            if (lookup.booking && lookup.first_bank == 0 && lookup.center_needed
                && lookup.max_column == column && (((y + (1 << log2h)) >> 3) & 1) == 0)
              booked_lookups.push_back(lookup);
          end
      for (int k = 0; k < 4; k++) begin
        odd_lookups.push_back(make_lookup(column * 128 + 32 * k, row * 128 + 120, 3, 3));
        odd_lookups.push_back(make_lookup(column * 128 + 32 * k + 4, row * 128 + 120, 2, 3));
        odd_lookups.push_back(make_lookup(column * 128 + 32 * k, row * 128 + 124, 3, 2));
      end
      if (booked_lookups.size() == 0)
        fail($sformatf("bench: no booked pair with a needed center in column %0d", column));
    endtask

    // A booked pair needs its center only where its BR entry lacks a
    // candidate, so where the field has no such pair in the column, the BR
    // entry of the first pair is written intra before the column is fetched
    function automatic void ensure_booked_pair(int column, int row);
      lookup_t    lookup;
      lookup_t    pairs[$];
      positions_t where;
      for (int x = 0; x <= 32; x += 32)
        for (int y = 0; y <= 80; y += 16)
          for (int log2h = 5; log2h <= 6; log2h++) begin
            if (y + (1 << log2h) >= 128)
              continue;
            lookup = make_lookup(column * 128 + x, row * 128 + y, 6, log2h);
            if (!lookup.booking || lookup.first_bank != 0 || lookup.max_column != column
                || (((y + (1 << log2h)) >> 3) & 1) != 0)
              continue;
            if (lookup.center_needed)
              return;
            pairs.push_back(lookup);
          end
      if (pairs.size() == 0)
        return;
      where = positions(pairs[0].x, pairs[0].y, pairs[0].log2w, pairs[0].log2h, running.width, running.height);
      write_collocated(entry_address(running.col_base, running.width, where.br_x8, where.br_y8), 64'h0);
    endfunction

    // Holds read data until the pattern's lookups are in the unit, so the
    // refill of the column runs beside them on every seed
    task automatic release_reads_in_pattern(string what);
      int waited;
      waited = 0;
      while (lookups_in_unit() == 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: no pattern lookup taken", what));
          break;
        end
      end
      r_valid_permille = 1000;
    endtask

    bit pattern_stop = 1'b0;

    task automatic booked_pattern();
      lookup_t lookup;
      longint  cycle;
      int      lane;
      cycle = core_cycle + 16;
      lane = 0;
      while (!pattern_stop) begin
        while (cycle > core_cycle + 24)
          @(posedge clk_core);
        for (int step = 0; step < 8; step++) begin
          if (step == 1)
            continue;
          if (step == 0)
            lookup = booked_lookups[random_range(0, booked_lookups.size() - 1)];
          else
            lookup = odd_lookups[random_range(0, odd_lookups.size() - 1)];
          lookup.present_at = cycle + step;
          lookup.strict = 1'b1;
          lane_queue[lane].push_back(lookup);
          lane = (lane + 1) % LANES;
        end
        cycle += 8;
      end
    endtask

    // One lane sends a same-macro pair and then three lookups with BR in an
    // even row, so bank 0 reads its even macro in every cycle but the pair's
    // center cycle, which comes every five cycles. A free cycle that the
    // router gives on that center cycle would starve the refill.
    task automatic even_pattern(int column, int row);
      while (!pattern_stop) begin
        while (lane_queue[0].size() >= 8)
          @(posedge clk_core);
        lane_queue[0].push_back(make_lookup(column * 128, row * 128 + 16 * random_range(0, 3), 6, 6));
        for (int item = 0; item < 3; item++)
          lane_queue[0].push_back(make_lookup(column * 128 + 32 * random_range(0, 2) + 24,
                                              row * 128 + 16 * random_range(0, 6) + 8, 3, 3));
      end
    endtask

    // Until the last read burst of a column has returned
    task automatic wait_column_read(int column, int row, string what);
      logic [31:0] last;
      int          waited;
      last = ctu_address(running.col_base, running.width, column, row) + 32'(7 * 256);
      waited = 0;
      while (read_done_address != last) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: refill reads not completed", what));
          finish_bench();
        end
      end
    endtask

    task automatic refill_cases();
      picture_t picture;
      int       waited;
      bit       seen;
      void'(add_region(32'h7000_0000, 1920, 1080, 500, 100));
      picture = make_picture(1920, 1080, 32'h7000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      ensure_booked_pair(3, 2);
      ensure_booked_pair(4, 2);
      warm_columns(2, 0, 2);
      wait_column_read(4, 2, "prefetch before the booked pattern");
      wait_core(800);
      strict_count = 0;
      for (int column = 3; column <= 4; column++) begin
        push_lookup(0, make_lookup(column * 128 + 8, 2 * 128 + 8, 3, 3));
        wait_answered("column before the booked pattern");
        booked_candidates(column, 2);
        r_valid_permille = 0;
        pattern_stop = 1'b0;
        fork
          booked_pattern();
        join_none
        release_reads_in_pattern("refill beside booked pairs");
        wait_column_read(column + 2, 2, "refill beside booked pairs");
        if (booked_lookups.size() > 0 && lookups_in_unit() > 0)
          case_seen("center: booked pairs with a needed center beside the refill of a column");
        wait_core(600);
        pattern_stop = 1'b1;
        wait_answered("booked pattern");
      end
      $display("center: %0d lookups answered in exactly %0d cycles beside booked pairs and a refill", strict_count,
               LATENCY);

      // The refill of each column must finish while bank 0's even macro is
      // read in every cycle but the pairs' center cycles
      for (int column = 5; column <= 11; column += 3) begin
        push_lookup(0, make_lookup(column * 128 + 8, 2 * 128 + 8, 3, 3));
        wait_answered("column before the even pattern");
        r_valid_permille = 0;
        pattern_stop = 1'b0;
        fork
          even_pattern(column, 2);
        join_none
        release_reads_in_pattern("refill beside continuous reads");
        wait_column_read(column + 2, 2, "refill beside continuous reads");
        seen = lookups_in_unit() > 0;
        lane_queue[3].push_back(make_lookup((column + 2) * 128 + 40, 2 * 128 + 40, 3, 3));
        waited = 0;
        while ((outstanding_count[3] > 0 || lane_queue[3].size() > 0 || presenting[3]) && waited < 4000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 4000)
          fail($sformatf("center: column %0d not valid beside continuous reads", column + 2));
        else if (seen)
          case_seen("center: column refilled beside continuous even-macro reads");
        pattern_stop = 1'b1;
        wait_answered("even pattern");
      end
      $display("center: columns refilled beside continuous reads at %0.0f ns", $realtime);
    endtask

    // ==========================================================================
    // Test: idle
    // ==========================================================================

    // Idle cases, sampled at the falling edge ahead of the rising edge that
    // takes them. AXI valids last a clk_fab cycle, longer than clk_core's.
    // The window's last prefetch can still be reading when the idle window
    // opens, because settle_window may find its quiet fabric cycles in the
    // gap before that fetch. Those cycles are reported, not claimed.
    bit idle_watch = 1'b0;
    bit idle_over = 1'b0;
    int idle_active_cycles = 0;
    int idle_axi_cycles = 0;

    task automatic idle_cases();
      forever begin
        @(negedge clk_core);
        if (idle_watch && (lk_req_valid != '0 || lk_rsp_valid != '0 || wb_valid || cfg_req))
          idle_active_cycles++;
        if (idle_watch && (axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || axi_bvalid))
          idle_axi_cycles++;
        if (idle_over)
          for (int lane = 0; lane < LANES; lane++)
            if (lk_rsp_valid[lane] && lk_rsp_ready[lane])
              case_seen("idle: lookup answered after the idle window");
      end
    endtask

    task automatic test_idle();
      picture_t picture;
      real      start_ns;
      void'(add_region(32'h1000_0000, 1920, 1080, 200, 0));
      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(picture);
      warm_columns(1, 0, 1);
      settle_window();

      // The last prefetch can start after a short quiet gap between columns,
      // so the window opens only after the fabric has been quiet for longer
      // than a column's refill takes
      wait_fabric_quiet(600);

      // Directed cases
      case_claim("idle: no lookup, write-back beat, register access or AXI transfer through the idle window");
      case_claim("idle: lookup answered after the idle window", 8);
      fork
        idle_cases();
      join_none
      wait_core(200);
      start_ns = $realtime;
      idle_watch = 1'b1;
      wait_core(3000);
      idle_watch = 1'b0;
      idle_over = 1'b1;
      if (idle_active_cycles == 0 && idle_axi_cycles == 0)
        case_seen("idle: no lookup, write-back beat, register access or AXI transfer through the idle window");
      $display("FIGURE idle_start_ns %0.0f", start_ns);
      $display("FIGURE idle_end_ns %0.0f", $realtime);
      traffic_burst(1, 1, 8);
      final_checks();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  string         test_name = "workload";
  int            seed = 1;
  bench_sequence bench;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    fab_phase_ns = real'(random_range(0, 600)) / 1000.0;
    cfg_phase_ns = real'(random_range(0, 2400)) / 1000.0;
    case (test_name)
      "workload":  watchdog_ns = 30000.0;
      "mixed":     watchdog_ns = 40000.0;
      "center":    watchdog_ns = 80000.0;
      "idle":      watchdog_ns = 20000.0;
      "resets":    watchdog_ns = 60000.0;
      "registers": watchdog_ns = 100000.0;
      "queued_fetch": watchdog_ns = 40000.0;
      "closing_fetch": watchdog_ns = 200000.0;
      "sweep":     watchdog_ns = 250000.0;
      "window":    watchdog_ns = 200000.0;
      default:     watchdog_ns = 150000.0;
    endcase
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    bench = new();
    bench.check_vectors();
    registers_view = '{default: 0};
    running = '{default: 0};
    bench.release_power_up_resets();
    case (test_name)
      "workload":  bench.test_workload();
      "mixed":     bench.test_mixed();
      "center":    bench.test_center();
      "window":    bench.test_window();
      "resets":    bench.test_resets();
      "sweep":     bench.test_sweep();
      "registers": bench.test_registers();
      "stress":    bench.test_stress();
      "queued_fetch": bench.test_queued_fetch();
      "closing_fetch": bench.test_closing_fetch();
      "idle":      bench.test_idle();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
