// ----------------------------------------------------------------------------
// tmvp_async_fifo.sv : Gray-pointer FIFO between two clocks
// ----------------------------------------------------------------------------

module tmvp_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                  wr_clk,
  input  logic                  wr_clear,
  input  logic                  wr_up,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_peer_zero,

  input  logic                  rd_clk,
  input  logic                  rd_clear,
  input  logic                  rd_up,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic                  rd_peer_zero
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  // Two top bits differ when the writer is a whole lap ahead
  localparam logic [PTR-1:0] FULL_MASK = PTR'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR-1:0] write_binary;
  logic [PTR-1:0] write_gray;
  logic [PTR-1:0] write_binary_next;
  logic [PTR-1:0] write_gray_next;
  logic           room;
  logic [PTR-1:0] read_gray_at_writer;
  logic [PTR-1:0] read_binary_at_writer;
  logic           push;

  logic [PTR-1:0] read_binary;
  logic [PTR-1:0] read_gray;
  logic [PTR-1:0] read_binary_next;
  logic [PTR-1:0] write_gray_at_reader;
  logic           pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  tmvp_sync2 #(
    .WIDTH (PTR)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_at_writer)
  );

  always_comb begin
    read_binary_at_writer[PTR-1] = read_gray_at_writer[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      read_binary_at_writer[i] = read_binary_at_writer[i+1] ^ read_gray_at_writer[i];
    end
  end

  assign wr_ready          = wr_up && room;
  assign push              = wr_valid && wr_ready;
  assign write_binary_next = write_binary + PTR'(1);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign wr_free           = PTR'(DEPTH) - (write_binary - read_binary_at_writer);
  assign wr_peer_zero      = (read_gray_at_writer == '0);

  // Pointers follow the crossing's clear, never the local reset
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
    end
  end

  // Room is judged a cycle early, so that the storage enables see a flop.
  // The read pointer only moves on, so the older copy never overstates it.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      room <= 1'b1;
    end else begin
      room <= ((push ? write_gray_next : write_gray) != (read_gray_at_writer ^ FULL_MASK));
    end
  end

  // The words' fine gates sit behind one gate that opens only on a push, so
  // that an idle FIFO clocks none of them. Layout ties its test enable to
  // scan_en.
  logic storage_clk;

  tmvp_clock_gate u_storage_gate (
    .clk         (wr_clk),
    .enable      (push),
    .test_enable (1'b0),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  tmvp_sync2 #(
    .WIDTH (PTR)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_at_reader)
  );

  assign rd_valid         = rd_up && (read_gray != write_gray_at_reader);
  assign rd_data          = storage[read_binary[DEPTH_LOG2-1:0]];
  assign pop              = rd_valid && rd_ready;
  assign read_binary_next = read_binary + PTR'(1);
  assign rd_peer_zero     = (write_gray_at_reader == '0);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
