// ----------------------------------------------------------------------------
// tmvp_bank_scan_shift.sv : scan shift testbench of the partition netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tmvp_bank_scan_shift;

  // Shift clock, 100 MHz
  logic clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  logic scan_in;
  logic scan_out;

  // Shift holds scan_en high and leaves the data ports open
  tmvp_bank dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_player #(.CHAINS(1)) player (
    .clock    (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
