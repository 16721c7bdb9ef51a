module defect_queue (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [7:0]       candidate_valid,
  input  logic [7:0][24:0] candidate_data,
  input  logic [15:0]      candidate_row,
  input  logic             candidate_parity,
  output logic             queue_room,
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [47:0]      rec_data
);

  localparam int ENTRIES = 16;
  localparam int SLOTS = 8;

  logic [ENTRIES-1:0][41:0] stored;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic        shown;
  logic [41:0] record;

  logic [3:0]              writes;
  logic [SLOTS-1:0][2:0]   lane_of;
  logic [SLOTS-1:0][24:0]  lane;
  logic [ENTRIES-1:0]      write_enable;
  logic                    pop;
  logic [3:0]              next_head;

  // slot to lane by prefix count
  always_comb begin
    writes = '0;
    for (int i = 0; i < SLOTS; i++) begin
      writes = writes + 4'(candidate_valid[i]);
    end

    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] earlier;
      earlier = '0;
      for (int j = 0; j < i; j++) begin
        earlier = earlier + 3'(candidate_valid[j]);
      end
      lane_of[i] = tail[2:0] + earlier;
    end

    for (int b = 0; b < SLOTS; b++) begin
      lane[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (candidate_valid[i] && lane_of[i] == 3'(b)) begin
          lane[b] = lane[b] | candidate_data[i];
        end
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      write_enable[e] = advance && (4'(e) - tail) < writes;
    end
  end

  // storage, row and parity shared by the slots of a beat; each entry is
  // clocked only when written
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [41:0] entry;

    clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {candidate_parity, lane[e % SLOTS], candidate_row};
    end

    assign stored[e] = entry;
  end

  // pointers
  assign pop = rec_valid & rec_ready;
  assign next_head = head + 4'(pop);
  assign queue_room = count <= 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      shown <= 1'b0;
    end else begin
      head <= next_head;
      tail <= tail + (advance ? writes : 4'd0);
      count <= count + (advance ? 5'(writes) : 5'd0) - 5'(pop);
      shown <= (count - 5'(pop)) != 5'd0;
    end
  end

  // An entry is shown one cycle after it is written, so the output register
  // loads from storage alone and never from the lanes.
  always_ff @(posedge clk) begin
    record <= stored[next_head];
  end

  assign rec_valid = rst_n & shown;
  assign rec_data = {6'd0, record};

  never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> 6'(count) + 6'(writes) <= 6'd16);

endmodule
