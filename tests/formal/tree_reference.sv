module group_select_reference (
  input  logic [511:0] read_pixels,
  input  logic [7:0]   select,
  output logic [3:0]   pixels
);

  logic [1023:0] padded;

  assign padded = {504'd0, read_pixels, 8'd0};
  assign pixels = padded[{select, 2'b00} +: 4];

endmodule
