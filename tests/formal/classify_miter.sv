module classify_miter #(
  parameter bit FREE_START = 0
) (
  input logic            clk,
  input logic            advance,
  input logic [3:0][3:0] in_codes,
  input logic [4:0]      min_width,
  input logic [8:0]      col_base,
  input logic [3:0]      pass_count,
  input logic            end_trunc,
  input logic [7:0]      end_short_rows,
  input logic [7:0]      end_long_rows,
  input logic            window_first,
  input logic            record_image,
  input logic            record_first,
  input logic            record_end,
  input logic [4:0]      record_beat
);

  localparam int STAGES = 7;
  localparam int WORDS = 15;
  localparam int DEPTH = 42;
  localparam int LOWER_END = 3 + WORDS;
  localparam int MIDDLE_TOP = 24;
  localparam int UPPER_END = MIDDLE_TOP + 1 + WORDS;
  localparam int WIDTH = 4;

  logic gated_clk;

  logic [WORDS-1:0] word_clk;
  logic [WORDS-1:0] read_select;

  logic [5:0][3:0]  reference_taps;
  logic [7:0]       reference_valid;
  logic [7:0][24:0] reference_data;
  logic [15:0]      reference_row;
  logic [5:0][3:0]  new_taps;
  logic [7:0]       new_valid;
  logic [7:0][24:0] new_data;
  logic [15:0]      new_row;

  // advances since the start, saturating
  logic       first = 1'b1;
  logic [5:0] advances = '0;

  always @(posedge clk) begin
    first <= 1'b0;
    if (advance && advances != '1) begin
      advances <= advances + 6'd1;
    end
  end

  // both classifiers behind one gate, as in the tile outside reset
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

  skel_classify_reference #(
    .STAGES (STAGES)
  ) u_reference (
    .clk             (gated_clk),
    .rst_n           (1'b1),
    .in_codes        (in_codes),
    .tap_codes       (reference_taps),
    .min_width       (min_width),
    .col_base        (col_base),
    .pass_count      (pass_count),
    .end_trunc       (end_trunc),
    .end_short_rows  (end_short_rows),
    .end_long_rows   (end_long_rows),
    .window_first    (window_first),
    .record_image    (record_image),
    .record_first    (record_first),
    .record_end      (record_end),
    .record_beat     (record_beat),
    .candidate_valid (reference_valid),
    .candidate_data  (reference_data),
    .candidate_row   (reference_row)
  );

  skel_classify #(
    .STAGES (STAGES),
    .WORDS  (WORDS)
  ) u_new (
    .clk             (gated_clk),
    .word_clk        (word_clk),
    .read_select     (read_select),
    .rst_n           (1'b1),
    .in_codes        (in_codes),
    .tap_codes       (new_taps),
    .min_width       (min_width),
    .col_base        (col_base),
    .pass_count      (pass_count),
    .end_trunc       (end_trunc),
    .end_short_rows  (end_short_rows),
    .end_long_rows   (end_long_rows),
    .window_first    (window_first),
    .record_image    (record_image),
    .record_first    (record_first),
    .record_end      (record_end),
    .record_beat     (record_beat),
    .candidate_valid (new_valid),
    .candidate_data  (new_data),
    .candidate_row   (new_row)
  );

  // Position p of the old line against its new storage, as in the stage miter. The word at offset
  // j from the write index stands for position 17 - j in the lower ring, 39 - j in the upper.
  logic [3:0]                   index;
  logic [DEPTH:1]               match;
  logic [DEPTH:1]               due;
  logic [WORDS-1:0][WORDS-1:0]  lower_hit;
  logic [WORDS-1:0][WORDS-1:0]  lower_early;
  logic [WORDS-1:0][WORDS-1:0]  upper_hit;
  logic [WORDS-1:0][WORDS-1:0]  upper_early;
  logic [WORDS-1:0]             lower_match;
  logic [WORDS-1:0]             lower_due;
  logic [WORDS-1:0]             upper_match;
  logic [WORDS-1:0]             upper_due;

  assign index = u_ring_index.index;

  always_comb begin
    for (int p = 1; p <= DEPTH; p++) begin
      match[p] = 1'b1;
      due[p] = !FREE_START || 6'(p) <= advances;
    end
    for (int p = 1; p <= 2; p++) begin
      match[p] = u_new.line_near[p] == u_reference.line[p];
    end
    for (int p = LOWER_END; p <= MIDDLE_TOP; p++) begin
      match[p] = u_new.line_middle[p] == u_reference.line[p];
    end
    for (int p = UPPER_END; p <= DEPTH; p++) begin
      match[p] = u_new.line_far[p] == u_reference.line[p];
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar j = 0; j < WORDS; j++) begin : g_offset
      localparam int LOWER = LOWER_END - 1 - j;
      localparam int UPPER = UPPER_END - 1 - j;

      logic                  here;
      logic [3:0][WIDTH-1:0] lower_expected;
      logic [3:0][WIDTH-1:0] upper_expected;

      assign here = index == 4'((w + WORDS - j) % WORDS);
      assign lower_expected = (LOWER % 2 == 1) ? ~u_reference.line[LOWER] : u_reference.line[LOWER];
      assign upper_expected = (UPPER % 2 == 1) ? ~u_reference.line[UPPER] : u_reference.line[UPPER];
      assign lower_hit[w][j] = here && u_new.u_lower_ring.g_word[w].value == lower_expected;
      assign upper_hit[w][j] = here && u_new.u_upper_ring.g_word[w].value == upper_expected;
      assign lower_early[w][j] = here && FREE_START && 6'(LOWER) > advances;
      assign upper_early[w][j] = here && FREE_START && 6'(UPPER) > advances;
    end

    assign lower_match[w] = |lower_hit[w];
    assign lower_due[w] = ~|lower_early[w];
    assign upper_match[w] = |upper_hit[w];
    assign upper_due[w] = ~|upper_early[w];
  end

  // every register of the classifier outside the line
  logic [17:0] state_match;

  assign state_match = {
    u_new.point_kind == u_reference.point_kind,
    u_new.pixel_width == u_reference.pixel_width,
    u_new.pixel_class == u_reference.pixel_class,
    u_new.run_class == u_reference.run_class,
    u_new.run_column == u_reference.run_column,
    u_new.run_length == u_reference.run_length,
    u_new.run_width == u_reference.run_width,
    u_new.row_index == u_reference.row_index,
    u_new.point_valid == u_reference.point_valid,
    u_new.point_type == u_reference.point_type,
    u_new.point_width == u_reference.point_width,
    u_new.run_valid == u_reference.run_valid,
    u_new.run_plane == u_reference.run_plane,
    u_new.run_min == u_reference.run_min,
    u_new.run_span == u_reference.run_span,
    u_new.run_from == u_reference.run_from,
    u_new.point_column == u_reference.point_column,
    u_new.end_valid == u_reference.end_valid
  };

  // Both classifiers and the write index start anywhere, the index within its range. The related
  // start puts the new classifier in the state that stands for the old one's.
  always @* begin
    if (first) begin
      assume (index < 4'(WORDS));
      if (!FREE_START) begin
        assume (&match);
        assume (&lower_match);
        assume (&upper_match);
        assume (&state_match);
      end
    end
  end

  always @* begin
    assert (index < 4'(WORDS));
    assert (&(match | ~due));
    assert (&(lower_match | ~lower_due));
    assert (&(upper_match | ~upper_due));
    if (!FREE_START || advances >= 6'd20) begin
      assert (new_taps == reference_taps);
    end
    if (!FREE_START) begin
      assert (&state_match);
      assert (new_valid == reference_valid);
      assert (new_data == reference_data);
      assert (new_row == reference_row);
    end
  end

endmodule
