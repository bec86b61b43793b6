// ----------------------------------------------------------------------------
// tmvp_router.sv : lookup lanes, window and bank routing
// ----------------------------------------------------------------------------

module tmvp_router
  import tmvp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Picture control
  input  logic                          lookup_enable,
  input  logic                          picture_start,
  input  logic [13:0]                   pic_width,
  input  logic [13:0]                   pic_height,
  output logic                          lookups_idle,
  output logic [2:0]                    miss_count_inc,
  output logic [BANKS-1:0]              bank_clock_request,

  // Lookup requests
  input  logic [LANES-1:0]              lk_req_valid,
  output logic [LANES-1:0]              lk_req_ready,
  input  logic [LANES*POS_BITS-1:0]     lk_req_x,
  input  logic [LANES*POS_BITS-1:0]     lk_req_y,
  input  logic [LANES*3-1:0]            lk_req_log2w,
  input  logic [LANES*3-1:0]            lk_req_log2h,
  input  logic [LANES*TAG_BITS-1:0]     lk_req_tag,

  // Lookup responses
  output logic [LANES-1:0]              lk_rsp_valid,
  input  logic [LANES-1:0]              lk_rsp_ready,
  output logic [LANES*TAG_BITS-1:0]     lk_rsp_tag,
  output logic [LANES-1:0]              lk_rsp_l0_valid,
  output logic [LANES-1:0]              lk_rsp_l0_center,
  output logic [LANES*MV_BITS-1:0]      lk_rsp_l0_mvx,
  output logic [LANES*MV_BITS-1:0]      lk_rsp_l0_mvy,
  output logic [LANES-1:0]              lk_rsp_l1_valid,
  output logic [LANES-1:0]              lk_rsp_l1_center,
  output logic [LANES*MV_BITS-1:0]      lk_rsp_l1_mvx,
  output logic [LANES*MV_BITS-1:0]      lk_rsp_l1_mvy,

  // Bank lookup ports, bank b at slice b
  output logic [BANKS-1:0]              lk_valid,
  output logic [BANKS*TICKET_BITS-1:0]  lk_ticket,
  output logic [BANKS*3-1:0]            lk_a_slot,
  output logic [BANKS*4-1:0]            lk_a_row,
  output logic [BANKS*2-1:0]            lk_a_col,
  output logic [BANKS-1:0]              lk_a_center,
  output logic [BANKS-1:0]              lk_b_valid,
  output logic [BANKS*3-1:0]            lk_b_slot,
  output logic [BANKS*4-1:0]            lk_b_row,
  output logic [BANKS*2-1:0]            lk_b_col,

  // Bank results
  input  logic [BANKS-1:0]              rs_valid,
  input  logic [BANKS*TICKET_BITS-1:0]  rs_ticket,
  input  logic [BANKS-1:0]              rs_l0_valid,
  input  logic [BANKS-1:0]              rs_l0_center,
  input  logic [BANKS*MV_BITS-1:0]      rs_l0_mvx,
  input  logic [BANKS*MV_BITS-1:0]      rs_l0_mvy,
  input  logic [BANKS-1:0]              rs_l1_valid,
  input  logic [BANKS-1:0]              rs_l1_center,
  input  logic [BANKS*MV_BITS-1:0]      rs_l1_mvx,
  input  logic [BANKS*MV_BITS-1:0]      rs_l1_mvy,
  input  logic [BANKS-1:0]              rs_refill_wait,

  // Refill requests to the memory engine
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [2:0]                    fetch_slot,
  output logic [CTU_BITS-1:0]           fetch_ctu_x,
  output logic [CTU_BITS-1:0]           fetch_ctu_y,
  input  logic                          fetch_done,
  input  logic [2:0]                    fetch_done_slot,
  input  logic                          fetch_abandon,
  input  logic [2:0]                    fetch_abandon_slot
);

  localparam int INDEX_BITS = 4;
  localparam int LIST_WIDTH = 2 + 2 * MV_BITS;

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          slot_held;
  logic [SLOTS*CTU_BITS-1:0] slot_column;
  logic [CTU_BITS-1:0]       low_column;
  logic [CTU_BITS-1:0]       window_row;
  logic                      row_started;
  logic                      window_reset;
  logic                      release_valid;
  logic [2:0]                release_slot;
  logic                      change_wanted;
  logic                      fetch_valid_q;
  logic [SLOTS-1:0]          issue_slots;
  logic [SLOTS-1:0]          second_slots;
  logic                      inflight;

  // ==========================================================================
  // Picture room
  // ==========================================================================

  // Picture size less the CU size, signed, per log2 size, taken at a picture
  // start; log2 sizes 0 and 1 are answered empty and read zeros here
  logic [6*15-1:0] width_limit;
  logic [6*15-1:0] height_limit;
  logic [8*15-1:0] width_room;
  logic [8*15-1:0] height_room;

  always_ff @(posedge clk) begin
    if (picture_start) begin
      for (int k = 0; k < 6; k++) begin
        width_limit[k*15 +: 15] <= {1'b0, pic_width} - 15'(4 << k);
        height_limit[k*15 +: 15] <= {1'b0, pic_height} - 15'(4 << k);
      end
    end
  end

  assign width_room = {width_limit, 30'd0};
  assign height_room = {height_limit, 30'd0};

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]            req_ready;
  logic [LANES-1:0]            req_accept;
  logic [LANES*INDEX_BITS-1:0] alloc_index;
  logic [LANES-1:0]            alloc_space;
  logic [LANES-1:0]            first_grant;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            s2_valid;
  logic [LANES-1:0]            s2_null;
  logic [LANES-1:0]            s2_current;
  logic [LANES-1:0]            s2_held;
  logic [LANES-1:0]            s2_hit;
  logic [LANES-1:0]            s2_miss;
  logic [LANES-1:0]            s2_done;
  logic [LANES*INDEX_BITS-1:0] s2_index;
  logic [LANES*CTU_BITS-1:0]   s2_row;
  logic [LANES*CTU_BITS-1:0]   s2_first_column;
  logic [LANES*CTU_BITS-1:0]   s2_center_column;
  logic [LANES*2-1:0]          s2_first_bank;
  logic [LANES*4-1:0]          s2_first_row;
  logic [LANES*2-1:0]          s2_first_col;
  logic [LANES-1:0]            s2_first_center;
  logic [LANES*2-1:0]          s2_center_bank;
  logic [LANES*4-1:0]          s2_center_row;
  logic [LANES*2-1:0]          s2_center_col;
  logic [LANES-1:0]            s2_pair;
  logic [LANES-1:0]            s2_same_parity;
  logic [LANES-1:0]            s2_split;

  logic [LANES*3-1:0]          s2_first_slot;
  logic [LANES*3-1:0]          s2_center_slot;
  logic [LANES-1:0]            lane_live;
  logic [LANES-1:0]            first_valid;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tmvp_router_lane #(
      .INDEX_BITS (INDEX_BITS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .req_valid        (lk_req_valid[i]),
      .req_ready        (req_ready[i]),
      .req_x            (lk_req_x[i*POS_BITS +: POS_BITS]),
      .req_y            (lk_req_y[i*POS_BITS +: POS_BITS]),
      .req_log2w        (lk_req_log2w[i*3 +: 3]),
      .req_log2h        (lk_req_log2h[i*3 +: 3]),
      .req_accept       (req_accept[i]),
      .lookup_enable    (lookup_enable),
      .width_room       (width_room),
      .height_room      (height_room),
      .alloc_index      (alloc_index[i*INDEX_BITS +: INDEX_BITS]),
      .alloc_space      (alloc_space[i]),
      .slot_valid       (slot_valid),
      .slot_held        (slot_held),
      .slot_column      (slot_column),
      .low_column      (low_column),
      .window_row       (window_row),
      .row_started      (row_started),
      .window_reset     (window_reset),
      .change_wanted    (change_wanted),
      .release_valid    (release_valid),
      .release_slot     (release_slot),
      .issue            (first_grant[i]),
      .busy             (lane_busy[i]),
      .s2_valid         (s2_valid[i]),
      .s2_null          (s2_null[i]),
      .s2_current       (s2_current[i]),
      .s2_held          (s2_held[i]),
      .s2_hit           (s2_hit[i]),
      .s2_miss          (s2_miss[i]),
      .s2_done          (s2_done[i]),
      .s2_index         (s2_index[i*INDEX_BITS +: INDEX_BITS]),
      .s2_row           (s2_row[i*CTU_BITS +: CTU_BITS]),
      .s2_first_column  (s2_first_column[i*CTU_BITS +: CTU_BITS]),
      .s2_center_column (s2_center_column[i*CTU_BITS +: CTU_BITS]),
      .s2_first_bank    (s2_first_bank[i*2 +: 2]),
      .s2_first_row     (s2_first_row[i*4 +: 4]),
      .s2_first_col     (s2_first_col[i*2 +: 2]),
      .s2_first_center  (s2_first_center[i]),
      .s2_center_bank   (s2_center_bank[i*2 +: 2]),
      .s2_center_row    (s2_center_row[i*4 +: 4]),
      .s2_center_col    (s2_center_col[i*2 +: 2]),
      .s2_pair          (s2_pair[i]),
      .s2_same_parity   (s2_same_parity[i]),
      .s2_split         (s2_split[i])
    );

    assign s2_first_slot[i*3 +: 3] = s2_first_column[i*CTU_BITS +: 3];
    assign s2_center_slot[i*3 +: 3] = s2_center_column[i*CTU_BITS +: 3];
  end

  assign lane_live = s2_valid & ~s2_null;
  assign first_valid = lane_live & s2_hit & ~s2_held;

  // ==========================================================================
  // Window instance
  // ==========================================================================

  tmvp_window u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .picture_start      (picture_start),
    .lookup_enable      (lookup_enable),
    .pic_width          (pic_width),
    .lane_live          (lane_live),
    .lane_current       (s2_current),
    .lane_held          (s2_held),
    .lane_row           (s2_row),
    .lane_first_column  (s2_first_column),
    .lane_center_column (s2_center_column),
    .issue_slots        (issue_slots),
    .second_slots       (second_slots),
    .inflight           (inflight),
    .slot_valid         (slot_valid),
    .slot_held          (slot_held),
    .slot_column        (slot_column),
    .low_column        (low_column),
    .window_row         (window_row),
    .row_started        (row_started),
    .window_reset       (window_reset),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .change_wanted      (change_wanted),
    .fetch_valid        (fetch_valid_q),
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
  // Arbitration and issue
  // ==========================================================================

  logic [LANES-1:0]            second_valid;
  logic [LANES-1:0]            second_select;
  logic [LANES*INDEX_BITS-1:0] second_index;
  logic [LANES*2-1:0]          second_bank;
  logic [LANES*3-1:0]          second_slot;
  logic [LANES*4-1:0]          second_row;
  logic [LANES*2-1:0]          second_col;
  logic [LANES-1:0]            second_grant;
  logic [LANES*SLOTS-1:0]      lane_second_slots;
  logic [LANES-1:0]            second_busy;
  logic [BANKS-1:0]            bank_busy;

  tmvp_router_issue #(
    .INDEX_BITS (INDEX_BITS)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .second_valid   (second_valid),
    .second_select  (second_select),
    .second_index   (second_index),
    .second_bank    (second_bank),
    .second_slot    (second_slot),
    .second_row     (second_row),
    .second_col     (second_col),
    .second_grant   (second_grant),
    .first_valid    (first_valid),
    .first_index    (s2_index),
    .first_bank     (s2_first_bank),
    .first_slot     (s2_first_slot),
    .first_row      (s2_first_row),
    .first_col      (s2_first_col),
    .first_center   (s2_first_center),
    .pair           (s2_pair),
    .same_parity    (s2_same_parity),
    .split          (s2_split),
    .center_bank    (s2_center_bank),
    .center_slot    (s2_center_slot),
    .center_row     (s2_center_row),
    .center_col     (s2_center_col),
    .first_grant    (first_grant),
    .lk_valid       (lk_valid),
    .lk_ticket      (lk_ticket),
    .lk_a_slot      (lk_a_slot),
    .lk_a_row       (lk_a_row),
    .lk_a_col       (lk_a_col),
    .lk_a_center    (lk_a_center),
    .lk_b_valid     (lk_b_valid),
    .lk_b_slot      (lk_b_slot),
    .lk_b_row       (lk_b_row),
    .lk_b_col       (lk_b_col),
    .rs_refill_wait (rs_refill_wait),
    .bank_busy      (bank_busy),
    .issue_slots    (issue_slots)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [LANES-1:0]              resp_valid;
  logic [LANES*2-1:0]            resp_class;
  logic [LANES*INDEX_BITS-1:0]   resp_index;
  logic [LANES*2*LIST_WIDTH-1:0] resp_lists;
  logic                          resp_partial;

  tmvp_router_return #(
    .INDEX_BITS (INDEX_BITS),
    .LIST_WIDTH (LIST_WIDTH)
  ) u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (lk_valid),
    .issue_ticket (lk_ticket),
    .rs_valid     (rs_valid),
    .rs_ticket    (rs_ticket),
    .rs_l0_valid  (rs_l0_valid),
    .rs_l0_center (rs_l0_center),
    .rs_l0_mvx    (rs_l0_mvx),
    .rs_l0_mvy    (rs_l0_mvy),
    .rs_l1_valid  (rs_l1_valid),
    .rs_l1_center (rs_l1_center),
    .rs_l1_mvx    (rs_l1_mvx),
    .rs_l1_mvy    (rs_l1_mvy),
    .resp_valid   (resp_valid),
    .resp_class   (resp_class),
    .resp_index   (resp_index),
    .resp_lists   (resp_lists),
    .resp_partial (resp_partial)
  );

  // ==========================================================================
  // Response buffers
  // ==========================================================================

  logic [LANES-1:0]              rsp_valid;
  logic [LANES*2*LIST_WIDTH-1:0] rsp_lists;

  for (genvar i = 0; i < LANES; i++) begin : g_buffer
    tmvp_rsp_buffer #(
      .INDEX_BITS (INDEX_BITS),
      .LIST_WIDTH (LIST_WIDTH)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .accept         (req_accept[i]),
      .accept_tag     (lk_req_tag[i*TAG_BITS +: TAG_BITS]),
      .alloc_index    (alloc_index[i*INDEX_BITS +: INDEX_BITS]),
      .alloc_space    (alloc_space[i]),
      .position_write (s2_valid[i]),
      .position_index (s2_index[i*INDEX_BITS +: INDEX_BITS]),
      .position_bank  (s2_center_bank[i*2 +: 2]),
      .position_slot  (s2_center_slot[i*3 +: 3]),
      .position_row   (s2_center_row[i*4 +: 4]),
      .position_col   (s2_center_col[i*2 +: 2]),
      .empty_done     (s2_done[i]),
      .empty_index    (s2_index[i*INDEX_BITS +: INDEX_BITS]),
      .resp_valid     (resp_valid[i]),
      .resp_class     (resp_class[i*2 +: 2]),
      .resp_index     (resp_index[i*INDEX_BITS +: INDEX_BITS]),
      .resp_lists     (resp_lists[i*2*LIST_WIDTH +: 2*LIST_WIDTH]),
      .second_valid   (second_valid[i]),
      .second_select  (second_select[i]),
      .second_index   (second_index[i*INDEX_BITS +: INDEX_BITS]),
      .second_bank    (second_bank[i*2 +: 2]),
      .second_slot    (second_slot[i*3 +: 3]),
      .second_row     (second_row[i*4 +: 4]),
      .second_col     (second_col[i*2 +: 2]),
      .second_taken   (second_grant[i]),
      .second_slots   (lane_second_slots[i*SLOTS +: SLOTS]),
      .second_busy    (second_busy[i]),
      .rsp_valid      (rsp_valid[i]),
      .rsp_ready      (lk_rsp_ready[i]),
      .rsp_tag        (lk_rsp_tag[i*TAG_BITS +: TAG_BITS]),
      .rsp_lists      (rsp_lists[i*2*LIST_WIDTH +: 2*LIST_WIDTH])
    );

    assign {lk_rsp_l1_valid[i], lk_rsp_l1_center[i],
            lk_rsp_l1_mvx[i*MV_BITS +: MV_BITS], lk_rsp_l1_mvy[i*MV_BITS +: MV_BITS],
            lk_rsp_l0_valid[i], lk_rsp_l0_center[i],
            lk_rsp_l0_mvx[i*MV_BITS +: MV_BITS], lk_rsp_l0_mvy[i*MV_BITS +: MV_BITS]}
           = rsp_lists[i*2*LIST_WIDTH +: 2*LIST_WIDTH];
  end

  always_comb begin
    second_slots = '0;
    for (int i = 0; i < LANES; i++) begin
      second_slots = second_slots | lane_second_slots[i*SLOTS +: SLOTS];
    end
  end

  // Ready and valid are low from the first cycle of a reset
  assign lk_req_ready = req_ready & {LANES{rst_n}};
  assign lk_rsp_valid = rsp_valid & {LANES{rst_n}};
  assign fetch_valid = fetch_valid_q && rst_n;

  // ==========================================================================
  // Status to the top
  // ==========================================================================

  logic [LANES-1:0] lane_miss;
  logic [BANKS-1:0] lane_bank_want;

  assign lane_miss = s2_valid & ~s2_null & s2_miss;
  assign inflight = (bank_busy != '0) || resp_partial || (second_busy != '0);

  // Idle also covers the input registers, a ready port and a refill request
  // not yet taken, so that a picture start never meets one of them
  assign lookups_idle = !inflight
                     && (lane_busy == '0)
                     && (req_ready == '0)
                     && !fetch_valid_q;

  always_comb begin
    miss_count_inc = '0;
    for (int i = 0; i < LANES; i++) begin
      miss_count_inc = miss_count_inc + 3'(lane_miss[i]);
    end
  end

  // Banks that a lookup in a second stage or a second-pass register will use
  always_comb begin
    lane_bank_want = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_live[i]) begin
        lane_bank_want[s2_first_bank[i*2 +: 2]] = 1'b1;
        if (s2_split[i]) begin
          lane_bank_want[s2_center_bank[i*2 +: 2]] = 1'b1;
        end
      end
      if (second_valid[i]) begin
        lane_bank_want[second_bank[i*2 +: 2]] = 1'b1;
      end
    end
  end

  assign bank_clock_request = bank_busy | lane_bank_want;

endmodule
