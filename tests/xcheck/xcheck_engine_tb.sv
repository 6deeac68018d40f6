// ----------------------------------------------------------------------------
// xcheck_engine_tb.sv : engine control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_engine_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int START_DELAY       = 64;
  localparam int FRAME_TIMEOUT     = 40000;

  // Reference tiles of a searching frame in stripe 0, one block row
  localparam int REFERENCE_TILES   = 124;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.4705 clk_core = ~clk_core;

  // clk_ring is asynchronous to clk_core, so it starts off phase
  initial begin
    #1.3;
    forever #5 clk_ring = ~clk_ring;
  end

  // Registers start unknown; both resets are asserted from the first instant
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         req_valid;
  logic [1:0]   req_kind;
  logic         req_ready = 1'b0;
  logic         win_valid = 1'b0;
  logic [127:0] win_data  = '0;
  logic         win_last  = 1'b0;
  logic         win_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_ready = 1'b0;
  logic         seam_in_ready;
  logic         seam_out_valid;
  logic [63:0]  seam_out_data;
  logic         seam_out_ready = 1'b0;
  logic         ctl_frame_start = 1'b0;
  logic         ctl_frame_done;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  tnr_engine dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_ready       (req_ready),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .win_last        (win_last),
    .win_ready       (win_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_ready       (out_ready),
    .seam_in_valid   (1'b0),
    .seam_in_data    (64'd0),
    .seam_in_ready   (seam_in_ready),
    .seam_out_valid  (seam_out_valid),
    .seam_out_data   (seam_out_data),
    .seam_out_ready  (seam_out_ready),
    .ctl_frame_start (ctl_frame_start),
    .ctl_frame_done  (ctl_frame_done),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_cycles = 0;
  int core_cycles_checked = 0;
  int ring_cycles_checked = 0;

  task automatic check(string name, logic [7:0] value, int cycle);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (unknown_cycles <= 20)
        $display("xcheck: %s is %b in cycle %0d after its reset", name, value, cycle);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      check("req_valid", req_valid, core_cycles_checked);
      check("req_kind", req_kind, core_cycles_checked);
      check("win_ready", win_ready, core_cycles_checked);
      check("out_valid", out_valid, core_cycles_checked);
      check("out_last", out_last, core_cycles_checked);
      check("seam_in_ready", seam_in_ready, core_cycles_checked);
      check("seam_out_valid", seam_out_valid, core_cycles_checked);
      check("ctl_frame_done", ctl_frame_done, core_cycles_checked);
      core_cycles_checked++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      check("ring_out_valid", ring_out_valid, ring_cycles_checked);
      ring_cycles_checked++;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Every accepted request is answered by one tile of eight words
  int tiles_owed = 0;
  int word = 0;
  int requests = 0;
  int reference_requests = 0;
  int outputs = 0;
  int frames_done = 0;

  // The top's side of the links is reset with the core, so a core reset
  // alone drops every tile still owed
  bit core_in_reset = 1'b0;

  always @(posedge clk_core) begin
    if (core_in_reset) begin
      tiles_owed = 0;
      word       = 0;
    end else if (core_checked) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        tiles_owed++;
        requests++;
        if (req_kind == 2'd1)
          reference_requests++;
      end
      if (win_valid && win_ready === 1'b1) begin
        word++;
        if (win_last) begin
          word = 0;
          tiles_owed--;
        end
      end
      if (out_valid === 1'b1 && out_ready)
        outputs++;
      if (ctl_frame_done === 1'b1)
        frames_done++;
    end
  end

  always @(negedge clk_core) begin
    if (core_in_reset) begin
      req_ready      <= 1'b0;
      out_ready      <= 1'b0;
      seam_out_ready <= 1'b0;
      win_valid      <= 1'b0;
    end else if (core_checked) begin
      req_ready      <= ($urandom_range(3) != 0);
      out_ready      <= ($urandom_range(3) != 0);
      seam_out_ready <= ($urandom_range(1) != 0);
      if (!win_valid || win_ready === 1'b1) begin
        win_valid <= (tiles_owed > 0 || (word != 0)) && ($urandom_range(3) != 0);
        win_data  <= {8'd0, 24'($urandom), $urandom, $urandom, $urandom};
        win_last  <= (word == 7);
      end
    end
  end

  // Ring write of one register: hop 0, so the engine's node takes it
  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] packet [7];
    packet = '{8'h00, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (packet[index]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (4) @(negedge clk_ring);
  endtask

  // The start follows a START write by the top's delay, which covers the
  // reach of a register write and the resend after a core reset. The next
  // step waits for done, as the top holds a START until the frame ends.
  int frame_references [4];
  int frame_index = 0;

  task automatic run_frame();
    int references_before;
    references_before = reference_requests;
    repeat (START_DELAY) @(posedge clk_ring);
    @(negedge clk_core);
    ctl_frame_start = 1'b1;
    @(negedge clk_core);
    ctl_frame_start = 1'b0;
    fork
      @(posedge clk_core iff ctl_frame_done === 1'b1);
      repeat (FRAME_TIMEOUT) @(posedge clk_core);
    join_any
    disable fork;
    repeat (40) @(posedge clk_core);
    frame_references[frame_index] = reference_requests - references_before;
    frame_index++;
  endtask

  // Each reset alone, for its minimum length
  task automatic core_reset_alone();
    @(negedge clk_core);
    core_in_reset = 1'b1;
    rst_core_n    = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_in_reset = 1'b0;
    repeat (40) @(posedge clk_core);
  endtask

  task automatic ring_reset_alone();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Both resets held for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        core_checked = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        ring_checked = 1'b1;
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join

    // A first frame, which passes through, then one that searches and
    // blends against it
    repeat (40) @(posedge clk_core);
    run_frame();
    ring_write(8'h03, 32'd0);
    run_frame();

    // A core reset alone keeps the ring registers, so the third frame
    // searches too; a ring reset alone restores first_frame for the fourth
    core_reset_alone();
    run_frame();
    ring_reset_alone();
    run_frame();

    $display("xcheck: %0d core and %0d ring cycles checked, %0d requests, %0d output words, %0d frames done",
             core_cycles_checked, ring_cycles_checked, requests, outputs, frames_done);
    $display("xcheck: reference tiles requested by frame: %0d %0d %0d %0d",
             frame_references[0], frame_references[1], frame_references[2], frame_references[3]);
    if (unknown_cycles != 0) begin
      $error("xcheck: %0d unknown control outputs", unknown_cycles);
      $display("XCHECK FAIL");
    end else if (frames_done != 4) begin
      $error("xcheck: %0d of 4 frames done", frames_done);
      $display("XCHECK FAIL");
    end else if (frame_references[0] != 0 || frame_references[1] != REFERENCE_TILES
                 || frame_references[2] != REFERENCE_TILES || frame_references[3] != 0) begin
      $error("xcheck: reference tiles by frame are not 0, %0d, %0d, 0", REFERENCE_TILES, REFERENCE_TILES);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
