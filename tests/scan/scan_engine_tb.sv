// ----------------------------------------------------------------------------
// scan_engine_tb.sv : shift through the engine's sixteen chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_engine_tb;

  // ==========================================================================
  // Clocks and shift mode
  // ==========================================================================

  // Both clocks at the shift period, in phase, so one checker serves the
  // clk_ring chain too
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // ==========================================================================
  // Engine
  // ==========================================================================

  tnr_engine dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (1'b1),
    .rst_ring_n      (1'b1),
    .req_valid       (),
    .req_kind        (),
    .req_ready       (1'b0),
    .win_valid       (1'b0),
    .win_data        (128'd0),
    .win_last        (1'b0),
    .win_ready       (),
    .out_valid       (),
    .out_data        (),
    .out_last        (),
    .out_ready       (1'b0),
    .seam_in_valid   (1'b0),
    .seam_in_data    (64'd0),
    .seam_in_ready   (),
    .seam_out_valid  (),
    .seam_out_data   (),
    .seam_out_ready  (1'b0),
    .ctl_frame_start (1'b0),
    .ctl_frame_done  (),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift #(.CHAINS(16), .MAX_LENGTH(2048)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
