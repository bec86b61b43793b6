// ----------------------------------------------------------------------------
// tmvp_router_return.sv : bank results merged into response registers
// ----------------------------------------------------------------------------

module tmvp_router_return
  import tmvp_pkg::*;
#(
  parameter int INDEX_BITS = 4,
  parameter int LIST_WIDTH = 2 + 2 * MV_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Issue registers
  input  logic [BANKS-1:0]              issue_valid,
  input  logic [BANKS*TICKET_BITS-1:0]  issue_ticket,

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

  // Response registers, one per lane
  output logic [LANES-1:0]              resp_valid,
  output logic [LANES*2-1:0]            resp_class,
  output logic [LANES*INDEX_BITS-1:0]   resp_index,
  output logic [LANES*2*LIST_WIDTH-1:0] resp_lists,
  output logic                          resp_partial
);

  // Ticket kinds, as tmvp_router_issue sets them
  localparam logic [1:0] KIND_SPLIT     = 2'd1;
  localparam logic [1:0] KIND_SECONDARY = 2'd2;
  localparam logic [1:0] KIND_SECOND    = 2'd3;

  // Response classes, as tmvp_rsp_buffer takes them
  localparam logic [1:0] CLASS_FINAL    = 2'd0;
  localparam logic [1:0] CLASS_PARTIAL  = 2'd1;
  localparam logic [1:0] CLASS_SECOND   = 2'd2;

  // ==========================================================================
  // Bank results as lists
  // ==========================================================================

  logic [LIST_WIDTH-1:0] bank_list [BANKS][2];
  logic [1:0]            bank_kind [BANKS];
  logic [1:0]            bank_lane [BANKS];
  logic [INDEX_BITS-1:0] bank_index [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_list[b][0] = {rs_l0_valid[b], rs_l0_center[b],
                         rs_l0_mvx[b*MV_BITS +: MV_BITS], rs_l0_mvy[b*MV_BITS +: MV_BITS]};
      bank_list[b][1] = {rs_l1_valid[b], rs_l1_center[b],
                         rs_l1_mvx[b*MV_BITS +: MV_BITS], rs_l1_mvy[b*MV_BITS +: MV_BITS]};
      {bank_kind[b], bank_lane[b], bank_index[b]} = rs_ticket[b*TICKET_BITS +: TICKET_BITS];
    end
  end

  // ==========================================================================
  // Merge per lane
  // ==========================================================================

  // A lane gets at most one primary and one secondary result in a cycle,
  // both from the same lookup
  logic                  lane_valid [LANES];
  logic [1:0]            lane_class [LANES];
  logic [INDEX_BITS-1:0] lane_index [LANES];
  logic [LIST_WIDTH-1:0] lane_list  [LANES][2];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic                  primary_found;
      logic                  secondary_found;
      logic [1:0]            kind;
      logic [LIST_WIDTH-1:0] primary   [2];
      logic [LIST_WIDTH-1:0] secondary [2];
      logic                  complete;

      primary_found = 1'b0;
      secondary_found = 1'b0;
      kind = '0;
      lane_index[i] = '0;
      primary[0] = '0;
      primary[1] = '0;
      secondary[0] = '0;
      secondary[1] = '0;

      for (int b = 0; b < BANKS; b++) begin
        if (rs_valid[b] && (bank_lane[b] == 2'(i))) begin
          if (bank_kind[b] == KIND_SECONDARY) begin
            secondary_found = 1'b1;
            secondary[0] = secondary[0] | bank_list[b][0];
            secondary[1] = secondary[1] | bank_list[b][1];
          end else begin
            primary_found = 1'b1;
            kind = kind | bank_kind[b];
            lane_index[i] = lane_index[i] | bank_index[b];
            primary[0] = primary[0] | bank_list[b][0];
            primary[1] = primary[1] | bank_list[b][1];
          end
        end
      end

      // Per list: the first position when it gives a candidate, else C
      for (int x = 0; x < 2; x++) begin
        lane_list[i][x] = (secondary_found && !primary[x][LIST_WIDTH-1]) ? secondary[x] : primary[x];
      end

      complete = secondary_found || (primary[0][LIST_WIDTH-1] && primary[1][LIST_WIDTH-1]);

      lane_valid[i] = primary_found;
      if (kind == KIND_SECOND) begin
        lane_class[i] = CLASS_SECOND;
      end else if ((kind == KIND_SPLIT) && !complete) begin
        lane_class[i] = CLASS_PARTIAL;
      end else begin
        lane_class[i] = CLASS_FINAL;
      end
    end
  end

  // ==========================================================================
  // Expected results
  // ==========================================================================

  // A bank answers exactly BANK_LATENCY cycles after its issue register, so
  // the data registers of a lane load on a record of its issues. An enable
  // taken from the bank pins keeps its multiplexer in synthesis and leaves
  // these registers without a clock gate.
  logic [LANES-1:0]        lane_issued;
  logic [BANK_LATENCY-1:0] expected [LANES];
  logic [LANES-1:0]        lane_load;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_issued[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        logic [1:0] kind;
        logic [1:0] lane;

        kind = issue_ticket[b*TICKET_BITS + INDEX_BITS + 2 +: 2];
        lane = issue_ticket[b*TICKET_BITS + INDEX_BITS +: 2];
        if (issue_valid[b] && (lane == 2'(i)) && (kind != KIND_SECONDARY)) begin
          lane_issued[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        expected[i] <= '0;
      end else if (lane_issued[i] || (expected[i] != '0)) begin
        expected[i] <= {expected[i][BANK_LATENCY-2:0], lane_issued[i]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_load[i] = expected[i][BANK_LATENCY-1];
    end
  end

  // ==========================================================================
  // Response registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        resp_valid[i] <= 1'b0;
      end else begin
        resp_valid[i] <= lane_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_load[i]) begin
        resp_class[i*2 +: 2] <= lane_class[i];
        resp_index[i*INDEX_BITS +: INDEX_BITS] <= lane_index[i];
        resp_lists[i*2*LIST_WIDTH +: 2*LIST_WIDTH] <= {lane_list[i][1], lane_list[i][0]};
      end
    end
  end

  // Valid bits are random until the first reset, so the check waits for it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_check
    results_on_time : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) lane_load[i] == lane_valid[i]);
  end

  always_comb begin
    resp_partial = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      resp_partial = resp_partial || (resp_valid[i] && (resp_class[i*2 +: 2] == CLASS_PARTIAL));
    end
  end

endmodule
