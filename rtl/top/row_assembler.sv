module row_assembler #(
  parameter int TILES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // row beats
  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [63:0]            beat_data,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   row_sof,
  input  logic                   row_eof,
  input  logic                   row_truncates,
  input  logic                   next_bank,
  input  logic [7:0]             ended_short_rows,
  input  logic [7:0]             ended_long_rows,
  input  logic [7:0]             frame_short_rows,
  input  logic [7:0]             frame_long_rows,

  // rows sent by the feeders
  input  logic [TILES-1:0]       sent,
  input  logic [TILES-1:0]       sent_slot,

  output logic [1:0][511:0]      slot_pixels,
  output logic [1:0]             slot_full,
  output logic [1:0][TILES-1:0]  slot_sent,
  output logic [1:0]             slot_sof,
  output logic [1:0]             slot_bank,
  output logic [1:0]             slot_pre_flush,
  output logic [1:0]             slot_post_flush,
  output logic [1:0][7:0]        slot_pre_short_rows,
  output logic [1:0][7:0]        slot_pre_long_rows,
  output logic [1:0][7:0]        slot_post_short_rows,
  output logic [1:0][7:0]        slot_post_long_rows
);

  logic                  fill;
  logic [1:0]            busy;
  logic                  write;
  logic [1:0]            shift;
  logic [1:0][TILES-1:0] sent_now;
  logic [1:0]            release_slot;

  assign beat_ready = ~beat_first | ~busy[fill];
  assign write = beat_valid & beat_ready;

  // slot release once every feeder has sent the row
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sent_now[s] = sent & (s == 0 ? ~sent_slot : sent_slot);
      release_slot[s] = slot_full[s] & (&(slot_sent[s] | sent_now[s]));
    end
  end

  // fill and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      busy <= 2'b00;
      slot_full <= 2'b00;
      slot_sent <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_slot[s]) begin
          busy[s] <= 1'b0;
          slot_full[s] <= 1'b0;
          slot_sent[s] <= '0;
        end else begin
          slot_sent[s] <= slot_sent[s] | sent_now[s];
        end
      end
      if (write && beat_first) begin
        busy[fill] <= 1'b1;
      end
      if (write && beat_last) begin
        slot_full[fill] <= 1'b1;
        fill <= ~fill;
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write && beat_first && fill == 1'(s)) begin
        slot_sof[s] <= row_sof;
        slot_bank[s] <= row_sof ? next_bank : ~next_bank;
        slot_pre_flush[s] <= row_truncates;
        slot_post_flush[s] <= row_eof;
        slot_pre_short_rows[s] <= ended_short_rows;
        slot_pre_long_rows[s] <= ended_long_rows;
      end
      if (write && beat_last && fill == 1'(s)) begin
        slot_post_short_rows[s] <= frame_short_rows;
        slot_post_long_rows[s] <= frame_long_rows;
      end
    end
  end

  // pixels shift in a beat at a time
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         gated_clk;
    logic [511:0] pixels;

    assign shift[s] = write & (fill == 1'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pixels <= {beat_data, pixels[511:64]};
    end

    assign slot_pixels[s] = pixels;
  end

endmodule
