module tile_ctrl #(
  parameter int STAGES = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              strip_valid,
  output logic              strip_ready,
  input  logic [3:0]        strip_pixels,
  input  logic              strip_sof,
  input  logic              strip_eof,
  input  logic              strip_flush,
  input  logic              strip_trunc,
  input  logic [7:0]        strip_short_rows,
  input  logic [7:0]        strip_long_rows,
  input  logic [4:0]        cfg_min_width,
  input  logic [3:0]        cfg_pass_count,
  input  logic [8:0]        cfg_col_base,
  input  logic              queue_room,
  output logic              advance,
  output logic [3:0]        pixels,
  output logic [4:0]        min_width,
  output logic [3:0]        pass_count,
  output logic [8:0]        col_base,
  output logic              parity,
  output logic              end_trunc,
  output logic [7:0]        end_short_rows,
  output logic [7:0]        end_long_rows,
  output logic [STAGES-1:0] stage_first,
  output logic [STAGES-1:0] stage_left,
  output logic [STAGES-1:0] stage_right,
  output logic              window_first,
  output logic              record_image,
  output logic              record_first,
  output logic              record_end,
  output logic [4:0]        record_beat
);

  // Every unit sees the beat that entered a fixed number of advances before
  // the one in the input register, so its row comes from a short history of
  // row flags and its beat from the input beat minus that lag. A stage takes
  // 22 advances from input to output register and centers on the beat 21
  // behind its input, as does the classifier's window. The flags are
  // registered from the next state of the counters, to keep them off the
  // long paths of the units.
  localparam int BEATS = 20;
  localparam int WINDOW_LAG = 22 * STAGES + 21;
  localparam int RECORD_LAG = WINDOW_LAG + 1;
  localparam int HISTORY = RECORD_LAG / BEATS + 2;
  localparam logic [4:0] LAST_BEAT = 5'(BEATS - 1);

  localparam int WINDOW_BACK = WINDOW_LAG / BEATS;
  localparam logic [4:0] WINDOW_SHIFT = 5'(WINDOW_LAG % BEATS);
  localparam int RECORD_BACK = RECORD_LAG / BEATS;
  localparam logic [4:0] RECORD_SHIFT = 5'(RECORD_LAG % BEATS);

  logic               full;
  logic [4:0]         beat;
  logic [HISTORY-1:0] row_image;
  logic [HISTORY-1:0] row_first;
  logic [HISTORY-1:0] row_end;
  logic               accept;
  logic               row_start;
  logic [4:0]         beat_next;
  logic [HISTORY-1:0] image_next;
  logic [HISTORY-1:0] first_next;
  logic [HISTORY-1:0] end_next;

  // input register
  assign advance = full & queue_room;
  assign strip_ready = rst_n & (~full | advance);
  assign accept = strip_valid & strip_ready;
  assign row_start = accept & (beat == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (accept) begin
      full <= 1'b1;
    end else if (advance) begin
      full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pixels <= strip_pixels;
    end
  end

  // beat and row flags
  always_comb begin
    beat_next = beat;
    image_next = row_image;
    first_next = row_first;
    end_next = row_end;
    if (accept) begin
      beat_next = (beat == LAST_BEAT) ? 5'd0 : beat + 5'd1;
    end
    if (row_start) begin
      image_next = {row_image[HISTORY-2:0], ~strip_flush};
      first_next = {row_first[HISTORY-2:0], strip_sof};
      end_next = {row_end[HISTORY-2:0], strip_eof};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= LAST_BEAT;
      row_image <= '0;
      row_first <= '0;
      row_end <= '0;
      parity <= 1'b1;
    end else begin
      beat <= beat_next;
      row_image <= image_next;
      row_first <= first_next;
      row_end <= end_next;
      parity <= parity ^ (row_start & strip_sof);
    end
  end

  // frame copy
  always_ff @(posedge clk) begin
    if (row_start && strip_sof) begin
      min_width <= cfg_min_width;
      pass_count <= cfg_pass_count;
      col_base <= cfg_col_base;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start && strip_eof) begin
      end_trunc <= strip_trunc;
      end_short_rows <= strip_short_rows;
      end_long_rows <= strip_long_rows;
    end
  end

  // stage centers
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int LAG = 22 * s - 1;
    localparam int BACK = LAG / BEATS;
    localparam logic [4:0] SHIFT = 5'(LAG % BEATS);
    localparam logic [4:0] RIGHT = 5'((LAG + BEATS - 1) % BEATS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_first[s - 1] <= 1'b0;
        stage_left[s - 1] <= 1'b0;
        stage_right[s - 1] <= 1'b0;
      end else begin
        stage_first[s - 1] <= (beat_next < SHIFT) ? first_next[BACK + 1] : first_next[BACK];
        stage_left[s - 1] <= beat_next == SHIFT;
        stage_right[s - 1] <= beat_next == RIGHT;
      end
    end
  end

  // classifier centers
  logic record_behind;

  assign record_behind = beat_next < RECORD_SHIFT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      record_image <= 1'b0;
      record_first <= 1'b0;
      record_end <= 1'b0;
      record_beat <= '0;
    end else begin
      window_first <= (beat_next < WINDOW_SHIFT) ? first_next[WINDOW_BACK + 1] : first_next[WINDOW_BACK];
      record_image <= record_behind ? image_next[RECORD_BACK + 1] : image_next[RECORD_BACK];
      record_first <= record_behind ? first_next[RECORD_BACK + 1] : first_next[RECORD_BACK];
      record_end <= record_behind ? end_next[RECORD_BACK + 1] : end_next[RECORD_BACK];
      record_beat <= record_behind ? beat_next + 5'(BEATS) - RECORD_SHIFT : beat_next - RECORD_SHIFT;
    end
  end

endmodule
