// ----------------------------------------------------------------------------
// tnr_line_store.sv : reference line macros, word assemblers, merges
// ----------------------------------------------------------------------------

module tnr_line_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          frame_start,
  input  logic [2:0]    cfg_stripe,

  input  logic          ref_valid,
  output logic          ref_ready,
  input  logic [9:0]    ref_row,
  input  logic [6:0]    ref_tile,
  input  logic [2:0]    ref_word,
  input  logic [119:0]  ref_data,
  output logic [16:0]   ref_count,

  input  logic          rd_valid,
  input  logic [5:0]    rd_pair,
  input  logic [7:0]    rd_even_addr,
  input  logic [7:0]    rd_odd_addr,

  output logic [119:0]  west_even,
  output logic [119:0]  west_odd,
  output logic [119:0]  east_even,
  output logic [119:0]  east_odd
);

  // ==========================================================================
  // Pair layout
  // ==========================================================================

  // First word and lane of each line slot within a pair (1024 samples a slot)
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

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic write_busy;
  logic write_clk;
  logic read_busy;
  logic read_clk;

  tnr_clock_gate u_cg_write (
    .clk     (clk),
    .en      (write_busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  tnr_clock_gate u_cg_read (
    .clk     (clk),
    .en      (read_busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // ==========================================================================
  // Tile word input
  // ==========================================================================

  // A tile word carries whole or half lines of one tile; each piece is a
  // slice. Two slices go on at a time, one at the end of a row, where a slice
  // may also close its line.
  logic          in_valid;
  logic [119:0]  in_data;
  logic [2:0]    in_word;
  logic [1:0]    in_row_mod3;
  logic [6:0]    in_tile_words;
  logic [3:0]    in_tile_lane;
  logic          in_row_end;
  logic [1:0]    in_part;
  logic [1:0]    in_last_part;
  logic [39:0]   cb_hold [4];

  logic          stall;
  logic          issue;
  logic          accept;
  logic          ref_wait_valid;
  logic          row_end_next;

  assign issue        = in_valid & ~stall;
  assign ref_ready    = ~stall & (~in_valid | in_part == in_last_part);
  assign accept       = ref_valid & ref_ready;
  assign row_end_next = ref_tile == (cfg_stripe == 3'd7 ? 7'd123 : 7'd127);

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (issue && in_part == in_last_part) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (accept) begin
      in_data       <= ref_data;
      in_word       <= ref_word;
      in_row_mod3   <= 2'(ref_row % 10'd3);
      in_tile_words <= 7'((9'(ref_tile) * 9'd2) / 9'd3);
      in_tile_lane  <= 4'((10'(ref_tile) * 10'd8) % 10'd12);
      in_row_end    <= row_end_next;
      in_part       <= '0;
      if (ref_word == 3'd7) begin
        in_last_part <= row_end_next ? 2'd2 : 2'd1;
      end else if (ref_word <= 3'd4) begin
        in_last_part <= row_end_next ? 2'd1 : 2'd0;
      end else begin
        in_last_part <= 2'd0;
      end
    end else if (issue) begin
      in_part <= in_part + 2'd1;
    end
  end

  // Cb rows wait for the Cr rows that arrive a word later
  always_ff @(posedge write_clk) begin
    if (accept && ref_word == 3'd5) begin
      cb_hold[0] <= ref_data[79:40];
      cb_hold[1] <= ref_data[119:80];
    end
    if (accept && ref_word == 3'd6) begin
      cb_hold[2] <= ref_data[39:0];
      cb_hold[3] <= ref_data[79:40];
    end
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [3:0]   line;
    logic         low;
    logic         high;
    logic [39:0]  low_quad;
    logic [39:0]  high_quad;
  } slice_t;

  function automatic logic [39:0] interleave(input logic [39:0] cb, input logic [39:0] cr,
                                             input logic high);
    if (high) begin
      interleave = {cr[39:30], cb[39:30], cr[29:20], cb[29:20]};
    end else begin
      interleave = {cr[19:10], cb[19:10], cr[9:0], cb[9:0]};
    end
  endfunction

  slice_t        word_slice [4];
  slice_t        pick       [2];
  logic [1:0]    first_slice;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      word_slice[index] = '0;
    end
    case (in_word)
      3'd0, 3'd2, 3'd4: begin
        word_slice[0] = '{1'b1, 4'(in_word) + 4'(in_word >> 1), 1'b1, 1'b1,
                          in_data[39:0], in_data[79:40]};
        word_slice[1] = '{1'b1, 4'(in_word) + 4'(in_word >> 1) + 4'd1, 1'b1, 1'b0,
                          in_data[119:80], 40'd0};
      end
      3'd1, 3'd3: begin
        word_slice[0] = '{1'b1, 4'(in_word) + 4'(in_word >> 1), 1'b0, 1'b1,
                          40'd0, in_data[39:0]};
        word_slice[1] = '{1'b1, 4'(in_word) + 4'(in_word >> 1) + 4'd1, 1'b1, 1'b1,
                          in_data[79:40], in_data[119:80]};
      end
      3'd5: begin
        word_slice[0] = '{1'b1, 4'd7, 1'b0, 1'b1, 40'd0, in_data[39:0]};
      end
      3'd6: begin
        word_slice[0] = '{1'b1, 4'd8, 1'b1, 1'b1,
                          interleave(cb_hold[0], in_data[119:80], 1'b0),
                          interleave(cb_hold[0], in_data[119:80], 1'b1)};
      end
      default: begin
        for (int index = 0; index < 3; index++) begin
          word_slice[index] = '{1'b1, 4'(9 + index), 1'b1, 1'b1,
                                interleave(cb_hold[index + 1], in_data[40*index +: 40], 1'b0),
                                interleave(cb_hold[index + 1], in_data[40*index +: 40], 1'b1)};
        end
      end
    endcase

    first_slice = in_row_end ? in_part : {in_part[0], 1'b0};
    pick[0]     = word_slice[first_slice];
    pick[1]     = in_row_end ? '0 : word_slice[first_slice + 2'd1];
  end

  // Line slot of each picked slice
  logic [2:0]    pick_pair [2];
  logic [2:0]    pick_slot [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0] slot_index;
      if (pick[lane].line[3]) begin
        slot_index      = 5'({in_row_mod3, 2'b00}) + 5'(pick[lane].line[1:0]);
        pick_pair[lane] = 3'(3'd4 + 3'(slot_index / 5'd6));
      end else begin
        slot_index      = 5'({in_row_mod3, 3'b000}) + 5'(pick[lane].line[2:0]);
        pick_pair[lane] = 3'(slot_index / 5'd6);
      end
      pick_slot[lane] = 3'(slot_index % 5'd6);
    end
  end

  // ==========================================================================
  // Word address of each slice
  // ==========================================================================

  slice_t        place      [2];
  logic [2:0]    place_pair [2];
  logic [2:0]    place_slot [2];
  logic [6:0]    place_tile_words;
  logic [3:0]    place_tile_lane;
  logic          place_row_end;
  logic          place_tile_end;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      place[0].valid <= 1'b0;
      place[1].valid <= 1'b0;
    end else if (!stall) begin
      place[0].valid <= issue & pick[0].valid;
      place[1].valid <= issue & pick[1].valid;
    end
    if (issue) begin
      for (int lane = 0; lane < 2; lane++) begin
        place[lane].line      <= pick[lane].line;
        place[lane].low       <= pick[lane].low;
        place[lane].high      <= pick[lane].high;
        place[lane].low_quad  <= pick[lane].low_quad;
        place[lane].high_quad <= pick[lane].high_quad;
        place_pair[lane]      <= pick_pair[lane];
        place_slot[lane]      <= pick_slot[lane];
      end
      place_tile_words <= in_tile_words;
      place_tile_lane  <= in_tile_lane;
      place_row_end    <= in_row_end;
      place_tile_end   <= in_word == 3'd7 && in_part == in_last_part;
    end
  end

  slice_t        fill      [2];
  logic [2:0]    fill_pair [2];
  logic [8:0]    fill_word [2];
  logic [1:0]    fill_lane [2];
  logic          fill_row_end;
  logic          fill_tile_end;
  logic          fill_any;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      fill[0].valid <= 1'b0;
      fill[1].valid <= 1'b0;
      fill_any      <= 1'b0;
    end else if (!stall) begin
      fill[0].valid <= place[0].valid;
      fill[1].valid <= place[1].valid;
      fill_any      <= place[0].valid;
    end
    if (!stall && place[0].valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [4:0] lane_sum;
        lane_sum               = 5'(place_tile_lane) + 5'(slot_lane(place_slot[lane]));
        fill[lane].line       <= place[lane].line;
        fill[lane].low        <= place[lane].low;
        fill[lane].high       <= place[lane].high;
        fill[lane].low_quad   <= place[lane].low_quad;
        fill[lane].high_quad  <= place[lane].high_quad;
        fill_pair[lane]       <= place_pair[lane];
        fill_word[lane]       <= slot_word(place_slot[lane]) + 9'(place_tile_words)
                               + 9'(lane_sum >= 5'd12);
        fill_lane[lane]       <= 2'((lane_sum >= 5'd12 ? lane_sum - 5'd12 : lane_sum) >> 2);
      end
      fill_row_end  <= place_row_end;
      fill_tile_end <= place_tile_end;
    end
  end

  // ==========================================================================
  // Per-line word assemblers
  // ==========================================================================

  // Lanes 0 to 7 of the word being built on each of the eight luma and four
  // chroma lines; lanes 8 to 11 always complete the word, so they go straight
  // into the write queue.
  logic [39:0]   luma_low   [8];
  logic [39:0]   luma_mid   [8];
  logic [39:0]   chroma_low [4];
  logic [39:0]   chroma_mid [4];
  logic [7:0]    luma_low_valid;
  logic [7:0]    luma_mid_valid;
  logic [3:0]    chroma_low_valid;
  logic [3:0]    chroma_mid_valid;

  typedef struct packed {
    logic         valid;
    logic [2:0]   pair;
    logic [8:0]   word;
    logic [119:0] data;
    logic [2:0]   mask;
  } write_t;

  typedef struct packed {
    logic [2:0]   pair;
    logic [8:0]   word;
    logic [119:0] data;
    logic [2:0]   mask;
  } entry_t;

  write_t        push [2];
  logic [1:0]    push_count;
  logic          fill_step;
  logic          set_low   [2];
  logic          set_mid   [2];
  logic [39:0]   new_low   [2];
  logic [39:0]   new_mid   [2];
  logic          new_low_valid [2];
  logic          new_mid_valid [2];

  assign fill_step = fill_any & ~stall;

  always_comb begin
    write_t done [2][2];

    for (int lane = 0; lane < 2; lane++) begin
      logic [39:0] low;
      logic [39:0] mid;
      logic        low_valid;
      logic        mid_valid;
      logic        flush;
      logic [8:0]  next_word;

      if (fill[lane].line[3]) begin
        low       = chroma_low[fill[lane].line[1:0]];
        mid       = chroma_mid[fill[lane].line[1:0]];
        low_valid = chroma_low_valid[fill[lane].line[1:0]];
        mid_valid = chroma_mid_valid[fill[lane].line[1:0]];
      end else begin
        low       = luma_low[fill[lane].line[2:0]];
        mid       = luma_mid[fill[lane].line[2:0]];
        low_valid = luma_low_valid[fill[lane].line[2:0]];
        mid_valid = luma_mid_valid[fill[lane].line[2:0]];
      end
      flush     = fill_row_end & fill[lane].high;
      next_word = fill_word[lane] + 9'd1;

      done[lane][0]       = '0;
      done[lane][1]       = '0;
      done[lane][0].pair  = fill_pair[lane];
      done[lane][1].pair  = fill_pair[lane];
      done[lane][0].word  = fill_word[lane];
      done[lane][1].word  = next_word;
      set_low[lane]       = 1'b0;
      set_mid[lane]       = 1'b0;
      new_low[lane]       = fill[lane].low ? fill[lane].low_quad : fill[lane].high_quad;
      new_mid[lane]       = fill[lane].low ? fill[lane].low_quad : fill[lane].high_quad;
      new_low_valid[lane] = low_valid;
      new_mid_valid[lane] = mid_valid;

      case (fill_lane[lane])
        2'd0: begin
          if (fill[lane].low && fill[lane].high) begin
            set_low[lane]       = 1'b1;
            set_mid[lane]       = 1'b1;
            new_mid[lane]       = fill[lane].high_quad;
            new_low_valid[lane] = ~flush;
            new_mid_valid[lane] = ~flush;
            done[lane][0]       = '{flush, fill_pair[lane], fill_word[lane],
                                    {40'd0, fill[lane].high_quad, fill[lane].low_quad}, 3'b011};
          end else if (fill[lane].low) begin
            set_low[lane]       = 1'b1;
            new_low_valid[lane] = 1'b1;
            new_mid_valid[lane] = 1'b0;
          end else begin
            set_mid[lane]       = 1'b1;
            new_low_valid[lane] = low_valid & ~flush;
            new_mid_valid[lane] = ~flush;
            done[lane][0]       = '{flush, fill_pair[lane], fill_word[lane],
                                    {40'd0, fill[lane].high_quad, low}, {2'b01, low_valid}};
          end
        end
        2'd1: begin
          if (fill[lane].low && fill[lane].high) begin
            new_low_valid[lane] = 1'b0;
            new_mid_valid[lane] = 1'b0;
            done[lane][0]       = '{1'b1, fill_pair[lane], fill_word[lane],
                                    {fill[lane].high_quad, fill[lane].low_quad, low},
                                    {2'b11, low_valid}};
          end else if (fill[lane].low) begin
            set_mid[lane]       = 1'b1;
            new_mid_valid[lane] = 1'b1;
          end else begin
            new_low_valid[lane] = 1'b0;
            new_mid_valid[lane] = 1'b0;
            done[lane][0]       = '{1'b1, fill_pair[lane], fill_word[lane],
                                    {fill[lane].high_quad, mid, low}, {1'b1, mid_valid, low_valid}};
          end
        end
        default: begin
          if (fill[lane].low) begin
            done[lane][0] = '{1'b1, fill_pair[lane], fill_word[lane],
                              {fill[lane].low_quad, mid, low}, {1'b1, mid_valid, low_valid}};
          end
          if (fill[lane].high) begin
            set_low[lane]       = 1'b1;
            new_low[lane]       = fill[lane].high_quad;
            new_low_valid[lane] = ~flush;
            new_mid_valid[lane] = 1'b0;
            done[lane][1]       = '{flush, fill_pair[lane], next_word,
                                    {80'd0, fill[lane].high_quad}, 3'b001};
          end else begin
            new_low_valid[lane] = 1'b0;
            new_mid_valid[lane] = 1'b0;
          end
        end
      endcase

      if (!fill[lane].valid) begin
        done[lane][0].valid = 1'b0;
        done[lane][1].valid = 1'b0;
      end
    end

    // A row end runs one slice at a time, so two writes at most are due
    if (done[0][0].valid) begin
      push[0] = done[0][0];
      push[1] = done[0][1].valid ? done[0][1] : done[1][0];
    end else if (done[0][1].valid) begin
      push[0] = done[0][1];
      push[1] = done[1][0];
    end else begin
      push[0] = done[1][0];
      push[1] = '0;
    end
    if (!push[0].valid) begin
      push[0] = push[1];
      push[1] = '0;
    end
    push_count = 2'(push[0].valid) + 2'(push[1].valid);
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      luma_low_valid   <= '0;
      luma_mid_valid   <= '0;
      chroma_low_valid <= '0;
      chroma_mid_valid <= '0;
    end else if (fill_step) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (fill[lane].valid && fill[lane].line[3]) begin
          chroma_low_valid[fill[lane].line[1:0]] <= new_low_valid[lane];
          chroma_mid_valid[fill[lane].line[1:0]] <= new_mid_valid[lane];
        end
        if (fill[lane].valid && !fill[lane].line[3]) begin
          luma_low_valid[fill[lane].line[2:0]] <= new_low_valid[lane];
          luma_mid_valid[fill[lane].line[2:0]] <= new_mid_valid[lane];
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fill_step && fill[lane].valid && set_low[lane] && fill[lane].line[3]) begin
        chroma_low[fill[lane].line[1:0]] <= new_low[lane];
      end
      if (fill_step && fill[lane].valid && set_mid[lane] && fill[lane].line[3]) begin
        chroma_mid[fill[lane].line[1:0]] <= new_mid[lane];
      end
      if (fill_step && fill[lane].valid && set_low[lane] && !fill[lane].line[3]) begin
        luma_low[fill[lane].line[2:0]] <= new_low[lane];
      end
      if (fill_step && fill[lane].valid && set_mid[lane] && !fill[lane].line[3]) begin
        luma_mid[fill[lane].line[2:0]] <= new_mid[lane];
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  entry_t        queue [4];
  logic [1:0]    queue_write;
  logic [2:0]    queue_count;
  logic          pop;
  logic          push_step;
  logic          head_full;
  logic          head_write;
  logic          divert;
  entry_t        head;

  // A one-hot copy of the read pointer selects the head
  logic [3:0]    read_select;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (read_select[entry]) begin
        head = head | queue[entry];
      end
    end
  end

  // A step pushes two writes at most; room is judged from the count alone
  assign stall     = fill_any & queue_count >= 3'd3;
  assign push_step = fill_step & push_count != 2'd0;
  assign pop       = head_write | divert;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      read_select <= 4'b0001;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      queue_write <= queue_write + (push_step ? push_count : 2'd0);
      queue_count <= queue_count + (push_step ? 3'(push_count) : 3'd0) - 3'(pop);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push_step) begin
      queue[queue_write] <= entry_t'(push[0][134:0]);
    end
    if (push_step && push_count == 2'd2) begin
      queue[queue_write + 2'd1] <= entry_t'(push[1][134:0]);
    end
  end

  // ==========================================================================
  // Partial words
  // ==========================================================================

  // A partial word at the queue head moves to a buffer of its own, so that
  // the whole words behind it go on to the macros while it waits. Partial
  // words are merged one at a time and in order, so a merge always reads
  // the word that an earlier merge into the same shared word has written.
  //
  // A row boundary brings at most 17 partial words, the line ends of one row
  // and the line starts of the next. One enters a cycle at most, and the
  // search reads a pair for at most 12 cycles in a row, so the first has
  // been merged within 14 cycles, before the seventeenth enters, and 16
  // entries never hold up the queue. The next boundary is a row of tiles
  // later.
  localparam int PARTIALS     = 16;
  localparam int PARTIAL_BITS = $clog2(PARTIALS + 2);

  // A partial word holds a line end (quads 0 or 0 and 1) or a line start
  // (quads 2 or 1 and 2), so two quads are kept, from quad 0 or quad 1
  typedef struct packed {
    logic [2:0]   pair;
    logic [8:0]   word;
    logic [79:0]  quads;
    logic [2:0]   mask;
  } partial_t;

  partial_t                 partial_entry [PARTIALS];
  logic [PARTIALS-1:0]      partial_select;
  logic [PARTIALS-1:0]      partial_place;
  logic [PARTIALS-1:0]      partial_next;
  logic [PARTIAL_BITS-1:0]  partial_count;
  partial_t                 partial_head;
  partial_t                 partial_next_entry;
  logic                     partial_pop;

  always_comb begin
    partial_head       = '0;
    partial_next_entry = '0;
    for (int entry = 0; entry < PARTIALS; entry++) begin
      if (partial_select[entry]) begin
        partial_head = partial_head | partial_entry[entry];
      end
      if (partial_next[entry]) begin
        partial_next_entry = partial_next_entry | partial_entry[entry];
      end
    end
  end

  // Order and count
  assign head_full    = head.mask == 3'b111;
  assign divert       = queue_count != 3'd0 & ~head_full & partial_count != PARTIAL_BITS'(PARTIALS);
  assign partial_next = {partial_select[PARTIALS-2:0], partial_select[PARTIALS-1]};

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      partial_select <= PARTIALS'(1);
      partial_place  <= PARTIALS'(1);
      partial_count  <= '0;
    end else begin
      if (partial_pop) begin
        partial_select <= partial_next;
      end
      if (divert) begin
        partial_place <= {partial_place[PARTIALS-2:0], partial_place[PARTIALS-1]};
      end
      partial_count <= partial_count + PARTIAL_BITS'(divert) - PARTIAL_BITS'(partial_pop);
    end
  end

  // One gate an entry, so an entry is written without a load mux
  for (genvar entry = 0; entry < PARTIALS; entry++) begin : g_partial
    logic     partial_clk;
    partial_t partial_q;

    tnr_clock_gate u_cg_partial (
      .clk     (clk),
      .en      ((divert & partial_place[entry]) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_q.pair  <= head.pair;
      partial_q.word  <= head.word;
      partial_q.quads <= head.mask[0] ? head.data[79:0] : head.data[119:40];
      partial_q.mask  <= head.mask;
    end

    assign partial_entry[entry] = partial_q;
  end

  // Pair and word of the oldest entry are kept in registers of their own,
  // so the macro controls see no entry mux. A partial word that enters an
  // empty buffer, or becomes the oldest as it enters, loads them directly.
  logic [5:0]    partial_pair;
  logic [8:0]    partial_word;
  logic          partial_reload;

  assign partial_reload = divert
                        & (partial_count == '0 | partial_pop & |(partial_place & partial_next));

  always_ff @(posedge write_clk) begin
    if (partial_reload) begin
      for (int pair = 0; pair < 6; pair++) begin
        partial_pair[pair] <= head.pair == 3'(pair);
      end
      partial_word <= head.word;
    end else if (partial_pop) begin
      for (int pair = 0; pair < 6; pair++) begin
        partial_pair[pair] <= partial_next_entry.pair == 3'(pair);
      end
      partial_word <= partial_next_entry.word;
    end
  end

  // Line ends and line starts only
  always_ff @(posedge clk) begin
    if (rst_n && divert) begin
      assert (head.mask == 3'b001 || head.mask == 3'b011 || head.mask == 3'b110
              || head.mask == 3'b100)
        else $error("partial word with quad mask %b", head.mask);
    end
  end

  // Room at every row boundary
  always_ff @(posedge clk) begin
    if (rst_n && queue_count != 3'd0 && !head_full) begin
      assert (divert)
        else $error("partial word waits for a free entry");
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // The old word is taken from the capture register of its macro two cycles
  // after the read, so the bank registers carry search rows alone and the
  // read needs no more than a cycle in which the search leaves the pair.
  logic          merge_read;
  logic          merge_busy;
  logic          merge_take;
  logic [11:0]   merge_macro;
  logic [119:0]  old_word;
  logic          merged_valid;
  logic          merged_next;
  logic          merged_write;
  logic [5:0]    merged_pair;
  logic [8:0]    merged_word;
  logic [119:0]  merged_data;
  logic          merged_clk;
  logic [127:0]  macro_rd [12];
  logic [119:0]  capture  [12];

  logic [5:0]    head_pair;
  logic          head_pair_read;

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      head_pair[pair] = head.pair == 3'(pair);
    end
  end

  assign head_pair_read = rd_valid & |(rd_pair & head_pair);

  // Port order: search, merged word, merge read, queue head. The merged word
  // holds the data pins until it is written. A merge read needs none, so the
  // head may write another pair beside it.
  assign merged_write = merged_valid & ~(rd_valid & |(rd_pair & merged_pair));
  assign merged_next  = merge_take | (merged_valid & ~merged_write);
  assign merge_read   = partial_count != '0 & ~merge_busy & ~merged_valid
                      & ~(rd_valid & |(rd_pair & partial_pair));
  assign head_write   = queue_count != 3'd0 & head_full & ~head_pair_read & ~merged_valid
                      & ~(merge_read & |(partial_pair & head_pair));
  assign partial_pop  = merge_take;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      merge_busy   <= 1'b0;
      merge_take   <= 1'b0;
      merged_valid <= 1'b0;
    end else begin
      merge_busy   <= merge_read | (merge_busy & ~merge_take);
      merge_take   <= merge_busy & ~merge_take;
      merged_valid <= merged_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (merge_read) begin
      for (int pair = 0; pair < 6; pair++) begin
        merge_macro[2*pair]     <= partial_pair[pair] & ~partial_word[0];
        merge_macro[2*pair + 1] <= partial_pair[pair] & partial_word[0];
      end
    end
  end

  // The merge keeps the entry's own quads and takes the others from the old
  // word
  always_comb begin
    old_word = '0;
    for (int macro = 0; macro < 12; macro++) begin
      if (merge_macro[macro]) begin
        old_word = old_word | capture[macro];
      end
    end
  end

  tnr_clock_gate u_cg_merged (
    .clk     (clk),
    .en      (merge_take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_pair         <= partial_pair;
    merged_word         <= partial_word;
    merged_data[39:0]   <= partial_head.mask[0] ? partial_head.quads[39:0] : old_word[39:0];
    merged_data[79:40]  <= !partial_head.mask[1] ? old_word[79:40]
                         : partial_head.mask[0] ? partial_head.quads[79:40]
                                                : partial_head.quads[39:0];
    merged_data[119:80] <= partial_head.mask[2] ? partial_head.quads[79:40] : old_word[119:80];
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  logic [7:0]    write_address;
  logic [119:0]  write_data;
  logic [4:0]    data_select;
  logic [11:0]   macro_read;
  logic [11:0]   macro_read_q;
  logic [5:0]    pair_read_q;
  logic [5:0]    pair_read_q2;

  assign write_address = merged_valid ? merged_word[8:1] : head.word[8:1];

  // The data pins take the merged word or the queue head through one
  // AND-OR, with a one-hot select of its own loaded a cycle ahead
  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      data_select <= 5'b00001;
    end else begin
      data_select <= {merged_next,
                      (pop ? {read_select[2:0], read_select[3]} : read_select) & {4{~merged_next}}};
    end
  end

  always_comb begin
    write_data = {120{data_select[4]}} & merged_data;
    for (int entry = 0; entry < 4; entry++) begin
      if (data_select[entry]) begin
        write_data = write_data | queue[entry].data;
      end
    end
  end

  assign read_busy  = |macro_read | |macro_read_q | |pair_read_q2;
  assign write_busy = frame_start | accept | in_valid | place[0].valid | fill_any
                    | queue_count != 3'd0 | partial_count != '0 | merge_busy
                    | merged_valid | ref_wait_valid;

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    logic        search_read;
    logic        write_even;
    logic        write_odd;
    logic        read_even;
    logic        read_odd;

    assign search_read = rd_valid & rd_pair[pair];
    assign write_even  = head_write & head_pair[pair] & ~head.word[0]
                       | merged_write & merged_pair[pair] & ~merged_word[0];
    assign write_odd   = head_write & head_pair[pair] & head.word[0]
                       | merged_write & merged_pair[pair] & merged_word[0];
    assign read_even   = merge_read & partial_pair[pair] & ~partial_word[0];
    assign read_odd    = merge_read & partial_pair[pair] & partial_word[0];

    assign macro_read[2*pair]     = search_read | read_even;
    assign macro_read[2*pair + 1] = search_read | read_odd;

    // The search has the pair to itself, so a merge reads its own word
    always_ff @(posedge clk) begin
      if (rst_n && search_read) begin
        assert (!(write_even || write_odd || read_even || read_odd))
          else $error("pair %0d written or merge-read beside a search read", pair);
      end
    end

    tnr_sram_256x128 u_even (
      .clk  (clk),
      .ce   (search_read | write_even | read_even),
      .we   (write_even),
      .addr (search_read ? rd_even_addr : read_even ? partial_word[8:1] : write_address),
      .wd   ({8'd0, write_data}),
      .rd   (macro_rd[2*pair])
    );

    tnr_sram_256x128 u_odd (
      .clk  (clk),
      .ce   (search_read | write_odd | read_odd),
      .we   (write_odd),
      .addr (search_read ? rd_odd_addr : read_odd ? partial_word[8:1] : write_address),
      .wd   ({8'd0, write_data}),
      .rd   (macro_rd[2*pair + 1])
    );
  end

  // ==========================================================================
  // Capture and bank registers
  // ==========================================================================

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      macro_read_q <= '0;
      pair_read_q  <= '0;
      pair_read_q2 <= '0;
    end else begin
      macro_read_q <= macro_read;
      pair_read_q  <= rd_valid ? rd_pair : 6'd0;
      pair_read_q2 <= pair_read_q;
    end
  end

  // Read data is captured beside each macro before any logic, each capture
  // register behind a gate of its own
  for (genvar macro = 0; macro < 12; macro++) begin : g_capture
    logic         capture_clk;
    logic [119:0] capture_q;

    tnr_clock_gate u_cg_capture (
      .clk     (clk),
      .en      (macro_read_q[macro] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= macro_rd[macro][119:0];
    end

    assign capture[macro] = capture_q;
  end

  // Bank registers, one gate a bank
  logic west_clk;
  logic east_clk;

  tnr_clock_gate u_cg_west (
    .clk     (clk),
    .en      (|pair_read_q2[2:0] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (west_clk)
  );

  tnr_clock_gate u_cg_east (
    .clk     (clk),
    .en      (|pair_read_q2[5:3] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_even <= ({120{pair_read_q2[0]}} & capture[0])
               | ({120{pair_read_q2[1]}} & capture[2])
               | ({120{pair_read_q2[2]}} & capture[4]);
    west_odd  <= ({120{pair_read_q2[0]}} & capture[1])
               | ({120{pair_read_q2[1]}} & capture[3])
               | ({120{pair_read_q2[2]}} & capture[5]);
  end

  always_ff @(posedge east_clk) begin
    east_even <= ({120{pair_read_q2[3]}} & capture[6])
               | ({120{pair_read_q2[4]}} & capture[8])
               | ({120{pair_read_q2[5]}} & capture[10]);
    east_odd  <= ({120{pair_read_q2[3]}} & capture[7])
               | ({120{pair_read_q2[4]}} & capture[9])
               | ({120{pair_read_q2[5]}} & capture[11]);
  end

  // ==========================================================================
  // Written tile count
  // ==========================================================================

  // A tile is complete in the macros once the next tile of its row has filled
  // the words it shares, or its row has ended, and the queue entries ahead of
  // that point have been written. Partial words ahead of it leave their
  // buffer in order, so a count of each kind suffices.
  logic [16:0]              tiles_done;
  logic [16:0]              ref_wait_count;
  logic [2:0]               ref_wait_pops;
  logic [PARTIAL_BITS-1:0]  ref_wait_partials;
  logic                     tile_marker;
  logic [2:0]               queue_after;
  logic [PARTIAL_BITS-1:0]  partials_after;

  assign tile_marker    = fill_step & fill_tile_end;
  assign queue_after    = queue_count + (push_step ? 3'(push_count) : 3'd0) - 3'(pop);
  assign partials_after = partial_count + PARTIAL_BITS'(merged_valid) + PARTIAL_BITS'(divert)
                        - PARTIAL_BITS'(merged_write);

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      tiles_done        <= '0;
      ref_count         <= '0;
      ref_wait_valid    <= 1'b0;
      ref_wait_pops     <= '0;
      ref_wait_partials <= '0;
      ref_wait_count    <= '0;
    end else begin
      if (tile_marker) begin
        tiles_done        <= tiles_done + 17'd1;
        ref_wait_count    <= fill_row_end ? tiles_done + 17'd1 : tiles_done;
        ref_wait_pops     <= queue_after;
        ref_wait_partials <= partials_after;
        ref_wait_valid    <= 1'b1;
      end else if (ref_wait_valid) begin
        if (ref_wait_pops == 3'd0 && ref_wait_partials == '0) begin
          ref_count      <= ref_wait_count;
          ref_wait_valid <= 1'b0;
        end else begin
          if (pop && ref_wait_pops != 3'd0) begin
            ref_wait_pops <= ref_wait_pops - 3'd1;
          end
          ref_wait_partials <= ref_wait_partials + PARTIAL_BITS'(divert && ref_wait_pops != 3'd0)
                             - PARTIAL_BITS'(merged_write && ref_wait_partials != '0);
        end
      end
    end
  end

endmodule
