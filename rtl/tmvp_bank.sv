// ----------------------------------------------------------------------------
// tmvp_bank.sv : window store, write staging and candidate scaling partition
// ----------------------------------------------------------------------------

module tmvp_bank
  import tmvp_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  input  logic                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   scan_out,

  input  logic                   lk_valid,
  input  logic [TICKET_BITS-1:0] lk_ticket,
  input  logic [2:0]             lk_a_slot,
  input  logic [3:0]             lk_a_row,
  input  logic [1:0]             lk_a_col,
  input  logic                   lk_a_center,
  input  logic                   lk_b_valid,
  input  logic [2:0]             lk_b_slot,
  input  logic [3:0]             lk_b_row,
  input  logic [1:0]             lk_b_col,

  output logic                   rs_valid,
  output logic [TICKET_BITS-1:0] rs_ticket,
  output logic                   rs_l0_valid,
  output logic                   rs_l0_center,
  output logic [MV_BITS-1:0]     rs_l0_mvx,
  output logic [MV_BITS-1:0]     rs_l0_mvy,
  output logic                   rs_l1_valid,
  output logic                   rs_l1_center,
  output logic [MV_BITS-1:0]     rs_l1_mvx,
  output logic [MV_BITS-1:0]     rs_l1_mvy,
  output logic                   rs_refill_wait,

  input  logic                   rf_valid,
  input  logic [2:0]             rf_slot,
  input  logic [3:0]             rf_row,
  input  logic [1:0]             rf_col,
  input  logic [ENTRY_BITS-1:0]  rf_data,
  output logic                   rf_credit,

  input  logic                   st_valid,
  input  logic [6:0]             st_addr,
  input  logic [ENTRY_BITS-1:0]  st_data,
  input  logic                   dr_req,
  input  logic [6:0]             dr_addr,
  output logic                   dr_valid,
  output logic [ENTRY_BITS-1:0]  dr_data,

  input  logic [7:0]             pic_tb_l0,
  input  logic [7:0]             pic_tb_l1,
  input  logic                   pic_lt_l0,
  input  logic                   pic_lt_l1,
  input  logic                   pic_no_backward,
  input  logic                   pic_col_from_l0
);

  localparam int ENTRY_USED = 2 * LIST_BITS;
  localparam int TAIL       = BANK_LATENCY - 5;

  // The scan chain is stitched after placement
  assign scan_out = 1'b0;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                   reset_n;

  logic                   request_valid;
  logic [TICKET_BITS-1:0] request_ticket;
  logic [2:0]             request_a_slot;
  logic [3:0]             request_a_row;
  logic [1:0]             request_a_col;
  logic                   request_a_center;
  logic                   request_b_valid;
  logic [2:0]             request_b_slot;
  logic [3:0]             request_b_row;
  logic [1:0]             request_b_col;

  logic                   refill_valid;
  logic [2:0]             refill_slot;
  logic [3:0]             refill_row;
  logic [1:0]             refill_col;
  logic [ENTRY_BITS-1:0]  refill_data;

  logic                   staging_write;
  logic [6:0]             staging_address;
  logic [ENTRY_BITS-1:0]  staging_data;
  logic                   drain_request;
  logic [6:0]             drain_address;

  logic [1:0][7:0]        target_distance;
  logic [1:0]             target_long_term;
  logic                   no_backward;
  logic                   collocated_from_l0;

  // Internal reset, one cycle behind the pin
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // Pin valid bits take the pin reset, so a transfer in the first cycle after reset is kept
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
      refill_valid  <= 1'b0;
      staging_write <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      request_valid <= lk_valid;
      refill_valid  <= rf_valid;
      staging_write <= st_valid;
      drain_request <= dr_req;
    end
  end

  always_ff @(posedge clk_core) begin
    if (lk_valid) begin
      request_ticket   <= lk_ticket;
      request_a_slot   <= lk_a_slot;
      request_a_row    <= lk_a_row;
      request_a_col    <= lk_a_col;
      request_a_center <= lk_a_center;
      request_b_valid  <= lk_b_valid;
      request_b_slot   <= lk_b_slot;
      request_b_row    <= lk_b_row;
      request_b_col    <= lk_b_col;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rf_valid) begin
      refill_slot <= rf_slot;
      refill_row  <= rf_row;
      refill_col  <= rf_col;
      refill_data <= rf_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (st_valid) begin
      staging_address <= st_addr;
      staging_data    <= st_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (dr_req) begin
      drain_address <= dr_addr;
    end
  end

  always_ff @(posedge clk_core) begin
    target_distance[0]  <= pic_tb_l0;
    target_distance[1]  <= pic_tb_l1;
    target_long_term[0] <= pic_lt_l0;
    target_long_term[1] <= pic_lt_l1;
    no_backward         <= pic_no_backward;
    collocated_from_l0  <= pic_col_from_l0;
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------

  logic [1:0]                 window_ce;
  logic [1:0]                 window_we;
  logic [1:0][7:0]            window_address;
  logic [1:0][ENTRY_BITS-1:0] window_rdata;

  logic [1:0]                 read_a;
  logic [1:0]                 read_b;
  logic [1:0]                 booked;
  logic [1:0]                 read_center;
  logic [1:0]                 macro_busy;
  logic                       center_needed;

  logic [1:0]                 refill_write;
  logic [7:0]                 refill_write_address;
  logic [ENTRY_BITS-1:0]      refill_write_data;

  logic                       request_a_parity;
  logic                       request_b_parity;
  logic [7:0]                 request_a_address;
  logic [7:0]                 request_b_address;
  logic                       request_b_other;

  logic                       access_valid;
  logic [TICKET_BITS-1:0]     access_ticket;
  logic                       access_a_center;
  logic                       access_a_parity;
  logic                       access_b_valid;
  logic                       access_b_other;
  logic                       access_b_booked;
  logic [7:0]                 access_b_address;

  // Entry address slot * 32 + (row >> 1) * 4 + col, macro by row parity
  assign request_a_parity  = request_a_row[0];
  assign request_b_parity  = request_b_row[0];
  assign request_a_address = {request_a_slot, request_a_row[3:1], request_a_col};
  assign request_b_address = {request_b_slot, request_b_row[3:1], request_b_col};
  assign request_b_other   = request_b_valid & (request_b_parity != request_a_parity);

  // A booked macro is left to refill when the first entry makes the center read unnecessary
  for (genvar p = 0; p < 2; p++) begin : g_window
    assign read_a[p]      = request_valid & (request_a_parity == p[0]);
    assign read_b[p]      = request_valid & request_b_other & (request_b_parity == p[0]);
    assign booked[p]      = access_valid & access_b_booked & (access_a_parity == p[0]);
    assign read_center[p] = booked[p] & center_needed;
    assign macro_busy[p]  = read_a[p] | read_b[p] | read_center[p];

    assign window_ce[p]   = macro_busy[p] | refill_write[p];
    assign window_we[p]   = refill_write[p];

    always_comb begin
      if (read_a[p]) begin
        window_address[p] = request_a_address;
      end else if (read_b[p]) begin
        window_address[p] = request_b_address;
      end else if (read_center[p]) begin
        window_address[p] = access_b_address;
      end else begin
        window_address[p] = refill_write_address;
      end
    end

    tmvp_sram_256x64 u_window (
      .clk   (clk_core),
      .ce    (window_ce[p]),
      .we    (window_we[p]),
      .addr  (window_address[p]),
      .wdata (refill_write_data),
      .rdata (window_rdata[p])
    );
  end

  // --------------------------------------------------------------------------
  // Refill queue
  // --------------------------------------------------------------------------

  logic rs_refill_wait_next;

  tmvp_bank_refill u_refill (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .push          (refill_valid),
    .push_parity   (refill_row[0]),
    .push_address  ({refill_slot, refill_row[3:1], refill_col}),
    .push_data     (refill_data),
    .macro_busy    (macro_busy),
    .write_enable  (refill_write),
    .write_address (refill_write_address),
    .write_data    (refill_write_data),
    .waiting       (rs_refill_wait_next)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rf_credit      <= 1'b0;
      rs_refill_wait <= 1'b0;
    end else begin
      rf_credit      <= |refill_write;
      rs_refill_wait <= rs_refill_wait_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup read
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]  a_entry;
  logic [1:0]             a_available;

  logic                   first_valid;
  logic [TICKET_BITS-1:0] first_ticket;
  logic                   first_a_center;
  logic                   first_a_parity;
  logic                   first_b_valid;
  logic                   first_b_other;
  logic                   first_b_booked_read;
  logic [ENTRY_USED-1:0]  first_entry_a;
  logic [ENTRY_USED-1:0]  first_entry_b;

  logic                   second_valid;
  logic [TICKET_BITS-1:0] second_ticket;
  logic                   second_a_center;
  logic                   second_b_valid;
  logic [ENTRY_USED-1:0]  second_entry_a;
  logic [ENTRY_USED-1:0]  second_entry_b;

  // Read of the first position, and of the center from the other macro
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_valid) begin
      access_ticket    <= request_ticket;
      access_a_center  <= request_a_center;
      access_a_parity  <= request_a_parity;
      access_b_valid   <= request_b_valid;
      access_b_other   <= request_b_other;
      access_b_booked  <= request_b_valid & !request_b_other;
      access_b_address <= request_b_address;
    end
  end

  // Raw flags of the first entry decide the booked center read about 240 ps into the cycle
  assign a_entry = window_rdata[access_a_parity];

  for (genvar x = 0; x < 2; x++) begin : g_first_flags
    tmvp_bank_candidate #(
      .TARGET (x[0])
    ) u_candidate (
      .l0_pred            (a_entry[0]),
      .l0_long_term       (a_entry[1]),
      .l1_pred            (a_entry[LIST_BITS]),
      .l1_long_term       (a_entry[LIST_BITS+1]),
      .target_long_term   (target_long_term[x]),
      .no_backward        (no_backward),
      .collocated_from_l0 (collocated_from_l0),
      .available          (a_available[x]),
      .list               ()
    );
  end

  assign center_needed = !(&a_available);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= access_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      first_ticket   <= access_ticket;
      first_a_center <= access_a_center;
      first_a_parity <= access_a_parity;
      first_b_valid  <= access_b_valid;
      first_b_other  <= access_b_other;
      first_b_booked_read <= access_b_booked & center_needed;
      first_entry_a  <= a_entry[ENTRY_USED-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid & access_b_other) begin
      first_entry_b <= window_rdata[!access_a_parity][ENTRY_USED-1:0];
    end
  end

  // Center entry from the booked read, or from the other macro one cycle earlier
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_valid) begin
      second_ticket   <= first_ticket;
      second_a_center <= first_a_center;
      second_b_valid  <= first_b_valid;
      second_entry_a  <= first_entry_a;
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_valid & (first_b_other | first_b_booked_read)) begin
      second_entry_b <= first_b_booked_read ? window_rdata[first_a_parity][ENTRY_USED-1:0] : first_entry_b;
    end
  end

  // --------------------------------------------------------------------------
  // Unpack and list selection
  // --------------------------------------------------------------------------

  logic [1:0]             choice_candidate;
  logic [1:0]             choice_center;
  logic [1:0][7:0]        choice_distance;
  logic [1:0][5:0]        choice_x_mantissa;
  logic [1:0][3:0]        choice_x_exponent;
  logic [1:0][5:0]        choice_y_mantissa;
  logic [1:0][3:0]        choice_y_exponent;

  logic [TICKET_BITS-1:0] select_ticket;
  logic [1:0]             select_candidate;
  logic [1:0]             select_center;
  logic [1:0][7:0]        select_distance;
  logic [1:0][5:0]        select_x_mantissa;
  logic [1:0][3:0]        select_x_exponent;
  logic [1:0][5:0]        select_y_mantissa;
  logic [1:0][3:0]        select_y_exponent;

  for (genvar x = 0; x < 2; x++) begin : g_select
    tmvp_bank_select #(
      .TARGET (x[0])
    ) u_select (
      .entry_a            (second_entry_a),
      .entry_b            (second_entry_b),
      .a_center           (second_a_center),
      .b_valid            (second_b_valid),
      .target_long_term   (target_long_term[x]),
      .no_backward        (no_backward),
      .collocated_from_l0 (collocated_from_l0),
      .candidate          (choice_candidate[x]),
      .center             (choice_center[x]),
      .distance           (choice_distance[x]),
      .x_mantissa         (choice_x_mantissa[x]),
      .x_exponent         (choice_x_exponent[x]),
      .y_mantissa         (choice_y_mantissa[x]),
      .y_exponent         (choice_y_exponent[x])
    );
  end

  always_ff @(posedge clk_core) begin
    if (second_valid) begin
      select_ticket     <= second_ticket;
      select_candidate  <= choice_candidate;
      select_center     <= choice_center;
      select_distance   <= choice_distance;
      select_x_mantissa <= choice_x_mantissa;
      select_x_exponent <= choice_x_exponent;
      select_y_mantissa <= choice_y_mantissa;
      select_y_exponent <= choice_y_exponent;
    end
  end

  // --------------------------------------------------------------------------
  // Result pipeline
  // --------------------------------------------------------------------------

  localparam int TAG_WIDTH = TICKET_BITS + 4;

  logic [TAIL:0]                  stage_valid;
  logic [TAG_WIDTH-1:0]           select_tag;
  logic [TAIL-1:1][TAG_WIDTH-1:0] stage_tag;

  // Stage 0 is the selection register and stage TAIL the output register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TAIL-1:0], second_valid};
    end
  end

  assign select_tag = {select_ticket, select_center[1], select_candidate[1], select_center[0], select_candidate[0]};

  always_ff @(posedge clk_core) begin
    if (stage_valid[0]) begin
      stage_tag[1] <= select_tag;
    end
  end

  for (genvar k = 2; k < TAIL; k++) begin : g_tag
    always_ff @(posedge clk_core) begin
      if (stage_valid[k-1]) begin
        stage_tag[k] <= stage_tag[k-1];
      end
    end
  end

  assign rs_valid = stage_valid[TAIL];

  always_ff @(posedge clk_core) begin
    if (stage_valid[TAIL-1]) begin
      rs_ticket <= stage_tag[TAIL-1][TAG_WIDTH-1:4];
    end
  end

  // List flags are reset so that they are known before the first lookup
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rs_l1_center <= 1'b0;
      rs_l1_valid  <= 1'b0;
      rs_l0_center <= 1'b0;
      rs_l0_valid  <= 1'b0;
    end else if (stage_valid[TAIL-1]) begin
      rs_l1_center <= stage_tag[TAIL-1][3];
      rs_l1_valid  <= stage_tag[TAIL-1][2];
      rs_l0_center <= stage_tag[TAIL-1][1];
      rs_l0_valid  <= stage_tag[TAIL-1][0];
    end
  end

  // --------------------------------------------------------------------------
  // Distance scaling
  // --------------------------------------------------------------------------

  logic [SCALERS_PER_BANK-1:0][MV_BITS-1:0] scaled_mvx;
  logic [SCALERS_PER_BANK-1:0][MV_BITS-1:0] scaled_mvy;
  logic                                     l1_done;

  if (SCALERS_PER_BANK == 2) begin : g_two_scalers
    for (genvar x = 0; x < 2; x++) begin : g_scaler
      tmvp_bank_scaler u_scaler (
        .clk              (clk_core),
        .stage_enable     (stage_valid[2:0]),
        .candidate        (select_candidate[x]),
        .target_long_term (target_long_term[x]),
        .target_distance  (target_distance[x]),
        .distance         (select_distance[x]),
        .x_mantissa       (select_x_mantissa[x]),
        .x_exponent       (select_x_exponent[x]),
        .y_mantissa       (select_y_mantissa[x]),
        .y_exponent       (select_y_exponent[x]),
        .mvx              (scaled_mvx[x]),
        .mvy              (scaled_mvy[x])
      );
    end

    assign l1_done = stage_valid[3];
  end else begin : g_one_scaler
    logic list;

    // L0 enters in the cycle after selection and L1 in the next
    assign list = stage_valid[1];

    tmvp_bank_scaler u_scaler (
      .clk              (clk_core),
      .stage_enable     (stage_valid[2:0] | stage_valid[3:1]),
      .candidate        (select_candidate[list]),
      .target_long_term (target_long_term[list]),
      .target_distance  (target_distance[list]),
      .distance         (select_distance[list]),
      .x_mantissa       (select_x_mantissa[list]),
      .x_exponent       (select_x_exponent[list]),
      .y_mantissa       (select_y_mantissa[list]),
      .y_exponent       (select_y_exponent[list]),
      .mvx              (scaled_mvx[0]),
      .mvy              (scaled_mvy[0])
    );

    assign l1_done = stage_valid[4];
  end

  // Output registers
  always_ff @(posedge clk_core) begin
    if (stage_valid[3]) begin
      rs_l0_mvx <= scaled_mvx[0];
      rs_l0_mvy <= scaled_mvy[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (l1_done) begin
      rs_l1_mvx <= scaled_mvx[SCALERS_PER_BANK-1];
      rs_l1_mvy <= scaled_mvy[SCALERS_PER_BANK-1];
    end
  end

  // --------------------------------------------------------------------------
  // Staging and drain
  // --------------------------------------------------------------------------

  logic                  staging_ce;
  logic [6:0]            staging_macro_address;
  logic [ENTRY_BITS-1:0] staging_rdata;
  logic                  drain_read;

  // The write wins when both arrive together
  assign staging_ce            = staging_write | drain_request;
  assign staging_macro_address = staging_write ? staging_address : drain_address;

  tmvp_sram_128x64 u_staging (
    .clk   (clk_core),
    .ce    (staging_ce),
    .we    (staging_write),
    .addr  (staging_macro_address),
    .wdata (staging_data),
    .rdata (staging_rdata)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      drain_read <= 1'b0;
      dr_valid   <= 1'b0;
    end else begin
      drain_read <= drain_request;
      dr_valid   <= drain_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (drain_read) begin
      dr_data <= staging_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Valid bits are random until the first reset, so the checks wait for it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The router leaves the cycle after a same-macro center pair empty
  booked_cycle_free : assert property (@(posedge clk_core) disable iff (!reset_n || !checks_armed) !(access_valid && access_b_booked && request_valid));

  // With one scaler a lookup may come only every second cycle
  if (SCALERS_PER_BANK == 1) begin : g_issue_gap
    issue_gap : assert property (@(posedge clk_core) disable iff (!reset_n || !checks_armed) !(access_valid && request_valid));
  end

  // The top never sends a staging write and a drain read together
  staging_or_drain : assert property (@(posedge clk_core) disable iff (!reset_n || !checks_armed) !(staging_write && drain_request));

endmodule
