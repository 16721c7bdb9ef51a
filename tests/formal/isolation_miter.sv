module isolation_miter #(
  parameter int SPLIT = 3,
  parameter bit GATED = 1,
  localparam int SUBTREES = (130 + (1 << SPLIT) - 1) >> SPLIT
) (
  input  logic [511:0]        read_pixels,
  input  logic [7:SPLIT]      high,
  input  logic [SPLIT-1:0]    low_first,
  input  logic [SPLIT-1:0]    low_second,
  output logic [SUBTREES-1:0] gated_zero,
  output logic [SUBTREES-1:0] nodes_still
);

  logic [7:0]          select_first;
  logic [7:0]          select_second;
  logic [2043:0]       tree_first;
  logic [2043:0]       tree_second;
  logic [SUBTREES-1:0] indexed;

  // two copies that share the slot and the subtree bits of the index
  assign select_first = {high, low_first};
  assign select_second = {high, low_second};

  if (GATED) begin : g_gated
    logic [SUBTREES-1:0] terms_first;
    logic [SUBTREES-1:0] terms_second;

    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_terms_first (
      .index (select_first),
      .terms (terms_first)
    );

    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_terms_second (
      .index (select_second),
      .terms (terms_second)
    );

    group_select #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_first (
      .read_pixels (read_pixels),
      .select      (select_first),
      .terms       (terms_first),
      .pixels      ()
    );

    group_select #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_second (
      .read_pixels (read_pixels),
      .select      (select_second),
      .terms       (terms_second),
      .pixels      ()
    );

    assign tree_first = u_first.tree;
    assign tree_second = u_second.tree;

    for (genvar s = 0; s < SUBTREES; s++) begin : g_subtree
      assign gated_zero[s] = indexed[s] | (u_first.gated[s * SPLIT +: SPLIT] == '0);
    end
  end else begin : g_plain
    // a tree without gated selects or terms, such as release 1.3's, has only the nodes to check
    group_select u_first (
      .read_pixels (read_pixels),
      .select      (select_first),
      .pixels      ()
    );

    group_select u_second (
      .read_pixels (read_pixels),
      .select      (select_second),
      .pixels      ()
    );

    assign tree_first = u_first.tree;
    assign tree_second = u_second.tree;
    assign gated_zero = '0;
  end

  // level l of subtree s holds nodes s << (SPLIT - l) onward, 4 bits each
  for (genvar s = 0; s < SUBTREES; s++) begin : g_subtree
    logic [SPLIT:1] level_still;

    assign indexed[s] = high == (8 - SPLIT)'(s);

    for (genvar l = 1; l <= SPLIT; l++) begin : g_level
      localparam int FIRST = 4 * (512 - (512 >> l) + (s << (SPLIT - l)));
      localparam int WIDTH = 4 << (SPLIT - l);
      assign level_still[l] = tree_first[FIRST +: WIDTH] == tree_second[FIRST +: WIDTH];
    end

    assign nodes_still[s] = indexed[s] | (&level_still);
  end

endmodule
