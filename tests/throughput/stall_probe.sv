// ----------------------------------------------------------------------------
// stall_probe.sv : lost block-period cycles of each engine by cause
// ----------------------------------------------------------------------------

module tnr_stall_probe (
  input  logic        clk,
  input  logic        frame_start,
  input  logic        first_frame,
  input  logic [2:0]  stripe,
  input  logic        active,
  input  logic        periods_done,
  input  logic        period_start,
  input  logic        running,
  input  logic        hold,
  input  logic [6:0]  slot,
  input  logic        out_space,
  input  logic        tile_ready,
  input  logic        setup_ready,
  input  logic [16:0] ref_count,
  input  logic [16:0] need_q,
  input  logic        seam_busy,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic [9:0]  next_row,
  input  logic [6:0]  next_col
);

  // A period that lost LIMIT cycles or more is listed under +periods
  localparam int BLEND_SLOT = 95;
  localparam int CAUSES     = 8;
  localparam int LIMIT      = 8;

  // Causes of a lost cycle
  localparam int SEAM_WAIT   = 0;
  localparam int OUTPUT_FULL = 1;
  localparam int BLEND_BUSY  = 2;
  localparam int CURRENT     = 3;
  localparam int REFERENCE   = 4;
  localparam int SEAM_OUT    = 5;
  localparam int SETUP       = 6;
  localparam int START       = 7;

  string cause_name [CAUSES] = '{"seam predictors", "output full", "blend busy", "current tile",
                                 "reference tiles", "seam out busy", "setup", "start register"};

  longint      row_lost [4][CAUSES];
  longint      period_lost [CAUSES];
  longint      period_cycle;
  longint      out_wait;
  int          period_row;
  int          period_col;
  bit          in_period;
  bit          report_periods;

  initial report_periods = $test$plusargs("periods");

  function automatic string breakdown(longint counts [CAUSES]);
    string text;
    text = "";
    for (int k = 0; k < CAUSES; k++)
      if (counts[k] != 0)
        text = {text, $sformatf(" %s %0d", cause_name[k], counts[k])};
    return text == "" ? " none" : text;
  endfunction

  task automatic close_period();
    longint total;
    total = 0;
    for (int k = 0; k < CAUSES; k++)
      total += period_lost[k];
    if (report_periods && total >= LIMIT)
      $display("%0.3f us: stall: engine %0d block (%0d, %0d) started at cycle %0d lost %0d cycles:%s",
               $realtime / 1000.0, stripe, period_row, period_col, period_cycle, total, breakdown(period_lost));
    for (int k = 0; k < CAUSES; k++) begin
      if (period_row < 4)
        row_lost[period_row][k] += period_lost[k];
      period_lost[k] = 0;
    end
  endtask

  // Every cycle of a frame in progress is either a period slot that advances or one lost cycle
  always @(posedge clk) begin
    if (frame_start) begin
      in_period = 0;
      out_wait  = 0;
      for (int k = 0; k < CAUSES; k++) begin
        period_lost[k] = 0;
        for (int r = 0; r < 4; r++)
          row_lost[r][k] = 0;
      end
    end else if (active && !periods_done && !first_frame) begin
      if (period_start) begin
        if (in_period)
          close_period();
        in_period    = 1;

        // The memory model's cycle count is the time base of the bench's output write times
        period_cycle = tnr_top_tb.u_memory.cycle;
        period_row   = next_row;
        period_col   = next_col;
      end else if (running && hold) begin
        // The search holds only at the seam predictor slots and at the blend slot
        if (slot != 7'(BLEND_SLOT))
          period_lost[SEAM_WAIT]++;
        else if (!out_space)
          period_lost[OUTPUT_FULL]++;
        else
          period_lost[BLEND_BUSY]++;
      end else if (!running) begin
        if (!tile_ready)
          period_lost[CURRENT]++;
        else if (!setup_ready)
          period_lost[SETUP]++;
        else if (ref_count < need_q)
          period_lost[REFERENCE]++;
        else if (seam_busy)
          period_lost[SEAM_OUT]++;
        else
          period_lost[START]++;
      end
    end
    if (out_valid && !out_ready)
      out_wait++;
  end

  // Sums at the frame end, by block row of the period
  always @(posedge periods_done) begin
    if (!first_frame) begin
      if (in_period)
        close_period();
      for (int r = 0; r < 4; r++)
        $display("%0.3f us: stall: engine %0d row %0d lost cycles:%s", $realtime / 1000.0, stripe, r,
                 breakdown(row_lost[r]));
      $display("%0.3f us: stall: engine %0d output link held %0d cycles by the slice", $realtime / 1000.0, stripe,
               out_wait);
    end
  end

endmodule

bind tnr_engine tnr_stall_probe u_stall_probe (
  .clk          (clk_core),
  .frame_start  (frame_start),
  .first_frame  (first_frame),
  .stripe       (stripe),
  .active       (u_ctrl.active),
  .periods_done (u_ctrl.periods_done),
  .period_start (period_start),
  .running      (running),
  .hold         (u_search.hold),
  .slot         (u_search.slot),
  .out_space    (out_space),
  .tile_ready   (u_ctrl.tile_ready),
  .setup_ready  (setup_ready),
  .ref_count    (ref_count),
  .need_q       (u_ctrl.need_q),
  .seam_busy    (seam_out_valid),
  .out_valid    (out_valid),
  .out_ready    (out_ready),
  .next_row     (u_ctrl.next_row),
  .next_col     (u_ctrl.next_col)
);
