// ----------------------------------------------------------------------------
// tnr_engine_ctrl.sv : frame, block and credit sequencing
// ----------------------------------------------------------------------------

module tnr_engine_ctrl (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ctl_frame_start,
  output logic          ctl_frame_done,

  // configuration, sampled at frame start
  input  logic [2:0]    cfg_stripe,
  input  logic [9:0]    cfg_rows,
  input  logic          cfg_first_frame,
  input  logic [9:0]    cfg_noise_init,
  output logic          config_load,
  output logic          frame_start,
  output logic          first_frame,
  output logic [2:0]    stripe,
  output logic [9:0]    rows,
  output logic [9:0]    noise_init,

  // credits
  output logic [16:0]   ref_allow,
  input  logic [16:0]   ref_count,
  input  logic [2:0]    cur_avail,
  input  logic          cur_free,
  output logic [2:0]    cur_sad_entry,
  output logic [2:0]    cur_bl_entry,
  input  logic          seam_busy,

  // periods
  output logic          period_start,
  output logic          period_search,
  output logic          period_blend,
  output logic [28:0]   next_context,
  input  logic          running,
  input  logic          period_last,
  input  logic          setup_ready,
  output logic [9:0]    run_row,
  output logic [6:0]    run_col,
  output logic [9:0]    next_row,
  output logic [6:0]    next_col,

  input  logic          tile_sent,
  input  logic          last_word,
  output logic [15:0]   stat_blocks,
  output logic [15:0]   stat_block_cycles,
  output logic          stat_update
);

  localparam logic [6:0] COLUMN_LAST = 7'd119;

  logic ctrl_clk;
  logic active;
  logic dividing;
  logic divide_done;
  logic start_capture;

  assign config_load = start_capture;

  tnr_clock_gate u_cg_ctrl (
    .clk     (clk),
    .en      (active | start_capture | frame_start | dividing | divide_done | stat_update
              | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  // ==========================================================================
  // Frame start and configuration
  // ==========================================================================

  logic [16:0] blocks;
  logic [9:0]  last_row;
  logic [16:0] ref_total;
  logic        edge_stripe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_capture <= 1'b0;
      frame_start   <= 1'b0;
    end else begin
      start_capture <= ctl_frame_start;
      frame_start   <= start_capture;
    end
  end

  // The configuration is held a cycle ahead of the frame start pulse, so
  // every unit sees the new frame's values with it
  always_ff @(posedge ctrl_clk) begin
    if (start_capture) begin
      stripe      <= cfg_stripe;
      rows        <= cfg_rows;
      first_frame <= cfg_first_frame;
      noise_init  <= cfg_noise_init;
      blocks      <= 17'(cfg_rows) * 17'd120;
      last_row    <= cfg_rows - 10'd1;
      edge_stripe <= cfg_stripe == 3'd0 || cfg_stripe == 3'd7;
      ref_total   <= 17'(cfg_rows) * (cfg_stripe == 3'd0 || cfg_stripe == 3'd7 ? 17'd124 : 17'd128);
    end
  end

  // ==========================================================================
  // Next block
  // ==========================================================================

  logic [16:0] next_index;
  logic [2:0]  next_entry;
  logic [1:0]  next_row_mod3;
  logic [6:0]  next_col_words;
  logic [3:0]  next_col_lane;
  logic        next_drain;
  logic        next_last_row;
  logic [16:0] need_base;
  logic [16:0] need;
  logic [16:0] need_q;
  logic [16:0] tiles_per_row;
  logic [6:0]  dx_low;
  logic [6:0]  dx_high;

  assign tiles_per_row = edge_stripe ? 17'd124 : 17'd128;
  assign next_last_row = next_row == last_row;

  // Frame edges narrow the horizontal range of the outer four blocks
  always_comb begin
    dx_low  = 7'h60;
    dx_high = 7'd32;
    if (stripe == 3'd0 && next_col < 7'd4) begin
      dx_low = 7'(-{next_col, 3'b000});
    end
    if (stripe == 3'd7 && next_col > 7'd115) begin
      dx_high = 7'({COLUMN_LAST - next_col, 3'b000});
    end
  end

  assign next_context = {next_row_mod3, next_col_words, next_col_lane, dx_low, dx_high,
                         next_row == 10'd0, next_last_row};

  // Reference tiles that must be written before the block may start: rows
  // up to r and tiles up to c + 4 of row r + 1
  always_comb begin
    if (next_last_row) begin
      need = ref_total;
    end else if (stripe == 3'd0) begin
      need = need_base + 17'(next_col) + 17'd5;
    end else if (stripe == 3'd7 && next_col > 7'd115) begin
      need = need_base + 17'd124;
    end else begin
      need = need_base + 17'(next_col) + 17'd9;
    end
  end

  // The need settles a cycle after each period start, long before the next
  always_ff @(posedge ctrl_clk) begin
    need_q <= need;
  end

  // ==========================================================================
  // Period start
  // ==========================================================================

  logic [2:0]  unfreed;
  logic        periods_done;
  logic        tile_ready;
  logic        search_ready;
  logic        can_start;

  // Readiness is registered; its inputs only change at a period start or
  // move towards readiness, and a period lasts far longer than the cycle
  logic        start_ready;

  assign tile_ready   = next_drain | cur_avail > unfreed;
  assign search_ready = first_frame | next_drain | setup_ready & ref_count >= need_q & ~seam_busy;
  assign can_start    = active & ~periods_done & (~running | period_last) & start_ready;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || frame_start || period_start) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= tile_ready & search_ready;
    end
  end

  assign period_start  = can_start;
  assign period_search = ~first_frame & ~next_drain;
  assign period_blend  = next_index != 17'd0;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      periods_done <= 1'b0;
    end else if (frame_start) begin
      active       <= 1'b1;
      periods_done <= 1'b0;
    end else begin
      if (period_start && next_drain) begin
        periods_done <= 1'b1;
      end
      if (ctl_frame_done) begin
        active <= 1'b0;
      end
    end
  end

  // The drain period follows the start of the last block
  always_ff @(posedge ctrl_clk) begin
    if (frame_start) begin
      next_drain <= 1'b0;
    end else if (period_start && !next_drain) begin
      next_drain <= next_index + 17'd1 == blocks;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (frame_start) begin
      next_index     <= '0;
      next_entry     <= '0;
      next_row       <= '0;
      next_col       <= '0;
      next_row_mod3  <= '0;
      next_col_words <= '0;
      next_col_lane  <= '0;
      need_base      <= tiles_per_row;
    end else if (period_start && !next_drain) begin
      next_index <= next_index + 17'd1;
      next_entry <= next_entry == 3'd5 ? 3'd0 : next_entry + 3'd1;
      if (next_col == COLUMN_LAST) begin
        next_col       <= '0;
        next_col_words <= '0;
        next_col_lane  <= '0;
        next_row       <= next_row + 10'd1;
        next_row_mod3  <= next_row_mod3 == 2'd2 ? 2'd0 : next_row_mod3 + 2'd1;
        need_base      <= need_base + tiles_per_row;
      end else begin
        next_col <= next_col + 7'd1;
        if (next_col_lane >= 4'd4) begin
          next_col_words <= next_col_words + 7'd1;
          next_col_lane  <= next_col_lane - 4'd4;
        end else begin
          next_col_lane  <= next_col_lane + 4'd8;
        end
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (period_start) begin
      run_row       <= next_row;
      run_col       <= next_col;
      cur_sad_entry <= next_entry;
      cur_bl_entry  <= next_entry == 3'd0 ? 3'd5 : next_entry - 3'd1;
    end
  end

  // Tiles before the next block that the blend has not yet freed
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || frame_start) begin
      unfreed <= '0;
    end else begin
      unfreed <= unfreed + 3'(period_start && !next_drain) - 3'(cur_free);
    end
  end

  // ==========================================================================
  // Reference credit
  // ==========================================================================

  // Rows 0 and 1 may load from the frame start. A tile t of row r + 2 may
  // overwrite row r - 1 from block (r, t + 6); tiles 114 and up wait for
  // block (r + 1, 1).
  localparam logic [16:0] LOOKAHEAD = 17'd16;

  logic [6:0]  first_column;
  logic [16:0] row_tail;
  logic        allow_tile;
  logic        allow_tail;
  logic [16:0] live_allow;
  logic [16:0] paced_allow;

  assign first_column = stripe == 3'd0 ? 7'd6 : 7'd2;
  assign row_tail     = stripe == 3'd7 ? 17'd6 : 17'd10;
  assign allow_tile   = next_row + 10'd2 < rows & next_col >= first_column;
  assign allow_tail   = next_row != 10'd0 & next_row + 10'd1 < rows & next_col == 7'd1;

  always_ff @(posedge ctrl_clk) begin
    if (frame_start) begin
      if (first_frame) begin
        live_allow <= '0;
      end else if (rows == 10'd1) begin
        live_allow <= tiles_per_row;
      end else begin
        live_allow <= {tiles_per_row[15:0], 1'b0};
      end
    end else if (period_start && period_search) begin
      if (allow_tile) begin
        live_allow <= live_allow + 17'd1;
      end else if (allow_tail) begin
        live_allow <= live_allow + row_tail;
      end
    end
  end

  // Requests run a fixed number of tiles ahead of the next block's need and
  // never past the liveness count. After the first block's tiles they grow
  // by at most two a period, at the same time as the blend frees a current
  // entry, so that the current request is never queued behind a burst of
  // reference tiles on the in-order window link.
  logic        allow_primed;
  logic [1:0]  allow_wait;
  logic [16:0] allow_target;
  logic [16:0] allow_gap;

  // Need and target take three cycles to follow the frame start
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || frame_start) begin
      allow_wait <= '0;
    end else if (allow_wait != 2'd3) begin
      allow_wait <= allow_wait + 2'd1;
    end
  end

  assign paced_allow  = need_q + LOOKAHEAD;
  assign allow_gap    = allow_target - ref_allow;

  always_ff @(posedge ctrl_clk) begin
    allow_target <= paced_allow < live_allow ? paced_allow : live_allow;
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || frame_start) begin
      ref_allow    <= '0;
      allow_primed <= 1'b0;
    end else if (!first_frame && !allow_primed && allow_wait == 2'd3) begin
      ref_allow    <= allow_target;
      allow_primed <= 1'b1;
    end else if (cur_free && allow_target > ref_allow) begin
      ref_allow <= ref_allow + (allow_gap > 17'd1 ? 17'd2 : 17'd1);
    end
  end

  // ==========================================================================
  // Frame done
  // ==========================================================================

  // Done is loaded by the move of the last tile's eighth word itself, so it
  // rises in the next cycle. The status update is due a period earlier.
  logic [16:0] tiles_out;

  always_ff @(posedge ctrl_clk) begin
    if (frame_start) begin
      tiles_out <= '0;
    end else if (tile_sent) begin
      tiles_out <= tiles_out + 17'd1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctl_frame_done <= 1'b0;
    end else begin
      ctl_frame_done <= active & periods_done & last_word & tiles_out + 17'd1 == blocks;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Cycles from the first block's period to the last block's, divided by
  // the periods between them, two quotient bits a cycle. The status is then
  // sent a period and more before done, so that it reaches the ring before a
  // core reset can follow done.
  logic [23:0] frame_cycles;
  logic        counting;
  logic        last_block_start;
  logic [3:0]  divide_step;
  logic [16:0] divisor;
  logic [16:0] remainder;
  logic [23:0] quotient;
  logic [17:0] trial_high;
  logic [16:0] middle;
  logic [17:0] trial_low;

  assign last_block_start = period_start & ~next_drain & next_index + 17'd1 == blocks;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || frame_start) begin
      counting     <= 1'b0;
      frame_cycles <= '0;
    end else begin
      if (period_start && next_index == 17'd0) begin
        counting     <= 1'b1;
        frame_cycles <= 24'd1;
      end else if (last_block_start) begin
        counting <= 1'b0;
      end else if (counting && frame_cycles != 24'hffffff) begin
        frame_cycles <= frame_cycles + 24'd1;
      end
    end
  end

  always_comb begin
    trial_high = {remainder, quotient[23]} - {1'b0, divisor};
    middle     = trial_high[17] ? {remainder[15:0], quotient[23]} : trial_high[16:0];
    trial_low  = {middle, quotient[22]} - {1'b0, divisor};
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      dividing    <= 1'b0;
      divide_done <= 1'b0;
      stat_update <= 1'b0;
    end else begin
      divide_done <= dividing & divide_step == 4'd11;
      stat_update <= divide_done;
      if (last_block_start) begin
        dividing <= 1'b1;
      end else if (divide_step == 4'd11) begin
        dividing <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (last_block_start) begin
      divide_step <= '0;
      divisor     <= blocks - 17'd1;
      remainder   <= '0;
      quotient    <= frame_cycles;
    end else if (dividing) begin
      divide_step <= divide_step + 4'd1;
      remainder   <= trial_low[17] ? {middle[15:0], quotient[22]} : trial_low[16:0];
      quotient    <= {quotient[21:0], ~trial_high[17], ~trial_low[17]};
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (divide_done) begin
      stat_blocks       <= blocks[15:0];
      stat_block_cycles <= quotient[23:16] != 8'd0 ? 16'hffff : quotient[15:0];
    end
  end

endmodule
