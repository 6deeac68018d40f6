// ----------------------------------------------------------------------------
// tnr_toggle_transfer.sv : held-data toggle crossing with reset guards
// ----------------------------------------------------------------------------

module tnr_toggle_transfer #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  // sending side
  input  logic             clk_send,
  input  logic             rst_send_n,
  input  logic             send_request,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_take,

  // receiving side
  input  logic             clk_receive,
  input  logic             rst_receive_n,
  input  logic             sender_reset_n,
  output logic             receive_event,
  output logic [WIDTH-1:0] receive_data
);

  logic             toggle_q;
  logic [WIDTH-1:0] hold_q;
  logic [1:0]       back;
  logic             back_enabled;
  logic             back_history;
  logic             idle;
  logic             hold_clk;

  logic             toggle_sync;
  logic [1:0]       toggle_late_q;
  logic             history_q;
  logic             enabled_q;
  logic [2:0]       settle_q;

  // ==========================================================================
  // Sending side
  // ==========================================================================

  // Acknowledge and receiver-ready levels
  tnr_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_sync_back (
    .clk   (clk_send),
    .rst_n (rst_send_n),
    .d     ({enabled_q, history_q}),
    .q     (back)
  );

  assign back_enabled = back[1];
  assign back_history = back[0];

  // The receiver echoes the last toggle it has taken, and a sender only
  // starts a transfer while the receiver is out of reset and settled
  assign idle      = back_enabled & (back_history == toggle_q);
  assign send_take = send_request & idle;

  always_ff @(posedge clk_send) begin
    if (!rst_send_n) begin
      toggle_q <= 1'b0;
    end else if (send_take) begin
      toggle_q <= ~toggle_q;
    end
  end

  // Held data, stable until the receiver echoes the toggle. It has no reset
  // value, and its gate stays shut in the sender's reset, so a word taken
  // just before that reset is not changed while the receiver may sample it.
  tnr_clock_gate u_cg_hold (
    .clk     (clk_send),
    .en      (send_take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= send_data;
  end

  assign receive_data = hold_q;

  // ==========================================================================
  // Receiving side
  // ==========================================================================

  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_toggle (
    .clk   (clk_receive),
    .rst_n (rst_receive_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  // The sender's reset is seen here through a two-flop synchronizer. Two
  // more stages on the toggle make sure that a toggle dropped by that reset
  // always arrives after the reset is seen.
  always_ff @(posedge clk_receive) begin
    if (!rst_receive_n) begin
      toggle_late_q <= 2'd0;
    end else begin
      toggle_late_q <= {toggle_late_q[0], toggle_sync};
    end
  end

  // Edge history always follows the toggle, so a toggle that moved during a
  // reset of either side is absorbed without an event
  always_ff @(posedge clk_receive) begin
    if (!rst_receive_n) begin
      history_q <= 1'b0;
    end else begin
      history_q <= toggle_late_q[1];
    end
  end

  // Events wait five cycles after the own reset, until the history holds the
  // settled toggle, and as long after the sender's reset
  always_ff @(posedge clk_receive) begin
    if (!rst_receive_n || !sender_reset_n) begin
      settle_q  <= 3'd0;
      enabled_q <= 1'b0;
    end else if (!enabled_q) begin
      settle_q  <= settle_q + 3'd1;
      enabled_q <= settle_q == 3'd4;
    end
  end

  assign receive_event = enabled_q & sender_reset_n & (toggle_late_q[1] ^ history_q);

endmodule
