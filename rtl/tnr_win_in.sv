// ----------------------------------------------------------------------------
// tnr_win_in.sv : tile requests, window unpacking, current-block buffer
// ----------------------------------------------------------------------------

module tnr_win_in #(
  parameter int BLEND_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request link
  output logic         req_valid,
  output logic [1:0]   req_kind,
  input  logic         req_ready,

  // window link
  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic         win_last,
  output logic         win_ready,

  // frame control
  input  logic         frame_start,
  input  logic         cfg_first_frame,
  input  logic [2:0]   cfg_stripe,
  input  logic [9:0]   cfg_rows,
  input  logic [16:0]  ref_allow,
  input  logic         cur_free,

  // reference tiles to the line store
  output logic         ref_valid,
  input  logic         ref_ready,
  output logic [9:0]   ref_row,
  output logic [6:0]   ref_tile,
  output logic [2:0]   ref_word,
  output logic [119:0] ref_data,

  // current-block buffer
  output logic [2:0]   cur_avail,
  input  logic [2:0]   cur_sad_entry,
  input  logic [2:0]   cur_sad_row,
  output logic [79:0]  cur_sad_data,
  input  logic [2:0]   cur_bl_entry,
  input  logic [4:0]   cur_bl_group,
  output logic [79:0]  cur_bl_data
);

  localparam int         ENTRIES       = 6;
  localparam int         WORDS         = 8;
  localparam int         SAMPLES       = 96;
  localparam int         GROUPS        = SAMPLES / BLEND_LANES;
  localparam int         OUTSTANDING   = 12;
  localparam int         KIND_DEPTH    = 16;
  localparam int         REF_SLOTS     = 4;
  localparam int         REF_DEPTH     = REF_SLOTS + 1;

  localparam logic [1:0] KIND_CURRENT  = 2'd0;
  localparam logic [1:0] KIND_REFERENCE = 2'd1;

  // Stripe tiles are numbered from -4, so the tile field is t + 4
  localparam logic [6:0] TILE_FIRST    = 7'd0;
  localparam logic [6:0] TILE_FIRST_S0 = 7'd4;
  localparam logic [6:0] TILE_LAST     = 7'd127;
  localparam logic [6:0] TILE_LAST_S7  = 7'd123;
  localparam logic [6:0] COLUMN_LAST   = 7'd119;

  // ==========================================================================
  // Frame position of requests
  // ==========================================================================

  logic        cur_more_q;
  logic        ref_more_q;
  logic [9:0]  last_row;
  logic [9:0]  cur_row_q;
  logic [6:0]  cur_column_q;
  logic [9:0]  ref_row_q;
  logic [6:0]  ref_tile_q;
  logic [16:0] ref_count_q;
  logic [6:0]  tile_first;
  logic [6:0]  tile_last;

  assign tile_first = (cfg_stripe == 3'd0) ? TILE_FIRST_S0 : TILE_FIRST;
  assign tile_last  = (cfg_stripe == 3'd7) ? TILE_LAST_S7  : TILE_LAST;
  assign last_row   = cfg_rows - 10'd1;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [2:0] cur_reserved_q;
  logic [3:0] outstanding_q;
  logic       cur_ok_q;
  logic       ref_ok_q;
  logic       issue_current;
  logic       issue_reference;
  logic       issue;
  logic       tile_done;
  logic       tile_done_current;

  // Request conditions are registered. They may lag by a cycle, which only
  // delays a request, because a credit that comes back is counted late and
  // the state after an issue is seen before the output register is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_ok_q <= 1'b0;
      ref_ok_q <= 1'b0;
    end else begin
      cur_ok_q <= cur_more_q & (cur_reserved_q != 3'(ENTRIES)) & (outstanding_q != 4'(OUTSTANDING));
      ref_ok_q <= ref_more_q & ~cfg_first_frame & (ref_count_q < ref_allow)
                & (outstanding_q != 4'(OUTSTANDING));
    end
  end

  // A request leaves only from an empty output register, so req_ready
  // reaches nothing but the valid flop. One request every two cycles is
  // far above the two tiles a block needs.
  assign issue_current   = ~req_valid & cur_ok_q;
  assign issue_reference = ~req_valid & ~cur_ok_q & ref_ok_q;
  assign issue           = issue_current | issue_reference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_kind  <= KIND_CURRENT;
    end else if (issue) begin
      req_valid <= 1'b1;
      req_kind  <= issue_reference ? KIND_REFERENCE : KIND_CURRENT;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // The configuration may change just before frame_start, so the end of
  // each kind is kept in a flag rather than compared again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_more_q <= 1'b0;
      ref_more_q <= 1'b0;
    end else if (frame_start) begin
      cur_more_q <= 1'b1;
      ref_more_q <= 1'b1;
    end else begin
      if (issue_current && cur_row_q == last_row && cur_column_q == COLUMN_LAST) begin
        cur_more_q <= 1'b0;
      end
      if (issue_reference && ref_row_q == last_row && ref_tile_q == tile_last) begin
        ref_more_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_row_q    <= 10'd0;
      cur_column_q <= 7'd0;
      ref_row_q    <= 10'd0;
      ref_tile_q   <= 7'd0;
      ref_count_q  <= 17'd0;
    end else if (frame_start) begin
      cur_row_q    <= 10'd0;
      cur_column_q <= 7'd0;
      ref_row_q    <= 10'd0;
      ref_tile_q   <= tile_first;
      ref_count_q  <= 17'd0;
    end else begin
      if (issue_current) begin
        if (cur_column_q == COLUMN_LAST) begin
          cur_column_q <= 7'd0;
          cur_row_q    <= cur_row_q + 10'd1;
        end else begin
          cur_column_q <= cur_column_q + 7'd1;
        end
      end

      if (issue_reference) begin
        ref_count_q <= ref_count_q + 17'd1;
        if (ref_tile_q == tile_last) begin
          ref_tile_q <= tile_first;
          ref_row_q  <= ref_row_q + 10'd1;
        end else begin
          ref_tile_q <= ref_tile_q + 7'd1;
        end
      end
    end
  end

  // Entries held or on their way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_reserved_q <= 3'd0;
    end else begin
      cur_reserved_q <= cur_reserved_q + 3'(issue_current) - 3'(cur_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 4'd0;
    end else begin
      outstanding_q <= outstanding_q + 4'(issue) - 4'(tile_done);
    end
  end

  // ==========================================================================
  // Kinds of outstanding requests, in request order
  // ==========================================================================

  logic [KIND_DEPTH-1:0]  kind_fifo_q;
  logic [3:0]             kind_write_q;
  logic [3:0]             kind_read_q;
  logic                   head_reference;

  always_ff @(posedge clk) begin
    if (issue) begin
      kind_fifo_q[kind_write_q] <= issue_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_write_q <= 4'd0;
      kind_read_q  <= 4'd0;
    end else begin
      if (issue) begin
        kind_write_q <= kind_write_q + 4'd1;
      end
      if (tile_done) begin
        kind_read_q <= kind_read_q + 4'd1;
      end
    end
  end

  assign head_reference = kind_fifo_q[kind_read_q];

  // ==========================================================================
  // Window capture
  // ==========================================================================

  logic         in_fire_q;
  logic         in_last_q;
  logic [119:0] in_data_q;
  logic [2:0]   in_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fire_q <= 1'b0;
    end else begin
      in_fire_q <= win_valid & win_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= win_last;
    in_data_q <= win_data[119:0];
  end

  // Tile words carry zeros above sample 11
  always_ff @(posedge clk) begin
    if (rst_n && win_valid && win_ready) begin
      assert (win_data[127:120] == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word_q <= 3'd0;
    end else if (in_fire_q) begin
      in_word_q <= in_last_q ? 3'd0 : in_word_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_fire_q) begin
      assert (in_last_q == (in_word_q == 3'd7));
    end
  end

  assign tile_done         = in_fire_q & in_last_q;
  assign tile_done_current = tile_done & ~head_reference;

  // ==========================================================================
  // Reference words to the line store
  // ==========================================================================

  logic [9:0]   ret_row_q;
  logic [6:0]   ret_tile_q;
  logic [9:0]   ret_next_row_q;
  logic [6:0]   ret_next_tile_q;
  logic         ref_push;
  logic [139:0] ref_word_in;
  logic         fifo_push;
  logic         fifo_pop;
  logic         fifo_empty;
  logic         out_load;
  logic         ref_valid_next;
  logic [1:0]   ref_write_q;
  logic [1:0]   ref_read_q;
  logic [2:0]   fifo_count_q;
  logic [2:0]   fifo_count_next;
  logic [2:0]   ref_total_next;
  logic [139:0] ref_slots [REF_SLOTS];
  logic         ref_out_clk;

  assign ref_push    = in_fire_q & head_reference;
  assign ref_word_in = {ret_row_q, ret_tile_q, in_word_q, in_data_q};

  // Reference position of the word at the head of the window. The next
  // position is prepared ahead, as tiles are at least eight cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_row_q  <= 10'd0;
      ret_tile_q <= 7'd0;
    end else if (frame_start) begin
      ret_row_q  <= 10'd0;
      ret_tile_q <= tile_first;
    end else if (tile_done && head_reference) begin
      ret_row_q  <= ret_next_row_q;
      ret_tile_q <= ret_next_tile_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_tile_q == tile_last) begin
      ret_next_row_q  <= ret_row_q + 10'd1;
      ret_next_tile_q <= tile_first;
    end else begin
      ret_next_row_q  <= ret_row_q;
      ret_next_tile_q <= ret_tile_q + 7'd1;
    end
  end

  // Queue behind a registered output stage
  assign fifo_empty = fifo_count_q == 3'd0;
  assign out_load   = (~ref_valid | ref_ready) & (~fifo_empty | ref_push);
  assign fifo_pop   = out_load & ~fifo_empty;
  assign fifo_push  = ref_push & ~(out_load & fifo_empty);

  for (genvar i = 0; i < REF_SLOTS; i++) begin : g_ref_slot
    logic         slot_clk;
    logic [139:0] slot_q;

    tnr_clock_gate u_cg_slot (
      .clk     (clk),
      .en      ((fifo_push & (ref_write_q == 2'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= ref_word_in;
    end

    assign ref_slots[i] = slot_q;
  end

  assign fifo_count_next = fifo_count_q + 3'(fifo_push) - 3'(fifo_pop);
  assign ref_valid_next  = out_load | (ref_valid & ~ref_ready);
  assign ref_total_next  = fifo_count_next + 3'(ref_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_write_q  <= 2'd0;
      ref_read_q   <= 2'd0;
      fifo_count_q <= 3'd0;
      ref_valid    <= 1'b0;
    end else begin
      if (fifo_push) begin
        ref_write_q <= ref_write_q + 2'd1;
      end
      if (fifo_pop) begin
        ref_read_q <= ref_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_next;
      ref_valid    <= ref_valid_next;
    end
  end

  tnr_clock_gate u_cg_ref_out (
    .clk     (clk),
    .en      (out_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ref_out_clk)
  );

  always_ff @(posedge ref_out_clk) begin
    {ref_row, ref_tile, ref_word, ref_data} <= fifo_empty ? ref_word_in : ref_slots[ref_read_q];
  end

  // A word may already be in the capture register and one more arrive
  // before a lowered ready takes effect, so ready keeps room for both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= (ref_total_next + 3'(win_ready) + 3'd1) <= 3'(REF_DEPTH);
    end
  end

  // ==========================================================================
  // Current-block buffer
  // ==========================================================================

  logic [2:0]                 cur_entry_q;
  logic [2:0]                 cur_avail_q;
  logic [SAMPLES*10-1:0]      entry_samples [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_entry_q <= 3'd0;
    end else if (frame_start) begin
      cur_entry_q <= 3'd0;
    end else if (tile_done_current) begin
      cur_entry_q <= (cur_entry_q == 3'(ENTRIES - 1)) ? 3'd0 : cur_entry_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_avail_q <= 3'd0;
    end else begin
      cur_avail_q <= cur_avail_q + 3'(tile_done_current) - 3'(cur_free);
    end
  end

  assign cur_avail = cur_avail_q;

  // One gate per tile word, so a word is written without a load mux
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic         word_clk;
      logic [119:0] word_q;

      tnr_clock_gate u_cg_word (
        .clk     (clk),
        .en      ((in_fire_q & ~head_reference & (cur_entry_q == 3'(e)) & (in_word_q == 3'(w)))
                  | ~rst_n),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= in_data_q;
      end

      assign entry_samples[e][120*w +: 120] = word_q;
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  logic [79:0] sad_pick;
  logic [79:0] blend_pick;
  logic        read_clk;

  always_comb begin
    sad_pick = 80'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int y = 0; y < 8; y++) begin
        if (cur_sad_entry == 3'(e) && cur_sad_row == 3'(y)) begin
          sad_pick = entry_samples[e][80*y +: 80];
        end
      end
    end
  end

  always_comb begin
    blend_pick = 80'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (cur_bl_entry == 3'(e) && cur_bl_group == 5'(g)) begin
          blend_pick[10*BLEND_LANES-1:0] = entry_samples[e][10*BLEND_LANES*g +: 10*BLEND_LANES];
        end
      end
    end
  end

  // Reads only matter while a whole tile is held
  tnr_clock_gate u_cg_read (
    .clk     (clk),
    .en      ((cur_avail_q != 3'd0) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cur_sad_data <= sad_pick;
    cur_bl_data  <= blend_pick;
  end

endmodule
