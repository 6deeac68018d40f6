// ----------------------------------------------------------------------------
// latency_probe.sv : run 034, tile request and arrival times
// ----------------------------------------------------------------------------

// Times are the bench memory's clk_core cycle count
module latency_probe_engine (
  input  logic        clk,
  input  logic [2:0]  stripe,
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic        win_valid,
  input  logic        win_ready,
  input  logic        win_last,
  input  logic        period_start,
  input  logic [16:0] next_index,
  input  logic        cur_free
);

  always @(posedge clk) begin
    if (req_valid && req_ready)
      $display("PROBE request %0d %0d %0d", stripe, req_kind, tnr_top_tb.u_memory.cycle);
    if (win_valid && win_ready && win_last)
      $display("PROBE tile %0d %0d", stripe, tnr_top_tb.u_memory.cycle);
    if (period_start)
      $display("PROBE period %0d %0d %0d", stripe, next_index, tnr_top_tb.u_memory.cycle);
    if (cur_free)
      $display("PROBE free %0d %0d", stripe, tnr_top_tb.u_memory.cycle);
  end

endmodule

module latency_probe_top (
  input  logic       clk,
  input  logic       arvalid,
  input  logic       arready,
  input  logic [3:0] arid,
  input  logic       rvalid,
  input  logic       rready,
  input  logic [3:0] rid,
  input  logic       rlast
);

  always @(posedge clk) begin
    if (arvalid && arready)
      $display("PROBE ar %0d %0d", arid, tnr_top_tb.u_memory.cycle);
    if (rvalid && rready && rlast)
      $display("PROBE rlast %0d %0d", rid, tnr_top_tb.u_memory.cycle);
  end

endmodule

bind tnr_engine latency_probe_engine u_latency_probe (
  .clk          (clk_core),
  .stripe       (stripe),
  .req_valid    (req_valid),
  .req_ready    (req_ready),
  .req_kind     (req_kind),
  .win_valid    (win_valid),
  .win_ready    (win_ready),
  .win_last     (win_last),
  .period_start (period_start),
  .next_index   (u_ctrl.next_index),
  .cur_free     (cur_free)
);

bind tnr_top latency_probe_top u_latency_probe (
  .clk     (clk_core),
  .arvalid (axi_arvalid),
  .arready (axi_arready),
  .arid    (axi_arid),
  .rvalid  (axi_rvalid),
  .rready  (axi_rready),
  .rid     (axi_rid),
  .rlast   (axi_rlast)
);
