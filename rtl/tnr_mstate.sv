// ----------------------------------------------------------------------------
// tnr_mstate.sv : motion-state macros, predictor fetch and seam links
// ----------------------------------------------------------------------------

module tnr_mstate (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          config_load,
  input  logic          frame_start,
  input  logic          first_frame,
  input  logic [2:0]    cfg_stripe,
  input  logic [9:0]    cfg_noise_init,

  // block searched in the running period, and the one after it
  input  logic          period_start,
  input  logic          period_search,
  input  logic [9:0]    run_row,
  input  logic [6:0]    run_col,
  input  logic [9:0]    next_row,
  input  logic [6:0]    next_col,
  input  logic          prefetch,

  // predictors P1 to P6 of the searched block, {dy, dx} each
  output logic [71:0]   predictor,
  output logic [6:3]    predictor_ready,

  input  logic          final_valid,
  input  logic [6:0]    final_dx,
  input  logic [4:0]    final_dy,
  input  logic [15:0]   final_cost,
  output logic [9:0]    block_noise,

  input  logic          seam_in_valid,
  // Only the vector, row parity, index and direction of a message are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   seam_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          seam_in_ready,
  output logic          seam_out_valid,
  output logic [63:0]   seam_out_data,
  input  logic          seam_out_ready
);

  // Window entry {noise, dy, dx}
  localparam int ENTRY = 22;

  logic state_clk;
  logic fetch_busy;
  logic state_valid;
  logic return_valid [2];
  logic run_row_next_top;

  tnr_clock_gate u_cg_state (
    .clk     (clk),
    .en      (frame_start | period_start | prefetch | fetch_busy | final_valid | state_valid
              | ~rst_n),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  // ==========================================================================
  // Predictor fetch
  // ==========================================================================

  // A row start needs blocks 0 to 2 of the row above; other blocks need only
  // the one entering the window. The last read is the block two rows up.
  logic [2:0]  fetch_step;
  logic [2:0]  fetch_last;
  logic [1:0]  fetch_row;
  logic [6:0]  fetch_col;
  logic        fetch_start_row;
  logic        fetch_read;
  logic        fetch_above_two;
  logic [1:0]  fetch_slot;
  logic [6:0]  fetch_read_col;

  assign fetch_busy = fetch_step != 3'd0 | return_valid[0] | return_valid[1];
  assign fetch_read = fetch_step != 3'd0;

  always_ff @(posedge state_clk) begin
    if (!rst_n || frame_start) begin
      fetch_step <= '0;
    end else if (prefetch) begin
      fetch_step      <= 3'd1;
      fetch_last      <= next_col == 7'd0 ? 3'd4 : 3'd2;
      fetch_row       <= next_row[1:0];
      fetch_col       <= next_col;
      fetch_start_row <= next_col == 7'd0;
    end else if (fetch_step != 3'd0) begin
      fetch_step <= fetch_step == fetch_last ? 3'd0 : fetch_step + 3'd1;
    end
  end

  always_comb begin
    fetch_above_two = fetch_step == fetch_last;
    fetch_slot      = fetch_above_two ? fetch_row - 2'd2 : fetch_row - 2'd1;
    if (fetch_above_two) begin
      fetch_read_col = fetch_col;
    end else if (fetch_start_row) begin
      fetch_read_col = 7'(fetch_step - 3'd1);
    end else begin
      fetch_read_col = fetch_col + 7'd2;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Row r of the frame is held in row slot r mod 4, two slots a macro
  logic [37:0] state_q;
  logic [9:0]  state_row;
  logic [6:0]  state_col;
  logic [63:0] bank_rd [2];
  logic [1:0]  bank_read;
  logic [1:0]  bank_read_q;
  logic [1:0]  state_slot;

  assign state_slot = state_row[1:0];

  logic [1:0]  bank_write;

  for (genvar bank = 0; bank < 2; bank++) begin : g_access
    assign bank_write[bank] = state_valid & state_slot[1] == 1'(bank);
    assign bank_read[bank]  = fetch_read & fetch_slot[1] == 1'(bank);
  end

  tnr_sram_256x64 u_bank_0 (
    .clk  (clk),
    .ce   (bank_write[0] | bank_read[0]),
    .we   (bank_write[0]),
    .addr (bank_write[0] ? {state_slot[0], state_col} : {fetch_slot[0], fetch_read_col}),
    .wd   ({26'd0, state_q}),
    .rd   (bank_rd[0])
  );

  tnr_sram_256x64 u_bank_1 (
    .clk  (clk),
    .ce   (bank_write[1] | bank_read[1]),
    .we   (bank_write[1]),
    .addr (bank_write[1] ? {state_slot[0], state_col} : {fetch_slot[0], fetch_read_col}),
    .wd   ({26'd0, state_q}),
    .rd   (bank_rd[1])
  );

  // Read data is captured beside each macro before any logic
  logic [ENTRY-1:0] capture [2];
  logic             return_above_two [2];
  logic             return_bank;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      bank_read_q     <= '0;
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      bank_read_q     <= bank_read;
      return_valid[0] <= fetch_read;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge state_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_read_q[bank]) begin
        capture[bank] <= {bank_rd[bank][37:28], bank_rd[bank][11:0]};
      end
    end
    if (fetch_read) begin
      return_above_two[0] <= fetch_above_two;
    end
    if (return_valid[0]) begin
      return_above_two[1] <= return_above_two[0];
      return_bank         <= bank_read_q[1];
    end
  end

  // ==========================================================================
  // Window of the row above
  // ==========================================================================

  logic [ENTRY-1:0] window [5];
  logic [ENTRY-1:0] returned;
  logic [11:0]      above_two;
  logic [9:0]       noise_above;

  assign returned = capture[return_bank];

  always_ff @(posedge state_clk) begin
    if (return_valid[1] && !return_above_two[1]) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
      window[3] <= window[4];
      window[4] <= returned;
    end
    if (return_valid[1] && return_above_two[1]) begin
      above_two <= returned[11:0];
    end
  end

  always_ff @(posedge state_clk) begin
    if (period_start && period_search) begin
      noise_above <= run_row_next_top ? cfg_noise_init : window[2][21:12];
    end
  end

  // ==========================================================================
  // Seam entries from the neighbours
  // ==========================================================================

  // Entries are kept by row parity and block: from the left, blocks 118 and
  // 119; from the right, blocks 0 and 1. The last row's entries are cleared
  // a cycle after the frame start reaches the engine, which is before any
  // message of the new frame can land; a landing wins over the clear.
  logic        seam_in_q;
  logic [14:0] seam_in_word;
  logic [11:0] left_vector  [2][2];
  logic [11:0] right_vector [2][2];
  logic [1:0]  left_valid   [2];
  logic [1:0]  right_valid  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_in_ready <= 1'b0;
      seam_in_q     <= 1'b0;
    end else begin
      seam_in_ready <= 1'b1;
      seam_in_q     <= seam_in_valid & seam_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (seam_in_valid && seam_in_ready) begin
      seam_in_word <= {seam_in_data[50:48], seam_in_data[11:0]};
    end
  end

  logic        seam_from_left;
  logic        seam_parity;
  logic        seam_index;
  logic        above_parity;
  logic        clear_left;
  logic        clear_right;

  assign seam_from_left = seam_in_word[12];
  assign seam_index     = seam_in_word[13];
  assign seam_parity    = seam_in_word[14];
  assign above_parity   = ~run_row[0];
  assign clear_left     = state_valid & state_row != 10'd0 & state_col == 7'd1;
  assign clear_right    = state_valid & state_row != 10'd0 & state_col == 7'd119;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid[0]  <= '0;
      left_valid[1]  <= '0;
      right_valid[0] <= '0;
      right_valid[1] <= '0;
    end else begin
      if (config_load) begin
        left_valid[0]  <= '0;
        left_valid[1]  <= '0;
        right_valid[0] <= '0;
        right_valid[1] <= '0;
      end
      if (clear_left) begin
        left_valid[~state_row[0]] <= '0;
      end
      if (clear_right) begin
        right_valid[~state_row[0]] <= '0;
      end
      if (seam_in_q && seam_from_left) begin
        left_valid[seam_parity][seam_index] <= 1'b1;
      end
      if (seam_in_q && !seam_from_left) begin
        right_valid[seam_parity][seam_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seam_in_q && seam_from_left) begin
      left_vector[seam_parity][seam_index] <= seam_in_word[11:0];
    end
    if (seam_in_q && !seam_from_left) begin
      right_vector[seam_parity][seam_index] <= seam_in_word[11:0];
    end
  end

  // ==========================================================================
  // Predictors
  // ==========================================================================

  logic run_top;
  logic run_second;
  logic has_left;
  logic has_right;

  assign run_row_next_top = next_row == 10'd0;
  assign run_top          = run_row == 10'd0;
  assign run_second       = run_row == 10'd1;
  assign has_left         = cfg_stripe != 3'd0;
  assign has_right        = cfg_stripe != 3'd7;

  // Registered, so that the search's checks start from a flop; the window
  // holds still while predictors are set up, and a seam entry is seen a
  // cycle after it lands
  logic [71:0] pick;
  logic [6:3]  pick_ready;

  always_ff @(posedge clk) begin
    predictor <= pick;
    if (!rst_n) begin
      predictor_ready <= '0;
    end else begin
      predictor_ready <= pick_ready;
    end
  end

  always_comb begin
    pick       = '0;
    pick_ready = '1;
    if (!run_top) begin
      if (!run_second) begin
        pick[11:0] = above_two;
      end
      pick[23:12] = window[2][11:0];

      // P3, P4 from the right neighbour at the end of the row
      if (run_col == 7'd119) begin
        pick[35:24]   = has_right ? right_vector[above_parity][0] : 12'd0;
        pick[47:36]   = has_right ? right_vector[above_parity][1] : 12'd0;
        pick_ready[3] = ~has_right | right_valid[above_parity][0];
        pick_ready[4] = ~has_right | right_valid[above_parity][1];
      end else if (run_col == 7'd118) begin
        pick[35:24]   = window[3][11:0];
        pick[47:36]   = has_right ? right_vector[above_parity][0] : 12'd0;
        pick_ready[4] = ~has_right | right_valid[above_parity][0];
      end else begin
        pick[35:24] = window[3][11:0];
        pick[47:36] = window[4][11:0];
      end

      // P5, P6 from the left neighbour at the start of the row
      if (run_col == 7'd0) begin
        pick[59:48]   = has_left ? left_vector[above_parity][1] : 12'd0;
        pick[71:60]   = has_left ? left_vector[above_parity][0] : 12'd0;
        pick_ready[5] = ~has_left | left_valid[above_parity][1];
        pick_ready[6] = ~has_left | left_valid[above_parity][0];
      end else if (run_col == 7'd1) begin
        pick[59:48]   = window[1][11:0];
        pick[71:60]   = has_left ? left_vector[above_parity][1] : 12'd0;
        pick_ready[6] = ~has_left | left_valid[above_parity][1];
      end else begin
        pick[59:48] = window[1][11:0];
        pick[71:60] = window[0][11:0];
      end
    end
  end

  // ==========================================================================
  // Final state
  // ==========================================================================

  logic [9:0]  noise;

  assign noise = 10'((11'(final_cost[15:6]) + 11'(noise_above) + 11'd1) >> 1);

  always_ff @(posedge state_clk) begin
    if (!rst_n || frame_start) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= final_valid;
    end
  end

  always_ff @(posedge state_clk) begin
    if (final_valid) begin
      state_q   <= {noise, final_cost, final_dy, final_dx};
      state_row <= run_row;
      state_col <= run_col;
    end
  end

  // Held for the blend of the block in the next period, since the block
  // after it may finish while that blend still waits for room
  always_ff @(posedge state_clk) begin
    if (period_start) begin
      block_noise <= state_q[37:28];
    end
  end

  // ==========================================================================
  // Seam messages out
  // ==========================================================================

  logic seam_left_block;
  logic seam_right_block;

  assign seam_left_block  = state_col == 7'd0 | state_col == 7'd1;
  assign seam_right_block = state_col == 7'd118 | state_col == 7'd119;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      seam_out_valid <= 1'b0;
    end else if (state_valid && !first_frame && (seam_left_block || seam_right_block)) begin
      seam_out_valid <= 1'b1;
    end else if (seam_out_ready) begin
      seam_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_valid && (seam_left_block || seam_right_block)) begin
      seam_out_data <= {4'd0, state_row, state_col[0], seam_right_block, 10'd0, state_q};
    end
  end

endmodule
