// ----------------------------------------------------------------------------
// tnr_blend.sv : recursive-filter lanes with the weight curve
// ----------------------------------------------------------------------------

module tnr_blend #(
  parameter int BLEND_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          frame_start,
  input  logic          first_frame,
  input  logic          config_load,
  input  logic [127:0]  cfg_curve,

  // reference rows of the block, as the aligner cuts them
  input  logic          land,
  input  logic [3:0]    land_row,
  input  logic [79:0]   row_next,

  input  logic          start,
  input  logic [2:0]    start_entry,
  input  logic [9:0]    start_noise,
  output logic          idle,

  output logic [2:0]    cur_bl_entry,
  output logic [4:0]    cur_bl_group,
  input  logic [79:0]   cur_bl_data,
  output logic          cur_free,

  output logic          bl_valid,
  output logic [79:0]   bl_data
);

  localparam int LANES  = BLEND_LANES;
  localparam int GROUPS = 96 / LANES;

  // Reads that must have landed before a group can go: luma rows 0 to 7
  // carry samples 0 to 63, and chroma rows 0 to 3 carry one Cb and one Cr row
  function automatic logic [3:0] rows_needed(input int group);
    int need;
    int row;
    need = 0;
    for (int sample = group * LANES; sample < group * LANES + LANES; sample++) begin
      if (sample < 64) begin
        row = sample / 8;
      end else if (sample < 80) begin
        row = 8 + (sample - 64) / 4;
      end else begin
        row = 8 + (sample - 80) / 4;
      end
      if (row + 1 > need) begin
        need = row + 1;
      end
    end
    rows_needed = 4'(need);
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic lane_clk;
  logic curve_clk;
  logic active;
  logic lane_busy;

  tnr_clock_gate u_cg_lanes (
    .clk     (clk),
    .en      (start | active | lane_busy | cur_free | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  tnr_clock_gate u_cg_curve (
    .clk     (clk),
    .en      (config_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (curve_clk)
  );

  // ==========================================================================
  // Reference buffer
  // ==========================================================================

  // One gate a row, so a landing row is written without a load mux
  logic [9:0] reference [96];

  for (genvar row = 0; row < 12; row++) begin : g_row
    logic row_clk;

    tnr_clock_gate u_cg_row (
      .clk     (clk),
      .en      ((land & land_row == 4'(row)) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    logic [79:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= row_next;
    end

    // A luma row holds eight samples, a chroma row a Cb and a Cr row
    // interleaved
    if (row < 8) begin : g_luma
      for (genvar lane = 0; lane < 8; lane++) begin : g_sample
        assign reference[8 * row + lane] = row_q[10*lane +: 10];
      end
    end else begin : g_chroma
      for (genvar sample = 0; sample < 4; sample++) begin : g_sample
        assign reference[64 + 4 * (row - 8) + sample] = row_q[20*sample +: 10];
        assign reference[80 + 4 * (row - 8) + sample] = row_q[20*sample + 10 +: 10];
      end
    end
  end

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  logic [4:0]  group;
  logic [3:0]  landed;
  logic [3:0]  landed_next;
  logic        pass;
  logic [3:0]  noise_bits;
  logic        issue;
  logic [3:0]  group_needs;

  // A group is picked from the buffer while its current samples are read,
  // then takes four stages to the output
  logic        stage_valid [5];
  logic [4:0]  stage_group;

  assign landed_next = landed + 4'(land);

  always_comb begin
    group_needs = 4'd12;
    for (int index = 0; index < GROUPS; index++) begin
      if (group == 5'(index)) begin
        group_needs = rows_needed(index);
      end
    end
  end

  assign issue        = active & (pass | landed_next >= group_needs);
  assign cur_bl_group = stage_group;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || frame_start) begin
      active   <= 1'b0;
      cur_free <= 1'b0;
    end else begin
      cur_free <= stage_valid[0] & stage_group == 5'(GROUPS - 1);
      if (start) begin
        active <= 1'b1;
      end else if (issue && group == 5'(GROUPS - 1)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      group        <= '0;
      cur_bl_entry <= start_entry;
      pass         <= first_frame;
      noise_bits   <= '0;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if (start_noise[bit_index]) begin
          noise_bits <= 4'(bit_index + 1);
        end
      end
    end else if (issue) begin
      group <= group + 5'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      landed <= '0;
    end else begin
      landed <= landed_next;
    end
  end

  // ==========================================================================
  // Curve
  // ==========================================================================

  logic [7:0] curve [16];

  always_ff @(posedge curve_clk) begin
    if (config_load) begin
      for (int index = 0; index < 16; index++) begin
        curve[index] <= cfg_curve[8*index +: 8];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  assign lane_busy = stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3]
                   | stage_valid[4] | bl_valid;
  assign idle      = ~active & ~lane_busy;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
      stage_valid[4] <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue) begin
      stage_group <= group;
    end
  end

  logic        [9:0]  picked     [LANES];
  logic signed [10:0] difference [LANES];
  logic        [9:0]  magnitude  [LANES];
  logic        [9:0]  current    [3][LANES];
  logic        [7:0]  weight     [LANES];
  logic signed [10:0] step_diff  [LANES];
  logic signed [14:0] high_part  [LANES];
  logic signed [14:0] low_part   [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [9:0]  sample;
    logic signed [10:0] delta;
    logic        [11:0] scaled;
    logic        [3:0]  index;
    logic        [17:0] total;

    // Reference sample of the group
    always_ff @(posedge lane_clk) begin
      if (stage_valid[0]) begin
        picked[lane] <= '0;
        for (int group_index = 0; group_index < GROUPS; group_index++) begin
          if (stage_group == 5'(group_index)) begin
            picked[lane] <= reference[group_index * LANES + lane];
          end
        end
      end
    end

    // Difference and magnitude
    always_comb begin
      sample = cur_bl_data[10*lane +: 10];
      delta  = pass ? 11'sd0 : $signed({1'b0, picked[lane]}) - $signed({1'b0, sample});
    end

    always_ff @(posedge lane_clk) begin
      if (stage_valid[1]) begin
        difference[lane] <= delta;
        magnitude[lane]  <= delta[10] ? 10'(-delta) : 10'(delta);
        current[0][lane] <= sample;
      end
    end

    // Weight from the curve
    always_comb begin
      scaled = {magnitude[lane], 2'b00} >> noise_bits;
      index  = scaled > 12'd15 ? 4'd15 : scaled[3:0];
    end

    always_ff @(posedge lane_clk) begin
      if (stage_valid[2]) begin
        weight[lane]     <= curve[index];
        step_diff[lane]  <= difference[lane];
        current[1][lane] <= current[0][lane];
      end
    end

    // Weighted step in two halves of the weight
    always_ff @(posedge lane_clk) begin
      if (stage_valid[3]) begin
        high_part[lane]  <= $signed({1'b0, weight[lane][7:4]}) * step_diff[lane];
        low_part[lane]   <= $signed({1'b0, weight[lane][3:0]}) * step_diff[lane];
        current[2][lane] <= current[1][lane];
      end
    end

    // The sample enters at 2^8, so dropping eight bits rounds the step
    // towards minus infinity
    assign total = 18'($signed({3'b000, current[2][lane], 8'd0}) + (21'(high_part[lane]) <<< 4)
                       + 21'(low_part[lane]));

    always_ff @(posedge lane_clk) begin
      if (stage_valid[4]) begin
        bl_data[10*lane +: 10] <= 10'(total >> 8);
      end
    end
  end

  if (LANES < 8) begin : g_unused_lanes
    assign bl_data[79:10*LANES] = '0;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      bl_valid <= 1'b0;
    end else begin
      bl_valid <= stage_valid[4];
    end
  end

endmodule
