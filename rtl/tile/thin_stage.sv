module thin_stage #(
  parameter int PASS = 1,
  parameter int WORDS = 15
) (
  input  logic            clk,
  input  logic [WORDS-1:0] word_clk,
  input  logic [WORDS-1:0] read_select,
  input  logic [3:0]      pass_count,
  input  logic            first_row,
  input  logic            left_edge,
  input  logic            right_edge,
  input  logic [3:0][3:0] in_codes,
  input  logic [5:0][3:0] above_codes,
  output logic [5:0][3:0] tap_codes,
  output logic [3:0][3:0] out_codes
);

  // The line holds pass-start codes, which are 0, 1 to PASS-1 or 15, so it
  // stores them in as few bits as that takes, with 15 as all ones.
  localparam int DEPTH = 21;
  localparam int WIDTH = PASS >= 4 ? 3 : PASS >= 2 ? 2 : 1;
  localparam int OUT_WIDTH = PASS >= 7 ? 4 : PASS >= 3 ? 3 : 2;
  localparam logic [3:0] REMOVED = 4'(PASS);

  function automatic logic [WIDTH-1:0] pack(input logic [3:0] code);
    return (code == 4'd15) ? '1 : code[WIDTH-1:0];
  endfunction

  function automatic logic [3:0] unpack(input logic [WIDTH-1:0] value);
    return (&value) ? 4'd15 : 4'(value);
  endfunction

  function automatic logic [OUT_WIDTH-1:0] repack(input logic [WIDTH-1:0] value);
    return (&value) ? '1 : OUT_WIDTH'(value);
  endfunction

  function automatic logic [3:0] unpack_out(input logic [OUT_WIDTH-1:0] value);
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

  // crossing number equal to one, neighbors 1 to 8 from the east
  function automatic logic crossing_one(input logic [8:1] around);
    logic [3:0] term;
    term[0] = ~around[1] & (around[2] | around[3]);
    term[1] = ~around[3] & (around[4] | around[5]);
    term[2] = ~around[5] & (around[6] | around[7]);
    term[3] = ~around[7] & (around[8] | around[1]);
    return (term != 4'd0) && ((term & (term - 4'd1)) == 4'd0);
  endfunction

  // positions 1 and 2 and 18 to 21 are registers, 3 to 17 a ring of 15 words
  localparam int RING_END = 3 + WORDS;

  logic [2:1][3:0][WIDTH-1:0]            line_near;
  logic [DEPTH:RING_END][3:0][WIDTH-1:0] line_far;
  logic [3:0][WIDTH-1:0]                 ring_read;
  logic [3:0][OUT_WIDTH-1:0]             result;

  logic       enable;
  logic [5:1] middle;
  logic [5:0] below;
  logic [5:0] above_mask;
  logic [5:0] above_was;
  logic [5:0] above_still;
  logic       west_was;
  logic       west_removed;
  logic [3:0] remove_if_kept;
  logic [3:0] remove_if_removed;
  logic [3:0] removed;

  // Each position of the line holds the complement of the one before, the
  // first that of the input, so the kit's flip-flops, which have only an
  // inverted output, chain without inverters. Odd positions hold the
  // complement and are read through held(). The ring runs between even
  // positions, so it stores and returns codes as position 2 holds them.
  logic [3:0][WIDTH-1:0] center;
  logic [3:0][WIDTH-1:0] south;
  logic [WIDTH-1:0]      east;
  logic [WIDTH-1:0]      south_west;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      line_near[1][p] <= ~pack(in_codes[p]);
    end
    line_near[2] <= ~line_near[1];
    line_far[RING_END] <= ring_read;
    line_far[DEPTH:RING_END+1] <= ~line_far[DEPTH-1:RING_END];
  end

  line_ring #(
    .WIDTH (4 * WIDTH),
    .WORDS (WORDS)
  ) u_ring (
    .word_clk    (word_clk),
    .read_select (read_select),
    .write_data  (line_near[2]),
    .read_data   (ring_read)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      center[p] = held(line_far[DEPTH][p], DEPTH);
      south[p] = held(line_near[1][p], 1);
    end
    east = held(line_far[DEPTH-1][0], DEPTH - 1);
    south_west = held(line_near[2][3], 2);
  end

  // row above for the stage before
  always_comb begin
    tap_codes[0] = unpack(held(line_far[20][3], 20));
    for (int p = 0; p < 4; p++) begin
      tap_codes[p + 1] = unpack(held(line_far[19][p], 19));
    end
    tap_codes[5] = unpack(held(line_far[18][0], 18));
  end

  // window, columns 4g-1 to 4g+4
  always_comb begin
    enable = REMOVED <= pass_count;

    for (int p = 0; p < 4; p++) begin
      middle[p + 1] = &center[p];
      below[p + 1] = &south[p];
    end
    middle[5] = (&east) & ~right_edge;
    below[0] = (&south_west) & ~left_edge;
    below[5] = (in_codes[0] == 4'd15) & ~right_edge;

    above_mask = first_row ? 6'd0 : {~right_edge, 4'b1111, ~left_edge};
    for (int c = 0; c < 6; c++) begin
      above_still[c] = (above_codes[c] == 4'd15) & above_mask[c];
      above_was[c] = above_still[c] | ((above_codes[c] == REMOVED) & above_mask[c]);
    end

    west_removed = (result[3] == REMOVED[OUT_WIDTH-1:0]) & ~left_edge;
    west_was = ((&result[3]) & ~left_edge) | west_removed;
  end

  // decisions for both outcomes of the west neighbor
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [8:1] was;
      logic [8:1] north_cleared;
      logic [8:1] west_cleared;
      logic       border;
      logic       north_ok;
      logic       common;
      logic       any_still;

      was[1] = middle[p + 2];
      was[2] = above_was[p + 2];
      was[3] = above_was[p + 1];
      was[4] = above_was[p];
      was[5] = (p == 0) ? west_was : middle[p];
      was[6] = below[p];
      was[7] = below[p + 1];
      was[8] = below[p + 2];

      north_cleared = was;
      north_cleared[3] = 1'b0;
      west_cleared = was;
      west_cleared[5] = 1'b0;

      any_still = was[1] | above_still[p + 2] | above_still[p + 1] | above_still[p] | (|was[8:6]);

      border = ~was[1] | ~was[3] | ~was[5] | ~was[7];
      north_ok = ~(was[3] & ~above_still[p + 1]) | crossing_one(north_cleared);
      common = enable & middle[p + 1] & border & (ones(was) >= 4'd2) & crossing_one(was) & north_ok;

      remove_if_kept[p] = common & (any_still | was[5]);
      remove_if_removed[p] = common & any_still & crossing_one(west_cleared);
    end
  end

  // west chain
  always_comb begin
    logic west;
    west = west_removed;
    for (int p = 0; p < 4; p++) begin
      removed[p] = west ? remove_if_removed[p] : remove_if_kept[p];
      west = removed[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      result[p] <= removed[p] ? REMOVED[OUT_WIDTH-1:0] : repack(center[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      out_codes[p] = unpack_out(result[p]);
    end
  end

endmodule
