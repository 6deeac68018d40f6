// ----------------------------------------------------------------------------
// report_probe.sv : run 034, BUSY, frame report and DONE times at node 0
// ----------------------------------------------------------------------------

module report_probe (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        finish,
  input  logic        report_take,
  input  logic [33:0] report_send,
  input  logic        busy_q,
  input  logic        busy_sync,
  input  logic        report_event,
  input  logic        done_q,
  input  logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic        rst_core_n
);

  logic busy_core_last = 1'b0;
  logic busy_ring_last = 1'b0;
  logic done_last      = 1'b0;

  always @(negedge rst_core_n)
    $display("REPORT %0.3f rst_core_n asserted", $realtime);

  // Each line gives the time of the edge that loaded the change
  always @(posedge clk_core) begin
    if (axi_bvalid && axi_bready)
      $display("REPORT %0.3f write response", $realtime);
    if (finish)
      $display("REPORT %0.3f frame finish", $realtime);
    if (report_take)
      $display("REPORT %0.3f report taken, done %0d, error %0d", $realtime, report_send[0], report_send[1]);
    if (busy_q != busy_core_last)
      $display("REPORT %0.3f busy_q %0d", $realtime - tnr_top_tb.core_period, busy_q);
    busy_core_last <= busy_q;
  end

  always @(posedge clk_ring) begin
    if (busy_sync != busy_ring_last)
      $display("REPORT %0.3f BUSY %0d", $realtime - 10.0, busy_sync);
    if (done_q != done_last)
      $display("REPORT %0.3f DONE %0d", $realtime - 10.0, done_q);
    busy_ring_last <= busy_sync;
    done_last      <= done_q;
  end

endmodule

bind tnr_top report_probe u_report_probe (
  .clk_core     (clk_core),
  .clk_ring     (clk_ring),
  .finish       (u_ring_root.finish),
  .report_take  (u_ring_root.report_take),
  .report_send  (u_ring_root.report_send),
  .busy_q       (u_ring_root.busy_q),
  .busy_sync    (u_ring_root.busy_sync),
  .report_event (u_ring_root.report_event),
  .done_q       (u_ring_root.done_q),
  .axi_bvalid   (axi_bvalid),
  .axi_bready   (axi_bready),
  .rst_core_n   (rst_core_n)
);
