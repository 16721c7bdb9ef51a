module feeder_miter #(
  parameter int INDEX = 0,
  parameter int SPLIT = 3
) (
  input logic         clk,
  input logic         rst_n,

  input logic [63:0]  s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic [2:0]   s_axis_tuser,

  input logic [7:0]   other_sent,
  input logic [511:0] slot_pixels,
  input logic         slot_sof,
  input logic [31:0]  slot_counts,
  input logic [15:0]  slot_config,
  input logic         any_pre_flush,
  input logic         strip_ready
);

  localparam int TILES = 8;
  localparam int OUTPUTS = 44;
  localparam int SUBTREES = (130 + (1 << SPLIT) - 1) >> SPLIT;

  // mode func
  logic scan_en;
  assign scan_en = 1'b0;

  logic             domain_rst_n;
  logic [TILES-1:0] tile_rst_n;

  logic       beat_valid;
  logic       beat_ready;
  logic [63:0] beat_data;
  logic       beat_first;
  logic       beat_last;
  logic       frame_start;
  logic       row_sof;
  logic       row_eof;
  logic       row_truncates;
  logic [7:0] ended_short_rows;
  logic [7:0] ended_long_rows;
  logic [7:0] frame_short_rows;
  logic [7:0] frame_long_rows;

  logic [TILES-1:0] sent;
  logic             read_full;
  logic [TILES-1:0] read_sent;
  logic             read_pre_flush;
  logic             read_post_flush;
  logic             pre_flush;
  logic [SUBTREES-1:0] slot_terms;

  logic [OUTPUTS-1:0] original;
  logic [OUTPUTS-1:0] mutant;

  reset_sync #(
    .TILES (TILES)
  ) u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .domain_rst_n (domain_rst_n),
    .tile_rst_n   (tile_rst_n)
  );

  axis_ingest u_ingest (
    .clk              (clk),
    .rst_n            (domain_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .config_valid     (),
    .config_first     (),
    .config_last      (),
    .config_data      (),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .frame_start      (frame_start),
    .row_sof          (row_sof),
    .row_eof          (row_eof),
    .row_truncates    (row_truncates),
    .ended_short_rows (ended_short_rows),
    .ended_long_rows  (ended_long_rows),
    .frame_short_rows (frame_short_rows),
    .frame_long_rows  (frame_long_rows)
  );

  // the other feeders take the slot's row at any time
  assign sent = (other_sent & ~(TILES'(1) << INDEX)) | (TILES'(original[OUTPUTS-1]) << INDEX);

  row_assembler #(
    .TILES    (TILES),
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_row_assembler (
    .clk                  (clk),
    .rst_n                (domain_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .row_sof              (row_sof),
    .row_eof              (row_eof),
    .row_truncates        (row_truncates),
    .ended_short_rows     (ended_short_rows),
    .ended_long_rows      (ended_long_rows),
    .frame_short_rows     (frame_short_rows),
    .frame_long_rows      (frame_long_rows),
    .frame_min_width      ('0),
    .frame_pass_count     ('0),
    .frame_offset         ('0),
    .sent                 (sent),
    .read_pixels          (),
    .read_full            (read_full),
    .read_sent            (read_sent),
    .read_sof             (),
    .read_pre_flush       (read_pre_flush),
    .read_post_flush      (read_post_flush),
    .read_pre_short_rows  (),
    .read_pre_long_rows   (),
    .read_post_short_rows (),
    .read_post_long_rows  (),
    .read_min_width       (),
    .read_pass_count      (),
    .read_offset          (),
    .read_terms           ()
  );

  // The slot's pixels, start of frame flag, counts and configuration reach the feeders as free
  // inputs. The feeders only pass them on, so any slot content is covered. The bad input
  // FREE_PRE_FLUSH frees the slot's pre-flush flag as well, which drops the rule that a start of
  // frame truncates only an open frame.
`ifdef FREE_PRE_FLUSH
  assign pre_flush = any_pre_flush;
`else
  assign pre_flush = read_pre_flush;
`endif

  // the slot's terms are those of its offset, as the top's term register induction shows
  subtree_terms #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_slot_terms (
    .index ({1'b0, slot_config[6:0]}),
    .terms (slot_terms)
  );

  strip_feeder #(
    .STAGES   (7),
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_original (
    .clk                  (clk),
    .rst_n                (domain_rst_n),
    .scan_en              (scan_en),
    .read_pixels          (slot_pixels),
    .read_full            (read_full),
    .read_sent            (read_sent[INDEX]),
    .read_sof             (slot_sof),
    .read_pre_flush       (pre_flush),
    .read_post_flush      (read_post_flush),
    .read_pre_short_rows  (slot_counts[31:24]),
    .read_pre_long_rows   (slot_counts[23:16]),
    .read_post_short_rows (slot_counts[15:8]),
    .read_post_long_rows  (slot_counts[7:0]),
    .read_min_width       (slot_config[15:11]),
    .read_pass_count      (slot_config[10:7]),
    .read_offset          (slot_config[6:0]),
    .read_terms           (slot_terms),
    .sent                 (original[43]),
    .strip_valid          (original[42]),
    .strip_ready          (strip_ready),
    .strip_pixels         (original[41:38]),
    .strip_sof            (original[37]),
    .strip_eof            (original[36]),
    .strip_flush          (original[35]),
    .strip_trunc          (original[34]),
    .strip_short_rows     (original[33:26]),
    .strip_long_rows      (original[25:18]),
    .cfg_min_width        (original[17:13]),
    .cfg_pass_count       (original[12:9]),
    .cfg_col_base         (original[8:0])
  );

  strip_feeder_mutant #(
    .STAGES   (7),
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_mutant (
    .clk                  (clk),
    .rst_n                (domain_rst_n),
    .scan_en              (scan_en),
    .read_pixels          (slot_pixels),
    .read_full            (read_full),
    .read_sent            (read_sent[INDEX]),
    .read_sof             (slot_sof),
    .read_pre_flush       (pre_flush),
    .read_post_flush      (read_post_flush),
    .read_pre_short_rows  (slot_counts[31:24]),
    .read_pre_long_rows   (slot_counts[23:16]),
    .read_post_short_rows (slot_counts[15:8]),
    .read_post_long_rows  (slot_counts[7:0]),
    .read_min_width       (slot_config[15:11]),
    .read_pass_count      (slot_config[10:7]),
    .read_offset          (slot_config[6:0]),
    .read_terms           (slot_terms),
    .sent                 (mutant[43]),
    .strip_valid          (mutant[42]),
    .strip_ready          (strip_ready),
    .strip_pixels         (mutant[41:38]),
    .strip_sof            (mutant[37]),
    .strip_eof            (mutant[36]),
    .strip_flush          (mutant[35]),
    .strip_trunc          (mutant[34]),
    .strip_short_rows     (mutant[33:26]),
    .strip_long_rows      (mutant[25:18]),
    .cfg_min_width        (mutant[17:13]),
    .cfg_pass_count       (mutant[12:9]),
    .cfg_col_base         (mutant[8:0])
  );

  // reset rule: the pin is low for the first 8 edges, and every later reset lasts at least 8 edges
  // (the bad input SHORT_RESET drops the second part)
  logic [3:0] edges = 4'd0;
  logic [3:0] low_edges = 4'd0;
  logic       released = 1'b0;

  always @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
    low_edges <= rst_n ? 4'd0 : (low_edges == 4'd15 ? low_edges : low_edges + 4'd1);
    if (domain_rst_n && edges >= 4'd4) begin
      released <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (edges < 4'd8) begin
      assume (!rst_n);
    end
`ifndef SHORT_RESET
    if (rst_n && low_edges != 4'd0) begin
      assume (low_edges >= 4'd8);
    end
`endif
  end

  // Every output of both feeders is compared in every cycle from the end of the first reset on,
  // in later resets too. The two feeders start from independent states.
  always @(posedge clk) begin
    if (released) begin
      assert (original == mutant);
    end
  end

endmodule
