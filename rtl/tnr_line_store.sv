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

  logic          in_valid;
  logic [119:0]  in_data;
  logic [2:0]    in_word;
  logic [1:0]    in_row_mod3;
  logic [6:0]    in_tile_words;
  logic [3:0]    in_tile_lane;
  logic          in_row_end;
  logic [2:0]    in_step;
  logic [2:0]    in_last_step;
  logic [39:0]   cb_hold [4];

  logic          stall;
  logic          issue;
  logic          accept;
  logic          ref_wait_valid;

  assign issue     = in_valid & ~stall;
  assign ref_ready = ~stall & (~in_valid | in_step == in_last_step);
  assign accept    = ref_valid & ref_ready;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (issue && in_step == in_last_step) begin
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
      in_row_end    <= ref_tile == (cfg_stripe == 3'd7 ? 7'd123 : 7'd127);
      in_step       <= '0;
      case (ref_word)
        3'd5:    in_last_step <= 3'd0;
        3'd6:    in_last_step <= 3'd1;
        3'd7:    in_last_step <= 3'd5;
        default: in_last_step <= 3'd2;
      endcase
    end else if (issue) begin
      in_step <= in_step + 3'd1;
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
  // Quad selection
  // ==========================================================================

  logic [3:0]   pick_line;
  logic         pick_half;
  logic [39:0]  pick_quad;
  logic [39:0]  chroma_cb;
  logic [39:0]  chroma_cr;
  logic [3:0]   luma_quad;
  logic [1:0]   chroma_row;
  logic [4:0]   pick_slot;

  always_comb begin
    luma_quad  = 4'(in_word) * 4'd3 + 4'(in_step);
    chroma_row = in_word == 3'd6 ? 2'd0 : 2'(in_step[2:1] + 2'd1);
    chroma_cb  = cb_hold[chroma_row];
    case (in_word == 3'd6 ? 2'd2 : in_step[2:1])
      2'd0:    chroma_cr = in_data[39:0];
      2'd1:    chroma_cr = in_data[79:40];
      default: chroma_cr = in_data[119:80];
    endcase

    if (in_word <= 3'd5) begin
      pick_line = {1'b0, luma_quad[3:1]};
      pick_half = luma_quad[0];
      case (in_step[1:0])
        2'd0:    pick_quad = in_data[39:0];
        2'd1:    pick_quad = in_data[79:40];
        default: pick_quad = in_data[119:80];
      endcase
    end else begin
      pick_line = {2'b10, chroma_row};
      pick_half = in_step[0];
      // Cb and Cr interleave on a chroma line
      if (pick_half) begin
        pick_quad = {chroma_cr[39:30], chroma_cb[39:30], chroma_cr[29:20], chroma_cb[29:20]};
      end else begin
        pick_quad = {chroma_cr[19:10], chroma_cb[19:10], chroma_cr[9:0], chroma_cb[9:0]};
      end
    end

    if (pick_line[3]) begin
      pick_slot = 5'({in_row_mod3, 2'b00}) + 5'(pick_line[1:0]);
    end else begin
      pick_slot = 5'({in_row_mod3, 3'b000}) + 5'(pick_line[2:0]);
    end
  end

  // ==========================================================================
  // Word address of each quad
  // ==========================================================================

  logic          place_valid;
  logic [3:0]    place_line;
  logic          place_half;
  logic [39:0]   place_quad;
  logic [2:0]    place_pair;
  logic [2:0]    place_slot;
  logic [6:0]    place_tile_words;
  logic [3:0]    place_tile_lane;
  logic          place_flush;
  logic          place_tile_end;
  logic          place_row_end;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      place_valid <= 1'b0;
    end else if (!stall) begin
      place_valid <= issue;
    end
  end

  always_ff @(posedge write_clk) begin
    if (issue) begin
      place_line       <= pick_line;
      place_half       <= pick_half;
      place_quad       <= pick_quad;
      place_pair       <= pick_line[3] ? 3'(3'd4 + 3'(pick_slot / 5'd6)) : 3'(pick_slot / 5'd6);
      place_slot       <= 3'(pick_slot % 5'd6);
      place_tile_words <= in_tile_words;
      place_tile_lane  <= in_tile_lane;
      place_flush      <= in_row_end & pick_half;
      place_tile_end   <= in_word == 3'd7 && in_step == in_last_step;
      place_row_end    <= in_row_end;
    end
  end

  logic [4:0]    place_sum;
  logic          place_carry;
  logic [8:0]    place_address;
  logic [1:0]    place_position;

  always_comb begin
    place_sum      = 5'(place_tile_lane) + 5'(slot_lane(place_slot)) + (place_half ? 5'd4 : 5'd0);
    place_carry    = place_sum >= 5'd12;
    place_address  = slot_word(place_slot) + 9'(place_tile_words) + 9'(place_carry);
    place_position = 2'((place_carry ? place_sum - 5'd12 : place_sum) >> 2);
  end

  logic          fill_valid;
  logic [3:0]    fill_line;
  logic [39:0]   fill_quad;
  logic [2:0]    fill_pair;
  logic [8:0]    fill_address;
  logic [1:0]    fill_position;
  logic          fill_flush;
  logic          fill_tile_end;
  logic          fill_row_end;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      fill_valid <= 1'b0;
    end else if (!stall) begin
      fill_valid <= place_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!stall && place_valid) begin
      fill_line     <= place_line;
      fill_quad     <= place_quad;
      fill_pair     <= place_pair;
      fill_address  <= place_address;
      fill_position <= place_position;
      fill_flush    <= place_flush;
      fill_tile_end <= place_tile_end;
      fill_row_end  <= place_row_end;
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

  logic          fill_push;
  logic          fill_step;
  logic [39:0]   held_low;
  logic [39:0]   held_mid;
  logic          held_low_valid;
  logic          held_mid_valid;
  logic          next_low_valid;
  logic          next_mid_valid;
  logic [119:0]  push_data;
  logic [2:0]    push_mask;

  assign fill_push = fill_valid & (fill_position == 2'd2 | fill_flush);
  assign fill_step = fill_valid & ~stall;

  always_comb begin
    if (fill_line[3]) begin
      held_low       = chroma_low[fill_line[1:0]];
      held_mid       = chroma_mid[fill_line[1:0]];
      held_low_valid = chroma_low_valid[fill_line[1:0]];
      held_mid_valid = chroma_mid_valid[fill_line[1:0]];
    end else begin
      held_low       = luma_low[fill_line[2:0]];
      held_mid       = luma_mid[fill_line[2:0]];
      held_low_valid = luma_low_valid[fill_line[2:0]];
      held_mid_valid = luma_mid_valid[fill_line[2:0]];
    end

    case (fill_position)
      2'd0: begin
        push_data      = {80'd0, fill_quad};
        push_mask      = 3'b001;
        next_low_valid = ~fill_flush;
        next_mid_valid = 1'b0;
      end
      2'd1: begin
        push_data      = {40'd0, fill_quad, held_low};
        push_mask      = {2'b01, held_low_valid};
        next_low_valid = held_low_valid & ~fill_flush;
        next_mid_valid = ~fill_flush;
      end
      default: begin
        push_data      = {fill_quad, held_mid, held_low};
        push_mask      = {1'b1, held_mid_valid, held_low_valid};
        next_low_valid = 1'b0;
        next_mid_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      luma_low_valid   <= '0;
      luma_mid_valid   <= '0;
      chroma_low_valid <= '0;
      chroma_mid_valid <= '0;
    end else if (fill_step && fill_line[3]) begin
      chroma_low_valid[fill_line[1:0]] <= next_low_valid;
      chroma_mid_valid[fill_line[1:0]] <= next_mid_valid;
    end else if (fill_step) begin
      luma_low_valid[fill_line[2:0]] <= next_low_valid;
      luma_mid_valid[fill_line[2:0]] <= next_mid_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    if (fill_step && fill_position == 2'd0 && fill_line[3]) begin
      chroma_low[fill_line[1:0]] <= fill_quad;
    end
    if (fill_step && fill_position == 2'd1 && fill_line[3]) begin
      chroma_mid[fill_line[1:0]] <= fill_quad;
    end
    if (fill_step && fill_position == 2'd0 && !fill_line[3]) begin
      luma_low[fill_line[2:0]] <= fill_quad;
    end
    if (fill_step && fill_position == 2'd1 && !fill_line[3]) begin
      luma_mid[fill_line[2:0]] <= fill_quad;
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic          queue_valid [2];
  logic [2:0]    queue_pair  [2];
  logic          queue_odd   [2];
  logic [7:0]    queue_addr  [2];
  logic [119:0]  queue_data  [2];
  logic [2:0]    queue_mask  [2];

  logic          pop;
  logic          push;
  logic          merge;
  logic [119:0]  merge_data;

  assign stall = fill_valid & fill_push & queue_valid[1];
  assign push  = fill_step & fill_push;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1] | push;
        queue_valid[1] <= queue_valid[1] & push;
      end else if (push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (pop) begin
      if (queue_valid[1]) begin
        queue_pair[0] <= queue_pair[1];
        queue_odd[0]  <= queue_odd[1];
        queue_addr[0] <= queue_addr[1];
        queue_data[0] <= queue_data[1];
        queue_mask[0] <= queue_mask[1];
      end else begin
        queue_pair[0] <= fill_pair;
        queue_odd[0]  <= fill_address[0];
        queue_addr[0] <= fill_address[8:1];
        queue_data[0] <= push_data;
        queue_mask[0] <= push_mask;
      end
    end else if (push && !queue_valid[0]) begin
      queue_pair[0] <= fill_pair;
      queue_odd[0]  <= fill_address[0];
      queue_addr[0] <= fill_address[8:1];
      queue_data[0] <= push_data;
      queue_mask[0] <= push_mask;
    end else if (merge) begin
      queue_data[0] <= merge_data;
      queue_mask[0] <= 3'b111;
    end
    if (push && (queue_valid[0] && !pop || queue_valid[1] && pop)) begin
      queue_pair[1] <= fill_pair;
      queue_odd[1]  <= fill_address[0];
      queue_addr[1] <= fill_address[8:1];
      queue_data[1] <= push_data;
      queue_mask[1] <= push_mask;
    end
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  // A partial word is read, merged and written back. The read waits for a
  // cycle without any search read, so that the bank registers carry it.
  logic          head_full;
  logic          head_write;
  logic          head_read;
  logic [1:0]    merge_wait;
  logic          merge_busy;

  logic [5:0]    head_pair;

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      head_pair[pair] = queue_pair[0] == 3'(pair);
    end
  end

  assign head_full  = queue_mask[0] == 3'b111;
  assign head_write = queue_valid[0] & head_full & ~(rd_valid & |(rd_pair & head_pair));
  assign head_read  = queue_valid[0] & ~head_full & ~merge_busy & ~rd_valid;
  assign pop        = head_write;
  assign merge      = merge_busy & merge_wait == 2'd3;

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      merge_busy <= 1'b0;
      merge_wait <= '0;
    end else if (head_read) begin
      merge_busy <= 1'b1;
      merge_wait <= 2'd1;
    end else if (merge) begin
      merge_busy <= 1'b0;
      merge_wait <= '0;
    end else if (merge_busy) begin
      merge_wait <= merge_wait + 2'd1;
    end
  end

  logic [119:0]  old_word;

  always_comb begin
    case ({queue_pair[0] >= 3'd3, queue_odd[0]})
      2'b00:   old_word = west_even;
      2'b01:   old_word = west_odd;
      2'b10:   old_word = east_even;
      default: old_word = east_odd;
    endcase
    merge_data = old_word;
    for (int quad = 0; quad < 3; quad++) begin
      if (queue_mask[0][quad]) begin
        merge_data[40*quad +: 40] = queue_data[0][40*quad +: 40];
      end
    end
  end

  logic [11:0]   macro_read;
  logic [11:0]   macro_read_q;
  logic [5:0]    pair_read_q;
  logic [5:0]    pair_read_q2;
  logic [127:0]  macro_rd [12];
  logic [119:0]  capture  [12];

  assign read_busy  = |macro_read | |macro_read_q | |pair_read_q2;
  assign write_busy = frame_start | accept | in_valid | place_valid | fill_valid | queue_valid[0]
                    | merge_busy | ref_wait_valid;

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    logic        search_read;
    logic        write_even;
    logic        write_odd;
    logic        read_even;
    logic        read_odd;

    assign search_read = rd_valid & rd_pair[pair];
    assign write_even  = head_write & head_pair[pair] & ~queue_odd[0];
    assign write_odd   = head_write & head_pair[pair] & queue_odd[0];
    assign read_even   = head_read & head_pair[pair] & ~queue_odd[0];
    assign read_odd    = head_read & head_pair[pair] & queue_odd[0];

    assign macro_read[2*pair]     = search_read | read_even;
    assign macro_read[2*pair + 1] = search_read | read_odd;

    tnr_sram_256x128 u_even (
      .clk  (clk),
      .ce   (search_read | write_even | read_even),
      .we   (write_even),
      .addr (search_read ? rd_even_addr : queue_addr[0]),
      .wd   ({8'd0, queue_data[0]}),
      .rd   (macro_rd[2*pair])
    );

    tnr_sram_256x128 u_odd (
      .clk  (clk),
      .ce   (search_read | write_odd | read_odd),
      .we   (write_odd),
      .addr (search_read ? rd_odd_addr : queue_addr[0]),
      .wd   ({8'd0, queue_data[0]}),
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
      for (int pair = 0; pair < 6; pair++) begin
        pair_read_q[pair] <= macro_read[2*pair] | macro_read[2*pair + 1];
      end
      pair_read_q2 <= pair_read_q;
    end
  end

  // Read data is captured beside each macro before any logic
  always_ff @(posedge read_clk) begin
    for (int macro = 0; macro < 12; macro++) begin
      if (macro_read_q[macro]) begin
        capture[macro] <= macro_rd[macro][119:0];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (|pair_read_q2[2:0]) begin
      west_even <= ({120{pair_read_q2[0]}} & capture[0])
                 | ({120{pair_read_q2[1]}} & capture[2])
                 | ({120{pair_read_q2[2]}} & capture[4]);
      west_odd  <= ({120{pair_read_q2[0]}} & capture[1])
                 | ({120{pair_read_q2[1]}} & capture[3])
                 | ({120{pair_read_q2[2]}} & capture[5]);
    end
    if (|pair_read_q2[5:3]) begin
      east_even <= ({120{pair_read_q2[3]}} & capture[6])
                 | ({120{pair_read_q2[4]}} & capture[8])
                 | ({120{pair_read_q2[5]}} & capture[10]);
      east_odd  <= ({120{pair_read_q2[3]}} & capture[7])
                 | ({120{pair_read_q2[4]}} & capture[9])
                 | ({120{pair_read_q2[5]}} & capture[11]);
    end
  end

  // ==========================================================================
  // Written tile count
  // ==========================================================================

  // A tile is complete in the macros once the next tile of its row has filled
  // the words it shares, or its row has ended, and the queue entries ahead of
  // that point have been written.
  logic [16:0]   tiles_done;
  logic [16:0]   ref_wait_count;
  logic [1:0]    ref_wait_pops;
  logic          tile_marker;
  logic [1:0]    queue_after;

  assign tile_marker = fill_step & fill_tile_end;
  assign queue_after = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(push) - 2'(pop);

  always_ff @(posedge write_clk) begin
    if (!rst_n || frame_start) begin
      tiles_done     <= '0;
      ref_count      <= '0;
      ref_wait_valid <= 1'b0;
      ref_wait_pops  <= '0;
      ref_wait_count <= '0;
    end else begin
      if (tile_marker) begin
        tiles_done     <= tiles_done + 17'd1;
        ref_wait_count <= fill_row_end ? tiles_done + 17'd1 : tiles_done;
        ref_wait_pops  <= queue_after;
        ref_wait_valid <= 1'b1;
      end else if (ref_wait_valid) begin
        if (ref_wait_pops == 2'd0) begin
          ref_count      <= ref_wait_count;
          ref_wait_valid <= 1'b0;
        end else if (pop) begin
          ref_wait_pops <= ref_wait_pops - 2'd1;
        end
      end
    end
  end

endmodule
