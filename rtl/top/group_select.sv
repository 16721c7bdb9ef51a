module group_select #(
  parameter int SPLIT = 3,
  parameter int SUBTREES = 17
) (
  input  logic [511:0]        read_pixels,
  input  logic [7:0]          select,
  input  logic [SUBTREES-1:0] terms,
  output logic [3:0]          pixels
);

  // The padded slot holds 256 groups of 4 pixels on the 8-bit index. Groups 2 to 129 are the
  // image's and every other group reads zero. Select bit l chooses between the two halves at
  // level l + 1 of the tree, so each node reads one select net and no group is decoded from
  // several. The nodes are kept, or synthesis merges the levels back into decoded enables.
  // Level l holds 256 >> l nodes, node n of it at bits 4 * (512 - (512 >> l) + n).
  (* keep *) logic [2043:0] tree;

  // Below level SPLIT, each subtree that holds image groups reads the low index bits only while
  // its term is true, so the subtrees not indexed keep their nodes still. The complement pins
  // take the gated select, because the shared inverted bit would still switch them.
  (* keep *) logic [SUBTREES*SPLIT-1:0] gated;
  (* keep *) logic [SUBTREES*SPLIT-1:0] gated_n;

  for (genvar s = 0; s < SUBTREES; s++) begin : g_subtree
    assign gated[s * SPLIT +: SPLIT] = select[SPLIT-1:0] & {SPLIT{terms[s]}};
  end

  assign gated_n = ~gated;

  assign tree[1023:0] = {504'd0, read_pixels, 8'd0};

  for (genvar l = 1; l <= 8; l++) begin : g_level
    for (genvar n = 0; n < (256 >> l); n++) begin : g_node
      localparam int LOW = 4 * (512 - (512 >> (l - 1)) + 2 * n);
      localparam int NODE = 4 * (512 - (512 >> l) + n);
      localparam int SUBTREE = l <= SPLIT ? n >> (SPLIT - l) : SUBTREES;

      if (SUBTREE < SUBTREES) begin : g_gated
        localparam int PIN = SUBTREE * SPLIT + l - 1;
        assign tree[NODE +: 4] = (tree[LOW + 4 +: 4] & {4{gated[PIN]}}) | (tree[LOW +: 4] & {4{gated_n[PIN]}});
      end else begin : g_plain
        assign tree[NODE +: 4] = select[l - 1] ? tree[LOW + 4 +: 4] : tree[LOW +: 4];
      end
    end
  end

  assign pixels = tree[4 * 510 +: 4];

endmodule
