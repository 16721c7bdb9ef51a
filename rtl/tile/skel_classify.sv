module skel_classify #(
  parameter int STAGES = 7,
  parameter int WORDS = 15
) (
  input  logic             clk,
  input  logic [WORDS-1:0] word_clk,
  input  logic [WORDS-1:0] read_select,
  input  logic             rst_n,
  input  logic [3:0][3:0]  in_codes,
  output logic [5:0][3:0]  tap_codes,
  input  logic [4:0]       min_width,
  input  logic [8:0]       col_base,
  input  logic [3:0]       pass_count,
  input  logic             end_trunc,
  input  logic [7:0]       end_short_rows,
  input  logic [7:0]       end_long_rows,
  input  logic             window_first,
  input  logic             record_image,
  input  logic             record_first,
  input  logic             record_end,
  input  logic [4:0]       record_beat,
  output logic [7:0]       candidate_valid,
  output logic [7:0][24:0] candidate_data,
  output logic [15:0]      candidate_row
);

  // final codes are 0, 1 to STAGES or 15, stored with 15 as all ones
  localparam int DEPTH = 42;
  localparam int WIDTH = STAGES >= 7 ? 4 : STAGES >= 3 ? 3 : 2;

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] NARROW = 2'd1;
  localparam logic [1:0] PLANE = 2'd2;

  localparam logic [1:0] ENDPOINT = 2'd1;
  localparam logic [1:0] BRANCH = 2'd2;
  localparam logic [1:0] GAP = 2'd3;

  function automatic logic [WIDTH-1:0] pack(input logic [3:0] code);
    return (code == 4'd15) ? '1 : code[WIDTH-1:0];
  endfunction

  function automatic logic [3:0] unpack(input logic [WIDTH-1:0] value);
    return (&value) ? 4'd15 : 4'(value);
  endfunction

  function automatic logic [WIDTH-1:0] held(input logic [WIDTH-1:0] stored, input int position);
    return (position % 2 == 1) ? ~stored : stored;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [14:0] thermometer(input logic [3:0] value);
    logic [14:0] bits;
    for (int k = 0; k < 15; k++) begin
      bits[k] = value > 4'(k);
    end
    return bits;
  endfunction

  function automatic logic [3:0] level(input logic [14:0] bits);
    logic [3:0] value;
    value = '0;
    for (int k = 0; k < 15; k++) begin
      if (bits[k] && (k == 14 || !bits[k + 1])) begin
        value = value | 4'(k + 1);
      end
    end
    return value;
  endfunction

  // Positions 1 and 2, 18 to 24 and 40 to 42 are registers, 3 to 17 and 25
  // to 39 two rings of 15 words. Positions 23 and 24, which no window reads,
  // stay registers so that both rings have the length of the tile's write
  // index and start and end on even positions.
  localparam int LOWER_END = 3 + WORDS;
  localparam int MIDDLE_TOP = 24;
  localparam int UPPER_END = MIDDLE_TOP + 1 + WORDS;

  logic [2:1][3:0][WIDTH-1:0]                   line_near;
  logic [MIDDLE_TOP:LOWER_END][3:0][WIDTH-1:0]  line_middle;
  logic [DEPTH:UPPER_END][3:0][WIDTH-1:0]       line_far;
  logic [3:0][WIDTH-1:0]                        lower_read;
  logic [3:0][WIDTH-1:0]                        upper_read;

  // input line, every second position complemented as in the stages
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      line_near[1][p] <= ~pack(in_codes[p]);
    end
    line_near[2] <= ~line_near[1];
    line_middle[LOWER_END] <= lower_read;
    line_middle[MIDDLE_TOP:LOWER_END+1] <= ~line_middle[MIDDLE_TOP-1:LOWER_END];
    line_far[UPPER_END] <= upper_read;
    line_far[DEPTH:UPPER_END+1] <= ~line_far[DEPTH-1:UPPER_END];
  end

  line_ring #(
    .WIDTH (4 * WIDTH),
    .WORDS (WORDS)
  ) u_lower_ring (
    .word_clk    (word_clk),
    .read_select (read_select),
    .write_data  (line_near[2]),
    .read_data   (lower_read)
  );

  line_ring #(
    .WIDTH (4 * WIDTH),
    .WORDS (WORDS)
  ) u_upper_ring (
    .word_clk    (word_clk),
    .read_select (read_select),
    .write_data  (line_middle[MIDDLE_TOP]),
    .read_data   (upper_read)
  );

  // row above for the last stage
  always_comb begin
    tap_codes[0] = unpack(held(line_middle[20][3], 20));
    for (int p = 0; p < 4; p++) begin
      tap_codes[p + 1] = unpack(held(line_middle[19][p], 19));
    end
    tap_codes[5] = unpack(held(line_middle[18][0], 18));
  end

  // window, columns 4g-1 to 4g+5
  logic [6:0][3:0] upper;
  logic [6:0][3:0] middle;
  logic [6:0][3:0] lower;
  logic [6:0]      upper_skeleton;
  logic [6:0]      middle_skeleton;
  logic [6:0]      lower_skeleton;
  logic [6:0][2:0] upper_depth;
  logic [6:0][2:0] middle_depth;
  logic [6:0][2:0] lower_depth;

  always_comb begin
    upper[0] = unpack(held(line_far[42][3], 42));
    middle[0] = unpack(held(line_middle[22][3], 22));
    lower[0] = unpack(held(line_near[2][3], 2));
    for (int p = 0; p < 4; p++) begin
      upper[p + 1] = unpack(held(line_far[41][p], 41));
      middle[p + 1] = unpack(held(line_middle[21][p], 21));
      lower[p + 1] = unpack(held(line_near[1][p], 1));
    end
    for (int p = 0; p < 2; p++) begin
      upper[p + 5] = unpack(held(line_far[40][p], 40));
      middle[p + 5] = unpack(held(line_middle[20][p], 20));
      lower[p + 5] = in_codes[p];
    end

    for (int c = 0; c < 7; c++) begin
      upper_skeleton[c] = (upper[c] == 4'd15) & ~window_first;
      middle_skeleton[c] = middle[c] == 4'd15;
      lower_skeleton[c] = lower[c] == 4'd15;
      upper_depth[c] = (upper[c][3] | window_first) ? 3'd0 : upper[c][2:0];
      middle_depth[c] = middle[c][3] ? 3'd0 : middle[c][2:0];
      lower_depth[c] = lower[c][3] ? 3'd0 : lower[c][2:0];
    end
  end

  // pixel attributes, columns 4g to 4g+4
  logic [4:0][1:0] point_next;
  logic [4:0][3:0] width_next;
  logic [4:0][1:0] class_next;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic [8:1]      ring;
      logic [7:0]      rises;
      logic [3:0][3:0] spans;
      logic [3:0]      straight;
      logic [3:0]      diagonal;
      logic [3:0]      widest;
      logic            skeleton;
      logic            plane;
      logic            line_pixel;
      logic            gap;
      logic            thin;

      ring[1] = middle_skeleton[p + 2];
      ring[2] = upper_skeleton[p + 2];
      ring[3] = upper_skeleton[p + 1];
      ring[4] = upper_skeleton[p];
      ring[5] = middle_skeleton[p];
      ring[6] = lower_skeleton[p];
      ring[7] = lower_skeleton[p + 1];
      ring[8] = lower_skeleton[p + 2];

      for (int i = 1; i <= 8; i++) begin
        rises[i - 1] = ~ring[i] & ring[i % 8 + 1];
      end

      // plane: a 2 x 2 square of skeleton pixels, or an inner pixel of the two-pixel staircase
      // that a core at 45 degrees leaves (neighbors NW W S SE, E N NW SE, E NE SW S or NE N W SW)
      skeleton = middle_skeleton[p + 1];
      plane = skeleton & ((ring[1] & ring[2] & ring[3]) | (ring[3] & ring[4] & ring[5])
                        | (ring[5] & ring[6] & ring[7]) | (ring[7] & ring[8] & ring[1])
                        | (ring == 8'b1101_1000) | (ring == 8'b1000_1101)
                        | (ring == 8'b0110_0011) | (ring == 8'b0011_0110));
      line_pixel = skeleton & ~plane;
      gap = (middle[p + 1] == 4'd0)
          & ((ring[1] & ring[5]) | (ring[2] & ring[6]) | (ring[3] & ring[7]) | (ring[4] & ring[8]));

      spans[0] = 4'(middle_depth[p + 2]) + 4'(middle_depth[p]);
      spans[1] = 4'(upper_depth[p + 2]) + 4'(lower_depth[p]);
      spans[2] = 4'(upper_depth[p + 1]) + 4'(lower_depth[p + 1]);
      spans[3] = 4'(upper_depth[p]) + 4'(lower_depth[p + 2]);
      straight = (spans[0] > spans[2]) ? spans[0] : spans[2];
      diagonal = (spans[1] > spans[3]) ? spans[1] : spans[3];
      widest = (straight > diagonal) ? straight : diagonal;
      width_next[p] = widest + 4'd1;

      // each direction against the limit, off the path of the maximum
      thin = 1'b1;
      for (int i = 0; i < 4; i++) begin
        thin = thin & (5'(spans[i]) + 5'd1 < min_width);
      end

      if (line_pixel && ones(ring) <= 4'd1) begin
        point_next[p] = ENDPOINT;
      end else if (line_pixel && ones(rises) >= 4'd3) begin
        point_next[p] = BRANCH;
      end else if (gap) begin
        point_next[p] = GAP;
      end else begin
        point_next[p] = NONE;
      end

      if (line_pixel && thin) begin
        class_next[p] = NARROW;
      end else if (plane) begin
        class_next[p] = PLANE;
      end else begin
        class_next[p] = NONE;
      end
    end
  end

  logic [3:0][1:0] point_kind;
  logic [3:0][3:0] pixel_width;
  logic [4:0][1:0] pixel_class;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      point_kind[p] <= point_next[p];
      pixel_width[p] <= width_next[p];
    end
    pixel_class <= class_next;
  end

  // runs, columns 8 to 71 of image rows
  logic             beat_center;
  logic             next_center;
  logic [5:0][1:0]  kind;
  logic [8:0]       column_base;
  logic [1:0]       run_class;
  logic [8:0]       run_column;
  logic [6:0]       run_length;
  logic [3:0]       run_width;
  logic [3:0]       run_start;
  logic [3:0]       run_stop;
  logic [3:0][8:0]  from_column;
  logic [3:0][6:0]  span_length;
  logic [3:0][14:0] floor_width;

  always_comb begin
    beat_center = record_image & (record_beat >= 5'd2) & (record_beat <= 5'd17);
    next_center = record_image & (record_beat >= 5'd1) & (record_beat <= 5'd16);
    column_base = col_base + {2'b00, record_beat, 2'b00} - 9'd8;

    kind[0] = run_class;
    for (int p = 0; p < 4; p++) begin
      kind[p + 1] = beat_center ? pixel_class[p] : NONE;
    end
    kind[5] = next_center ? pixel_class[4] : NONE;

    for (int p = 0; p < 4; p++) begin
      run_start[p] = (kind[p + 1] != NONE) && (kind[p + 1] != kind[p]);
      run_stop[p] = (kind[p + 1] != NONE) && (kind[p + 1] != kind[p + 2]);
    end

    for (int p = 0; p < 4; p++) begin
      from_column[p] = run_column;
      span_length[p] = run_length + 7'(p + 1);
      floor_width[p] = thermometer(run_width);
      for (int q = 0; q <= p; q++) begin
        if (run_start[q]) begin
          from_column[p] = column_base + 9'(q);
          span_length[p] = 7'(p - q + 1);
          floor_width[p] = thermometer(pixel_width[q]);
        end else begin
          floor_width[p] = floor_width[p] & thermometer(pixel_width[q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_class <= NONE;
    end else begin
      run_class <= kind[4];
    end
  end

  always_ff @(posedge clk) begin
    run_column <= from_column[3];
    run_length <= span_length[3];
    run_width <= level(floor_width[3]);
  end

  // row number
  logic [15:0] row_index;
  logic [15:0] row_after;

  assign row_after = row_index + 16'd1;

  always_ff @(posedge clk) begin
    if (record_image && record_beat == 5'd0) begin
      row_index <= record_first ? 16'd0 : row_after;
    end
  end

  // candidates
  logic [3:0]       point_valid;
  logic [3:0][1:0]  point_type;
  logic [3:0][3:0]  point_width;
  logic [3:0]       run_valid;
  logic [3:0]       run_plane;
  logic [3:0][3:0]  run_min;
  logic [3:0][6:0]  run_span;
  logic [3:0][8:0]  run_from;
  logic [8:0]       point_column;
  logic             end_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= '0;
      run_valid <= '0;
      end_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        point_valid[p] <= beat_center & (point_kind[p] != NONE);
      end
      run_valid <= run_stop;
      end_valid <= record_end & (record_beat == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      point_type[p] <= point_kind[p];
      point_width[p] <= (point_kind[p] == GAP) ? 4'd0 : pixel_width[p];
      run_plane[p] <= kind[p + 1] == PLANE;
      run_min[p] <= level(floor_width[p]);
      run_span[p] <= span_length[p];
      run_from[p] <= from_column[p];
    end
    point_column <= column_base;
  end

  // records in slot order, bits 40 to 16
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate_valid[2 * p] = point_valid[p];
      candidate_valid[2 * p + 1] = run_valid[p];
      candidate_data[2 * p] = {1'b0, 7'd1, 1'b0, point_width[p], 1'b0, point_type[p], point_column + 9'(p)};
      candidate_data[2 * p + 1] = {1'b0, run_span[p],
                              run_plane[p] ? 5'd31 : {1'b0, run_min[p]},
                              run_plane[p] ? 3'd5 : 3'd4,
                              run_from[p]};
    end
    candidate_row = row_index;
    if (end_valid) begin
      candidate_valid[0] = 1'b1;
      candidate_data[0] = {end_trunc, pass_count, end_long_rows, 3'd7, 1'b0, end_short_rows};
      candidate_row = row_after;
    end
  end

endmodule
