// ----------------------------------------------------------------------------
// tnr_engine.sv : stripe engine, units and resets
// ----------------------------------------------------------------------------

module tnr_engine #(
  parameter int BLEND_LANES = 4
) (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  output logic          req_valid,
  output logic [1:0]    req_kind,
  input  logic          req_ready,

  input  logic          win_valid,
  input  logic [127:0]  win_data,
  input  logic          win_last,
  output logic          win_ready,

  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic          out_last,
  input  logic          out_ready,

  input  logic          seam_in_valid,
  input  logic [63:0]   seam_in_data,
  output logic          seam_in_ready,
  output logic          seam_out_valid,
  output logic [63:0]   seam_out_data,
  input  logic          seam_out_ready,

  input  logic          ctl_frame_start,
  output logic          ctl_frame_done,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  input  logic          scan_en,
  input  logic          test_mode,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic rst_ring_local_n;

  tnr_reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  tnr_reset_sync u_rst_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_local_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // configuration
  logic [2:0]    cfg_stripe;
  logic [9:0]    cfg_rows;
  logic          cfg_first_frame;
  logic [9:0]    cfg_noise_init;
  logic [127:0]  cfg_curve;
  logic [15:0]   stat_blocks;
  logic [15:0]   stat_block_cycles;
  logic          stat_update;

  logic          config_load;
  logic          frame_start;
  logic          first_frame;
  logic [2:0]    stripe;
  logic [9:0]    rows;
  logic [9:0]    noise_init;

  // credits
  logic [16:0]   ref_allow;
  logic [16:0]   ref_count;
  logic [2:0]    cur_avail;
  logic          cur_free;
  logic [2:0]    cur_sad_entry;
  logic [2:0]    cur_sad_row;
  logic [79:0]   cur_sad_data;
  logic [2:0]    cur_bl_entry;
  logic [2:0]    blend_entry;
  logic [4:0]    cur_bl_group;
  logic [79:0]   cur_bl_data;

  // reference tiles
  logic          ref_valid;
  logic          ref_ready;
  logic [9:0]    ref_row;
  logic [6:0]    ref_tile;
  logic [2:0]    ref_word;
  logic [119:0]  ref_data;

  // periods
  logic          period_start;
  logic          period_search;
  logic          period_blend;
  logic [28:0]   next_context;
  logic          running;
  logic          period_last;
  logic          setup_ready;
  logic [9:0]    run_row;
  logic [6:0]    run_col;
  logic [9:0]    next_row;
  logic [6:0]    next_col;

  // read path
  logic          rd_valid;
  logic [5:0]    rd_pair;
  logic [7:0]    rd_even_addr;
  logic [7:0]    rd_odd_addr;
  logic [119:0]  west_even;
  logic [119:0]  west_odd;
  logic [119:0]  east_even;
  logic [119:0]  east_odd;
  logic          cut_valid;
  logic          cut_east;
  logic          cut_first_odd;
  logic [3:0]    cut_offset;
  logic [79:0]   row_next;
  logic [79:0]   row;
  logic          row_valid;
  logic          row_first;
  logic          row_last;
  logic          cost_valid;
  logic [15:0]   cost_base;
  logic [12:0]   cost_row;
  logic [15:0]   cost;

  // candidates and state
  logic [71:0]   predictor;
  logic [6:3]    predictor_ready;
  logic          prefetch;
  logic          final_valid;
  logic [6:0]    final_dx;
  logic [4:0]    final_dy;
  logic [15:0]   final_cost;
  logic [9:0]    block_noise;

  // blend and output
  logic          out_space;
  logic          blend_idle;
  logic          blend_start;
  logic          blend_land;
  logic [3:0]    blend_land_row;
  logic          bl_valid;
  logic [79:0]   bl_data;
  logic          tile_sent;

  // ==========================================================================
  // Units
  // ==========================================================================

  tnr_ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .rst_ring_n_local  (rst_ring_local_n),
    .clk_core          (clk_core),
    .rst_core_n_local  (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cfg_stripe        (cfg_stripe),
    .cfg_rows          (cfg_rows),
    .cfg_first_frame   (cfg_first_frame),
    .cfg_noise_init    (cfg_noise_init),
    .cfg_curve         (cfg_curve),
    .stat_blocks       (stat_blocks),
    .stat_block_cycles (stat_block_cycles),
    .stat_update       (stat_update)
  );

  tnr_engine_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctl_frame_start   (ctl_frame_start),
    .ctl_frame_done    (ctl_frame_done),
    .cfg_stripe        (cfg_stripe),
    .cfg_rows          (cfg_rows),
    .cfg_first_frame   (cfg_first_frame),
    .cfg_noise_init    (cfg_noise_init),
    .config_load       (config_load),
    .frame_start       (frame_start),
    .first_frame       (first_frame),
    .stripe            (stripe),
    .rows              (rows),
    .noise_init        (noise_init),
    .ref_allow         (ref_allow),
    .ref_count         (ref_count),
    .cur_avail         (cur_avail),
    .cur_free          (cur_free),
    .cur_sad_entry     (cur_sad_entry),
    .cur_bl_entry      (blend_entry),
    .seam_busy         (seam_out_valid),
    .period_start      (period_start),
    .period_search     (period_search),
    .period_blend      (period_blend),
    .next_context      (next_context),
    .running           (running),
    .period_last       (period_last),
    .setup_ready       (setup_ready),
    .run_row           (run_row),
    .run_col           (run_col),
    .next_row          (next_row),
    .next_col          (next_col),
    .tile_sent         (tile_sent),
    .last_word         (out_valid & out_ready & out_last),
    .stat_blocks       (stat_blocks),
    .stat_block_cycles (stat_block_cycles),
    .stat_update       (stat_update)
  );

  tnr_win_in #(
    .BLEND_LANES (BLEND_LANES)
  ) u_win_in (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_ready       (req_ready),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .win_last        (win_last),
    .win_ready       (win_ready),
    .frame_start     (frame_start),
    .cfg_first_frame (first_frame),
    .cfg_stripe      (stripe),
    .cfg_rows        (rows),
    .ref_allow       (ref_allow),
    .cur_free        (cur_free),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .ref_row         (ref_row),
    .ref_tile        (ref_tile),
    .ref_word        (ref_word),
    .ref_data        (ref_data),
    .cur_avail       (cur_avail),
    .cur_sad_entry   (cur_sad_entry),
    .cur_sad_row     (cur_sad_row),
    .cur_sad_data    (cur_sad_data),
    .cur_bl_entry    (cur_bl_entry),
    .cur_bl_group    (cur_bl_group),
    .cur_bl_data     (cur_bl_data)
  );

  tnr_line_store u_line_store (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .cfg_stripe   (stripe),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_row      (ref_row),
    .ref_tile     (ref_tile),
    .ref_word     (ref_word),
    .ref_data     (ref_data),
    .ref_count    (ref_count),
    .rd_valid     (rd_valid),
    .rd_pair      (rd_pair),
    .rd_even_addr (rd_even_addr),
    .rd_odd_addr  (rd_odd_addr),
    .west_even    (west_even),
    .west_odd     (west_odd),
    .east_even    (east_even),
    .east_odd     (east_odd)
  );

  tnr_aligner u_aligner (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .west_even     (west_even),
    .west_odd      (west_odd),
    .east_even     (east_even),
    .east_odd      (east_odd),
    .cut_valid     (cut_valid),
    .cut_east      (cut_east),
    .cut_first_odd (cut_first_odd),
    .cut_offset    (cut_offset),
    .row_next      (row_next),
    .row           (row)
  );

  tnr_sad u_sad (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .ref_row    (row),
    .cur_row    (cur_sad_data),
    .cost_valid (cost_valid),
    .cost_base  (cost_base),
    .cost_row   (cost_row),
    .cost       (cost)
  );

  tnr_search #(
    .BLEND_LANES (BLEND_LANES)
  ) u_search (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .first_frame     (first_frame),
    .period_start    (period_start),
    .period_search   (period_search),
    .period_blend    (period_blend),
    .next_context    (next_context),
    .running         (running),
    .period_last     (period_last),
    .setup_ready     (setup_ready),
    .predictor       (predictor),
    .predictor_ready (predictor_ready),
    .prefetch        (prefetch),
    .rd_valid        (rd_valid),
    .rd_pair         (rd_pair),
    .rd_even_addr    (rd_even_addr),
    .rd_odd_addr     (rd_odd_addr),
    .cut_valid       (cut_valid),
    .cut_east        (cut_east),
    .cut_first_odd   (cut_first_odd),
    .cut_offset      (cut_offset),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .cur_sad_row     (cur_sad_row),
    .cost_valid      (cost_valid),
    .cost_base       (cost_base),
    .cost_row        (cost_row),
    .cost            (cost),
    .out_space       (out_space),
    .blend_idle      (blend_idle),
    .blend_start     (blend_start),
    .blend_land      (blend_land),
    .blend_land_row  (blend_land_row),
    .final_valid     (final_valid),
    .final_dx        (final_dx),
    .final_dy        (final_dy),
    .final_cost      (final_cost)
  );

  tnr_mstate u_mstate (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .config_load     (config_load),
    .frame_start     (frame_start),
    .first_frame     (first_frame),
    .cfg_stripe      (stripe),
    .cfg_noise_init  (noise_init),
    .period_start    (period_start),
    .period_search   (period_search),
    .run_row         (run_row),
    .run_col         (run_col),
    .next_row        (next_row),
    .next_col        (next_col),
    .prefetch        (prefetch),
    .predictor       (predictor),
    .predictor_ready (predictor_ready),
    .final_valid     (final_valid),
    .final_dx        (final_dx),
    .final_dy        (final_dy),
    .final_cost      (final_cost),
    .block_noise     (block_noise),
    .seam_in_valid   (seam_in_valid),
    .seam_in_data    (seam_in_data),
    .seam_in_ready   (seam_in_ready),
    .seam_out_valid  (seam_out_valid),
    .seam_out_data   (seam_out_data),
    .seam_out_ready  (seam_out_ready)
  );

  tnr_blend #(
    .BLEND_LANES (BLEND_LANES)
  ) u_blend (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .first_frame  (first_frame),
    .config_load  (config_load),
    .cfg_curve    (cfg_curve),
    .land         (blend_land),
    .land_row     (blend_land_row),
    .row_next     (row_next),
    .start        (blend_start),
    .start_entry  (blend_entry),
    .start_noise  (block_noise),
    .idle         (blend_idle),
    .cur_bl_entry (cur_bl_entry),
    .cur_bl_group (cur_bl_group),
    .cur_bl_data  (cur_bl_data),
    .cur_free     (cur_free),
    .bl_valid     (bl_valid),
    .bl_data      (bl_data)
  );

  tnr_out #(
    .BLEND_LANES (BLEND_LANES)
  ) u_out (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_ready (out_ready),
    .bl_valid  (bl_valid),
    .bl_data   (bl_data),
    .out_space (out_space),
    .tile_sent (tile_sent)
  );

endmodule
