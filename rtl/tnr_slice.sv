// ----------------------------------------------------------------------------
// tnr_slice.sv : spine slice of one engine column
// ----------------------------------------------------------------------------

module tnr_slice #(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // engines 2 COLUMN (index 0) and 2 COLUMN + 1 (index 1)
  input  logic [1:0]            eng_req_valid,
  input  logic [1:0][1:0]       eng_req_kind,
  output logic [1:0]            eng_req_ready,
  output logic [1:0]            eng_win_valid,
  output logic [1:0][127:0]     eng_win_data,
  output logic [1:0]            eng_win_last,
  input  logic [1:0]            eng_win_ready,
  input  logic [1:0]            eng_out_valid,
  input  logic [1:0][127:0]     eng_out_data,
  input  logic [1:0]            eng_out_last,
  output logic [1:0]            eng_out_ready,
  output logic [1:0]            eng_frame_start,
  input  logic [1:0]            eng_frame_done,

  // tile requests
  output logic [1:0]            req_valid,
  output logic [1:0]            req_reference,
  output logic [18:0]           req_index,
  input  logic [1:0]            req_take,

  // read beats
  input  logic                  fwd_valid,
  input  logic [2:0]            fwd_engine,
  input  logic                  fwd_last,
  input  logic [255:0]          fwd_data,
  output logic [1:0]            beat_free,

  // output tile
  output logic                  tile_ready,
  output logic                  tile_owner,
  output logic [18:0]           tile_index,
  input  logic                  wcmd_valid,
  input  logic [1:0]            wcmd_slice,
  input  logic [1:0]            wcmd_beat,
  output logic [255:0]          wbeat_data,

  // frame control
  input  logic                  frame_start,
  output logic                  column_done,
  output logic                  start_reached,
  input  logic                  start_release
);

  localparam logic [1:0] COLUMN_INDEX = 2'(COLUMN);

  // Tile index 960 r + C of tile (r, C) and the count along the tile row
  localparam int         INDEX_BITS   = 19;
  localparam logic [6:0] STRIPE_LAST  = 7'd119;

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

  function automatic logic [6:0] reference_last(input int engine);
    return (engine == 0 || engine == 7) ? 7'd123 : 7'd127;
  endfunction

  // ==========================================================================
  // Frame control registers
  // ==========================================================================

  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
    end
  end

  assign eng_frame_start = {2{frame_start_q}};

  // ==========================================================================
  // Read beats, written straight into the engine's buffer entries
  // ==========================================================================

  logic fwd_hit;

  assign fwd_hit = fwd_valid & (fwd_engine[2:1] == COLUMN_INDEX);

  // ==========================================================================
  // Output tile, collected from either engine of the column
  // ==========================================================================

  logic         out_move;
  logic         out_last_move;
  logic         wcmd_hit_q;
  logic [1:0]   wcmd_beat_q;
  logic         release_tile;
  logic         tile_free;
  logic         start;
  logic         next_owner;
  logic         owner_d;
  logic         filling_d;
  logic         tile_ready_d;
  logic         owner_q;
  logic         filling_q;
  logic         tile_ready_q;
  logic [1:0]   out_ready_q;
  logic [2:0]   word_q;
  logic [127:0] out_word;
  logic [127:0] word_data [8];

  assign out_move      = eng_out_valid[owner_q] & out_ready_q[owner_q];
  assign out_last_move = out_move & eng_out_last[owner_q];
  assign out_word      = eng_out_data[owner_q];

  // Beat commands come from the centre, so they are registered here first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcmd_hit_q <= 1'b0;
    end else begin
      wcmd_hit_q <= wcmd_valid & (wcmd_slice == COLUMN_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    wcmd_beat_q <= wcmd_beat;
  end

  // The last beat's command frees the buffer for the next tile at once
  assign release_tile = wcmd_hit_q & (wcmd_beat_q == 2'd3);
  assign tile_free    = ~filling_q & (~tile_ready_q | release_tile);

  // Engines take turns when both have a tile waiting
  assign next_owner   = eng_out_valid[~owner_q] ? ~owner_q : owner_q;
  assign start        = tile_free & (|eng_out_valid);
  assign owner_d      = start ? next_owner : owner_q;
  assign filling_d    = start | (filling_q & ~out_last_move);
  assign tile_ready_d = out_last_move | (tile_ready_q & ~release_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q      <= 1'b0;
      filling_q    <= 1'b0;
      tile_ready_q <= 1'b0;
      out_ready_q  <= 2'b00;
      word_q       <= 3'd0;
    end else begin
      owner_q      <= owner_d;
      filling_q    <= filling_d;
      tile_ready_q <= tile_ready_d;
      out_ready_q  <= {filling_d & owner_d, filling_d & ~owner_d};
      if (out_move) begin
        word_q <= out_last_move ? 3'd0 : word_q + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic         word_clk;
    logic [127:0] data_q;

    tnr_clock_gate u_cg_word (
      .clk     (clk),
      .en      ((out_move & (word_q == 3'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= out_word;
    end

    assign word_data[i] = data_q;
  end

  // Copies of the flags for the centre, apart from the engines' handshake
  logic tile_shown_q;
  logic owner_shown_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_shown_q <= 1'b0;
    end else begin
      tile_shown_q <= tile_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    owner_shown_q <= owner_q;
  end

  assign eng_out_ready = out_ready_q;
  assign tile_ready    = tile_shown_q;
  assign tile_owner    = owner_shown_q;

  // Output tile order: two cycles after a tile starts, the buffer takes
  // its index and the owner's counter moves on. The tile is shown ready no
  // earlier than nine cycles after its start. The step is a copy of the
  // start beside the counters.
  logic [1:0]   started_q;
  logic [1:0]   out_step_q;
  index_t [1:0] out_index;
  index_t       tile_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q  <= 2'b00;
      out_step_q <= 2'b00;
    end else begin
      started_q  <= {start & next_owner, start & ~next_owner};
      out_step_q <= started_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|out_step_q) begin
      tile_index_q <= out_step_q[1] ? out_index[1] : out_index[0];
    end
  end

  assign tile_index = tile_index_q;

  // ==========================================================================
  // Column done
  // ==========================================================================

  // The column is done once both engines are done and its buffer is empty,
  // so every tile of the column has had its last beat commanded and has
  // been counted by the write master. The ring root is told by one pulse.
  logic [1:0] engine_done_q;
  logic       column_empty;
  logic       column_done_d;
  logic       column_done_q;

  assign column_empty  = ~filling_q & ~tile_ready_q;
  assign column_done_d = (&engine_done_q) & column_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) begin
      engine_done_q <= 2'b00;
    end else begin
      engine_done_q <= engine_done_q | eng_frame_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_done_q <= 1'b0;
      column_done   <= 1'b0;
    end else begin
      column_done_q <= column_done_d;
      column_done   <= column_done_d & ~column_done_q;
    end
  end

  // Beat b carries word 2b in its low half
  logic         wbeat_clk;
  logic         wbeat_full_q;
  logic [255:0] beat_select;

  always_comb begin
    case (wcmd_beat_q)
      2'd1:    beat_select = {word_data[3], word_data[2]};
      2'd2:    beat_select = {word_data[5], word_data[4]};
      2'd3:    beat_select = {word_data[7], word_data[6]};
      default: beat_select = {word_data[1], word_data[0]};
    endcase
  end

  // The beat register is cleared in the cycle after its beat, so that the
  // write master merges the four columns' registers with an OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbeat_full_q <= 1'b0;
    end else begin
      wbeat_full_q <= wcmd_hit_q;
    end
  end

  tnr_clock_gate u_cg_wbeat (
    .clk     (clk),
    .en      (wcmd_hit_q | wbeat_full_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (wbeat_clk)
  );

  always_ff @(posedge wbeat_clk) begin
    if (!wcmd_hit_q) begin
      wbeat_data <= '0;
    end else begin
      wbeat_data <= beat_select;
    end
  end

  // ==========================================================================
  // Start barrier
  // ==========================================================================

  // The column reports once both engines have reached the barrier, and the
  // release from the centre is registered again beside the engines
  logic [1:0] engine_reached;
  logic       start_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_reached   <= 1'b0;
      start_release_q <= 1'b0;
    end else begin
      start_reached   <= &engine_reached;
      start_release_q <= start_release;
    end
  end

  // ==========================================================================
  // Per engine
  // ==========================================================================

  index_t [1:0] taken_index;

  assign req_index = taken_index[0] | taken_index[1];

  for (genvar j = 0; j < 2; j++) begin : g_engine

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    logic       req_move;
    logic       req_pending_d;
    logic       req_pending_q;
    logic       req_ready_q;
    logic       req_moved_q;
    logic       req_reference_q;
    logic       req_shown_q;
    logic       req_shown_reference_q;

    assign req_move      = eng_req_valid[j] & req_ready_q;
    assign req_pending_d = req_move | (req_pending_q & ~req_take[j]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_pending_q <= 1'b0;
        req_ready_q   <= 1'b0;
        req_moved_q   <= 1'b0;
      end else begin
        req_pending_q <= req_pending_d;
        req_ready_q   <= ~req_pending_d;
        req_moved_q   <= req_move;
      end
    end

    // Kinds 2 and 3 are not defined and are read as current tiles
    always_ff @(posedge clk) begin
      if (req_move) begin
        req_reference_q <= (eng_req_kind[j] == 2'd1);
      end
    end

    // ------------------------------------------------------------------------
    // Tile order of each kind
    // ------------------------------------------------------------------------

    localparam int ENGINE = 2 * COLUMN + j;

    logic         order_start_q;
    logic         req_step_q;
    index_t [2:0] order_index;
    logic [2:0]   order_step;
    index_t       req_index_q;
    index_t       taken_index_q;

    // The counters take their own copies of the frame start and of the
    // move, since they sit nearer the centre than the engine's ports
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_start_q <= 1'b0;
        req_step_q    <= 1'b0;
      end else begin
        order_start_q <= frame_start;
        req_step_q    <= req_moved_q;
      end
    end

    // Current, reference and output tiles, in that order
    assign order_step = {out_step_q[j], req_step_q & req_reference_q, req_step_q & ~req_reference_q};

    for (genvar k = 0; k < 3; k++) begin : g_order
      localparam index_t     FIRST    = (k == 1) ? reference_first(ENGINE) : stripe_first(ENGINE);
      localparam logic [6:0] LAST     = (k == 1) ? reference_last(ENGINE) : STRIPE_LAST;
      localparam logic [9:0] ROW_STEP = 10'(960 - int'(LAST));

      logic [9:0]  low_q;
      logic [8:0]  high_q;
      logic        carry_q;
      logic [6:0]  count_q;
      logic        row_end_q;
      logic [10:0] low_next;

      // A step moves along the row, or at the row's last tile (count equal
      // to LAST, flagged a step ahead) to the first tile of the next row.
      // The carry out of bits 9:0 reaches bits 18:10 a cycle later, which
      // is before the next step: steps are four cycles apart at least.
      assign low_next = {1'b0, low_q} + (row_end_q ? {1'b0, ROW_STEP} : 11'd1);

      always_ff @(posedge clk) begin
        if (!rst_n || order_start_q) begin
          low_q     <= FIRST[9:0];
          high_q    <= FIRST[18:10];
          carry_q   <= 1'b0;
          count_q   <= 7'd0;
          row_end_q <= 1'b0;
        end else begin
          carry_q <= order_step[k] & low_next[10];
          high_q  <= high_q + 9'(carry_q);
          if (order_step[k]) begin
            low_q     <= low_next[9:0];
            count_q   <= row_end_q ? 7'd0 : count_q + 7'd1;
            row_end_q <= ~row_end_q & (count_q == LAST - 7'd1);
          end
        end
      end

      assign order_index[k] = {high_q, low_q};

      a_carry_landed : assert property (@(posedge clk) disable iff (!rst_n)
        !(order_step[k] && carry_q));
    end

    // Two cycles after a request moves, the request register takes the
    // index of the tile. The take comes three cycles after the move at the
    // earliest, and the index goes to the centre in the cycle after it,
    // zero otherwise, so that the centre merges the engines' indices with
    // an OR.
    always_ff @(posedge clk) begin
      if (req_step_q) begin
        req_index_q <= req_reference_q ? order_index[1] : order_index[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_index_q <= '0;
      end else begin
        taken_index_q <= req_take[j] ? req_index_q : '0;
      end
    end

    a_take_loaded : assert property (@(posedge clk) disable iff (!rst_n)
      !(req_take[j] && !(req_pending_q && !req_moved_q && !req_step_q)));

    // ------------------------------------------------------------------------
    // Start barrier
    // ------------------------------------------------------------------------

    localparam index_t BARRIER_TILE = index_t'(960 + 120 * ENGINE + 4);

    logic barrier_next_q;
    logic barrier_move;
    logic barrier_hold_d;
    logic barrier_hold_q;
    logic reached_q;

    // Reference tile (1, 4) completes the need of block (0, 0) in every
    // stripe. Its request is kept from the centre until every engine has
    // asked for its own, so that the engines start block (0, 0) within the
    // spread of one read rather than that of the whole first load. The
    // compare is registered: the count has settled by the cycle of the
    // next move, as moves are four cycles apart at least.
    always_ff @(posedge clk) begin
      barrier_next_q <= (order_index[1] == BARRIER_TILE);
    end

    assign barrier_move   = req_moved_q & req_reference_q & barrier_next_q;
    assign barrier_hold_d = barrier_move | (barrier_hold_q & ~start_release_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        barrier_hold_q <= 1'b0;
      end else begin
        barrier_hold_q <= barrier_hold_d;
      end
    end

    // An engine that never asks for the tile (first frame, one block row)
    // counts as reached at its done, so the others are released by then
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start_q) begin
        reached_q <= 1'b0;
      end else begin
        reached_q <= reached_q | barrier_move | engine_done_q[j];
      end
    end

    assign engine_reached[j] = reached_q;

    // The registered compare agrees with the count in the cycle after the move
    a_barrier_tile : assert property (@(posedge clk) disable iff (!rst_n)
      !(req_moved_q && req_reference_q && ((order_index[1] == BARRIER_TILE) != barrier_next_q)));

    // The release follows this engine's own move. A copy left from the last
    // frame clears within six cycles of the frame start, long before it.
    a_barrier_release : assert property (@(posedge clk) disable iff (!rst_n)
      !(barrier_move && start_release_q));

    assign out_index[j]   = order_index[2];
    assign taken_index[j] = taken_index_q;

    // Copies of the flags for the centre, apart from the engine's handshake
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_shown_q <= 1'b0;
      end else begin
        req_shown_q <= req_pending_q & ~barrier_hold_d;
      end
    end

    always_ff @(posedge clk) begin
      req_shown_reference_q <= req_reference_q;
    end

    assign eng_req_ready[j] = req_ready_q;
    assign req_valid[j]     = req_shown_q;
    assign req_reference[j] = req_shown_reference_q;

    // ------------------------------------------------------------------------
    // R buffer, three beats
    // ------------------------------------------------------------------------

    logic              push;
    logic              pop;
    logic [1:0]        wr_ptr_q;
    logic [1:0]        rd_ptr_q;
    logic [1:0]        count_q;
    logic [2:0]        entry_last;
    logic [255:0]      entry_data [3];
    logic [255:0]      head_data;
    logic              head_last;

    assign push = fwd_hit & (fwd_engine[0] == 1'(j));

    for (genvar i = 0; i < 3; i++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data_q;
      logic         last_q;

      tnr_clock_gate u_cg_entry (
        .clk     (clk),
        .en      ((push & (wr_ptr_q == 2'(i))) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= fwd_data;
        last_q <= fwd_last;
      end

      assign entry_data[i] = data_q;
      assign entry_last[i] = last_q;
    end

    always_comb begin
      case (rd_ptr_q)
        2'd1:    begin head_data = entry_data[1]; head_last = entry_last[1]; end
        2'd2:    begin head_data = entry_data[2]; head_last = entry_last[2]; end
        default: begin head_data = entry_data[0]; head_last = entry_last[0]; end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr_q <= 2'd0;
        rd_ptr_q <= 2'd0;
        count_q  <= 2'd0;
      end else begin
        if (push) begin
          wr_ptr_q <= (wr_ptr_q == 2'd2) ? 2'd0 : wr_ptr_q + 2'd1;
        end
        if (pop) begin
          rd_ptr_q <= (rd_ptr_q == 2'd2) ? 2'd0 : rd_ptr_q + 2'd1;
        end
        count_q <= count_q + {1'b0, push} - {1'b0, pop};
      end
    end

    // ------------------------------------------------------------------------
    // Link register, one beat sent as two window words
    // ------------------------------------------------------------------------

    logic         word_take;
    logic         beat_done;
    logic         load;
    logic         shift;
    logic         win_valid_q;
    logic         high_pending_q;
    logic         win_last_q;
    logic         link_last_q;
    logic [127:0] low_q;
    logic [127:0] high_q;
    logic         low_clk;
    logic         high_clk;
    logic         beat_free_q;

    assign word_take = win_valid_q & eng_win_ready[j];
    assign beat_done = word_take & ~high_pending_q;
    assign load      = (~win_valid_q | beat_done) & (count_q != 2'd0);
    assign shift     = word_take & high_pending_q;
    assign pop       = load;

    tnr_clock_gate u_cg_low (
      .clk     (clk),
      .en      (load | shift | ~rst_n),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    tnr_clock_gate u_cg_high (
      .clk     (clk),
      .en      (load | ~rst_n),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    // A load finds no high word pending and a shift always does, so the
    // select comes from a flop and the engine's ready drives the gate alone
    always_ff @(posedge low_clk) begin
      low_q <= high_pending_q ? high_q : head_data[127:0];
    end

    always_ff @(posedge high_clk) begin
      high_q      <= head_data[255:128];
      link_last_q <= head_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_valid_q    <= 1'b0;
        high_pending_q <= 1'b0;
        win_last_q     <= 1'b0;
        beat_free_q    <= 1'b0;
      end else begin
        if (load) begin
          win_valid_q <= 1'b1;
        end else if (beat_done) begin
          win_valid_q <= 1'b0;
        end

        if (load) begin
          high_pending_q <= 1'b1;
        end else if (shift) begin
          high_pending_q <= 1'b0;
        end

        if (load || beat_done) begin
          win_last_q <= 1'b0;
        end else if (shift) begin
          win_last_q <= link_last_q;
        end

        beat_free_q <= beat_done;
      end
    end

    assign eng_win_valid[j] = win_valid_q;
    assign eng_win_data[j]  = low_q;
    assign eng_win_last[j]  = win_last_q;
    assign beat_free[j]     = beat_free_q;

    // The read master counts a link beat and three entries per engine
    a_buffer_space : assert property (@(posedge clk) disable iff (!rst_n)
      !(push && !pop && count_q == 2'd3));

  end

endmodule
