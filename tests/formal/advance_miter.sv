module advance_miter #(
  parameter bit FILLED_ONLY = 1,
  parameter bit INVARIANTS = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       scan_en,
  input logic [1:0] write_data
);

  localparam int WIDTH = 2;
  localparam int WORDS = 15;

  logic gated_clk;

  logic [WORDS-1:0] original_clk;
  logic [WORDS-1:0] original_select;
  logic [WIDTH-1:0] original_read;
  logic [WORDS-1:0] mutant_clk;
  logic [WORDS-1:0] mutant_select;
  logic [WIDTH-1:0] mutant_read;

  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  // root gate as in the tile
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // original ring
  ring_index #(
    .WORDS (WORDS)
  ) u_original_index (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .scan_en     (scan_en),
    .read_select (original_select),
    .word_clk    (original_clk)
  );

  line_ring #(
    .WIDTH (WIDTH),
    .WORDS (WORDS)
  ) u_original_ring (
    .word_clk    (original_clk),
    .read_select (original_select),
    .write_data  (write_data),
    .read_data   (original_read)
  );

  // mutant ring
  ring_index_mutant #(
    .WORDS (WORDS)
  ) u_mutant_index (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .scan_en     (scan_en),
    .read_select (mutant_select),
    .word_clk    (mutant_clk)
  );

  line_ring #(
    .WIDTH (WIDTH),
    .WORDS (WORDS)
  ) u_mutant_ring (
    .word_clk    (mutant_clk),
    .read_select (mutant_select),
    .write_data  (write_data),
    .read_data   (mutant_read)
  );

  // Words the original has written since the last reset. A scan cycle opens every gate and
  // writes every word.
  logic [WORDS-1:0] written = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written | (original_select & {WORDS{advance}}) | {WORDS{scan_en}};
    end
  end

  // equal free starts
  logic same_index;

  assign same_index = u_mutant_index.index == u_original_index.index;

  always @* begin
    if (first) begin
      assume (same_index);
    end
    if (INVARIANTS) begin
      index_equal: assert (same_index);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic same;

    assign same = u_mutant_ring.g_word[w].value == u_original_ring.g_word[w].value;

    always @* begin
      if (first) begin
        assume (same);
      end
      if (INVARIANTS) begin
        word_equal: assert (same || !written[w]);
      end
    end
  end

  // read data outside reset, once the ring is filled
  always @* begin
    if (rst_n && (&written || !FILLED_ONLY)) begin
      read_equal: assert (mutant_read == original_read);
    end
  end

endmodule
