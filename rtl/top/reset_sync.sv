module reset_sync #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             domain_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  logic request_n;

  // synchronizer
  always_ff @(posedge clk) begin
    request_n <= rst_n;
    domain_rst_n <= request_n;
  end

  // one register per tile, placed beside its tile
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{domain_rst_n}};
  end

endmodule
