// ----------------------------------------------------------------------------
// tnr_ring_hop.sv : byte-wide register ring node
// ----------------------------------------------------------------------------

module tnr_ring_hop #(
  parameter bit TAKE_BROADCAST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] HOP_SELF      = 8'h00;
  localparam logic [7:0] HOP_BROADCAST = 8'hFF;

  // ==========================================================================
  // Parser reset
  // ==========================================================================

  // The parser and forwarding leave reset at the first rising edge after the
  // pin's release, so that a packet sent right after a ring reset is taken,
  // while the registers wait for the two-flop synchronizer. The release is
  // sampled at the falling edge, which leaves it half a period to settle.
  // The pin stops forwarding at once, as the synchronizer would.
  logic release_q;
  logic parse_rst_n;
  logic forward_rst_n;

  always_ff @(negedge clk) begin
    release_q <= rst_pin_n;
  end

  assign parse_rst_n   = test_mode ? rst_pin_n : release_q;
  assign forward_rst_n = parse_rst_n & rst_pin_n;

  // ==========================================================================
  // Packet position
  // ==========================================================================

  logic [2:0]  position_q;
  logic        aligned_q;
  logic        hop_self_q;
  logic        hop_broadcast_q;
  logic        take_write_q;
  logic        take_read_q;
  logic [7:0]  address_q;
  logic [23:0] data_q;
  logic [31:8] read_word_q;

  logic [7:0]  hop;
  logic [7:0]  command;
  logic        take_unicast;
  logic        take_broadcast;
  logic        take;

  assign hop     = in_data;
  assign command = in_data;

  // A packet taken once is marked done, so later nodes pass it on
  assign take_unicast   = hop_self_q & ~command[7];
  assign take_broadcast = TAKE_BROADCAST & hop_broadcast_q & command[0];
  assign take           = aligned_q & (take_unicast | take_broadcast);

  // A gap ends any packet. A node that leaves reset in the middle of a
  // packet waits for a gap and drops the bytes until then, so the tail of a
  // packet is never read or passed on as a new header. The input is watched
  // during reset too, so an idle ring is parsed from the first cycle.
  always_ff @(posedge clk) begin
    if (!parse_rst_n) begin
      position_q <= 3'd0;
      aligned_q  <= ~in_valid;
    end else if (!in_valid) begin
      position_q <= 3'd0;
      aligned_q  <= 1'b1;
    end else if (position_q == 3'd6) begin
      position_q <= 3'd0;
    end else begin
      position_q <= position_q + 3'd1;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!parse_rst_n) begin
      hop_self_q      <= 1'b0;
      hop_broadcast_q <= 1'b0;
      take_write_q    <= 1'b0;
      take_read_q     <= 1'b0;
      address_q       <= 8'd0;
    end else if (in_valid) begin
      case (position_q)
        3'd0: begin
          hop_self_q      <= hop == HOP_SELF;
          hop_broadcast_q <= hop == HOP_BROADCAST;
          take_write_q    <= 1'b0;
          take_read_q     <= 1'b0;
        end
        3'd1: begin
          take_write_q <= take & command[0];
          take_read_q  <= aligned_q & take_unicast & command[1];
        end
        3'd2: begin
          address_q <= in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Read word is taken while byte 3 passes and inserted into bytes 3 to 6
  always_ff @(posedge clk) begin
    if (in_valid && position_q == 3'd3) begin
      read_word_q <= reg_read_data[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (position_q)
        3'd3:    data_q[7:0]   <= in_data;
        3'd4:    data_q[15:8]  <= in_data;
        3'd5:    data_q[23:16] <= in_data;
        default: begin
        end
      endcase
    end
  end

  // Write strobe only after a whole packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= in_valid & (position_q == 3'd6) & take_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position_q == 3'd6) begin
      reg_write_data <= {in_data, data_q};
    end
  end

  assign reg_address = address_q;

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  logic [7:0] forward;

  always_comb begin
    forward = in_data;
    if (aligned_q) begin
      case (position_q)
        3'd0: begin
          if (hop != HOP_SELF && hop != HOP_BROADCAST) begin
            forward = hop - 8'd1;
          end
        end
        3'd1: forward = {command[7] | take, command[6:0]};
        3'd3: forward = take_read_q ? reg_read_data[7:0]   : in_data;
        3'd4: forward = take_read_q ? read_word_q[15:8]    : in_data;
        3'd5: forward = take_read_q ? read_word_q[23:16]   : in_data;
        3'd6: forward = take_read_q ? read_word_q[31:24]   : in_data;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!forward_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & aligned_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= forward;
  end

endmodule
