// ----------------------------------------------------------------------------
// tnr_aligner.sv : cuts eight samples from two adjacent words
// ----------------------------------------------------------------------------

module tnr_aligner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [119:0]  west_even,
  input  logic [119:0]  west_odd,
  input  logic [119:0]  east_even,
  input  logic [119:0]  east_odd,

  input  logic          cut_valid,
  input  logic          cut_east,
  input  logic          cut_first_odd,
  input  logic [3:0]    cut_offset,

  output logic [79:0]   row_next,
  output logic [79:0]   row
);

  logic row_clk;

  tnr_clock_gate u_cg_row (
    .clk     (clk),
    .en      (cut_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  // ==========================================================================
  // Centre select and word order
  // ==========================================================================

  logic [119:0] even_word;
  logic [119:0] odd_word;
  logic [239:0] pair_words;

  assign even_word  = cut_east ? east_even : west_even;
  assign odd_word   = cut_east ? east_odd  : west_odd;
  assign pair_words = cut_first_odd ? {even_word, odd_word} : {odd_word, even_word};

  // ==========================================================================
  // Cut
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      row_next[10*lane +: 10] = pair_words[10*(lane + 32'(cut_offset)) +: 10];
    end
  end

  always_ff @(posedge row_clk) begin
    if (cut_valid) begin
      row <= row_next;
    end
  end

endmodule
