// Record group of one tile column: tiles k (north, t = 0) and k + 4 (south, t = 1), whose record
// pins face each other across the spine. It holds each tile's two-entry relay and waiting slot,
// and ORs the picked tile's waiting record onto the record bus that runs east to the output
// register. The whole group runs behind one column clock gate, with the entries' and slots' gates
// below it.
module record_column (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       rec_valid,
  output logic [1:0]       rec_ready,
  input  logic [1:0][47:0] rec_data,

  // from the arbiter at the east end; pick depends on registers only, grant is pick while the
  // output can take a record, and next_grant is the grant of tile t + 1 (modulo 8)
  input  logic [1:0]       pick,
  input  logic [1:0]       grant,
  input  logic [1:0]       next_grant,
  // from the output and skid registers' state: exposed, the output register holds a record of
  // another tile; barred, that and the skid register holds a record of tile t or t + 1; stalled,
  // the output register holds a record that does not leave in this cycle
  input  logic [1:0]       exposed,
  input  logic [1:0]       barred,
  input  logic             stalled,
  output logic [1:0]       waiting,

  input  logic [41:0]      bus_in,
  output logic [41:0]      bus_out
);

  // record bits 47:42 are reserved and always 0, so they are not stored
  localparam int STORED = 42;

  logic                   column_clk;
  logic [1:0][1:0]        held;
  logic [1:0][STORED-1:0] wait_data;

  // open while a tile offers a record, while an entry or slot holds one, and in reset: an
  // accept needs rec_valid, a take a full entry and a grant a full slot
  clock_gate u_column_gate (
    .clk         (clk),
    .enable      ((|rec_valid) | (|held) | (|waiting) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  for (genvar t = 0; t < 2; t++) begin : g_tile
    logic [1:0]             entry_valid;
    logic [1:0][STORED-1:0] entry_data;
    logic                   write_entry;
    logic                   read_entry;
    logic                   accept;
    logic                   take;
    logic                   relay_valid;
    logic [STORED-1:0]      relay_data;
    logic                   wait_valid;
    logic                   wait_clk;
    logic [STORED-1:0]      record_waiting;

    // Relay beside the tile, two entries. Ready is held low in domain reset: the tile's own reset
    // comes a cycle later, and a record handed over in the first reset cycle would be dropped.
    assign rec_ready[t] = ~&entry_valid & rst_n;
    assign accept = rec_valid[t] & rec_ready[t];
    assign relay_valid = |entry_valid;
    assign relay_data = entry_data[read_entry];
    assign held[t] = entry_valid;

    always_ff @(posedge column_clk) begin
      if (!rst_n) begin
        entry_valid <= 2'b00;
        write_entry <= 1'b0;
        read_entry <= 1'b0;
      end else begin
        if (accept) begin
          entry_valid[write_entry] <= 1'b1;
          write_entry <= ~write_entry;
        end
        if (take) begin
          entry_valid[read_entry] <= 1'b0;
          read_entry <= ~read_entry;
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic              entry_clk;
      logic [STORED-1:0] record;

      clock_gate u_gate (
        .clk         (column_clk),
        .enable      ((accept & (write_entry == 1'(e))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        record <= rec_data[t][STORED-1:0];
      end

      assign entry_data[e] = record;
    end

    // Waiting slot. It takes the relay's oldest record when it is empty or granted, unless a
    // record of another tile that stays in the output register could then be sent after the slot
    // fills together with one more in the skid register and six more grants (section Record merge
    // and the bounded wait): never while the output register is stalled on another tile's record
    // and this tile or tile t + 1 is granted, or the skid register holds a record of either.
    logic vacant;
    logic fill_safe;

    assign vacant = relay_valid & (~wait_valid | grant[t]);
    assign fill_safe = ~(stalled & (barred[t] | (exposed[t] & (grant[t] | next_grant[t]))));
    assign take = vacant & fill_safe;

    always_ff @(posedge column_clk) begin
      if (!rst_n) begin
        wait_valid <= 1'b0;
      end else if (take) begin
        wait_valid <= 1'b1;
      end else if (grant[t]) begin
        wait_valid <= 1'b0;
      end
    end

    // The slot's data loads whenever it could fill, so that m_axis_tready reaches only the slot's
    // flag and the relay's state. A record loaded while the fill is held is loaded again later.
    clock_gate u_wait_gate (
      .clk         (column_clk),
      .enable      (vacant | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      record_waiting <= relay_data;
    end

    assign waiting[t] = wait_valid;
    assign wait_data[t] = record_waiting;
  end

  // The column's record by pick, onto the bus. The bus is kept, or synthesis merges the columns'
  // selects into one tree at the east end, and every waiting record crosses the spine on its own.
  (* keep *) logic [STORED-1:0] column_bus;

  assign column_bus = bus_in | (wait_data[0] & {STORED{pick[0]}}) | (wait_data[1] & {STORED{pick[1]}});
  assign bus_out = column_bus;

endmodule
