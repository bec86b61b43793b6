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
  // Output register
  // ==========================================================================

  logic [INDEX_BITS-1:0] rsp_index;
  logic [INDEX_BITS-1:0] pointer;
  logic [DEPTH-1:0]      upper;
  logic [INDEX_BITS-1:0] pick;
  logic                  output_free;
  logic                  from_buffer;
  logic                  bypass;
  logic                  handshake;
  logic                  waiting;

  // Round-robin over finished entries, so none waits forever
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      upper[e] = done[e] && (INDEX_BITS'(e) >= pointer);
    end
  end

  assign pick = (upper != '0) ? lowest(upper) : lowest(done);
  assign waiting = done != '0;
  assign handshake = rsp_valid && rsp_ready;
  assign output_free = !rsp_valid || rsp_ready;
  assign from_buffer = output_free && waiting;
  assign bypass = output_free && !waiting && resp_valid && (resp_class == CLASS_FINAL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      pointer <= '0;
    end else begin
      rsp_valid <= from_buffer || bypass || (rsp_valid && !rsp_ready);
      if (from_buffer) begin
        pointer <= pick + 1'b1;
      end
    end
  end

  // The next response is chosen from registered state alone, so that
  // rsp_ready, which arrives late, only enables the load
  logic [INDEX_BITS-1:0]   next_index;
  logic [2*LIST_WIDTH-1:0] next_lists;

  assign next_index = waiting ? pick : resp_index;
  assign next_lists = waiting ? (empty[pick] ? '0 : lists[pick]) : resp_lists;

  always_ff @(posedge clk) begin
    if (from_buffer || bypass) begin
      rsp_index <= next_index;
      rsp_tag <= tag[next_index];
      rsp_lists <= next_lists;
    end
  end

  // ==========================================================================
  // Second pass
  // ==========================================================================

  logic                  second_load;
  logic [INDEX_BITS-1:0] second_pick;

  assign second_load = (!second_valid || second_taken) && (pending != '0);
  assign second_pick = lowest(pending);
  assign second_busy = second_valid || (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= second_load || (second_valid && !second_taken);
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

  logic resp_store;
  logic resp_finish;

  // A bypassed response is stored as well, which keeps rsp_ready off the
  // entries' write enables
  assign resp_store = resp_valid && (resp_class != CLASS_SECOND);
  assign resp_finish = resp_valid && (resp_class != CLASS_PARTIAL) && !bypass;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        free[e] <= 1'b1;
        done[e] <= 1'b0;
        pending[e] <= 1'b0;
      end else begin
        if (accept && (alloc_index == INDEX_BITS'(e))) begin
          free[e] <= 1'b0;
        end else if (handshake && (rsp_index == INDEX_BITS'(e))) begin
          free[e] <= 1'b1;
        end

        if (from_buffer && (pick == INDEX_BITS'(e))) begin
          done[e] <= 1'b0;
        end else if ((empty_done && (empty_index == INDEX_BITS'(e)))
                  || (resp_finish && (resp_index == INDEX_BITS'(e)))) begin
          done[e] <= 1'b1;
        end

        if (second_load && (second_pick == INDEX_BITS'(e))) begin
          pending[e] <= 1'b0;
        end else if (resp_valid && (resp_class == CLASS_PARTIAL) && (resp_index == INDEX_BITS'(e))) begin
          pending[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept && (alloc_index == INDEX_BITS'(e))) begin
        tag[e] <= accept_tag;
        empty[e] <= 1'b0;
      end else if (empty_done && (empty_index == INDEX_BITS'(e))) begin
        empty[e] <= 1'b1;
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
