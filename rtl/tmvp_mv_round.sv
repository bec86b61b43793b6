// ----------------------------------------------------------------------------
// tmvp_mv_round.sv : vector component to mantissa and exponent
// ----------------------------------------------------------------------------

module tmvp_mv_round (
  input  logic        clk,
  input  logic        load,
  input  logic [17:0] value,
  output logic [5:0]  mantissa,
  output logic [3:0]  exponent
);

  // ==========================================================================
  // Scale and shift
  // ==========================================================================

  logic        sign;
  logic [16:0] magnitude;
  logic [3:0]  scale;
  logic [6:0]  shifted;
  logic        round_bit;

  assign sign      = value[17];
  assign magnitude = value[16:0] ^ {17{sign}};

  // Highest set bit of the magnitude from bit 5 up gives the scale. Below
  // that the value is kept as it is, which a zero shift also gives.
  always_comb begin
    scale     = 4'd0;
    shifted   = value[6:0];
    round_bit = 1'b0;
    for (int k = 1; k < 12; k++) begin
      if (magnitude[k + 5]) begin
        scale     = 4'(k);
        shifted   = value[k +: 7];
        round_bit = value[k - 1];
      end
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic       sign_q;
  logic       scaled_q;
  logic [3:0] scale_q;
  logic [6:0] shifted_q;
  logic       round_bit_q;

  always_ff @(posedge clk) begin
    if (load) begin
      sign_q      <= sign;
      scaled_q    <= |magnitude[16:5];
      scale_q     <= scale;
      shifted_q   <= shifted;
      round_bit_q <= round_bit;
    end
  end

  // ==========================================================================
  // Round and encode
  // ==========================================================================

  // Adding half an LSB before the shift equals adding the last bit shifted out
  logic [6:0] rounded;
  logic [1:0] carry;

  assign rounded = shifted_q + {6'd0, round_bit_q};
  assign carry   = rounded[6:5] ^ {2{sign_q}};

  assign mantissa = scaled_q ? {sign_q, rounded[4:0]} : shifted_q[5:0];
  assign exponent = scaled_q ? scale_q + {2'd0, carry} : 4'd0;

endmodule
