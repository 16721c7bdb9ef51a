module subtree_terms #(
  parameter int SPLIT = 3,
  parameter int SUBTREES = 17
) (
  input  logic [7:0]          index,
  output logic [SUBTREES-1:0] terms
);

  for (genvar s = 0; s < SUBTREES; s++) begin : g_term
    assign terms[s] = index[7:SPLIT] == (8 - SPLIT)'(s);
  end

endmodule
