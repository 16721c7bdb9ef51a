module record_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_request_n,
  input  logic             scan_en,

  input  logic [7:0]       rec_valid,
  output logic [7:0]       rec_ready,
  input  logic [7:0][47:0] rec_data,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast
);

  localparam int TILES = 8;

  // record bits 47:42 are reserved and always 0, so they are not stored
  localparam int STORED = 42;

  logic [TILES-1:0]       relay_valid;
  logic [TILES-1:0][STORED-1:0] relay_data;
  logic [TILES-1:0]       wait_valid;
  logic [TILES-1:0][STORED-1:0] wait_data;
  logic [TILES-1:0]       take;

  logic [TILES-1:0]       priority_mask;
  logic [TILES-1:0]       upper;
  logic [TILES-1:0]       candidates;
  logic [TILES-1:0]       pick;
  logic [TILES-1:0]       grant;
  logic                   load;
  logic                   send;
  logic [STORED-1:0]      chosen;
  logic [2:0]             chosen_tile;

  logic                   out_valid;
  logic                   out_clk;
  logic [2:0]             out_tile_n;
  logic [STORED-1:0]      out_record_n;
  logic                   out_last_n;

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    logic [1:0]             entry_valid;
    logic [1:0][STORED-1:0] entry_data;
    logic                   write_entry;
    logic                   read_entry;
    logic                   accept;
    logic                   wait_clk;
    logic [STORED-1:0]      waiting;

    // relay beside the tile, two entries
    assign rec_ready[i] = ~&entry_valid;
    assign accept = rec_valid[i] & rec_ready[i];
    assign relay_valid[i] = |entry_valid;
    assign relay_data[i] = entry_data[read_entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 2'b00;
        write_entry <= 1'b0;
        read_entry <= 1'b0;
      end else begin
        if (accept) begin
          entry_valid[write_entry] <= 1'b1;
          write_entry <= ~write_entry;
        end
        if (take[i]) begin
          entry_valid[read_entry] <= 1'b0;
          read_entry <= ~read_entry;
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic        entry_clk;
      logic [STORED-1:0] record;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((accept & (write_entry == 1'(e))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        record <= rec_data[i][STORED-1:0];
      end

      assign entry_data[e] = record;
    end

    // waiting slot beside the arbiter, refilled in the cycle it is granted
    assign take[i] = relay_valid[i] & (~wait_valid[i] | grant[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_valid[i] <= 1'b0;
      end else if (take[i]) begin
        wait_valid[i] <= 1'b1;
      end else if (grant[i]) begin
        wait_valid[i] <= 1'b0;
      end
    end

    clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (take[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      waiting <= relay_data[i];
    end

    assign wait_data[i] = waiting;
  end

  // round robin, the tile after the last grant comes first
  assign load = ~out_valid | m_axis_tready;
  assign send = load & (|wait_valid);
  assign upper = wait_valid & priority_mask;
  assign candidates = (|upper) ? upper : wait_valid;
  assign pick = candidates & (~candidates + 8'd1);
  assign grant = load ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (send) begin
      priority_mask <= ~(pick | (pick - 8'd1));
    end
  end

  always_comb begin
    chosen = '0;
    chosen_tile = '0;
    for (int i = 0; i < TILES; i++) begin
      chosen = chosen | (wait_data[i] & {STORED{pick[i]}});
      chosen_tile = chosen_tile | (3'(i) & {3{pick[i]}});
    end
  end

  // output register, stored inverted so the flip-flops drive the ports directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= |wait_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tile_n <= ~chosen_tile;
    out_record_n <= ~chosen;
    out_last_n <= chosen[27:25] != 3'd7;
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = {13'd0, ~out_tile_n, 6'd0, ~out_record_n};
  assign m_axis_tlast = ~out_last_n;

  // a waiting record sees at most seven grants of other tiles
  for (genvar i = 0; i < TILES; i++) begin : g_wait_check
    logic [3:0] passed;

    always_ff @(posedge clk) begin
      if (!rst_n || !wait_valid[i] || grant[i]) begin
        passed <= 4'd0;
      end else if (send && passed != 4'd15) begin
        passed <= passed + 4'd1;
      end
    end

    // The check rests until the reset pin and the domain reset are both released,
    // because the counter holds its power-up value until the domain reset clears it.
    assert property (@(posedge clk) disable iff (reset_request_n !== 1'b1 || rst_n !== 1'b1) passed <= 4'd7);
  end

endmodule
