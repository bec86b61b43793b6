// ----------------------------------------------------------------------------
// tmvp_window.sv : collocated column window and refill requests
// ----------------------------------------------------------------------------

module tmvp_window
  import tmvp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Picture
  input  logic                      picture_start,
  input  logic                      lookup_enable,
  input  logic [13:0]               pic_width,

  // Lookups in the lanes' second stage
  input  logic [LANES-1:0]          lane_live,
  input  logic [LANES-1:0]          lane_current,
  input  logic [LANES-1:0]          lane_held,
  input  logic [LANES*CTU_BITS-1:0] lane_row,
  input  logic [LANES*CTU_BITS-1:0] lane_first_column,
  input  logic [LANES*CTU_BITS-1:0] lane_center_column,

  // Slot use beyond the lanes
  input  logic [SLOTS-1:0]          issue_slots,
  input  logic [SLOTS-1:0]          second_slots,
  input  logic                      inflight,

  // Window view for the lanes
  output logic [SLOTS-1:0]          slot_valid,
  output logic [SLOTS-1:0]          slot_held,
  output logic [SLOTS*CTU_BITS-1:0] slot_column,
  output logic [CTU_BITS-1:0]       low_column,
  output logic [CTU_BITS-1:0]       window_row,
  output logic                      row_started,
  output logic                      window_reset,
  output logic                      release_valid,
  output logic [2:0]                release_slot,
  output logic                      change_wanted,

  // Refill requests to the memory engine
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [2:0]                fetch_slot,
  output logic [CTU_BITS-1:0]       fetch_ctu_x,
  output logic [CTU_BITS-1:0]       fetch_ctu_y,
  input  logic                      fetch_done,
  input  logic [2:0]                fetch_done_slot,
  input  logic                      fetch_abandon,
  input  logic [2:0]                fetch_abandon_slot
);

  // Cycles a slot stays in use after an issue register reads it: the bank's
  // reads, its latency and the response register that starts a second pass
  localparam int USE_HOLD = BANK_LATENCY + 1;
  localparam int USE_BITS = $clog2(USE_HOLD + 1);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  // A stale slot is fetching a column that a row change dropped; it turns
  // invalid when that fetch ends
  logic [SLOTS-1:0]    fetching;
  logic [SLOTS-1:0]    ready;
  logic [SLOTS-1:0]    stale;
  logic [CTU_BITS-1:0] column [SLOTS];
  logic [USE_BITS-1:0] use_timer [SLOTS];

  logic [CTU_BITS-1:0] high_column;
  logic [6:0]          last_column;
  logic                fetch_valid_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = ready[s];
      slot_held[s] = (ready[s] || fetching[s]) && !stale[s];
      slot_column[s*CTU_BITS +: CTU_BITS] = column[s];
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start) begin
      last_column <= 7'((pic_width - 14'd1) >> CTU_LOG2);
    end
  end

  // ==========================================================================
  // Row change
  // ==========================================================================

  // A lookup of the current row that reached its lane's window check while
  // another row was wanted is held there: it keeps no slot and does not
  // raise h. The active ones, which were waiting before, are served first,
  // and the row changes once none of them is left in a lane or in the banks.
  logic [LANES-1:0]    lane_other;
  logic [LANES-1:0]    lane_active;
  logic                change_go;
  logic [1:0]          change_lane;
  logic [1:0]          change_first;
  logic                reset_settle;

  assign lane_other = lane_live & ~lane_current;
  assign lane_active = lane_live & lane_current & ~lane_held;

  // The lanes take their row status again in the cycle after a reset of
  // the window, so nothing is wanted in that cycle
  assign change_wanted = (lane_other != '0) && !reset_settle;
  assign change_go = change_wanted && (lane_active == '0) && !inflight;
  assign window_reset = change_go || picture_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_settle <= 1'b0;
    end else begin
      reset_settle <= window_reset;
    end
  end

  // The lane that opens the next row is taken round-robin, so that with
  // three rows asked for at once none waits behind the other two for ever
  always_comb begin
    change_lane = change_first;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_other[2'(change_first + 2'(k))]) begin
        change_lane = change_first + 2'(k);
      end
    end
  end

  // ==========================================================================
  // Highest column of the row
  // ==========================================================================

  // The lanes' maximum is taken over two cycles; a later h only delays a
  // prefetch or a miss answer. The pairs restart with a new row.
  logic [CTU_BITS-1:0] lane_need [LANES];
  logic [CTU_BITS-1:0] pair_high [2];
  logic [CTU_BITS-1:0] lanes_high;
  logic                high_raise;
  logic                high_moved;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_need[i] = lane_active[i] ? lane_first_column[i*CTU_BITS +: CTU_BITS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (window_reset) begin
        pair_high[p] <= '0;
      end else begin
        pair_high[p] <= (lane_need[2*p] > lane_need[2*p+1]) ? lane_need[2*p] : lane_need[2*p+1];
      end
    end
  end

  assign lanes_high = (pair_high[0] > pair_high[1]) ? pair_high[0] : pair_high[1];
  assign high_raise = lanes_high > high_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_started <= 1'b0;
      change_first <= 2'd0;
    end else if (picture_start) begin
      row_started <= 1'b0;
    end else if (change_go) begin
      row_started <= 1'b1;
      change_first <= change_lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (change_go) begin
      window_row <= lane_row[change_lane*CTU_BITS +: CTU_BITS];
      high_column <= lane_first_column[change_lane*CTU_BITS +: CTU_BITS];
    end else if (high_raise) begin
      high_column <= lanes_high;
    end
  end

  // Values that follow h load a cycle after it moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_moved <= 1'b1;
    end else begin
      high_moved <= change_go || high_raise || picture_start;
    end
  end

  // Lookups below h-1 that no slot holds are misses. The bound follows h a
  // cycle late, which only delays a miss answer, and restarts at zero with
  // a new row so that the old row's bound never applies to it.
  always_ff @(posedge clk) begin
    if (change_go) begin
      low_column <= '0;
    end else if (high_moved) begin
      low_column <= (high_column == '0) ? '0 : high_column - 1'b1;
    end
  end

  // ==========================================================================
  // Refill choice
  // ==========================================================================

  // Oldest column of h-1 .. min(h+2, last) that no slot holds, chosen a
  // cycle ahead. A choice made across any change of slot state, or from
  // candidates that h has left behind, is dropped, and none is fetched in
  // the cycle after h moves.
  logic [6:0]          candidate [4];
  logic [3:0]          candidate_ok;
  logic [3:0]          missing;
  logic [CTU_BITS-1:0] oldest_column;
  logic                oldest_found;
  logic                target_valid;
  logic [CTU_BITS-1:0] target_column;
  logic [2:0]          target_slot;
  logic [CTU_BITS-1:0] target_present;
  logic                target_in_use;
  logic                target_free;
  logic                slots_change;
  logic                fetch_start;

  always_ff @(posedge clk) begin
    if (high_moved) begin
      for (int k = 0; k < 4; k++) begin
        candidate[k] <= {1'b0, high_column} + 7'(k) - 7'd1;
        candidate_ok[k] <= ((k != 0) || (high_column != '0))
                        && (({1'b0, high_column} + 7'(k) - 7'd1) <= last_column);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] slot;

      slot = candidate[k][2:0];
      missing[k] = candidate_ok[k]
                && !(slot_held[slot] && (column[slot] == candidate[k][CTU_BITS-1:0]));
    end
  end

  always_comb begin
    oldest_column = candidate[0][CTU_BITS-1:0];
    oldest_found = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (missing[k]) begin
        oldest_column = candidate[k][CTU_BITS-1:0];
        oldest_found = 1'b1;
      end
    end
  end

  assign slots_change = fetch_start || fetch_done || fetch_abandon || window_reset || high_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= oldest_found && !slots_change;
    end
  end

  // The lanes compare the released slot with their own copy of the choice,
  // which keeps the fanout of the choice off the hit path
  always_ff @(posedge clk) begin
    if (oldest_found) begin
      target_column <= oldest_column;
      target_present <= column[oldest_column[2:0]];
      release_slot <= oldest_column[2:0];
    end
  end

  assign target_slot = target_column[2:0];

  // Use of the column now in the target slot, by active lookups, issued
  // reads and second passes. That column is taken with the choice, which
  // stands only while no slot changes.
  always_comb begin
    target_in_use = (use_timer[target_slot] != '0) || issue_slots[target_slot] || second_slots[target_slot];
    for (int i = 0; i < LANES; i++) begin
      if (lane_active[i]
          && ((lane_first_column[i*CTU_BITS +: CTU_BITS] == target_present)
           || (lane_center_column[i*CTU_BITS +: CTU_BITS] == target_present))) begin
        target_in_use = 1'b1;
      end
    end
  end

  assign target_free = !fetching[target_slot] && !(ready[target_slot] && target_in_use);

  // Prefetch stops during a picture start once no lookup waits, and
  // before a row change once no active lookup is left
  assign fetch_start = target_valid
                    && !high_moved
                    && !fetch_valid_q
                    && row_started
                    && (!change_wanted || (lane_active != '0))
                    && !picture_start
                    && (lookup_enable || (lane_live != '0))
                    && target_free;

  assign release_valid = fetch_start;

  // ==========================================================================
  // Slot updates
  // ==========================================================================

  logic [SLOTS-1:0] fetching_next;
  logic [SLOTS-1:0] ready_next;
  logic [SLOTS-1:0] stale_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fetching_next[s] = fetching[s];
      ready_next[s] = ready[s];
      stale_next[s] = stale[s];

      if (fetch_done && (fetch_done_slot == 3'(s))) begin
        fetching_next[s] = 1'b0;
        ready_next[s] = !stale[s];
        stale_next[s] = 1'b0;
      end

      if (fetch_abandon && (fetch_abandon_slot == 3'(s))) begin
        fetching_next[s] = 1'b0;
        stale_next[s] = 1'b0;
      end

      if (fetch_start && (target_slot == 3'(s))) begin
        fetching_next[s] = 1'b1;
        ready_next[s] = 1'b0;
      end

      if (window_reset) begin
        ready_next[s] = 1'b0;
        stale_next[s] = fetching_next[s];
      end

      // The engine finishes a fetch in flight at a picture start without
      // reporting it, and takes no new one until its entries are written
      if (picture_start) begin
        fetching_next[s] = 1'b0;
        stale_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= '0;
      ready <= '0;
      stale <= '0;
    end else begin
      fetching <= fetching_next;
      ready <= ready_next;
      stale <= stale_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fetch_start && (target_slot == 3'(s))) begin
        column[s] <= target_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        use_timer[s] <= '0;
      end else if (issue_slots[s]) begin
        use_timer[s] <= USE_BITS'(USE_HOLD);
      end else if (use_timer[s] != '0) begin
        use_timer[s] <= use_timer[s] - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Refill request
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else if (fetch_start) begin
      fetch_valid_q <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_slot <= target_slot;
      fetch_ctu_x <= target_column;
      fetch_ctu_y <= window_row;
    end
  end

  assign fetch_valid = fetch_valid_q;

endmodule
