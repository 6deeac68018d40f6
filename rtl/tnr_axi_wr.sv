// ----------------------------------------------------------------------------
// tnr_axi_wr.sv : AXI write master, one burst per output tile
// ----------------------------------------------------------------------------

module tnr_axi_wr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // AXI write address
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [39:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,

  // AXI write data
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [255:0]       axi_wdata,
  output logic [31:0]        axi_wstrb,
  output logic               axi_wlast,

  // AXI write response; responses are counted, not matched by ID
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic               axi_bid_high,
  input  logic [1:0]         axi_bresp,

  // output tiles held in the slices, one a column
  input  logic [3:0]         tile_ready,
  input  logic [3:0]         tile_owner,
  output logic               wcmd_valid,
  output logic [1:0]         wcmd_slice,
  output logic [1:0]         wcmd_beat,
  input  logic [3:0][255:0]  wbeat_data,

  // address generation
  output logic               pick_valid,
  output logic [2:0]         pick_engine,
  input  logic               addr_valid,
  input  logic [2:0]         addr_engine,
  input  logic [39:0]        addr,

  output logic               writes_idle,
  output logic               resp_err
);

  // Tiles chosen and not yet given an address: the next and port registers
  localparam logic [1:0] AW_SLOTS = 2'd2;

  // Beats asked of the slices and not yet sent: three queue entries and WDATA
  localparam logic [2:0] W_SLOTS  = 3'd4;

  // Tiles chosen and not yet answered on B. A column reports done only once
  // its last tile has had its last beat commanded, which is after the tile
  // was chosen, so a count of zero after all four reports means that no
  // write of the frame is left.
  localparam int         OPEN_BITS = 6;

  // ==========================================================================
  // Round-robin choice
  // ==========================================================================

  // Lowest request above the last grant, else the lowest of all
  function automatic logic [3:0] rr_grant(input logic [3:0] request,
                                          input logic [1:0] last);
    logic [3:0] masked;
    masked = request & ~((4'd2 << last) - 4'd1);
    return (|masked) ? (masked & (~masked + 4'd1)) : (request & (~request + 4'd1));
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] grant);
    return {|(grant & 4'hC), |(grant & 4'hA)};
  endfunction

  // ==========================================================================
  // Tile choice and beat commands
  // ==========================================================================

  logic [3:0]           tile_ready_q;
  logic [3:0]           tile_owner_q;
  logic [3:0]           chosen_q;
  logic [3:0]           eligible;
  logic [3:0]           grant;
  logic [1:0]           choice;
  logic                 select;
  logic                 active_q;
  logic [1:0]           beat_q;
  logic                 issue;
  logic [1:0]           aw_used_q;
  logic [2:0]           w_used_q;
  logic [OPEN_BITS-1:0] open_q;
  logic                 aw_fire;
  logic                 w_fire;
  logic                 b_in;
  logic                 b_in_q;

  // The flags come from slices up to half the spine away, so they are
  // registered here and the choice is made from local flops alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready_q <= 4'd0;
    end else begin
      tile_ready_q <= tile_ready;
    end
  end

  always_ff @(posedge clk) begin
    tile_owner_q <= tile_owner;
  end

  // A chosen tile stays masked until its slice has released it, which the
  // flags show for the eight cycles at least that the next tile takes to
  // fill. The owner bit names the engine of the column and holds while the
  // tile is ready. The column of the last tile is where the next round
  // starts.
  assign eligible = tile_ready_q & ~chosen_q;
  assign grant    = rr_grant(eligible, pick_engine[2:1]);
  assign choice   = encode(grant);
  assign select   = ~active_q & (|eligible) & (aw_used_q != AW_SLOTS) & ~(&open_q);
  assign issue    = active_q & (w_used_q != W_SLOTS);
  assign aw_fire  = axi_awvalid & axi_awready;
  assign w_fire   = axi_wvalid & axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q    <= 4'd0;
      pick_engine <= 3'd6;
      active_q    <= 1'b0;
      beat_q      <= 2'd0;
      pick_valid  <= 1'b0;
      wcmd_valid  <= 1'b0;
      aw_used_q   <= 2'd0;
      w_used_q    <= 3'd0;
      open_q      <= '0;
    end else begin
      chosen_q   <= tile_ready_q & (chosen_q | (grant & {4{select}}));
      pick_valid <= select;
      wcmd_valid <= issue;

      if (select) begin
        pick_engine <= {choice, |(grant & tile_owner_q)};
        active_q    <= 1'b1;
        beat_q      <= 2'd0;
      end else if (issue) begin
        beat_q <= beat_q + 2'd1;
        if (beat_q == 2'd3) begin
          active_q <= 1'b0;
        end
      end

      aw_used_q <= aw_used_q + {1'b0, select} - {1'b0, aw_fire};
      w_used_q  <= w_used_q + {2'd0, issue} - {2'd0, w_fire};
      open_q    <= open_q + OPEN_BITS'(select) - OPEN_BITS'(b_in_q);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wcmd_slice <= pick_engine[2:1];
      wcmd_beat  <= beat_q;
    end
  end

  // ==========================================================================
  // Beats from the slices
  // ==========================================================================

  // A slice registers a command and loads its beat register in the cycle
  // after, so a beat is here two cycles after its command. A slice's beat
  // register holds zero outside the cycle of its beat, so the four are
  // merged by an OR.
  logic         beat_wait_q;
  logic         wait_last_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_wait_q  <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_wait_q  <= wcmd_valid;
      beat_valid_q <= beat_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wcmd_valid) begin
      wait_last_q <= (wcmd_beat == 2'd3);
    end
    if (beat_wait_q) begin
      beat_last_q <= wait_last_q;
    end
  end

  assign beat_data = wbeat_data[0] | wbeat_data[1] | wbeat_data[2] | wbeat_data[3];

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic [1:0]      queue_wr_q;
  logic [3:0][2:0] queue_head_q;
  logic [1:0]      queue_count_q;
  logic [255:0]    queue_data [3];
  logic [2:0]      queue_last;
  logic [255:0]    head_data;
  logic            head_last;
  logic            w_free;
  logic            pop;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic         entry_clk;
    logic [255:0] data_q;
    logic         last_q;

    tnr_clock_gate u_cg_entry (
      .clk     (clk),
      .en      ((beat_valid_q & (queue_wr_q == 2'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= beat_data;
      last_q <= beat_last_q;
    end

    assign queue_data[i] = data_q;
    assign queue_last[i] = last_q;
  end

  // The head is kept one-hot in four copies, one for each 64 data bits,
  // so that each select reaches its muxes through a small buffer tree
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int g = 0; g < 4; g++) begin
        head_data[g*64 +: 64] = head_data[g*64 +: 64] | (queue_data[i][g*64 +: 64] & {64{queue_head_q[g][i]}});
      end
      head_last = head_last | (queue_last[i] & queue_head_q[0][i]);
    end
  end

  // The port register loads whenever it is empty or being accepted
  assign w_free = ~axi_wvalid | axi_wready;
  assign pop    = w_free & (queue_count_q != 2'd0);

  // The head copies move on a clock gated by the pop, so that WREADY
  // reaches one gate and not the twelve flops
  logic head_clk;

  tnr_clock_gate u_cg_head (
    .clk     (clk),
    .en      (pop | ~rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      queue_head_q <= {4{3'b001}};
    end else begin
      for (int g = 0; g < 4; g++) begin
        queue_head_q[g] <= {queue_head_q[g][1:0], queue_head_q[g][2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_q    <= 2'd0;
      queue_count_q <= 2'd0;
      axi_wvalid    <= 1'b0;
    end else begin
      if (beat_valid_q) begin
        queue_wr_q <= (queue_wr_q == 2'd2) ? 2'd0 : queue_wr_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {1'b0, beat_valid_q} - {1'b0, pop};
      if (w_free) begin
        axi_wvalid <= (queue_count_q != 2'd0);
      end
    end
  end

  // The port register's clock is gated by WREADY's term alone, which keeps
  // the port input off the 257 data enables
  logic wdata_clk;

  tnr_clock_gate u_cg_wdata (
    .clk     (clk),
    .en      (w_free | ~rst_n),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    axi_wdata <= head_data;
  end

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else begin
      axi_wlast <= head_last & (queue_count_q != 2'd0);
    end
  end

  assign axi_wstrb = '1;

  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid_q && !pop && queue_count_q == 2'd3));

  // ==========================================================================
  // Write address channel
  // ==========================================================================

  logic        aw_free;
  logic        next_valid_q;
  logic [2:0]  next_id_q;
  logic [39:0] next_addr_q;
  logic [2:0]  awid_q;

  assign aw_free = ~axi_awvalid | axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid  <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (aw_free) begin
        axi_awvalid  <= next_valid_q | addr_valid;
        next_valid_q <= next_valid_q & addr_valid;
      end else begin
        next_valid_q <= next_valid_q | addr_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (addr_valid) begin
      next_id_q   <= addr_engine;
      next_addr_q <= addr;
    end
  end

  // Reset, and loaded only with a request, so that the port never shows
  // an unknown ID or address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awid_q     <= '0;
      axi_awaddr <= '0;
    end else if (aw_free && (next_valid_q || addr_valid)) begin
      if (next_valid_q) begin
        awid_q     <= next_id_q;
        axi_awaddr <= next_addr_q;
      end else begin
        awid_q     <= addr_engine;
        axi_awaddr <= addr;
      end
    end
  end

  assign axi_awid    = {1'b0, awid_q};
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;

  a_aw_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(addr_valid && next_valid_q && !aw_free));

  // ==========================================================================
  // Write responses
  // ==========================================================================

  logic       bvalid_q;
  logic       bid_high_q;
  logic [1:0] bresp_q;
  logic       bready_was_q;

  always_ff @(posedge clk) begin
    bvalid_q   <= axi_bvalid;
    bid_high_q <= axi_bid_high;
    bresp_q    <= axi_bresp;
  end

  // A response is counted a cycle after its capture, by a register that
  // can sit apart from the port
  assign b_in = bvalid_q & bready_was_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready   <= 1'b0;
      bready_was_q <= 1'b0;
      b_in_q       <= 1'b0;
      resp_err     <= 1'b0;
      writes_idle  <= 1'b0;
    end else begin
      axi_bready   <= 1'b1;
      bready_was_q <= axi_bready;
      b_in_q       <= b_in;
      resp_err     <= b_in & ((bresp_q != 2'b00) | bid_high_q);
      writes_idle  <= (open_q == '0);
    end
  end

  a_open_range : assert property (@(posedge clk) disable iff (!rst_n)
    !(b_in_q && open_q == '0));

endmodule
