// ----------------------------------------------------------------------------
// tmvp_bank_candidate.sv : collocated list and availability of one entry
// ----------------------------------------------------------------------------

module tmvp_bank_candidate #(
  parameter bit TARGET = 1'b0
) (
  input  logic l0_pred,
  input  logic l0_long_term,
  input  logic l1_pred,
  input  logic l1_long_term,
  input  logic target_long_term,
  input  logic no_backward,
  input  logic collocated_from_l0,
  output logic available,
  output logic list
);

  logic both_pred;
  logic list_long_term;

  // Collocated list, 1 for L1
  assign both_pred      = l0_pred & l1_pred;
  assign list           = !l0_pred | (both_pred & (no_backward ? TARGET : collocated_from_l0));

  // Intra and long-term mismatch
  assign list_long_term = list ? l1_long_term : l0_long_term;
  assign available      = (l0_pred | l1_pred) & (list_long_term == target_long_term);

endmodule
