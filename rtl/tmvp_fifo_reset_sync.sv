// ----------------------------------------------------------------------------
// tmvp_fifo_reset_sync.sv : reset handshake of a two-clock crossing
// ----------------------------------------------------------------------------

module tmvp_fifo_reset_sync (
  input  logic lead_clk,
  input  logic lead_rst_n,
  input  logic lead_peer_zero,
  output logic lead_clear,
  output logic lead_up,

  input  logic follow_clk,
  input  logic follow_rst_n,
  input  logic follow_peer_zero,
  output logic follow_clear,
  output logic follow_up
);

  // Leading side states; bit 1 is the request the follower sees
  localparam logic [1:0] UP        = 2'b00;
  localparam logic [1:0] STOPPING  = 2'b10;
  localparam logic [1:0] CLEARED   = 2'b11;
  localparam logic [1:0] RELEASING = 2'b01;

  logic [1:0] lead_state;
  logic [1:0] lead_next;
  logic       follow_request_seen;
  logic       follow_stopped_seen;

  logic       follow_stopped;
  logic       follow_request;
  logic       follow_stopped_next;
  logic       follow_request_next;
  logic       lead_request_seen;

  // ==========================================================================
  // Leading side
  // ==========================================================================

  tmvp_sync2 #(
    .WIDTH (2)
  ) u_lead_sync (
    .clk   (lead_clk),
    .rst_n (1'b1),
    .d     ({follow_request, follow_stopped}),
    .q     ({follow_request_seen, follow_stopped_seen})
  );

  // The local reset puts the leading side into STOPPING, where it asks the
  // follower to stop, so that the state is known after a reset in a
  // four-state simulation too. Each request level is held until the follower
  // has answered it, so that an old acknowledge is never taken for a new one.
  always_comb begin
    case (lead_state)
      UP: begin
        if (!lead_rst_n || follow_request_seen) begin
          lead_next = STOPPING;
        end else begin
          lead_next = UP;
        end
      end
      STOPPING: begin
        if (follow_stopped_seen) begin
          lead_next = CLEARED;
        end else begin
          lead_next = STOPPING;
        end
      end
      CLEARED: begin
        if (lead_rst_n) begin
          lead_next = RELEASING;
        end else begin
          lead_next = CLEARED;
        end
      end
      default: begin
        if (follow_request_seen) begin
          lead_next = STOPPING;
        end else if (!follow_stopped_seen && lead_peer_zero) begin
          lead_next = UP;
        end else begin
          lead_next = RELEASING;
        end
      end
    endcase
  end

  always_ff @(posedge lead_clk) begin
    if (!lead_rst_n) begin
      lead_state <= STOPPING;
    end else begin
      lead_state <= lead_next;
    end
  end

  // Pointers stay clear from the acknowledge until the crossing is up
  assign lead_clear = lead_next[0];
  assign lead_up    = (lead_state == UP) && lead_rst_n;

  // ==========================================================================
  // Following side
  // ==========================================================================

  tmvp_sync2 #(
    .WIDTH (1)
  ) u_follow_sync (
    .clk   (follow_clk),
    .rst_n (1'b1),
    .d     (lead_state[1]),
    .q     (lead_request_seen)
  );

  // The follower stops and clears only on the request. Its own reset just
  // asks the leader for one, because the leader may still be up.
  always_comb begin
    if (follow_stopped) begin
      follow_stopped_next = lead_request_seen || !follow_rst_n || !follow_peer_zero;
    end else begin
      follow_stopped_next = lead_request_seen;
    end
    follow_request_next = !follow_stopped_next
                       && (follow_request || (!follow_rst_n && !follow_stopped));
  end

  always_ff @(posedge follow_clk) begin
    follow_stopped <= follow_stopped_next;
    follow_request <= follow_request_next;
  end

  assign follow_clear = follow_stopped_next;
  assign follow_up    = !follow_stopped && follow_rst_n && !follow_request;

endmodule
