// ----------------------------------------------------------------------------
// tnr_addr_gen.sv : tile addresses from frame bases and tile indices
// ----------------------------------------------------------------------------

module tnr_addr_gen (
  input  logic               clk,
  input  logic               rst_n,

  // frame bases, tile aligned and held through the frame
  input  logic [39:7]        cur_base,
  input  logic [39:7]        ref_base,
  input  logic [39:7]        out_base,

  // reads, with the tile index of each slice's taken request
  input  logic               rd_pick_valid,
  input  logic [2:0]         rd_pick_engine,
  input  logic               rd_pick_reference,
  input  logic [3:0][18:0]   req_index,
  output logic               rd_addr_valid,
  output logic [2:0]         rd_addr_engine,
  output logic [39:0]        rd_addr,

  // writes, with the tile index of each slice's output tile
  input  logic               wr_pick_valid,
  input  logic [2:0]         wr_pick_engine,
  input  logic [3:0][18:0]   tile_index,
  output logic               wr_addr_valid,
  output logic [2:0]         wr_addr_engine,
  output logic [39:0]        wr_addr
);

  // ==========================================================================
  // Bases
  // ==========================================================================

  logic [39:7]  cur_base_q;
  logic [39:7]  ref_base_q;
  logic [39:7]  out_base_q;
  logic [39:26] cur_top_next_q;
  logic [39:26] ref_top_next_q;
  logic [39:26] out_top_next_q;

  // Copies beside the adders, with the upper part plus one ready for a
  // carry. The bases change only at a frame start, several cycles before
  // the engines can make their first request.
  always_ff @(posedge clk) begin
    cur_base_q     <= cur_base;
    ref_base_q     <= ref_base;
    out_base_q     <= out_base;
    cur_top_next_q <= cur_base_q[39:26] + 14'd1;
    ref_top_next_q <= ref_base_q[39:26] + 14'd1;
    out_top_next_q <= out_base_q[39:26] + 14'd1;
  end

  // ==========================================================================
  // Tile index of the pick
  // ==========================================================================

  // A slice shows a taken request's index in the cycle after the take,
  // which comes with the pick, and zero at other times, so a read waits a
  // cycle, takes the four columns' indices as they are and merges them in
  // the next stage. An output tile's index holds until its last beat is
  // commanded.
  logic             rd_wait_valid_q;
  logic [2:0]       rd_wait_engine_q;
  logic             rd_wait_reference_q;
  logic             rd_in_valid_q;
  logic [2:0]       rd_in_engine_q;
  logic             rd_in_reference_q;
  logic [3:0][18:0] rd_in_column_q;
  logic [18:0]      rd_in_index;
  logic        wr_in_valid_q;
  logic [2:0]  wr_in_engine_q;
  logic [18:0] wr_in_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_wait_valid_q <= 1'b0;
      rd_in_valid_q   <= 1'b0;
      wr_in_valid_q   <= 1'b0;
    end else begin
      rd_wait_valid_q <= rd_pick_valid;
      rd_in_valid_q   <= rd_wait_valid_q;
      wr_in_valid_q   <= wr_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pick_valid) begin
      rd_wait_engine_q    <= rd_pick_engine;
      rd_wait_reference_q <= rd_pick_reference;
    end
    if (rd_wait_valid_q) begin
      rd_in_engine_q    <= rd_wait_engine_q;
      rd_in_reference_q <= rd_wait_reference_q;
      rd_in_column_q    <= req_index;
    end
    if (wr_pick_valid) begin
      wr_in_engine_q <= wr_pick_engine;
      wr_in_index_q  <= tile_index[wr_pick_engine[2:1]];
    end
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // Bits 16:7 are summed, and bits 25:17 both with and without the carry
  // of the low part, so that the last stage only selects. A read sums with
  // both of its bases and keeps the sums of its kind, so the kind's select
  // waits on the adders and not the other way round.
  logic [10:0] rd_cur_low;
  logic [10:0] rd_ref_low;
  logic [9:0]  rd_cur_mid;
  logic [9:0]  rd_ref_mid;
  logic [9:0]  rd_cur_mid_carry;
  logic [9:0]  rd_ref_mid_carry;
  logic [10:0] wr_low;
  logic [9:0]  wr_mid;
  logic [9:0]  wr_mid_carry;

  logic         rd_sum_valid_q;
  logic [2:0]   rd_sum_engine_q;
  logic [10:0]  rd_low_q;
  logic [9:0]   rd_mid_q;
  logic [9:0]   rd_mid_carry_q;
  logic [39:26] rd_top_q;
  logic [39:26] rd_top_next_q;
  logic         wr_sum_valid_q;
  logic [2:0]   wr_sum_engine_q;
  logic [10:0]  wr_low_q;
  logic [9:0]   wr_mid_q;
  logic [9:0]   wr_mid_carry_q;

  assign rd_in_index      = rd_in_column_q[0] | rd_in_column_q[1] | rd_in_column_q[2] | rd_in_column_q[3];
  assign rd_cur_low       = {1'b0, cur_base_q[16:7]} + {1'b0, rd_in_index[9:0]};
  assign rd_ref_low       = {1'b0, ref_base_q[16:7]} + {1'b0, rd_in_index[9:0]};
  assign rd_cur_mid       = {1'b0, cur_base_q[25:17]} + {1'b0, rd_in_index[18:10]};
  assign rd_ref_mid       = {1'b0, ref_base_q[25:17]} + {1'b0, rd_in_index[18:10]};
  assign rd_cur_mid_carry = {1'b0, cur_base_q[25:17]} + {1'b0, rd_in_index[18:10]} + 10'd1;
  assign rd_ref_mid_carry = {1'b0, ref_base_q[25:17]} + {1'b0, rd_in_index[18:10]} + 10'd1;
  assign wr_low           = {1'b0, out_base_q[16:7]} + {1'b0, wr_in_index_q[9:0]};
  assign wr_mid           = {1'b0, out_base_q[25:17]} + {1'b0, wr_in_index_q[18:10]};
  assign wr_mid_carry     = {1'b0, out_base_q[25:17]} + {1'b0, wr_in_index_q[18:10]} + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sum_valid_q <= 1'b0;
      wr_sum_valid_q <= 1'b0;
    end else begin
      rd_sum_valid_q <= rd_in_valid_q;
      wr_sum_valid_q <= wr_in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_in_valid_q) begin
      rd_sum_engine_q <= rd_in_engine_q;
      if (rd_in_reference_q) begin
        rd_low_q       <= rd_ref_low;
        rd_mid_q       <= rd_ref_mid;
        rd_mid_carry_q <= rd_ref_mid_carry;
        rd_top_q       <= ref_base_q[39:26];
        rd_top_next_q  <= ref_top_next_q;
      end else begin
        rd_low_q       <= rd_cur_low;
        rd_mid_q       <= rd_cur_mid;
        rd_mid_carry_q <= rd_cur_mid_carry;
        rd_top_q       <= cur_base_q[39:26];
        rd_top_next_q  <= cur_top_next_q;
      end
    end
    if (wr_in_valid_q) begin
      wr_sum_engine_q <= wr_in_engine_q;
      wr_low_q        <= wr_low;
      wr_mid_q        <= wr_mid;
      wr_mid_carry_q  <= wr_mid_carry;
    end
  end

  // ==========================================================================
  // Address
  // ==========================================================================

  // The part above bit 25 is the base or the base plus one
  logic [9:0]   rd_mid;
  logic [39:26] rd_top;
  logic [9:0]   wr_mid_sum;
  logic [39:26] wr_top;

  assign rd_mid     = rd_low_q[10] ? rd_mid_carry_q : rd_mid_q;
  assign rd_top     = rd_mid[9] ? rd_top_next_q : rd_top_q;
  assign wr_mid_sum = wr_low_q[10] ? wr_mid_carry_q : wr_mid_q;
  assign wr_top     = wr_mid_sum[9] ? out_top_next_q : out_base_q[39:26];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_addr_valid <= 1'b0;
      wr_addr_valid <= 1'b0;
    end else begin
      rd_addr_valid <= rd_sum_valid_q;
      wr_addr_valid <= wr_sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_sum_valid_q) begin
      rd_addr_engine <= rd_sum_engine_q;
      rd_addr        <= {rd_top, rd_mid[8:0], rd_low_q[9:0], 7'd0};
    end
    if (wr_sum_valid_q) begin
      wr_addr_engine <= wr_sum_engine_q;
      wr_addr        <= {wr_top, wr_mid_sum[8:0], wr_low_q[9:0], 7'd0};
    end
  end

endmodule
