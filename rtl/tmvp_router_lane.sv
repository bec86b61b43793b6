// ----------------------------------------------------------------------------
// tmvp_router_lane.sv : lane input, positions and window status
// ----------------------------------------------------------------------------

module tmvp_router_lane
  import tmvp_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Request port
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [POS_BITS-1:0]       req_x,
  input  logic [POS_BITS-1:0]       req_y,
  input  logic [2:0]                req_log2w,
  input  logic [2:0]                req_log2h,
  output logic                      req_accept,

  // Picture and response buffer
  input  logic                      lookup_enable,
  input  logic [8*15-1:0]           width_room,
  input  logic [8*15-1:0]           height_room,
  input  logic [INDEX_BITS-1:0]     alloc_index,
  input  logic                      alloc_space,

  // Window
  input  logic [SLOTS-1:0]          slot_valid,
  input  logic [SLOTS-1:0]          slot_held,
  input  logic [SLOTS*CTU_BITS-1:0] slot_column,
  input  logic [CTU_BITS-1:0]       low_column,
  input  logic [CTU_BITS-1:0]       window_row,
  input  logic                      row_started,
  input  logic                      window_reset,
  input  logic                      change_wanted,
  input  logic                      release_valid,
  input  logic [2:0]                release_slot,

  // Second stage
  input  logic                      issue,
  output logic                      busy,
  output logic                      s2_valid,
  output logic                      s2_null,
  output logic                      s2_current,
  output logic                      s2_held,
  output logic                      s2_hit,
  output logic                      s2_miss,
  output logic                      s2_done,
  output logic [INDEX_BITS-1:0]     s2_index,
  output logic [CTU_BITS-1:0]       s2_row,
  output logic [CTU_BITS-1:0]       s2_first_column,
  output logic [CTU_BITS-1:0]       s2_center_column,
  output logic [1:0]                s2_first_bank,
  output logic [3:0]                s2_first_row,
  output logic [1:0]                s2_first_col,
  output logic                      s2_first_center,
  output logic [1:0]                s2_center_bank,
  output logic [3:0]                s2_center_row,
  output logic [1:0]                s2_center_col,
  output logic                      s2_pair,
  output logic                      s2_same_parity,
  output logic                      s2_split
);

  localparam int REQ_BITS = 2 * POS_BITS + 6 + INDEX_BITS;

  // ==========================================================================
  // Input register and skid entry
  // ==========================================================================

  logic                s1_valid;
  logic [REQ_BITS-1:0] s1_request;
  logic                skid_valid;
  logic [REQ_BITS-1:0] skid_request;
  logic                ready_q;
  logic [REQ_BITS-1:0] port_request;
  logic                s1_free;
  logic                s2_load;
  logic                skid_valid_next;

  assign port_request = {req_x, req_y, req_log2w, req_log2h, alloc_index};
  assign req_accept = req_valid && ready_q;
  assign req_ready = ready_q;

  assign s1_free = !s1_valid || s2_load;

  // The registered ready promises room for one request, so the skid entry is
  // empty whenever a request is taken
  assign skid_valid_next = skid_valid ? !s1_free : (req_accept && !s1_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      s1_valid <= s1_free ? (skid_valid || req_accept) : 1'b1;
      skid_valid <= skid_valid_next;
      ready_q <= lookup_enable && alloc_space && !skid_valid_next;
    end
  end

  // The slot bits of x (7 to 9) are kept twice, so that the window read
  // does not share their fanout with the adders
  localparam int SLOT_LSB = REQ_BITS - POS_BITS + CTU_LOG2;

  logic [2:0] s1_slot;

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_request <= skid_valid ? skid_request : port_request;
      s1_slot <= skid_valid ? skid_request[SLOT_LSB +: 3] : req_x[CTU_LOG2 +: 3];
    end
    if (req_accept && !s1_free) begin
      skid_request <= port_request;
    end
  end

  assign busy = s1_valid || s2_valid;

  // ==========================================================================
  // Positions
  // ==========================================================================

  logic [POS_BITS-1:0]   s1_x;
  logic [POS_BITS-1:0]   s1_y;
  logic [2:0]            s1_log2w;
  logic [2:0]            s1_log2h;
  logic [INDEX_BITS-1:0] s1_index;

  assign {s1_x, s1_y, s1_log2w, s1_log2h, s1_index} = s1_request;

  logic [7:0]  width;
  logic [7:0]  height;
  logic [9:0]  right_x8;
  logic [3:0]  bottom_row;
  logic [9:0]  center_x8;
  logic [9:0]  center_y8;

  assign width = 8'd1 << s1_log2w;
  assign height = 8'd1 << s1_log2h;
  assign right_x8 = 10'(({1'b0, s1_x} + {6'd0, width}) >> 3);
  assign bottom_row = 4'(({1'b0, s1_y[6:0]} + {1'b0, height}) >> 3);
  assign center_x8 = 10'(({1'b0, s1_x} + {7'd0, width[7:1]}) >> 3);
  assign center_y8 = 10'(({1'b0, s1_y} + {7'd0, height[7:1]}) >> 3);

  // Size and picture checks against the room that the picture leaves for
  // each size, so that they do not wait for the adders
  logic [14:0] room_x;
  logic [14:0] room_y;
  logic [6:0]  row_room;
  logic        size_ok;
  logic        in_picture;
  logic        br_used;
  logic        s1_null;

  assign room_x = width_room[s1_log2w*15 +: 15];
  assign room_y = height_room[s1_log2h*15 +: 15];
  assign row_room = 7'(8'd128 - height);

  assign size_ok = (s1_log2w[2:1] != 2'd0) && (s1_log2h[2:1] != 2'd0);
  assign in_picture = !room_x[14] && ({1'b0, s1_x} <= room_x[13:0])
                   && !room_y[14] && ({1'b0, s1_y} <= room_y[13:0]);
  assign br_used = !room_x[14] && ({1'b0, s1_x} < room_x[13:0])
                && !room_y[14] && ({1'b0, s1_y} < room_y[13:0])
                && (s1_y[6:0] < row_room);
  assign s1_null = !size_ok || !in_picture;

  // First position is BR when used, else C
  logic [CTU_BITS-1:0] first_column;
  logic [3:0]          first_block;
  logic [3:0]          first_row;

  assign first_column = br_used ? right_x8[9:4] : center_x8[9:4];
  assign first_block = br_used ? right_x8[3:0] : center_x8[3:0];
  assign first_row = br_used ? bottom_row : center_y8[3:0];

  // ==========================================================================
  // Window status
  // ==========================================================================

  // Source 0 is the input register, source 1 the second stage
  logic status_current [2];
  logic status_hit     [2];
  logic status_touched [2];
  logic stay_miss;

  // The input register does not wait for its adders. A position lies in
  // the CTU column or row of the top-left sample or in the next one, so the
  // window is read for both while the carries out of the CTU are formed,
  // and the carries choose. BR's column is checked whether or not BR is
  // used, and br_used comes in last.
  logic                right_carry;
  logic                center_carry;
  logic                row_carry;
  logic [CTU_BITS-1:0] near_column  [2];
  logic [CTU_BITS-1:0] near_row     [2];
  logic                near_valid   [2];
  logic                near_touched [2];
  logic                near_current [2];

  assign right_carry = ({1'b0, s1_x[6:0]} + width) >= 8'd128;
  assign center_carry = ({1'b0, s1_x[6:0]} + {1'b0, width[7:1]}) >= 8'd128;
  assign row_carry = ({1'b0, s1_y[6:0]} + {1'b0, height[7:1]}) >= 8'd128;

  assign near_column[0] = s1_x[12:7];
  assign near_column[1] = s1_x[12:7] + 1'b1;
  assign near_row[0] = s1_y[12:7];
  assign near_row[1] = s1_y[12:7] + 1'b1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] slot;

      slot = s1_slot + 3'(k);
      near_valid[k] = slot_valid[slot] && (slot_column[slot*CTU_BITS +: CTU_BITS] == near_column[k]);
      near_touched[k] = release_valid && (release_slot == slot);
      near_current[k] = row_started && (near_row[k] == window_row);
    end
  end

  always_comb begin
    logic first_valid;
    logic center_valid;

    first_valid = near_valid[right_carry];
    center_valid = near_valid[center_carry];
    status_current[0] = near_current[row_carry];
    status_hit[0] = status_current[0] && center_valid && (first_valid || !br_used);
    status_touched[0] = near_touched[center_carry] || (near_touched[right_carry] && br_used);
  end

  always_comb begin
    logic [2:0] first_slot;
    logic [2:0] center_slot;
    logic       first_valid;
    logic       center_valid;

    first_slot = s2_first_column[2:0];
    center_slot = s2_center_column[2:0];
    first_valid = slot_valid[first_slot]
               && (slot_column[first_slot*CTU_BITS +: CTU_BITS] == s2_first_column);
    center_valid = slot_valid[center_slot]
                && (slot_column[center_slot*CTU_BITS +: CTU_BITS] == s2_center_column);

    status_current[1] = row_started && (s2_row == window_row);
    status_hit[1] = status_current[1] && center_valid && first_valid;
    status_touched[1] = release_valid && ((release_slot == center_slot) || (release_slot == first_slot));
  end

  // A column below h-1 that its slot no longer holds
  always_comb begin
    logic [2:0] first_slot;
    logic [2:0] center_slot;
    logic       first_missing;
    logic       center_missing;

    first_slot = s2_first_column[2:0];
    center_slot = s2_center_column[2:0];
    first_missing = (s2_first_column < low_column)
                 && !(slot_held[first_slot]
                   && (slot_column[first_slot*CTU_BITS +: CTU_BITS] == s2_first_column));
    center_missing = (s2_center_column < low_column)
                  && !(slot_held[center_slot]
                    && (slot_column[center_slot*CTU_BITS +: CTU_BITS] == s2_center_column));
    stay_miss = status_current[1] && !s2_held && (first_missing || center_missing);
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================

  logic s2_leave;

  assign s2_done = s2_valid && (s2_null || s2_miss);
  assign s2_leave = s2_done || issue;
  assign s2_load = s1_valid && (!s2_valid || s2_leave);

  logic status_source;

  assign status_source = !s2_load;

  // A status computed against a slot that is being released, or across a
  // row change, is discarded and taken again in the next cycle. A miss is
  // only found on a lookup that stays in this stage, a cycle later, which
  // keeps it off the adders' path. A lookup that arrives here while another
  // row is wanted is held until the row changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_current <= 1'b0;
      s2_held <= 1'b0;
      s2_hit <= 1'b0;
      s2_miss <= 1'b0;
    end else begin
      s2_valid <= s2_load || (s2_valid && !s2_leave);
      s2_held <= !window_reset && (s2_load ? change_wanted : s2_held);
      s2_current <= !window_reset && status_current[status_source];
      s2_hit <= !window_reset && !status_touched[status_source] && status_hit[status_source];
      s2_miss <= !window_reset && !s2_load && !status_touched[1] && stay_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_null <= s1_null;
      s2_index <= s1_index;
      s2_row <= center_y8[9:4];
      s2_first_column <= first_column;
      s2_center_column <= center_x8[9:4];
      s2_first_bank <= first_block[1:0];
      s2_first_row <= first_row;
      s2_first_col <= first_block[3:2];
      s2_first_center <= !br_used;
      s2_center_bank <= center_x8[1:0];
      s2_center_row <= center_y8[3:0];
      s2_center_col <= center_x8[3:2];
      s2_pair <= br_used && (right_x8[1:0] == center_x8[1:0]);
      s2_same_parity <= bottom_row[0] == center_y8[0];
      s2_split <= br_used && (right_x8[1:0] != center_x8[1:0]);
    end
  end

endmodule
