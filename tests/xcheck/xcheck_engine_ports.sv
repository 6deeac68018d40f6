// ----------------------------------------------------------------------------
// xcheck_engine_ports.sv : unknown check on one engine's control ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every tnr_engine of the top. The enables and the count are the
// testbench's, reached by name.
module xcheck_engine_ports (
  input logic       clk_core,
  input logic       clk_ring,
  input logic       req_valid,
  input logic [1:0] req_kind,
  input logic       win_ready,
  input logic       out_valid,
  input logic       out_last,
  input logic       seam_in_ready,
  input logic       seam_out_valid,
  input logic       ctl_frame_done,
  input logic       ring_out_valid,
  input logic       win_valid,
  input logic       out_ready,
  input logic       req_ready,
  input logic       seam_in_valid,
  input logic       seam_out_ready
);

  // ==========================================================================
  // Engine outputs and the top's handshake inputs
  // ==========================================================================

  logic [13:0] core_controls;
  assign core_controls = {req_valid, req_kind, win_ready, out_valid, out_last, seam_in_ready, seam_out_valid,
                          ctl_frame_done, win_valid, out_ready, req_ready, seam_in_valid, seam_out_ready};

  always @(negedge clk_core) begin
    if (xcheck_top_tb.core_checked && $isunknown(core_controls)) begin
      xcheck_top_tb.unknown_cycles++;
      if (xcheck_top_tb.unknown_cycles <= 20)
        $display("xcheck: %m core controls %b at %0t", core_controls, $time);
    end
  end

  always @(negedge clk_ring) begin
    if (xcheck_top_tb.ring_checked && $isunknown(ring_out_valid)) begin
      xcheck_top_tb.unknown_cycles++;
      if (xcheck_top_tb.unknown_cycles <= 20)
        $display("xcheck: %m ring_out_valid %b at %0t", ring_out_valid, $time);
    end
  end

endmodule
