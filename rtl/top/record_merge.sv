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
  localparam int COLUMNS = 4;

  // record bits 47:42 are reserved and always 0, so they are not stored
  localparam int STORED = 42;

  logic [TILES-1:0]       wait_valid;
  logic [TILES-1:0]       next_grant;
  logic [TILES-1:0]       exposed;
  logic [TILES-1:0]       barred;
  logic [TILES-1:0]       priority_mask;
  logic [TILES-1:0]       upper;
  logic [TILES-1:0]       candidates;
  logic [TILES-1:0]       pick;
  logic [TILES-1:0]       grant;
  logic                   load;
  logic                   send;
  logic                   transfer;
  logic                   stalled;
  logic                   out_load;
  logic                   skid_load;
  logic [STORED-1:0]      chosen;
  logic [2:0]             chosen_tile;
  logic [COLUMNS:0][STORED-1:0] bus;

  logic                   east_clk;
  logic                   out_valid;
  logic                   out_clk;
  logic [2:0]             out_tile_n;
  logic [STORED-1:0]      out_record_n;
  logic                   out_last_n;
  logic                   skid_valid;
  logic                   skid_clk;
  logic [2:0]             skid_tile;
  logic [STORED-1:0]      skid_record;

  // one record group per tile column, tiles k and k + 4, on the bus from column 0 east
  assign bus[0] = '0;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic [1:0] column_waiting;

    record_column u_column (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .rec_valid ({rec_valid[k + 4], rec_valid[k]}),
      .rec_ready ({rec_ready[k + 4], rec_ready[k]}),
      .rec_data  ({rec_data[k + 4], rec_data[k]}),
      .pick      ({pick[k + 4], pick[k]}),
      .grant     ({grant[k + 4], grant[k]}),
      .next_grant ({next_grant[k + 4], next_grant[k]}),
      .exposed   ({exposed[k + 4], exposed[k]}),
      .barred    ({barred[k + 4], barred[k]}),
      .stalled   (stalled),
      .waiting   (column_waiting),
      .bus_in    (bus[k]),
      .bus_out   (bus[k + 1])
    );

    assign wait_valid[k] = column_waiting[0];
    assign wait_valid[k + 4] = column_waiting[1];
  end

  // Each slot's fill depends on the output and skid registers' state, from registers only, and on
  // its own and the next tile's grant: exposed, the output register holds another tile's record;
  // barred, that and the skid register holds a record of the tile or of the tile after it.
  for (genvar i = 0; i < TILES; i++) begin : g_fill
    assign next_grant[i] = grant[(i + 1) % TILES];
    assign exposed[i] = out_valid & (~out_tile_n != 3'(i));
    assign barred[i] = exposed[i] & skid_valid
      & ((skid_tile == 3'(i)) | (skid_tile == 3'((i + 1) % TILES)));
  end

  assign chosen = bus[COLUMNS];

  // East end: arbiter, output register and skid register, behind one gate that is open while a
  // slot or the output holds a record, and in reset. The grants depend on registers only, since
  // load is the skid register empty. m_axis_tready reaches the output and skid registers and, as
  // stalled, the slots' flags and relays.
  clock_gate u_east_gate (
    .clk         (clk),
    .enable      ((|wait_valid) | out_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // round robin, the tile after the last grant comes first; no grant while the skid register is
  // full
  assign load = ~skid_valid;
  assign send = load & (|wait_valid);
  assign upper = wait_valid & priority_mask;
  assign candidates = (|upper) ? upper : wait_valid;
  assign pick = candidates & (~candidates + 8'd1);
  assign grant = load ? pick : 8'd0;

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (send) begin
      priority_mask <= ~(pick | (pick - 8'd1));
    end
  end

  always_comb begin
    chosen_tile = '0;
    for (int i = 0; i < TILES; i++) begin
      chosen_tile = chosen_tile | (3'(i) & {3{pick[i]}});
    end
  end

  // A sent record goes to the output register when it is empty or sends in this cycle, else to
  // the skid register, which then stops the grants until the output register takes it back.
  assign transfer = out_valid & m_axis_tready;
  assign stalled = out_valid & ~m_axis_tready;
  assign out_load = (skid_valid & transfer) | (send & (~out_valid | transfer));
  assign skid_load = send & out_valid & ~transfer;

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid | send | (out_valid & ~transfer);
      skid_valid <= ~transfer & (skid_valid | skid_load);
    end
  end

  clock_gate u_skid_gate (
    .clk         (east_clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tile <= chosen_tile;
    skid_record <= chosen;
  end

  // output register, stored inverted so the flip-flops drive the ports directly
  clock_gate u_out_gate (
    .clk         (east_clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_tile_n <= ~skid_tile;
      out_record_n <= ~skid_record;
      out_last_n <= skid_record[27:25] != 3'd7;
    end else begin
      out_tile_n <= ~chosen_tile;
      out_record_n <= ~chosen;
      out_last_n <= chosen[27:25] != 3'd7;
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = {13'd0, ~out_tile_n, 6'd0, ~out_record_n};
  assign m_axis_tlast = ~out_last_n;

  // A record of tile i waits from the cycle its slot is full until the cycle it is sent, and in
  // that window at most seven records of other tiles are sent. The counts follow each record from
  // its slot into the output or skid register and count the records of other tiles sent since.
  // The check rests until the reset pin and the domain reset are both released, because the
  // counts hold their power-up values until the domain reset clears them.
  logic [TILES-1:0][3:0] slot_passed;
  logic [3:0]            out_passed;
  logic [3:0]            skid_passed;
  logic [2:0]            sent_tile;

  function automatic logic [3:0] passed_on(input logic [3:0] count, input logic other);
    return (other && count != 4'd15) ? count + 4'd1 : count;
  endfunction

  assign sent_tile = ~out_tile_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_passed <= '0;
      skid_passed <= '0;
    end else begin
      if (skid_valid && transfer) begin
        out_passed <= passed_on(skid_passed, sent_tile != skid_tile);
      end else if (send && (!out_valid || transfer)) begin
        out_passed <= passed_on(slot_passed[chosen_tile], transfer && sent_tile != chosen_tile);
      end
      if (skid_load) begin
        skid_passed <= slot_passed[chosen_tile];
      end
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_wait_check
    always_ff @(posedge clk) begin
      if (!rst_n || !wait_valid[i] || grant[i]) begin
        slot_passed[i] <= 4'd0;
      end else begin
        slot_passed[i] <= passed_on(slot_passed[i], transfer && sent_tile != 3'(i));
      end
    end

    assert property (@(posedge clk) disable iff (reset_request_n !== 1'b1 || rst_n !== 1'b1)
      !wait_valid[i] || slot_passed[i] <= 4'd7);
  end

  assert property (@(posedge clk) disable iff (reset_request_n !== 1'b1 || rst_n !== 1'b1)
    !out_valid || out_passed <= 4'd7);
  assert property (@(posedge clk) disable iff (reset_request_n !== 1'b1 || rst_n !== 1'b1)
    !skid_valid || skid_passed <= 4'd7);

endmodule
