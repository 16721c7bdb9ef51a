module tile_miter #(
  parameter int STAGES = 7
) (
  input logic        clk,
  input logic        rst_n,
  input logic        strip_valid,
  input logic [3:0]  strip_pixels,
  input logic        strip_sof,
  input logic        strip_eof,
  input logic        strip_flush,
  input logic        strip_trunc,
  input logic [7:0]  strip_short_rows,
  input logic [7:0]  strip_long_rows,
  input logic [4:0]  cfg_min_width,
  input logic [3:0]  cfg_pass_count,
  input logic [8:0]  cfg_col_base,
  input logic        rec_ready
);

  logic        reference_ready;
  logic        reference_valid;
  logic [47:0] reference_data;
  logic        new_ready;
  logic        new_valid;
  logic [47:0] new_data;

  thin_tile_reference #(
    .STAGES (STAGES)
  ) u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .strip_valid      (strip_valid),
    .strip_ready      (reference_ready),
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
    .rec_valid        (reference_valid),
    .rec_ready        (rec_ready),
    .rec_data         (reference_data),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  thin_tile #(
    .STAGES (STAGES)
  ) u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .strip_valid      (strip_valid),
    .strip_ready      (new_ready),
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
    .rec_valid        (new_valid),
    .rec_ready        (rec_ready),
    .rec_data         (new_data),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  // Reset rule: low for the first 8 edges, and every later reset lasts at least 8 edges. Both
  // tiles start from independent power-up states.
  logic [3:0] edges = '0;
  logic [3:0] low_edges = '0;

  always @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
    low_edges <= rst_n ? 4'd0 : (low_edges == 4'd15 ? low_edges : low_edges + 4'd1);
  end

  always @* begin
    if (edges < 4'd8) begin
      assume (!rst_n);
    end
    if (rst_n && low_edges != 4'd0) begin
      assume (low_edges >= 4'd8);
    end
  end

  // Row rules of the interface, read with each row's first beat: a frame opens with an image row
  // with strip_sof and closes with a flush row with strip_eof, and every row outside a frame is a
  // flush row. No frame is open after a reset.
  logic row_start;
  logic framed;

  assign row_start = u_reference.u_ctrl.row_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (row_start) begin
      framed <= strip_sof || (framed && !strip_eof);
    end
  end

  always @* begin
    if (rst_n && row_start) begin
      if (strip_sof) begin
        assume (!strip_flush && !strip_eof && !framed);
      end else if (strip_eof) begin
        assume (strip_flush && framed);
      end else if (!framed) begin
        assume (strip_flush);
      end
    end
  end

  // The rules must leave room for frames: an image row of a frame after 30 advances is reached.
  logic [4:0] advances = '0;

  always @(posedge clk) begin
    if (u_reference.advance && advances != '1) begin
      advances <= advances + 5'd1;
    end
  end

  always @* begin
    cover (framed && advances >= 5'd30 && row_start && !strip_flush);
  end

  // ports, in reset too
  always @* begin
    assert (new_ready == reference_ready);
    assert (new_valid == reference_valid);
    if (reference_valid) begin
      assert (new_data == reference_data);
    end
  end

endmodule
