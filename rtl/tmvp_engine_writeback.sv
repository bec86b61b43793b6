// ----------------------------------------------------------------------------
// tmvp_engine_writeback.sv : staging drain and CTU write to memory
// ----------------------------------------------------------------------------

module tmvp_engine_writeback
  import tmvp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         up,
  input  logic [20:0]                  cur_base,
  input  logic [6:0]                   ctus_per_row,

  input  logic                         ctu_done,
  input  logic                         ctu_done_half,
  input  logic [CTU_BITS-1:0]          ctu_done_x,
  input  logic [CTU_BITS-1:0]          ctu_done_y,
  input  logic                         st_valid,
  output logic [1:0]                   half_free,
  output logic                         staging_block,

  output logic [BANKS-1:0]             dr_req,
  output logic [6:0]                   dr_addr,
  input  logic [BANKS-1:0]             dr_valid,
  input  logic [BANKS*ENTRY_BITS-1:0]  dr_data,

  output logic                         command_valid,
  output logic [23:0]                  command_address,
  input  logic                         command_ready,

  output logic                         beat_valid,
  output logic [AXI_DATA_BITS-1:0]     beat,
  input  logic [2:0]                   beat_free,

  input  logic                         response_valid,
  input  logic                         response_error,
  output logic                         response_ready,

  output logic                         writeback_idle,
  output logic                         lost_wb_set,
  output logic                         error_set,
  output logic [BANKS-1:0]             bank_request
);

  logic [1:0]          pending;
  logic [CTU_BITS-1:0] pending_x [2];
  logic [CTU_BITS-1:0] pending_y [2];
  logic                older;
  logic                next_half;
  logic                start;

  logic                draining;
  logic                drain_half;
  logic [7:0]          drain_index;
  logic                drain_issue;
  logic [3:0]          wait_count;
  logic [2:0]          reads_out;
  logic                filling;
  logic                fill_valid;
  logic [63:0]         fill_data;
  logic [7:0]          fill_index;

  logic                writing;
  logic                started;
  logic [8:0]          write_entry;
  logic                buffer_read;
  logic                low_pending;
  logic                high_pending;
  logic [63:0]         beat_low;
  logic [3:0]          command_count;
  logic [4:0]          in_flight;
  logic                write_end;
  logic                lost;
  logic [20:0]         ctu_address;
  logic [63:0]         buffer_rdata;

  // ==========================================================================
  // Staged CTUs
  // ==========================================================================

  assign next_half = (pending == 2'b11) ? older : pending[1];
  assign start     = (pending != 2'b00) && !filling && !writing;
  assign half_free = ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (ctu_done && (ctu_done_half == 1'(h))) begin
          pending[h] <= 1'b1;
        end else if (drain_issue && (drain_index == 8'hFF) && (drain_half == 1'(h))) begin
          pending[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_done) begin
      pending_x[ctu_done_half] <= ctu_done_x;
      pending_y[ctu_done_half] <= ctu_done_y;
      if (!pending[!ctu_done_half]) begin
        older <= ctu_done_half;
      end
    end
  end

  tmvp_engine_address u_address (
    .clk          (clk),
    .load         (start),
    .ctu_x        (pending_x[next_half]),
    .ctu_y        (pending_y[next_half]),
    .ctus_per_row (ctus_per_row),
    .base         (cur_base),
    .address      (ctu_address)
  );

  // ==========================================================================
  // Drain reads, one bank a cycle in raster order
  // ==========================================================================

  // The read goes out in any cycle without a staging write
  assign drain_issue   = draining && !st_valid;
  assign dr_addr       = {drain_half, drain_index[7:2]};
  assign staging_block = wait_count[3];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dr_req[b] = drain_issue && (drain_index[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      wait_count <= '0;
      reads_out  <= '0;
    end else begin
      if (start) begin
        draining <= 1'b1;
      end else if (drain_issue && (drain_index == 8'hFF)) begin
        draining <= 1'b0;
      end
      if (drain_issue) begin
        wait_count <= '0;
      end else if (draining && !wait_count[3]) begin
        wait_count <= wait_count + 4'd1;
      end
      reads_out <= reads_out + 3'(drain_issue) - 3'(dr_valid != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_half  <= next_half;
      drain_index <= '0;
    end else if (drain_issue) begin
      drain_index <= drain_index + 8'd1;
    end
  end

  // Drain data, at most one bank a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= (dr_valid != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid != '0) begin
      fill_data <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (dr_valid[b]) begin
          fill_data <= dr_data[b*ENTRY_BITS +: ENTRY_BITS];
        end
      end
    end
  end

  // ==========================================================================
  // Write-out buffer
  // ==========================================================================

  // The port is never shared: filling and writing follow one another
  tmvp_sram_256x64 u_buffer (
    .clk   (clk),
    .ce    (fill_valid || buffer_read),
    .we    (fill_valid),
    .addr  (fill_valid ? fill_index : write_entry[7:0]),
    .wdata (fill_data),
    .rdata (buffer_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (start) begin
        filling <= 1'b1;
      end else if (fill_valid && (fill_index == 8'hFF)) begin
        filling <= 1'b0;
      end
      if (fill_valid && (fill_index == 8'hFF)) begin
        writing <= 1'b1;
      end else if (write_end || (lost && started)) begin
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_index <= '0;
    end else if (fill_valid) begin
      fill_index <= fill_index + 8'd1;
    end
  end

  // ==========================================================================
  // AXI writes from the buffer
  // ==========================================================================

  // An even entry is read only when the data FIFO will still have room for
  // the beat two cycles later, and its odd partner always follows at once.
  assign buffer_read = writing && up && !write_entry[8]
                    && (write_entry[0] || (beat_free >= 3'd2));
  assign beat_valid  = high_pending;
  assign beat        = {buffer_rdata, beat_low};

  assign command_valid   = writing && up && !command_count[3];
  assign command_address = {ctu_address, command_count[2:0]};
  assign response_ready  = 1'b1;

  assign write_end = write_entry[8] && command_count[3] && !low_pending && !high_pending;

  // Once any part of a CTU has gone toward the fabric, a fabric reset loses
  // it, together with every write still waiting for its response.
  assign lost = !up && (started || (in_flight != '0));

  always_ff @(posedge clk) begin
    if (fill_valid && (fill_index == 8'hFF)) begin
      write_entry   <= '0;
      command_count <= '0;
    end else begin
      if (buffer_read) begin
        write_entry <= write_entry + 9'd1;
      end
      if (command_valid && command_ready) begin
        command_count <= command_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started      <= 1'b0;
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
      in_flight    <= '0;
    end else begin
      if (buffer_read || (command_valid && command_ready)) begin
        started <= 1'b1;
      end else if (write_end || lost) begin
        started <= 1'b0;
      end
      low_pending  <= buffer_read && !write_entry[0];
      high_pending <= buffer_read && write_entry[0];
      if (lost) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight
                   + 5'(command_valid && command_ready)
                   - 5'(response_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_pending) begin
      beat_low <= buffer_rdata;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign writeback_idle = !ctu_done && (pending == 2'b00) && !filling && !writing
                       && (in_flight == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_wb_set <= 1'b0;
      error_set   <= 1'b0;
    end else begin
      lost_wb_set <= lost;
      error_set   <= response_valid && response_error;
    end
  end

  // Drain reads about to go, going or still to return
  assign bank_request = {BANKS{start || draining || (reads_out != '0)}};

endmodule
