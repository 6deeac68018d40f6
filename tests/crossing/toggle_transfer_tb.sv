// ----------------------------------------------------------------------------
// toggle_transfer_tb.sv : held word of the toggle crossing across resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toggle_transfer_tb;

  // A unit testbench of the crossing, wired as the ring root's frame report.
  // At the top's ports a report that a core reset spoils in the crossing looks
  // the same as one that never landed, so the held word and the word of each
  // receive event are judged here.

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  WIDTH             = 34;
  localparam int  CORE_RESET_EDGES  = 32;
  localparam real CORE_HALF_NS      = 0.4705;
  localparam real RING_HALF_NS      = 5.0;

  // Sender reset asserted this long after a take, in steps, from before the
  // receiver's sample of the toggle to after it
  localparam real RESET_FROM_NS     = 20.0;
  localparam real RESET_TO_NS       = 43.0;
  localparam real RESET_STEP_NS     = 0.25;
  localparam int  PLAIN_TRANSFERS   = 8;

  localparam int  TAKE_LIMIT        = 2000;
  localparam int  SETTLE_RING_EDGES = 30;
  localparam int  ERROR_LIMIT       = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Frame report direction: clk_core sends, clk_ring receives
  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #3.217;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  logic rst_send_n;
  logic rst_receive_n;
  logic sender_reset_n;

  tnr_reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_send_n)
  );

  tnr_reset_sync u_rst_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (1'b0),
    .rst_out_n (rst_receive_n)
  );

  tnr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (rst_receive_n),
    .d     (rst_send_n),
    .q     (sender_reset_n)
  );

  // ==========================================================================
  // Sender, as the frame report: done and a cycle count, done cleared by the take
  // ==========================================================================

  logic             load;
  logic [31:0]      load_cycles;
  logic             done_q;
  logic [31:0]      cycles_q;
  logic             send_take;
  logic [WIDTH-1:0] send_data;
  logic             receive_event;
  logic [WIDTH-1:0] receive_data;

  initial begin
    load        = 1'b0;
    load_cycles = '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_send_n) begin
      done_q   <= 1'b0;
      cycles_q <= '0;
    end else if (load) begin
      done_q   <= 1'b1;
      cycles_q <= load_cycles;
    end else if (send_take) begin
      done_q   <= 1'b0;
    end
  end

  assign send_data = {cycles_q, 1'b0, done_q};

  tnr_toggle_transfer #(
    .WIDTH (WIDTH)
  ) dut (
    .scan_en        (1'b0),
    .clk_send       (clk_core),
    .rst_send_n     (rst_send_n),
    .send_request   (done_q),
    .send_data      (send_data),
    .send_take      (send_take),
    .clk_receive    (clk_ring),
    .rst_receive_n  (rst_receive_n),
    .sender_reset_n (sender_reset_n),
    .receive_event  (receive_event),
    .receive_data   (receive_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // The last word taken, and whether its transfer is still open. It stays
  // open until the receiver's event, or until the end of a sender reset that
  // came before that event.
  logic [WIDTH-1:0] taken_word   = '0;
  bit               taken_any    = 1'b0;
  bit               open_word    = 1'b0;
  bit               reset_seen   = 1'b0;
  int               word_events  = 0;
  bit               word_wrong   = 1'b0;
  realtime          take_time    = 0.0;
  int               total_events = 0;

  // One error a word for a held word that moves
  bit               word_moved   = 1'b0;

  always @(posedge clk_core) begin
    if (open_word && !word_moved && receive_data !== taken_word) begin
      word_moved = 1'b1;
      fail($sformatf("held word %h changed from the taken %h before the receiver took it%s", receive_data,
                     taken_word, reset_seen ? ", in the sender's reset" : ""));
    end
    if (open_word && !rst_send_n)
      reset_seen = 1'b1;
    if (open_word && reset_seen && rst_send_n)
      open_word = 1'b0;
    if (send_take === 1'b1) begin
      taken_word  = send_data;
      taken_any   = 1'b1;
      open_word   = 1'b1;
      reset_seen  = 1'b0;
      word_moved  = 1'b0;
      word_wrong  = 1'b0;
      word_events = 0;
      take_time   = $realtime;
    end
  end

  always @(posedge clk_ring) begin
    if (receive_event === 1'b1) begin
      total_events++;
      if (!taken_any)
        fail($sformatf("receive event with %h before any word was taken", receive_data));
      else if (receive_data !== taken_word) begin
        word_wrong = 1'b1;
        fail($sformatf("receive event with %h, but the word taken %0.3f ns before was %h", receive_data,
                       $realtime - take_time, taken_word));
      end
      else if (word_events != 0)
        fail($sformatf("second receive event for the word %h", taken_word));
      word_events++;
      open_word = 1'b0;
    end else if (receive_event !== 1'b0 && rst_receive_n === 1'b1)
      fail($sformatf("receive_event is %b", receive_event));
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic logic [31:0] next_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state | 32'h1;
  endfunction

  // One report loaded after a core edge, and the edge that takes it
  task automatic send_report(output bit taken);
    int waited;
    @(posedge clk_core);
    #0.1;
    load        = 1'b1;
    load_cycles = next_word();
    waited      = 0;
    do begin
      @(posedge clk_core);
      #0.1;
      load = 1'b0;
      waited++;
    end while (take_time < $realtime - 0.5 && waited < TAKE_LIMIT);
    taken = take_time >= $realtime - 0.5;
    if (!taken)
      fail("report never taken by the crossing");
  endtask

  task automatic settle();
    repeat (SETTLE_RING_EDGES) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit  taken;
    int  landed;
    int  wrong;
    int  moved;
    int  dropped;
    int  trials;
    real delay;

    // both resets from the start, released apart from the edges
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #2.0;
    rst_ring_n = 1'b1;
    settle();

    // transfers with no reset: each lands once
    for (int i = 0; i < PLAIN_TRANSFERS; i++) begin
      send_report(taken);
      settle();
      if (taken && word_events != 1)
        fail($sformatf("transfer %0d with no reset raised %0d receive events", i, word_events));
    end

    // sender reset at each point after a take, the report landing whole or not at all
    landed  = 0;
    wrong   = 0;
    moved   = 0;
    dropped = 0;
    trials  = 0;
    for (delay = RESET_FROM_NS; delay <= RESET_TO_NS; delay += RESET_STEP_NS) begin
      send_report(taken);
      if (!taken)
        continue;
      #(delay - ($realtime - take_time));
      rst_core_n = 1'b0;
      repeat (CORE_RESET_EDGES) @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b1;
      settle();
      trials++;
      if (word_wrong)
        wrong++;
      else if (word_events != 0)
        landed++;
      else
        dropped++;
      if (word_moved)
        moved++;
    end
    $display("sender reset %0.2f to %0.2f ns after a take: %0d trials", RESET_FROM_NS, RESET_TO_NS, trials);
    $display("%0d landed whole, %0d landed with another word, %0d not at all, %0d with the held word moved",
             landed, wrong, dropped, moved);

    // a plain transfer still lands after all of it
    send_report(taken);
    settle();
    if (taken && word_events != 1)
      fail($sformatf("last transfer raised %0d receive events", word_events));

    $display("%0d receive events, %0d errors", total_events, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
