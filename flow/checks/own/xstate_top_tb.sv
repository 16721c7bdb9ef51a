module xstate_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;
  localparam int ROWS = 4;
  localparam int DRAIN_CYCLES = 1200;
  localparam int REPORTED = 10;
  localparam int LEAST_RECORDS = 8;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [2:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int  edges = 0;
  int  checked = 0;
  int  unknown = 0;
  int  records = 0;
  bit  armed = 1'b0;
  bit  unknown_start = 1'b0;

  merlot_aoi u_dut (.*);

  always #0.5 clk = ~clk;

  // control outputs as seen at each rising edge
  always @(posedge clk) begin
    edges++;
    if (edges == 1)
      unknown_start = $isunknown(m_axis_tdata);
    if (armed) begin
      checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        unknown++;
        if (unknown <= REPORTED)
          $error("edge %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                 edges, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      records++;
  end

  // data is unknown whenever valid is low
  task automatic send(input logic [63:0] data, input logic last, input logic [2:0] user);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 3'bx;
  endtask

  always @(negedge clk)
    m_axis_tready = 1'($urandom);

  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 3'bx;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_EDGES)
      @(posedge clk);
    @(negedge clk);
    armed = 1'b1;
    rst_n = 1'b1;

    // configuration: min_width 4, all passes, strip k at offset 16 k
    send(64'h4D45_524C_0000_0003, 1'b0, 3'b001);
    send(64'h0000_0000_0000_0704, 1'b0, 3'b000);
    send(64'h7060_5040_3020_1000, 1'b1, 3'b000);

    // one frame of a few rows
    for (int row = 0; row < ROWS; row++)
      for (int beat = 0; beat < 8; beat++)
        send({$urandom, $urandom} & {$urandom, $urandom}, beat == 7,
             beat != 0 ? 3'b000 : row == 0 ? 3'b010 : row == ROWS - 1 ? 3'b100 : 3'b000);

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
