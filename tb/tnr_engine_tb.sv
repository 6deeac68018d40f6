// ----------------------------------------------------------------------------
// tnr_engine_tb.sv : self-checking testbench of one engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tnr_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  MAX_ROWS          = 32;
  localparam int  TILES_PER_ROW     = 128;
  localparam int  BLOCKS_PER_ROW    = 120;
  localparam int  HALO_TILES        = 4;
  localparam int  TILE_WORDS        = 8;
  localparam int  FRAME_WORDS       = MAX_ROWS * TILES_PER_ROW * TILE_WORDS;
  localparam int  FRAME_STATES      = MAX_ROWS * TILES_PER_ROW;
  localparam int  PARAM_LINES       = 26;

  // 100 + 96 / BLEND_LANES at the engine's own default of 8 lanes
  localparam int  BLOCK_PERIOD      = 124;

  localparam int  CORE_RESET_EDGES  = 32;
  localparam int  RING_RESET_EDGES  = 8;

  // A write reaches the core within 8 clk_ring cycles of its last byte. Twice
  // that is waited before a frame start, so the phase of the clocks never matters.
  localparam int  CONFIG_SETTLE     = 16;

  // Reset synchronizer (2) and the longest reset pipeline through a gate (4)
  localparam int  CORE_RESET_ACTS   = 6;
  localparam int  RING_RESET_ACTS   = 3;

  localparam real RING_PERIOD_NS    = 10.0;

  // Core clock slower than the ring, for the settle time of its receiver
  localparam real SLOW_CORE_NS      = 60.0;
  localparam int  SLOW_RESET_EDGES  = 24;
  localparam int  SLOW_SETTLE       = 200;

  // The ring needs two cycles of its own to see a core reset end, so a
  // frame started this soon after it comes before the registers are sent again
  localparam int  EARLY_START       = 12;

  // Sequential code drives inputs this long after an edge, never on it
  localparam real CORE_DRIVE_NS     = 0.1;
  localparam real RING_DRIVE_NS     = 1.0;

  localparam int  WATCHDOG_CYCLES   = 200000;
  localparam int  CYCLE_LIMIT       = 30000000;
  localparam int  REPORT_LIMIT      = 8;
  localparam int  ERROR_LIMIT       = 60;

  // Engine registers
  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_STRIPE       = 8'h01;
  localparam logic [7:0]  REG_ROWS         = 8'h02;
  localparam logic [7:0]  REG_FLAGS        = 8'h03;
  localparam logic [7:0]  REG_NOISE_INIT   = 8'h04;
  localparam logic [7:0]  REG_CURVE_0      = 8'h10;
  localparam logic [7:0]  REG_BLOCKS       = 8'h20;
  localparam logic [7:0]  REG_BLOCK_CYCLES = 8'h21;

  localparam logic [31:0] ID_VALUE         = 32'h544E_4501;
  localparam logic [31:0] RESET_STRIPE     = 32'd0;
  localparam logic [31:0] RESET_ROWS       = 32'd1;
  localparam logic [31:0] RESET_FLAGS      = 32'd1;
  localparam logic [31:0] RESET_NOISE      = 32'd16;
  localparam logic [127:0] RESET_CURVE     = 128'h0004_0810_1820_3040_5060_7080_90A0_B0C0;

  // Ring commands
  localparam logic [7:0]  CMD_WRITE        = 8'h01;
  localparam logic [7:0]  CMD_READ         = 8'h02;
  localparam logic [7:0]  CMD_DONE         = 8'h80;
  localparam logic [7:0]  HOP_BROADCAST    = 8'hFF;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk_core        = 1'b0;
  logic         clk_ring        = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         rst_ring_n      = 1'b0;

  logic         req_valid;
  logic [1:0]   req_kind;
  logic         req_ready       = 1'b0;
  logic         win_valid       = 1'b0;
  logic [127:0] win_data        = '0;
  logic         win_last        = 1'b0;
  logic         win_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_ready       = 1'b0;
  logic         seam_in_valid   = 1'b0;
  logic [63:0]  seam_in_data    = '0;
  logic         seam_in_ready;
  logic         seam_out_valid;
  logic [63:0]  seam_out_data;
  logic         seam_out_ready  = 1'b0;
  logic         ctl_frame_start = 1'b0;
  logic         ctl_frame_done;
  logic         ring_in_valid   = 1'b0;
  logic [7:0]   ring_in_data    = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [15:0]  scan_in         = '0;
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
    .seam_in_valid   (seam_in_valid),
    .seam_in_data    (seam_in_data),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real period_ns    = 0.941;
  real core_high_ns = 0.470;
  real core_low_ns  = 0.471;
  int  core_cycle   = 0;
  int  ring_cycle   = 0;

  // Takes effect from the next half period
  task automatic set_core_period(input real ns);
    int period_ps;
    period_ps    = $rtoi(ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns  = (period_ps - period_ps / 2) / 1000.0;
  endtask

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    set_core_period(period_ns);
    forever begin
      #(core_low_ns);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // The ring clock starts at an odd phase, so the two clocks drift freely
  initial begin : ring_clock
    #(3.217);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors         = 0;
  int progress_cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // One stream per consumer, so the order of processes in a time step never matters
  logic [31:0] random_request   = 32'h1234_5671;
  logic [31:0] random_window    = 32'h2345_6782;
  logic [31:0] random_output    = 32'h3456_7893;
  logic [31:0] random_seam      = 32'h4567_89A4;
  logic [31:0] random_neighbour = 32'h5678_9AB5;
  logic [31:0] random_sequence  = 32'h6789_ABC6;
  logic [31:0] random_filler    = 32'h789A_BCD7;

  function automatic bit roll(inout logic [31:0] state, input int percent);
    state = next_random(state);
    return (state % 100) < percent;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    state = next_random(state);
    return low + int'(state % (high - low + 1));
  endfunction

  function automatic logic [127:0] filler_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      random_filler = next_random(random_filler);
      word[32 * part +: 32] = random_filler;
    end
    return word;
  endfunction

  function automatic logic [63:0] filler_message();
    logic [127:0] word;
    word = filler_word();
    return word[63:0];
  endfunction

  function automatic logic [7:0] filler_byte();
    logic [127:0] word;
    word = filler_word();
    return word[7:0];
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // memory latency: 0 none, 1 fixed, 2 uniform up to latency_cycles
  int latency_mode        = 0;
  int latency_cycles      = 0;
  int window_gap_pct      = 0;
  int request_ready_pct   = 100;
  int output_ready_pct    = 100;
  int output_stall_pct    = 0;
  int output_stall_max    = 0;
  int seam_ready_pct      = 100;
  int neighbour_delay_min = 0;
  int neighbour_delay_max = 0;
  int ring_gap_max        = 0;
  int start_gap_max       = 0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  params_mem    [0:PARAM_LINES-1];
  logic [127:0] current_mem   [0:FRAME_WORDS-1];
  logic [127:0] reference_mem [0:FRAME_WORDS-1];
  logic [127:0] expected_mem  [0:FRAME_WORDS-1];
  logic [63:0]  state_mem     [0:FRAME_STATES-1];

  // Parameters of the case last read
  int           case_rows;
  int           loaded_rows;
  int           case_frames;
  int           case_noise;
  int           case_stripe;
  logic [127:0] case_curve;

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic read_case(input string name);
    int first_column;
    for (int line = 0; line < PARAM_LINES; line++)
      params_mem[line] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, "params.hex"), params_mem);
    if (params_mem[PARAM_LINES - 1] === 32'hFFFF_FFFF)
      fail($sformatf("%s: params.hex is missing or short", name));
    case_rows    = int'(params_mem[0]);
    case_frames  = int'(params_mem[1]);
    case_noise   = int'(params_mem[2]);
    case_stripe  = int'(params_mem[3]);
    first_column = int'(signed'(params_mem[22]));
    for (int entry = 0; entry < 16; entry++)
      case_curve[8 * entry +: 8] = params_mem[4 + entry][7:0];
    if (case_rows < 1 || case_rows > MAX_ROWS) begin
      fail($sformatf("%s: %0d block rows, the bench holds 1 to %0d", name, case_rows, MAX_ROWS));
      case_rows = 1;
    end
    if (params_mem[20] != 0 || params_mem[21] != TILES_PER_ROW)
      fail($sformatf("%s: not a stripe case", name));
    if (case_stripe > 7 || first_column != 120 * case_stripe - HALO_TILES)
      fail($sformatf("%s: stripe %0d with first column %0d", name, case_stripe, first_column));
    if (case_noise > 1023)
      fail($sformatf("%s: NOISE_INIT %0d", name, case_noise));
  endtask

  // A word with bits 127:120 set never occurs in a tile, so it marks a short file
  task automatic load_words(input string path, input int words, ref logic [127:0] memory [0:FRAME_WORDS-1]);
    memory[words - 1] = {8'hFF, 120'h0};
    $readmemh(path, memory);
    if (memory[words - 1][127:120] != 8'h00)
      fail($sformatf("%s is missing or short", path));
  endtask

  // A frame taller than its case loads the rows that the case holds
  task automatic load_frame(input string name, input int frame, input bit first, input int rows);
    int words;
    read_case(name);
    loaded_rows = rows < case_rows ? rows : case_rows;
    words       = loaded_rows * TILES_PER_ROW * TILE_WORDS;
    load_words(case_file(name, $sformatf("frame%0d_in.hex", frame)), words, current_mem);
    if (!first) begin
      if (frame < 1 || frame >= case_frames)
        fail($sformatf("%s has no frame %0d with a reference", name, frame));
      load_words(case_file(name, $sformatf("frame%0d_out.hex", frame - 1)), words, reference_mem);
      load_words(case_file(name, $sformatf("frame%0d_out.hex", frame)), words, expected_mem);
      state_mem[loaded_rows * TILES_PER_ROW - 1] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh(case_file(name, $sformatf("frame%0d_state.hex", frame)), state_mem);
      if (state_mem[loaded_rows * TILES_PER_ROW - 1][63:38] != 0)
        fail($sformatf("%s: frame%0d_state.hex is missing or short", name, frame));
    end
  endtask

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================

  bit    frame_active       = 1'b0;
  bit    frame_first        = 1'b0;
  string frame_name         = "";
  int    frame_index        = 0;
  int    frame_rows         = 1;
  int    frame_data_rows    = 1;
  int    frame_check_rows   = 1;
  int    frame_stripe       = 0;
  int    frame_first_tile   = -4;
  int    frame_refs_per_row = 128;
  int    frames_started     = 0;
  int    frames_done        = 0;

  int    current_requests;
  int    reference_requests;
  int    output_words;
  int    output_mismatches;
  int    last_output_cycle;
  int    frame_start_cycle;
  int    frame_done_cycle;
  int    row_one_cycle;
  int    last_tile_cycle;
  bit    done_seen;

  real   steady_block_cycles  = 0.0;
  real   workload_block_cycles = 0.0;
  int    last_frame_cycles;
  int    last_frame_blocks;
  bit    last_frame_first;

  function automatic int frame_tiles();
    return BLOCKS_PER_ROW * frame_rows;
  endfunction

  function automatic int frame_references();
    return frame_first ? 0 : frame_rows * frame_refs_per_row;
  endfunction

  // ==========================================================================
  // Memory responder: request and window links
  // ==========================================================================

  int pending_kind  [$];
  int pending_index [$];
  int pending_due   [$];
  int window_word   = 0;

  function automatic int request_latency();
    case (latency_mode)
      1:       return latency_cycles;
      2:       return pick(random_window, 0, latency_cycles);
      default: return 0;
    endcase
  endfunction

  // Rows below the loaded ones repeat them
  function automatic logic [127:0] tile_word(input int kind, input int index, input int word);
    int row;
    int tile;
    if (kind == 0 && index < frame_tiles()) begin
      row  = index / BLOCKS_PER_ROW % frame_data_rows;
      tile = index % BLOCKS_PER_ROW;
      return current_mem[(row * TILES_PER_ROW + tile + HALO_TILES) * TILE_WORDS + word];
    end
    if (kind == 1 && index < frame_references()) begin
      row  = index / frame_refs_per_row % frame_data_rows;
      tile = frame_first_tile + index % frame_refs_per_row;
      return reference_mem[(row * TILES_PER_ROW + tile + HALO_TILES) * TILE_WORDS + word];
    end
    return '0;
  endfunction

  function automatic void accept_request(input logic [1:0] kind);
    int index;
    index = 0;
    if (!frame_active)
      fail($sformatf("tile request of kind %0d outside a frame", kind));
    else if (kind == 2'd0) begin
      if (current_requests >= frame_tiles())
        fail($sformatf("current tile request %0d beyond the frame's %0d", current_requests, frame_tiles()));
      index = current_requests;
      current_requests++;
    end else if (kind == 2'd1) begin
      if (frame_first)
        fail("reference tile request in a first frame");
      else if (reference_requests >= frame_references())
        fail($sformatf("reference tile request %0d beyond the frame's %0d", reference_requests, frame_references()));
      index = reference_requests;
      reference_requests++;
    end else
      fail($sformatf("tile request of kind %0d", kind));

    // Every accepted request is answered, so a bad one gets a tile of zeros
    pending_kind.push_back(int'(kind));
    pending_index.push_back(index);
    pending_due.push_back(core_cycle + request_latency());
  endfunction

  always @(posedge clk_core) begin : memory_model
    if (!rst_core_n) begin
      pending_kind.delete();
      pending_index.delete();
      pending_due.delete();
      window_word = 0;
      win_valid  <= 1'b0;
      win_last   <= 1'b0;
      win_data   <= filler_word();
      req_ready  <= roll(random_request, request_ready_pct);
    end else begin
      // word moved
      if (win_valid && win_ready === 1'b1) begin
        progress_cycle = core_cycle;
        if (window_word == TILE_WORDS - 1) begin
          void'(pending_kind.pop_front());
          void'(pending_index.pop_front());
          void'(pending_due.pop_front());
          window_word = 0;
        end else
          window_word++;
      end

      // request accepted
      if (req_valid === 1'b1 && req_ready) begin
        progress_cycle = core_cycle;
        accept_request(req_kind);
      end
      req_ready <= roll(random_request, request_ready_pct);

      // next window word
      if (win_valid && win_ready !== 1'b1) begin
      end else if (pending_kind.size() > 0 && pending_due[0] <= core_cycle &&
                   !roll(random_window, window_gap_pct)) begin
        win_valid <= 1'b1;
        win_data  <= tile_word(pending_kind[0], pending_index[0], window_word);
        win_last  <= (window_word == TILE_WORDS - 1);
      end else begin
        win_valid <= 1'b0;
        win_last  <= 1'b0;
        win_data  <= filler_word();
      end
    end
  end

  // ==========================================================================
  // Output link and frame done
  // ==========================================================================

  int output_stall_left = 0;

  task automatic check_output_word();
    int tile;
    int word;
    int row;
    int column;
    bit checked;
    logic [127:0] expected;
    tile   = output_words / TILE_WORDS;
    word   = output_words % TILE_WORDS;
    row    = tile / BLOCKS_PER_ROW;
    column = tile % BLOCKS_PER_ROW;
    checked  = frame_first || row < frame_check_rows;
    expected = '0;
    if (frame_first)
      expected = current_mem[(row % frame_data_rows * TILES_PER_ROW + column + HALO_TILES) * TILE_WORDS + word];
    else if (checked)
      expected = expected_mem[(row * TILES_PER_ROW + column + HALO_TILES) * TILE_WORDS + word];
    if (checked && out_data !== expected) begin
      output_mismatches++;
      if (output_mismatches <= REPORT_LIMIT)
        fail($sformatf("%s frame %0d: tile r %0d c %0d word %0d expected %032h got %032h",
                       frame_name, frame_index, row, column, word, expected, out_data));
    end
    if (out_last !== (word == TILE_WORDS - 1))
      fail($sformatf("%s frame %0d: out_last %b on tile r %0d c %0d word %0d",
                     frame_name, frame_index, out_last, row, column, word));
    if (word == 0 && row == 1 && column == 0)
      row_one_cycle = core_cycle;
    if (word == 0 && tile == frame_tiles() - 1)
      last_tile_cycle = core_cycle;
    output_words++;
    last_output_cycle = core_cycle;
  endtask

  task automatic finish_frame();
    frame_active     = 1'b0;
    done_seen        = 1'b1;
    frame_done_cycle = core_cycle;
    frames_done++;
    if (output_words != frame_tiles() * TILE_WORDS)
      fail($sformatf("%s frame %0d: ctl_frame_done after %0d of %0d output words",
                     frame_name, frame_index, output_words, frame_tiles() * TILE_WORDS));
    else if (core_cycle != last_output_cycle + 1)
      fail($sformatf("%s frame %0d: ctl_frame_done %0d cycles after the last word, not 1",
                     frame_name, frame_index, core_cycle - last_output_cycle));
    if (current_requests != frame_tiles())
      fail($sformatf("%s frame %0d: %0d current tile requests, expected %0d",
                     frame_name, frame_index, current_requests, frame_tiles()));
    if (reference_requests != frame_references())
      fail($sformatf("%s frame %0d: %0d reference tile requests, expected %0d",
                     frame_name, frame_index, reference_requests, frame_references()));
    if (pending_kind.size() != 0)
      fail($sformatf("%s frame %0d: %0d requested tiles still unsent at done",
                     frame_name, frame_index, pending_kind.size()));

    // steady state from the first tile of block row 1 to the last tile
    steady_block_cycles = 0.0;
    if (frame_rows >= 2 && !frame_first)
      steady_block_cycles = real'(last_tile_cycle - row_one_cycle) /
                            real'(BLOCKS_PER_ROW * (frame_rows - 1) - 1);
    last_frame_cycles = frame_done_cycle - frame_start_cycle;
    last_frame_blocks = frame_tiles();
    last_frame_first  = frame_first;
  endtask

  always @(posedge clk_core) begin : output_check
    if (rst_core_n) begin
      if (out_valid === 1'b1 && out_ready) begin
        progress_cycle = core_cycle;
        if (!frame_active)
          fail("output word outside a frame");
        else if (output_words >= frame_tiles() * TILE_WORDS)
          fail($sformatf("%s frame %0d: output word beyond the frame's %0d tiles",
                         frame_name, frame_index, frame_tiles()));
        else
          check_output_word();
      end
      if (ctl_frame_done === 1'b1) begin
        if (!frame_active)
          fail("ctl_frame_done outside a frame");
        else
          finish_frame();
      end
    end

    // back-pressure
    if (output_stall_left > 0) begin
      output_stall_left--;
      out_ready <= 1'b0;
    end else if (roll(random_output, output_stall_pct)) begin
      output_stall_left = pick(random_output, 1, output_stall_max);
      out_ready <= 1'b0;
    end else
      out_ready <= roll(random_output, output_ready_pct);
  end

  // ==========================================================================
  // Seam neighbours
  // ==========================================================================

  bit          seam_frame      = 1'b0;
  bit          seam_first      = 1'b0;
  int          seam_rows       = 1;
  int          seam_data_rows  = 1;
  int          seam_check_rows = 1;
  int          seam_stripe     = 0;
  bit          dut_sent        [MAX_ROWS][2][2];
  int          seam_out_count  = 0;
  int          seam_in_count   = 0;
  int          seam_mismatches;
  int          seam_late;

  int          left_due   [$];
  logic [63:0] left_data  [$];
  int          right_due  [$];
  logic [63:0] right_data [$];
  int          left_last_due;
  int          right_last_due;
  bit          seam_from_left;

  function automatic logic [63:0] seam_message(input int row, input bit direction, input bit index,
                                               input logic [63:0] state);
    logic [9:0] row_bits;
    row_bits = row[9:0];
    return {4'h0, row_bits, index, direction, 10'h000, state[37:0]};
  endfunction

  function automatic string state_text(input logic [37:0] state);
    return $sformatf("dx %0d dy %0d cost %0d noise %0d", signed'(state[6:0]), signed'(state[11:7]),
                     state[27:12], state[37:28]);
  endfunction

  // Neighbour row r of one side, released no earlier than a real neighbour
  // could send it. The earliest release comes almost two block rows ahead of
  // the need, so only a delay of about two rows or more makes the engine wait.
  // Rows below the loaded ones carry zero states, which nothing compares.
  function automatic void release_neighbour(input bit left, input int row);
    int          due;
    int          line;
    logic [63:0] state;
    if (row >= seam_rows)
      return;
    if (left && seam_stripe == 0)
      return;
    if (!left && seam_stripe == 7)
      return;
    due = core_cycle + pick(random_neighbour, neighbour_delay_min, neighbour_delay_max);
    if (left) begin
      if (due < left_last_due)
        due = left_last_due;
      left_last_due = due;
      line = row * TILES_PER_ROW + HALO_TILES - 2;
      for (int index = 0; index < 2; index++) begin
        state = row < seam_data_rows ? state_mem[line + index] : '0;
        left_due.push_back(due);
        left_data.push_back(seam_message(row, 1'b1, index[0], state));
      end
    end else begin
      if (due < right_last_due)
        due = right_last_due;
      right_last_due = due;
      line = row * TILES_PER_ROW + HALO_TILES + BLOCKS_PER_ROW;
      for (int index = 0; index < 2; index++) begin
        state = row < seam_data_rows ? state_mem[line + index] : '0;
        right_due.push_back(due);
        right_data.push_back(seam_message(row, 1'b0, index[0], state));
      end
    end
  endfunction

  function automatic void seam_clear();
    left_due.delete();
    left_data.delete();
    right_due.delete();
    right_data.delete();
    left_last_due  = 0;
    right_last_due = 0;
  endfunction

  function automatic void seam_begin_frame();
    seam_clear();
    seam_frame      = 1'b1;
    seam_first      = frame_first;
    seam_rows       = frame_rows;
    seam_data_rows  = frame_data_rows;
    seam_check_rows = frame_check_rows;
    seam_stripe     = frame_stripe;
    seam_mismatches = 0;
    seam_out_count  = 0;
    seam_in_count   = 0;
    seam_late       = 0;
    for (int row = 0; row < MAX_ROWS; row++)
      for (int direction = 0; direction < 2; direction++)
        for (int index = 0; index < 2; index++)
          dut_sent[row][direction][index] = 1'b0;
    if (!frame_first) begin
      release_neighbour(1'b1, 0);
      release_neighbour(1'b0, 0);
    end
  endfunction

  function automatic void check_seam_out(input logic [63:0] message);
    bit   direction;
    bit   index;
    int   row;
    int   column;
    logic [63:0] expected;
    direction = message[48];
    index     = message[49];
    row       = int'(message[59:50]);
    seam_out_count++;
    if (!seam_frame)
      fail($sformatf("seam message %016h outside a frame", message));
    else if (seam_first)
      fail($sformatf("seam message %016h in a first frame, which makes no search", message));
    else if (message[63:60] != 4'h0)
      fail($sformatf("seam message %016h with reserved bits set", message));
    else if (row >= seam_rows)
      fail($sformatf("seam message %016h for row %0d of %0d", message, row, seam_rows));
    else if (row >= MAX_ROWS)
      fail($sformatf("seam message %016h for row %0d, beyond the %0d rows the bench tracks",
                     message, row, MAX_ROWS));
    else if (dut_sent[row][direction][index])
      fail($sformatf("seam message %016h sent twice", message));
    else begin
      column   = direction ? BLOCKS_PER_ROW - 2 + int'(index) : int'(index);
      expected = state_mem[row * TILES_PER_ROW + column + HALO_TILES];
      if (row < seam_check_rows && message[37:0] !== expected[37:0]) begin
        seam_mismatches++;
        if (seam_mismatches <= REPORT_LIMIT)
          fail($sformatf("%s frame %0d: seam message of block r %0d c %0d carries %s, expected %s",
                         frame_name, frame_index, row, column, state_text(message[37:0]),
                         state_text(expected[37:0])));
      end
      dut_sent[row][direction][index] = 1'b1;

      // a leftward pair frees the left neighbour's next row, a rightward pair the right one's
      if (dut_sent[row][direction][0] && dut_sent[row][direction][1])
        release_neighbour(!direction, row + 1);
    end
  endfunction

  // Messages the engine still owes its neighbours
  function automatic int seam_missing();
    int missing;
    missing = 0;
    if (!seam_frame || seam_first)
      return 0;
    for (int row = 0; row < seam_rows && row < MAX_ROWS; row++)
      for (int index = 0; index < 2; index++) begin
        if (seam_stripe > 0 && !dut_sent[row][0][index])
          missing++;
        if (seam_stripe < 7 && !dut_sent[row][1][index])
          missing++;
      end
    return missing;
  endfunction

  // A neighbour message counts as late once the engine has sent the tile
  // blended in the period before the block that needs it
  function automatic bit seam_message_late(input logic [63:0] message);
    int row;
    row = int'(message[59:50]);
    if (message[48])
      return output_words >= (row * BLOCKS_PER_ROW + BLOCKS_PER_ROW - 1) * TILE_WORDS;
    return output_words >= ((row + 1) * BLOCKS_PER_ROW + BLOCKS_PER_ROW - 2) * TILE_WORDS;
  endfunction

  always @(posedge clk_core) begin : seam_model
    bit left_ready;
    bit right_ready;
    if (!rst_core_n) begin
      seam_clear();
      seam_frame     = 1'b0;
      seam_in_valid <= 1'b0;
      seam_in_data  <= filler_message();
      seam_out_ready <= roll(random_seam, seam_ready_pct);
    end else begin
      if (seam_out_valid === 1'b1 && seam_out_ready) begin
        progress_cycle = core_cycle;
        check_seam_out(seam_out_data);
      end
      seam_out_ready <= roll(random_seam, seam_ready_pct);

      // neighbour message moved
      if (seam_in_valid && seam_in_ready === 1'b1) begin
        progress_cycle = core_cycle;
        seam_in_count++;
        if (frame_active && seam_message_late(seam_in_data))
          seam_late++;
        if (seam_from_left) begin
          void'(left_due.pop_front());
          void'(left_data.pop_front());
        end else begin
          void'(right_due.pop_front());
          void'(right_data.pop_front());
        end
      end

      // next neighbour message, either side first when both are due
      if (seam_in_valid && seam_in_ready !== 1'b1) begin
      end else begin
        left_ready  = left_due.size() > 0 && left_due[0] <= core_cycle;
        right_ready = right_due.size() > 0 && right_due[0] <= core_cycle;
        if (left_ready && right_ready)
          seam_from_left = roll(random_neighbour, 50);
        else
          seam_from_left = left_ready;
        if (left_ready || right_ready) begin
          seam_in_valid <= 1'b1;
          seam_in_data  <= seam_from_left ? left_data[0] : right_data[0];
        end else begin
          seam_in_valid <= 1'b0;
          seam_in_data  <= filler_message();
        end
      end
    end
  end

  // ==========================================================================
  // Port rules: reset values, known controls, held valid
  // ==========================================================================

  int   core_reset_edges = 0;
  int   core_run_edges   = 0;
  bit   core_checks_on   = 1'b0;
  bit   last_req_valid   = 1'b0;
  bit   last_req_ready   = 1'b0;
  logic [1:0]   last_req_kind;
  bit   last_out_valid   = 1'b0;
  bit   last_out_ready   = 1'b0;
  logic [128:0] last_out_word;
  bit   last_seam_valid  = 1'b0;
  bit   last_seam_ready  = 1'b0;
  logic [63:0]  last_seam_data;
  bit   last_done        = 1'b0;

  always @(posedge clk_core) begin : core_port_check
    if (!rst_core_n) begin
      core_reset_edges++;
      core_run_edges = 0;
      if (core_reset_edges >= CORE_RESET_ACTS) begin
        core_checks_on = 1'b1;
        if ({req_valid, win_ready, out_valid, seam_in_ready, seam_out_valid, ctl_frame_done} !== 6'b0)
          fail($sformatf("core port active in reset: req_valid %b win_ready %b out_valid %b seam_in_ready %b seam_out_valid %b done %b",
                         req_valid, win_ready, out_valid, seam_in_ready, seam_out_valid, ctl_frame_done));
      end
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_checks_on) begin
        if ($isunknown({req_valid, win_ready, out_valid, seam_in_ready, seam_out_valid, ctl_frame_done}))
          fail($sformatf("unknown control output: req_valid %b win_ready %b out_valid %b seam_in_ready %b seam_out_valid %b done %b",
                         req_valid, win_ready, out_valid, seam_in_ready, seam_out_valid, ctl_frame_done));
        if (req_valid === 1'b1 && $isunknown(req_kind))
          fail("unknown req_kind with req_valid");
        if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
          fail("unknown output word with out_valid");
        if (seam_out_valid === 1'b1 && $isunknown(seam_out_data))
          fail("unknown seam message with seam_out_valid");
        if (core_run_edges >= 8 && seam_in_ready !== 1'b1)
          fail("seam_in_ready low outside reset");
      end

      // a valid word stays, unchanged, until it moves
      if (core_run_edges >= 2) begin
        if (last_req_valid && !last_req_ready && (req_valid !== 1'b1 || req_kind !== last_req_kind))
          fail("tile request dropped or changed before it was accepted");
        if (last_out_valid && !last_out_ready && (out_valid !== 1'b1 || {out_last, out_data} !== last_out_word))
          fail("output word dropped or changed before it moved");
        if (last_seam_valid && !last_seam_ready && (seam_out_valid !== 1'b1 || seam_out_data !== last_seam_data))
          fail("seam message dropped or changed before it moved");
        if (last_done && ctl_frame_done === 1'b1)
          fail("ctl_frame_done high for two cycles");
      end

      // no transfer on the link before a frame start
      if (frames_started == 0 && core_checks_on &&
          (req_valid === 1'b1 || out_valid === 1'b1 || seam_out_valid === 1'b1))
        fail("link active before the first frame start");
    end
    last_req_valid  = req_valid === 1'b1;
    last_req_ready  = req_ready;
    last_req_kind   = req_kind;
    last_out_valid  = out_valid === 1'b1;
    last_out_ready  = out_ready;
    last_out_word   = {out_last, out_data};
    last_seam_valid = seam_out_valid === 1'b1;
    last_seam_ready = seam_out_ready;
    last_seam_data  = seam_out_data;
    last_done       = ctl_frame_done === 1'b1;
  end

  // Requests belong to a frame, so none may wait between done and the next start
  always @(posedge clk_core) begin : idle_check
    if (rst_core_n && core_run_edges >= 2 && frames_started > 0 && !frame_active &&
        (req_valid === 1'b1 || out_valid === 1'b1))
      fail($sformatf("req_valid %b out_valid %b between frames", req_valid, out_valid));
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  logic [55:0] ring_replies      [$];
  int          ring_reply_edges  [$];
  logic [55:0] ring_collect;
  int          ring_bytes        = 0;
  int          ring_first_edge   = 0;
  int          ring_reset_edges  = 0;
  bit          ring_checks_on    = 1'b0;
  bit          ring_partial_ok   = 1'b0;

  always @(posedge clk_ring) begin : ring_monitor
    if (!rst_ring_n) begin
      ring_reset_edges++;
      ring_bytes = 0;
      if (ring_reset_edges >= RING_RESET_ACTS) begin
        ring_checks_on = 1'b1;
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid %b in ring reset", ring_out_valid));
      end
    end else begin
      ring_reset_edges = 0;
      if (ring_checks_on && $isunknown(ring_out_valid))
        fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1) begin
        progress_cycle = core_cycle;
        if ($isunknown(ring_out_data))
          fail("unknown ring byte");
        if (ring_bytes == 0)
          ring_first_edge = ring_cycle;
        ring_collect[8 * ring_bytes +: 8] = ring_out_data;
        ring_bytes++;
        if (ring_bytes == 7) begin
          ring_replies.push_back(ring_collect);
          ring_reply_edges.push_back(ring_first_edge);
          ring_bytes = 0;
        end
      end else begin
        if (ring_bytes != 0 && !ring_partial_ok)
          fail($sformatf("forwarded ring packet broke off after %0d bytes", ring_bytes));
        ring_bytes = 0;
      end
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  int          last_config_edge = -1000;
  event        ring_last_byte;

  bit          ring_busy        = 1'b0;
  logic [55:0] ring_packet_a;
  logic [55:0] ring_packet_b;
  int          ring_packets;
  int          ring_length;
  bit          ring_now;
  bit          ring_tolerant;
  logic [55:0] ring_reply_a;
  logic [55:0] ring_reply_b;
  int          ring_found;

  function automatic logic [55:0] ring_packet(input logic [7:0] hop, input logic [7:0] command,
                                              input logic [7:0] address, input logic [31:0] data);
    return {data, address, command, hop};
  endfunction

  // Sends one packet, or two on consecutive cycles, and collects the forwarded
  // copies. With ring_now the first byte goes out at once, else after the next
  // edge. A first packet shorter than seven bytes breaks off.
  always begin : ring_server
    logic [55:0] packet;
    int          first_edge [2];
    int          waited;
    int          expected;
    wait (ring_busy);
    if (ring_replies.size() != 0) begin
      if (!ring_tolerant)
        fail($sformatf("%0d forwarded ring packets that no packet caused", ring_replies.size()));
      ring_replies.delete();
      ring_reply_edges.delete();
    end
    if (ring_gap_max > 0 && !ring_now)
      repeat (pick(random_sequence, 0, ring_gap_max)) @(posedge clk_ring);

    for (int number = 0; number < ring_packets; number++) begin
      packet = number == 0 ? ring_packet_a : ring_packet_b;
      for (int position = 0; position < (number == 0 ? ring_length : 7); position++) begin
        if (number == 0 && position == 0 && ring_now)
          first_edge[number] = ring_cycle - 1;
        else begin
          @(posedge clk_ring);
          if (position == 0)
            first_edge[number] = ring_cycle;
          #(RING_DRIVE_NS);
        end
        ring_in_valid = 1'b1;
        ring_in_data  = packet[8 * position +: 8];
        if (position == 6 && number == ring_packets - 1)
          -> ring_last_byte;
      end
    end
    @(posedge clk_ring);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = filler_byte();

    // forwarded copies, one ring cycle behind
    expected = ring_length == 7 ? ring_packets : 0;
    waited   = 0;
    while (ring_replies.size() < expected && waited < 16) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_found   = 0;
    ring_reply_a = '0;
    ring_reply_b = '0;
    while (ring_found < expected && ring_replies.size() > 0) begin
      if (!ring_tolerant && ring_reply_edges[0] != first_edge[ring_found] + 2)
        fail($sformatf("ring packet forwarded %0d cycles after it entered, not 1",
                       ring_reply_edges[0] - first_edge[ring_found] - 1));
      if (ring_found == 0)
        ring_reply_a = ring_replies[0];
      else
        ring_reply_b = ring_replies[0];
      void'(ring_replies.pop_front());
      void'(ring_reply_edges.pop_front());
      ring_found++;
    end
    if (!ring_tolerant && ring_found < expected)
      fail($sformatf("%0d of %0d ring packets were not forwarded (first %014h)",
                     expected - ring_found, expected, ring_packet_a));
    ring_busy = 1'b0;
  end

  task automatic ring_call(input logic [55:0] first, input logic [55:0] second, input int packets,
                           input int length, input bit now, input bit tolerant);
    ring_packet_a = first;
    ring_packet_b = second;
    ring_packets  = packets;
    ring_length   = length;
    ring_now      = now;
    ring_tolerant = tolerant;
    ring_busy     = 1'b1;
    wait (!ring_busy);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    ring_call(ring_packet(8'h00, CMD_WRITE, address, data), '0, 1, 7, 1'b0, 1'b0);
    last_config_edge = ring_cycle;
    if (ring_found == 1 && ring_reply_a[55:8] !== {data, address, CMD_WRITE | CMD_DONE})
      fail($sformatf("write of %08h to register %02h came back as %014h", data, address, ring_reply_a));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    random_sequence = next_random(random_sequence);
    ring_call(ring_packet(8'h00, CMD_READ, address, random_sequence), '0, 1, 7, 1'b0, 1'b0);
    data = ring_reply_a[55:24];
    if (ring_found == 1 && ring_reply_a[23:8] !== {address, CMD_READ | CMD_DONE})
      fail($sformatf("read of register %02h came back as %014h", address, ring_reply_a));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h (%s)", address, value, expected, what));
  endtask

  task automatic reg_write_check(input logic [7:0] address, input logic [31:0] data);
    reg_write(address, data);
    reg_expect(address, data, "read back after write");
  endtask

  // Configuration registers in address order: STRIPE, ROWS, FLAGS, NOISE_INIT, CURVE_0..3
  function automatic logic [7:0] config_address(input int entry);
    case (entry)
      0:       return REG_STRIPE;
      1:       return REG_ROWS;
      2:       return REG_FLAGS;
      3:       return REG_NOISE_INIT;
      default: return REG_CURVE_0 + 8'(entry - 4);
    endcase
  endfunction

  function automatic logic [31:0] config_value(input int entry, input int stripe, input int rows,
                                               input bit first, input int noise, input logic [127:0] curve);
    case (entry)
      0:       return 32'(stripe);
      1:       return 32'(rows);
      2:       return {31'd0, first};
      3:       return 32'(noise);
      default: return curve[32 * (entry - 4) +: 32];
    endcase
  endfunction

  task automatic expect_configuration(input int stripe, input int rows, input bit first, input int noise,
                                      input logic [127:0] curve, input string what);
    for (int entry = 0; entry < 8; entry++)
      reg_expect(config_address(entry), config_value(entry, stripe, rows, first, noise, curve), what);
  endtask

  task automatic expect_reset_registers(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    expect_configuration(RESET_STRIPE, RESET_ROWS, RESET_FLAGS[0], RESET_NOISE, RESET_CURVE, what);
    reg_expect(REG_BLOCKS, 32'd0, what);
    reg_expect(REG_BLOCK_CYCLES, 32'd0, what);
  endtask

  // Registers of one frame from its case; a first frame may be shorter than the case
  task automatic configure(input string name, input bit first, input int rows);
    read_case(name);
    for (int entry = 0; entry < 8; entry++)
      reg_write_check(config_address(entry),
                      config_value(entry, case_stripe, rows > 0 ? rows : case_rows, first,
                                   case_noise, case_curve));
  endtask

  // Status registers of the frame that ended last
  task automatic check_status(input string what);
    logic [31:0] value;
    int          average;
    reg_expect(REG_BLOCKS, last_frame_blocks, what);
    reg_read(REG_BLOCK_CYCLES, value);
    average = (last_frame_cycles + last_frame_blocks - 1) / last_frame_blocks;
    if (int'(value) > average + 2 || (!last_frame_first && int'(value) < BLOCK_PERIOD - 2))
      fail($sformatf("BLOCK_CYCLES reads %0d, the frame took %0d cycles for %0d blocks (%s)",
                     value, last_frame_cycles, last_frame_blocks, what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted away from an edge, held for exactly the minimum count of edges
  task automatic core_reset_pulse();
    #(core_high_ns * 0.4);
    rst_core_n   = 1'b0;
    frame_active = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #(core_high_ns * 0.5);
    rst_core_n   = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real delay_ns, input int edges = RING_RESET_EDGES);
    #(delay_ns);
    rst_ring_n = 1'b0;
    repeat (edges) @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.25);
    rst_ring_n = 1'b1;
  endtask

  // Both asserted at once, each released after its own minimum
  task automatic both_reset_pulse();
    #(core_high_ns * 0.4);
    rst_core_n   = 1'b0;
    rst_ring_n   = 1'b0;
    frame_active = 1'b0;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        #(core_high_ns * 0.5);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge clk_ring);
        #(RING_PERIOD_NS * 0.25);
        rst_ring_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Frame start
  // ==========================================================================

  bit    start_busy   = 1'b0;
  string start_name;
  int    start_index;
  bit    start_first;
  int    start_rows;
  int    start_stripe;

  always begin : start_server
    int height;
    wait (start_busy);
    while (ring_cycle < last_config_edge + CONFIG_SETTLE)
      @(posedge clk_ring);
    if (start_gap_max > 0)
      repeat (pick(random_sequence, 0, start_gap_max)) @(posedge clk_core);
    read_case(start_name);
    height = start_rows > 0 ? start_rows : case_rows;
    load_frame(start_name, start_index, start_first, height);

    @(posedge clk_core);
    frame_name         = start_name;
    frame_index        = start_index;
    frame_first        = start_first;
    frame_rows         = height;
    frame_data_rows    = loaded_rows;
    frame_check_rows   = start_first || height <= loaded_rows ? height : loaded_rows - 1;
    frame_stripe       = start_stripe >= 0 ? start_stripe : case_stripe;
    frame_first_tile   = frame_stripe == 0 ? 0 : -HALO_TILES;
    frame_refs_per_row = (frame_stripe == 7 ? BLOCKS_PER_ROW - 1 : BLOCKS_PER_ROW + HALO_TILES - 1)
                         - frame_first_tile + 1;
    current_requests   = 0;
    reference_requests = 0;
    output_words       = 0;
    output_mismatches  = 0;
    last_output_cycle  = core_cycle;
    row_one_cycle      = core_cycle;
    last_tile_cycle    = core_cycle;
    frame_start_cycle  = core_cycle;
    done_seen          = 1'b0;
    frame_active       = 1'b1;
    seam_begin_frame();
    frames_started++;
    #(CORE_DRIVE_NS);
    ctl_frame_start = 1'b1;
    @(posedge clk_core);
    #(CORE_DRIVE_NS);
    ctl_frame_start = 1'b0;
    start_busy = 1'b0;
  end

  // stripe -1 takes the case's own
  task automatic start_frame(input string name, input int frame, input bit first, input int rows,
                             input int stripe = -1);
    start_name   = name;
    start_index  = frame;
    start_first  = first;
    start_rows   = rows;
    start_stripe = stripe;
    start_busy   = 1'b1;
    wait (!start_busy);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_done();
    while (!done_seen && frame_active)
      @(posedge clk_core);
  endtask

  task automatic wait_output_tile(input int row, input int column);
    while (frame_active && output_words < (row * BLOCKS_PER_ROW + column) * TILE_WORDS)
      @(posedge clk_core);
  endtask

  // A slow neighbour finishes sending before the next start, as every
  // engine is done by then; the engine's own messages are due soon after done
  task automatic wait_seam_complete();
    int waited;
    while (left_due.size() + right_due.size() != 0 || seam_in_valid)
      @(posedge clk_core);
    waited = 0;
    while (seam_missing() != 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (seam_missing() != 0)
      fail($sformatf("%s frame %0d: %0d seam messages still missing after done",
                     frame_name, frame_index, seam_missing()));
  endtask

  task automatic report_frame();
    $display("frame %s/%0d %s rows %0d stripe %0d: %0d tiles, %0d mismatches, %0d cycles, seam %0d out %0d in %0d late%s",
             frame_name, frame_index, frame_first ? "first" : "filtered", frame_rows, frame_stripe,
             output_words / TILE_WORDS, output_mismatches, frame_done_cycle - frame_start_cycle,
             seam_out_count, seam_in_count, seam_late,
             steady_block_cycles > 0.0 ? $sformatf(", %0.2f cycles a block in steady state", steady_block_cycles) : "");
    if (steady_block_cycles > workload_block_cycles)
      workload_block_cycles = steady_block_cycles;
  endtask

  // ==========================================================================
  // Frame plans
  // ==========================================================================

  // Back-to-back frames; each frame's registers are written during the one before
  string plan_name  [$];
  int    plan_frame [$];
  bit    plan_first [$];
  int    plan_rows  [$];
  bit    plan_busy  = 1'b0;

  task automatic plan_add(input string name, input int frame, input bit first, input int rows);
    plan_name.push_back(name);
    plan_frame.push_back(frame);
    plan_first.push_back(first);
    plan_rows.push_back(rows);
  endtask

  always begin : plan_server
    wait (plan_busy);
    for (int step = 0; step < plan_name.size(); step++) begin
      if (step == 0)
        configure(plan_name[0], plan_first[0], plan_rows[0]);
      else
        wait_seam_complete();
      start_frame(plan_name[step], plan_frame[step], plan_first[step], plan_rows[step]);
      if (step > 0) begin
        wait_ring(CONFIG_SETTLE);
        check_status("frame before");
      end
      if (step + 1 < plan_name.size())
        configure(plan_name[step + 1], plan_first[step + 1], plan_rows[step + 1]);
      wait_done();
      report_frame();
    end
    wait_seam_complete();
    wait_ring(CONFIG_SETTLE);
    check_status("last frame");
    plan_name.delete();
    plan_frame.delete();
    plan_first.delete();
    plan_rows.delete();
    plan_busy = 1'b0;
  end

  task automatic play_plan();
    plan_busy = 1'b1;
    wait (!plan_busy);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    latency_mode   = 1;
    latency_cycles = 400;
    plan_add("e_workload", 0, 1'b1, 0);
    plan_add("e_workload", 1, 1'b0, 0);
    plan_add("e_workload", 2, 1'b0, 0);
    play_plan();
    $display("FIGURE block_cycles %0.2f", workload_block_cycles);
    if (workload_block_cycles <= 0.0)
      fail("no steady-state block period was measured");
    else if (workload_block_cycles > real'(BLOCK_PERIOD))
      fail($sformatf("%0.2f cycles a block, above the period of %0d", workload_block_cycles, BLOCK_PERIOD));
  endtask

  task automatic run_seam();
    latency_mode        = 2;
    latency_cycles      = 300;
    window_gap_pct      = 10;
    neighbour_delay_max = 30000;
    plan_add("e_seam", 1, 1'b0, 0);
    play_plan();
  endtask

  task automatic run_upleft();
    latency_mode = 0;
    plan_add("e_upleft", 1, 1'b0, 0);
    play_plan();
  endtask

  // A frame taller than its case, compared over the rows that the case fixes
  // and then ended by a core reset. Rows 0 to R-2 of an R-row case never see
  // the bottom frame edge, so they are the same in any taller frame.
  task automatic tall_frame(input string name, input int frame, input int rows);
    int limit;
    configure(name, 1'b0, rows);
    start_frame(name, frame, 1'b0, rows);
    limit = core_cycle + (frame_check_rows + 1) * BLOCKS_PER_ROW * BLOCK_PERIOD * 2;
    while (frame_active && output_words < frame_check_rows * BLOCKS_PER_ROW * TILE_WORDS &&
           core_cycle < limit)
      @(posedge clk_core);
    $display("frame %s/%0d filtered rows %0d: %0d tiles compared, %0d mismatches, %0d seam out %0d in",
             name, frame, rows, output_words / TILE_WORDS, output_mismatches, seam_out_count,
             seam_in_count);
    if (!frame_active)
      fail($sformatf("%s frame %0d of %0d rows ended after %0d tiles", name, frame, rows,
                     output_words / TILE_WORDS));
    else if (output_words < frame_check_rows * BLOCKS_PER_ROW * TILE_WORDS)
      fail($sformatf("%s frame %0d of %0d rows: %0d of the first %0d tiles after %0d cycles",
                     name, frame, rows, output_words / TILE_WORDS, frame_check_rows * BLOCKS_PER_ROW,
                     core_cycle - frame_start_cycle));
    core_reset_pulse();
    wait_core(50);
  endtask

  // Ring packets that the engine passes on, drops or takes back to back
  task automatic ring_protocol();
    logic [55:0] packet;
    reg_write_check(REG_NOISE_INIT, 32'd77);

    // not for this node: hop decremented, nothing taken
    packet = ring_packet(8'h01, CMD_WRITE, REG_NOISE_INIT, 32'd99);
    ring_call(packet, '0, 1, 7, 1'b0, 1'b0);
    if (ring_reply_a !== ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, 32'd99))
      fail($sformatf("write for the next node came back as %014h", ring_reply_a));
    packet = ring_packet(8'h05, CMD_READ, REG_ID, 32'h0BAD_F00D);
    ring_call(packet, '0, 1, 7, 1'b0, 1'b0);
    if (ring_reply_a !== ring_packet(8'h04, CMD_READ, REG_ID, 32'h0BAD_F00D))
      fail($sformatf("read for node 5 came back as %014h", ring_reply_a));
    reg_expect(REG_NOISE_INIT, 32'd77, "packet for another node");

    // broadcast: every engine writes, none answers a read
    packet = ring_packet(HOP_BROADCAST, CMD_WRITE, REG_NOISE_INIT, 32'd88);
    ring_call(packet, '0, 1, 7, 1'b0, 1'b0);
    if (ring_reply_a[7:0] !== HOP_BROADCAST || ring_reply_a[55:16] !== packet[55:16])
      fail($sformatf("broadcast write came back as %014h", ring_reply_a));
    reg_expect(REG_NOISE_INIT, 32'd88, "broadcast write");
    packet = ring_packet(HOP_BROADCAST, CMD_READ, REG_NOISE_INIT, 32'h1357_9BDF);
    ring_call(packet, '0, 1, 7, 1'b0, 1'b0);
    if (ring_reply_a !== packet)
      fail($sformatf("broadcast read came back as %014h, not unchanged", ring_reply_a));

    // broken off after four bytes: dropped
    ring_partial_ok = 1'b1;
    ring_call(ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, 32'd55), '0, 1, 4, 1'b0, 1'b1);
    wait_ring(12);
    ring_replies.delete();
    ring_reply_edges.delete();
    ring_partial_ok = 1'b0;
    reg_expect(REG_NOISE_INIT, 32'd88, "packet broken off after four bytes");

    // a write and a read on consecutive cycles
    ring_call(ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, 32'd66),
              ring_packet(8'h00, CMD_READ, REG_NOISE_INIT, 32'h0), 2, 7, 1'b0, 1'b0);
    if (ring_reply_a[55:8] !== {32'd66, REG_NOISE_INIT, CMD_WRITE | CMD_DONE})
      fail($sformatf("first of two packets came back as %014h", ring_reply_a));
    if (ring_reply_b[55:8] !== {32'd66, REG_NOISE_INIT, CMD_READ | CMD_DONE})
      fail($sformatf("read right behind a write came back as %014h", ring_reply_b));
    last_config_edge = ring_cycle;
  endtask

  task automatic run_frames();
    latency_mode   = 2;
    latency_cycles = 100;
    ring_protocol();
    plan_add("e_rows1",      0, 1'b1, 0);
    plan_add("e_rows1",      1, 1'b0, 0);
    plan_add("e_rows1",      2, 1'b0, 0);
    plan_add("e_workload",   0, 1'b1, 2);
    plan_add("e_edge_right", 1, 1'b0, 0);
    plan_add("e_ties",       1, 1'b0, 0);
    plan_add("e_rows1",      2, 1'b0, 0);
    play_plan();

    // last row numbers 32 and 128, above every case
    tall_frame("e_workload", 1, 33);
    tall_frame("e_workload", 1, 129);
  endtask

  task automatic run_edge(input string name);
    latency_mode        = 2;
    latency_cycles      = 200;
    window_gap_pct      = 20;
    neighbour_delay_max = 500;
    plan_add(name, 0, 1'b1, 0);
    plan_add(name, 1, 1'b0, 0);
    play_plan();
  endtask

  task automatic run_ties();
    latency_mode   = 1;
    latency_cycles = 60;
    plan_add("e_ties", 0, 1'b1, 0);
    plan_add("e_ties", 1, 1'b0, 0);
    play_plan();
  endtask

  task automatic run_stalls(input int seed);
    latency_mode        = 2;
    latency_cycles      = 600;
    window_gap_pct      = 30;
    request_ready_pct   = 60;
    output_ready_pct    = 60;
    output_stall_pct    = 1;
    output_stall_max    = 400;
    seam_ready_pct      = 40;
    neighbour_delay_min = 30000;
    neighbour_delay_max = 45000;
    ring_gap_max        = 5;
    start_gap_max       = 50;
    if (seed % 2 == 1) begin
      plan_add("e_edge_left",  1, 1'b0, 0);
      plan_add("e_ties",       1, 1'b0, 0);
      plan_add("e_rows1",      1, 1'b0, 0);
    end else begin
      plan_add("e_workload",   1, 1'b0, 0);
      plan_add("e_edge_right", 1, 1'b0, 0);
      plan_add("e_rows1",      2, 1'b0, 0);
    end
    play_plan();
  endtask

  // Core reset alone: ring registers keep their values, no frame event reaches
  // the ring, and a write after the reset reaches the core
  task automatic run_reset_core();
    logic [31:0] blocks_before;
    logic [31:0] value;
    int          rows;
    latency_mode   = 2;
    latency_cycles = 150;
    window_gap_pct = 10;

    plan_add("e_workload", 0, 1'b1, 0);
    play_plan();
    blocks_before = last_frame_blocks;

    // mid-traffic
    configure("e_workload", 1'b0, 0);
    start_frame("e_workload", 1, 1'b0, 0);
    wait_output_tile(1, 40);
    if (!frame_active)
      fail("frame ended before the core reset");
    core_reset_pulse();

    // ring packet in the first ring cycle after the reset
    ring_call(ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, case_noise), '0, 1, 7, 1'b1, 1'b0);
    if (ring_reply_a[55:8] !== {32'(case_noise), REG_NOISE_INIT, CMD_WRITE | CMD_DONE})
      fail($sformatf("write in the first ring cycle after a core reset came back as %014h", ring_reply_a));
    wait_core(50);

    // ring registers kept, no done event
    expect_configuration(case_stripe, case_rows, 1'b0, case_noise, case_curve, "after core reset");
    reg_expect(REG_BLOCKS, blocks_before, "no frame ended in the core reset");

    // clean frame
    plan_add("e_workload", 1, 1'b0, 0);
    play_plan();

    // core reset in each core cycle of a ring-to-core transfer
    for (int offset = 0; offset < 96; offset++) begin
      fork
        begin
          @ring_last_byte;
          repeat (offset) @(posedge clk_core);
          core_reset_pulse();
        end
        reg_write(REG_NOISE_INIT, 32'(100 + offset));
      join
      wait_core(12);
      reg_expect(REG_NOISE_INIT, 32'(100 + offset), $sformatf("core reset %0d cycles into a transfer", offset));
    end

    // core reset in each fourth core cycle after a frame done, as its status crosses
    for (int offset = 0; offset < 32; offset += 4) begin
      rows = 1 + offset / 4 % 2;
      configure("e_edge_left", 1'b1, rows);
      blocks_before = last_frame_blocks;
      start_frame("e_edge_left", 0, 1'b1, rows);
      wait_done();
      report_frame();
      repeat (offset) @(posedge clk_core);
      core_reset_pulse();
      wait_ring(CONFIG_SETTLE);
      reg_read(REG_BLOCKS, value);
      if (value !== blocks_before && value !== last_frame_blocks)
        fail($sformatf("BLOCKS reads %0d after a core reset %0d cycles past done, expected %0d or %0d",
                       value, offset, blocks_before, last_frame_blocks));
    end

    // Frame started at once after a core reset, before the registers come
    // again: it runs on the reset values. Each core reset sends the registers
    // once, so the two starts find the last toggle at 0 and at 1.
    configure("e_workload", 1'b0, 0);
    wait_ring(CONFIG_SETTLE);
    for (int attempt = 0; attempt < 2; attempt++) begin
      core_reset_pulse();
      wait_core(EARLY_START);
      start_frame("e_workload", 0, 1'b1, 1, 0);
      wait_done();
      report_frame();
    end

    // clean frame after all of it
    plan_add("e_workload", 2, 1'b0, 0);
    play_plan();
  endtask

  // Ring reset alone: the running frame keeps its configuration, the next
  // frame starts from reset values, and the reset raises no done
  task automatic run_reset_ring();
    logic [31:0] value;
    logic [7:0]  address;
    logic [31:0] junk;
    int          done_before;
    latency_mode   = 2;
    latency_cycles = 150;

    configure("e_workload", 1'b0, 0);
    start_frame("e_workload", 1, 1'b0, 0);
    wait_output_tile(0, 60);
    done_before = frames_done;
    ring_reset_pulse(RING_PERIOD_NS * 0.3);

    // ring packet in the first ring cycle after the reset, taken whole or dropped
    ring_partial_ok = 1'b1;
    ring_call(ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, 32'h155), '0, 1, 7, 1'b1, 1'b1);
    wait_ring(4);
    ring_replies.delete();
    ring_reply_edges.delete();
    ring_partial_ok = 1'b0;
    reg_read(REG_NOISE_INIT, value);
    if (value !== RESET_NOISE && value !== 32'h155)
      fail($sformatf("NOISE_INIT reads %08h after a write in the first ring cycle after reset", value));
    if (value === 32'h155)
      reg_write(REG_NOISE_INIT, RESET_NOISE);
    expect_reset_registers("after ring reset");

    // ring reset in each ring cycle of a transfer, at three phases to the core clock
    for (int point = 0; point < 33; point++) begin
      address = config_address(point % 8);
      case (point % 8)
        0:       junk = 32'd5;
        1:       junk = 32'd2;
        2:       junk = 32'd0;
        3:       junk = 32'd1023;
        default: junk = 32'h0102_0304;
      endcase
      ring_partial_ok = 1'b1;
      fork
        begin
          @ring_last_byte;
          repeat (point % 11) @(posedge clk_ring);
          ring_reset_pulse((point / 11) * 3.3 + 0.2);
        end
        ring_call(ring_packet(8'h00, CMD_WRITE, address, junk), '0, 1, 7, 1'b0, 1'b1);
      join
      wait_ring(4);
      ring_replies.delete();
      ring_reply_edges.delete();
      ring_partial_ok = 1'b0;
      reg_expect(address, config_value(point % 8, RESET_STRIPE, RESET_ROWS, RESET_FLAGS[0], RESET_NOISE,
                                       RESET_CURVE), $sformatf("ring reset %0d cycles into a transfer", point % 11));
    end
    if (!frame_active)
      $display("note: the frame ended during the ring reset sweep");

    // running frame unchanged, one done
    wait_done();
    report_frame();
    if (frames_done != done_before + 1)
      fail($sformatf("%0d frame dones for one frame across ring resets", frames_done - done_before));
    wait_seam_complete();
    wait_ring(CONFIG_SETTLE);
    check_status("frame across ring resets");

    // next frame from reset values: one block row of stripe 0 passed through
    start_frame("e_workload", 2, 1'b1, 1, 0);
    wait_done();
    report_frame();
    wait_ring(CONFIG_SETTLE);
    check_status("frame from reset values");

    // With the core clock slower than the ring, the core's receiver settles
    // after a ring reset for longer than a whole packet takes, and a write
    // sent at once must still reach the core. The ring reset is held long
    // enough for the slow clock to see it.
    set_core_period(SLOW_CORE_NS);
    ring_reset_pulse(RING_PERIOD_NS * 0.3, SLOW_RESET_EDGES);
    wait_ring(RING_RESET_ACTS);
    reg_write(REG_ROWS, 32'd2);
    wait_ring(SLOW_SETTLE);
    set_core_period(period_ns);
    reg_expect(REG_ROWS, 32'd2, "write at once after a ring reset, slow core clock");
    start_frame("e_workload", 2, 1'b1, 2, 0);
    wait_done();
    report_frame();
    wait_ring(CONFIG_SETTLE);
    check_status("two rows from a write at once after a ring reset");

    // Programmed again, with a ring reset from before the last block's
    // period to after its status update, so the status waits for the ring
    configure("e_workload", 1'b0, 0);
    start_frame("e_workload", 2, 1'b0, 0);
    wait_output_tile(frame_rows - 1, BLOCKS_PER_ROW - 3);
    if (!frame_active)
      fail("frame ended before the ring reset at its last blocks");
    #(RING_PERIOD_NS * 0.3);
    rst_ring_n = 1'b0;
    fork
      wait_ring(RING_RESET_EDGES);
      while (frame_active && output_words <= (frame_tiles() - 2) * TILE_WORDS)
        @(posedge clk_core);
    join
    if (!frame_active)
      fail("frame ended in the ring reset at its last blocks");
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.25);
    rst_ring_n = 1'b1;
    wait_done();
    report_frame();
    wait_seam_complete();
    wait_ring(CONFIG_SETTLE);
    check_status("ring reset across the status update");
  endtask

  // Ring reset with the input idle throughout, released release_ns after
  // a clk_ring edge. A packet sent with ring_now then has its byte 0 at the
  // next edge, the first ring cycle after the reset.
  task automatic ring_reset_idle(input real release_ns);
    @(posedge clk_ring);
    #(RING_DRIVE_NS);
    rst_ring_n = 1'b0;
    repeat (RING_RESET_EDGES) @(posedge clk_ring);
    #(release_ns);
    rst_ring_n = 1'b1;
  endtask

  // A packet in the first ring cycle after a ring reset must be taken and
  // forwarded one cycle later, as it would be at any other time
  task automatic first_cycle_packet(input real release_ns, input logic [55:0] sent,
                                    input logic [55:0] expected, input string what);
    ring_reset_idle(release_ns);
    ring_call(sent, '0, 1, 7, 1'b1, 1'b0);
    if (ring_found == 0)
      fail($sformatf("%s in the first ring cycle after rst_ring_n: not forwarded, so not taken", what));
    else if (ring_reply_a !== expected)
      fail($sformatf("%s in the first ring cycle after rst_ring_n came back as %014h, expected %014h", what,
                     ring_reply_a, expected));
  endtask

  task automatic run_ring_first();
    // reset released 1 ns after the edge
    first_cycle_packet(RING_DRIVE_NS, ring_packet(8'h00, CMD_READ, REG_ID, 32'h0),
                       ring_packet(8'h00, CMD_READ | CMD_DONE, REG_ID, ID_VALUE), "read of ID");
    first_cycle_packet(RING_DRIVE_NS, ring_packet(8'h00, CMD_WRITE, REG_NOISE_INIT, 32'h155),
                       ring_packet(8'h00, CMD_WRITE | CMD_DONE, REG_NOISE_INIT, 32'h155), "write of NOISE_INIT");
    reg_expect(REG_NOISE_INIT, 32'h155, "write of NOISE_INIT in the first ring cycle after rst_ring_n");

    // reset released 3 ns after the edge, NOISE_INIT back at its reset value
    first_cycle_packet(3.0, ring_packet(8'h00, CMD_READ, REG_NOISE_INIT, 32'h0),
                       ring_packet(8'h00, CMD_READ | CMD_DONE, REG_NOISE_INIT, RESET_NOISE),
                       "read of NOISE_INIT, reset released 3 ns after an edge,");
    expect_reset_registers("after the ring resets of the first-cycle packets");
  endtask

  // Both resets: everything returns to reset, then frames run as from power-up
  task automatic run_reset_both();
    latency_mode   = 2;
    latency_cycles = 100;
    window_gap_pct = 10;

    configure("e_edge_left", 1'b0, 0);
    start_frame("e_edge_left", 1, 1'b0, 0);
    wait_output_tile(0, 80);
    both_reset_pulse();

    // ring packet in the first ring cycle after the reset
    ring_partial_ok = 1'b1;
    ring_call(ring_packet(8'h00, CMD_READ, REG_ID, 32'h0), '0, 1, 7, 1'b1, 1'b1);
    if (ring_found > 0 && ring_reply_a[15:8] === (CMD_READ | CMD_DONE) && ring_reply_a[55:24] !== ID_VALUE)
      fail($sformatf("ID read in the first ring cycle after reset came back as %014h", ring_reply_a));
    wait_ring(4);
    ring_replies.delete();
    ring_reply_edges.delete();
    ring_partial_ok = 1'b0;
    expect_reset_registers("after both resets");
    if (done_seen)
      fail("frame done after both resets");

    plan_add("e_edge_left", 1, 1'b0, 0);
    plan_add("e_rows1",     1, 1'b0, 0);
    play_plan();

    // ring reset first, core reset inside it
    configure("e_rows1", 1'b0, 0);
    start_frame("e_rows1", 2, 1'b0, 0);
    wait_output_tile(0, 50);
    fork
      ring_reset_pulse(RING_PERIOD_NS * 0.3);
      begin
        wait_ring(3);
        core_reset_pulse();
      end
    join
    wait_ring(4);
    expect_reset_registers("after overlapping resets");
    plan_add("e_rows1", 0, 1'b1, 0);
    plan_add("e_rows1", 2, 1'b0, 0);
    play_plan();
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk_core) begin : watchdog
    if (core_cycle - progress_cycle > WATCHDOG_CYCLES || core_cycle > CYCLE_LIMIT) begin
      $display("ERROR at %0.3f ns: watchdog, no transfer for %0d cycles (frame %s/%0d, %0d of %0d words out, %0d current and %0d reference requests)",
               $realtime, core_cycle - progress_cycle, frame_name, frame_index, output_words,
               frame_tiles() * TILE_WORDS, current_requests, reference_requests);
      $display("BENCH FAIL: watchdog after %0d errors", errors);
      $finish;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main_sequence
    string test;
    string tests [$];
    int    from;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // A run may name several tests, separated by commas, run in that order
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(from, i - 1));
        from = i + 1;
      end

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_request   ^= 32'(seed) * 32'h9E37_79B9;
    random_window    ^= 32'(seed) * 32'h85EB_CA6B;
    random_output    ^= 32'(seed) * 32'hC2B2_AE35;
    random_seam      ^= 32'(seed) * 32'h27D4_EB2F;
    random_neighbour ^= 32'(seed) * 32'h1656_67B1;
    random_sequence  ^= 32'(seed) * 32'hD3A2_646C;

    // power-up reset, each at its minimum
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        #(core_high_ns * 0.5);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge clk_ring);
        #(RING_PERIOD_NS * 0.25);
        rst_ring_n = 1'b1;
      end
    join
    $display("run %s seed %0d, clk_core %0.3f ns, clk_ring %0.1f ns", test, seed, period_ns, RING_PERIOD_NS);
    wait_ring(4);
    expect_reset_registers("after power-up reset");

    foreach (tests[i])
      case (tests[i])
        "workload":   run_workload();
        "seam":       run_seam();
        "upleft":     run_upleft();
        "frames":     run_frames();
        "edge_left":  run_edge("e_edge_left");
        "edge_right": run_edge("e_edge_right");
        "ties":       run_ties();
        "stalls":     run_stalls(seed);
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "reset_both": run_reset_both();
        "ring_first": run_ring_first();
        default:      fail($sformatf("unknown test %s", tests[i]));
      endcase

    // quiet at the end
    wait_core(200);
    if (frame_active)
      fail("a frame is still running at the end");
    if (ring_replies.size() != 0)
      fail("forwarded ring packets that no packet caused");
    reg_expect(REG_ID, ID_VALUE, "at the end");
    $display("%0d frames, %0d core cycles, %0d errors", frames_done, core_cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
