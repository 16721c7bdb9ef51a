module line_ring #(
  parameter int WIDTH = 4,
  parameter int WORDS = 15
) (
  input  logic [WORDS-1:0] word_clk,
  input  logic [WORDS-1:0] read_select,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [WORDS-1:0][WIDTH-1:0] selected;

  // each word is clocked only when the index points at it
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [WIDTH-1:0] value;

    always_ff @(posedge word_clk[w]) begin
      value <= write_data;
    end

    assign selected[w] = value & {WIDTH{read_select[w]}};
  end

  always_comb begin
    read_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      read_data = read_data | selected[w];
    end
  end

endmodule
