// ----------------------------------------------------------------------------
// tnr_top.sv : eight engines, AXI masters, spine and ring root
// ----------------------------------------------------------------------------

module tnr_top (
  input  logic         clk_core,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,

  // AXI write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // register ring
  input  logic         clk_ring,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_irq,

  // reset and test
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Local resets
  // ==========================================================================

  logic rst_core_n_local;
  logic rst_ring_n_local;

  tnr_reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n_local)
  );

  tnr_reset_sync u_rst_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n_local)
  );

  // Chains are stitched in layout, through the top's flops and the engines
  assign scan_out = 32'd0;

  // ==========================================================================
  // Engine ports
  // ==========================================================================

  logic [7:0]         engine_req_valid;
  logic [7:0][1:0]    engine_req_kind;
  logic [7:0]         engine_req_ready;
  logic [7:0]         engine_win_valid;
  logic [7:0][127:0]  engine_win_data;
  logic [7:0]         engine_win_last;
  logic [7:0]         engine_win_ready;
  logic [7:0]         engine_out_valid;
  logic [7:0][127:0]  engine_out_data;
  logic [7:0]         engine_out_last;
  logic [7:0]         engine_out_ready;
  logic [7:0]         engine_seam_in_valid;
  logic [7:0][63:0]   engine_seam_in_data;
  logic [7:0]         engine_seam_in_ready;
  logic [7:0]         engine_seam_out_valid;
  logic [7:0][63:0]   engine_seam_out_data;
  logic [7:0]         engine_seam_out_ready;
  logic [7:0]         engine_frame_start;
  logic [7:0]         engine_frame_done;

  // Ring order: root, engine 0 to engine 7, root
  logic [8:0]         ring_chain_valid;
  logic [8:0][7:0]    ring_chain_data;

  // ==========================================================================
  // Engines
  // ==========================================================================

  tnr_engine u_engine_0 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[0]),
    .req_kind        (engine_req_kind[0]),
    .req_ready       (engine_req_ready[0]),
    .win_valid       (engine_win_valid[0]),
    .win_data        (engine_win_data[0]),
    .win_last        (engine_win_last[0]),
    .win_ready       (engine_win_ready[0]),
    .out_valid       (engine_out_valid[0]),
    .out_data        (engine_out_data[0]),
    .out_last        (engine_out_last[0]),
    .out_ready       (engine_out_ready[0]),
    .seam_in_valid   (engine_seam_in_valid[0]),
    .seam_in_data    (engine_seam_in_data[0]),
    .seam_in_ready   (engine_seam_in_ready[0]),
    .seam_out_valid  (engine_seam_out_valid[0]),
    .seam_out_data   (engine_seam_out_data[0]),
    .seam_out_ready  (engine_seam_out_ready[0]),
    .ctl_frame_start (engine_frame_start[0]),
    .ctl_frame_done  (engine_frame_done[0]),
    .ring_in_valid   (ring_chain_valid[0]),
    .ring_in_data    (ring_chain_data[0]),
    .ring_out_valid  (ring_chain_valid[1]),
    .ring_out_data   (ring_chain_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_1 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[1]),
    .req_kind        (engine_req_kind[1]),
    .req_ready       (engine_req_ready[1]),
    .win_valid       (engine_win_valid[1]),
    .win_data        (engine_win_data[1]),
    .win_last        (engine_win_last[1]),
    .win_ready       (engine_win_ready[1]),
    .out_valid       (engine_out_valid[1]),
    .out_data        (engine_out_data[1]),
    .out_last        (engine_out_last[1]),
    .out_ready       (engine_out_ready[1]),
    .seam_in_valid   (engine_seam_in_valid[1]),
    .seam_in_data    (engine_seam_in_data[1]),
    .seam_in_ready   (engine_seam_in_ready[1]),
    .seam_out_valid  (engine_seam_out_valid[1]),
    .seam_out_data   (engine_seam_out_data[1]),
    .seam_out_ready  (engine_seam_out_ready[1]),
    .ctl_frame_start (engine_frame_start[1]),
    .ctl_frame_done  (engine_frame_done[1]),
    .ring_in_valid   (ring_chain_valid[1]),
    .ring_in_data    (ring_chain_data[1]),
    .ring_out_valid  (ring_chain_valid[2]),
    .ring_out_data   (ring_chain_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_2 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[2]),
    .req_kind        (engine_req_kind[2]),
    .req_ready       (engine_req_ready[2]),
    .win_valid       (engine_win_valid[2]),
    .win_data        (engine_win_data[2]),
    .win_last        (engine_win_last[2]),
    .win_ready       (engine_win_ready[2]),
    .out_valid       (engine_out_valid[2]),
    .out_data        (engine_out_data[2]),
    .out_last        (engine_out_last[2]),
    .out_ready       (engine_out_ready[2]),
    .seam_in_valid   (engine_seam_in_valid[2]),
    .seam_in_data    (engine_seam_in_data[2]),
    .seam_in_ready   (engine_seam_in_ready[2]),
    .seam_out_valid  (engine_seam_out_valid[2]),
    .seam_out_data   (engine_seam_out_data[2]),
    .seam_out_ready  (engine_seam_out_ready[2]),
    .ctl_frame_start (engine_frame_start[2]),
    .ctl_frame_done  (engine_frame_done[2]),
    .ring_in_valid   (ring_chain_valid[2]),
    .ring_in_data    (ring_chain_data[2]),
    .ring_out_valid  (ring_chain_valid[3]),
    .ring_out_data   (ring_chain_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_3 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[3]),
    .req_kind        (engine_req_kind[3]),
    .req_ready       (engine_req_ready[3]),
    .win_valid       (engine_win_valid[3]),
    .win_data        (engine_win_data[3]),
    .win_last        (engine_win_last[3]),
    .win_ready       (engine_win_ready[3]),
    .out_valid       (engine_out_valid[3]),
    .out_data        (engine_out_data[3]),
    .out_last        (engine_out_last[3]),
    .out_ready       (engine_out_ready[3]),
    .seam_in_valid   (engine_seam_in_valid[3]),
    .seam_in_data    (engine_seam_in_data[3]),
    .seam_in_ready   (engine_seam_in_ready[3]),
    .seam_out_valid  (engine_seam_out_valid[3]),
    .seam_out_data   (engine_seam_out_data[3]),
    .seam_out_ready  (engine_seam_out_ready[3]),
    .ctl_frame_start (engine_frame_start[3]),
    .ctl_frame_done  (engine_frame_done[3]),
    .ring_in_valid   (ring_chain_valid[3]),
    .ring_in_data    (ring_chain_data[3]),
    .ring_out_valid  (ring_chain_valid[4]),
    .ring_out_data   (ring_chain_data[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_4 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[4]),
    .req_kind        (engine_req_kind[4]),
    .req_ready       (engine_req_ready[4]),
    .win_valid       (engine_win_valid[4]),
    .win_data        (engine_win_data[4]),
    .win_last        (engine_win_last[4]),
    .win_ready       (engine_win_ready[4]),
    .out_valid       (engine_out_valid[4]),
    .out_data        (engine_out_data[4]),
    .out_last        (engine_out_last[4]),
    .out_ready       (engine_out_ready[4]),
    .seam_in_valid   (engine_seam_in_valid[4]),
    .seam_in_data    (engine_seam_in_data[4]),
    .seam_in_ready   (engine_seam_in_ready[4]),
    .seam_out_valid  (engine_seam_out_valid[4]),
    .seam_out_data   (engine_seam_out_data[4]),
    .seam_out_ready  (engine_seam_out_ready[4]),
    .ctl_frame_start (engine_frame_start[4]),
    .ctl_frame_done  (engine_frame_done[4]),
    .ring_in_valid   (ring_chain_valid[4]),
    .ring_in_data    (ring_chain_data[4]),
    .ring_out_valid  (ring_chain_valid[5]),
    .ring_out_data   (ring_chain_data[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_5 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[5]),
    .req_kind        (engine_req_kind[5]),
    .req_ready       (engine_req_ready[5]),
    .win_valid       (engine_win_valid[5]),
    .win_data        (engine_win_data[5]),
    .win_last        (engine_win_last[5]),
    .win_ready       (engine_win_ready[5]),
    .out_valid       (engine_out_valid[5]),
    .out_data        (engine_out_data[5]),
    .out_last        (engine_out_last[5]),
    .out_ready       (engine_out_ready[5]),
    .seam_in_valid   (engine_seam_in_valid[5]),
    .seam_in_data    (engine_seam_in_data[5]),
    .seam_in_ready   (engine_seam_in_ready[5]),
    .seam_out_valid  (engine_seam_out_valid[5]),
    .seam_out_data   (engine_seam_out_data[5]),
    .seam_out_ready  (engine_seam_out_ready[5]),
    .ctl_frame_start (engine_frame_start[5]),
    .ctl_frame_done  (engine_frame_done[5]),
    .ring_in_valid   (ring_chain_valid[5]),
    .ring_in_data    (ring_chain_data[5]),
    .ring_out_valid  (ring_chain_valid[6]),
    .ring_out_data   (ring_chain_data[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_6 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[6]),
    .req_kind        (engine_req_kind[6]),
    .req_ready       (engine_req_ready[6]),
    .win_valid       (engine_win_valid[6]),
    .win_data        (engine_win_data[6]),
    .win_last        (engine_win_last[6]),
    .win_ready       (engine_win_ready[6]),
    .out_valid       (engine_out_valid[6]),
    .out_data        (engine_out_data[6]),
    .out_last        (engine_out_last[6]),
    .out_ready       (engine_out_ready[6]),
    .seam_in_valid   (engine_seam_in_valid[6]),
    .seam_in_data    (engine_seam_in_data[6]),
    .seam_in_ready   (engine_seam_in_ready[6]),
    .seam_out_valid  (engine_seam_out_valid[6]),
    .seam_out_data   (engine_seam_out_data[6]),
    .seam_out_ready  (engine_seam_out_ready[6]),
    .ctl_frame_start (engine_frame_start[6]),
    .ctl_frame_done  (engine_frame_done[6]),
    .ring_in_valid   (ring_chain_valid[6]),
    .ring_in_data    (ring_chain_data[6]),
    .ring_out_valid  (ring_chain_valid[7]),
    .ring_out_data   (ring_chain_data[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  tnr_engine u_engine_7 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (engine_req_valid[7]),
    .req_kind        (engine_req_kind[7]),
    .req_ready       (engine_req_ready[7]),
    .win_valid       (engine_win_valid[7]),
    .win_data        (engine_win_data[7]),
    .win_last        (engine_win_last[7]),
    .win_ready       (engine_win_ready[7]),
    .out_valid       (engine_out_valid[7]),
    .out_data        (engine_out_data[7]),
    .out_last        (engine_out_last[7]),
    .out_ready       (engine_out_ready[7]),
    .seam_in_valid   (engine_seam_in_valid[7]),
    .seam_in_data    (engine_seam_in_data[7]),
    .seam_in_ready   (engine_seam_in_ready[7]),
    .seam_out_valid  (engine_seam_out_valid[7]),
    .seam_out_data   (engine_seam_out_data[7]),
    .seam_out_ready  (engine_seam_out_ready[7]),
    .ctl_frame_start (engine_frame_start[7]),
    .ctl_frame_done  (engine_frame_done[7]),
    .ring_in_valid   (ring_chain_valid[7]),
    .ring_in_data    (ring_chain_data[7]),
    .ring_out_valid  (ring_chain_valid[8]),
    .ring_out_data   (ring_chain_data[8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  // ==========================================================================
  // Spine slices
  // ==========================================================================

  logic [7:0]         req_valid;
  logic [7:0]         req_reference;
  logic [3:0][18:0]   req_index;
  logic [7:0]         req_take;
  logic               fwd_valid;
  logic [2:0]         fwd_engine;
  logic               fwd_last;
  logic [255:0]       fwd_data;
  logic [7:0]         beat_free;
  logic [3:0]         tile_ready;
  logic [3:0]         tile_owner;
  logic [3:0][18:0]   tile_index;
  logic               wcmd_valid;
  logic [1:0]         wcmd_slice;
  logic [1:0]         wcmd_beat;
  logic [3:0][255:0]  wbeat_data;
  logic               frame_start;
  logic [3:0]         column_done;
  logic [3:0]         start_reached;
  logic               start_release;

  tnr_slice #(
    .COLUMN (0)
  ) u_slice_0 (
    .clk             (clk_core),
    .rst_n           (rst_core_n_local),
    .scan_en         (scan_en),
    .eng_req_valid   (engine_req_valid[1-:2]),
    .eng_req_kind    (engine_req_kind[1-:2]),
    .eng_req_ready   (engine_req_ready[1-:2]),
    .eng_win_valid   (engine_win_valid[1-:2]),
    .eng_win_data    (engine_win_data[1-:2]),
    .eng_win_last    (engine_win_last[1-:2]),
    .eng_win_ready   (engine_win_ready[1-:2]),
    .eng_out_valid   (engine_out_valid[1-:2]),
    .eng_out_data    (engine_out_data[1-:2]),
    .eng_out_last    (engine_out_last[1-:2]),
    .eng_out_ready   (engine_out_ready[1-:2]),
    .eng_frame_start (engine_frame_start[1-:2]),
    .eng_frame_done  (engine_frame_done[1-:2]),
    .req_valid       (req_valid[1-:2]),
    .req_reference   (req_reference[1-:2]),
    .req_index       (req_index[0]),
    .req_take        (req_take[1-:2]),
    .fwd_valid       (fwd_valid),
    .fwd_engine      (fwd_engine),
    .fwd_last        (fwd_last),
    .fwd_data        (fwd_data),
    .beat_free       (beat_free[1-:2]),
    .tile_ready      (tile_ready[0]),
    .tile_owner      (tile_owner[0]),
    .tile_index      (tile_index[0]),
    .wcmd_valid      (wcmd_valid),
    .wcmd_slice      (wcmd_slice),
    .wcmd_beat       (wcmd_beat),
    .wbeat_data      (wbeat_data[0]),
    .frame_start     (frame_start),
    .column_done     (column_done[0]),
    .start_reached   (start_reached[0]),
    .start_release   (start_release)
  );

  tnr_slice #(
    .COLUMN (1)
  ) u_slice_1 (
    .clk             (clk_core),
    .rst_n           (rst_core_n_local),
    .scan_en         (scan_en),
    .eng_req_valid   (engine_req_valid[3-:2]),
    .eng_req_kind    (engine_req_kind[3-:2]),
    .eng_req_ready   (engine_req_ready[3-:2]),
    .eng_win_valid   (engine_win_valid[3-:2]),
    .eng_win_data    (engine_win_data[3-:2]),
    .eng_win_last    (engine_win_last[3-:2]),
    .eng_win_ready   (engine_win_ready[3-:2]),
    .eng_out_valid   (engine_out_valid[3-:2]),
    .eng_out_data    (engine_out_data[3-:2]),
    .eng_out_last    (engine_out_last[3-:2]),
    .eng_out_ready   (engine_out_ready[3-:2]),
    .eng_frame_start (engine_frame_start[3-:2]),
    .eng_frame_done  (engine_frame_done[3-:2]),
    .req_valid       (req_valid[3-:2]),
    .req_reference   (req_reference[3-:2]),
    .req_index       (req_index[1]),
    .req_take        (req_take[3-:2]),
    .fwd_valid       (fwd_valid),
    .fwd_engine      (fwd_engine),
    .fwd_last        (fwd_last),
    .fwd_data        (fwd_data),
    .beat_free       (beat_free[3-:2]),
    .tile_ready      (tile_ready[1]),
    .tile_owner      (tile_owner[1]),
    .tile_index      (tile_index[1]),
    .wcmd_valid      (wcmd_valid),
    .wcmd_slice      (wcmd_slice),
    .wcmd_beat       (wcmd_beat),
    .wbeat_data      (wbeat_data[1]),
    .frame_start     (frame_start),
    .column_done     (column_done[1]),
    .start_reached   (start_reached[1]),
    .start_release   (start_release)
  );

  tnr_slice #(
    .COLUMN (2)
  ) u_slice_2 (
    .clk             (clk_core),
    .rst_n           (rst_core_n_local),
    .scan_en         (scan_en),
    .eng_req_valid   (engine_req_valid[5-:2]),
    .eng_req_kind    (engine_req_kind[5-:2]),
    .eng_req_ready   (engine_req_ready[5-:2]),
    .eng_win_valid   (engine_win_valid[5-:2]),
    .eng_win_data    (engine_win_data[5-:2]),
    .eng_win_last    (engine_win_last[5-:2]),
    .eng_win_ready   (engine_win_ready[5-:2]),
    .eng_out_valid   (engine_out_valid[5-:2]),
    .eng_out_data    (engine_out_data[5-:2]),
    .eng_out_last    (engine_out_last[5-:2]),
    .eng_out_ready   (engine_out_ready[5-:2]),
    .eng_frame_start (engine_frame_start[5-:2]),
    .eng_frame_done  (engine_frame_done[5-:2]),
    .req_valid       (req_valid[5-:2]),
    .req_reference   (req_reference[5-:2]),
    .req_index       (req_index[2]),
    .req_take        (req_take[5-:2]),
    .fwd_valid       (fwd_valid),
    .fwd_engine      (fwd_engine),
    .fwd_last        (fwd_last),
    .fwd_data        (fwd_data),
    .beat_free       (beat_free[5-:2]),
    .tile_ready      (tile_ready[2]),
    .tile_owner      (tile_owner[2]),
    .tile_index      (tile_index[2]),
    .wcmd_valid      (wcmd_valid),
    .wcmd_slice      (wcmd_slice),
    .wcmd_beat       (wcmd_beat),
    .wbeat_data      (wbeat_data[2]),
    .frame_start     (frame_start),
    .column_done     (column_done[2]),
    .start_reached   (start_reached[2]),
    .start_release   (start_release)
  );

  tnr_slice #(
    .COLUMN (3)
  ) u_slice_3 (
    .clk             (clk_core),
    .rst_n           (rst_core_n_local),
    .scan_en         (scan_en),
    .eng_req_valid   (engine_req_valid[7-:2]),
    .eng_req_kind    (engine_req_kind[7-:2]),
    .eng_req_ready   (engine_req_ready[7-:2]),
    .eng_win_valid   (engine_win_valid[7-:2]),
    .eng_win_data    (engine_win_data[7-:2]),
    .eng_win_last    (engine_win_last[7-:2]),
    .eng_win_ready   (engine_win_ready[7-:2]),
    .eng_out_valid   (engine_out_valid[7-:2]),
    .eng_out_data    (engine_out_data[7-:2]),
    .eng_out_last    (engine_out_last[7-:2]),
    .eng_out_ready   (engine_out_ready[7-:2]),
    .eng_frame_start (engine_frame_start[7-:2]),
    .eng_frame_done  (engine_frame_done[7-:2]),
    .req_valid       (req_valid[7-:2]),
    .req_reference   (req_reference[7-:2]),
    .req_index       (req_index[3]),
    .req_take        (req_take[7-:2]),
    .fwd_valid       (fwd_valid),
    .fwd_engine      (fwd_engine),
    .fwd_last        (fwd_last),
    .fwd_data        (fwd_data),
    .beat_free       (beat_free[7-:2]),
    .tile_ready      (tile_ready[3]),
    .tile_owner      (tile_owner[3]),
    .tile_index      (tile_index[3]),
    .wcmd_valid      (wcmd_valid),
    .wcmd_slice      (wcmd_slice),
    .wcmd_beat       (wcmd_beat),
    .wbeat_data      (wbeat_data[3]),
    .frame_start     (frame_start),
    .column_done     (column_done[3]),
    .start_reached   (start_reached[3]),
    .start_release   (start_release)
  );

  // ==========================================================================
  // Start barrier
  // ==========================================================================

  // Every engine holds the request that completes block (0, 0) until all
  // eight have reached it. The columns' flags and the release are registered
  // at both ends, as they cross up to half the spine.
  logic [3:0] start_reached_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      start_reached_q <= 4'd0;
      start_release   <= 1'b0;
    end else begin
      start_reached_q <= start_reached;
      start_release   <= &start_reached_q;
    end
  end

  // ==========================================================================
  // AXI masters and address generation
  // ==========================================================================

  logic               rd_pick_valid;
  logic [2:0]         rd_pick_engine;
  logic               rd_pick_reference;
  logic               rd_addr_valid;
  logic [2:0]         rd_addr_engine;
  logic [39:0]        rd_addr;
  logic               wr_pick_valid;
  logic [2:0]         wr_pick_engine;
  logic               wr_addr_valid;
  logic [2:0]         wr_addr_engine;
  logic [39:0]        wr_addr;
  logic               rd_resp_err;
  logic               wr_resp_err;
  logic               writes_idle;
  logic [39:7]        cfg_cur_base;
  logic [39:7]        cfg_ref_base;
  logic [39:7]        cfg_out_base;

  tnr_axi_rd u_axi_rd (
    .clk            (clk_core),
    .rst_n          (rst_core_n_local),
    .scan_en        (scan_en),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .req_valid      (req_valid),
    .req_reference  (req_reference),
    .req_take       (req_take),
    .pick_valid     (rd_pick_valid),
    .pick_engine    (rd_pick_engine),
    .pick_reference (rd_pick_reference),
    .addr_valid     (rd_addr_valid),
    .addr_engine    (rd_addr_engine),
    .addr           (rd_addr),
    .fwd_valid      (fwd_valid),
    .fwd_engine     (fwd_engine),
    .fwd_last       (fwd_last),
    .fwd_data       (fwd_data),
    .beat_free      (beat_free),
    .resp_err       (rd_resp_err)
  );

  // Write responses are counted, so the low ID bits are not read
  tnr_axi_wr u_axi_wr (
    .clk            (clk_core),
    .rst_n          (rst_core_n_local),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid_high   (axi_bid[3]),
    .axi_bresp      (axi_bresp),
    .tile_ready     (tile_ready),
    .tile_owner     (tile_owner),
    .wcmd_valid     (wcmd_valid),
    .wcmd_slice     (wcmd_slice),
    .wcmd_beat      (wcmd_beat),
    .wbeat_data     (wbeat_data),
    .pick_valid     (wr_pick_valid),
    .pick_engine    (wr_pick_engine),
    .addr_valid     (wr_addr_valid),
    .addr_engine    (wr_addr_engine),
    .addr           (wr_addr),
    .writes_idle    (writes_idle),
    .resp_err       (wr_resp_err)
  );

  tnr_addr_gen u_addr_gen (
    .clk               (clk_core),
    .rst_n             (rst_core_n_local),
    .cur_base          (cfg_cur_base),
    .ref_base          (cfg_ref_base),
    .out_base          (cfg_out_base),
    .rd_pick_valid     (rd_pick_valid),
    .rd_pick_engine    (rd_pick_engine),
    .rd_pick_reference (rd_pick_reference),
    .req_index         (req_index),
    .rd_addr_valid     (rd_addr_valid),
    .rd_addr_engine    (rd_addr_engine),
    .rd_addr           (rd_addr),
    .wr_pick_valid     (wr_pick_valid),
    .wr_pick_engine    (wr_pick_engine),
    .tile_index        (tile_index),
    .wr_addr_valid     (wr_addr_valid),
    .wr_addr_engine    (wr_addr_engine),
    .wr_addr           (wr_addr)
  );

  // The address generator reads a write's tile index from its slice in
  // the cycle after the choice, while the tile is still shown ready
  a_write_index_held : assert property (@(posedge clk_core) disable iff (!rst_core_n_local)
    !(wr_pick_valid && !tile_ready[wr_pick_engine[2:1]]));

  // ==========================================================================
  // Seam exchange
  // ==========================================================================

  tnr_seam u_seam (
    .clk            (clk_core),
    .rst_n          (rst_core_n_local),
    .seam_out_valid (engine_seam_out_valid),
    .seam_out_data  (engine_seam_out_data),
    .seam_out_ready (engine_seam_out_ready),
    .seam_in_valid  (engine_seam_in_valid),
    .seam_in_data   (engine_seam_in_data),
    .seam_in_ready  (engine_seam_in_ready)
  );

  // ==========================================================================
  // Ring root and frame control
  // ==========================================================================

  tnr_ring_root u_ring_root (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .rst_ring_n_local (rst_ring_n_local),
    .clk_core         (clk_core),
    .rst_core_n_local (rst_core_n_local),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_irq         (ring_irq),
    .chain_out_valid  (ring_chain_valid[0]),
    .chain_out_data   (ring_chain_data[0]),
    .chain_in_valid   (ring_chain_valid[8]),
    .chain_in_data    (ring_chain_data[8]),
    .frame_start      (frame_start),
    .column_done      (column_done),
    .writes_idle      (writes_idle),
    .resp_err         (rd_resp_err | wr_resp_err),
    .cfg_cur_base     (cfg_cur_base),
    .cfg_ref_base     (cfg_ref_base),
    .cfg_out_base     (cfg_out_base)
  );

endmodule
