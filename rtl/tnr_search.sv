// ----------------------------------------------------------------------------
// tnr_search.sv : block schedule, candidates and read addresses
// ----------------------------------------------------------------------------

module tnr_search #(
  parameter int BLEND_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          frame_start,
  input  logic          first_frame,

  // period control
  input  logic          period_start,
  input  logic          period_search,
  input  logic          period_blend,
  input  logic [28:0]   next_context,
  output logic          running,
  output logic          period_last,
  output logic          setup_ready,

  // predictors of the searched block, P1 to P6, {dy, dx} each
  input  logic [71:0]   predictor,
  input  logic [6:3]    predictor_ready,
  output logic          prefetch,

  // line store read port
  output logic          rd_valid,
  output logic [5:0]    rd_pair,
  output logic [7:0]    rd_even_addr,
  output logic [7:0]    rd_odd_addr,

  // aligner, SAD and current-block buffer
  output logic          cut_valid,
  output logic          cut_east,
  output logic          cut_first_odd,
  output logic [3:0]    cut_offset,
  output logic          row_valid,
  output logic          row_first,
  output logic          row_last,
  output logic [2:0]    cur_sad_row,
  input  logic          cost_valid,
  input  logic [15:0]   cost_base,
  input  logic [12:0]   cost_row,
  input  logic [15:0]   cost,

  // blend
  input  logic          out_space,
  input  logic          blend_idle,
  output logic          blend_start,
  output logic          blend_land,
  output logic [3:0]    blend_land_row,

  // final state of the searched block
  output logic          final_valid,
  output logic [6:0]    final_dx,
  output logic [4:0]    final_dy,
  output logic [15:0]   final_cost
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Slots count the cycles in which a row sits in the geometry register; its
  // read address follows one cycle later.
  localparam int PERIOD       = 100 + 96 / BLEND_LANES;
  localparam int REFINE_SLOT  = 63;
  localparam int BLEND_SLOT   = 95;
  localparam int CHROMA_SLOT  = 103;
  localparam int BLEND_PASS   = 90;
  localparam int PREFETCH     = 48;

  // Context of a block: {row mod 3, words and lane of 8c, dx low, dx high,
  // top row, bottom row}
  typedef struct packed {
    logic [1:0]  row_mod3;
    logic [6:0]  col_words;
    logic [3:0]  col_lane;
    logic [6:0]  dx_low;
    logic [6:0]  dx_high;
    logic        top;
    logic        bottom;
  } context_t;

  // Row position of a candidate in the line store
  typedef struct packed {
    logic [2:0]  pair;
    logic [2:0]  slot;
    logic [8:0]  word;
    logic [3:0]  lane;
  } place_t;

  typedef struct packed {
    logic [4:0]  dy;
    logic [6:0]  dx;
  } vector_t;

  function automatic logic [8:0] slot_word(input logic [2:0] slot);
    case (slot)
      3'd1:    slot_word = 9'd85;
      3'd2:    slot_word = 9'd170;
      3'd3:    slot_word = 9'd256;
      3'd4:    slot_word = 9'd341;
      3'd5:    slot_word = 9'd426;
      default: slot_word = 9'd0;
    endcase
  endfunction

  function automatic logic [3:0] slot_lane(input logic [2:0] slot);
    case (slot)
      3'd1, 3'd4: slot_lane = 4'd4;
      3'd2, 3'd5: slot_lane = 4'd8;
      default:    slot_lane = 4'd0;
    endcase
  endfunction

  logic        search_clk;
  logic        pipe_busy;
  logic        searching;
  logic        blending;
  logic [6:0]  slot;
  logic        hold;
  logic        advance;

  tnr_clock_gate u_cg_search (
    .clk     (clk),
    .en      (running | period_start | frame_start | ~setup_ready | pipe_busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  context_t    next_block;
  context_t    this_block;
  logic [1:0]  last_row_mod3;
  logic [6:0]  last_col_words;
  logic [3:0]  last_col_lane;

  assign next_block = next_context;

  // Seam predictors may stall their own setup; the blend waits for room
  // downstream before its first read.
  always_comb begin
    hold = 1'b0;
    for (int index = 3; index <= 6; index++) begin
      if (searching && slot == 7'(8 * index - 6) && !predictor_ready[index]) begin
        hold = 1'b1;
      end
    end
    if (blending && slot == 7'(BLEND_SLOT) && !(out_space && blend_idle)) begin
      hold = 1'b1;
    end
  end

  assign advance     = running & ~hold;
  assign period_last = advance & slot == 7'(PERIOD - 1);
  assign blend_start = advance & blending & slot == 7'(BLEND_SLOT);
  assign prefetch    = advance & searching & slot == 7'(PREFETCH);

  always_ff @(posedge search_clk) begin
    if (!rst_n || frame_start) begin
      running   <= 1'b0;
      searching <= 1'b0;
      blending  <= 1'b0;
      slot      <= '0;
    end else if (period_start) begin
      running   <= 1'b1;
      searching <= period_search;
      blending  <= period_blend;
      slot      <= period_search ? 7'd0 : 7'(BLEND_PASS);
    end else if (period_last) begin
      running   <= 1'b0;
      searching <= 1'b0;
      blending  <= 1'b0;
    end else if (advance) begin
      slot <= slot + 7'd1;
    end
  end

  always_ff @(posedge search_clk) begin
    if (period_start) begin
      this_block     <= next_block;
      last_row_mod3  <= this_block.row_mod3;
      last_col_words <= this_block.col_words;
      last_col_lane  <= this_block.col_lane;
    end
  end

  // ==========================================================================
  // Candidate setup requests
  // ==========================================================================

  typedef enum logic [2:0] {
    PASS_NONE,
    PASS_START,
    PASS_PREDICTOR,
    PASS_REFINE,
    PASS_BLEND
  } pass_t;

  pass_t       pass;
  logic        pass_shift;
  logic        pass_chroma;
  logic [2:0]  pass_index;
  logic [2:0]  setup_step;
  logic        setup_idle;
  vector_t     pass_vector;
  logic [1:0]  pass_row_mod3;
  logic [6:0]  pass_col_words;
  logic [3:0]  pass_col_lane;
  vector_t     pb_vector;
  vector_t     blend_vector;
  vector_t     found_vector;

  // Setup of the next block's zero predictor, at the end of each period or
  // while nothing runs
  assign setup_idle = ~running & ~setup_ready & setup_step == 3'd0;

  always_ff @(posedge search_clk) begin
    if (!rst_n || frame_start || period_start) begin
      setup_ready <= 1'b0;
      setup_step  <= '0;
    end else if (setup_idle || (advance && slot == 7'(PERIOD - 7))) begin
      setup_step <= 3'd1;
    end else if (setup_step != 3'd0) begin
      setup_step  <= setup_step == 3'd4 ? 3'd0 : setup_step + 3'd1;
      setup_ready <= setup_ready | setup_step == 3'd4;
    end
  end

  always_comb begin
    pass        = PASS_NONE;
    pass_shift  = 1'b0;
    pass_chroma = 1'b0;
    pass_index  = '0;
    if (setup_idle || advance && slot == 7'(PERIOD - 7)) begin
      pass       = PASS_START;
      pass_shift = 1'b1;
    end else if (setup_step == 3'd1) begin
      pass = PASS_START;
    end else if (advance && searching) begin
      for (int index = 1; index <= 6; index++) begin
        if (slot == 7'(8 * index - 6)) begin
          pass       = PASS_PREDICTOR;
          pass_shift = 1'b1;
          pass_index = 3'(index);
        end
        if (slot == 7'(8 * index - 5)) begin
          pass       = PASS_PREDICTOR;
          pass_index = 3'(index);
        end
      end
      for (int index = 1; index <= 3; index++) begin
        if (slot == 7'(REFINE_SLOT + 8 * index - 5)) begin
          pass       = PASS_REFINE;
          pass_index = 3'(index);
        end
      end
    end
    if (advance && blending && !first_frame && slot == 7'(BLEND_PASS)) begin
      pass = PASS_BLEND;
    end
    if (advance && blending && !first_frame && slot == 7'(CHROMA_SLOT - 5)) begin
      pass        = PASS_BLEND;
      pass_chroma = 1'b1;
    end
  end

  // Vector of each request, with validity, clamps and the shifted twin that
  // the first refinement takes if this predictor wins
  vector_t     predicted;
  logic        predicted_valid;
  logic [4:0]  dy_low;
  logic [4:0]  dy_high;

  always_comb begin
    dy_low          = this_block.top    ? 5'd0 : 5'b11000;
    dy_high         = this_block.bottom ? 5'd0 : 5'd8;
    case (pass_index)
      3'd2:    predicted = predictor[23:12];
      3'd3:    predicted = predictor[35:24];
      3'd4:    predicted = predictor[47:36];
      3'd5:    predicted = predictor[59:48];
      3'd6:    predicted = predictor[71:60];
      default: predicted = predictor[11:0];
    endcase
    predicted_valid = $signed(predicted.dx) >= $signed(this_block.dx_low)
                    & $signed(predicted.dx) <= $signed(this_block.dx_high)
                    & $signed(predicted.dy) >= $signed(dy_low)
                    & $signed(predicted.dy) <= $signed(dy_high);
    if (!predicted_valid) begin
      predicted = '0;
    end

    pass_vector    = '0;
    pass_row_mod3  = this_block.row_mod3;
    pass_col_words = this_block.col_words;
    pass_col_lane  = this_block.col_lane;
    case (pass)
      PASS_START: begin
        pass_row_mod3  = next_block.row_mod3;
        pass_col_words = next_block.col_words;
        pass_col_lane  = next_block.col_lane;
        if (pass_shift && next_block.dx_low != 7'd0) begin
          pass_vector.dx = 7'h7f;
        end
      end
      PASS_PREDICTOR: begin
        pass_vector = predicted;
        if (pass_shift && predicted.dx != this_block.dx_low) begin
          pass_vector.dx = predicted.dx - 7'd1;
        end
      end
      PASS_REFINE: begin
        pass_vector = pb_vector;
        case (pass_index)
          3'd1: begin
            if (pb_vector.dx != this_block.dx_high) begin
              pass_vector.dx = pb_vector.dx + 7'd1;
            end
          end
          3'd2: begin
            if (pb_vector.dy != dy_low) begin
              pass_vector.dy = pb_vector.dy - 5'd1;
            end
          end
          default: begin
            if (pb_vector.dy != dy_high) begin
              pass_vector.dy = pb_vector.dy + 5'd1;
            end
          end
        endcase
      end
      PASS_BLEND: begin
        pass_vector    = blend_vector;
        pass_row_mod3  = last_row_mod3;
        pass_col_words = last_col_words;
        pass_col_lane  = last_col_lane;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Candidate setup pipeline
  // ==========================================================================

  logic        setup_valid  [2];
  logic        setup_shift  [2];
  logic        setup_chroma [2];
  vector_t     setup_vector [2];
  logic [2:0]  setup_pair;
  logic [2:0]  setup_slot;
  logic [2:0]  setup_words;
  logic [3:0]  setup_lane;
  logic [6:0]  setup_col_words;
  logic [3:0]  setup_col_lane;
  logic [4:0]  setup_lane_sum;
  logic [8:0]  setup_word_sum;
  logic [2:0]  place_pair;
  logic [2:0]  place_slot;

  // Requests are registered before the address arithmetic
  logic        request_valid;
  logic        request_shift;
  logic        request_chroma;
  vector_t     request_vector;
  logic [1:0]  request_row_mod3;
  logic [6:0]  request_col_words;
  logic [3:0]  request_col_lane;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pass != PASS_NONE;
    end
  end

  always_ff @(posedge search_clk) begin
    if (pass != PASS_NONE) begin
      request_shift     <= pass_shift;
      request_chroma    <= pass_chroma;
      request_vector    <= pass_vector;
      request_row_mod3  <= pass_row_mod3;
      request_col_words <= pass_col_words;
      request_col_lane  <= pass_col_lane;
    end
  end

  logic [6:0]  offset;
  logic [5:0]  start_line;
  logic [4:0]  wrapped_line;

  always_comb begin
    if (request_chroma) begin
      offset     = {request_vector.dx[6:1], 1'b0} + 7'd32;
      start_line = 6'({request_row_mod3, 2'b00}) + {{2{request_vector.dy[4]}}, request_vector.dy[4:1]};
      if (start_line[5]) begin
        wrapped_line = 5'(start_line + 6'd12);
      end else if (start_line >= 6'd12) begin
        wrapped_line = 5'(start_line - 6'd12);
      end else begin
        wrapped_line = 5'(start_line);
      end
    end else begin
      offset     = request_vector.dx + 7'd32;
      start_line = 6'({request_row_mod3, 3'b000}) + {request_vector.dy[4], request_vector.dy};
      if (start_line[5]) begin
        wrapped_line = 5'(start_line + 6'd24);
      end else if (start_line >= 6'd24) begin
        wrapped_line = 5'(start_line - 6'd24);
      end else begin
        wrapped_line = 5'(start_line);
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      setup_valid[0] <= 1'b0;
      setup_valid[1] <= 1'b0;
    end else begin
      setup_valid[0] <= request_valid;
      setup_valid[1] <= setup_valid[0];
    end
  end

  always_ff @(posedge search_clk) begin
    if (request_valid) begin
      setup_shift[0]  <= request_shift;
      setup_chroma[0] <= request_chroma;
      setup_vector[0] <= request_vector;
      setup_words     <= 3'(offset / 7'd12);
      setup_lane      <= 4'(offset % 7'd12);
      setup_pair      <= 3'(wrapped_line / 5'd6) + (request_chroma ? 3'd4 : 3'd0);
      setup_slot      <= 3'(wrapped_line % 5'd6);
      setup_col_words <= request_col_words;
      setup_col_lane  <= request_col_lane;
    end
    if (setup_valid[0]) begin
      setup_shift[1]  <= setup_shift[0];
      setup_chroma[1] <= setup_chroma[0];
      setup_vector[1] <= setup_vector[0];
      setup_lane_sum  <= 5'(setup_col_lane) + 5'(setup_lane) + 5'(slot_lane(setup_slot));
      setup_word_sum  <= slot_word(setup_slot) + 9'(setup_col_words) + 9'(setup_words);
      place_pair      <= setup_pair;
      place_slot      <= setup_slot;
    end
  end

  place_t      setup_place;

  always_comb begin
    setup_place.pair = place_pair;
    setup_place.slot = place_slot;
    if (setup_lane_sum >= 5'd24) begin
      setup_place.word = setup_word_sum + 9'd2;
      setup_place.lane = 4'(setup_lane_sum - 5'd24);
    end else if (setup_lane_sum >= 5'd12) begin
      setup_place.word = setup_word_sum + 9'd1;
      setup_place.lane = 4'(setup_lane_sum - 5'd12);
    end else begin
      setup_place.word = setup_word_sum;
      setup_place.lane = 4'(setup_lane_sum);
    end
  end

  // Next candidate: its vector and place, and for predictors the vector and
  // place of its first refinement
  vector_t     next_vector;
  place_t      next_place;
  logic        next_chroma;
  vector_t     next_shift_vector;
  place_t      next_shift_place;

  always_ff @(posedge search_clk) begin
    if (setup_valid[1]) begin
      if (setup_shift[1]) begin
        next_shift_vector <= setup_vector[1];
        next_shift_place  <= setup_place;
      end else begin
        next_vector <= setup_vector[1];
        next_place  <= setup_place;
        next_chroma <= setup_chroma[1];
      end
    end
  end

  // ==========================================================================
  // Geometry register
  // ==========================================================================

  logic        row_valid_g;
  logic        row_blend;
  logic        row_chroma;
  logic [3:0]  row_cand;
  logic [2:0]  row_line;
  place_t      row_place;

  logic        load_next;
  logic        load_blend;
  logic        load_refine;
  logic        step_row;
  logic        last_row_out;
  logic [3:0]  load_cand;
  logic        better;
  logic [3:0]  compare_cand;
  place_t      best_shift_place;
  place_t      cand_shift_place;
  vector_t     best_shift_vector;
  vector_t     best_vector;
  logic [15:0] best_cost;

  // Loads from the setup pipeline at each candidate's first slot
  always_comb begin
    load_next = 1'b0;
    load_cand = '0;
    if (period_start && period_search) begin
      load_next = 1'b1;
    end
    if (advance && searching) begin
      for (int index = 1; index <= 6; index++) begin
        if (slot == 7'(8 * index - 1)) begin
          load_next = 1'b1;
          load_cand = 4'(index);
        end
      end
      for (int index = 1; index <= 3; index++) begin
        if (slot == 7'(REFINE_SLOT + 8 * index - 1)) begin
          load_next = 1'b1;
          load_cand = 4'(7 + index);
        end
      end
    end
    if (load_blend) begin
      load_next = 1'b1;
    end
  end

  assign load_blend = advance & blending & ~first_frame
                    & (slot == 7'(BLEND_SLOT - 1) | slot == 7'(CHROMA_SLOT - 1));

  assign load_refine  = cost_valid & compare_cand == 4'd6;
  assign step_row     = advance & row_valid_g
                      & (row_blend ? (row_chroma ? row_line != 3'd3 : row_line != 3'd7)
                                   : row_line != 3'd7);
  assign last_row_out = advance & row_valid_g & ~row_blend & row_line == 3'd7;

  always_ff @(posedge search_clk) begin
    if (!rst_n || frame_start) begin
      row_valid_g <= 1'b0;
    end else if (load_next || load_refine) begin
      row_valid_g <= 1'b1;
    end else if (advance && !step_row) begin
      row_valid_g <= 1'b0;
    end
  end

  always_ff @(posedge search_clk) begin
    if (load_refine) begin
      row_blend  <= 1'b0;
      row_chroma <= 1'b0;
      row_cand   <= 4'd7;
      row_line   <= '0;
      row_place  <= better ? cand_shift_place : best_shift_place;
    end else if (load_next) begin
      row_blend  <= load_blend;
      row_chroma <= next_chroma;
      row_cand   <= load_cand;
      row_line   <= '0;
      row_place  <= next_place;
    end else if (step_row) begin
      row_line        <= row_line + 3'd1;
      row_place.word  <= row_place.word + 9'd85 + 9'(row_place.lane >= 4'd8);
      row_place.lane  <= row_place.lane >= 4'd8 ? row_place.lane - 4'd8 : row_place.lane + 4'd4;
      if (row_place.slot == 3'd5) begin
        row_place.slot <= '0;
        if (row_chroma) begin
          row_place.pair <= row_place.pair == 3'd5 ? 3'd4 : 3'd5;
        end else begin
          row_place.pair <= row_place.pair == 3'd3 ? 3'd0 : row_place.pair + 3'd1;
        end
      end else begin
        row_place.slot <= row_place.slot + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read address register and row tags
  // ==========================================================================

  logic        tag_valid [4];
  logic        tag_blend [4];
  logic [3:0]  tag_cand  [4];
  logic [2:0]  tag_line  [4];
  logic        tag_chroma[3];
  logic        tag_east  [3];
  logic        tag_first_odd [3];
  logic [3:0]  tag_offset[3];

  assign pipe_busy = rd_valid | tag_valid[0] | tag_valid[1] | tag_valid[2] | tag_valid[3]
                   | request_valid | setup_valid[0] | setup_valid[1] | cost_valid
                   | final_valid;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else begin
      rd_valid     <= advance & row_valid_g;
      tag_valid[0] <= rd_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  logic        rd_blend;
  logic        rd_chroma;
  logic [3:0]  rd_cand;
  logic [2:0]  rd_line;
  logic        rd_east;
  logic        rd_first_odd;
  logic [3:0]  rd_offset;
  always_ff @(posedge search_clk) begin
    if (advance && row_valid_g) begin
      for (int pair = 0; pair < 6; pair++) begin
        rd_pair[pair] <= row_place.pair == 3'(pair);
      end
      rd_odd_addr  <= row_place.word[8:1];
      rd_even_addr <= row_place.word[8:1] + 8'(row_place.word[0]);
      rd_first_odd <= row_place.word[0];
      rd_east      <= row_place.pair >= 3'd3;
      rd_offset    <= row_place.lane;
      rd_blend     <= row_blend;
      rd_chroma    <= row_chroma;
      rd_cand      <= row_cand;
      rd_line      <= row_line;
    end
    if (rd_valid) begin
      tag_blend[0]     <= rd_blend;
      tag_chroma[0]    <= rd_chroma;
      tag_cand[0]      <= rd_cand;
      tag_line[0]      <= rd_line;
      tag_east[0]      <= rd_east;
      tag_first_odd[0] <= rd_first_odd;
      tag_offset[0]    <= rd_offset;
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (tag_valid[stage - 1]) begin
        tag_blend[stage]     <= tag_blend[stage - 1];
        tag_chroma[stage]    <= tag_chroma[stage - 1];
        tag_cand[stage]      <= tag_cand[stage - 1];
        tag_line[stage]      <= tag_line[stage - 1];
        tag_east[stage]      <= tag_east[stage - 1];
        tag_first_odd[stage] <= tag_first_odd[stage - 1];
        tag_offset[stage]    <= tag_offset[stage - 1];
      end
    end
    if (tag_valid[2]) begin
      tag_blend[3] <= tag_blend[2];
      tag_cand[3]  <= tag_cand[2];
      tag_line[3]  <= tag_line[2];
    end
  end

  // Bank registers hold the row now: cut it, and fetch the matching
  // current-block row
  assign cut_valid      = tag_valid[2];
  assign cut_east       = tag_east[2];
  assign cut_first_odd  = tag_first_odd[2];
  assign cut_offset     = tag_offset[2];
  assign row_valid      = tag_valid[2] & ~tag_blend[2];
  assign row_first      = tag_line[2] == 3'd0;
  assign row_last       = tag_line[2] == 3'd7;
  assign cur_sad_row    = tag_line[2];
  assign blend_land     = tag_valid[2] & tag_blend[2];
  assign blend_land_row = tag_chroma[2] ? {2'b10, tag_line[2][1:0]} : {1'b0, tag_line[2]};

  // ==========================================================================
  // Candidates in flight
  // ==========================================================================

  vector_t     addr_vector;
  vector_t     addr_shift_vector;
  place_t      addr_shift_place;
  vector_t     cand_vector;
  vector_t     cand_shift_vector;

  always_ff @(posedge search_clk) begin
    if (load_refine) begin
      addr_vector <= better ? cand_shift_vector : best_shift_vector;
    end else if (load_next && !load_blend) begin
      addr_vector       <= next_vector;
      addr_shift_vector <= next_shift_vector;
      addr_shift_place  <= next_shift_place;
    end
    if (last_row_out) begin
      compare_cand      <= row_cand;
      cand_vector       <= addr_vector;
      cand_shift_vector <= addr_shift_vector;
      cand_shift_place  <= addr_shift_place;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The cost is compared in the same stage that sums its last row, so the
  // sign of base + row - best is taken in one carry chain
  assign better = compare_cand == 4'd0
                | 1'(({2'b00, cost_base} + {5'b00000, cost_row} - {2'b00, best_cost}) >> 17);

  always_ff @(posedge search_clk) begin
    if (cost_valid && better) begin
      best_cost   <= cost;
      best_vector <= cand_vector;
      if (compare_cand <= 4'd6) begin
        best_shift_vector <= cand_shift_vector;
        best_shift_place  <= cand_shift_place;
      end
    end
    if (load_refine) begin
      pb_vector <= better ? cand_vector : best_vector;
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= cost_valid & compare_cand == 4'd10;
    end
  end

  always_ff @(posedge search_clk) begin
    if (cost_valid && compare_cand == 4'd10) begin
      found_vector <= better ? cand_vector : best_vector;
      final_cost   <= better ? cost : best_cost;
    end
    if (period_start) begin
      blend_vector <= found_vector;
    end
  end

  assign final_dx = found_vector.dx;
  assign final_dy = found_vector.dy;

  // ==========================================================================
  // Turnaround bound
  // ==========================================================================

  logic        last_predictive_in;
  logic        first_refinement_in;
  logic [8:0]  predictive_seen;

  assign last_predictive_in  = tag_valid[3] & ~tag_blend[3] & tag_cand[3] == 4'd6
                             & tag_line[3] == 3'd7;
  assign first_refinement_in = tag_valid[3] & ~tag_blend[3] & tag_cand[3] == 4'd7
                             & tag_line[3] == 3'd0;

  // Bit k is set when the last predictive row entered k + 1 cycles ago
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predictive_seen <= '0;
    end else begin
      predictive_seen <= {predictive_seen[7:0], last_predictive_in};
    end
  end

  // The first refinement row must reach the SAD input register within ten
  // edges of the last predictive row, counting both edges
  always_ff @(posedge clk) begin
    if (rst_n && first_refinement_in) begin
      assert (predictive_seen != 9'd0)
        else $error("first refinement row more than ten edges after the last predictive row");
    end
  end

endmodule
