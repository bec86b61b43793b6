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
  input  logic [LANES-1:0]          lane_leave,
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
  output logic                      change_wait,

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

  // A stale slot is fetching a column that a row change or picture start
  // dropped; it turns invalid when that fetch ends
  logic [SLOTS-1:0]    fetching;
  logic [SLOTS-1:0]    ready;
  logic [SLOTS-1:0]    stale;
  logic [CTU_BITS-1:0] column [SLOTS];
  logic [USE_BITS-1:0] use_timer [SLOTS];

  logic [CTU_BITS-1:0] high_column;
  logic [6:0]          last_column;
  logic                trigger_done;
  logic [1:0]          trigger_lane;
  logic                fetch_valid_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = ready[s];
      slot_held[s] = (ready[s] || fetching[s]) && !stale[s];
      slot_column[s*CTU_BITS +: CTU_BITS] = column[s];
    end
  end

  always_ff @(posedge clk) begin
    last_column <= 7'((pic_width - 14'd1) >> CTU_LOG2);
  end

  // ==========================================================================
  // Row change
  // ==========================================================================

  logic [LANES-1:0]    lane_other;
  logic                change_go;
  logic [1:0]          change_lane;

  assign lane_other = lane_live & ~lane_current;

  // A new row waits until the lookup that opened the current row has left
  // its lane, so two rows cannot keep pushing each other out
  assign change_wait = (lane_other != '0) && (!row_started || trigger_done);
  assign change_go = change_wait && !inflight;
  assign window_reset = change_go || picture_start;

  always_comb begin
    change_lane = 2'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_other[i]) begin
        change_lane = 2'(i);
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
  logic [CTU_BITS-1:0] high_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_need[i] = (lane_live[i] && lane_current[i])
                   ? lane_first_column[i*CTU_BITS +: CTU_BITS]
                   : '0;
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
  assign high_next = (lanes_high > high_column) ? lanes_high : high_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_started <= 1'b0;
      trigger_done <= 1'b0;
      trigger_lane <= 2'd0;
    end else if (picture_start) begin
      row_started <= 1'b0;
    end else if (change_go) begin
      row_started <= 1'b1;
      trigger_done <= 1'b0;
      trigger_lane <= change_lane;
    end else if (lane_leave[trigger_lane]) begin
      trigger_done <= 1'b1;
    end
  end

  // Lookups below h-1 that no slot holds are misses. The bound follows h a
  // cycle late, which only delays a miss answer, and restarts at zero with
  // a new row so that the old row's bound never applies to it.
  always_ff @(posedge clk) begin
    if (change_go) begin
      low_column <= '0;
    end else begin
      low_column <= (high_column == '0) ? '0 : high_column - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (change_go) begin
      window_row <= lane_row[change_lane*CTU_BITS +: CTU_BITS];
      high_column <= lane_first_column[change_lane*CTU_BITS +: CTU_BITS];
    end else begin
      high_column <= high_next;
    end
  end

  // ==========================================================================
  // Refill choice
  // ==========================================================================

  // Slot use by waiting lookups, issued reads and second passes
  logic [SLOTS-1:0] in_use;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_use[s] = (use_timer[s] != '0) || issue_slots[s] || second_slots[s];
      for (int i = 0; i < LANES; i++) begin
        if (lane_live[i] && lane_current[i]
            && ((lane_first_column[i*CTU_BITS +: CTU_BITS] == column[s])
             || (lane_center_column[i*CTU_BITS +: CTU_BITS] == column[s]))) begin
          in_use[s] = 1'b1;
        end
      end
    end
  end

  // Oldest column of h-1 .. min(h+2, last) that no slot holds, chosen a
  // cycle ahead; a choice made across any change of slot state is dropped
  logic [6:0]          candidate [4];
  logic [3:0]          candidate_ok;
  logic [3:0]          missing;
  logic [CTU_BITS-1:0] oldest_column;
  logic                oldest_found;
  logic                target_valid;
  logic [CTU_BITS-1:0] target_column;
  logic [2:0]          target_slot;
  logic                target_free;
  logic                slots_change;
  logic                fetch_start;

  // Candidates follow h a cycle late
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] <= {1'b0, high_column} + 7'(k) - 7'd1;
      candidate_ok[k] <= ((k != 0) || (high_column != '0))
                      && (({1'b0, high_column} + 7'(k) - 7'd1) <= last_column);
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

  assign slots_change = fetch_start || fetch_done || fetch_abandon || window_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= oldest_found && !slots_change;
    end
  end

  always_ff @(posedge clk) begin
    target_column <= oldest_column;
  end

  assign target_slot = target_column[2:0];
  assign target_free = !fetching[target_slot] && !(ready[target_slot] && in_use[target_slot]);

  // Prefetch stops during a picture start once no lookup waits
  assign fetch_start = target_valid
                    && !fetch_valid_q
                    && row_started
                    && !change_wait
                    && !picture_start
                    && (lookup_enable || (lane_live != '0))
                    && target_free;

  assign release_valid = fetch_start;
  assign release_slot = target_slot;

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
