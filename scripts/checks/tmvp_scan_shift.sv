// ----------------------------------------------------------------------------
// tmvp_scan_shift.sv : scan shift testbench of the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tmvp_scan_shift;

  // Shift clocks, 100 MHz on every clock port
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift holds scan_en and scan_mode high and leaves the data ports open
  tmvp dut (
    .clk_core   (shift_clock),
    .clk_fab    (shift_clock),
    .clk_cfg    (shift_clock),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_player #(.CHAINS(8)) player (
    .clock    (shift_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
