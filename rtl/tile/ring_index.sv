module ring_index #(
  parameter int WORDS = 15
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  output logic [WORDS-1:0] read_select,
  output logic [WORDS-1:0] word_clk
);

  localparam int BITS = $clog2(WORDS);

  logic [BITS-1:0] index;

  // write index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (advance) begin
      index <= (index == BITS'(WORDS - 1)) ? '0 : index + 1'b1;
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      read_select[w] = index == BITS'(w);
    end
  end

  // one gate per word index, behind the root gate
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (advance & read_select[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

endmodule
