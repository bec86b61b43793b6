// ----------------------------------------------------------------------------
// tmvp_ref_pkg.sv : reference model functions for the testbench
// ----------------------------------------------------------------------------

// Same rules as model/tmvp_model.py, checked against it through
// tests/cases/tmvp_ref_vectors.hex.
`timescale 1ns / 1ps

package tmvp_ref_pkg;

  localparam int MV_MIN = -131072;
  localparam int MV_MAX = 131071;

  // Result of one target list, in the vector file's bit order
  typedef struct packed {
    logic [17:0] mvy;
    logic [17:0] mvx;
    logic        center;
    logic        valid;
  } list_result_t;

  typedef struct packed {
    list_result_t l1;
    list_result_t l0;
  } result_t;

  // PIC_PARAMS bits 19:0
  typedef struct packed {
    logic       col_from_l0;
    logic       no_backward;
    logic       lt_l1;
    logic       lt_l0;
    logic [7:0] tb_l1;
    logic [7:0] tb_l0;
  } params_t;

  typedef struct {
    bit in_picture;
    bit br_used;
    int br_x8;
    int br_y8;
    int c_x8;
    int c_y8;
  } positions_t;

  typedef struct {
    bit pred;
    bit lt;
    int distance;
    int mvx;
    int mvy;
  } motion_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic int clip3(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int floor_log2(int value);
    int result;
    result = -1;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (value[bit_index])
        result = bit_index;
    return result;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int signed_field(logic [31:0] value, int bits);
    int shift;
    shift = 32 - bits;
    return int'($signed(value << shift)) >>> shift;
  endfunction

  // --------------------------------------------------------------------------
  // Component rounding and decode
  // --------------------------------------------------------------------------

  // Returns {exponent, mantissa}
  function automatic logic [9:0] round_component(int value);
    int s;
    int scale;
    int n;
    int exponent;
    int mantissa;
    s = (value < 0) ? -1 : 0;
    scale = floor_log2((value ^ s) | 31) - 5;
    if (scale >= 0) begin
      n = (value + ((1 << scale) >>> 1)) >>> scale;
      exponent = scale + ((n ^ s) >>> 5);
      mantissa = ((n & 31) | (s << 5)) & 63;
    end else begin
      exponent = 0;
      mantissa = value & 63;
    end
    return {exponent[3:0], mantissa[5:0]};
  endfunction

  function automatic int decode_component(logic [5:0] mantissa, logic [3:0] exponent);
    int m;
    m = signed_field(32'(mantissa), 6);
    if (exponent == 0)
      return m;
    return (m ^ 32) <<< (exponent - 1);
  endfunction

  function automatic int clip_mv(int value);
    return clip3(MV_MIN, MV_MAX, value);
  endfunction

  // --------------------------------------------------------------------------
  // Entry packing
  // --------------------------------------------------------------------------

  function automatic logic [29:0] pack_list(motion_t motion);
    logic [29:0] bits;
    logic [9:0]  x_code;
    logic [9:0]  y_code;
    int          distance;
    if (!motion.pred)
      return '0;
    distance = clip3(-128, 127, motion.distance);
    x_code = round_component(motion.mvx);
    y_code = round_component(motion.mvy);
    bits[0] = 1'b1;
    bits[1] = motion.lt;
    bits[9:2] = distance[7:0];
    bits[15:10] = x_code[5:0];
    bits[19:16] = x_code[9:6];
    bits[25:20] = y_code[5:0];
    bits[29:26] = y_code[9:6];
    return bits;
  endfunction

  function automatic logic [63:0] pack_entry(motion_t l0, motion_t l1);
    return {4'b0, pack_list(l1), pack_list(l0)};
  endfunction

  function automatic motion_t unpack_list(logic [29:0] bits);
    motion_t motion;
    motion.pred = bits[0];
    motion.lt = bits[1];
    motion.distance = signed_field(32'(bits[9:2]), 8);
    motion.mvx = decode_component(bits[15:10], bits[19:16]);
    motion.mvy = decode_component(bits[25:20], bits[29:26]);
    return motion;
  endfunction

  // --------------------------------------------------------------------------
  // Candidate of one entry
  // --------------------------------------------------------------------------

  function automatic int distance_scale_factor(int td, int tb);
    int tx;
    tx = (16384 + (abs_int(td) >>> 1)) / td;
    return clip3(-4096, 4095, (tb * tx + 32) >>> 6);
  endfunction

  function automatic int scale_component(int factor, int value);
    int product;
    product = factor * value;
    return clip_mv(sign_of(product) * ((abs_int(product) + 127) >>> 8));
  endfunction

  // Candidate of an entry for one target list, center flag clear
  function automatic list_result_t candidate(logic [63:0] entry, bit target, params_t params);
    list_result_t result;
    motion_t      l0;
    motion_t      l1;
    motion_t      col;
    bit           target_lt;
    int           tb;
    int           factor;
    result = '0;
    l0 = unpack_list(entry[29:0]);
    l1 = unpack_list(entry[59:30]);
    if (!l0.pred && !l1.pred)
      return result;
    if (!l0.pred)
      col = l1;
    else if (!l1.pred)
      col = l0;
    else if (params.no_backward)
      col = target ? l1 : l0;
    else
      col = params.col_from_l0 ? l1 : l0;
    target_lt = target ? params.lt_l1 : params.lt_l0;
    tb = signed_field(32'(target ? params.tb_l1 : params.tb_l0), 8);
    if (col.lt != target_lt)
      return result;
    result.valid = 1'b1;

    // A component rounded up to 2^17 does not fit 18 bits, so the unscaled
    // candidate saturates like the scaled one.
    if (target_lt || col.distance == tb || col.distance == 0) begin
      result.mvx = 18'(clip_mv(col.mvx));
      result.mvy = 18'(clip_mv(col.mvy));
    end else begin
      factor = distance_scale_factor(col.distance, tb);
      result.mvx = 18'(scale_component(factor, col.mvx));
      result.mvy = 18'(scale_component(factor, col.mvy));
    end
    return result;
  endfunction

  // Both lists from the BR entry (when used) and the C entry
  function automatic result_t select_result(logic [63:0] entry_br, logic [63:0] entry_center,
                                            bit br_used, params_t params);
    result_t      result;
    list_result_t from_br;
    list_result_t from_center;
    for (int target = 0; target < 2; target++) begin
      from_br = candidate(entry_br, target[0], params);
      from_center = candidate(entry_center, target[0], params);
      from_center.center = 1'b1;
      if (br_used && from_br.valid) begin
        if (target == 0)
          result.l0 = from_br;
        else
          result.l1 = from_br;
      end else begin
        if (target == 0)
          result.l0 = from_center;
        else
          result.l1 = from_center;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Positions and addresses
  // --------------------------------------------------------------------------

  function automatic positions_t positions(int x, int y, int log2w, int log2h, int width, int height);
    positions_t where;
    int         w;
    int         h;
    bit         size_ok;
    size_ok = log2w >= 2 && log2w <= 7 && log2h >= 2 && log2h <= 7;
    w = 1 << log2w;
    h = 1 << log2h;
    where.in_picture = size_ok && x + w <= width && y + h <= height;
    where.br_x8 = (x + w) >> 3;
    where.br_y8 = (y + h) >> 3;
    where.c_x8 = (x + (w >> 1)) >> 3;
    where.c_y8 = (y + (h >> 1)) >> 3;
    where.br_used = where.in_picture && (y >> 7) == ((y + h) >> 7) && x + w < width && y + h < height;
    return where;
  endfunction

  function automatic int ctus_per_row(int width);
    return (width + 127) >> 7;
  endfunction

  function automatic logic [31:0] ctu_address(logic [31:0] base, int width, int ctu_x, int ctu_y);
    return {base[31:11], 11'b0} + 32'((ctu_y * ctus_per_row(width) + ctu_x) * 2048);
  endfunction

  function automatic logic [31:0] entry_address(logic [31:0] base, int width, int x8, int y8);
    int index;
    index = (y8 & 15) * 16 + (x8 & 15);
    return ctu_address(base, width, x8 >> 4, y8 >> 4) + 32'(index * 8);
  endfunction

endpackage
