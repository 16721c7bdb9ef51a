module stage_miter #(
  parameter int PASS = 1,
  parameter bit FREE_START = 0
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

  localparam int WORDS = 15;
  localparam int DEPTH = 21;
  localparam int RING_END = 3 + WORDS;
  localparam int WIDTH = PASS >= 4 ? 3 : PASS >= 2 ? 2 : 1;

  logic gated_clk;

  logic [WORDS-1:0] word_clk;
  logic [WORDS-1:0] read_select;

  logic [5:0][3:0] reference_taps;
  logic [3:0][3:0] reference_codes;
  logic [5:0][3:0] new_taps;
  logic [3:0][3:0] new_codes;

  // Advances since the start, saturating. In a free start the results keep the start's
  // difference through the west neighbor until a left edge cuts it, so the outputs are compared
  // from the first left edge after the whole line has been written.
  logic       first = 1'b1;
  logic [5:0] advances = '0;
  logic       synced = 1'b0;

  always @(posedge clk) begin
    first <= 1'b0;
    if (advance && advances != '1) begin
      advances <= advances + 6'd1;
    end
    if (advance && left_edge && advances >= 6'(DEPTH)) begin
      synced <= 1'b1;
    end
  end

  // both stages behind one gate, as in the tile outside reset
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

  thin_stage_reference #(
    .PASS (PASS)
  ) u_reference (
    .clk         (gated_clk),
    .pass_count  (pass_count),
    .first_row   (first_row),
    .left_edge   (left_edge),
    .right_edge  (right_edge),
    .in_codes    (in_codes),
    .above_codes (above_codes),
    .tap_codes   (reference_taps),
    .out_codes   (reference_codes)
  );

  thin_stage #(
    .PASS  (PASS),
    .WORDS (WORDS)
  ) u_new (
    .clk         (gated_clk),
    .word_clk    (word_clk),
    .read_select (read_select),
    .pass_count  (pass_count),
    .first_row   (first_row),
    .left_edge   (left_edge),
    .right_edge  (right_edge),
    .in_codes    (in_codes),
    .above_codes (above_codes),
    .tap_codes   (new_taps),
    .out_codes   (new_codes)
  );

  // Position p of the old line against its new storage. Odd positions hold the complement, and
  // the ring stores codes as position 2 holds them. The word at offset j from the write index is
  // read into position 18 after j more advances, so it stands for position 17 - j. In a free
  // start, each position is compared once as many advances have filled it.
  logic [3:0]                   index;
  logic [DEPTH:1]               match;
  logic [DEPTH:1]               due;
  logic [WORDS-1:0][WORDS-1:0]  word_hit;
  logic [WORDS-1:0][WORDS-1:0]  word_early;
  logic [WORDS-1:0]             word_match;
  logic [WORDS-1:0]             word_due;

  assign index = u_ring_index.index;

  always_comb begin
    for (int p = 1; p <= DEPTH; p++) begin
      match[p] = 1'b1;
      due[p] = !FREE_START || 6'(p) <= advances;
    end
    for (int p = 1; p <= 2; p++) begin
      match[p] = u_new.line_near[p] == u_reference.line[p];
    end
    for (int p = RING_END; p <= DEPTH; p++) begin
      match[p] = u_new.line_far[p] == u_reference.line[p];
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar j = 0; j < WORDS; j++) begin : g_offset
      localparam int POSITION = RING_END - 1 - j;

      logic                  here;
      logic [3:0][WIDTH-1:0] expected;

      assign here = index == 4'((w + WORDS - j) % WORDS);
      assign expected = (POSITION % 2 == 1) ? ~u_reference.line[POSITION] : u_reference.line[POSITION];
      assign word_hit[w][j] = here && u_new.u_ring.g_word[w].value == expected;
      assign word_early[w][j] = here && FREE_START && 6'(POSITION) > advances;
    end

    assign word_match[w] = |word_hit[w];
    assign word_due[w] = ~|word_early[w];
  end

  // Both stages and the write index start anywhere, the index within its range. The related
  // start puts the new stage in the state that stands for the old one's.
  always @* begin
    if (first) begin
      assume (index < 4'(WORDS));
      if (!FREE_START) begin
        assume (&match);
        assume (&word_match);
        assume (u_new.result == u_reference.result);
      end
    end
  end

  always @* begin
    assert (index < 4'(WORDS));
    assert (&(match | ~due));
    assert (&(word_match | ~word_due));
    if (!FREE_START || advances >= 6'd20) begin
      assert (new_taps == reference_taps);
    end
    if (!FREE_START || synced) begin
      assert (u_new.result == u_reference.result);
      assert (new_codes == reference_codes);
    end
    if (synced) begin
      assert (advances > 6'(DEPTH));
    end
  end

endmodule
