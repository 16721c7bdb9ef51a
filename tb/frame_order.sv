package frame_order;
  int tiles = 0;
  int frames = 0;
  int failures = 0;
  int margin = -1;
  int rising = 0;
  int falling = 0;
  int truncated = 0;
  int stalled = 0;
  int held = 0;
endpackage

// The end-of-frame record takes its pass count from the tile's frame copy, which the next frame's
// first row loads. Between the end-of-frame row entering the tile and the advance that writes its
// record into the queue, no first row may be taken in.
module frame_order_check (
  input logic       clk,
  input logic       rst_n,
  input logic       row_start,
  input logic       row_sof,
  input logic       row_eof,
  input logic       row_trunc,
  input logic [3:0] frame_pass_count,
  input logic [3:0] next_pass_count,
  input logic       advance,
  input logic       stall,
  input logic       output_held,
  input logic       end_written,
  input logic [3:0] end_pass_count
);

  bit         open;
  logic [3:0] pass_count;
  bit         counting;
  int         since_end;
  bit         window_trunc;
  bit         window_stall;
  bit         window_held;

  string path;

  initial begin
    frame_order::tiles++;
    path = $sformatf("%m");
  end

  function automatic void fail(string message);
    frame_order::failures++;
    $error("frame order: %s: %s", path, message);
  endfunction

  // sampled at the edge, before the tile's registers change
  always @(posedge clk) begin
    if (!rst_n) begin
      open = 1'b0;
      counting = 1'b0;
    end else begin
      if (open) begin
        window_stall |= stall;
        window_held |= output_held;
      end

      if (end_written) begin
        if (!open)
          fail("end-of-frame record written with no end-of-frame row taken");
        else if (end_pass_count != pass_count)
          fail($sformatf("end-of-frame record written with pass count %0d, its frame's is %0d", end_pass_count,
                         pass_count));
        else
          frame_order::frames++;
        counting = 1'b1;
        since_end = 0;
      end else if (advance && counting) begin
        since_end++;
      end

      if (row_start && row_sof) begin
        if (open && !end_written)
          fail("first row of a frame taken before the end-of-frame record of the frame before it was written");
        if (counting) begin
          if (frame_order::margin < 0 || since_end < frame_order::margin)
            frame_order::margin = since_end;

          // orders seen between frames of different pass counts
          if (pass_count != next_pass_count) begin
            if (pass_count < next_pass_count)
              frame_order::rising++;
            else
              frame_order::falling++;
            frame_order::truncated += int'(window_trunc);
            frame_order::stalled += int'(window_stall);
            frame_order::held += int'(window_held);
          end
        end
        counting = 1'b0;
      end

      if (row_start && row_eof) begin
        if (open && !end_written)
          fail("end-of-frame row taken before the record of the one before it was written");
        open = 1'b1;
        pass_count = frame_pass_count;
        window_trunc = row_trunc;
        window_stall = 1'b0;
        window_held = 1'b0;
      end else if (end_written) begin
        open = 1'b0;
      end
    end
  end

endmodule
