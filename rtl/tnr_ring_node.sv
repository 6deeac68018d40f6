// ----------------------------------------------------------------------------
// tnr_ring_node.sv : engine ring node, registers and crossings
// ----------------------------------------------------------------------------

module tnr_ring_node (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         rst_ring_n_local,
  input  logic         clk_core,
  input  logic         rst_core_n_local,
  input  logic         scan_en,
  input  logic         test_mode,

  // ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // configuration, clk_core
  output logic [2:0]   cfg_stripe,
  output logic [9:0]   cfg_rows,
  output logic         cfg_first_frame,
  output logic [9:0]   cfg_noise_init,
  output logic [127:0] cfg_curve,

  // status, clk_core
  input  logic [15:0]  stat_blocks,
  input  logic [15:0]  stat_block_cycles,
  input  logic         stat_update
);

  localparam logic [31:0]  ID_VALUE          = 32'h544E_4501;

  localparam logic [7:0]   ADDR_ID           = 8'h00;
  localparam logic [7:0]   ADDR_STRIPE       = 8'h01;
  localparam logic [7:0]   ADDR_ROWS         = 8'h02;
  localparam logic [7:0]   ADDR_FLAGS        = 8'h03;
  localparam logic [7:0]   ADDR_NOISE_INIT   = 8'h04;
  localparam logic [7:0]   ADDR_CURVE_0      = 8'h10;
  localparam logic [7:0]   ADDR_CURVE_1      = 8'h11;
  localparam logic [7:0]   ADDR_CURVE_2      = 8'h12;
  localparam logic [7:0]   ADDR_CURVE_3      = 8'h13;
  localparam logic [7:0]   ADDR_BLOCKS       = 8'h20;
  localparam logic [7:0]   ADDR_BLOCK_CYCLES = 8'h21;

  localparam logic [2:0]   STRIPE_RESET      = 3'd0;
  localparam logic [9:0]   ROWS_RESET        = 10'd1;
  localparam logic         FIRST_RESET       = 1'b1;
  localparam logic [9:0]   NOISE_RESET       = 10'd16;
  localparam logic [127:0] CURVE_RESET       = 128'h00040810_18203040_50607080_90A0B0C0;

  // Configuration sent to the core, curve down to stripe
  localparam int           CONFIG_WIDTH      = 128 + 10 + 1 + 10 + 3;
  localparam int           STATUS_WIDTH      = 32;

  // ==========================================================================
  // Reset views of the other domain
  // ==========================================================================

  logic core_reset_seen_n;
  logic ring_reset_seen_n;

  // Reads as out of reset during the ring reset, so a ring reset alone does
  // not resend the reset values as if the core had been reset
  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_local),
    .d     (rst_core_n_local),
    .q     (core_reset_seen_n)
  );

  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_ring_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n_local),
    .d     (rst_ring_n_local),
    .q     (ring_reset_seen_n)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  tnr_ring_hop #(
    .TAKE_BROADCAST (1'b1)
  ) u_hop (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n_local),
    .rst_pin_n      (rst_ring_n),
    .test_mode      (test_mode),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [2:0]   stripe_q;
  logic [9:0]   rows_q;
  logic         first_frame_q;
  logic [9:0]   noise_init_q;
  logic [127:0] curve_q;
  logic         regs_clk;

  tnr_clock_gate u_cg_regs (
    .clk     (clk_ring),
    .en      (reg_write | ~rst_ring_n_local),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!rst_ring_n_local) begin
      stripe_q      <= STRIPE_RESET;
      rows_q        <= ROWS_RESET;
      first_frame_q <= FIRST_RESET;
      noise_init_q  <= NOISE_RESET;
      curve_q       <= CURVE_RESET;
    end else if (reg_write) begin
      case (reg_address)
        ADDR_STRIPE:     stripe_q         <= reg_write_data[2:0];
        ADDR_ROWS:       rows_q           <= reg_write_data[9:0];
        ADDR_FLAGS:      first_frame_q    <= reg_write_data[0];
        ADDR_NOISE_INIT: noise_init_q     <= reg_write_data[9:0];
        ADDR_CURVE_0:    curve_q[31:0]    <= reg_write_data;
        ADDR_CURVE_1:    curve_q[63:32]   <= reg_write_data;
        ADDR_CURVE_2:    curve_q[95:64]   <= reg_write_data;
        ADDR_CURVE_3:    curve_q[127:96]  <= reg_write_data;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================

  logic                    config_write;
  logic                    config_dirty_q;
  logic                    config_take;
  logic                    config_event;
  logic [CONFIG_WIDTH-1:0] config_data;

  always_comb begin
    case (reg_address)
      ADDR_STRIPE,
      ADDR_ROWS,
      ADDR_FLAGS,
      ADDR_NOISE_INIT,
      ADDR_CURVE_0,
      ADDR_CURVE_1,
      ADDR_CURVE_2,
      ADDR_CURVE_3: config_write = reg_write;
      default:      config_write = 1'b0;
    endcase
  end

  // The core loses its copy in a core reset, so the registers are sent
  // again once the core is back
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local) begin
      config_dirty_q <= 1'b0;
    end else begin
      config_dirty_q <= (config_dirty_q & ~config_take) | config_write | ~core_reset_seen_n;
    end
  end

  tnr_toggle_transfer #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config (
    .scan_en        (scan_en),
    .clk_send       (clk_ring),
    .rst_send_n     (rst_ring_n_local),
    .send_request   (config_dirty_q),
    .send_data      ({curve_q, noise_init_q, first_frame_q, rows_q, stripe_q}),
    .send_take      (config_take),
    .clk_receive    (clk_core),
    .rst_receive_n  (rst_core_n_local),
    .sender_reset_n (ring_reset_seen_n),
    .receive_event  (config_event),
    .receive_data   (config_data)
  );

  // Core copy returns to reset values in a ring reset, without an event
  logic config_clk;

  tnr_clock_gate u_cg_config (
    .clk     (clk_core),
    .en      (config_event | ~ring_reset_seen_n | ~rst_core_n_local),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_core_n_local || !ring_reset_seen_n) begin
      cfg_stripe      <= STRIPE_RESET;
      cfg_rows        <= ROWS_RESET;
      cfg_first_frame <= FIRST_RESET;
      cfg_noise_init  <= NOISE_RESET;
      cfg_curve       <= CURVE_RESET;
    end else if (config_event) begin
      {cfg_curve, cfg_noise_init, cfg_first_frame, cfg_rows, cfg_stripe} <= config_data;
    end
  end

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  logic                    status_pending_q;
  logic [STATUS_WIDTH-1:0] status_q;
  logic                    status_take;
  logic                    status_event;
  logic [STATUS_WIDTH-1:0] status_data;
  logic                    status_clk;
  logic [15:0]             blocks_q;
  logic [15:0]             block_cycles_q;
  logic                    counts_clk;

  tnr_clock_gate u_cg_status (
    .clk     (clk_core),
    .en      (stat_update | ~rst_core_n_local),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= {stat_block_cycles, stat_blocks};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      status_pending_q <= 1'b0;
    end else begin
      status_pending_q <= (status_pending_q & ~status_take) | stat_update;
    end
  end

  tnr_toggle_transfer #(
    .WIDTH (STATUS_WIDTH)
  ) u_status (
    .scan_en        (scan_en),
    .clk_send       (clk_core),
    .rst_send_n     (rst_core_n_local),
    .send_request   (status_pending_q),
    .send_data      (status_q),
    .send_take      (status_take),
    .clk_receive    (clk_ring),
    .rst_receive_n  (rst_ring_n_local),
    .sender_reset_n (core_reset_seen_n),
    .receive_event  (status_event),
    .receive_data   (status_data)
  );

  tnr_clock_gate u_cg_counts (
    .clk     (clk_ring),
    .en      (status_event | ~rst_ring_n_local),
    .scan_en (scan_en),
    .gclk    (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!rst_ring_n_local) begin
      blocks_q       <= 16'd0;
      block_cycles_q <= 16'd0;
    end else begin
      {block_cycles_q, blocks_q} <= status_data;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    case (reg_address)
      ADDR_ID:           reg_read_data = ID_VALUE;
      ADDR_STRIPE:       reg_read_data = {29'd0, stripe_q};
      ADDR_ROWS:         reg_read_data = {22'd0, rows_q};
      ADDR_FLAGS:        reg_read_data = {31'd0, first_frame_q};
      ADDR_NOISE_INIT:   reg_read_data = {22'd0, noise_init_q};
      ADDR_CURVE_0:      reg_read_data = curve_q[31:0];
      ADDR_CURVE_1:      reg_read_data = curve_q[63:32];
      ADDR_CURVE_2:      reg_read_data = curve_q[95:64];
      ADDR_CURVE_3:      reg_read_data = curve_q[127:96];
      ADDR_BLOCKS:       reg_read_data = {16'd0, blocks_q};
      ADDR_BLOCK_CYCLES: reg_read_data = {16'd0, block_cycles_q};
      default:           reg_read_data = 32'd0;
    endcase
  end

endmodule
