// ----------------------------------------------------------------------------
// tnr_seam.sv : seam message routing between stripe neighbours
// ----------------------------------------------------------------------------

module tnr_seam (
  input  logic               clk,
  input  logic               rst_n,

  // seam outputs of the engines
  input  logic [7:0]         seam_out_valid,
  input  logic [7:0][63:0]   seam_out_data,
  output logic [7:0]         seam_out_ready,

  // seam inputs of the engines
  output logic [7:0]         seam_in_valid,
  output logic [7:0][63:0]   seam_in_data,
  input  logic [7:0]         seam_in_ready
);

  localparam int DIRECTION = 48;

  // ==========================================================================
  // Source registers, one message from each engine
  // ==========================================================================

  logic [7:0][63:0]  source_data_q;
  logic [6:0]        to_right;
  logic [7:1]        to_left;
  logic [7:0]        sent;

  for (genvar e = 0; e < 8; e++) begin : g_source
    logic move;
    logic kept;
    logic source_valid_d;
    logic valid_q;
    logic ready_q;
    logic [63:0] data_q;

    // Leftward from stripe 0 and rightward from stripe 7 leave the frame
    assign move = seam_out_valid[e] & ready_q;
    if (e == 0) begin : g_west_edge
      assign kept = seam_out_data[e][DIRECTION];
    end else if (e == 7) begin : g_east_edge
      assign kept = ~seam_out_data[e][DIRECTION];
    end else begin : g_inner
      assign kept = 1'b1;
    end

    assign source_valid_d = (move & kept) | (valid_q & ~sent[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        valid_q <= source_valid_d;
        ready_q <= ~source_valid_d;
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        data_q <= seam_out_data[e];
      end
    end

    assign source_data_q[e]  = data_q;
    assign seam_out_ready[e] = ready_q;

    if (e < 7) begin : g_rightward
      assign to_right[e] = valid_q & data_q[DIRECTION];
    end

    if (e > 0) begin : g_leftward
      assign to_left[e] = valid_q & ~data_q[DIRECTION];
    end
  end

  // ==========================================================================
  // Destination registers
  // ==========================================================================

  logic [7:1] from_left;
  logic [6:0] from_right;

  for (genvar e = 0; e < 8; e++) begin : g_destination
    logic        left_wants;
    logic        right_wants;
    logic [63:0] left_data;
    logic [63:0] right_data;
    logic        port_free;
    logic        take_left;
    logic        take_right;
    logic        valid_q;
    logic [63:0] data_q;

    // A source learns of its take a cycle late, so the message it still
    // shows in that cycle is passed over
    if (e == 0) begin : g_west_edge
      assign left_wants = 1'b0;
      assign left_data  = '0;
    end else begin : g_left
      logic took_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          took_q <= 1'b0;
        end else begin
          took_q <= take_left;
        end
      end

      assign left_wants   = to_right[e-1] & ~took_q;
      assign left_data    = source_data_q[e-1];
      assign from_left[e] = took_q;
    end

    if (e == 7) begin : g_east_edge
      assign right_wants = 1'b0;
      assign right_data  = '0;
    end else begin : g_right
      logic took_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          took_q <= 1'b0;
        end else begin
          took_q <= take_right;
        end
      end

      assign right_wants   = to_left[e+1] & ~took_q;
      assign right_data    = source_data_q[e+1];
      assign from_right[e] = took_q;
    end

    // Both neighbours in one cycle: the left one first, the right one waits
    // in its source register. A message enters only an empty port register,
    // so the engine's ready drives one flop and not the data enables.
    assign port_free  = ~valid_q;
    assign take_left  = port_free & left_wants;
    assign take_right = port_free & right_wants & ~left_wants;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= take_left | take_right | (valid_q & ~seam_in_ready[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (take_left) begin
        data_q <= left_data;
      end else if (take_right) begin
        data_q <= right_data;
      end
    end

    assign seam_in_valid[e] = valid_q;
    assign seam_in_data[e]  = data_q;
  end

  // A message leaves its source when its neighbour takes it
  for (genvar e = 0; e < 8; e++) begin : g_sent
    logic right_taken;
    logic left_taken;

    if (e == 7) begin : g_east_edge
      assign right_taken = 1'b0;
    end else begin : g_right
      assign right_taken = from_left[e+1];
    end

    if (e == 0) begin : g_west_edge
      assign left_taken = 1'b0;
    end else begin : g_left
      assign left_taken = from_right[e-1];
    end

    assign sent[e] = right_taken | left_taken;
  end

endmodule
