module strip_feeder #(
  parameter int STAGES = 7,
  parameter int SPLIT = 3,
  parameter int SUBTREES = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // row slot
  input  logic [511:0] read_pixels,
  input  logic         read_full,
  input  logic         read_sent,
  input  logic         read_sof,
  input  logic         read_pre_flush,
  input  logic         read_post_flush,
  input  logic [7:0]   read_pre_short_rows,
  input  logic [7:0]   read_pre_long_rows,
  input  logic [7:0]   read_post_short_rows,
  input  logic [7:0]   read_post_long_rows,
  input  logic [4:0]   read_min_width,
  input  logic [3:0]   read_pass_count,
  input  logic [6:0]   read_offset,
  input  logic [SUBTREES-1:0] read_terms,

  output logic         sent,

  // tile
  output logic         strip_valid,
  input  logic         strip_ready,
  output logic [3:0]   strip_pixels,
  output logic         strip_sof,
  output logic         strip_eof,
  output logic         strip_flush,
  output logic         strip_trunc,
  output logic [7:0]   strip_short_rows,
  output logic [7:0]   strip_long_rows,
  output logic [4:0]   cfg_min_width,
  output logic [3:0]   cfg_pass_count,
  output logic [8:0]   cfg_col_base
);

  localparam int BEATS = 20;
  localparam int FLUSH_ROWS = STAGES + 3;

  logic          gated_clk;
  logic          row_clk;
  logic [4:0]    beat;
  logic          boundary;
  logic          row_end;
  logic          row_flush;
  logic [7:0]    position;
  logic [3:0]    flush_left;
  logic          post_pending;
  logic          pre_done;

  logic          ready;
  logic          flush_next;
  logic          pre_needed;
  logic          start_post;
  logic          start_pre;
  logic          start_image;
  logic          available;
  logic          load;
  logic          finish;
  logic          image_beat;
  logic [7:0]    select;
  logic [7:0]    next_select;
  logic [SUBTREES-1:0] next_terms;
  logic [SUBTREES-1:0] position_terms;
  (* keep *) logic [SUBTREES-1:0] terms;
  logic [3:0]    group;
  logic [3:0]    pixels;

  logic [3:0]    pixels_n;
  logic          sof_n;
  logic          eof_n;
  logic          flush_n;
  logic          trunc_n;
  logic [7:0]    short_rows_n;
  logic [7:0]    long_rows_n;
  logic [4:0]    min_width_n;
  logic [3:0]    pass_count_n;
  logic [6:0]    offset_n;

  // row choice at a row boundary
  assign ready = read_full & ~read_sent;
  assign flush_next = flush_left != 4'd0;
  assign pre_needed = read_pre_flush & ~pre_done;
  assign start_post = ~flush_next & post_pending;
  assign start_pre = ~flush_next & ~post_pending & ready & pre_needed;
  assign start_image = ~flush_next & ~post_pending & ready & ~pre_needed;
  assign available = ~boundary | flush_next | post_pending | ready;
  assign load = (~strip_valid | strip_ready) & available;
  assign image_beat = boundary ? start_image : ~row_flush;

  // row sent: after its last image beat, or with the first flush row after it, which still
  // reads the slot's counts
  assign finish = (row_end & ~row_flush & ~read_post_flush) | (boundary & start_post);
  assign sent = load & finish;

  // group selection, position counts from offset so groups -2 and -1 read the zero pad
  // the subtree terms are registered a beat ahead with the position, and at a row boundary the
  // slot's terms of its own offset are taken
  assign select = boundary ? {1'b0, read_offset} : position;
  assign next_select = select + 8'd1;
  assign terms = boundary ? read_terms : position_terms;

  subtree_terms #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_terms (
    .index (next_select),
    .terms (next_terms)
  );

  group_select #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_select (
    .read_pixels (read_pixels),
    .select      (select),
    .terms       (terms),
    .pixels      (group)
  );

  assign pixels = image_beat ? group : 4'd0;

  // the feeder's registers are clocked only when a beat is loaded
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
    end else if (load) begin
      strip_valid <= 1'b1;
    end else if (strip_ready) begin
      strip_valid <= 1'b0;
    end
  end

  // sequencing
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat <= 5'd0;
      boundary <= 1'b1;
      row_end <= 1'b0;
      flush_left <= 4'd0;
      post_pending <= 1'b0;
      pre_done <= 1'b0;
    end else begin
      beat <= row_end ? 5'd0 : beat + 5'd1;
      boundary <= row_end;
      row_end <= beat == 5'(BEATS - 2);
      if (boundary) begin
        if (start_pre || start_post) begin
          flush_left <= 4'(FLUSH_ROWS - 1);
        end else if (flush_next) begin
          flush_left <= flush_left - 4'd1;
        end
        if (start_post) begin
          post_pending <= 1'b0;
        end
        if (start_pre) begin
          pre_done <= 1'b1;
        end
      end
      if (row_end && !row_flush && read_post_flush) begin
        post_pending <= 1'b1;
      end
      if (finish) begin
        pre_done <= 1'b0;
      end
    end
  end

  // beat register toward the tile, stored inverted so the inverted-output flip-flops drive the
  // tile pins directly
  always_ff @(posedge gated_clk) begin
    pixels_n <= ~pixels;
    position <= next_select;
    position_terms <= next_terms;
  end

  // the row fields change only with a beat loaded at a row boundary, and are held from beat 0 on,
  // so their registers are clocked only then
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((load | ~rst_n) & boundary),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_flush <= ~start_image;
    sof_n <= ~(start_image & read_sof);
    eof_n <= ~(start_pre | start_post);
    flush_n <= start_image;
    trunc_n <= ~start_pre;
    short_rows_n <= ~(start_pre ? read_pre_short_rows : read_post_short_rows);
    long_rows_n <= ~(start_pre ? read_pre_long_rows : read_post_long_rows);
    min_width_n <= ~read_min_width;
    pass_count_n <= ~read_pass_count;
    offset_n <= ~read_offset;
  end

  assign strip_pixels = ~pixels_n;
  assign strip_sof = ~sof_n;
  assign strip_eof = ~eof_n;
  assign strip_flush = ~flush_n;
  assign strip_trunc = ~trunc_n;
  assign strip_short_rows = ~short_rows_n;
  assign strip_long_rows = ~long_rows_n;
  assign cfg_min_width = ~min_width_n;
  assign cfg_pass_count = ~pass_count_n;
  assign cfg_col_base = {~offset_n, 2'b00};

endmodule
