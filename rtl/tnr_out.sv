// ----------------------------------------------------------------------------
// tnr_out.sv : packs filtered samples into output tile words
// ----------------------------------------------------------------------------

module tnr_out #(
  parameter int BLEND_LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // output link
  output logic                out_valid,
  output logic [127:0]        out_data,
  output logic                out_last,
  input  logic                out_ready,

  // filtered samples
  input  logic                bl_valid,
  input  logic [8*10-1:0]     bl_data,
  output logic                out_space,
  output logic                tile_sent
);

  localparam int SLOTS   = 2;
  localparam int SAMPLES = 96;
  localparam int GROUPS  = SAMPLES / BLEND_LANES;
  localparam int LANE_W  = 10 * BLEND_LANES;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic              in_valid_q;
  logic [LANE_W-1:0] in_data_q;
  logic              in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= bl_valid;
    end
  end

  tnr_clock_gate u_cg_in (
    .clk     (clk),
    .en      (bl_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= bl_data[LANE_W-1:0];
  end

  // Only the low lanes carry samples when BLEND_LANES is below 8
  if (BLEND_LANES < 8) begin : g_lanes_unused
    always_ff @(posedge clk) begin
      if (rst_n && bl_valid) begin
        assert (bl_data[8*10-1:LANE_W] == '0);
      end
    end
  end

  // ==========================================================================
  // Tile slots
  // ==========================================================================

  logic             write_slot_q;
  logic [4:0]       write_group_q;
  logic             read_slot_q;
  logic [2:0]       read_word_q;
  logic [SLOTS-1:0] full_q;
  logic             write_done;
  logic             load;
  logic             read_done;

  assign write_done = in_valid_q & (write_group_q == 5'(GROUPS - 1));
  assign load       = ~out_valid & full_q[read_slot_q];
  assign read_done  = load & (read_word_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q  <= 1'b0;
      write_group_q <= 5'd0;
    end else if (in_valid_q) begin
      if (write_done) begin
        write_group_q <= 5'd0;
        write_slot_q  <= ~write_slot_q;
      end else begin
        write_group_q <= write_group_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid_q) begin
      assert (!full_q[write_slot_q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (write_done && write_slot_q == 1'(k)) begin
          full_q[k] <= 1'b1;
        end else if (read_done && read_slot_q == 1'(k)) begin
          full_q[k] <= 1'b0;
        end
      end
    end
  end

  // A further tile fits when the slot after the one being filled is empty
  always_comb begin
    if (write_group_q == 5'd0) begin
      out_space = ~full_q[write_slot_q];
    end else begin
      out_space = ~full_q[~write_slot_q];
    end
  end

  logic [SAMPLES*10-1:0] slot_samples [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic              group_clk;
      logic [LANE_W-1:0] group_q;

      tnr_clock_gate u_cg_group (
        .clk     (clk),
        .en      ((in_valid_q & (write_slot_q == 1'(k)) & (write_group_q == 5'(g))) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_q <= in_data_q;
      end

      assign slot_samples[k][LANE_W*g +: LANE_W] = group_q;
    end
  end

  // ==========================================================================
  // Output link
  // ==========================================================================

  logic [119:0] word;
  logic [119:0] out_word_q;
  logic         word_clk;

  assign word = slot_samples[read_slot_q][120*read_word_q +: 120];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= 1'b0;
      read_word_q <= 3'd0;
    end else if (load) begin
      read_word_q <= read_word_q + 3'd1;
      if (read_done) begin
        read_slot_q <= ~read_slot_q;
      end
    end
  end

  // A word is loaded only into an empty output register, so out_ready
  // reaches nothing but the valid flop and the sent pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
      tile_sent <= out_valid & out_ready & out_last;
    end
  end

  tnr_clock_gate u_cg_word (
    .clk     (clk),
    .en      (load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word_q <= word;
    out_last   <= read_word_q == 3'd7;
  end

  assign out_data = {8'd0, out_word_q};

endmodule
