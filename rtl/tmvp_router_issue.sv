// ----------------------------------------------------------------------------
// tmvp_router_issue.sv : bank arbitration and issue registers
// ----------------------------------------------------------------------------

module tmvp_router_issue
  import tmvp_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Second passes, one register per lane
  input  logic [LANES-1:0]             second_valid,
  input  logic [LANES-1:0]             second_select,
  input  logic [LANES*INDEX_BITS-1:0]  second_index,
  input  logic [LANES*2-1:0]           second_bank,
  input  logic [LANES*3-1:0]           second_slot,
  input  logic [LANES*4-1:0]           second_row,
  input  logic [LANES*2-1:0]           second_col,
  output logic [LANES-1:0]             second_grant,

  // First passes from the lanes' second stage
  input  logic [LANES-1:0]             first_valid,
  input  logic [LANES*INDEX_BITS-1:0]  first_index,
  input  logic [LANES*2-1:0]           first_bank,
  input  logic [LANES*3-1:0]           first_slot,
  input  logic [LANES*4-1:0]           first_row,
  input  logic [LANES*2-1:0]           first_col,
  input  logic [LANES-1:0]             first_center,
  input  logic [LANES-1:0]             pair,
  input  logic [LANES-1:0]             same_parity,
  input  logic [LANES-1:0]             split,
  input  logic [LANES*2-1:0]           center_bank,
  input  logic [LANES*3-1:0]           center_slot,
  input  logic [LANES*4-1:0]           center_row,
  input  logic [LANES*2-1:0]           center_col,
  output logic [LANES-1:0]             first_grant,

  // Bank lookup ports
  output logic [BANKS-1:0]             lk_valid,
  output logic [BANKS*TICKET_BITS-1:0] lk_ticket,
  output logic [BANKS*3-1:0]           lk_a_slot,
  output logic [BANKS*4-1:0]           lk_a_row,
  output logic [BANKS*2-1:0]           lk_a_col,
  output logic [BANKS-1:0]             lk_a_center,
  output logic [BANKS-1:0]             lk_b_valid,
  output logic [BANKS*3-1:0]           lk_b_slot,
  output logic [BANKS*4-1:0]           lk_b_row,
  output logic [BANKS*2-1:0]           lk_b_col,
  input  logic [BANKS-1:0]             rs_refill_wait,

  // Bank and slot use
  output logic [BANKS-1:0]             bank_busy,
  output logic [SLOTS-1:0]             issue_slots
);

  // Ticket kinds, shared with tmvp_router_return
  localparam logic [1:0] KIND_FINAL     = 2'd0;
  localparam logic [1:0] KIND_SPLIT     = 2'd1;
  localparam logic [1:0] KIND_SECONDARY = 2'd2;
  localparam logic [1:0] KIND_SECOND    = 2'd3;

  // Cycles rs_refill_wait is ignored after the free cycle it asked for
  localparam int REFILL_IGNORE = 4;

  localparam int LATENCY_BITS = $clog2(BANK_LATENCY + 1);

  // ==========================================================================
  // Lane requests
  // ==========================================================================

  // The second pass of a lane goes ahead of its next first pass. The fields
  // are chosen by a copy of second_valid, which leaves the original to the
  // arbitration.
  logic [1:0]                   request_bank     [LANES];
  logic [TICKET_BITS-1:0]       request_ticket   [LANES];
  logic [2:0]                   request_slot     [LANES];
  logic [3:0]                   request_row      [LANES];
  logic [1:0]                   request_col      [LANES];
  logic                         request_center   [LANES];
  logic                         request_pair     [LANES];
  logic                         request_book     [LANES];
  logic [TICKET_BITS-1:0]       secondary_ticket [LANES];
  logic [LANES-1:0]             request_valid;
  logic [LANES-1:0]             secondary_request;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0]            kind;
      logic [INDEX_BITS-1:0] index;

      kind = second_select[i] ? KIND_SECOND : (split[i] ? KIND_SPLIT : KIND_FINAL);
      index = second_select[i] ? second_index[i*INDEX_BITS +: INDEX_BITS] : first_index[i*INDEX_BITS +: INDEX_BITS];

      request_valid[i] = second_valid[i] || first_valid[i];
      request_bank[i] = second_valid[i] ? second_bank[i*2 +: 2] : first_bank[i*2 +: 2];
      request_ticket[i] = {kind, 2'(i), index};
      request_slot[i] = second_select[i] ? second_slot[i*3 +: 3] : first_slot[i*3 +: 3];
      request_row[i] = second_select[i] ? second_row[i*4 +: 4] : first_row[i*4 +: 4];
      request_col[i] = second_select[i] ? second_col[i*2 +: 2] : first_col[i*2 +: 2];
      request_center[i] = second_select[i] || first_center[i];
      request_pair[i] = !second_select[i] && pair[i];
      request_book[i] = !second_select[i] && pair[i] && same_parity[i];

      secondary_request[i] = !second_valid[i] && first_valid[i] && split[i];
      secondary_ticket[i] = {KIND_SECONDARY, 2'(i), first_index[i*INDEX_BITS +: INDEX_BITS]};
    end
  end

  // ==========================================================================
  // Bank availability
  // ==========================================================================

  logic [BANKS-1:0] booked;
  logic [BANKS-1:0] refill_wait_q;
  logic [2:0]       refill_ignore [BANKS];
  logic [BANKS-1:0] gap_block;
  logic [BANKS-1:0] refill_free;
  logic [BANKS-1:0] available;

  logic [BANKS-1:0] refill_ignoring;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_ignoring[b] = refill_ignore[b] != 3'd0;
    end
  end

  // A refill free cycle is not spent on a cycle that is already free
  assign refill_free = refill_wait_q & ~refill_ignoring & ~booked & ~gap_block;
  assign available = ~booked & ~gap_block & ~refill_free;

  // One lookup every BANK_ISSUE_GAP cycles, which is 1 or 2
  generate
    if (BANK_ISSUE_GAP > 1) begin : g_gap
      assign gap_block = lk_valid;
    end else begin : g_no_gap
      assign gap_block = '0;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_wait_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        refill_ignore[b] <= 3'd0;
      end
    end else begin
      refill_wait_q <= rs_refill_wait;
      for (int b = 0; b < BANKS; b++) begin
        if (refill_free[b]) begin
          refill_ignore[b] <= 3'(REFILL_IGNORE);
        end else if (refill_ignore[b] != 3'd0) begin
          refill_ignore[b] <= refill_ignore[b] - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Round-robin arbitration per bank
  // ==========================================================================

  logic [1:0]       pointer [BANKS];
  logic [LANES-1:0] grant [BANKS];
  logic [BANKS-1:0] any_request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] wants;

      for (int i = 0; i < LANES; i++) begin
        wants[i] = request_valid[i] && (request_bank[i] == 2'(b));
      end
      any_request[b] = wants != '0;

      grant[b] = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        logic [1:0] lane;

        lane = pointer[b] + 2'(k);
        if (wants[lane] && available[b]) begin
          grant[b] = '0;
          grant[b][lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic granted;

      granted = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted = granted || grant[b][i];
      end
      second_grant[i] = granted && second_valid[i];
      first_grant[i] = granted && !second_valid[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pointer[b] <= 2'd0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          if (grant[b][i]) begin
            pointer[b] <= 2'(i + 1);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Secondary reads
  // ==========================================================================

  // A secondary goes only to a bank with no first position this cycle, and
  // the lowest lane wins among several; the others take a second pass if
  // their results need C
  logic [LANES-1:0] secondary_grant [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      secondary_grant[b] = '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (secondary_request[i] && first_grant[i]
            && (center_bank[i*2 +: 2] == 2'(b))
            && available[b] && !any_request[b]) begin
          secondary_grant[b] = '0;
          secondary_grant[b][i] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  logic                   issue_valid   [BANKS];
  logic [TICKET_BITS-1:0] issue_ticket  [BANKS];
  logic [2:0]             issue_a_slot  [BANKS];
  logic [3:0]             issue_a_row   [BANKS];
  logic [1:0]             issue_a_col   [BANKS];
  logic                   issue_center  [BANKS];
  logic                   issue_b_valid [BANKS];
  logic [2:0]             issue_b_slot  [BANKS];
  logic [3:0]             issue_b_row   [BANKS];
  logic [1:0]             issue_b_col   [BANKS];
  logic                   issue_book    [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_valid[b] = (grant[b] != '0) || (secondary_grant[b] != '0);
      issue_ticket[b] = '0;
      issue_a_slot[b] = '0;
      issue_a_row[b] = '0;
      issue_a_col[b] = '0;
      issue_center[b] = 1'b0;
      issue_b_valid[b] = 1'b0;
      issue_b_slot[b] = '0;
      issue_b_row[b] = '0;
      issue_b_col[b] = '0;
      issue_book[b] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (grant[b][i]) begin
          issue_ticket[b] = issue_ticket[b] | request_ticket[i];
          issue_a_slot[b] = issue_a_slot[b] | request_slot[i];
          issue_a_row[b] = issue_a_row[b] | request_row[i];
          issue_a_col[b] = issue_a_col[b] | request_col[i];
          issue_center[b] = issue_center[b] | request_center[i];
          issue_b_valid[b] = issue_b_valid[b] | request_pair[i];
          issue_b_slot[b] = issue_b_slot[b] | center_slot[i*3 +: 3];
          issue_b_row[b] = issue_b_row[b] | center_row[i*4 +: 4];
          issue_b_col[b] = issue_b_col[b] | center_col[i*2 +: 2];
          issue_book[b] = issue_book[b] | request_book[i];
        end
        if (secondary_grant[b][i]) begin
          issue_ticket[b] = issue_ticket[b] | secondary_ticket[i];
          issue_a_slot[b] = issue_a_slot[b] | center_slot[i*3 +: 3];
          issue_a_row[b] = issue_a_row[b] | center_row[i*4 +: 4];
          issue_a_col[b] = issue_a_col[b] | center_col[i*2 +: 2];
          issue_center[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        lk_valid[b] <= 1'b0;
        booked[b] <= 1'b0;
      end else begin
        lk_valid[b] <= issue_valid[b];
        booked[b] <= issue_book[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (issue_valid[b]) begin
        lk_ticket[b*TICKET_BITS +: TICKET_BITS] <= issue_ticket[b];
        lk_a_slot[b*3 +: 3] <= issue_a_slot[b];
        lk_a_row[b*4 +: 4] <= issue_a_row[b];
        lk_a_col[b*2 +: 2] <= issue_a_col[b];
        lk_a_center[b] <= issue_center[b];
        lk_b_valid[b] <= issue_b_valid[b];
        lk_b_slot[b*3 +: 3] <= issue_b_slot[b];
        lk_b_row[b*4 +: 4] <= issue_b_row[b];
        lk_b_col[b*2 +: 2] <= issue_b_col[b];
      end
    end
  end

  // ==========================================================================
  // Lookups in flight
  // ==========================================================================

  logic [LATENCY_BITS-1:0] flight [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        flight[b] <= '0;
      end else if (lk_valid[b]) begin
        flight[b] <= LATENCY_BITS'(BANK_LATENCY);
      end else if (flight[b] != '0) begin
        flight[b] <= flight[b] - 1'b1;
      end
    end
  end

  always_comb begin
    issue_slots = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = lk_valid[b] || (flight[b] != '0);
      if (lk_valid[b]) begin
        issue_slots[lk_a_slot[b*3 +: 3]] = 1'b1;
        if (lk_b_valid[b]) begin
          issue_slots[lk_b_slot[b*3 +: 3]] = 1'b1;
        end
      end
    end
  end

endmodule
