// ----------------------------------------------------------------------------
// scan_top_tb.sv : shift through the top's thirty-two chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

  // ==========================================================================
  // Clocks and shift mode
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // ==========================================================================
  // Top
  // ==========================================================================

  tnr_top dut (
    .clk_core      (clk_core),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rid       (4'd0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bid       (4'd0),
    .axi_bresp     (2'd0),
    .clk_ring      (clk_ring),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_irq      (),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(.CHAINS(32), .MAX_LENGTH(8192)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
