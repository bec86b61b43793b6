// ----------------------------------------------------------------------------
// tmvp_engine_refill.sv : collocated CTU fetch into the four banks
// ----------------------------------------------------------------------------

module tmvp_engine_refill
  import tmvp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       up,
  input  logic                       picture_start,
  input  logic [20:0]                col_base,
  input  logic [6:0]                 ctus_per_row,

  input  logic                       fetch_valid,
  output logic                       fetch_ready,
  input  logic [2:0]                 fetch_slot,
  input  logic [CTU_BITS-1:0]        fetch_ctu_x,
  input  logic [CTU_BITS-1:0]        fetch_ctu_y,
  output logic                       fetch_done,
  output logic [2:0]                 fetch_done_slot,
  output logic                       fetch_abandon,
  output logic [2:0]                 fetch_abandon_slot,

  output logic [BANKS-1:0]           rf_valid,
  output logic [2:0]                 rf_slot,
  output logic [3:0]                 rf_row,
  output logic [1:0]                 rf_col,
  output logic [ENTRY_BITS-1:0]      rf_data,
  input  logic [BANKS-1:0]           rf_credit,

  output logic                       command_valid,
  output logic [23:0]                command_address,
  input  logic                       command_ready,

  input  logic                       beat_valid,
  input  logic [AXI_DATA_BITS:0]     beat,
  output logic                       beat_ready,

  output logic                       error_set,
  output logic [BANKS-1:0]           bank_request
);

  typedef enum logic [2:0] {
    IDLE,
    ROW,
    SUM,
    RECEIVE,
    SEND,
    SETTLE
  } state_t;

  localparam logic [2:0] FULL_CREDITS = 3'(REFILL_CREDITS);

  state_t     state;
  logic [2:0] slot;
  logic       orphan;
  logic [3:0] command_count;
  logic [7:0] entry_index;
  logic       entry_last;

  logic       accept;
  logic       lost;
  logic       receive_write;
  logic       send_issue;
  logic       credits_home;

  logic [2:0] credit [BANKS];

  logic        read_pending;
  logic [1:0]  read_bank;
  logic [3:0]  read_row;
  logic [1:0]  read_col;
  logic [20:0] ctu_address;
  logic [63:0] buffer_rdata;

  // ==========================================================================
  // Fetch command and CTU address
  // ==========================================================================

  // No fetch is taken in a picture start cycle, whose base is still changing
  assign fetch_ready = (state == IDLE) && up && !picture_start;
  assign accept      = fetch_valid && fetch_ready;

  tmvp_engine_address u_address (
    .clk          (clk),
    .load         (accept),
    .ctu_x        (fetch_ctu_x),
    .ctu_y        (fetch_ctu_y),
    .ctus_per_row (ctus_per_row),
    .base         (col_base),
    .address      (ctu_address)
  );

  // ==========================================================================
  // AXI reads into the read-return buffer
  // ==========================================================================

  assign command_valid   = (state == RECEIVE) && !command_count[3];
  assign command_address = {ctu_address, command_count[2:0]};

  // A beat holds two entries, written in two cycles
  assign receive_write = (state == RECEIVE) && beat_valid;
  assign beat_ready    = receive_write && entry_index[0];
  assign entry_last    = (entry_index == 8'hFF);

  // A fabric reset loses the fetch only while data is still to come
  assign lost = !up && ((state == ROW) || (state == SUM) || (state == RECEIVE));

  // ==========================================================================
  // Buffer to banks
  // ==========================================================================

  assign send_issue = (state == SEND) && (credit[entry_index[1:0]] != 3'd0);

  tmvp_sram_256x64 u_buffer (
    .clk   (clk),
    .ce    (receive_write || send_issue),
    .we    (receive_write),
    .addr  (entry_index),
    .wdata (entry_index[0] ? beat[127:64] : beat[63:0]),
    .rdata (buffer_rdata)
  );

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (credit[b] != FULL_CREDITS) begin
        credits_home = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ROW;
          end
        end
        ROW: begin
          state <= lost ? IDLE : SUM;
        end
        SUM: begin
          state <= lost ? IDLE : RECEIVE;
        end
        RECEIVE: begin
          if (lost) begin
            state <= IDLE;
          end else if (receive_write && entry_last) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (send_issue && entry_last) begin
            state <= SETTLE;
          end
        end
        default: begin
          if (credits_home) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A picture start orphans the fetch in progress: it still completes, but
  // reports neither done nor abandon, because the window has forgotten it.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot          <= fetch_slot;
      orphan        <= 1'b0;
      command_count <= '0;
      entry_index   <= '0;
    end else begin
      if (picture_start) begin
        orphan <= 1'b1;
      end
      if (command_valid && command_ready) begin
        command_count <= command_count + 4'd1;
      end
      if (receive_write || send_issue) begin
        entry_index <= entry_index + 8'd1;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= FULL_CREDITS;
      end else begin
        credit[b] <= credit[b]
                   - 3'(send_issue && (entry_index[1:0] == 2'(b)))
                   + 3'(rf_credit[b]);
      end
    end
  end

  // ==========================================================================
  // Refill writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rf_valid     <= '0;
    end else begin
      read_pending <= send_issue;
      for (int b = 0; b < BANKS; b++) begin
        rf_valid[b] <= read_pending && (read_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_issue) begin
      read_bank <= entry_index[1:0];
      read_row  <= entry_index[7:4];
      read_col  <= entry_index[3:2];
    end
    if (read_pending) begin
      rf_slot <= slot;
      rf_row  <= read_row;
      rf_col  <= read_col;
      rf_data <= buffer_rdata;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done    <= 1'b0;
      fetch_abandon <= 1'b0;
      error_set     <= 1'b0;
    end else begin
      fetch_done    <= (state == SETTLE) && credits_home && !orphan && !picture_start;
      fetch_abandon <= lost && !orphan && !picture_start;
      error_set     <= beat_ready && beat[AXI_DATA_BITS];
    end
  end

  // The slot changes only on a new fetch, never during these pulses
  assign fetch_done_slot    = slot;
  assign fetch_abandon_slot = slot;

  // Credits out cover every entry from its buffer read to its bank write
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b] = (credit[b] != FULL_CREDITS);
    end
  end

endmodule
