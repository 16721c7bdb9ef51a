module group_select_terms #(
  parameter int SPLIT = 3
) (
  input  logic [511:0] read_pixels,
  input  logic [7:0]   select,
  output logic [3:0]   pixels
);

  localparam int SUBTREES = (130 + (1 << SPLIT) - 1) >> SPLIT;

  logic [SUBTREES-1:0] terms;

  subtree_terms #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_terms (
    .index (select),
    .terms (terms)
  );

  group_select #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_select (
    .read_pixels (read_pixels),
    .select      (select),
    .terms       (terms),
    .pixels      (pixels)
  );

endmodule
