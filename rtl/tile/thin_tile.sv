module thin_tile #(
  parameter int STAGES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strip_valid,
  output logic        strip_ready,
  input  logic [3:0]  strip_pixels,
  input  logic        strip_sof,
  input  logic        strip_eof,
  input  logic        strip_flush,
  input  logic        strip_trunc,
  input  logic [7:0]  strip_short_rows,
  input  logic [7:0]  strip_long_rows,
  input  logic [4:0]  cfg_min_width,
  input  logic [3:0]  cfg_pass_count,
  input  logic [8:0]  cfg_col_base,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [47:0] rec_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int WORDS = 15;

  logic gated_clk;
  logic advance;
  logic queue_room;

  logic [WORDS-1:0] word_clk;
  logic [WORDS-1:0] read_select;

  logic [3:0] pixels;
  logic [4:0] min_width;
  logic [3:0] pass_count;
  logic [8:0] col_base;
  logic       parity;
  logic       end_trunc;
  logic [7:0] end_short_rows;
  logic [7:0] end_long_rows;

  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_left;
  logic [STAGES-1:0] stage_right;
  logic              window_first;
  logic              record_image;
  logic              record_first;
  logic              record_end;
  logic [4:0]        record_beat;

  logic [STAGES:0][3:0][3:0]   codes;
  logic [STAGES+1:1][5:0][3:0] taps;

  logic [7:0]       candidate_valid;
  logic [7:0][24:0] candidate_data;
  logic [15:0]      candidate_row;

  // root clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // write index and word clocks of the line rings
  ring_index #(
    .WORDS (WORDS)
  ) u_ring_index (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .scan_en     (scan_en),
    .read_select (read_select),
    .word_clk    (word_clk)
  );

  tile_ctrl #(
    .STAGES (STAGES)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .strip_valid      (strip_valid),
    .strip_ready      (strip_ready),
    .strip_pixels     (strip_pixels),
    .strip_sof        (strip_sof),
    .strip_eof        (strip_eof),
    .strip_flush      (strip_flush),
    .strip_trunc      (strip_trunc),
    .strip_short_rows (strip_short_rows),
    .strip_long_rows  (strip_long_rows),
    .cfg_min_width    (cfg_min_width),
    .cfg_pass_count   (cfg_pass_count),
    .cfg_col_base     (cfg_col_base),
    .queue_room       (queue_room),
    .advance          (advance),
    .pixels           (pixels),
    .min_width        (min_width),
    .pass_count       (pass_count),
    .col_base         (col_base),
    .parity           (parity),
    .end_trunc        (end_trunc),
    .end_short_rows   (end_short_rows),
    .end_long_rows    (end_long_rows),
    .stage_first      (stage_first),
    .stage_left       (stage_left),
    .stage_right      (stage_right),
    .window_first     (window_first),
    .record_image     (record_image),
    .record_first     (record_first),
    .record_end       (record_end),
    .record_beat      (record_beat)
  );

  // copper enters as code 15
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    assign codes[0][p] = {4{pixels[p]}};
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    thin_stage #(
      .PASS  (s),
      .WORDS (WORDS)
    ) u_stage (
      .clk         (gated_clk),
      .word_clk    (word_clk),
      .read_select (read_select),
      .pass_count  (pass_count),
      .first_row   (stage_first[s - 1]),
      .left_edge   (stage_left[s - 1]),
      .right_edge  (stage_right[s - 1]),
      .in_codes    (codes[s - 1]),
      .above_codes (taps[s + 1]),
      .tap_codes   (taps[s]),
      .out_codes   (codes[s])
    );
  end

  skel_classify #(
    .STAGES (STAGES),
    .WORDS  (WORDS)
  ) u_classify (
    .clk             (gated_clk),
    .word_clk        (word_clk),
    .read_select     (read_select),
    .rst_n           (rst_n),
    .in_codes        (codes[STAGES]),
    .tap_codes       (taps[STAGES + 1]),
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
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data),
    .candidate_row   (candidate_row)
  );

  defect_queue u_queue (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_row    (candidate_row),
    .candidate_parity (parity),
    .queue_room       (queue_room),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data)
  );

  assign scan_out = '0;

endmodule
