// ----------------------------------------------------------------------------
// tnr_top_tb.sv : self-checking testbench of tnr_top
// ----------------------------------------------------------------------------

module tnr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int ENGINES    = 8;
  localparam int COLUMNS    = 960;
  localparam int MAX_ROWS   = 4;
  localparam int MAX_FRAMES = 4;
  localparam int CASES      = 2;
  localparam int WORDS      = MAX_ROWS * COLUMNS * 8;

  // Block period at the engine's default of four blend lanes, 100 + 96 / 4 cycles (Tawny-TNR
  // specification, section 5.3). The bench cannot read BLEND_LANES, so it is restated here.
  localparam int PERIOD_MAX = 124;

  // Ring cycles from a START write to its frame start on an idle core (interface datasheet,
  // section 4.2)
  localparam int START_DELAY = 64;

  localparam int SMALL      = 0;
  localparam int WORKLOAD   = 1;

  localparam byte unsigned TOP          = 8'h00;
  localparam byte unsigned BROADCAST    = 8'hFF;

  localparam byte unsigned WRITE        = 8'h01;
  localparam byte unsigned READ         = 8'h02;

  localparam byte unsigned ID           = 8'h00;
  localparam byte unsigned CTRL         = 8'h01;
  localparam byte unsigned STATUS       = 8'h02;
  localparam byte unsigned UNLISTED     = 8'h03;
  localparam byte unsigned CUR_BASE_LO  = 8'h04;
  localparam byte unsigned CUR_BASE_HI  = 8'h05;
  localparam byte unsigned REF_BASE_LO  = 8'h06;
  localparam byte unsigned REF_BASE_HI  = 8'h07;
  localparam byte unsigned OUT_BASE_LO  = 8'h08;
  localparam byte unsigned OUT_BASE_HI  = 8'h09;
  localparam byte unsigned FRAME_CYCLES = 8'h0B;

  localparam byte unsigned STRIPE       = 8'h01;
  localparam byte unsigned E_ROWS       = 8'h02;
  localparam byte unsigned E_FLAGS      = 8'h03;
  localparam byte unsigned NOISE_INIT   = 8'h04;
  localparam byte unsigned CURVE_0      = 8'h10;
  localparam byte unsigned BLOCKS       = 8'h20;
  localparam byte unsigned BLOCK_CYCLES = 8'h21;

  localparam logic [31:0] START        = 32'h1;
  localparam logic [31:0] IRQ_EN       = 32'h2;
  localparam logic [31:0] BUSY         = 32'h1;
  localparam logic [31:0] DONE         = 32'h2;
  localparam logic [31:0] RESP_ERR     = 32'h4;

  localparam logic [31:0] TOP_ID       = 32'h544E_5201;
  localparam logic [31:0] ENGINE_ID    = 32'h544E_4501;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period = 0.941;
  real  core_high;
  real  core_low;
  logic clk_core    = 1'b0;
  logic clk_ring    = 1'b0;
  logic rst_core_n  = 1'b1;
  logic rst_ring_n  = 1'b1;

  initial begin
    int picoseconds;
    void'($value$plusargs("period_ns=%f", core_period));
    picoseconds = int'(core_period * 1000.0);
    core_high   = real'(picoseconds / 2) / 1000.0;
    core_low    = real'(picoseconds - picoseconds / 2) / 1000.0;
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_irq;
  logic [31:0]  scan_out;

  logic         ring_drive_valid = 1'b0;
  logic [7:0]   ring_drive_data  = 8'h00;
  logic         ring_drive_in_reset = 1'b0;

  // The upstream ring node is in reset with this one, except where a run drives bytes into a reset
  assign ring_in_valid = ring_drive_valid & (rst_ring_n | ring_drive_in_reset);
  assign ring_in_data  = ring_drive_data;

  tnr_top dut (
    .clk_core       (clk_core),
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
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .clk_ring       (clk_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_irq       (ring_irq),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  // The NoC port shares rst_core_n, as AXI requires of ARESETn
  tnr_tb_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int unsigned errors = 0;
  string       test_name = "workload";

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    int unsigned total;
    repeat (4) @(posedge clk_ring);
    note($sformatf("longest R beat held by RREADY low: %0d clk_core cycles", u_memory.longest_r_held));
    if (ring_delay == 0)
      fail("no ring byte came out, so the ring timing was never judged");
    total = errors + u_memory.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s with %0d errors (%0d at the AXI port)", test_name, total, u_memory.errors);
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        case_name [CASES] = '{"t_small", "t_workload"};
  bit           case_loaded [CASES];
  int unsigned  case_rows [CASES];
  int unsigned  case_frames [CASES];
  logic [31:0]  case_params [CASES][32];
  logic [127:0] expected_out [CASES][MAX_FRAMES][WORDS];
  logic [127:0] load_buffer [WORDS];
  logic [31:0]  param_buffer [32];

  function automatic logic [39:0] in_base(int c, int k);
    return 40'h12_FFFF_8000 + 40'(c) * 40'h01_0000_0000 + 40'(k) * 40'h00_0400_0000;
  endfunction

  // Frame k's output region is frame k+1's reference
  function automatic logic [39:0] out_base(int c, int k);
    return 40'h45_FFFF_C000 + 40'(c) * 40'h01_0000_0000 + 40'(k) * 40'h00_0400_0000;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Words 127:120 are zero in every tile, so this pattern marks a short file
  function automatic bit read_words(string path, int count);
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    for (int i = 0; i < count; i++)
      load_buffer[i] = {8'hEE, 120'h0};
    $readmemh(path, load_buffer, 0, count - 1);
    for (int i = 0; i < count; i++)
      if (load_buffer[i][127:120] != 8'h00) begin
        fail($sformatf("%s: word %0d missing or malformed", path, i));
        return 0;
      end
    return 1;
  endfunction

  // A case cut to its first block rows keeps frame 0 alone, whose output equals its input
  task automatic load_case(int c, int rows_limit = MAX_ROWS);
    string folder;
    int    words;
    folder = {"tests/cases/", case_name[c], "/"};
    if (!file_exists({folder, "params.hex"})) begin
      fail($sformatf("cannot open %sparams.hex", folder));
      finish_run();
    end
    for (int i = 0; i < 32; i++)
      param_buffer[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "params.hex"}, param_buffer, 0, 25);
    for (int i = 0; i < 32; i++)
      case_params[c][i] = param_buffer[i];
    case_rows[c]   = param_buffer[0];
    case_frames[c] = param_buffer[1];
    if (case_rows[c] < 1 || case_rows[c] > MAX_ROWS || case_frames[c] < 1 || case_frames[c] > MAX_FRAMES
        || param_buffer[20] != 1 || param_buffer[21] != COLUMNS || param_buffer[22] != 0) begin
      fail($sformatf("%s is not a full-frame case this bench can hold (R %0d, F %0d, view %0d)",
                     case_name[c], case_rows[c], case_frames[c], param_buffer[20]));
      finish_run();
    end
    words = case_rows[c] * COLUMNS * 8;
    if (case_rows[c] > rows_limit) begin
      case_rows[c]   = rows_limit;
      case_frames[c] = 1;
    end
    for (int k = 0; k < case_frames[c]; k++) begin
      if (!read_words($sformatf("%sframe%0d_in.hex", folder, k), words))
        finish_run();
      for (int t = 0; t < case_rows[c] * COLUMNS; t++)
        for (int j = 0; j < 4; j++)
          u_memory.write_beat(64'((in_base(c, k) >> 5) + 40'(4 * t + j)),
                              {load_buffer[8 * t + 2 * j + 1], load_buffer[8 * t + 2 * j]});
      if (!read_words($sformatf("%sframe%0d_out.hex", folder, k), words))
        finish_run();
      for (int i = 0; i < case_rows[c] * COLUMNS * 8; i++)
        expected_out[c][k][i] = load_buffer[i];
    end
    case_loaded[c] = 1;
    note($sformatf("loaded %s: %0d block rows, %0d frames", case_name[c], case_rows[c], case_frames[c]));
  endtask

  // Frame k's expected output placed where frame k + 1 reads its reference, so that frame k + 1
  // can run without frame k
  function automatic void preload_reference(int c, int k);
    for (int t = 0; t < case_rows[c] * COLUMNS; t++)
      for (int j = 0; j < 4; j++)
        u_memory.write_beat(64'((out_base(c, k) >> 5) + 40'(4 * t + j)),
                            {expected_out[c][k][8 * t + 2 * j + 1], expected_out[c][k][8 * t + 2 * j]});
  endfunction

  // Engines whose stripe differed in the last output check, as a list of indices
  string bad_engines = "";

  // Every output tile of the frame against the model, exactly
  function automatic void check_output_at(int c, int k, logic [39:0] base);
    int unsigned bad;
    bit          stripe_bad [ENGINES];
    logic [255:0] seen;
    logic [255:0] expected;
    bad = 0;
    bad_engines = "";
    for (int e = 0; e < ENGINES; e++)
      stripe_bad[e] = 0;
    for (int t = 0; t < case_rows[c] * COLUMNS; t++)
      for (int j = 0; j < 4; j++) begin
        seen     = u_memory.read_beat(64'((base >> 5) + 40'(4 * t + j)));
        expected = {expected_out[c][k][8 * t + 2 * j + 1], expected_out[c][k][8 * t + 2 * j]};
        if (seen !== expected) begin
          bad++;
          stripe_bad[t % COLUMNS / 120] = 1;
          if (bad <= 4)
            fail($sformatf("%s frame %0d tile (%0d, %0d) beat %0d: %h, expected %h", case_name[c], k,
                           t / COLUMNS, t % COLUMNS, j, seen, expected));
        end
      end
    for (int e = 0; e < ENGINES; e++)
      if (stripe_bad[e] && bad_engines == "")
        bad_engines = $sformatf("%0d", e);
      else if (stripe_bad[e])
        bad_engines = $sformatf("%s %0d", bad_engines, e);
    if (bad != 0)
      fail($sformatf("%s frame %0d: %0d output beats differ from the model, in the stripes of engines %s",
                     case_name[c], k, bad, bad_engines));
    else
      note($sformatf("%s frame %0d: all %0d output tiles match the model", case_name[c], k, case_rows[c] * COLUMNS));
  endfunction

  function automatic void check_output(int c, int k);
    check_output_at(c, k, out_base(c, k));
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  command;
    logic [7:0]  address;
    logic [31:0] data;
    logic        check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    logic        may_drop;
    logic        now;
    logic        start;
  } ring_packet_t;

  ring_packet_t ring_queue [$];
  ring_packet_t ring_pending [$];
  logic [31:0]  ring_data;
  longint       ring_in_start;
  longint       ring_out_start;
  longint       ring_return_start;
  event         ring_last_byte;
  bit           ring_fragments_allowed = 0;
  int unsigned  ring_dropped = 0;
  int unsigned  ring_returned = 0;
  byte unsigned ring_bytes [7];
  int           ring_count = 0;
  longint       start_cycle;
  longint       start_ring_cycle;
  longint       ring_cycle = 0;
  longint       irq_clear_cycle = 0;
  int unsigned  start_count = 0;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  function automatic string register_label(ring_packet_t packet);
    string node;
    node = (packet.hop == TOP) ? "top" : (packet.hop == BROADCAST) ? "all engines" : $sformatf("node %0d", packet.hop);
    return $sformatf("%s of %s register %h", packet.command == READ ? "read" : "write", node, packet.address);
  endfunction

  function automatic bit taken_by_a_node(ring_packet_t packet);
    return (packet.hop <= ENGINES) || (packet.hop == BROADCAST && packet.command == WRITE);
  endfunction

  function automatic void ring_receive();
    ring_packet_t sent;
    logic [31:0]  data;
    data = {ring_bytes[6], ring_bytes[5], ring_bytes[4], ring_bytes[3]};
    while (ring_pending.size() != 0 && ring_pending[0].may_drop && ring_pending[0].address != ring_bytes[2]) begin
      ring_dropped++;
      void'(ring_pending.pop_front());
    end
    if (ring_pending.size() == 0) begin
      fail($sformatf("unexpected packet on ring_out: %h %h %h %h", ring_bytes[0], ring_bytes[1], ring_bytes[2], data));
      return;
    end
    sent = ring_pending.pop_front();
    ring_data = data;
    ring_returned++;
    ring_return_start = ring_out_start;
    if (ring_bytes[2] != sent.address || ring_bytes[1][1:0] != sent.command[1:0])
      fail($sformatf("%s: packet returned as command %h address %h", register_label(sent), ring_bytes[1],
                     ring_bytes[2]));
    if (sent.hop == BROADCAST && ring_bytes[0] != BROADCAST
        || sent.hop != BROADCAST && sent.hop > ENGINES && ring_bytes[0] != sent.hop - 8'(ENGINES + 1))
      fail($sformatf("%s: hop %0d returned as %0d", register_label(sent), sent.hop, ring_bytes[0]));
    if (ring_bytes[1][7] != taken_by_a_node(sent))
      fail($sformatf("%s: done bit %0d, expected %0d", register_label(sent), ring_bytes[1][7], taken_by_a_node(sent)));
    if ((!sent.command[1] || !taken_by_a_node(sent)) && data != sent.data)
      fail($sformatf("%s: data returned as %h, sent %h", register_label(sent), data, sent.data));
    if (sent.check && ((data ^ sent.expect_value) & sent.expect_mask) != 0)
      fail($sformatf("%s: read %h, expected %h (mask %h)", register_label(sent), data, sent.expect_value,
                     sent.expect_mask));
  endfunction

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_count = 0;
    end else if (ring_out_valid) begin
      if (ring_count == 0)
        ring_out_start = ring_cycle;
      ring_bytes[ring_count] = ring_out_data;
      ring_count++;
      if (ring_count == 7) begin
        ring_receive();
        ring_count = 0;
      end
    end else if (ring_count != 0) begin
      if (!ring_fragments_allowed)
        fail($sformatf("ring_out packet broke off after %0d bytes", ring_count));
      ring_count = 0;
    end
  end

  function automatic void ring_post(byte unsigned hop, byte unsigned command, byte unsigned address, logic [31:0] data,
                                    bit check = 0, logic [31:0] expect_value = 0, logic [31:0] expect_mask = 0,
                                    bit may_drop = 0, bit now = 0, bit start = 0);
    ring_queue.push_back({hop, command, address, data, check, expect_value, expect_mask, may_drop, now, start});
  endfunction

  // Bytes change on the falling edge. A packet marked now starts at once, so that byte 0 is sampled
  // by the first rising edge after the call. The edges that take bytes 0 and 6 are marked.
  initial begin
    ring_packet_t packet;
    byte unsigned bytes [7];
    forever begin
      wait (ring_queue.size() != 0);
      if (!ring_queue[0].now)
        @(negedge clk_ring);
      packet = ring_queue.pop_front();
      bytes  = '{packet.hop, packet.command, packet.address, packet.data[7:0], packet.data[15:8],
                 packet.data[23:16], packet.data[31:24]};
      ring_pending.push_back(packet);
      for (int i = 0; i < 7; i++) begin
        ring_drive_valid = 1'b1;
        ring_drive_data  = bytes[i];
        @(posedge clk_ring);
        if (i == 0)
          ring_in_start = ring_cycle;
        if (i == 6)
          -> ring_last_byte;
        @(negedge clk_ring);
      end
      ring_drive_valid = 1'b0;
      ring_drive_data  = 8'h00;
      if (packet.hop == TOP && packet.command == WRITE
          && (packet.address == STATUS && packet.data[1] || packet.address == CTRL && !packet.data[1]))
        irq_clear_cycle = ring_cycle;
      if (packet.start) begin
        start_cycle      = u_memory.cycle;
        start_ring_cycle = ring_cycle;
        start_count++;
      end
    end
  end

  // ==========================================================================
  // Register shadows
  // ==========================================================================

  // Loop bounds held in variables keep the simulator from unrolling these loops at every call
  int           engine_count = ENGINES;
  int           shadow_count = 64;
  logic [31:0]  top_shadow [16];
  logic [31:0]  engine_shadow [ENGINES][64];
  byte unsigned top_list [10] = '{ID, CTRL, UNLISTED, CUR_BASE_LO, CUR_BASE_HI, REF_BASE_LO, REF_BASE_HI,
                                  OUT_BASE_LO, OUT_BASE_HI, 8'h0A};
  byte unsigned engine_list [9] = '{ID, STRIPE, E_ROWS, E_FLAGS, NOISE_INIT, CURVE_0, CURVE_0 + 1,
                                    CURVE_0 + 2, CURVE_0 + 3};
  int           top_list_length = 10;
  int           engine_list_length = 9;
  int           curve_registers = 4;

  function automatic logic [31:0] top_reset_value(byte unsigned address);
    return (address == ID) ? TOP_ID : 32'd0;
  endfunction

  function automatic logic [31:0] engine_reset_value(byte unsigned address);
    case (address)
      ID:          return ENGINE_ID;
      E_ROWS:      return 32'd1;
      E_FLAGS:     return 32'd1;
      NOISE_INIT:  return 32'd16;
      CURVE_0:     return 32'h90A0_B0C0;
      CURVE_0 + 1: return 32'h5060_7080;
      CURVE_0 + 2: return 32'h1820_3040;
      CURVE_0 + 3: return 32'h0004_0810;
      default:     return 32'd0;
    endcase
  endfunction

  function automatic void reset_shadows();
    for (int a = 0; a < shadow_count / 4; a++)
      top_shadow[a] = top_reset_value(8'(a));
    for (int e = 0; e < engine_count; e++)
      for (int a = 0; a < shadow_count; a++)
        engine_shadow[e][a] = engine_reset_value(8'(a));
  endfunction

  function automatic logic [31:0] top_read_mask(byte unsigned address);
    case (address)
      CUR_BASE_LO, REF_BASE_LO, OUT_BASE_LO: return 32'hFFFF_FF80;
      CUR_BASE_HI, REF_BASE_HI, OUT_BASE_HI: return 32'h0000_00FF;
      CTRL:                                  return 32'h0000_0003;
      default:                               return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] engine_read_mask(byte unsigned address);
    case (address)
      STRIPE:     return 32'h0000_0007;
      E_ROWS:     return 32'h0000_03FF;
      E_FLAGS:    return 32'h0000_0001;
      NOISE_INIT: return 32'h0000_03FF;
      default:    return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Set by the ring reset sweep, whose frames after each ring reset need only the registers
  // that differ from their reset values. The frame then runs on the reset values of the others.
  bit changes_only = 0;

  function automatic void top_write(byte unsigned address, logic [31:0] data);
    if (changes_only && address != STATUS && top_shadow[address] == data)
      return;
    ring_post(TOP, WRITE, address, data);
    if (address == CTRL)
      top_shadow[CTRL] = data & IRQ_EN;
    else if (address != STATUS)
      top_shadow[address] = data;
  endfunction

  function automatic void engine_write(int engine, byte unsigned address, logic [31:0] data);
    if (changes_only && engine_shadow[engine][address] == data)
      return;
    ring_post(8'(engine + 1), WRITE, address, data);
    engine_shadow[engine][address] = data;
  endfunction

  function automatic void broadcast_write(byte unsigned address, logic [31:0] data);
    bit same;
    same = changes_only;
    for (int e = 0; e < engine_count; e++)
      same &= engine_shadow[e][address] == data;
    if (same)
      return;
    ring_post(BROADCAST, WRITE, address, data);
    for (int e = 0; e < engine_count; e++)
      engine_shadow[e][address] = data;
  endfunction

  function automatic void top_expect(byte unsigned address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    ring_post(TOP, READ, address, 32'h0, 1, value, mask);
  endfunction

  function automatic void engine_expect(int engine, byte unsigned address, logic [31:0] value,
                                        logic [31:0] mask = 32'hFFFF_FFFF);
    ring_post(8'(engine + 1), READ, address, 32'h0, 1, value, mask);
  endfunction

  // Configuration registers against the shadows, which hold reset values after a ring reset
  function automatic void expect_registers(bit all_engines);
    for (int i = 0; i < top_list_length; i++)
      top_expect(top_list[i], top_shadow[top_list[i]], top_read_mask(top_list[i]));
    for (int e = 0; e < engine_count; e++)
      for (int i = 0; i < engine_list_length; i++)
        if (all_engines || e == 0 || e == 3 || e == ENGINES - 1 || engine_list[i] == STRIPE)
          engine_expect(e, engine_list[i], engine_shadow[e][engine_list[i]], engine_read_mask(engine_list[i]));
  endfunction

  // Frame counters, which a ring reset clears and a core reset leaves alone
  function automatic void expect_counters(logic [31:0] frame_cycles, logic [31:0] blocks);
    top_expect(FRAME_CYCLES, frame_cycles);
    for (int e = 0; e < engine_count; e++)
      engine_expect(e, BLOCKS, blocks);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  bit          irq_allowed     = 0;
  bit          irq_enabled     = 1;
  bit          base_low_bits   = 0;
  bit          expect_resp_err = 0;
  int unsigned irq_count       = 0;
  int unsigned irq_count_at_start;
  int unsigned frame_serial    = 0;
  int unsigned frame_tiles     = 0;
  int unsigned frame_bursts    = 0;
  int          running_case    = 0;
  int          running_frame   = 0;
  longint      done_cycle;
  longint      last_frame_cycles;

  function automatic void configure_top(int c, int k);
    logic [39:0] current;
    logic [39:0] previous;
    logic [39:0] out;
    current  = in_base(c, k);
    previous = (k == 0) ? 40'h0 : out_base(c, k - 1);
    out      = out_base(c, k);
    top_write(CUR_BASE_LO, current[31:0] | (base_low_bits ? 32'h0000_0055 : 32'h0));
    top_write(CUR_BASE_HI, 32'(current[39:32]));
    top_write(REF_BASE_LO, previous[31:0] | (base_low_bits ? 32'h0000_002A : 32'h0));
    top_write(REF_BASE_HI, 32'(previous[39:32]));
    top_write(OUT_BASE_LO, out[31:0] | (base_low_bits ? 32'h0000_007F : 32'h0));
    top_write(OUT_BASE_HI, 32'(out[39:32]));
    top_write(CTRL, irq_enabled ? IRQ_EN : 32'h0);
  endfunction

  function automatic void configure_engines(int c, int k, bit stripes);
    broadcast_write(E_ROWS, case_rows[c]);
    broadcast_write(E_FLAGS, (k == 0) ? 32'd1 : 32'd0);
    broadcast_write(NOISE_INIT, case_params[c][2]);
    for (int i = 0; i < curve_registers; i++)
      broadcast_write(CURVE_0 + 8'(i), {case_params[c][4 + 4 * i + 3][7:0], case_params[c][4 + 4 * i + 2][7:0],
                                        case_params[c][4 + 4 * i + 1][7:0], case_params[c][4 + 4 * i][7:0]});
    if (stripes)
      for (int e = 0; e < engine_count; e++)
        engine_write(e, STRIPE, e);
  endfunction

  function automatic bit frame_complete();
    return u_memory.tiles_written == frame_tiles && u_memory.b_outstanding == 0 && u_memory.open_reads == 0;
  endfunction

  // Waits until every posted packet is back, or until none has come back for 200 ring cycles
  task automatic ring_sync();
    int          waited;
    int unsigned returned;
    waited   = 0;
    returned = ring_returned;
    while ((ring_queue.size() != 0 || ring_pending.size() != 0) && waited < 200) begin
      @(posedge clk_ring);
      waited = (ring_returned != returned) ? 0 : waited + 1;
      returned = ring_returned;
    end
    while (ring_pending.size() != 0 && ring_pending[0].may_drop) begin
      ring_dropped++;
      note($sformatf("%s was dropped", register_label(ring_pending[0])));
      void'(ring_pending.pop_front());
    end
    if (ring_queue.size() != 0 || ring_pending.size() != 0) begin
      fail($sformatf("%0d ring packets never returned on ring_out", ring_queue.size() + ring_pending.size()));
      ring_pending.delete();
      ring_queue.delete();
    end
  endtask

  task automatic ring_read(byte unsigned hop, byte unsigned address, output logic [31:0] data);
    ring_post(hop, READ, address, 32'h0);
    ring_sync();
    data = ring_data;
  endtask

  task automatic wait_tiles(int unsigned count);
    int waited;
    waited = 0;
    while (u_memory.tiles_written < count && waited < 40000) begin
      @(posedge clk_ring);
      waited++;
    end
    if (u_memory.tiles_written < count)
      fail($sformatf("only %0d of %0d output tiles written", u_memory.tiles_written, count));
  endtask

  // ==========================================================================
  // Frame steps, run by one process so that each is compiled once
  // ==========================================================================

  localparam int STEP_CONFIGURE = 1;
  localparam int STEP_CHECK     = 2;
  localparam int STEP_START     = 3;
  localparam int STEP_FINISH    = 4;
  localparam int STEP_IDLE      = 5;
  localparam int STEP_RUN       = 6;

  int    step_code = 0;
  int    step_case;
  int    step_frame;
  bit    step_flag;
  int    step_count;
  string step_text;

  task automatic step(int code, int c = 0, int k = 0, bit flag = 0, int count = 0, string text = "");
    step_case  = c;
    step_frame = k;
    step_flag  = flag;
    step_count = count;
    step_text  = text;
    step_code  = code;
    wait (step_code == 0);
  endtask

  task automatic configure_frame(int c, int k, bit stripes);
    step(STEP_CONFIGURE, c, k, stripes);
  endtask

  task automatic check_registers(bit all_engines);
    step(STEP_CHECK, 0, 0, all_engines);
  endtask

  task automatic start_frame(int c, int k, bit now = 0);
    step(STEP_START, c, k, now);
  endtask

  task automatic finish_frame(int c, int k);
    step(STEP_FINISH, c, k);
  endtask

  task automatic run_frame(int c, int k, bit full_config);
    step(STEP_RUN, c, k, full_config);
  endtask

  // No AXI traffic, no interrupt and an idle STATUS while no frame was started
  task automatic expect_idle(int core_cycles, string after);
    step(STEP_IDLE, 0, 0, 0, core_cycles, after);
  endtask

  task automatic do_start(int c, int k, bit now);
    if (!case_loaded[c] || k >= case_frames[c])
      fail($sformatf("%s frame %0d is not loaded", case_name[c], k));
    u_memory.begin_frame(frame_serial, in_base(c, k), (k == 0) ? 40'h0 : out_base(c, k - 1), out_base(c, k),
                         case_rows[c], k == 0);
    frame_serial++;
    frame_tiles   = case_rows[c] * COLUMNS;
    frame_bursts  = u_memory.write_bursts;
    running_case  = c;
    running_frame = k;
    irq_allowed   = irq_enabled;
    irq_count_at_start = irq_count;
    if (!now)
      repeat (9) @(posedge clk_ring);
    ring_post(TOP, WRITE, CTRL, (irq_enabled ? IRQ_EN : 32'h0) | START, 0, 0, 0, 0, now, 1);
    ring_sync();
    note($sformatf("%s frame %0d started (%0d block rows)", case_name[c], k, case_rows[c]));
  endtask

  // BLOCK_CYCLES of every engine against the spacing of its output writes. Tile t is written in
  // the period of block t + 1, so tiles 0 to blocks - 2 span all periods but block 0's, and
  // the register, which spans all but the last block's, can exceed their mean only by what
  // block 0's period adds over the others.
  bit every_block_cycles = 0;

  task automatic check_block_cycles(int c);
    logic [31:0] value;
    int          blocks;
    longint      span;
    int          mean;
    blocks = 120 * case_rows[c];
    for (int e = 0; e < engine_count; e++) begin
      ring_read(8'(e + 1), BLOCK_CYCLES, value);
      if (u_memory.write_cycles[e].size() < blocks - 1) begin
        fail($sformatf("engine %0d wrote %0d tiles, too few to judge BLOCK_CYCLES", e,
                       u_memory.write_cycles[e].size()));
        continue;
      end
      span = u_memory.write_cycles[e][blocks - 2] - u_memory.write_cycles[e][0];
      mean = int'(span / longint'(blocks - 2));
      if (int'(value) + 2 < mean || int'(value) > mean + 3)
        fail($sformatf("engine %0d BLOCK_CYCLES %0d, but its output writes are %0d cycles apart on average", e,
                       value, mean));
    end
  endtask

  // Done by interrupt or by polling, then the frame's status, counters and output
  task automatic do_finish(int c, int k);
    logic [31:0] value;
    int          limit;
    int          waited;
    limit  = (case_rows[c] * 120 * PERIOD_MAX * 4 + 40000) / 10;
    waited = 0;
    if (irq_enabled) begin
      while (irq_count == irq_count_at_start && waited < limit) begin
        @(posedge clk_ring);
        waited++;
      end
      if (irq_count == irq_count_at_start)
        fail($sformatf("%s frame %0d: no ring_irq after %0d ring cycles (%0d of %0d tiles written)",
                       case_name[c], k, waited, u_memory.tiles_written, frame_tiles));
    end else begin
      value = 0;
      while (!value[1] && waited < limit) begin
        repeat (100) @(posedge clk_ring);
        waited += 100;
        ring_read(TOP, STATUS, value);
      end
      if (!value[1])
        fail($sformatf("%s frame %0d: STATUS.DONE never set (%0d of %0d tiles written)",
                       case_name[c], k, u_memory.tiles_written, frame_tiles));
      else if (!frame_complete())
        fail($sformatf("STATUS.DONE with %0d of %0d tiles written, %0d write responses and %0d reads open",
                       u_memory.tiles_written, frame_tiles, u_memory.b_outstanding, u_memory.open_reads));
    end
    done_cycle  = u_memory.cycle;
    irq_allowed = 0;
    @(posedge clk_ring);
    top_expect(STATUS, DONE | (expect_resp_err ? RESP_ERR : 32'h0), 32'h7);
    top_write(STATUS, DONE);
    top_expect(STATUS, expect_resp_err ? RESP_ERR : 32'h0, 32'h7);
    ring_sync();
    repeat (2) @(posedge clk_ring);
    if (ring_irq)
      fail("ring_irq still high after DONE was cleared");
    if (expect_resp_err) begin
      top_write(STATUS, RESP_ERR);
      top_expect(STATUS, 32'h0, 32'h7);
      expect_resp_err = 0;
    end
    ring_read(TOP, FRAME_CYCLES, value);
    last_frame_cycles = value;
    if (longint'(value) < u_memory.last_write_cycle - u_memory.first_read_cycle
        || longint'(value) > done_cycle - start_cycle + 16)
      fail($sformatf("FRAME_CYCLES %0d outside %0d (first read to last write) .. %0d (START to done)", value,
                     u_memory.last_write_cycle - u_memory.first_read_cycle, done_cycle - start_cycle));
    for (int e = 0; e < engine_count; e++)
      engine_expect(e, BLOCKS, 120 * case_rows[c]);
    ring_sync();
    ring_read(8'd1, BLOCK_CYCLES, value);
    if (value == 0 || value > last_frame_cycles / (120 * case_rows[c]) + 1)
      fail($sformatf("engine 0 BLOCK_CYCLES %0d, more than FRAME_CYCLES over its blocks or zero", value));
    note($sformatf("%s frame %0d done: FRAME_CYCLES %0d, engine 0 BLOCK_CYCLES %0d", case_name[c], k,
                   last_frame_cycles, value));
    if (every_block_cycles)
      check_block_cycles(c);
    void'(u_memory.end_frame());
    check_output_at(c, k, u_memory.out_base);
  endtask

  initial begin
    int unsigned traffic;
    int unsigned valid_cycles;
    forever begin
      wait (step_code != 0);
      case (step_code)
        STEP_CONFIGURE: begin
          configure_top(step_case, step_frame);
          configure_engines(step_case, step_frame, step_flag);
          ring_sync();
        end
        STEP_CHECK: begin
          expect_registers(step_flag);
          ring_sync();
        end
        STEP_START:
          do_start(step_case, step_frame, step_flag);
        STEP_FINISH:
          do_finish(step_case, step_frame);
        STEP_RUN: begin
          configure_top(step_case, step_frame);
          configure_engines(step_case, step_frame, step_flag);
          if (step_flag)
            expect_registers(0);
          ring_sync();
          do_start(step_case, step_frame, 0);
          do_finish(step_case, step_frame);
        end
        STEP_IDLE: begin
          traffic = u_memory.traffic_beats;
          valid_cycles = u_memory.valid_cycles;
          repeat (step_count) @(posedge clk_core);
          if (u_memory.traffic_beats != traffic)
            fail($sformatf("AXI traffic after %s with no frame started", step_text));
          if (u_memory.valid_cycles != valid_cycles)
            fail($sformatf("AXI valid output raised after %s with no frame started", step_text));
          top_expect(STATUS, 32'h0, BUSY | DONE);
          ring_sync();
        end
        default:
          fail($sformatf("unknown step %0d", step_code));
      endcase
      step_code = 0;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // ring_irq rises only when a frame has ended and every write has its response, and falls only
  // once DONE or IRQ_EN has been written to 0, DONE being sticky
  logic   irq_before = 1'b0;
  longint irq_rise_cycle = 0;
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      irq_before <= 1'b0;
    end else begin
      irq_before <= ring_irq;
      if (!ring_irq && irq_before && irq_clear_cycle < irq_rise_cycle)
        fail("ring_irq fell with no write that clears DONE or IRQ_EN since it rose");
      if (ring_irq && !irq_before) begin
        irq_rise_cycle = ring_cycle;
        irq_count++;
        if (!irq_allowed)
          fail("ring_irq without an enabled frame under way");
        else if (!frame_complete())
          fail($sformatf("ring_irq with %0d of %0d tiles written, %0d write responses and %0d reads open",
                         u_memory.tiles_written, frame_tiles, u_memory.b_outstanding, u_memory.open_reads));
        irq_allowed = 0;
      end
    end
  end

  // Control outputs are known after reset and idle during it
  int core_reset_edges = 0;
  int core_run_edges   = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges   <= 0;
      if (core_reset_edges >= 1 && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
                                    || axi_rready !== 1'b0 || axi_bready !== 1'b0))
        fail("AXI valid or ready output not 0 during rst_core_n");
    end else begin
      core_reset_edges <= 0;
      core_run_edges   <= core_run_edges + 1;
      if (core_run_edges >= 4 && $isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
        fail("unknown AXI valid or ready output");
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen}))
        fail("unknown read address");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen}))
        fail("unknown write address");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wlast, axi_wstrb}))
        fail("unknown write data");
    end
  end

  // Every byte leaves ring_out a fixed number of ring cycles after it entered ring_in, each node
  // forwarding it a cycle later with no back-pressure. The delay is taken from the first packet
  // after power-up. Bytes in flight at a ring reset are not judged, nor those that the root may
  // drop: bytes that arrive in the two cycles of its reset synchronizer after the release, and
  // the rest of a packet that was arriving then, and the bytes of runs that break packets off.
  localparam int RING_HISTORY = 64;

  logic [RING_HISTORY-1:0] ring_in_history    = '0;
  logic [RING_HISTORY-1:0] ring_skip_history  = '1;
  int                      ring_delay         = 0;
  longint                  ring_first_in      = -1;
  int                      ring_release_edges = 0;
  bit                      ring_dropping      = 1;

  always @(posedge clk_ring) begin
    bit in_local_reset;
    bit skip;
    in_local_reset     = !rst_ring_n || ring_release_edges < 2;
    skip               = in_local_reset || ring_fragments_allowed || ring_dropping && ring_in_valid;
    ring_dropping      = in_local_reset ? ring_in_valid : ring_dropping && ring_in_valid;
    ring_release_edges = rst_ring_n ? ring_release_edges + 1 : 0;
    if (ring_delay == 0) begin
      if (!skip && ring_in_valid && ring_first_in < 0)
        ring_first_in = ring_cycle;
      if (rst_ring_n && ring_out_valid === 1'b1 && ring_first_in >= 0) begin
        ring_delay = int'(ring_cycle - ring_first_in);
        note($sformatf("ring delay from ring_in to ring_out: %0d ring cycles", ring_delay));
        if (ring_delay < ENGINES + 1 || ring_delay >= RING_HISTORY) begin
          fail($sformatf("first ring byte out %0d ring cycles after the first in, not %0d to %0d", ring_delay,
                         ENGINES + 1, RING_HISTORY - 1));
          ring_delay = -1;
        end
      end
    end else if (ring_delay > 0 && rst_ring_n && !ring_fragments_allowed && !ring_skip_history[ring_delay - 1]
                 && ring_out_valid !== ring_in_history[ring_delay - 1]) begin
      fail($sformatf("ring_out_valid %b, but ring_in_valid was %b %0d ring cycles before", ring_out_valid,
                     ring_in_history[ring_delay - 1], ring_delay));
    end
    ring_in_history <= {ring_in_history[RING_HISTORY-2:0], ring_in_valid};
    if (!rst_ring_n)
      ring_skip_history <= '1;
    else
      ring_skip_history <= {ring_skip_history[RING_HISTORY-2:0], skip};
  end

  int ring_reset_edges = 0;
  int ring_run_edges   = 0;
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_reset_edges <= ring_reset_edges + 1;
      ring_run_edges   <= 0;
      if (ring_reset_edges >= 1 && (ring_out_valid !== 1'b0 || ring_irq !== 1'b0))
        fail("ring_out_valid or ring_irq not 0 during rst_ring_n");
    end else begin
      ring_reset_edges <= 0;
      ring_run_edges   <= ring_run_edges + 1;
      if (ring_run_edges >= 4 && $isunknown({ring_out_valid, ring_irq}))
        fail("unknown ring_out_valid or ring_irq");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("unknown ring_out_data");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Asserted at a random point of the cycle, released in the middle of a low phase. A done
  // event already under way may still raise ring_irq when keep_irq is set.
  task automatic core_reset_assert(bit keep_irq = 0);
    #(real'(random_next() % 900) / 1000.0);
    rst_core_n  = 1'b0;
    irq_allowed = irq_allowed & keep_irq;
    u_memory.frame_active = 0;
    u_memory.freeze       = 0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    #(real'(random_next() % 9000) / 1000.0);
    rst_ring_n  = 1'b0;
    irq_allowed = 0;
    ring_pending.delete();
    reset_shadows();
  endtask

  task automatic ring_reset_release(int cycles);
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Frames back to back: each next frame is configured while the current one runs and
  // started as soon as the current one is done
  int sequence_case  [$];
  int sequence_frame [$];

  task automatic run_sequence();
    configure_frame(sequence_case[0], sequence_frame[0], 1);
    check_registers(0);
    for (int i = 0; i < sequence_case.size(); i++) begin
      start_frame(sequence_case[i], sequence_frame[i]);
      wait_tiles(frame_tiles / 2);
      top_expect(STATUS, BUSY, BUSY | DONE);
      if (i + 1 < sequence_case.size()) begin
        configure_top(sequence_case[i + 1], sequence_frame[i + 1]);
        configure_engines(sequence_case[i + 1], sequence_frame[i + 1], 0);
      end
      ring_sync();
      finish_frame(sequence_case[i], sequence_frame[i]);
    end
  endtask

  // Cycles per block as the least-squares slope of the write times of output tiles from to
  // last. A write that the W channel holds back a few cycles and makes up at the next tile
  // then moves the figure little, wherever it falls, while a stall inside the window counts.
  function automatic real write_rate(int e, int from, int last);
    real count;
    real mean_index;
    real mean_cycle;
    real sum_products;
    real sum_squares;
    count        = real'(last - from + 1);
    mean_index   = real'(from + last) / 2.0;
    mean_cycle   = 0.0;
    for (int i = from; i <= last; i++)
      mean_cycle += real'(u_memory.write_cycles[e][i] - u_memory.write_cycles[e][from]) / count;
    sum_products = 0.0;
    sum_squares  = 0.0;
    for (int i = from; i <= last; i++) begin
      sum_products += (real'(i) - mean_index)
                      * (real'(u_memory.write_cycles[e][i] - u_memory.write_cycles[e][from]) - mean_cycle);
      sum_squares  += (real'(i) - mean_index) * (real'(i) - mean_index);
    end
    return sum_products / sum_squares;
  endfunction

  task automatic run_workload();
    real per_block;
    real end_to_end;
    real worst;
    int  blocks;
    int  from;
    int  last;
    u_memory.read_latency    = 300;
    u_memory.latency_spread  = 64;
    u_memory.same_id_pct     = 50;
    u_memory.rvalid_gap_pct  = 3;
    u_memory.arready_gap_pct = 10;
    u_memory.awready_gap_pct = 10;
    u_memory.wready_gap_pct  = 10;
    u_memory.b_delay_max     = 60;
    load_case(WORKLOAD);

    // Frame 0 passes through and runs in the heights run, so the filtered frames start at once
    if (case_frames[WORKLOAD] < 2) begin
      fail("the workload case has no filtered frame");
      finish_run();
    end
    preload_reference(WORKLOAD, 0);
    every_block_cycles = 1;
    for (int k = 1; k < case_frames[WORKLOAD]; k++) begin
      sequence_case.push_back(WORKLOAD);
      sequence_frame.push_back(k);
    end
    run_sequence();

    // Steady state of the last frame, from the start of block row 2 to the end. The engines
    // start block (0, 0) up to about 500 cycles apart after the first loads, and each row
    // boundary passes some of that skew on to the right neighbour's stall, so the first two
    // boundaries are left out. Output tile t is written in the period of block t + 1, which
    // makes tile 239 the mark of row 2's start. The drain period after the last block holds
    // blend reads alone, so the window ends with the last whole period at tile blocks - 2.
    blocks = 120 * case_rows[WORKLOAD];
    from   = 2 * 120 - 1;
    last   = blocks - 2;
    worst  = 0.0;
    if (last < from + 200)
      fail("the workload case is too short for a steady-state measurement");
    for (int e = 0; e < engine_count; e++)
      if (u_memory.write_cycles[e].size() == blocks) begin
        per_block = write_rate(e, from, last);
        end_to_end = real'(u_memory.write_cycles[e][last] - u_memory.write_cycles[e][from]) / real'(last - from);
        note($sformatf("engine %0d: %.2f clk_core cycles per block over output tiles %0d to %0d, %.2f end to end",
                       e, per_block, from, last, end_to_end));
        if (per_block > worst)
          worst = per_block;
      end else
        fail($sformatf("engine %0d wrote %0d tiles in the last frame", e, u_memory.write_cycles[e].size()));
    if ($test$plusargs("gaps"))
      for (int e = 0; e < engine_count; e++)
        for (int i = 1; i < u_memory.write_cycles[e].size(); i++)
          if (u_memory.write_cycles[e][i] - u_memory.write_cycles[e][i - 1] > PERIOD_MAX + 8)
            note($sformatf("engine %0d: %0d cycles before output tile %0d", e,
                           u_memory.write_cycles[e][i] - u_memory.write_cycles[e][i - 1], i));
    note($sformatf("FRAME_CYCLES of the last frame over its %0d blocks per engine: %.2f", blocks,
                   real'(last_frame_cycles) / real'(blocks)));
    note($sformatf("read bursts %0d, same-ID bursts back to back %0d, ID switches inside a burst %0d",
                   u_memory.read_bursts, u_memory.back_to_back, u_memory.interleaved));
    note($sformatf("longest read, AR to last beat: %0d clk_core cycles; R beats held by RREADY low %0d cycles",
                   u_memory.longest_read, u_memory.r_stall_cycles));
    if (u_memory.back_to_back == 0 || u_memory.interleaved == 0)
      fail("the memory never returned same-ID bursts back to back or interleaved IDs");

    // Judged as printed, to two decimals
    worst = real'(longint'(worst * 100.0)) / 100.0;
    $display("FIGURE block_cycles %.2f", worst);
    if (worst > real'(PERIOD_MAX))
      fail($sformatf("%.2f cycles per block, above the %0d of the specification", worst, PERIOD_MAX));
  endtask

  task automatic run_zero_latency();
    u_memory.read_latency = 0;
    u_memory.same_id_pct  = 50;
    irq_enabled           = 0;
    load_case(SMALL);

    // Identities, read-only registers and packets that no node takes
    top_expect(ID, TOP_ID);
    for (int e = 0; e < engine_count; e++)
      engine_expect(e, ID, ENGINE_ID);
    ring_post(TOP, WRITE, ID, 32'h1234_5678);
    ring_post(8'd5, WRITE, BLOCKS, 32'h0000_0777);
    top_expect(ID, TOP_ID);
    engine_expect(4, BLOCKS, 32'h0);
    ring_post(TOP, WRITE, UNLISTED, 32'h0000_0002);
    ring_post(TOP, WRITE, 8'h0A, 32'h0000_0001);
    top_expect(UNLISTED, 32'h0);
    top_expect(8'h0A, 32'h0);
    ring_post(8'(ENGINES + 1), WRITE, CUR_BASE_LO, 32'h1234_5680);
    ring_post(8'h40, READ, ID, 32'hCAFE_F00D);
    top_expect(CUR_BASE_LO, 32'h0);
    ring_post(BROADCAST, READ, ID, 32'h0BAD_CAFE);
    ring_sync();

    preload_reference(SMALL, 0);
    configure_frame(SMALL, 1, 1);
    check_registers(1);
    start_frame(SMALL, 1);
    finish_frame(SMALL, 1);
    top_expect(CTRL, 32'h0, 32'h3);
    ring_sync();
    if (irq_count != 0)
      fail("ring_irq rose with IRQ_EN clear");
    note($sformatf("read bursts %0d, same-ID bursts back to back %0d", u_memory.read_bursts, u_memory.back_to_back));
  endtask

  task automatic run_stalls();
    u_memory.read_latency    = 20;
    u_memory.latency_spread  = 150;
    u_memory.same_id_pct     = 50;
    u_memory.rvalid_gap_pct  = 40;
    u_memory.arready_gap_pct = 40;
    u_memory.awready_gap_pct = 40;
    u_memory.wready_gap_pct  = 40;
    u_memory.b_delay_max     = 300;
    base_low_bits            = 1;
    load_case(SMALL);

    // One engine in each frame left far behind the others at the frame end
    u_memory.late_id     = 1;
    u_memory.late_after  = 112;
    u_memory.late_cycles = 2000;
    configure_frame(SMALL, 0, 1);
    check_registers(0);
    start_frame(SMALL, 0);
    wait_tiles(frame_tiles / 2);
    configure_top(SMALL, 1);
    broadcast_write(E_FLAGS, 32'd0);
    ring_sync();
    finish_frame(SMALL, 0);

    // An error response on one read and one write, data intact
    u_memory.rresp_error_at = u_memory.read_bursts + 700;
    u_memory.bresp_error_at = u_memory.write_bursts + 300;
    expect_resp_err         = 1;
    u_memory.late_id        = 6;
    u_memory.late_after     = 240;
    start_frame(SMALL, 1);
    finish_frame(SMALL, 1);
    note($sformatf("read bursts %0d, same-ID bursts back to back %0d", u_memory.read_bursts, u_memory.back_to_back));
  endtask

  task automatic run_heights();
    u_memory.read_latency    = 40;
    u_memory.latency_spread  = 40;
    u_memory.rvalid_gap_pct  = 10;
    u_memory.arready_gap_pct = 10;
    u_memory.awready_gap_pct = 10;
    u_memory.wready_gap_pct  = 10;
    u_memory.b_delay_max     = 20;
    every_block_cycles = 1;
    load_case(SMALL);
    load_case(WORKLOAD, 2);
    sequence_case  = '{SMALL, WORKLOAD, SMALL};
    sequence_frame = '{0, 0, 1};
    run_sequence();
  endtask

  // rst_core_n with open reads, a partial read burst and a half-sent write burst
  task automatic run_core_reset();
    int waited;
    load_case(SMALL);
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 30;
    configure_frame(SMALL, 0, 1);
    start_frame(SMALL, 0);
    wait_tiles(300);
    u_memory.freeze = 1;
    waited = 0;
    while (!(u_memory.open_reads != 0 && u_memory.r_partial && u_memory.w_index == 2) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited == 20000)
      fail("the traffic never reached open reads, a partial read burst and a half-sent write burst");
    note($sformatf("core reset with %0d open reads and %0d write beats held", u_memory.open_reads,
                   u_memory.w_beats_held));
    core_reset_assert();
    core_reset_release(32);

    // First ring cycle after the reset: the core is idle and kept its configuration
    ring_post(TOP, READ, STATUS, 32'h0, 1, 32'h0, BUSY | DONE, 0, 1);
    check_registers(1);
    expect_idle(2000, "rst_core_n");
    if (irq_count != 0)
      fail("ring_irq after rst_core_n");
    start_frame(SMALL, 0);
    finish_frame(SMALL, 0);
    run_frame(SMALL, 1, 0);
  endtask

  // rst_ring_n in mid-frame, cutting off a ring packet
  task automatic run_ring_reset();
    load_case(SMALL);
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 30;
    preload_reference(SMALL, 0);
    configure_frame(SMALL, 1, 1);
    check_registers(0);
    start_frame(SMALL, 1);
    wait_tiles(300);
    ring_fragments_allowed = 1;
    ring_post(TOP, READ, STATUS, 32'h0, 0, 0, 0, 1);
    repeat (4) @(posedge clk_ring);
    ring_reset_assert();

    // A whole packet sent into the reset must have no effect
    repeat (1) @(negedge clk_ring);
    ring_drive_in_reset = 1'b1;
    ring_post(TOP, WRITE, CUR_BASE_LO, 32'h7654_3200, 0, 0, 0, 1, 1);
    ring_reset_release(8);
    ring_drive_in_reset = 1'b0;

    // First ring cycle after the reset, then reset values while the frame runs on
    ring_post(TOP, READ, ID, 32'h0, 1, TOP_ID, 32'hFFFF_FFFF, 1, 1);
    ring_sync();
    ring_fragments_allowed = 0;
    top_expect(STATUS, (u_memory.tiles_written < frame_tiles) ? BUSY : 32'h0, BUSY | DONE);
    expect_counters(32'h0, 32'h0);
    check_registers(0);
    while (!frame_complete() && u_memory.cycle - start_cycle < 120 * PERIOD_MAX * 8)
      repeat (50) @(posedge clk_ring);
    if (!frame_complete())
      fail($sformatf("the frame under way at rst_ring_n stopped at %0d of %0d tiles", u_memory.tiles_written,
                     frame_tiles));
    repeat (20) @(posedge clk_ring);
    top_expect(STATUS, DONE, BUSY | DONE);
    for (int e = 0; e < engine_count; e++)
      engine_expect(e, BLOCKS, 120 * case_rows[SMALL]);
    ring_sync();
    if (irq_count != 0)
      fail($sformatf("ring_irq rose %0d times after rst_ring_n cleared IRQ_EN", irq_count));
    void'(u_memory.end_frame());
    check_output(SMALL, 1);
    top_write(STATUS, DONE);
    run_frame(SMALL, 1, 1);
  endtask

  // Both resets together, each at its minimum length, in mid-frame
  task automatic run_both_resets();
    load_case(SMALL);
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 30;
    preload_reference(SMALL, 0);
    configure_frame(SMALL, 1, 1);
    check_registers(0);
    start_frame(SMALL, 1);
    wait_tiles(300);
    core_reset_assert();
    ring_reset_assert();
    fork
      core_reset_release(32);
      ring_reset_release(8);
    join
    ring_fragments_allowed = 1;
    ring_post(TOP, READ, ID, 32'h0, 1, TOP_ID, 32'hFFFF_FFFF, 1, 1);
    ring_sync();
    ring_fragments_allowed = 0;
    check_registers(0);
    expect_idle(2000, "both resets");
    run_frame(SMALL, 0, 1);
    run_frame(SMALL, 1, 0);
  endtask

  // START written inside a core reset, and core resets after odd and even start counts
  task automatic run_start_in_reset();
    load_case(SMALL);
    u_memory.read_latency = 10;
    run_frame(SMALL, 0, 1);

    // One start so far
    core_reset_assert();
    core_reset_release(32);
    expect_idle(1500, "rst_core_n after one frame start");
    expect_counters(32'(last_frame_cycles), 32'(120 * case_rows[SMALL]));
    ring_sync();

    // The whole packet lands while the core is held in reset
    configure_frame(SMALL, 1, 0);
    core_reset_assert();
    ring_post(TOP, WRITE, CTRL, IRQ_EN | START);
    ring_sync();
    repeat (2) @(posedge clk_ring);
    core_reset_release(32);
    expect_idle(1500, "a START written during rst_core_n");
    if (irq_count != 1)
      fail("ring_irq after a discarded START");

    // START in the first ring cycle after a core reset must be taken
    core_reset_assert();
    core_reset_release(32);
    start_frame(SMALL, 1, 1);
    finish_frame(SMALL, 1);

    // Three STARTs written, two of them taken
    core_reset_assert();
    core_reset_release(32);
    expect_idle(1500, "rst_core_n after three START writes");
    run_frame(SMALL, 0, 0);
  endtask

  // Frame done, its output checked, as seen from the AXI port alone
  task automatic wait_complete();
    int waited;
    waited = 0;
    while (!frame_complete() && waited < 4000) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!frame_complete())
      fail($sformatf("frame incomplete: %0d of %0d tiles, %0d write responses open", u_memory.tiles_written,
                     frame_tiles, u_memory.b_outstanding));
  endtask

  // rst_core_n in each clk_core cycle of the START crossing, and across the done crossing
  task automatic run_core_reset_sweep();
    longint lead;
    longint tail;
    longint mark;
    int     irq_before;
    string  outcome;
    load_case(SMALL);
    configure_frame(SMALL, 0, 1);
    start_frame(SMALL, 0);
    wait_complete();
    mark = u_memory.cycle;
    while (irq_count == irq_count_at_start && u_memory.cycle - mark < 20000)
      @(posedge clk_core);
    tail = u_memory.cycle - mark;
    finish_frame(SMALL, 0);
    lead = u_memory.first_read_cycle - start_cycle;
    note($sformatf("first read %0d clk_core cycles after START, interrupt %0d after the last write response",
                   lead, tail));

    // A reset from 16 cycles before the first read to 2 after it leaves the core idle
    for (int k = -16; k <= 2; k++) begin
      start_frame(SMALL, 0);
      while (u_memory.cycle < start_cycle + lead + k)
        @(posedge clk_core);
      core_reset_assert();
      core_reset_release(32);
      expect_idle(300, $sformatf("rst_core_n %0d cycles from the first read", k));
    end

    // The done event is raised once or not at all, reset every eighth cycle of its crossing
    for (int k = 0; k <= int'(tail) + 8; k += 8) begin
      irq_before = irq_count;
      start_frame(SMALL, 0);
      wait_complete();
      void'(u_memory.end_frame());
      check_output(SMALL, 0);
      repeat (k) @(posedge clk_core);
      core_reset_assert(1);
      core_reset_release(32);
      repeat (40) @(posedge clk_ring);
      irq_allowed = 0;
      if (irq_count - irq_before > 1)
        fail("ring_irq rose twice for one frame");
      top_expect(STATUS, (irq_count != irq_before) ? DONE : 32'h0, BUSY | DONE);
      top_write(STATUS, DONE);
      expect_idle(300, $sformatf("rst_core_n %0d cycles after the last write response", k));
      if (irq_count != irq_before)
        outcome = "seen";
      else
        outcome = "not seen";
      note($sformatf("rst_core_n %0d cycles after the last write response: done %s", k, outcome));
    end
    run_frame(SMALL, 0, 0);
  endtask

  // rst_ring_n in each clk_ring cycle of the START and done crossings, and after an odd
  // number of frame starts
  task automatic run_ring_reset_sweep();
    longint lead;
    longint tail;
    longint mark;
    bit     started;
    string  outcome;
    logic [31:0] status;
    load_case(SMALL);
    changes_only = 1;
    configure_frame(SMALL, 0, 1);
    start_frame(SMALL, 0);
    while (u_memory.first_read_cycle < 0)
      @(posedge clk_ring);
    lead = ring_cycle - start_ring_cycle;
    wait_tiles(frame_tiles);
    mark = ring_cycle;
    while (irq_count == irq_count_at_start && ring_cycle - mark < 2000)
      @(posedge clk_ring);
    tail = ring_cycle - mark;
    finish_frame(SMALL, 0);
    note($sformatf("first read %0d ring cycles after START, interrupt %0d after the last write", lead, tail));

    // START is taken whole or not at all
    for (int k = -6; k <= 1; k++) begin
      configure_frame(SMALL, 0, 1);
      start_frame(SMALL, 0);
      while (ring_cycle < start_ring_cycle + lead + k)
        @(posedge clk_ring);
      ring_reset_assert();
      ring_reset_release(8);
      repeat (20) @(posedge clk_ring);
      expect_counters(32'h0, 32'h0);
      started = u_memory.first_read_cycle >= 0;
      if (started) begin
        wait_complete();
        void'(u_memory.end_frame());
        check_output(SMALL, 0);
      end else begin
        u_memory.frame_active = 0;
        expect_idle(1000, "a START cut by rst_ring_n");
      end
      repeat (20) @(posedge clk_ring);
      top_expect(STATUS, started ? DONE : 32'h0, BUSY | DONE);
      top_write(STATUS, DONE);
      ring_sync();
      if (irq_count != 1)
        fail("ring_irq after rst_ring_n");
      if (started)
        outcome = "ran";
      else
        outcome = "not started";
      note($sformatf("rst_ring_n %0d ring cycles from the first read: frame %s", k, outcome));
    end

    // The done event lands once or not at all, never as an interrupt
    for (int k = 0; k <= int'(tail) + 1; k++) begin
      configure_frame(SMALL, 0, 1);
      start_frame(SMALL, 0);
      wait_tiles(frame_tiles);
      mark = ring_cycle;
      while (ring_cycle < mark + k)
        @(posedge clk_ring);
      started = irq_count != irq_count_at_start;
      ring_reset_assert();
      ring_reset_release(8);
      wait_complete();
      void'(u_memory.end_frame());
      check_output(SMALL, 0);
      repeat (20) @(posedge clk_ring);
      ring_read(TOP, STATUS, status);
      if (status[0])
        fail("STATUS.BUSY after the frame ended");
      if (started)
        outcome = "interrupt before the reset";
      else if (status[1])
        outcome = "DONE after the reset";
      else
        outcome = "no done event";
      note($sformatf("rst_ring_n %0d ring cycles after the last write: %s", k, outcome));
      top_write(STATUS, DONE);
      ring_sync();
      irq_count_at_start = irq_count;
    end

    // An odd number of STARTs so far, then a ring reset alone
    if (start_count % 2 == 0) begin
      configure_frame(SMALL, 0, 1);
      start_frame(SMALL, 0);
      finish_frame(SMALL, 0);
    end
    ring_reset_assert();
    ring_reset_release(8);
    u_memory.frame_active = 0;
    expect_idle(1500, $sformatf("rst_ring_n after %0d START writes", start_count));
    run_frame(SMALL, 0, 1);
  endtask

  // ==========================================================================
  // Ring packets after a ring reset
  // ==========================================================================

  // Ring reset with ring_in idle throughout, released 1 ns after a clk_ring edge, so that a packet
  // posted now has its byte 0 at the next edge, the first ring cycle after the reset
  task automatic ring_reset_idle();
    ring_sync();
    @(posedge clk_ring);
    #1.0;
    rst_ring_n  = 1'b0;
    irq_allowed = 0;
    reset_shadows();
    repeat (8) @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
  endtask

  // A packet in the first ring cycle after a ring reset must come back taken, with as many ring
  // cycles from ring_in to ring_out as any other packet
  task automatic first_cycle_packet(byte unsigned hop, byte unsigned command, byte unsigned address,
                                    logic [31:0] data, logic [31:0] expect_value);
    ring_packet_t packet;
    int unsigned  returned;
    string        label;
    packet.hop     = hop;
    packet.command = command;
    packet.address = address;
    label = $sformatf("%s in the first ring cycle after rst_ring_n", register_label(packet));
    ring_reset_idle();
    returned = ring_returned;
    ring_post(hop, command, address, data, command == READ, expect_value, 32'hFFFF_FFFF, 0, 1);
    ring_sync();
    if (ring_returned == returned)
      fail($sformatf("%s never came back, so no node took it", label));
    else if (ring_return_start - ring_in_start != longint'(ring_delay))
      fail($sformatf("%s came back %0d ring cycles after it went in, not %0d", label,
                     ring_return_start - ring_in_start, ring_delay));
    else
      note($sformatf("%s came back taken", label));
  endtask

  task automatic run_ring_first();
    // The ring delay is learnt from a packet that no reset touches
    top_expect(ID, TOP_ID);
    ring_sync();

    // identities of the top and of the last engine
    first_cycle_packet(TOP, READ, ID, 32'h0, TOP_ID);
    first_cycle_packet(8'(ENGINES), READ, ID, 32'h0, ENGINE_ID);

    // writes of an engine register and a top register, read back
    first_cycle_packet(8'd4, WRITE, CURVE_0, 32'h1122_3344, 32'h0);
    engine_shadow[3][CURVE_0] = 32'h1122_3344;
    engine_expect(3, CURVE_0, 32'h1122_3344);
    ring_sync();

    first_cycle_packet(TOP, WRITE, CUR_BASE_LO, 32'h1234_5680, 32'h0);
    top_shadow[CUR_BASE_LO] = 32'h1234_5680;
    check_registers(1);
  endtask

  // ==========================================================================
  // Queued frames
  // ==========================================================================

  // Late write made while the next frame was queued, and the one that the running frame must use
  string late_write   = "";
  string running_late = "";

  // While a frame runs, the next frame's top registers and a START, which waits for the running
  // frame's end. The running frame has started first, so none of these can reach it. With a
  // late write, one register is written again once the START has crossed.
  task automatic queue_frame(int c, int k, bit late = 0, byte unsigned late_address = 8'h00,
                             logic [31:0] late_value = 0, string late_name = "");
    longint written;
    int     waited;
    waited = 0;
    while (u_memory.first_read_cycle < 0 && waited < 4000) begin
      @(posedge clk_ring);
      waited++;
    end
    if (u_memory.first_read_cycle < 0)
      fail($sformatf("%s frame %0d never started", case_name[running_case], running_frame));
    configure_top(c, k);
    broadcast_write(E_FLAGS, (k == 0) ? 32'd1 : 32'd0);
    top_write(CTRL, START);
    ring_sync();
    if (!late)
      return;
    repeat (START_DELAY) @(posedge clk_ring);
    repeat (200) @(posedge clk_core);
    if (u_memory.write_bursts >= frame_bursts + frame_tiles)
      fail($sformatf("%s frame %0d ended before %s was written again", case_name[running_case], running_frame,
                     late_name));
    top_write(late_address, late_value);
    ring_sync();
    written    = ring_cycle;
    late_write = $sformatf("%s written to %h once the START had crossed", late_name, late_value);
    while (u_memory.write_bursts < frame_bursts + frame_tiles && ring_cycle - written < 4000)
      @(posedge clk_ring);
    note($sformatf("%s, %0d ring cycles before the last output tile of the frame then running", late_write,
                   ring_cycle - written));
  endtask

  // Tiles written and current tiles read by the running frame, against the bases of a late write
  function automatic void check_late_bases();
    int unsigned current_reads;
    if (running_late == "")
      return;
    current_reads = 0;
    for (int e = 0; e < ENGINES; e++)
      current_reads += u_memory.cur_next[e];
    if (u_memory.tiles_written != frame_tiles)
      fail($sformatf("%s frame %0d wrote %0d of %0d tiles at OUT_BASE %h, with %s",
                     case_name[running_case], running_frame, u_memory.tiles_written, frame_tiles,
                     u_memory.out_base, running_late));
    if (current_reads != frame_tiles)
      fail($sformatf("%s frame %0d read %0d of %0d current tiles at CUR_BASE %h, with %s",
                     case_name[running_case], running_frame, current_reads, frame_tiles, u_memory.cur_base,
                     running_late));
  endfunction

  // Once the running frame has written its last tile: its output checked, and the memory set for
  // the queued frame k of case c with the bases that it must use
  task automatic next_frame(int c, int k, logic [39:0] current, logic [39:0] reference, logic [39:0] out);
    int waited;
    waited = 0;
    while (!(u_memory.write_bursts >= frame_bursts + frame_tiles && u_memory.open_reads == 0)
           && waited < 60000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited == 60000)
      fail($sformatf("%s frame %0d: %0d of %0d tiles written", case_name[running_case], running_frame,
                     u_memory.write_bursts - frame_bursts, frame_tiles));
    check_late_bases();
    void'(u_memory.end_frame());
    check_output_at(running_case, running_frame, u_memory.out_base);
    u_memory.begin_frame(frame_serial, current, reference, out, case_rows[c], k == 0);
    frame_serial++;
    frame_tiles   = case_rows[c] * COLUMNS;
    frame_bursts  = u_memory.write_bursts;
    running_case  = c;
    running_frame = k;
    running_late  = late_write;
    late_write    = "";
    start_cycle   = u_memory.cycle;
  endtask

  // DONE of the frame before the queued one, read and cleared
  task automatic clear_done();
    logic [31:0] value;
    int          polls;
    value = 0;
    polls = 0;
    while (!value[1] && polls < 100) begin
      repeat (10) @(posedge clk_ring);
      ring_read(TOP, STATUS, value);
      polls++;
    end
    if (!value[1])
      fail("STATUS.DONE never set for the frame before the queued one");
    top_write(STATUS, DONE);
    ring_sync();
  endtask

  // Frame 0 of the small case runs with CURVE_0 at 0, frame 1 is queued behind it, and the memory
  // holds back frame 0's last write response. A broadcast of the case's CURVE_0 is sent, and the
  // response is given k ring cycles after its byte 6 has entered node 0. Frame 1 must use the new
  // curve in every engine.
  task automatic run_queued_curve();
    logic [31:0] curve;
    int          waited;
    string       ahead;
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 30;
    irq_enabled             = 0;
    load_case(SMALL);
    for (int i = 0; i < 4; i++)
      curve[8 * i +: 8] = case_params[SMALL][4 + i][7:0];
    if (curve == 32'h0)
      fail("the small case's CURVE_0 is 0, the value that frame 0 runs with");

    for (int k = 0; k <= 8; k += 2) begin
      configure_frame(SMALL, 0, 1);
      broadcast_write(CURVE_0, 32'h0);
      ring_sync();
      u_memory.hold_last_response = 1;
      start_frame(SMALL, 0);
      queue_frame(SMALL, 1);

      waited = 0;
      while (!u_memory.last_response_held && waited < 60000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!u_memory.last_response_held)
        fail("frame 0's last write response was never held back");
      next_frame(SMALL, 1, in_base(SMALL, 1), out_base(SMALL, 0), out_base(SMALL, 1));

      broadcast_write(CURVE_0, curve);
      @(ring_last_byte);
      repeat (k) @(posedge clk_ring);
      u_memory.hold_last_response = 0;
      start_cycle = u_memory.cycle;
      ring_sync();
      clear_done();
      finish_frame(SMALL, 1);
      ahead = $sformatf("CURVE_0 broadcast %0d ring cycles ahead of frame 0's last write response", k);
      if (bad_engines != "")
        fail($sformatf("%s: engines %s ran frame 1 on the old curve", ahead, bad_engines));
      note($sformatf("%s: frame 1's first read %0d clk_core cycles after it", ahead,
                     u_memory.first_read_cycle - start_cycle));
    end
  endtask

  // Frames 1 and 2 of the small case are each queued while the frame before runs, and 200
  // clk_core cycles after START has crossed, one base is written again, long before that frame
  // ends: OUT_BASE_LO for frame 1, CUR_BASE_LO for frame 2. Each must use the base written last.
  task automatic run_queued_base();
    logic [39:0] moved_out;
    logic [39:0] moved_current;
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 30;
    irq_enabled             = 0;
    load_case(SMALL);

    // Moved regions keep their high bytes. Frame 1's input is copied to its moved region.
    moved_out     = out_base(SMALL, 1) + 40'h00_2000_0000;
    moved_current = in_base(SMALL, 1) + 40'h00_2000_0000;
    for (int b = 0; b < case_rows[SMALL] * COLUMNS * 4; b++)
      u_memory.write_beat(64'((moved_current >> 5) + 40'(b)),
                          u_memory.read_beat(64'((in_base(SMALL, 1) >> 5) + 40'(b))));

    configure_frame(SMALL, 0, 1);
    start_frame(SMALL, 0);

    queue_frame(SMALL, 1, 1, OUT_BASE_LO, moved_out[31:0], "OUT_BASE_LO");
    next_frame(SMALL, 1, in_base(SMALL, 1), out_base(SMALL, 0), moved_out);
    clear_done();

    queue_frame(SMALL, 1, 1, CUR_BASE_LO, moved_current[31:0], "CUR_BASE_LO");
    next_frame(SMALL, 1, moved_current, out_base(SMALL, 0), out_base(SMALL, 1));
    clear_done();
    finish_frame(SMALL, 1);
    check_late_bases();
    running_late = "";
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    string       tests [$];
    int          from;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));

    // A run may name several tests, separated by commas, run in that order
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    void'($value$plusargs("seed=%d", seed));
    random_state          = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    u_memory.random_state = 32'h1234_5678 ^ (seed * 32'h0011_0011);
    reset_shadows();
    note($sformatf("test %s, seed %0d, clk_core period %.3f ns", test_name, seed, core_period));

    // Both resets from power-up, each at its minimum length. They fall before the first clock
    // edge, so that the asynchronous assertion clears a random start state.
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      core_reset_release(32);
      ring_reset_release(8);
    join
    repeat (4) @(posedge clk_ring);

    foreach (tests[i])
      case (tests[i])
        "workload":       run_workload();
        "zero_latency":   run_zero_latency();
        "stalls":         run_stalls();
        "heights":        run_heights();
        "core_reset":     run_core_reset();
        "ring_reset":     run_ring_reset();
        "both_resets":    run_both_resets();
        "start_in_reset": run_start_in_reset();
        "core_sweep":     run_core_reset_sweep();
        "ring_sweep":     run_ring_reset_sweep();
        "ring_first":     run_ring_first();
        "queued_curve":   run_queued_curve();
        "queued_base":    run_queued_base();
        default:          fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_run();
  end

  // Watchdog, in clk_core cycles so that it follows the period
  initial begin
    int limit;
    limit = 400000;
    repeat (limit) @(posedge clk_core);
    fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, limit));
    $display("BENCH FAIL test=%s watchdog", test_name);
    $finish;
  end

endmodule
