// ----------------------------------------------------------------------------
// tmvp_bank_refill.sv : refill entry queue for the window macros
// ----------------------------------------------------------------------------

module tmvp_bank_refill
  import tmvp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic                  push_parity,
  input  logic [7:0]            push_address,
  input  logic [ENTRY_BITS-1:0] push_data,
  input  logic [1:0]            macro_busy,
  output logic [1:0]            write_enable,
  output logic [7:0]            write_address,
  output logic [ENTRY_BITS-1:0] write_data,
  output logic                  waiting
);

  localparam int DEPTH = REFILL_CREDITS;

  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0]                 parity;
  logic [DEPTH-1:0][7:0]            address;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] data;
  logic [DEPTH-1:0][3:0]            wait_count;
  logic [DEPTH-1:0][DEPTH-1:0]      older;
  logic [DEPTH-1:0]                 insert;
  logic [DEPTH-1:0]                 eligible;
  logic [DEPTH-1:0]                 pick;
  logic [DEPTH-1:0]                 long_wait;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // Lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      insert[i] = push & !valid[i] & !taken;
      taken     = taken | !valid[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        parity[i]  <= push_parity;
        address[i] <= push_address;
        data[i]    <= push_data;
      end
    end
  end

  // older[i][j] is set when entry i arrived before entry j
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i != j) begin
          if (insert[j]) begin
            older[i][j] <= 1'b1;
          end else if (insert[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write selection
  // --------------------------------------------------------------------------

  // Oldest entry whose macro no lookup reads
  always_comb begin
    logic blocked;
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] & !macro_busy[parity[i]];
    end
    for (int i = 0; i < DEPTH; i++) begin
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (i != j) begin
          blocked = blocked | (eligible[j] & older[j][i]);
        end
      end
      pick[i] = eligible[i] & !blocked;
    end
  end

  always_comb begin
    write_enable  = 2'b00;
    write_address = '0;
    write_data    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_enable[parity[i]] = write_enable[parity[i]] | pick[i];
      write_address           = write_address | ({8{pick[i]}} & address[i]);
      write_data              = write_data | ({ENTRY_BITS{pick[i]}} & data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~pick) | insert;
    end
  end

  // --------------------------------------------------------------------------
  // Waiting time
  // --------------------------------------------------------------------------

  // Counts saturate at 8
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        wait_count[i] <= 4'd0;
      end else if (valid[i] & !wait_count[i][3]) begin
        wait_count[i] <= wait_count[i] + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_long_wait
    assign long_wait[i] = valid[i] & wait_count[i][3];
  end

  assign waiting = |long_wait;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Valid bits are random until the first reset, so the check waits for it
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // The top never has more than REFILL_CREDITS entries outstanding
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n || !check_armed) !(push && (&valid)));

endmodule
