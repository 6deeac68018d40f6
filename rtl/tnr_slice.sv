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
  input  logic                  wcmd_valid,
  input  logic [1:0]            wcmd_slice,
  input  logic [1:0]            wcmd_beat,
  output logic [255:0]          wbeat_data,

  // frame control
  input  logic                  frame_start,
  output logic [1:0]            frame_done
);

  localparam logic [1:0] COLUMN_INDEX = 2'(COLUMN);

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
  logic         wcmd_hit;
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

  // The last beat's command frees the buffer for the next tile at once
  assign wcmd_hit     = wcmd_valid & (wcmd_slice == COLUMN_INDEX);
  assign release_tile = wcmd_hit & (wcmd_beat == 2'd3);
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

  assign eng_out_ready = out_ready_q;
  assign tile_ready    = tile_ready_q;
  assign tile_owner    = owner_q;

  // Beat b carries word 2b in its low half
  logic         wbeat_clk;
  logic [255:0] beat_select;

  always_comb begin
    case (wcmd_beat)
      2'd1:    beat_select = {word_data[3], word_data[2]};
      2'd2:    beat_select = {word_data[5], word_data[4]};
      2'd3:    beat_select = {word_data[7], word_data[6]};
      default: beat_select = {word_data[1], word_data[0]};
    endcase
  end

  tnr_clock_gate u_cg_wbeat (
    .clk     (clk),
    .en      (wcmd_hit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (wbeat_clk)
  );

  always_ff @(posedge wbeat_clk) begin
    wbeat_data <= beat_select;
  end

  // ==========================================================================
  // Frame control registers
  // ==========================================================================

  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_done    <= 2'b00;
    end else begin
      frame_start_q <= frame_start;
      frame_done    <= eng_frame_done;
    end
  end

  assign eng_frame_start = {2{frame_start_q}};

  // ==========================================================================
  // Per engine
  // ==========================================================================

  for (genvar j = 0; j < 2; j++) begin : g_engine

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    logic       req_move;
    logic       req_pending_d;
    logic       req_pending_q;
    logic       req_ready_q;
    logic [1:0] req_kind_q;

    assign req_move      = eng_req_valid[j] & req_ready_q;
    assign req_pending_d = req_move | (req_pending_q & ~req_take[j]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_pending_q <= 1'b0;
        req_ready_q   <= 1'b0;
      end else begin
        req_pending_q <= req_pending_d;
        req_ready_q   <= ~req_pending_d;
      end
    end

    always_ff @(posedge clk) begin
      if (req_move) begin
        req_kind_q <= eng_req_kind[j];
      end
    end

    // Kinds 2 and 3 are not defined and are read as current tiles
    assign eng_req_ready[j] = req_ready_q;
    assign req_valid[j]     = req_pending_q;
    assign req_reference[j] = (req_kind_q == 2'd1);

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
