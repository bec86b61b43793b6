// ----------------------------------------------------------------------------
// tmvp_bank_scaler.sv : POC distance scaling of one candidate vector
// ----------------------------------------------------------------------------

module tmvp_bank_scaler
  import tmvp_pkg::*;
(
  input  logic               clk,
  input  logic [2:0]         stage_enable,
  input  logic               candidate,
  input  logic               target_long_term,
  input  logic [7:0]         target_distance,
  input  logic [7:0]         distance,
  input  logic [5:0]         x_mantissa,
  input  logic [3:0]         x_exponent,
  input  logic [5:0]         y_mantissa,
  input  logic [3:0]         y_exponent,
  output logic [MV_BITS-1:0] mvx,
  output logic [MV_BITS-1:0] mvy
);

  // --------------------------------------------------------------------------
  // Reciprocal table
  // --------------------------------------------------------------------------

  // Magnitude of tx = (16384 + |td| / 2) / td by the 8-bit code of td
  function automatic logic [256*15-1:0] reciprocal_table();
    logic [256*15-1:0] table_bits;
    int                signed_distance;
    int                magnitude;
    table_bits = '0;
    for (int code = 1; code < 256; code++) begin
      signed_distance = (code < 128) ? code : code - 256;
      magnitude = (signed_distance < 0) ? -signed_distance : signed_distance;
      table_bits[code*15 +: 15] = 15'((16384 + (magnitude >> 1)) / magnitude);
    end
    return table_bits;
  endfunction

  localparam logic [256*15-1:0] RECIPROCAL = reciprocal_table();

  // --------------------------------------------------------------------------
  // Reciprocal stage
  // --------------------------------------------------------------------------

  logic [1:0][5:0]  mantissa;
  logic [1:0][3:0]  exponent;
  logic [1:0][6:0]  significand;
  logic             scale;

  logic             reciprocal_candidate;
  logic             reciprocal_scale;
  logic             reciprocal_negative;
  logic [14:0]      reciprocal_magnitude;
  logic [7:0]       reciprocal_target_magnitude;
  logic [1:0][6:0]  reciprocal_significand;
  logic [1:0]       reciprocal_significand_negative;
  logic [1:0][3:0]  reciprocal_shift;

  assign mantissa = {y_mantissa, x_mantissa};
  assign exponent = {y_exponent, x_exponent};

  // Unscaled for a long-term target, td = tb or td = 0
  assign scale = !target_long_term & (distance != target_distance) & (distance != 8'd0);

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      reciprocal_candidate        <= candidate;
      reciprocal_scale            <= scale;
      reciprocal_negative         <= distance[7] ^ target_distance[7];
      reciprocal_magnitude        <= RECIPROCAL[distance*15 +: 15];
      reciprocal_target_magnitude <= target_distance[7] ? -target_distance : target_distance;
    end
  end

  // Decoded vector is a 7-bit signed significand shifted left by e - 1
  for (genvar c = 0; c < 2; c++) begin : g_decode
    assign significand[c] = {mantissa[c][5], (exponent[c] == 4'd0) ? mantissa[c][5] : !mantissa[c][5], mantissa[c][4:0]};

    always_ff @(posedge clk) begin
      if (stage_enable[0]) begin
        reciprocal_significand[c]          <= mantissa[c][5] ? -significand[c] : significand[c];
        reciprocal_significand_negative[c] <= mantissa[c][5];
        reciprocal_shift[c]                <= (exponent[c] == 4'd0) ? 4'd0 : exponent[c] - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scale factor stage
  // --------------------------------------------------------------------------

  logic [21:0]      factor_product;
  logic [16:0]      factor_rounded;
  logic [12:0]      factor_clipped;

  logic [12:0]      factor_magnitude;
  logic             factor_negative;
  logic [1:0][6:0]  factor_significand;
  logic [1:0]       factor_significand_negative;
  logic [1:0][3:0]  factor_shift;

  // (tb * tx + 32) >> 6 on magnitudes, since a negative product rounds with 31
  assign factor_product = 22'(reciprocal_target_magnitude * reciprocal_magnitude);
  assign factor_rounded = 17'((factor_product + (reciprocal_negative ? 22'd31 : 22'd32)) >> 6);

  always_comb begin
    if (reciprocal_negative) begin
      factor_clipped = (factor_rounded > 17'd4096) ? 13'd4096 : factor_rounded[12:0];
    end else begin
      factor_clipped = (factor_rounded > 17'd4095) ? 13'd4095 : factor_rounded[12:0];
    end
  end

  // A factor of 256 passes the vector unscaled, and 0 gives the zero vector of a list without candidate
  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      if (!reciprocal_candidate) begin
        factor_magnitude <= 13'd0;
      end else if (!reciprocal_scale) begin
        factor_magnitude <= 13'd256;
      end else begin
        factor_magnitude <= factor_clipped;
      end
      factor_negative             <= reciprocal_scale & reciprocal_negative;
      factor_significand          <= reciprocal_significand;
      factor_significand_negative <= reciprocal_significand_negative;
      factor_shift                <= reciprocal_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  logic [1:0][18:0] product_magnitude;
  logic [1:0]       product_negative;
  logic [1:0][3:0]  product_shift;

  for (genvar c = 0; c < 2; c++) begin : g_product
    always_ff @(posedge clk) begin
      if (stage_enable[2]) begin
        product_magnitude[c] <= 19'(factor_magnitude * factor_significand[c]);
        product_negative[c]  <= factor_negative ^ factor_significand_negative[c];
        product_shift[c]     <= factor_shift[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exponent shift, rounding and clipping
  // --------------------------------------------------------------------------

  logic [1:0][32:0]        shifted;
  logic [1:0][24:0]        high;
  logic [1:0]              round_up;
  logic [1:0]              over_positive;
  logic [1:0]              over_negative;
  logic [1:0][MV_BITS-1:0] rounded;
  logic [1:0][MV_BITS-1:0] result;

  // Sign(p) * ((|p| + 127) >> 8) with the negation folded into one increment
  for (genvar c = 0; c < 2; c++) begin : g_round
    assign shifted[c]       = {14'd0, product_magnitude[c]} << product_shift[c];
    assign high[c]          = shifted[c][32:8];
    assign round_up[c]      = shifted[c][7] & (|shifted[c][6:0]);
    assign over_positive[c] = (|high[c][24:17]) | ((&high[c][16:0]) & round_up[c]);
    assign over_negative[c] = (|high[c][24:18]) | (high[c][17] & ((|high[c][16:0]) | round_up[c]));
    assign rounded[c]       = (high[c][17:0] ^ {MV_BITS{product_negative[c]}}) + {17'd0, round_up[c] ^ product_negative[c]};

    always_comb begin
      if (product_negative[c]) begin
        result[c] = over_negative[c] ? 18'h20000 : rounded[c];
      end else begin
        result[c] = over_positive[c] ? 18'h1ffff : rounded[c];
      end
    end
  end

  assign mvx = result[0];
  assign mvy = result[1];

endmodule
