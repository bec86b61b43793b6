// ----------------------------------------------------------------------------
// tmvp_bank_select.sv : entry and list choice for one target list
// ----------------------------------------------------------------------------

module tmvp_bank_select
  import tmvp_pkg::*;
#(
  parameter bit TARGET = 1'b0
) (
  input  logic [2*LIST_BITS-1:0] entry_a,
  input  logic [2*LIST_BITS-1:0] entry_b,
  input  logic                   a_center,
  input  logic                   b_valid,
  input  logic                   target_long_term,
  input  logic                   no_backward,
  input  logic                   collocated_from_l0,
  output logic                   candidate,
  output logic                   center,
  output logic [7:0]             distance,
  output logic [5:0]             x_mantissa,
  output logic [3:0]             x_exponent,
  output logic [5:0]             y_mantissa,
  output logic [3:0]             y_exponent
);

  logic                   a_available;
  logic                   a_list;
  logic                   b_available;
  logic                   b_list;
  logic                   use_b;
  logic [LIST_BITS-1:2]   a_fields;
  logic [LIST_BITS-1:2]   b_fields;
  logic [LIST_BITS-1:2]   fields;

  // Availability of each entry
  tmvp_bank_candidate #(
    .TARGET (TARGET)
  ) u_candidate_a (
    .l0_pred            (entry_a[0]),
    .l0_long_term       (entry_a[1]),
    .l1_pred            (entry_a[LIST_BITS]),
    .l1_long_term       (entry_a[LIST_BITS+1]),
    .target_long_term   (target_long_term),
    .no_backward        (no_backward),
    .collocated_from_l0 (collocated_from_l0),
    .available          (a_available),
    .list               (a_list)
  );

  tmvp_bank_candidate #(
    .TARGET (TARGET)
  ) u_candidate_b (
    .l0_pred            (entry_b[0]),
    .l0_long_term       (entry_b[1]),
    .l1_pred            (entry_b[LIST_BITS]),
    .l1_long_term       (entry_b[LIST_BITS+1]),
    .target_long_term   (target_long_term),
    .no_backward        (no_backward),
    .collocated_from_l0 (collocated_from_l0),
    .available          (b_available),
    .list               (b_list)
  );

  // First position wins when it has a candidate
  assign use_b     = b_valid & !a_available;
  assign candidate = a_available | (b_valid & b_available);
  assign center    = a_center | use_b;

  // Collocated list fields
  assign a_fields   = a_list ? entry_a[2*LIST_BITS-1:LIST_BITS+2] : entry_a[LIST_BITS-1:2];
  assign b_fields   = b_list ? entry_b[2*LIST_BITS-1:LIST_BITS+2] : entry_b[LIST_BITS-1:2];
  assign fields     = use_b ? b_fields : a_fields;
  assign distance   = fields[9:2];
  assign x_mantissa = fields[15:10];
  assign x_exponent = fields[19:16];
  assign y_mantissa = fields[25:20];
  assign y_exponent = fields[29:26];

endmodule
