module east_mutant_miter #(
  parameter bit LEGAL_START = 1
) (
  input logic            clk,
  input logic            advance,
  input logic [3:0]      pass_count,
  input logic            first_row,
  input logic            left_edge,
  input logic            right_edge,
  input logic [3:0][3:0] in_codes,
  input logic [5:0][3:0] above_codes
);

  localparam int PASS = 4;
  localparam int WIDTH = 3;
  localparam int WORDS = 15;
  localparam int DEPTH = 21;
  localparam int RING_END = 3 + WORDS;

  // A stored word is legal when it reads, through the complement of odd positions, as one of
  // the codes stage 3 can pass on (0 to 3 and 15 as all ones). 100, 101 and 110 are not.
  function automatic logic legal(input logic [3:0][WIDTH-1:0] stored, input int position);
    logic [WIDTH-1:0] value;
    legal = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      value = (position % 2 == 1) ? ~stored[lane] : stored[lane];
      legal &= ~value[WIDTH-1] | (&value);
    end
  endfunction

  logic gated_clk;

  logic [WORDS-1:0] word_clk;
  logic [WORDS-1:0] read_select;

  logic [5:0][3:0] original_taps;
  logic [3:0][3:0] original_codes;
  logic [5:0][3:0] mutant_taps;
  logic [3:0][3:0] mutant_codes;

  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  ring_index #(
    .WORDS (WORDS)
  ) u_ring_index (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (1'b1),
    .advance     (advance),
    .scan_en     (1'b0),
    .read_select (read_select),
    .word_clk    (word_clk)
  );

  thin_stage #(
    .PASS  (PASS),
    .WORDS (WORDS)
  ) u_original (
    .clk         (gated_clk),
    .word_clk    (word_clk),
    .read_select (read_select),
    .pass_count  (pass_count),
    .first_row   (first_row),
    .left_edge   (left_edge),
    .right_edge  (right_edge),
    .in_codes    (in_codes),
    .above_codes (above_codes),
    .tap_codes   (original_taps),
    .out_codes   (original_codes)
  );

  thin_stage_mutant #(
    .PASS  (PASS),
    .WORDS (WORDS)
  ) u_mutant (
    .clk         (gated_clk),
    .word_clk    (word_clk),
    .read_select (read_select),
    .pass_count  (pass_count),
    .first_row   (first_row),
    .left_edge   (left_edge),
    .right_edge  (right_edge),
    .in_codes    (in_codes),
    .above_codes (above_codes),
    .tap_codes   (mutant_taps),
    .out_codes   (mutant_codes)
  );

  // Stored words of both copies, the ring's as position 2 holds them. The results are compared
  // through out_codes, which unpacks them one to one.
  logic [3:0] index;
  logic       same;
  logic       all_legal;
  logic       east_legal;

  assign index = u_ring_index.index;

  always_comb begin
    same = 1'b1;
    all_legal = 1'b1;
    for (int p = 1; p <= 2; p++) begin
      same &= u_mutant.line_near[p] == u_original.line_near[p];
      all_legal &= legal(u_original.line_near[p], p);
    end
    for (int p = RING_END; p <= DEPTH; p++) begin
      same &= u_mutant.line_far[p] == u_original.line_far[p];
      if (p != DEPTH - 1) begin
        all_legal &= legal(u_original.line_far[p], p);
      end
    end
    east_legal = legal(u_original.line_far[DEPTH-1], DEPTH - 1);
  end

  logic [WORDS-1:0] word_same;
  logic [WORDS-1:0] word_legal;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_same[w] = u_mutant.u_ring.g_word[w].value == u_original.u_ring.g_word[w].value;
    assign word_legal[w] = legal(u_original.u_ring.g_word[w].value, 2);
  end

  // pass-start codes from stage 3
  always @* begin
    for (int lane = 0; lane < 4; lane++) begin
      assume (in_codes[lane] <= 4'd3 || in_codes[lane] == 4'd15);
    end
  end

  // Equal and legal starts. Without LEGAL_START the word at east's position may start with any
  // value, and the legality that the proof carries is not asserted.
  always @* begin
    if (first) begin
      assume (index < 4'(WORDS));
      assume (same);
      assume (u_mutant.result == u_original.result);
      assume (&word_same);
      assume (all_legal);
      assume (&word_legal);
      if (LEGAL_START) begin
        assume (east_legal);
      end
    end
  end

  always @* begin
    assert (index < 4'(WORDS));
    assert (same);
    assert (&word_same);
    if (LEGAL_START) begin
      assert (all_legal && east_legal);
      assert (&word_legal);
    end
    outputs_equal: assert (mutant_taps == original_taps && mutant_codes == original_codes);
  end

endmodule
