module row_rate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       s_axis_tvalid,
  input logic       s_axis_tready,
  input logic [2:0] s_axis_tuser,
  input logic       s_axis_tlast
);

  localparam int ROW_CYCLES = 20;
  localparam int FIRST_ROW = 16;
  localparam int LAST_ROW = 47;

  bit active;
  longint cycle = 1;
  bit packet_start = 1'b1;
  bit frame_open;
  int row;
  int frames;
  longint row_cycle;
  int intervals;

  initial
    active = $test$plusargs("row_rate");

  // sampled at the falling edge like the bench's own monitor, where the ports are settled
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      packet_start = 1'b1;
      frame_open = 1'b0;
    end else if (active && s_axis_tvalid && s_axis_tready) begin
      if (packet_start && !s_axis_tuser[0] && (s_axis_tuser[1] || frame_open)) begin
        if (s_axis_tuser[1]) begin
          frames++;
          row = 0;
        end else begin
          row++;
        end
        frame_open = !s_axis_tuser[2];

        if (row >= FIRST_ROW && row <= LAST_ROW) begin
          intervals++;
          if (cycle - row_cycle != ROW_CYCLES) begin
            $error("row rate: cycle %0d: frame %0d row %0d entered %0d cycles after row %0d, expected %0d", cycle,
                   frames, row, cycle - row_cycle, row - 1, ROW_CYCLES);
          end
          if (row == LAST_ROW)
            $display("row rate: frame %0d, rows %0d to %0d at %0d cycles, %0d intervals so far", frames, FIRST_ROW,
                     LAST_ROW, ROW_CYCLES, intervals);
        end
        row_cycle = cycle;
      end
      packet_start = s_axis_tlast;
    end
  end

  // runs after the bench's verdict, so it prints only when it fails the run
  final begin
    if (active && intervals == 0)
      $error("row rate: no interval of rows %0d to %0d was checked", FIRST_ROW, LAST_ROW);
  end

endmodule

bind merlot_tb row_rate_check u_row_rate (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast)
);
