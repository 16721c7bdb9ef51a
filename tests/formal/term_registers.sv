module term_registers #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic [2:0]       s_axis_tuser,
  input  logic             m_axis_tready,
  input  logic             scan_en,
  input  logic [7:0]       scan_in,

  output logic             domain_reset,
  output logic [TILES-1:0] slot_held,
  output logic [TILES-1:0] feeder_held
);

  merlot_aoi u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  localparam int SPLIT = u_top.SPLIT;
  localparam int SUBTREES = u_top.SUBTREES;

  if (TILES != u_top.TILES) begin : g_tiles
    $error("term_registers: the top has %0d tiles", u_top.TILES);
  end

  assign domain_reset = ~u_top.domain_rst_n;

  // each term register against the terms of the index register loaded beside it
  for (genvar k = 0; k < TILES; k++) begin : g_strip
    logic [SUBTREES-1:0] slot_terms;
    logic [SUBTREES-1:0] feeder_terms;

    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_slot_terms (
      .index ({1'b0, u_top.read_offset[k]}),
      .terms (slot_terms)
    );

    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_feeder_terms (
      .index (u_top.g_strip[k].u_feeder.position),
      .terms (feeder_terms)
    );

    assign slot_held[k] = u_top.read_terms[k] == slot_terms;
    assign feeder_held[k] = u_top.g_strip[k].u_feeder.position_terms == feeder_terms;
  end

endmodule
