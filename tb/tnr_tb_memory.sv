// ----------------------------------------------------------------------------
// tnr_tb_memory.sv : AXI4 memory slave with protocol and region checks
// ----------------------------------------------------------------------------

module tnr_tb_memory #(
  parameter int MAX_ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  localparam int ENGINES   = 8;
  localparam int COLUMNS   = 960;
  localparam int MAX_TILES = MAX_ROWS * COLUMNS;
  localparam int IDS       = 16;

  // The R channel is shared in arrival order, so the top keeps RREADY low for no more than four
  // cycles in a row (Tawny-TNR specification, section 6)
  localparam int RREADY_LOW_MAX = 4;

  // ==========================================================================
  // Behaviour settings, written by the bench before traffic
  // ==========================================================================

  int unsigned read_latency    = 0;
  int unsigned latency_spread  = 0;
  int unsigned same_id_pct     = 50;
  int unsigned rvalid_gap_pct  = 0;
  int unsigned arready_gap_pct = 0;
  int unsigned awready_gap_pct = 0;
  int unsigned wready_gap_pct  = 0;
  int unsigned b_delay_max     = 0;
  int unsigned rresp_error_at  = 0;
  int unsigned bresp_error_at  = 0;
  bit          freeze          = 0;

  // Reads of engine late_id after its first late_after of the frame return late_cycles later,
  // which leaves that engine last at the frame end
  int          late_id         = -1;
  int unsigned late_after      = 0;
  int unsigned late_cycles     = 0;

  // The last write response of a frame waits while hold_last_response is set, even once the bench
  // has begun its bookkeeping of the next frame
  bit          hold_last_response = 0;
  bit          last_response_held = 0;

  int unsigned random_state    = 32'h1234_5678;

  // ==========================================================================
  // Frame under way, set by the bench at each START
  // ==========================================================================

  bit          frame_active    = 0;
  int unsigned frame_number    = 0;
  logic [39:0] cur_base;
  logic [39:0] ref_base;
  logic [39:0] out_base;
  int unsigned rows            = 1;
  bit          first_frame     = 1;

  // ==========================================================================
  // Observations read by the bench
  // ==========================================================================

  int unsigned errors          = 0;
  longint      cycle           = 0;
  int unsigned tiles_written   = 0;
  int unsigned open_reads      = 0;
  int unsigned b_outstanding   = 0;
  int unsigned w_beats_held    = 0;
  int unsigned read_bursts     = 0;
  int unsigned write_bursts    = 0;
  int unsigned back_to_back    = 0;
  int unsigned interleaved     = 0;
  longint      longest_read    = 0;
  int unsigned r_stall_cycles  = 0;
  int unsigned r_held_run      = 0;
  int unsigned longest_r_held  = 0;
  int unsigned r_idle_cycles   = 0;
  int unsigned traffic_beats   = 0;
  int unsigned valid_cycles    = 0;
  bit          r_partial       = 0;
  longint      first_read_cycle;
  longint      last_write_cycle;
  longint      write_cycles [ENGINES][$];

  int          cur_next    [ENGINES];
  int          ref_next    [ENGINES];
  int          write_count [MAX_TILES];

  logic [255:0] memory [longint unsigned];

  // ==========================================================================
  // Queues
  // ==========================================================================

  typedef struct {
    longint unsigned beat_address;
    longint          accepted;
    longint          due;
    int              sent;
    bit              error;
  } read_burst_t;

  typedef struct {
    logic [39:0] address;
    logic [3:0]  id;
  } write_address_t;

  typedef struct {
    logic [255:0] data [4];
  } write_burst_t;

  typedef struct {
    logic [3:0]  id;
    longint      due;
    int unsigned frame;
    bit          error;
  } response_t;

  read_burst_t    read_queue [IDS][$];
  write_address_t aw_queue [$];
  write_burst_t   w_queue [$];
  write_burst_t   w_assembly;
  int             w_index;
  response_t      b_queue [IDS][$];
  int             last_r_id;
  bit             last_r_was_last;
  longint         last_r_cycle;

  // Previous-cycle copies for the stability rules of AXI
  logic         ar_wait;
  logic [3:0]   ar_id_held;
  logic [39:0]  ar_addr_held;
  logic [7:0]   ar_len_held;
  logic [2:0]   ar_size_held;
  logic [1:0]   ar_burst_held;
  logic         aw_wait;
  logic [3:0]   aw_id_held;
  logic [39:0]  aw_addr_held;
  logic [7:0]   aw_len_held;
  logic [2:0]   aw_size_held;
  logic [1:0]   aw_burst_held;
  logic         w_wait;
  logic [255:0] w_data_held;
  logic [31:0]  w_strb_held;
  logic         w_last_held;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f us, AXI: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void write_beat(longint unsigned beat_address, logic [255:0] data);
    memory[beat_address] = data;
  endfunction

  function automatic logic [255:0] read_beat(longint unsigned beat_address);
    if (memory.exists(beat_address))
      return memory[beat_address];
    return '0;
  endfunction

  function automatic bit holds_beat(longint unsigned beat_address);
    return memory.exists(beat_address);
  endfunction

  // Tile index inside a region, or -1
  function automatic int region_tile(logic [39:0] address, logic [39:0] base);
    logic [40:0] offset;
    offset = {1'b0, address} - {1'b0, base};
    if (offset[40] || offset >= 41'(rows * COLUMNS * 128))
      return -1;
    return int'(offset / 128);
  endfunction

  function automatic int ref_first(int engine);
    return (engine == 0) ? 0 : -4;
  endfunction

  function automatic int ref_count(int engine);
    return ((engine == ENGINES - 1) ? 119 : 123) - ref_first(engine) + 1;
  endfunction

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================

  function automatic void begin_frame(int unsigned number, logic [39:0] cur, logic [39:0] reference,
                                      logic [39:0] out, int unsigned frame_rows, bit first);
    if (frame_rows < 1 || frame_rows > MAX_ROWS)
      fail($sformatf("frame of %0d block rows, the memory holds 1 to %0d", frame_rows, MAX_ROWS));
    frame_number  = number;
    cur_base      = cur;
    ref_base      = reference;
    out_base      = out;
    rows          = frame_rows;
    first_frame   = first;
    tiles_written = 0;
    for (int e = 0; e < ENGINES; e++) begin
      cur_next[e] = 0;
      ref_next[e] = 0;
      write_cycles[e].delete();
    end
    for (int t = 0; t < MAX_TILES; t++)
      write_count[t] = 0;
    first_read_cycle = -1;
    last_write_cycle = -1;
    frame_active     = 1;
  endfunction

  // Every engine has read each of its tiles once and every tile is written once
  function automatic int unsigned end_frame();
    int unsigned missing;
    missing = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (cur_next[e] != 120 * rows) begin
        fail($sformatf("engine %0d read %0d current tiles, expected %0d", e, cur_next[e], 120 * rows));
        missing++;
      end
      if (ref_next[e] != (first_frame ? 0 : rows * ref_count(e))) begin
        fail($sformatf("engine %0d read %0d reference tiles, expected %0d", e, ref_next[e],
                       first_frame ? 0 : rows * ref_count(e)));
        missing++;
      end
    end
    for (int t = 0; t < rows * COLUMNS; t++)
      if (write_count[t] != 1) begin
        if (missing < 8)
          fail($sformatf("output tile (%0d, %0d) written %0d times", t / COLUMNS, t % COLUMNS, write_count[t]));
        missing++;
      end
    if (open_reads != 0 || w_beats_held != 0 || aw_queue.size() != 0)
      fail($sformatf("frame closed with %0d open reads, %0d held W beats, %0d open write addresses",
                     open_reads, w_beats_held, aw_queue.size()));
    frame_active = 0;
    return missing;
  endfunction

  // ==========================================================================
  // Address checks
  // ==========================================================================

  function automatic void check_read(logic [3:0] id, logic [39:0] address, logic [7:0] length,
                                     logic [2:0] size, logic [1:0] burst);
    int tile;
    int engine;
    int expected;
    int column;
    if (length != 8'd3 || size != 3'd5 || burst != 2'd1)
      fail($sformatf("read burst ARLEN %0d ARSIZE %0d ARBURST %0d", length, size, burst));
    if (address[6:0] != 0)
      fail($sformatf("read address %h not 128-byte aligned", address));
    if (id > 4'd7) begin
      fail($sformatf("ARID %0d is not an engine", id));
      return;
    end
    if (!frame_active) begin
      fail($sformatf("read of %h outside a frame", address));
      return;
    end
    engine = int'(id);
    tile   = region_tile(address, cur_base);
    if (tile >= 0) begin
      expected = (cur_next[engine] / 120) * COLUMNS + 120 * engine + cur_next[engine] % 120;
      if (cur_next[engine] >= 120 * int'(rows) || tile != expected)
        fail($sformatf("engine %0d read current tile (%0d, %0d), expected its request %0d at (%0d, %0d)",
                       engine, tile / COLUMNS, tile % COLUMNS, cur_next[engine],
                       expected / COLUMNS, expected % COLUMNS));
      cur_next[engine]++;
      return;
    end
    tile = first_frame ? -1 : region_tile(address, ref_base);
    if (tile >= 0) begin
      column   = ref_first(engine) + ref_next[engine] % ref_count(engine);
      expected = (ref_next[engine] / ref_count(engine)) * COLUMNS + 120 * engine + column;
      if (ref_next[engine] >= int'(rows) * ref_count(engine) || tile != expected)
        fail($sformatf("engine %0d read reference tile (%0d, %0d), expected its request %0d at (%0d, %0d)",
                       engine, tile / COLUMNS, tile % COLUMNS, ref_next[engine],
                       expected / COLUMNS, expected % COLUMNS));
      ref_next[engine]++;
      return;
    end
    fail($sformatf("engine %0d read %h outside the current%s frame", engine, address,
                   first_frame ? "" : " and reference"));
  endfunction

  function automatic void commit_write(write_address_t request, write_burst_t burst);
    int tile;
    int engine;
    write_bursts++;
    tile = region_tile(request.address, out_base);
    if (!frame_active) begin
      fail($sformatf("write of %h outside a frame", request.address));
      return;
    end
    if (tile < 0) begin
      fail($sformatf("write of %h outside the output frame", request.address));
      return;
    end
    engine = int'(request.id);
    if ((tile % COLUMNS) / 120 != engine)
      fail($sformatf("AWID %0d wrote tile (%0d, %0d) of another stripe", engine, tile / COLUMNS, tile % COLUMNS));
    write_count[tile]++;
    if (write_count[tile] == 1)
      tiles_written++;
    else
      fail($sformatf("output tile (%0d, %0d) written again", tile / COLUMNS, tile % COLUMNS));
    for (int j = 0; j < 4; j++)
      memory[(request.address >> 5) + j] = burst.data[j];
    if (engine < ENGINES)
      write_cycles[engine].push_back(cycle);
    last_write_cycle = cycle;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  function automatic void clear_queues();
    for (int i = 0; i < IDS; i++) begin
      read_queue[i].delete();
      b_queue[i].delete();
    end
    aw_queue.delete();
    w_queue.delete();
    w_index            = 0;
    open_reads         = 0;
    b_outstanding      = 0;
    w_beats_held       = 0;
    r_partial          = 0;
    last_r_id          = -1;
    last_r_was_last    = 0;
    last_r_cycle       = -10;
    last_response_held = 0;
  endfunction

  initial clear_queues();

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_queues();
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait  <= 1'b0;
      cycle   <= cycle + 1;
    end else begin
      cycle <= cycle + 1;

      // ------------------------------------------------------------------
      // Stability of held requests
      // ------------------------------------------------------------------
      if (ar_wait && (!arvalid || arid != ar_id_held || araddr != ar_addr_held || arlen != ar_len_held
                      || arsize != ar_size_held || arburst != ar_burst_held))
        fail("AR request changed or dropped before ARREADY");
      if (aw_wait && (!awvalid || awid != aw_id_held || awaddr != aw_addr_held || awlen != aw_len_held
                      || awsize != aw_size_held || awburst != aw_burst_held))
        fail("AW request changed or dropped before AWREADY");
      if (w_wait && (!wvalid || wdata != w_data_held || wstrb != w_strb_held || wlast != w_last_held))
        fail("W beat changed or dropped before WREADY");
      ar_wait       <= arvalid && !arready;
      ar_id_held    <= arid;
      ar_addr_held  <= araddr;
      ar_len_held   <= arlen;
      ar_size_held  <= arsize;
      ar_burst_held <= arburst;
      aw_wait       <= awvalid && !awready;
      aw_id_held    <= awid;
      aw_addr_held  <= awaddr;
      aw_len_held   <= awlen;
      aw_size_held  <= awsize;
      aw_burst_held <= awburst;
      w_wait        <= wvalid && !wready;
      w_data_held   <= wdata;
      w_strb_held   <= wstrb;
      w_last_held   <= wlast;

      // ------------------------------------------------------------------
      // Fixed fields, valid or not
      // ------------------------------------------------------------------
      if (arlen !== 8'd3 || arsize !== 3'd5 || arburst !== 2'd1 || arid[3] !== 1'b0)
        fail($sformatf("read address fields ARLEN %0d ARSIZE %0d ARBURST %0d ARID[3] %b outside their fixed values",
                       arlen, arsize, arburst, arid[3]));
      if (awlen !== 8'd3 || awsize !== 3'd5 || awburst !== 2'd1 || awid[3] !== 1'b0)
        fail($sformatf("write address fields AWLEN %0d AWSIZE %0d AWBURST %0d AWID[3] %b outside their fixed values",
                       awlen, awsize, awburst, awid[3]));
      if (wstrb !== '1)
        fail($sformatf("WSTRB %h while WVALID is %b", wstrb, wvalid));
      if (arvalid || awvalid || wvalid)
        valid_cycles++;

      // ------------------------------------------------------------------
      // Read address
      // ------------------------------------------------------------------
      if (arvalid && arready) begin
        read_burst_t burst;
        check_read(arid, araddr, arlen, arsize, arburst);
        read_bursts++;
        traffic_beats++;
        if (first_read_cycle < 0)
          first_read_cycle = cycle;
        for (int i = 0; i < IDS; i++)
          for (int j = 0; j < b_queue[i].size(); j++)
            if (b_queue[i][j].frame != frame_number)
              fail("read issued before every write response of the previous frame returned");
        burst.beat_address = araddr >> 5;
        burst.accepted     = cycle;
        burst.due          = cycle + read_latency + (latency_spread != 0 ? random_next() % (latency_spread + 1) : 0);
        if (int'(arid) == late_id && cur_next[arid] + ref_next[arid] > late_after)
          burst.due += late_cycles;
        burst.sent         = 0;
        burst.error        = (rresp_error_at != 0 && read_bursts == rresp_error_at);
        read_queue[arid].push_back(burst);
        open_reads++;
      end

      // ------------------------------------------------------------------
      // Write address and data
      // ------------------------------------------------------------------
      if (awvalid && awready) begin
        write_address_t request;
        if (awlen != 8'd3 || awsize != 3'd5 || awburst != 2'd1)
          fail($sformatf("write burst AWLEN %0d AWSIZE %0d AWBURST %0d", awlen, awsize, awburst));
        if (awaddr[6:0] != 0)
          fail($sformatf("write address %h not 128-byte aligned", awaddr));
        if (awid > 4'd7)
          fail($sformatf("AWID %0d is not an engine", awid));
        if (!frame_active)
          fail($sformatf("write address %h outside a frame", awaddr));
        request.address = awaddr;
        request.id      = awid;
        aw_queue.push_back(request);
        traffic_beats++;
      end
      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("WSTRB %h is not all ones", wstrb));
        if (wlast != (w_index == 3))
          fail($sformatf("WLAST %0d on beat %0d of a burst", wlast, w_index + 1));
        if (!frame_active)
          fail("write data outside a frame");
        w_assembly.data[w_index] = wdata;
        w_beats_held++;
        traffic_beats++;
        if (w_index == 3) begin
          w_queue.push_back(w_assembly);
          w_index = 0;
        end else
          w_index++;
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        write_address_t request;
        write_burst_t   burst;
        response_t      response;
        request = aw_queue.pop_front();
        burst   = w_queue.pop_front();
        w_beats_held -= 4;
        commit_write(request, burst);
        response.id    = request.id;
        response.due   = cycle + (b_delay_max != 0 ? random_next() % (b_delay_max + 1) : 0);
        response.frame = frame_number;
        response.error = (bresp_error_at != 0 && write_bursts == bresp_error_at);
        b_queue[request.id].push_back(response);
        b_outstanding++;
      end

      // ------------------------------------------------------------------
      // Read data: in order per ID, IDs interleaved beat by beat
      // ------------------------------------------------------------------
      if (rvalid && !rready) begin
        r_stall_cycles++;
        r_held_run++;
        if (r_held_run > longest_r_held)
          longest_r_held = r_held_run;
        if (r_held_run == RREADY_LOW_MAX + 1)
          fail($sformatf("R beat of ID %0d held by RREADY low for more than %0d cycles", rid, RREADY_LOW_MAX));
      end else
        r_held_run = 0;
      if (!rvalid && open_reads != 0)
        r_idle_cycles++;
      if (rvalid && rready && read_queue[rid].size() == 0) begin
        fail($sformatf("R beat of ID %0d with no read burst open", rid));
      end else if (rvalid && rready) begin
        read_queue[rid][0].sent++;
        if (last_r_was_last && last_r_cycle == cycle - 1 && int'(rid) == last_r_id && read_queue[rid][0].sent == 1)
          back_to_back++;
        if (last_r_id >= 0 && int'(rid) != last_r_id && !last_r_was_last)
          interleaved++;
        last_r_id       = int'(rid);
        last_r_was_last = rlast;
        last_r_cycle    = cycle;
        traffic_beats++;
        if (read_queue[rid][0].sent == 4) begin
          if (cycle - read_queue[rid][0].accepted > longest_read)
            longest_read = cycle - read_queue[rid][0].accepted;
          void'(read_queue[rid].pop_front());
          open_reads--;
        end
      end
      if (!rvalid || rready) begin
        int choice;
        int eligible [$];
        eligible.delete();
        r_partial = 0;
        for (int i = 0; i < IDS; i++)
          if (read_queue[i].size() != 0 && read_queue[i][0].sent != 0)
            r_partial = 1;
        for (int i = 0; i < IDS; i++)
          if (read_queue[i].size() != 0 && read_queue[i][0].due <= cycle)
            eligible.push_back(i);
        choice = -1;
        if (eligible.size() != 0 && !chance(rvalid_gap_pct) && !(freeze && r_partial)) begin
          choice = eligible[random_next() % eligible.size()];
          foreach (eligible[i])
            if (eligible[i] == last_r_id && chance(same_id_pct))
              choice = last_r_id;
        end
        if (choice >= 0) begin
          read_burst_t burst;
          burst  = read_queue[choice][0];
          rvalid <= 1'b1;
          rid    <= 4'(choice);
          rdata  <= read_beat(burst.beat_address + longint'(burst.sent));
          rresp  <= burst.error ? 2'b10 : 2'b00;
          rlast  <= (burst.sent == 3);
        end else begin
          rvalid <= 1'b0;
          rdata  <= '0;
          rlast  <= 1'b0;
        end
      end

      // ------------------------------------------------------------------
      // Write responses
      // ------------------------------------------------------------------
      if (bvalid && bready && b_queue[bid].size() == 0) begin
        fail($sformatf("B response of ID %0d with no write open", bid));
      end else if (bvalid && bready) begin
        void'(b_queue[bid].pop_front());
        b_outstanding--;
      end
      if (!bvalid || bready) begin
        int eligible [$];
        eligible.delete();
        for (int i = 0; i < IDS; i++)
          if (b_queue[i].size() != 0 && b_queue[i][0].due <= cycle)
            eligible.push_back(i);
        last_response_held = hold_last_response && (last_response_held || eligible.size() != 0
                             && b_outstanding == 1 && tiles_written == rows * COLUMNS);
        if (last_response_held)
          bvalid <= 1'b0;
        else if (eligible.size() != 0) begin
          int choice;
          choice = eligible[random_next() % eligible.size()];
          bvalid <= 1'b1;
          bid    <= 4'(choice);
          bresp  <= b_queue[choice][0].error ? 2'b10 : 2'b00;
        end else
          bvalid <= 1'b0;
      end

      // ------------------------------------------------------------------
      // Ready gaps; W stops half way through a burst while frozen
      // ------------------------------------------------------------------
      arready <= !chance(arready_gap_pct);
      awready <= !chance(awready_gap_pct);
      wready  <= !chance(wready_gap_pct) && !(freeze && w_index == 2);
    end
  end

endmodule
