module queue_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             advance,
  input logic [7:0]       candidate_valid,
  input logic [7:0][24:0] candidate_data,
  input logic [15:0]      candidate_row,
  input logic             candidate_parity,
  input logic             rec_ready
);

  localparam int ENTRIES = 16;

  logic gated_clk;

  logic        reference_room;
  logic        reference_valid;
  logic [47:0] reference_data;
  logic        new_room;
  logic        new_valid;
  logic [47:0] new_data;

  // root clock gate, as in the tile
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  defect_queue_reference u_reference (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_row    (candidate_row),
    .candidate_parity (candidate_parity),
    .queue_room       (reference_room),
    .rec_valid        (reference_valid),
    .rec_ready        (rec_ready),
    .rec_data         (reference_data)
  );

  defect_queue u_new (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .advance          (advance),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_row    (candidate_row),
    .candidate_parity (candidate_parity),
    .queue_room       (new_room),
    .rec_valid        (new_valid),
    .rec_ready        (rec_ready),
    .rec_data         (new_data)
  );

  // Both queues start from a reset of at least one edge, and later resets may come at any time.
  // Inputs are free but never overflow the queue, the rule that its own assertion states.
  logic [4:0] writes;
  logic       started = 1'b0;

  always_comb begin
    writes = '0;
    for (int i = 0; i < 8; i++) begin
      writes = writes + 5'(candidate_valid[i]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && advance) begin
      assume (6'(u_reference.count) + 6'(writes) <= 6'd16);
    end
  end

  // outputs
  always @* begin
    if (started) begin
      assert (new_valid == reference_valid);
      assert (new_room == reference_room);
      if (reference_valid) begin
        assert (new_data == reference_data);
      end
    end
  end

  // Invariants for the induction: equal pointers, and equal entries from the head on for as many
  // as the queue holds. Entries outside that window are never read and may differ.
  always @* begin
    if (started) begin
      assert (u_new.head == u_reference.head);
      assert (u_new.tail == u_reference.tail);
      assert (u_new.count == u_reference.count);
      assert (u_new.shown == u_reference.shown);
      assert (u_reference.count <= 5'(ENTRIES));
      assert (u_reference.tail == u_reference.head + u_reference.count[3:0]);
      if (u_reference.shown) begin
        assert (u_reference.count != 5'd0);
        assert (u_new.record == u_reference.record);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0] offset;

    assign offset = 4'(e) - u_reference.head;

    always @* begin
      if (started && {1'b0, offset} < u_reference.count) begin
        assert (u_new.g_entry[e].entry == u_reference.entry[e]);
      end
    end
  end

endmodule
