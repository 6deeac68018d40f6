// ----------------------------------------------------------------------------
// tnr_axi_rd.sv : AXI read master with per-engine beat routing
// ----------------------------------------------------------------------------

module tnr_axi_rd (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // AXI read address
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,

  // AXI read data
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [3:0]         axi_rid,
  input  logic [255:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast,

  // tile requests held in the slices
  input  logic [7:0]         req_valid,
  input  logic [7:0]         req_reference,
  output logic [7:0]         req_take,

  // address generation
  output logic               pick_valid,
  output logic [2:0]         pick_engine,
  output logic               pick_reference,
  input  logic               addr_valid,
  input  logic [2:0]         addr_engine,
  input  logic [39:0]        addr,

  // beats to the slices
  output logic               fwd_valid,
  output logic [2:0]         fwd_engine,
  output logic               fwd_last,
  output logic [255:0]       fwd_data,
  input  logic [7:0]         beat_free,

  output logic               resp_err
);

  // Beats an engine can hold in its slice: three entries and the link beat
  localparam logic [2:0] ENGINE_BEATS = 3'd4;

  // Reads picked and not yet accepted: the next and port registers
  localparam logic [1:0] AR_SLOTS     = 2'd2;

  // ==========================================================================
  // Round-robin choice
  // ==========================================================================

  // Lowest request above the last grant, else the lowest of all
  function automatic logic [7:0] rr_grant(input logic [7:0] request,
                                          input logic [2:0] last);
    logic [7:0] masked;
    masked = request & ~((8'd2 << last) - 8'd1);
    return (|masked) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] grant);
    return {|(grant & 8'hF0), |(grant & 8'hCC), |(grant & 8'hAA)};
  endfunction

  // ==========================================================================
  // Request pick
  // ==========================================================================

  logic [7:0] req_valid_q;
  logic [7:0] req_reference_q;
  logic [7:0] taken_q;
  logic [7:0] eligible;
  logic [7:0] grant;
  logic [7:0] take;
  logic       pick;
  logic [1:0] ar_used_q;
  logic       ar_fire;

  // The flags come from slices up to half the spine away, so they are
  // registered here and the choice is made from local flops alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 8'd0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_reference_q <= req_reference;
  end

  // A taken request stays masked until its slice has dropped it, which the
  // flags show for at least one cycle. The last engine picked is where the
  // next round starts.
  assign eligible = req_valid_q & ~taken_q;
  assign grant    = rr_grant(eligible, pick_engine);
  assign pick     = (|eligible) & (ar_used_q != AR_SLOTS);
  assign take     = grant & {8{pick}};
  assign ar_fire  = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q     <= 8'd0;
      pick_engine <= 3'd7;
      pick_valid  <= 1'b0;
      req_take    <= 8'd0;
      ar_used_q   <= 2'd0;
    end else begin
      taken_q    <= req_valid_q & (taken_q | take);
      pick_valid <= pick;
      req_take   <= take;
      if (pick) begin
        pick_engine <= encode(grant);
      end
      ar_used_q <= ar_used_q + {1'b0, pick} - {1'b0, ar_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_reference <= |(grant & req_reference_q);
    end
  end

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  logic        ar_free;
  logic        next_valid_q;
  logic [2:0]  next_id_q;
  logic [39:0] next_addr_q;
  logic [2:0]  arid_q;

  // The port register loads whenever it is empty or being accepted
  assign ar_free = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid  <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (ar_free) begin
        axi_arvalid  <= next_valid_q | addr_valid;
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
      arid_q     <= '0;
      axi_araddr <= '0;
    end else if (ar_free && (next_valid_q || addr_valid)) begin
      if (next_valid_q) begin
        arid_q     <= next_id_q;
        axi_araddr <= next_addr_q;
      end else begin
        arid_q     <= addr_engine;
        axi_araddr <= addr;
      end
    end
  end

  // Fixed burst: four beats of 32 bytes
  assign axi_arid    = {1'b0, arid_q};
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  a_ar_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(addr_valid && next_valid_q && !ar_free));

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  logic         rvalid_q;
  logic [3:0]   rid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         rready_was_q;
  logic         beat_in;

  always_ff @(posedge clk) begin
    rvalid_q <= axi_rvalid;
    rid_q    <= axi_rid;
    rdata_q  <= axi_rdata;
    rresp_q  <= axi_rresp;
    rlast_q  <= axi_rlast;
  end

  assign beat_in = rvalid_q & rready_was_q;

  // Any response but OKAY, and any ID this master never issues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_err <= 1'b0;
    end else begin
      resp_err <= beat_in & ((rresp_q != 2'b00) | rid_q[3]);
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic [1:0]   queue_wr_q;
  logic [1:0]   queue_rd_q;
  logic [1:0]   queue_count_q;
  logic [255:0] queue_data [3];
  logic [2:0]   queue_engine [3];
  logic [2:0]   queue_last;
  logic [255:0] head_data;
  logic [2:0]   head_engine;
  logic         head_last;
  logic         pop;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic         entry_clk;
    logic [255:0] data_q;
    logic [2:0]   engine_q;
    logic         last_q;

    tnr_clock_gate u_cg_entry (
      .clk     (clk),
      .en      ((beat_in & (queue_wr_q == 2'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= rdata_q;
      engine_q <= rid_q[2:0];
      last_q   <= rlast_q;
    end

    assign queue_data[i]   = data_q;
    assign queue_engine[i] = engine_q;
    assign queue_last[i]   = last_q;
  end

  always_comb begin
    case (queue_rd_q)
      2'd1: begin
        head_data   = queue_data[1];
        head_engine = queue_engine[1];
        head_last   = queue_last[1];
      end
      2'd2: begin
        head_data   = queue_data[2];
        head_engine = queue_engine[2];
        head_last   = queue_last[2];
      end
      default: begin
        head_data   = queue_data[0];
        head_engine = queue_engine[0];
        head_last   = queue_last[0];
      end
    endcase
  end

  // ==========================================================================
  // Slice space and forwarding
  // ==========================================================================

  logic [7:0]      free_q;
  logic [7:0][2:0] held_q;
  logic [7:0]      space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 8'd0;
    end else begin
      free_q <= beat_free;
    end
  end

  // A beat counts from its pop until its report from the slice has landed
  for (genvar e = 0; e < 8; e++) begin : g_space
    logic sent;

    assign space[e] = (held_q[e] != ENGINE_BEATS) | free_q[e];
    assign sent     = pop & (head_engine == 3'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q[e] <= 3'd0;
      end else begin
        held_q[e] <= held_q[e] + {2'd0, sent} - {2'd0, free_q[e]};
      end
    end

    a_held_range : assert property (@(posedge clk) disable iff (!rst_n)
      held_q[e] <= ENGINE_BEATS);
  end

  assign pop = (queue_count_q != 2'd0) & space[head_engine];

  // Forward register: the slices sit up to half the spine away
  logic fwd_clk;

  tnr_clock_gate u_cg_fwd (
    .clk     (clk),
    .en      (pop | ~rst_n),
    .scan_en (scan_en),
    .gclk    (fwd_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= pop;
    end
  end

  always_ff @(posedge fwd_clk) begin
    fwd_engine <= head_engine;
    fwd_last   <= head_last;
    fwd_data   <= head_data;
  end

  // RREADY assumes no further pops: it leaves room for the captured beat,
  // one more accepted at the coming edge and one at the edge after
  logic [2:0] queue_claim;

  assign queue_claim = {1'b0, queue_count_q} - {2'd0, pop} + {2'd0, beat_in}
                     + {2'd0, axi_rready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_q    <= 2'd0;
      queue_rd_q    <= 2'd0;
      queue_count_q <= 2'd0;
      axi_rready    <= 1'b0;
      rready_was_q  <= 1'b0;
    end else begin
      if (beat_in) begin
        queue_wr_q <= (queue_wr_q == 2'd2) ? 2'd0 : queue_wr_q + 2'd1;
      end
      if (pop) begin
        queue_rd_q <= (queue_rd_q == 2'd2) ? 2'd0 : queue_rd_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {1'b0, beat_in} - {1'b0, pop};
      axi_rready    <= (queue_claim <= 3'd2);
      rready_was_q  <= axi_rready;
    end
  end

  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_in && !pop && queue_count_q == 2'd3));

endmodule
