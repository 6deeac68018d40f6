// ----------------------------------------------------------------------------
// xcheck_top_tb.sv : top control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_top_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int FRAME_TIMEOUT     = 40000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.4705 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5 clk_ring = ~clk_ring;
  end

  // Registers start unknown; both resets are asserted from the first instant
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // ==========================================================================
  // Top
  // ==========================================================================

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid     = '0;
  logic [255:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_rlast   = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready  = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid  = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid     = '0;
  logic [1:0]   axi_bresp   = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_irq;
  logic [31:0]  scan_out;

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
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  bind tnr_engine xcheck_engine_ports u_xcheck (.*);

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_cycles = 0;
  int core_cycles_checked = 0;
  int ring_cycles_checked = 0;

  // Unknown cycles by output, and those in which the output's valid was 1
  int unknown_by_name [string];
  int unknown_while_valid [string];

  task automatic check(string name, logic [63:0] value, int cycle, logic valid = 1'b1);
    if ($isunknown(value)) begin
      unknown_cycles++;
      unknown_by_name[name]++;
      if (valid !== 1'b0)
        unknown_while_valid[name]++;
      if (unknown_cycles <= 20)
        $display("xcheck: %s is %h in cycle %0d after its reset", name, value, cycle);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      check("axi_arvalid", axi_arvalid, core_cycles_checked);
      check("axi_arid", axi_arid, core_cycles_checked, axi_arvalid);
      check("axi_araddr", axi_araddr, core_cycles_checked, axi_arvalid);
      check("axi_arlen", axi_arlen, core_cycles_checked, axi_arvalid);
      check("axi_arsize", axi_arsize, core_cycles_checked, axi_arvalid);
      check("axi_arburst", axi_arburst, core_cycles_checked, axi_arvalid);
      check("axi_rready", axi_rready, core_cycles_checked);
      check("axi_awvalid", axi_awvalid, core_cycles_checked);
      check("axi_awid", axi_awid, core_cycles_checked, axi_awvalid);
      check("axi_awaddr", axi_awaddr, core_cycles_checked, axi_awvalid);
      check("axi_awlen", axi_awlen, core_cycles_checked, axi_awvalid);
      check("axi_awsize", axi_awsize, core_cycles_checked, axi_awvalid);
      check("axi_awburst", axi_awburst, core_cycles_checked, axi_awvalid);
      check("axi_wvalid", axi_wvalid, core_cycles_checked);
      check("axi_wstrb", axi_wstrb, core_cycles_checked, axi_wvalid);
      check("axi_wlast", axi_wlast, core_cycles_checked, axi_wvalid);
      check("axi_bready", axi_bready, core_cycles_checked);
      core_cycles_checked++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      check("ring_out_valid", ring_out_valid, ring_cycles_checked);
      check("ring_irq", ring_irq, ring_cycles_checked);
      ring_cycles_checked++;
    end
  end

  // ==========================================================================
  // AXI memory
  // ==========================================================================

  // Reads are answered in order with random data, writes with OKAY
  typedef struct {
    logic [3:0] id;
    int         beats;
  } burst_t;

  // Two tile words a beat, zero above sample 11 as the memory format has it
  function automatic logic [255:0] tile_words();
    logic [255:0] data;
    data = {8{$urandom}};
    data[127:120] = '0;
    data[255:248] = '0;
    return data;
  endfunction

  burst_t reads [$];
  burst_t writes [$];
  int     read_beat  = 0;
  int     write_bursts = 0;
  int     read_bursts = 0;
  int     write_beats = 0;

  // The NoC port is reset with the core, and drops every open transaction
  bit core_in_reset = 1'b0;

  always @(posedge clk_core) begin
    if (core_in_reset) begin
      reads.delete();
      writes.delete();
      read_beat    = 0;
      write_bursts = 0;
    end else if (core_checked) begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        reads.push_back('{axi_arid, axi_arlen + 1});
        read_bursts++;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_beat++;
        if (axi_rlast) begin
          read_beat = 0;
          void'(reads.pop_front());
        end
      end
      if (axi_awvalid === 1'b1 && axi_awready)
        writes.push_back('{axi_awid, axi_awlen + 1});
      if (axi_wvalid === 1'b1 && axi_wready) begin
        write_beats++;
        if (axi_wlast === 1'b1)
          write_bursts++;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        write_bursts--;
        void'(writes.pop_front());
      end
    end
  end

  always @(negedge clk_core) begin
    if (core_in_reset) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else if (core_checked) begin
      axi_arready <= ($urandom_range(3) != 0);
      axi_awready <= ($urandom_range(3) != 0);
      axi_wready  <= ($urandom_range(3) != 0);
      if (!axi_rvalid || axi_rready === 1'b1) begin
        axi_rvalid <= (reads.size() > 0) && ($urandom_range(3) != 0);
        axi_rid    <= (reads.size() > 0) ? reads[0].id : 4'd0;
        axi_rdata  <= tile_words();
        axi_rlast  <= (reads.size() > 0) && (read_beat == reads[0].beats - 1);
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        axi_bvalid <= (write_bursts > 0) && (writes.size() > 0);
        axi_bid    <= (writes.size() > 0) ? writes[0].id : 4'd0;
      end
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  task automatic ring_write(logic [7:0] hop, logic [7:0] address, logic [31:0] data);
    logic [7:0] packet [7];
    packet = '{hop, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (packet[index]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (16) @(negedge clk_ring);
  endtask

  int frames_done = 0;

  task automatic run_frame();
    ring_write(8'h00, 8'h01, 32'h3);
    fork
      begin
        wait (ring_irq === 1'b1);
        frames_done++;
      end
      begin
        repeat (FRAME_TIMEOUT) @(posedge clk_core);
      end
    join_any
    disable fork;
    ring_write(8'h00, 8'h02, 32'h2);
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

    // A first frame, which passes through, then one that searches against it
    repeat (40) @(posedge clk_core);
    run_frame();
    ring_write(8'hff, 8'h03, 32'd0);
    run_frame();

    // A core reset alone keeps the ring registers, so the third frame
    // searches too; a ring reset alone restores first_frame for the fourth
    core_reset_alone();
    run_frame();
    ring_reset_alone();
    run_frame();

    $display("xcheck: %0d core and %0d ring cycles checked, %0d read bursts, %0d write beats, %0d frames done",
             core_cycles_checked, ring_cycles_checked, read_bursts, write_beats, frames_done);
    foreach (unknown_by_name[name])
      $display("xcheck: %-16s unknown in %0d cycles, %0d of them with its valid at 1", name,
               unknown_by_name[name], unknown_while_valid.exists(name) ? unknown_while_valid[name] : 0);
    if (unknown_cycles != 0) begin
      $error("xcheck: %0d unknown control outputs", unknown_cycles);
      $display("XCHECK FAIL");
    end else if (frames_done != 4) begin
      $error("xcheck: %0d of 4 frames done", frames_done);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
