// ----------------------------------------------------------------------------
// tnr_ring_root.sv : ring node 0, top registers, frame control
// ----------------------------------------------------------------------------

module tnr_ring_root (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_ring_n_local,
  input  logic        clk_core,
  input  logic        rst_core_n_local,
  input  logic        scan_en,
  input  logic        test_mode,

  // external ring, clk_ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_irq,

  // engine chain, clk_ring
  output logic        chain_out_valid,
  output logic [7:0]  chain_out_data,
  input  logic        chain_in_valid,
  input  logic [7:0]  chain_in_data,

  // frame control, clk_core
  output logic        frame_start,
  input  logic [3:0]  column_done,
  input  logic        writes_idle,
  input  logic        resp_err,
  output logic [39:7] cfg_cur_base,
  output logic [39:7] cfg_ref_base,
  output logic [39:7] cfg_out_base
);

  localparam logic [31:0] ID_VALUE     = 32'h544E_5201;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CTRL    = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_CUR_LO  = 8'h04;
  localparam logic [7:0]  ADDR_CUR_HI  = 8'h05;
  localparam logic [7:0]  ADDR_REF_LO  = 8'h06;
  localparam logic [7:0]  ADDR_REF_HI  = 8'h07;
  localparam logic [7:0]  ADDR_OUT_LO  = 8'h08;
  localparam logic [7:0]  ADDR_OUT_HI  = 8'h09;
  localparam logic [7:0]  ADDR_CYCLES  = 8'h0B;

  // START reaches the core this many ring cycles after its write or after
  // the running frame's end, so that engine writes sent before it have
  // crossed in every engine first
  localparam int          START_DELAY  = 64;

  // Frame configuration as carried with START
  localparam int          CONFIG_WIDTH = 3 * 33;
  // Frame report of cycles, resp_err and done
  localparam int          REPORT_WIDTH = 32 + 2;

  // ==========================================================================
  // Reset views of the other domain
  // ==========================================================================

  logic core_reset_seen_n;
  logic ring_reset_seen_n;

  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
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
  // Ring node and return path
  // ==========================================================================

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  tnr_ring_hop #(
    .TAKE_BROADCAST (1'b0)
  ) u_hop (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n_local),
    .rst_pin_n      (rst_ring_n),
    .test_mode      (test_mode),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (chain_out_valid),
    .out_data       (chain_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= chain_in_data;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        irq_enable_q;
  logic [39:7] cur_base_q;
  logic [39:7] ref_base_q;
  logic [39:7] out_base_q;
  logic        regs_clk;

  tnr_clock_gate u_cg_regs (
    .clk     (clk_ring),
    .en      (reg_write | ~rst_ring_n_local),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!rst_ring_n_local) begin
      irq_enable_q  <= 1'b0;
      cur_base_q    <= '0;
      ref_base_q    <= '0;
      out_base_q    <= '0;
    end else if (reg_write) begin
      case (reg_address)
        ADDR_CTRL:   irq_enable_q       <= reg_write_data[1];
        ADDR_CUR_LO: cur_base_q[31:7]   <= reg_write_data[31:7];
        ADDR_CUR_HI: cur_base_q[39:32]  <= reg_write_data[7:0];
        ADDR_REF_LO: ref_base_q[31:7]   <= reg_write_data[31:7];
        ADDR_REF_HI: ref_base_q[39:32]  <= reg_write_data[7:0];
        ADDR_OUT_LO: out_base_q[31:7]   <= reg_write_data[31:7];
        ADDR_OUT_HI: out_base_q[39:32]  <= reg_write_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // START command
  // ==========================================================================

  logic                    start_write;
  logic                    start_wait_q;
  logic [5:0]              start_count_q;
  logic                    start_request_q;
  logic                    start_unseen_q;
  logic                    start_take;
  logic                    busy_sync;
  logic                    core_idle;
  logic [CONFIG_WIDTH-1:0] start_config;

  assign start_write = reg_write & (reg_address == ADDR_CTRL) & reg_write_data[0];
  assign core_idle   = ~busy_sync & ~start_unseen_q;

  // The delay runs only while the core is idle, so a START queued during a
  // frame waits for its end and then for the delay. Ring writes sent before
  // that frame ended reach every engine's core first, and the frame takes
  // the bases of the moment it is passed on. A further START before this
  // one has been passed on merges with it and restarts the delay. A START
  // written while the core is in reset is dropped, and so is one still
  // waiting when a core reset begins.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local || !core_reset_seen_n) begin
      start_wait_q    <= 1'b0;
      start_count_q   <= 6'd0;
      start_request_q <= 1'b0;
      start_unseen_q  <= 1'b0;
    end else begin
      if (start_write) begin
        start_wait_q  <= 1'b1;
        start_count_q <= 6'd0;
      end else if (start_wait_q && core_idle) begin
        start_count_q <= start_count_q + 6'd1;
        if (start_count_q == 6'(START_DELAY - 1)) begin
          start_wait_q <= 1'b0;
        end
      end else begin
        start_count_q <= 6'd0;
      end

      if (start_take) begin
        start_request_q <= 1'b0;
      end else if (start_write) begin
        start_request_q <= 1'b0;
      end else if (start_wait_q && core_idle && start_count_q == 6'(START_DELAY - 1)) begin
        start_request_q <= 1'b1;
      end

      if (start_take) begin
        start_unseen_q <= 1'b1;
      end else if (busy_sync) begin
        start_unseen_q <= 1'b0;
      end
    end
  end

  assign start_config = {out_base_q, ref_base_q, cur_base_q};

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic                    start_event;
  logic [CONFIG_WIDTH-1:0] start_data;
  logic                    report_request;
  logic                    report_take;
  logic [REPORT_WIDTH-1:0] report_send;
  logic                    report_event;
  logic [REPORT_WIDTH-1:0] report_data;
  logic                    busy_q;

  tnr_toggle_transfer #(
    .WIDTH (CONFIG_WIDTH)
  ) u_start (
    .scan_en        (scan_en),
    .clk_send       (clk_ring),
    .rst_send_n     (rst_ring_n_local),
    .send_request   (start_request_q),
    .send_data      (start_config),
    .send_take      (start_take),
    .clk_receive    (clk_core),
    .rst_receive_n  (rst_core_n_local),
    .sender_reset_n (ring_reset_seen_n),
    .receive_event  (start_event),
    .receive_data   (start_data)
  );

  tnr_toggle_transfer #(
    .WIDTH (REPORT_WIDTH)
  ) u_report (
    .scan_en        (scan_en),
    .clk_send       (clk_core),
    .rst_send_n     (rst_core_n_local),
    .send_request   (report_request),
    .send_data      (report_send),
    .send_take      (report_take),
    .clk_receive    (clk_ring),
    .rst_receive_n  (rst_ring_n_local),
    .sender_reset_n (core_reset_seen_n),
    .receive_event  (report_event),
    .receive_data   (report_data)
  );

  // BUSY level
  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_busy (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_local),
    .d     (busy_q),
    .q     (busy_sync)
  );

  // ==========================================================================
  // Status registers
  // ==========================================================================

  logic        done_q;
  logic        resp_err_q;
  logic [31:0] frame_cycles_q;
  logic        busy;
  logic        status_write;

  assign busy         = busy_sync | start_wait_q | start_request_q | start_unseen_q;
  assign status_write = reg_write & (reg_address == ADDR_STATUS);

  // A report wins over a clearing write in the same cycle
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local) begin
      done_q     <= 1'b0;
      resp_err_q <= 1'b0;
    end else begin
      if (report_event && report_data[0]) begin
        done_q <= 1'b1;
      end else if (status_write && reg_write_data[1]) begin
        done_q <= 1'b0;
      end

      if (report_event && report_data[1]) begin
        resp_err_q <= 1'b1;
      end else if (status_write && reg_write_data[2]) begin
        resp_err_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local) begin
      frame_cycles_q <= 32'd0;
    end else if (report_event && report_data[0]) begin
      frame_cycles_q <= report_data[33:2];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_local) begin
      ring_irq <= 1'b0;
    end else begin
      ring_irq <= done_q & irq_enable_q;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    case (reg_address)
      ADDR_ID:     reg_read_data = ID_VALUE;
      ADDR_CTRL:   reg_read_data = {30'd0, irq_enable_q, 1'b0};
      ADDR_STATUS: reg_read_data = {29'd0, resp_err_q, done_q, busy};
      ADDR_CUR_LO: reg_read_data = {cur_base_q[31:7], 7'd0};
      ADDR_CUR_HI: reg_read_data = {24'd0, cur_base_q[39:32]};
      ADDR_REF_LO: reg_read_data = {ref_base_q[31:7], 7'd0};
      ADDR_REF_HI: reg_read_data = {24'd0, ref_base_q[39:32]};
      ADDR_OUT_LO: reg_read_data = {out_base_q[31:7], 7'd0};
      ADDR_OUT_HI: reg_read_data = {24'd0, out_base_q[39:32]};
      ADDR_CYCLES: reg_read_data = frame_cycles_q;
      default:     reg_read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Frame control, clk_core
  // ==========================================================================

  logic [3:0]              column_done_q;
  logic                    writes_idle_q;
  logic                    resp_err_in_q;
  logic                    start_pending_q;
  logic                    launch_q;
  logic                    running_q;
  logic [3:0]              done_seen_q;
  logic                    all_done_q;
  logic                    finish_q;
  logic                    finished_q;
  logic [15:0]             cycles_low_q;
  logic [15:0]             cycles_high_q;
  logic                    cycles_carry_q;
  logic                    cycles_full_q;
  logic                    cycles_count;
  logic [31:0]             last_cycles_q;
  logic                    report_done_q;
  logic                    report_err_q;
  logic                    launch;
  logic                    finish;
  logic [CONFIG_WIDTH-1:0] next_config_q;
  logic                    next_clk;
  logic                    config_clk;

  // Port capture
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      column_done_q <= 4'd0;
      writes_idle_q <= 1'b0;
      resp_err_in_q <= 1'b0;
    end else begin
      column_done_q <= column_done;
      writes_idle_q <= writes_idle;
      resp_err_in_q <= resp_err;
    end
  end

  assign launch = start_pending_q & ~running_q & writes_idle_q;
  assign finish = running_q & all_done_q;

  // Configuration of the pending START
  tnr_clock_gate u_cg_next (
    .clk     (clk_core),
    .en      (start_event | ~rst_core_n_local),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_config_q <= start_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      start_pending_q <= 1'b0;
    end else if (start_event) begin
      start_pending_q <= 1'b1;
    end else if (launch) begin
      start_pending_q <= 1'b0;
    end
  end

  // Frame start and done. A column reports once a frame, after its last
  // tile has been counted by the write master, and the frame ends when all
  // four have reported and no write is open. The start to the slices has
  // an output register of its own, which can sit apart from this logic.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      launch_q    <= 1'b0;
      frame_start <= 1'b0;
      running_q   <= 1'b0;
      done_seen_q <= 4'd0;
      all_done_q  <= 1'b0;
      finish_q    <= 1'b0;
      finished_q  <= 1'b0;
    end else begin
      launch_q    <= launch;
      frame_start <= launch_q;
      all_done_q  <= running_q & ~launch_q & (&done_seen_q) & writes_idle_q;
      finish_q    <= finish;
      finished_q  <= finish_q;
      if (launch_q) begin
        done_seen_q <= 4'd0;
      end else begin
        done_seen_q <= done_seen_q | column_done_q;
      end
      if (launch) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end
    end
  end

  // Cycles from the frame start, held at the limit. A carry out of the low
  // half reaches the high half a cycle later, so the count is read two
  // cycles after the frame has ended. No carry is on its way while the low
  // half is at FFFE, where the limit is found a cycle ahead.
  assign cycles_count = running_q & ~cycles_full_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local || launch_q) begin
      cycles_low_q   <= 16'd0;
      cycles_high_q  <= 16'd0;
      cycles_carry_q <= 1'b0;
      cycles_full_q  <= 1'b0;
    end else begin
      cycles_carry_q <= cycles_count & (&cycles_low_q);
      cycles_high_q  <= cycles_high_q + 16'(cycles_carry_q);
      if (cycles_count) begin
        cycles_low_q  <= cycles_low_q + 16'd1;
        cycles_full_q <= (&cycles_high_q) & (cycles_low_q == 16'hFFFE);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= start_pending_q | start_event | (running_q & ~finish);
    end
  end

  // Frame configuration, held through the frame
  tnr_clock_gate u_cg_config (
    .clk     (clk_core),
    .en      (launch | ~rst_core_n_local),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  logic [39:7] frame_cur_base_q;
  logic [39:7] frame_ref_base_q;
  logic [39:7] frame_out_base_q;

  always_ff @(posedge config_clk) begin
    if (!rst_core_n_local) begin
      frame_cur_base_q <= '0;
      frame_ref_base_q <= '0;
      frame_out_base_q <= '0;
    end else begin
      frame_cur_base_q <= next_config_q[32:0];
      frame_ref_base_q <= next_config_q[65:33];
      frame_out_base_q <= next_config_q[98:66];
    end
  end

  assign cfg_cur_base = frame_cur_base_q;
  assign cfg_ref_base = frame_ref_base_q;
  assign cfg_out_base = frame_out_base_q;

  // Done with the cycle count, and response errors
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_local) begin
      last_cycles_q <= 32'd0;
      report_done_q <= 1'b0;
      report_err_q  <= 1'b0;
    end else begin
      if (finished_q) begin
        last_cycles_q <= {cycles_high_q, cycles_low_q};
      end

      if (finished_q) begin
        report_done_q <= 1'b1;
      end else if (report_take) begin
        report_done_q <= 1'b0;
      end

      if (resp_err_in_q) begin
        report_err_q <= 1'b1;
      end else if (report_take) begin
        report_err_q <= 1'b0;
      end
    end
  end

  assign report_request = report_done_q | report_err_q;
  assign report_send    = {last_cycles_q, report_err_q, report_done_q};

endmodule
