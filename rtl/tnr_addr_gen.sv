// ----------------------------------------------------------------------------
// tnr_addr_gen.sv : tile addresses by stripe and request order
// ----------------------------------------------------------------------------

module tnr_addr_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,

  // frame bases, held through the frame
  input  logic [39:0]        cur_base,
  input  logic [39:0]        ref_base,
  input  logic [39:0]        out_base,

  // reads
  input  logic               rd_pick_valid,
  input  logic [2:0]         rd_pick_engine,
  input  logic               rd_pick_reference,
  output logic               rd_addr_valid,
  output logic [2:0]         rd_addr_engine,
  output logic [39:0]        rd_addr,

  // writes
  input  logic               wr_pick_valid,
  input  logic [2:0]         wr_pick_engine,
  output logic               wr_addr_valid,
  output logic [2:0]         wr_addr_engine,
  output logic [39:0]        wr_addr
);

  // Tile index 960 r + C of tile (r, C) and the count along the tile row
  localparam int         INDEX_BITS  = 19;
  localparam logic [6:0] STRIPE_LAST = 7'd119;

  typedef logic [INDEX_BITS-1:0] index_t;

  // ==========================================================================
  // Stripe geometry
  // ==========================================================================

  // Current and output tiles: columns 120 e to 120 e + 119
  function automatic index_t stripe_first(input int engine);
    return index_t'(120 * engine);
  endfunction

  // Reference tiles: columns 120 e - 4 to 120 e + 123, cut at the frame edges
  function automatic index_t reference_first(input int engine);
    return (engine == 0) ? index_t'(0) : index_t'(120 * engine - 4);
  endfunction

  function automatic logic [6:0] reference_last(input logic [2:0] engine);
    return (engine == 3'd0 || engine == 3'd7) ? 7'd123 : 7'd127;
  endfunction

  // Next tile: along the row, or to the first column of the next row
  function automatic index_t index_step(input index_t     index,
                                        input logic [6:0] count,
                                        input logic [6:0] last);
    logic [9:0] row_step;
    row_step = 10'd960 - {3'd0, last};
    return (count == last) ? index + index_t'(row_step) : index + index_t'(1);
  endfunction

  // Base plus 128 bytes a tile. The high part is chosen by the carry out of
  // the index sum, so the 33-bit add costs one 19-bit add and a mux.
  function automatic logic [39:0] tile_address(input logic [39:0] base,
                                               input index_t      index);
    logic [INDEX_BITS:0] low;
    logic [39:26]        high;
    low  = {1'b0, base[25:7]} + {1'b0, index};
    high = low[INDEX_BITS] ? base[39:26] + 14'd1 : base[39:26];
    return {high, low[INDEX_BITS-1:0], base[6:0]};
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  index_t [7:0]     cur_index_q;
  index_t [7:0]     ref_index_q;
  index_t [7:0]     out_index_q;
  logic [7:0][6:0]  cur_count_q;
  logic [7:0][6:0]  ref_count_q;
  logic [7:0][6:0]  out_count_q;

  index_t           rd_index;
  logic [6:0]       rd_count;
  logic [6:0]       rd_last;
  index_t           wr_index;
  logic [6:0]       wr_count;

  assign rd_index = rd_pick_reference ? ref_index_q[rd_pick_engine] : cur_index_q[rd_pick_engine];
  assign rd_count = rd_pick_reference ? ref_count_q[rd_pick_engine] : cur_count_q[rd_pick_engine];
  assign rd_last  = rd_pick_reference ? reference_last(rd_pick_engine) : STRIPE_LAST;
  assign wr_index = out_index_q[wr_pick_engine];
  assign wr_count = out_count_q[wr_pick_engine];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      for (int e = 0; e < 8; e++) begin
        cur_index_q[e] <= stripe_first(e);
        ref_index_q[e] <= reference_first(e);
        out_index_q[e] <= stripe_first(e);
        cur_count_q[e] <= 7'd0;
        ref_count_q[e] <= 7'd0;
        out_count_q[e] <= 7'd0;
      end
    end else begin
      if (rd_pick_valid) begin
        if (rd_pick_reference) begin
          ref_index_q[rd_pick_engine] <= index_step(rd_index, rd_count, rd_last);
          ref_count_q[rd_pick_engine] <= (rd_count == rd_last) ? 7'd0 : rd_count + 7'd1;
        end else begin
          cur_index_q[rd_pick_engine] <= index_step(rd_index, rd_count, rd_last);
          cur_count_q[rd_pick_engine] <= (rd_count == rd_last) ? 7'd0 : rd_count + 7'd1;
        end
      end

      if (wr_pick_valid) begin
        out_index_q[wr_pick_engine] <= index_step(wr_index, wr_count, STRIPE_LAST);
        out_count_q[wr_pick_engine] <= (wr_count == STRIPE_LAST) ? 7'd0 : wr_count + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Address pipeline, index then address
  // ==========================================================================

  logic       rd_stage_valid_q;
  logic [2:0] rd_stage_engine_q;
  logic       rd_stage_reference_q;
  index_t     rd_stage_index_q;
  logic       wr_stage_valid_q;
  logic [2:0] wr_stage_engine_q;
  index_t     wr_stage_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_stage_valid_q <= 1'b0;
      wr_stage_valid_q <= 1'b0;
      rd_addr_valid    <= 1'b0;
      wr_addr_valid    <= 1'b0;
    end else begin
      rd_stage_valid_q <= rd_pick_valid;
      wr_stage_valid_q <= wr_pick_valid;
      rd_addr_valid    <= rd_stage_valid_q;
      wr_addr_valid    <= wr_stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pick_valid) begin
      rd_stage_engine_q    <= rd_pick_engine;
      rd_stage_reference_q <= rd_pick_reference;
      rd_stage_index_q     <= rd_index;
    end
    if (wr_pick_valid) begin
      wr_stage_engine_q <= wr_pick_engine;
      wr_stage_index_q  <= wr_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_stage_valid_q) begin
      rd_addr_engine <= rd_stage_engine_q;
      rd_addr        <= tile_address(rd_stage_reference_q ? ref_base : cur_base,
                                     rd_stage_index_q);
    end
    if (wr_stage_valid_q) begin
      wr_addr_engine <= wr_stage_engine_q;
      wr_addr        <= tile_address(out_base, wr_stage_index_q);
    end
  end

endmodule
