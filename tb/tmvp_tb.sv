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
    forever #(0.625) clk_fab = ~clk_fab;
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
      if (lk_rsp_valid[lane] && rsp_ready_drive[lane])
        check_response(lane, lk_rsp_tag[lane * 6 +: 6], seen);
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
    $display("lookups: %0d accepted, %0d answered, %0d misses; CTUs: %0d closed, %0d bursts written, %0d skipped, %0d lost",
             accepted_total, answered_total, misses_answered, ctus_closed, bursts_written, bursts_skipped,
             ctus_lost);
    $display("AXI: %0d reads, %0d writes; core cycles %0d", reads_accepted, writes_accepted, core_cycle);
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

    task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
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

    task automatic test_mixed();
      picture_t picture;
      longint   start_count;
      int       measure_cycles;
      void'(add_region(32'h1000_0000, 1920, 1080, 300, 100));
      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(picture);
      warm_columns(4, 1, 2);
      generation_stop = 1'b0;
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

    // Finds a CU of the shape whose BR entry gives no candidate for some list
    // (intra when want_intra, else a long-term mismatch) while C does
    task automatic center_case(int column_low, int column_high, int row, int log2w, int log2h,
                               bit want_intra);
      lookup_t     lookup;
      positions_t  where;
      logic [63:0] entry_br;
      int          column;
      for (int attempt = 0; attempt < 400; attempt++) begin
        column = random_range(column_low, column_high);
        lookup = cu_in_ctu(column, row, log2w, log2h);
        if (!lookup.in_picture || !lookup.br_used || lookup.max_column > column_high)
          continue;
        where = positions(lookup.x, lookup.y, log2w, log2h, running.width, running.height);
        entry_br = golden_entry(where.br_x8, where.br_y8);
        if (want_intra != (entry_br == 64'h0))
          continue;
        if (!lookup.center_needed)
          continue;
        if (!lookup.expected.l0.valid && !lookup.expected.l1.valid)
          continue;
        timed_lookup(lookup);
        return;
      end
      center_cases_missing++;
    endtask

    // CUs whose BR is unused: at the CTU row's bottom, or the picture's right or bottom edge
    task automatic edge_case(int x, int y, int log2w, int log2h);
      lookup_t lookup;
      lookup = make_lookup(x, y, log2w, log2h);
      if (lookup.in_picture)
        timed_lookup(lookup);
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
            center_case(13, 14, 2, log2w, log2h, chance(500));
        end
      settle_window();

      // Bottom row of the picture, 56 lines tall
      warm_columns(8, 0, 2);
      settle_window();
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 5; log2h++) begin
          edge_case(128 + random_range(0, (128 >> log2w) - 1) * (1 << log2w), 1080 - (1 << log2h),
                    log2w, log2h);
          center_case(1, 2, 8, log2w, log2h, chance(500));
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

      // Row starting mid-picture, skipping columns on the way
      random_traffic(5, 30, 31, 24);
      random_traffic(5, 33, 34, 24);
      random_traffic(5, 37, 44, 16, 400);
      wait_answered("window: skipped columns");

      // Lookups behind the window, in columns this row never fetched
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
      random_traffic(5, 57, 59, 24);
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 6; log2h++)
          push_lookup(random_range(0, LANES - 1),
                      make_lookup(7680 - (1 << log2w), 5 * 128, log2w, log2h));
      push_lookup(0, make_lookup(7680 - 64, 5 * 128, 7, 3));
      push_lookup(1, make_lookup(7680 - 8, 5 * 128 + 64, 4, 4));
      push_lookup(2, make_lookup(59 * 128, 5 * 128, 1, 3));
      push_lookup(3, make_lookup(59 * 128, 5 * 128, 3, 0));
      wait_answered("window: right edge");

      // Last CTU row, 96 lines tall, starting at its last column
      random_traffic(33, 59, 59, 24);
      for (int log2w = 2; log2w <= 7; log2w++)
        for (int log2h = 2; log2h <= 6; log2h++)
          push_lookup(random_range(0, LANES - 1),
                      make_lookup(7680 - (1 << log2w), 4320 - (1 << log2h), log2w, log2h));
      push_lookup(0, make_lookup(7680 - 128, 4320 - 64, 7, 7));
      wait_answered("window: bottom right corner");
      random_traffic(32, 0, 3, 24);

      // Refill under full load: fast column steps on every lane
      rsp_ready_permille = 1000;
      random_traffic(10, 0, 20, 48, 200);
      wait_answered("window: refill under load");

      // Row changes back and forth
      for (int item = 0; item < 6; item++) begin
        int column;
        int row;
        column = random_range(0, 58);
        do
          row = random_range(0, 33);
        while (row == row_current || row == 20);
        random_traffic(row, column, column + 1, 8);
      end

      // Row change while lookups of the old row wait for a refill
      for (int item = 0; item < 6; item++) begin
        random_traffic(14 + item * 2, 10 + item, 10 + item, 8);
        wait_answered("window: before a row change in flight");
        random_traffic(14 + item * 2, 30 + item, 30 + item, 8);
        row_change_in_flight = 1'b1;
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

    task automatic traffic_burst(int row, int column, int count);
      for (int item = 0; item < count && !traffic_stop; item++)
        push_lookup_paced(random_range(0, LANES - 1), random_cu_inside(column, row));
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
      $display("resets: core reset with %0d lookups in flight", outstanding_count[0] + outstanding_count[1]
               + outstanding_count[2] + outstanding_count[3]);

      // A register read during the core reset is acknowledged only after it
      fork
        pulse_core_reset();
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
          pulse_cfg_reset();
          cfg_access(1'b0, REG_ID, 32'h0, value, done);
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
      traffic_burst(4, 9, 20);
      pulse_fab_reset();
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
      pulse_fab_reset();
      if (!lost_expected)
        fail("bench: fabric reset came after the drain");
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
          pulse_fab_reset();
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
      pulse_all_resets();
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
    endtask

    task automatic test_resets();
      void'(add_region(32'h1000_0000, 1920, 1080, 200, 100));
      void'(add_region(32'h2000_0000, 1920, 1080, 200, 100));
      reset_picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(reset_picture);
      ar_ready_permille = 700;
      read_latency = 20;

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

    // Configuration reset k cycles after a miss changes MISS_COUNT
    task automatic sweep_cfg_status(int offset);
      traffic_burst(1, SWEEP_COLUMN - 1, 4);
      wait_answered("before a miss");
      push_lookup(0, make_miss(0, 128 + 8, 3, 3));
      wait_answered("miss before a configuration reset");
      repeat (offset)
        @(posedge clk_cfg);
      pulse_cfg_reset();
      wait_ns(STATUS_DELAY_NS + 100);
      expect_status(STATUS_READY, 1'b1, "READY after a configuration reset");
      expect_miss_count(0);
      reg_write(REG_CLEAR, 32'h4);
      push_lookup(1, make_miss(128, 128 + 16, 3, 3));
      wait_answered("miss after a configuration reset");
      wait_ns(STATUS_DELAY_NS);
      expect_miss_count(1);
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
        wait_core(8);
        start_picture();
        wait_fabric_quiet(40);
        drop_optional_bursts();
      end else begin
        pulse_fab_reset();
        check_lost_wb();
      end
      push_ctu(random_range(0, SWEEP_COLUMN), random_range(0, 7));
      wait_writeback("after a reset in a write burst");
    endtask

    task automatic test_sweep();
      picture_t old_picture;
      picture_t new_picture;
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
      for (int offset = 0; offset < 10; offset++)
        sweep_cfg_status(offset);
      $display("sweep: configuration reset in a status transfer done at %0.0f ns", $realtime);
      set_picture(old_picture);
      start_picture();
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

      // Reset values, ID and unmapped addresses
      for (int item = 0; item <= 8; item++)
        reg_check(8'(item * 4));
      expect_miss_count(0);
      read_status(status);
      if (status != 0)
        fail($sformatf("STATUS reads %08h after reset", status));
      for (int item = 0; item < 5; item++) begin
        address = (item == 0) ? 8'h24 : (item == 1) ? 8'h3C : (item == 2) ? 8'h40 : (item == 3) ? 8'h80 : 8'hFC;
        reg_write(address, 32'hFFFF_FFFF);
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("unmapped register %02h reads %08h", address, value));
      end

      // Addresses that are not word aligned are unmapped
      reg_write(REG_PIC_SIZE, 32'h0123_0456);
      for (int item = 0; item < 4; item++) begin
        address = (item == 0) ? 8'h09 : (item == 1) ? 8'h0A : (item == 2) ? 8'h0B : 8'h21;
        reg_write(address, 32'hFFFF_FFFF);
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("register address %02h reads %08h", address, value));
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
      start_since_core_reset = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      read_status(status);
      if (!status[STATUS_BUSY] || !status[STATUS_READY])
        fail($sformatf("STATUS %08h right after START with a drain in flight: BUSY or READY clear", status));
      held_params = random_params();
      start_ns = $realtime;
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

      lookups_across_start(first);

      // AXI error response, then OKAY ones after the clear
      bresp_error_next = 1;
      axi_error_expected = 1'b1;
      push_ctu(4, 0);
      wait_writeback("write error");
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b1, "AXI_ERR after SLVERR");
      reg_write(REG_CLEAR, 32'h2);
      axi_error_expected = 1'b0;
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR after CLEAR");
      push_ctu(5, 0);
      wait_writeback("write after the clear");
      wait_ns(STATUS_DELAY_NS);
      expect_status(STATUS_AXI_ERR, 1'b0, "AXI_ERR after an OKAY response following CLEAR");

      // START while lookups wait for a refill: they finish in the old picture
      random_traffic(0, 9, 9, 12);
      wait_accepted("lookups waiting for a refill");
      set_picture(second);
      start_picture(1'b1);
      random_traffic(0, 0, 1, 16);

      fetch_across_start();
      final_checks();
    endtask

    // START while a prefetch is still reading. Its bursts stay in the old
    // field, and the new picture's fetches read the new one.
    task automatic fetch_across_start();
      picture_t old_picture;
      picture_t new_picture;
      int       old_region;
      int       new_region;
      int       waited;

      wait_answered("before the fetch across a start");
      wait_writeback("before the fetch across a start");
      wait_fabric_quiet(600);
      old_region = add_region(32'h4000_0000, 1920, 1080, 200, 100);
      new_region = add_region(32'h5000_0000, 1920, 1080, 200, 100);
      old_picture = make_picture(1920, 1080, 32'h4000_0000, 32'h2000_0000, random_params());
      new_picture = make_picture(1920, 1080, 32'h5000_0000, 32'h2000_0000, random_params());
      begin_picture(old_picture);

      // Slow read addresses, so a fetch spans many register accesses
      fetch_regions = '{old_region, new_region};
      fetch_read_index = 0;
      fetch_order_check = 1'b1;
      ar_ready_permille = 30;
      push_lookup(0, make_lookup(3 * 128 + 16, 128 + 8, 3, 3));
      wait_answered("lookup before the fetch across a start");
      set_picture(new_picture);

      // START while the prefetches read
      waited = 0;
      while (fetch_read_index < 2 || fetch_read_index > 5) begin
        @(posedge clk_fab);
        waited++;
        if (waited > 20000) begin
          fail("fetch across a start: no prefetch in flight");
          finish_bench();
        end
      end
      start_picture(1'b1);

      // The case is void unless an old fetch still has bursts to issue
      if (fetch_read_index < 1 || fetch_read_index > 5 || find_region(fetch_ctu_base) != old_region)
        fail($sformatf("fetch across a start: no old fetch in flight at the start (burst %0d of %08h)",
                       fetch_read_index, fetch_ctu_base));
      $display("registers: picture start at burst %0d of the fetch of %08h", fetch_read_index, fetch_ctu_base);
      fetch_new_after = fetches_started;
      fetch_new_region = new_region;

      // New picture, from its own field
      push_lookup(1, make_lookup(6 * 128 + 16, 128 + 8, 3, 3));
      push_lookup(2, make_lookup(7 * 128 + 40, 128 + 24, 3, 3));
      wait_answered("lookups after the fetch across a start");
      ar_ready_permille = 1000;
      wait_fabric_quiet(600);
      if (fetch_read_index != 0)
        fail($sformatf("fetch across a start: a fetch stopped after burst %0d", fetch_read_index));
      if (fetches_started <= fetch_new_after)
        fail("fetch across a start: the new picture fetched nothing");
      fetch_order_check = 1'b0;
      fetch_new_region = -1;
    endtask

    // ==========================================================================
    // Test: back-pressure on every port, chained pictures
    // ==========================================================================

    // With lk_rsp_ready low, each lane takes requests until its 16 slots are reserved
    task automatic fill_response_slots(int row, int column);
      push_lookup(0, make_lookup(column * 128, row * 128, 3, 3));
      wait_answered("column valid before filling response slots");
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

    // One lane alone in one valid column, with C in the bank of the first
    // position, so that no lookup takes a second pass and they finish in
    // request order. With lk_rsp_ready mostly low the buffer stays full, and
    // a finished response may be passed only by the other entries' turns.
    task automatic response_order(int lane, int row, int count);
      lookup_t lookup;
      rsp_ready_permille = 150;
      order_bound = RESPONSE_SLOTS - 1;
      for (int item = 0; item < count; item++) begin
        do
          lookup = random_cu_inside(0, row);
        while (lookup.br_used && lookup.first_bank != lookup.center_bank);
        push_lookup_paced(lane, lookup, 6);
      end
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

    // A lookup that arrives while another row is wanted keeps no slot. Lane 2
    // waits for columns 7 and 8, lane 0 asks for row 1, and lane 1 sends a
    // lookup of column 0, whose slot column 8 takes over.
    task automatic held_lookup(int row);
      lookup_t lookup;
      warm_columns(row, 0, 0);
      settle_window();
      read_latency = 80;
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
      wait_answered("held lookup", 30000);
      read_latency = 4;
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
      picture = make_picture(1280, 512, 32'h6000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      held_lookup(0);
      $display("window: held lookup done at %0.0f ns", $realtime);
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
      void'(add_region(32'h7000_0000, 1920, 1080, 500, 100));
      picture = make_picture(1920, 1080, 32'h7000_0000, 32'h2000_0000, random_params());
      begin_quiet_picture(picture);
      warm_columns(2, 0, 2);
      wait_column_read(4, 2, "prefetch before the booked pattern");
      wait_core(800);
      strict_count = 0;
      for (int column = 3; column <= 4; column++) begin
        push_lookup(0, make_lookup(column * 128 + 8, 2 * 128 + 8, 3, 3));
        wait_answered("column before the booked pattern");
        booked_candidates(column, 2);
        pattern_stop = 1'b0;
        fork
          booked_pattern();
        join_none
        wait_column_read(column + 2, 2, "refill beside booked pairs");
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
        pattern_stop = 1'b0;
        fork
          even_pattern(column, 2);
        join_none
        wait_column_read(column + 2, 2, "refill beside continuous reads");
        lane_queue[3].push_back(make_lookup((column + 2) * 128 + 40, 2 * 128 + 40, 3, 3));
        waited = 0;
        while ((outstanding_count[3] > 0 || lane_queue[3].size() > 0 || presenting[3]) && waited < 4000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 4000)
          fail($sformatf("center: column %0d not valid beside continuous reads", column + 2));
        pattern_stop = 1'b1;
        wait_answered("even pattern");
      end
      $display("center: columns refilled beside continuous reads at %0.0f ns", $realtime);
    endtask

    // ==========================================================================
    // Test: idle
    // ==========================================================================

    task automatic test_idle();
      picture_t picture;
      real      start_ns;
      void'(add_region(32'h1000_0000, 1920, 1080, 200, 0));
      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
      begin_picture(picture);
      warm_columns(1, 0, 1);
      settle_window();
      wait_core(200);
      start_ns = $realtime;
      wait_core(3000);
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
      "idle":      bench.test_idle();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
