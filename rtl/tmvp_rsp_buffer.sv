// ----------------------------------------------------------------------------
// tmvp_rsp_buffer.sv : lane response buffer and second-pass store
// ----------------------------------------------------------------------------

module tmvp_rsp_buffer
  import tmvp_pkg::*;
#(
  parameter int INDEX_BITS = 4,
  parameter int LIST_WIDTH = 2 + 2 * MV_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Allocation when a request is taken
  input  logic                    accept,
  input  logic [TAG_BITS-1:0]     accept_tag,
  output logic [INDEX_BITS-1:0]   alloc_index,
  output logic                    alloc_space,

  // C position of the lookup in the lane's second stage
  input  logic                    position_write,
  input  logic [INDEX_BITS-1:0]   position_index,
  input  logic [1:0]              position_bank,
  input  logic [2:0]              position_slot,
  input  logic [3:0]              position_row,
  input  logic [1:0]              position_col,

  // Answer with no candidate and no bank access
  input  logic                    empty_done,
  input  logic [INDEX_BITS-1:0]   empty_index,

  // Response register
  input  logic                    resp_valid,
  input  logic [1:0]              resp_class,
  input  logic [INDEX_BITS-1:0]   resp_index,
  input  logic [2*LIST_WIDTH-1:0] resp_lists,

  // Second pass
  output logic                    second_valid,
  output logic                    second_select,
  output logic [INDEX_BITS-1:0]   second_index,
  output logic [1:0]              second_bank,
  output logic [2:0]              second_slot,
  output logic [3:0]              second_row,
  output logic [1:0]              second_col,
  input  logic                    second_taken,
  output logic [SLOTS-1:0]        second_slots,
  output logic                    second_busy,

  // Lane response port
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [TAG_BITS-1:0]     rsp_tag,
  output logic [2*LIST_WIDTH-1:0] rsp_lists
);

  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int POSITION_BITS = 11;

  // Response classes, as tmvp_router_return sets them
  localparam logic [1:0] CLASS_FINAL   = 2'd0;
  localparam logic [1:0] CLASS_PARTIAL = 2'd1;
  localparam logic [1:0] CLASS_SECOND  = 2'd2;

  function automatic logic [INDEX_BITS-1:0] lowest(input logic [DEPTH-1:0] bits);
    lowest = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (bits[e]) begin
        lowest = INDEX_BITS'(e);
      end
    end
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry is reserved from the request until its response leaves the port
  logic [DEPTH-1:0]         free;
  logic [DEPTH-1:0]         done;
  logic [DEPTH-1:0]         empty;
  logic [DEPTH-1:0]         pending;
  logic [TAG_BITS-1:0]      tag      [DEPTH];
  logic [2*LIST_WIDTH-1:0]  lists    [DEPTH];
  logic [POSITION_BITS-1:0] position [DEPTH];

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Both choices come from registered state and the request only picks one.
  // An entry freed in this cycle is offered from the next cycle on.
  logic [DEPTH-1:0] after_accept;

  assign after_accept = free & ~(DEPTH'(1) << alloc_index);
  assign alloc_space = accept ? (after_accept != '0) : (free != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
    end else if (accept) begin
      alloc_index <= lowest(after_accept);
    end else begin
      alloc_index <= lowest(free);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The port shows the head of two output registers. A register is filled
  // only while it is empty, from registered state, so rsp_ready moves the
  // head and the full bits and never reaches a load enable.
  logic [1:0]              out_full;
  logic                    out_head;
  logic [INDEX_BITS-1:0]   out_index [2];
  logic [TAG_BITS-1:0]     out_tag   [2];
  logic [2*LIST_WIDTH-1:0] out_lists [2];
  logic [1:0]              out_empty;

  logic [DEPTH-1:0]        done_next;
  logic                    done_change;
  logic [DEPTH-1:0]        after_last;
  logic [DEPTH-1:0]        after_next;
  logic [DEPTH-1:0]        upper_next;
  logic [INDEX_BITS-1:0]   pick;
  logic                    waiting;
  logic                    waiting_copy;
  logic                    fill_side;
  logic                    from_buffer;
  logic                    bypass;
  logic                    fill;
  logic                    handshake;

  // The head is filled first, so the pair is empty whenever the head is
  assign fill_side = out_full[out_head] ? !out_head : out_head;
  assign from_buffer = (out_full != 2'b11) && waiting;
  assign bypass = (out_full != 2'b11) && !waiting && resp_valid && (resp_class == CLASS_FINAL);
  assign fill = from_buffer || bypass;

  assign rsp_valid = out_full[out_head];
  assign rsp_tag = out_tag[out_head];
  assign rsp_lists = out_empty[out_head] ? '0 : out_lists[out_head];
  assign handshake = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 2'b00;
      out_head <= 1'b0;
      after_last <= '1;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (fill && (fill_side == 1'(side))) begin
          out_full[side] <= 1'b1;
        end else if (handshake && (out_head == 1'(side))) begin
          out_full[side] <= 1'b0;
        end
      end
      if (handshake) begin
        out_head <= !out_head;
      end
      if (from_buffer) begin
        after_last <= after_next;
      end
    end
  end

  // Round-robin over finished entries, so none waits forever. The pick and
  // the flag that some entry waits are made a cycle ahead from the next
  // flags and the mask of entries after the last one sent, which keeps them
  // off the path of the wide fill.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      after_next[e] = from_buffer ? (INDEX_BITS'(e) > pick) : after_last[e];
    end
  end

  assign upper_next = done_next & after_next;

  // The copy selects the wide fill data, apart from the control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_copy <= 1'b0;
    end else if (done_change) begin
      waiting <= done_next != '0;
      waiting_copy <= done_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_change) begin
      pick <= (upper_next != '0) ? lowest(upper_next) : lowest(done_next);
    end
  end

  logic [INDEX_BITS-1:0]   next_index;
  logic [2*LIST_WIDTH-1:0] next_lists;

  assign next_index = waiting_copy ? pick : resp_index;
  assign next_lists = waiting_copy ? lists[pick] : resp_lists;

  // An entry answered without a bank access is cleared at the port, off
  // the path of the fill
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (fill && (fill_side == 1'(side))) begin
        out_index[side] <= next_index;
        out_tag[side] <= tag[next_index];
        out_lists[side] <= next_lists;
        out_empty[side] <= waiting && empty[pick];
      end
    end
  end

  // ==========================================================================
  // Second pass
  // ==========================================================================

  // The register loads only while empty, which keeps the arbitration off its
  // enable; a lane seldom has two second passes in a row
  logic                  second_load;
  logic [INDEX_BITS-1:0] second_pick;

  assign second_load = !second_valid && (pending != '0);
  assign second_pick = lowest(pending);
  assign second_busy = second_valid || (pending != '0);

  // The copy selects the second pass's fields at the issue, apart from the
  // arbitration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_select <= 1'b0;
    end else begin
      second_valid <= second_load || (second_valid && !second_taken);
      second_select <= second_load || (second_valid && !second_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_index <= second_pick;
      {second_bank, second_slot, second_row, second_col} <= position[second_pick];
    end
  end

  always_comb begin
    second_slots = '0;
    if (second_valid) begin
      second_slots[second_slot] = 1'b1;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (pending[e]) begin
        second_slots[position[e][8:6]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic             resp_store;
  logic             resp_finish;
  logic             resp_partial;
  logic             empty_change;
  logic [DEPTH-1:0] empty_next;
  logic             pending_change;
  logic [DEPTH-1:0] pending_next;

  // A bypassed response is stored as well, which keeps the fill off the
  // entries' write enables
  assign resp_store = resp_valid && (resp_class != CLASS_SECOND);
  assign resp_finish = resp_valid && (resp_class != CLASS_PARTIAL) && !bypass;
  assign resp_partial = resp_valid && (resp_class == CLASS_PARTIAL);

  // The flags change as whole words, so that each word has one enable
  always_comb begin
    done_next = done;
    if (from_buffer) begin
      done_next[pick] = 1'b0;
    end
    if (empty_done) begin
      done_next[empty_index] = 1'b1;
    end
    if (resp_finish) begin
      done_next[resp_index] = 1'b1;
    end
  end

  // An entry answered without a bank access reads as zeros until a bank
  // result is stored in it
  always_comb begin
    empty_next = empty;
    if (empty_done) begin
      empty_next[empty_index] = 1'b1;
    end
    if (resp_store) begin
      empty_next[resp_index] = 1'b0;
    end
  end

  always_comb begin
    pending_next = pending;
    if (second_load) begin
      pending_next[second_pick] = 1'b0;
    end
    if (resp_partial) begin
      pending_next[resp_index] = 1'b1;
    end
  end

  assign done_change = from_buffer || empty_done || resp_finish;
  assign empty_change = empty_done || resp_store;
  assign pending_change = second_load || resp_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      pending <= '0;
    end else begin
      if (done_change) begin
        done <= done_next;
      end
      if (pending_change) begin
        pending <= pending_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (empty_change) begin
      empty <= empty_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        free[e] <= 1'b1;
      end else if (accept && (alloc_index == INDEX_BITS'(e))) begin
        free[e] <= 1'b0;
      end else if (handshake && (out_index[out_head] == INDEX_BITS'(e))) begin
        free[e] <= 1'b1;
      end
    end
  end

  // The entries' fine gates, over half of the top's clock gates, sit behind one
  // gate that opens only in a cycle that writes an entry, so that an idle
  // lane clocks none of them. Layout ties its test enable to scan_en.
  logic storage_write;
  logic storage_clk;

  assign storage_write = accept || position_write || resp_valid;

  tmvp_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_write),
    .test_enable (1'b0),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept && (alloc_index == INDEX_BITS'(e))) begin
        tag[e] <= accept_tag;
      end

      if (position_write && (position_index == INDEX_BITS'(e))) begin
        position[e] <= {position_bank, position_slot, position_row, position_col};
      end

      // A second pass fills only the lists that the first position left empty
      if (resp_index == INDEX_BITS'(e)) begin
        for (int x = 0; x < 2; x++) begin
          if (resp_store
              || (resp_valid && (resp_class == CLASS_SECOND) && !lists[e][x*LIST_WIDTH + LIST_WIDTH - 1])) begin
            lists[e][x*LIST_WIDTH +: LIST_WIDTH] <= resp_lists[x*LIST_WIDTH +: LIST_WIDTH];
          end
        end
      end
    end
  end

endmodule
