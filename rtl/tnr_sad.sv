// ----------------------------------------------------------------------------
// tnr_sad.sv : eight-lane SAD and row accumulation
// ----------------------------------------------------------------------------

module tnr_sad (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          row_valid,
  input  logic          row_first,
  input  logic          row_last,
  input  logic [79:0]   ref_row,
  input  logic [79:0]   cur_row,

  output logic          cost_valid,
  output logic [15:0]   cost_base,
  output logic [12:0]   cost_row,
  output logic [15:0]   cost
);

  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic        tree_valid;
  logic        tree_first;
  logic        tree_last;
  logic        sad_clk;

  tnr_clock_gate u_cg_sad (
    .clk     (clk),
    .en      (row_valid | input_valid | lane_valid | tree_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sad_clk)
  );

  // ==========================================================================
  // Row tags
  // ==========================================================================

  always_ff @(posedge sad_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      lane_valid  <= 1'b0;
      tree_valid  <= 1'b0;
    end else begin
      input_valid <= row_valid;
      lane_valid  <= input_valid;
      tree_valid  <= lane_valid;
    end
  end

  always_ff @(posedge sad_clk) begin
    if (row_valid) begin
      input_first <= row_first;
      input_last  <= row_last;
    end
    if (input_valid) begin
      lane_first <= input_first;
      lane_last  <= input_last;
    end
    if (lane_valid) begin
      tree_first <= lane_first;
      tree_last  <= lane_last;
    end
  end

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  logic [9:0] difference [8];

  always_ff @(posedge sad_clk) begin
    if (input_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (cur_row[10*lane +: 10] >= ref_row[10*lane +: 10]) begin
          difference[lane] <= cur_row[10*lane +: 10] - ref_row[10*lane +: 10];
        end else begin
          difference[lane] <= ref_row[10*lane +: 10] - cur_row[10*lane +: 10];
        end
      end
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic [12:0] row_sum;
  logic [12:0] row_sum_q;

  always_comb begin
    row_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      row_sum = row_sum + 13'(difference[lane]);
    end
  end

  always_ff @(posedge sad_clk) begin
    if (lane_valid) begin
      row_sum_q <= row_sum;
    end
  end

  // ==========================================================================
  // Row accumulation
  // ==========================================================================

  logic [15:0] total;

  assign cost_base  = tree_first ? 16'd0 : total;
  assign cost_row   = row_sum_q;
  assign cost       = cost_base + 16'(cost_row);
  assign cost_valid = tree_valid & tree_last;

  always_ff @(posedge sad_clk) begin
    if (tree_valid) begin
      total <= cost;
    end
  end

endmodule
