module row_assembler #(
  parameter int TILES = 8,
  parameter int SPLIT = 3,
  parameter int SUBTREES = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // row beats
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  row_sof,
  input  logic                  row_eof,
  input  logic                  row_truncates,
  input  logic [7:0]            ended_short_rows,
  input  logic [7:0]            ended_long_rows,
  input  logic [7:0]            frame_short_rows,
  input  logic [7:0]            frame_long_rows,

  // configuration of the frame in the fill slot
  input  logic [4:0]            frame_min_width,
  input  logic [3:0]            frame_pass_count,
  input  logic [TILES-1:0][6:0] frame_offset,

  // rows sent by the feeders
  input  logic [TILES-1:0]      sent,

  // row slot read by the feeders
  output logic [511:0]          read_pixels,
  output logic                  read_full,
  output logic [TILES-1:0]      read_sent,
  output logic                  read_sof,
  output logic                  read_pre_flush,
  output logic                  read_post_flush,
  output logic [7:0]            read_pre_short_rows,
  output logic [7:0]            read_pre_long_rows,
  output logic [7:0]            read_post_short_rows,
  output logic [7:0]            read_post_long_rows,
  output logic [4:0]            read_min_width,
  output logic [3:0]            read_pass_count,
  output logic [TILES-1:0][6:0] read_offset,
  output logic [TILES-1:0][SUBTREES-1:0] read_terms
);

  // a first index is {1'b0, offset}, below 128, so the subtrees from 128 >> SPLIT up are never
  // indexed at a row boundary and get no term register
  localparam int REACHED = 128 >> SPLIT;

  logic                  fill_busy;
  logic                  fill_full;
  logic                  fill_sof;
  logic                  fill_pre_flush;
  logic                  fill_post_flush;
  logic                  first_clk;
  logic                  last_clk;
  logic [7:0]            fill_pre_short_rows;
  logic [7:0]            fill_pre_long_rows;
  logic [7:0]            fill_post_short_rows;
  logic [7:0]            fill_post_long_rows;

  logic                  write;
  logic                  odd_beat;
  logic                  release_row;
  logic                  copy;
  logic                  fill_clk;
  logic                  read_clk;
  logic [511:0]          fill_pixels;

  logic [511:0]          pixels_n;
  logic                  sof_n;
  logic                  pre_flush_n;
  logic                  post_flush_n;
  logic [7:0]            pre_short_rows_n;
  logic [7:0]            pre_long_rows_n;
  logic [7:0]            post_short_rows_n;
  logic [7:0]            post_long_rows_n;
  logic [4:0]            min_width_n;
  logic [3:0]            pass_count_n;
  logic [TILES-1:0][6:0] offset_n;
  logic [TILES-1:0][REACHED-1:0] frame_terms;
  logic [TILES-1:0][REACHED-1:0] terms_n;

  assign beat_ready = ~beat_first | ~fill_busy;
  assign write = beat_valid & beat_ready;

  // the read slot is released once every feeder has sent its row, and refilled in the same cycle
  assign release_row = read_full & (&(read_sent | sent));
  assign copy = fill_full & (~read_full | release_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_beat <= 1'b0;
      fill_busy <= 1'b0;
      fill_full <= 1'b0;
      read_full <= 1'b0;
      read_sent <= '0;
    end else begin
      if (write) begin
        odd_beat <= ~odd_beat;
      end
      if (write && beat_first) begin
        fill_busy <= 1'b1;
      end
      if (write && beat_last) begin
        fill_full <= 1'b1;
      end

      if (copy) begin
        fill_busy <= 1'b0;
        fill_full <= 1'b0;
        read_full <= 1'b1;
        read_sent <= '0;
      end else if (release_row) begin
        read_full <= 1'b0;
        read_sent <= '0;
      end else begin
        read_sent <= read_sent | sent;
      end
    end
  end

  // fill slot tags, taken with a row's first and last beats, clocked only then
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (write & beat_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write & beat_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge first_clk) begin
    fill_sof <= row_sof;
    fill_pre_flush <= row_truncates;
    fill_post_flush <= row_eof;
    fill_pre_short_rows <= ended_short_rows;
    fill_pre_long_rows <= ended_long_rows;
  end

  always_ff @(posedge last_clk) begin
    fill_post_short_rows <= frame_short_rows;
    fill_post_long_rows <= frame_long_rows;
  end

  // fill slot, a beat shifts in at the top
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // every shift inverts, so the inverted-output flip-flops chain without inverters, and odd
  // beats enter inverted so that after the eighth shift every word is stored true
  always_ff @(posedge fill_clk) begin
    fill_pixels <= ~{beat_data ^ {64{odd_beat}}, fill_pixels[511:64]};
  end

  // subtree terms of each feeder's first index, copied with the offset
  for (genvar k = 0; k < TILES; k++) begin : g_terms
    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (REACHED)
    ) u_terms (
      .index ({1'b0, frame_offset[k]}),
      .terms (frame_terms[k])
    );
  end

  // read slot, loaded whole from the fill slot with its tags and its frame's configuration,
  // stored inverted so the copy and the readers need no inverters
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    pixels_n <= ~fill_pixels;
    sof_n <= ~fill_sof;
    pre_flush_n <= ~fill_pre_flush;
    post_flush_n <= ~fill_post_flush;
    pre_short_rows_n <= ~fill_pre_short_rows;
    pre_long_rows_n <= ~fill_pre_long_rows;
    post_short_rows_n <= ~fill_post_short_rows;
    post_long_rows_n <= ~fill_post_long_rows;
    min_width_n <= ~frame_min_width;
    pass_count_n <= ~frame_pass_count;
    offset_n <= ~frame_offset;
    terms_n <= ~frame_terms;
  end

  assign read_pixels = ~pixels_n;
  assign read_sof = ~sof_n;
  assign read_pre_flush = ~pre_flush_n;
  assign read_post_flush = ~post_flush_n;
  assign read_pre_short_rows = ~pre_short_rows_n;
  assign read_pre_long_rows = ~pre_long_rows_n;
  assign read_post_short_rows = ~post_short_rows_n;
  assign read_post_long_rows = ~post_long_rows_n;
  assign read_min_width = ~min_width_n;
  assign read_pass_count = ~pass_count_n;
  assign read_offset = ~offset_n;

  for (genvar k = 0; k < TILES; k++) begin : g_read_terms
    assign read_terms[k] = {{(SUBTREES - REACHED){1'b0}}, ~terms_n[k]};
  end

endmodule
