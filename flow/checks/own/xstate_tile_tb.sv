module xstate_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;
  localparam int STAGES = 7;
  localparam int ROWS = 4;
  localparam int BEATS = 20;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORTED = 10;
  localparam int LEAST_RECORDS = 1;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        strip_valid;
  logic        strip_ready;
  logic [3:0]  strip_pixels;
  logic        strip_sof;
  logic        strip_eof;
  logic        strip_flush;
  logic        strip_trunc;
  logic [7:0]  strip_short_rows;
  logic [7:0]  strip_long_rows;
  logic [4:0]  cfg_min_width;
  logic [3:0]  cfg_pass_count;
  logic [8:0]  cfg_col_base;
  logic        rec_valid;
  logic        rec_ready;
  logic [47:0] rec_data;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  int  edges = 0;
  int  checked = 0;
  int  unknown = 0;
  int  records = 0;
  bit  armed = 1'b0;
  bit  unknown_start = 1'b0;

  thin_tile u_dut (.*);

  always #0.5 clk = ~clk;

  // control outputs as seen at each rising edge
  always @(posedge clk) begin
    edges++;
    if (edges == 1)
      unknown_start = $isunknown(rec_data);
    if (armed) begin
      checked++;
      if ($isunknown({strip_ready, rec_valid})) begin
        unknown++;
        if (unknown <= REPORTED)
          $error("edge %0d: strip_ready %b, rec_valid %b", edges, strip_ready, rec_valid);
      end
    end
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      records++;
  end

  task automatic idle_inputs();
    strip_valid = 1'b0;
    strip_pixels = 'x;
    strip_sof = 1'bx;
    strip_eof = 1'bx;
    strip_flush = 1'bx;
    strip_trunc = 1'bx;
    strip_short_rows = 'x;
    strip_long_rows = 'x;
    cfg_min_width = 'x;
    cfg_pass_count = 'x;
    cfg_col_base = 'x;
  endtask

  // a row of beats with its flags held, and unknown inputs between beats
  task automatic send_row(input logic sof, input logic eof, input logic flush);
    for (int beat = 0; beat < BEATS; beat++) begin
      strip_valid = 1'b1;
      strip_pixels = flush ? 4'd0 : 4'($urandom) & 4'($urandom);
      strip_sof = sof;
      strip_eof = eof;
      strip_flush = flush;
      strip_trunc = 1'b0;
      strip_short_rows = 8'd0;
      strip_long_rows = 8'd0;
      cfg_min_width = 5'd4;
      cfg_pass_count = 4'(STAGES);
      cfg_col_base = 9'd0;
      do
        @(posedge clk);
      while (strip_ready !== 1'b1);
      @(negedge clk);
      idle_inputs();
    end
  endtask

  always @(negedge clk)
    rec_ready = 1'($urandom);

  initial begin
    rst_n = 1'b0;
    idle_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_EDGES)
      @(posedge clk);
    @(negedge clk);
    armed = 1'b1;
    rst_n = 1'b1;

    for (int row = 0; row < ROWS; row++)
      send_row(row == 0, 1'b0, 1'b0);
    for (int row = 0; row < STAGES + 3; row++)
      send_row(1'b0, row == 0, 1'b1);

    repeat (DRAIN_CYCLES)
      @(posedge clk);
    $display("XSTATE edges %0d, checked %0d, unknown %0d, records %0d, unknown_start %0d",
             edges, checked, unknown, records, unknown_start);
    if (unknown == 0 && records >= LEAST_RECORDS && unknown_start)
      $display("XSTATE PASS");
    else
      $error("XSTATE FAIL: %0d unknown control outputs, %0d records (at least %0d expected), unknown start %0d",
             unknown, records, LEAST_RECORDS, unknown_start);
    $finish;
  end

  initial begin
    #100000;
    $error("XSTATE FAIL: watchdog");
    $finish;
  end
endmodule
