// ----------------------------------------------------------------------------
// tmvp_packer.sv : write-back rounding and staging writes
// ----------------------------------------------------------------------------

module tmvp_packer
  import tmvp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Write-back beats
  input  logic                       wb_valid,
  output logic                       wb_ready,
  input  logic [CTU_BITS-1:0]        wb_ctu_x,
  input  logic [CTU_BITS-1:0]        wb_ctu_y,
  input  logic [3:0]                 wb_row,
  input  logic [1:0]                 wb_strip,
  input  logic [3:0]                 wb_mask,
  input  logic                       wb_last,
  input  logic [3:0]                 wb_l0_pred,
  input  logic [3:0]                 wb_l0_lt,
  input  logic [4*DIST_BITS-1:0]     wb_l0_dist,
  input  logic [4*MV_BITS-1:0]       wb_l0_mvx,
  input  logic [4*MV_BITS-1:0]       wb_l0_mvy,
  input  logic [3:0]                 wb_l1_pred,
  input  logic [3:0]                 wb_l1_lt,
  input  logic [4*DIST_BITS-1:0]     wb_l1_dist,
  input  logic [4*MV_BITS-1:0]       wb_l1_mvx,
  input  logic [4*MV_BITS-1:0]       wb_l1_mvy,

  // Picture control
  input  logic                       writeback_enable,
  input  logic                       picture_start,
  output logic                       packer_idle,

  // Staging halves and the engine's drain
  input  logic [1:0]                 half_free,
  input  logic                       staging_block,
  output logic                       ctu_done,
  output logic                       ctu_done_half,
  output logic [CTU_BITS-1:0]        ctu_done_x,
  output logic [CTU_BITS-1:0]        ctu_done_y,

  // Staging writes, entry k to bank k
  output logic                       st_valid,
  output logic [6:0]                 st_addr,
  output logic [BANKS*ENTRY_BITS-1:0] st_data,
  output logic                       bank_clock_request
);

  // Beats pass an input register, a rounding stage and the staging write
  // register. A cycle that the engine takes for a drain read parks one
  // entry in a spare register, and wb_ready stays low until it has left.

  localparam int BEAT_BITS = 4 * (2 * (2 + DIST_BITS + 2 * MV_BITS));

  // ==========================================================================
  // Staging halves
  // ==========================================================================

  // A half handed to the engine is taken back only after half_free has been
  // seen low and then high again, because the engine answers ctu_done a few
  // cycles late.
  logic       half;
  logic [1:0] owned;
  logic [1:0] drain_seen;
  logic       accept;
  logic       half_next;
  logic [1:0] owned_next;
  logic [1:0] drain_seen_next;

  always_comb begin
    half_next       = half;
    owned_next      = owned;
    drain_seen_next = drain_seen;
    for (int h = 0; h < 2; h++) begin
      if (!owned[h]) begin
        if (!half_free[h]) begin
          drain_seen_next[h] = 1'b1;
        end else if (drain_seen[h]) begin
          owned_next[h] = 1'b1;
        end
      end
    end
    if (accept && wb_last) begin
      owned_next[half]      = 1'b0;
      drain_seen_next[half] = 1'b0;
      half_next             = ~half;
    end
    if (picture_start) begin
      half_next       = 1'b0;
      owned_next      = 2'b11;
      drain_seen_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half       <= 1'b0;
      owned      <= 2'b11;
      drain_seen <= 2'b00;
    end else begin
      half       <= half_next;
      owned      <= owned_next;
      drain_seen <= drain_seen_next;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 spare_valid_next;
  logic                 beat_valid;
  logic                 stall;
  logic [6:0]           beat_addr;
  logic                 beat_last;
  logic [CTU_BITS-1:0]  beat_ctu_x;
  logic [CTU_BITS-1:0]  beat_ctu_y;
  logic [3:0]           beat_mask;
  logic [BEAT_BITS-1:0] beat_lists;

  assign accept = wb_valid & wb_ready;

  // The data registers and their fine gates sit behind one gate that opens
  // only while a beat is taken or still in the pipeline, so that an idle
  // packer clocks none of them (instance below the spare register).
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      wb_ready <= writeback_enable & ~picture_start & owned_next[half_next] & ~spare_valid_next;
      if (!stall) begin
        beat_valid <= accept;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (accept) begin
      beat_addr  <= {half, wb_row, wb_strip};
      beat_last  <= wb_last;
      beat_ctu_x <= wb_ctu_x;
      beat_ctu_y <= wb_ctu_y;
      beat_mask  <= wb_mask;
      beat_lists <= {wb_l1_mvy, wb_l1_mvx, wb_l1_dist, wb_l1_lt, wb_l1_pred,
                     wb_l0_mvy, wb_l0_mvx, wb_l0_dist, wb_l0_lt, wb_l0_pred};
    end
  end

  // ==========================================================================
  // Rounding stage
  // ==========================================================================

  logic [3:0]           beat_l0_pred;
  logic [3:0]           beat_l0_lt;
  logic [4*DIST_BITS-1:0] beat_l0_dist;
  logic [4*MV_BITS-1:0] beat_l0_mvx;
  logic [4*MV_BITS-1:0] beat_l0_mvy;
  logic [3:0]           beat_l1_pred;
  logic [3:0]           beat_l1_lt;
  logic [4*DIST_BITS-1:0] beat_l1_dist;
  logic [4*MV_BITS-1:0] beat_l1_mvx;
  logic [4*MV_BITS-1:0] beat_l1_mvy;

  assign {beat_l1_mvy, beat_l1_mvx, beat_l1_dist, beat_l1_lt, beat_l1_pred,
          beat_l0_mvy, beat_l0_mvx, beat_l0_dist, beat_l0_lt, beat_l0_pred} = beat_lists;

  logic                 round_load;
  logic                 round_valid;
  logic [6:0]           round_addr;
  logic                 round_last;
  logic [CTU_BITS-1:0]  round_ctu_x;
  logic [CTU_BITS-1:0]  round_ctu_y;
  logic [3:0]           round_l0_keep;
  logic [3:0]           round_l1_keep;
  logic [3:0]           round_l0_lt;
  logic [3:0]           round_l1_lt;
  logic [4*8-1:0]       round_l0_dist;
  logic [4*8-1:0]       round_l1_dist;

  assign round_load = beat_valid & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (!stall) begin
      round_valid <= beat_valid;
    end
  end

  // Distance clipped to 8 bits
  function automatic logic [7:0] clip_distance(input logic [DIST_BITS-1:0] distance);
    if (distance[DIST_BITS-1] && !(&distance[DIST_BITS-2:7])) begin
      return 8'h80;
    end else if (!distance[DIST_BITS-1] && (|distance[DIST_BITS-2:7])) begin
      return 8'h7F;
    end
    return distance[7:0];
  endfunction

  always_ff @(posedge data_clk) begin
    if (round_load) begin
      round_addr    <= beat_addr;
      round_last    <= beat_last;
      round_ctu_x   <= beat_ctu_x;
      round_ctu_y   <= beat_ctu_y;
      round_l0_keep <= beat_mask & beat_l0_pred;
      round_l1_keep <= beat_mask & beat_l1_pred;
      round_l0_lt   <= beat_l0_lt;
      round_l1_lt   <= beat_l1_lt;
      for (int k = 0; k < 4; k++) begin
        round_l0_dist[k*8 +: 8] <= clip_distance(beat_l0_dist[k*DIST_BITS +: DIST_BITS]);
        round_l1_dist[k*8 +: 8] <= clip_distance(beat_l1_dist[k*DIST_BITS +: DIST_BITS]);
      end
    end
  end

  // Sixteen components a beat, order l0 x, l0 y, l1 x, l1 y per entry
  logic [16*MV_BITS-1:0] components;
  logic [16*6-1:0]       mantissas;
  logic [16*4-1:0]       exponents;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      components[(4*k + 0)*MV_BITS +: MV_BITS] = beat_l0_mvx[k*MV_BITS +: MV_BITS];
      components[(4*k + 1)*MV_BITS +: MV_BITS] = beat_l0_mvy[k*MV_BITS +: MV_BITS];
      components[(4*k + 2)*MV_BITS +: MV_BITS] = beat_l1_mvx[k*MV_BITS +: MV_BITS];
      components[(4*k + 3)*MV_BITS +: MV_BITS] = beat_l1_mvy[k*MV_BITS +: MV_BITS];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_round
    tmvp_mv_round u_round (
      .clk      (data_clk),
      .load     (round_load),
      .value    (components[i*MV_BITS +: MV_BITS]),
      .mantissa (mantissas[i*6 +: 6]),
      .exponent (exponents[i*4 +: 4])
    );
  end

  // ==========================================================================
  // Entry packing
  // ==========================================================================

  logic [BANKS*ENTRY_BITS-1:0] entries;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entries[k*ENTRY_BITS +: ENTRY_BITS] = {
        4'd0,
        {exponents[(4*k + 3)*4 +: 4], mantissas[(4*k + 3)*6 +: 6],
         exponents[(4*k + 2)*4 +: 4], mantissas[(4*k + 2)*6 +: 6],
         round_l1_dist[k*8 +: 8], round_l1_lt[k], 1'b1} & {LIST_BITS{round_l1_keep[k]}},
        {exponents[(4*k + 1)*4 +: 4], mantissas[(4*k + 1)*6 +: 6],
         exponents[(4*k + 0)*4 +: 4], mantissas[(4*k + 0)*6 +: 6],
         round_l0_dist[k*8 +: 8], round_l0_lt[k], 1'b1} & {LIST_BITS{round_l0_keep[k]}}
      };
    end
  end

  // ==========================================================================
  // Spare register and staging write
  // ==========================================================================

  // staging_block in one cycle keeps the staging port free in the next one,
  // where the engine's drain read lands.
  localparam int WRITE_BITS = 7 + 1 + 2 * CTU_BITS + BANKS * ENTRY_BITS;

  logic                  spare_valid_q;
  logic [WRITE_BITS-1:0] spare;
  logic [WRITE_BITS-1:0] packed_write;
  logic                  write_next;
  logic                  st_last;

  assign packed_write = {round_addr, round_last, round_ctu_x, round_ctu_y, entries};

  // Layout ties the gate's test enable to scan_en
  tmvp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept | beat_valid | round_valid | spare_valid_q),
    .test_enable (1'b0),
    .gated_clk   (data_clk)
  );

  assign stall            = staging_block & spare_valid_q & round_valid;
  assign write_next       = ~staging_block & (spare_valid_q | round_valid);
  assign spare_valid_next = spare_valid_q ? (staging_block | round_valid) : (staging_block & round_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
      st_valid      <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_next;
      st_valid      <= write_next;
    end
  end

  // The spare takes the rounded entry when the write register cannot, or
  // when the spare's own entry leaves for the write register.
  always_ff @(posedge data_clk) begin
    if (round_valid && (spare_valid_q != staging_block)) begin
      spare <= packed_write;
    end
  end

  always_ff @(posedge data_clk) begin
    if (write_next) begin
      {st_addr, st_last, ctu_done_x, ctu_done_y, st_data} <= spare_valid_q ? spare : packed_write;
    end
  end

  assign ctu_done      = st_valid & st_last;
  assign ctu_done_half = st_addr[6];

  // ==========================================================================
  // Idle and clock request
  // ==========================================================================

  assign packer_idle        = ~beat_valid & ~round_valid & ~spare_valid_q & ~st_valid;
  assign bank_clock_request = st_valid | write_next;

endmodule
