module merlot_aoi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STAGES = 7;
  localparam int TILES = 8;
  localparam int SPLIT = 4;
  localparam int SUBTREES = (130 + (1 << SPLIT) - 1) >> SPLIT;

  logic                   domain_rst_n;
  logic [TILES-1:0]       tile_rst_n;

  logic                   config_valid;
  logic                   config_first;
  logic                   config_last;
  logic [63:0]            config_data;

  logic                   beat_valid;
  logic                   beat_ready;
  logic [63:0]            beat_data;
  logic                   beat_first;
  logic                   beat_last;
  logic                   frame_start;
  logic                   row_sof;
  logic                   row_eof;
  logic                   row_truncates;
  logic [7:0]             ended_short_rows;
  logic [7:0]             ended_long_rows;
  logic [7:0]             frame_short_rows;
  logic [7:0]             frame_long_rows;

  logic [4:0]             frame_min_width;
  logic [3:0]             frame_pass_count;
  logic [TILES-1:0][6:0]  frame_offset;

  logic [TILES-1:0]       sent;
  logic [511:0]           read_pixels;
  logic                   read_full;
  logic [TILES-1:0]       read_sent;
  logic                   read_sof;
  logic                   read_pre_flush;
  logic                   read_post_flush;
  logic [7:0]             read_pre_short_rows;
  logic [7:0]             read_pre_long_rows;
  logic [7:0]             read_post_short_rows;
  logic [7:0]             read_post_long_rows;
  logic [4:0]             read_min_width;
  logic [3:0]             read_pass_count;
  logic [TILES-1:0][6:0]  read_offset;
  logic [TILES-1:0][SUBTREES-1:0] read_terms;

  logic [TILES-1:0]       rec_valid;
  logic [TILES-1:0]       rec_ready;
  logic [TILES-1:0][47:0] rec_data;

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
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .config_valid     (config_valid),
    .config_first     (config_first),
    .config_last      (config_last),
    .config_data      (config_data),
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

  cfg_regs #(
    .STAGES (STAGES),
    .TILES  (TILES)
  ) u_cfg_regs (
    .clk             (clk),
    .rst_n           (domain_rst_n),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_first    (config_first),
    .config_last     (config_last),
    .config_data     (config_data),
    .frame_start      (frame_start),
    .frame_min_width  (frame_min_width),
    .frame_pass_count (frame_pass_count),
    .frame_offset     (frame_offset)
  );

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
    .frame_min_width      (frame_min_width),
    .frame_pass_count     (frame_pass_count),
    .frame_offset         (frame_offset),
    .sent                 (sent),
    .read_pixels          (read_pixels),
    .read_full            (read_full),
    .read_sent            (read_sent),
    .read_sof             (read_sof),
    .read_pre_flush       (read_pre_flush),
    .read_post_flush      (read_post_flush),
    .read_pre_short_rows  (read_pre_short_rows),
    .read_pre_long_rows   (read_pre_long_rows),
    .read_post_short_rows (read_post_short_rows),
    .read_post_long_rows  (read_post_long_rows),
    .read_min_width       (read_min_width),
    .read_pass_count      (read_pass_count),
    .read_offset          (read_offset),
    .read_terms           (read_terms)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_strip
    logic       strip_valid;
    logic       strip_ready;
    logic [3:0] strip_pixels;
    logic       strip_sof;
    logic       strip_eof;
    logic       strip_flush;
    logic       strip_trunc;
    logic [7:0] strip_short_rows;
    logic [7:0] strip_long_rows;
    logic [4:0] cfg_min_width;
    logic [3:0] cfg_pass_count;
    logic [8:0] cfg_col_base;
    logic [3:0] tile_scan_in;
    logic [3:0] tile_scan_out;

    strip_feeder #(
      .STAGES   (STAGES),
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_feeder (
      .clk                  (clk),
      .rst_n                (domain_rst_n),
      .scan_en              (scan_en),
      .read_pixels          (read_pixels),
      .read_full            (read_full),
      .read_sent            (read_sent[k]),
      .read_sof             (read_sof),
        .read_pre_flush       (read_pre_flush),
      .read_post_flush      (read_post_flush),
      .read_pre_short_rows  (read_pre_short_rows),
      .read_pre_long_rows   (read_pre_long_rows),
      .read_post_short_rows (read_post_short_rows),
      .read_post_long_rows  (read_post_long_rows),
      .read_min_width       (read_min_width),
      .read_pass_count      (read_pass_count),
      .read_offset          (read_offset[k]),
      .read_terms           (read_terms[k]),
      .sent                 (sent[k]),
      .strip_valid          (strip_valid),
      .strip_ready          (strip_ready),
      .strip_pixels         (strip_pixels),
      .strip_sof            (strip_sof),
      .strip_eof            (strip_eof),
      .strip_flush          (strip_flush),
      .strip_trunc          (strip_trunc),
      .strip_short_rows     (strip_short_rows),
      .strip_long_rows      (strip_long_rows),
      .cfg_min_width        (cfg_min_width),
      .cfg_pass_count       (cfg_pass_count),
      .cfg_col_base         (cfg_col_base)
    );

    // tile chains in series behind the top's chain input
    assign tile_scan_in = {tile_scan_out[2:0], scan_in[k]};
    assign scan_out[k] = tile_scan_out[3];

    thin_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_rst_n[k]),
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
      .rec_valid        (rec_valid[k]),
      .rec_ready        (rec_ready[k]),
      .rec_data         (rec_data[k]),
      .scan_en          (scan_en),
      .scan_in          (tile_scan_in),
      .scan_out         (tile_scan_out)
    );
  end

  record_merge u_record_merge (
    .clk             (clk),
    .rst_n           (domain_rst_n),
    .reset_request_n (rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

endmodule
