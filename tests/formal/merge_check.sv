module merge_check #(
  parameter int BOUND = 26,
  parameter bit INVARIANTS = 1,
  parameter bit READY_ALTERNATES = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       rec_valid,
  input logic [7:0][47:0] rec_data,
  input logic             m_axis_tready,
  input logic             watch,
  input logic [2:0]       watch_tile
);

  localparam int TILES = 8;

  logic [TILES-1:0] rec_ready;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;

  // mode func, with the reset pin released, so that the wait check runs whenever rst_n is high
  record_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_request_n (1'b1),
    .scan_en         (1'b0),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // reset in the first cycle, later at any time
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // m_axis_tready low in every second cycle, for a bad input only
  logic ready_before = 1'b0;

  always_ff @(posedge clk) begin
    ready_before <= m_axis_tready;
  end

  always_comb begin
    if (READY_ALTERNATES && started) begin
      assume (m_axis_tready != ready_before);
    end
  end

  // records of each tile taken and not yet sent; a reset drops them all
  logic [TILES-1:0]      accept;
  logic                  transfer;
  logic [2:0]            out_tile;
  logic [TILES-1:0][2:0] in_flight = '0;

  assign accept = rec_valid & rec_ready & {TILES{rst_n}};
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign out_tile = m_axis_tdata[50:48];

  // records of each tile taken, and moved into its waiting slot, since the last reset
  logic [TILES-1:0]      fill;
  logic [TILES-1:0][2:0] accepted = '0;
  logic [TILES-1:0][2:0] filled = '0;

  for (genvar t = 0; t < TILES; t++) begin : g_count
    logic sent;

    assign sent = transfer && out_tile == 3'(t);
    assign fill[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].take;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[t] <= '0;
        accepted[t] <= '0;
        filled[t] <= '0;
      end else begin
        in_flight[t] <= in_flight[t] + 3'(accept[t]) - 3'(sent);
        accepted[t] <= accepted[t] + 3'(accept[t]);
        filled[t] <= filled[t] + 3'(fill[t]);
      end
    end

    // two relay entries, the waiting slot, the output and the skid register
    always_comb begin
      if (started) begin
        capacity: assert (in_flight[t] <= 3'd5);
      end
    end

    // ready low in every cycle of domain reset, the first included
    always_comb begin
      if (!rst_n) begin
        ready_in_reset: assert (!rec_ready[t]);
      end
    end
  end

  // no record leaves that was not taken
  always_comb begin
    if (started && transfer) begin
      taken: assert (in_flight[out_tile] != 3'd0);
    end
  end

  // The watched record, chosen by the solver when it is taken, must leave after the records of
  // its tile in flight at that time, with its tile number and data, and at the latest in the
  // BOUND-th cycle with m_axis_tready high after the one it was taken in. From the cycle after
  // its slot takes it until it leaves, at most seven records of other tiles may be sent.
  logic        active = 1'b0;
  logic [2:0]  watched_tile;
  logic [41:0] watched_data;
  logic [2:0]  ahead;
  logic [7:0]  waited;
  logic [2:0]  number;
  logic        waiting;
  logic [3:0]  others_sent;
  logic        start;
  logic        leaves;
  logic        slot_taken;
  logic        other_sent;

  assign start = watch && !active && accept[watch_tile];
  assign leaves = active && transfer && out_tile == watched_tile;
  assign slot_taken = active && !waiting && fill[watched_tile] && filled[watched_tile] == number;
  assign other_sent = transfer && out_tile != watched_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      watched_tile <= watch_tile;
      watched_data <= rec_data[watch_tile][41:0];
      ahead <= in_flight[watch_tile] - 3'(transfer && out_tile == watch_tile);
      waited <= '0;
      number <= accepted[watch_tile];
      waiting <= 1'b0;
      others_sent <= '0;
    end else if (active) begin
      if (leaves) begin
        if (ahead == 3'd0) begin
          active <= 1'b0;
        end else begin
          ahead <= ahead - 3'd1;
        end
      end
      if (m_axis_tready && waited != 8'hff) begin
        waited <= waited + 8'd1;
      end
      if (slot_taken) begin
        waiting <= 1'b1;
      end
      if (waiting && other_sent && others_sent != 4'hf) begin
        others_sent <= others_sent + 4'd1;
      end
    end
  end

  always_comb begin
    if (started && active) begin
      still_in: assert (ahead < in_flight[watched_tile]);
      response: assert (waited < 8'(BOUND));
      if (waiting) begin
        sends_bound: assert (others_sent + 4'(other_sent) <= 4'd7);
      end
      if (leaves && ahead == 3'd0) begin
        record_equal: assert (m_axis_tdata == {13'd0, watched_tile, 6'd0, watched_data});
        last_equal: assert (m_axis_tlast == (watched_data[27:25] == 3'd7));
      end
    end
  end

  // a stalled output holds
  logic        stalled = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always_ff @(posedge clk) begin
    stalled <= m_axis_tvalid & ~m_axis_tready;
    held_data <= m_axis_tdata;
    held_last <= m_axis_tlast;
  end

  always_comb begin
    if (started && rst_n && stalled) begin
      valid_held: assert (m_axis_tvalid);
      data_held: assert (m_axis_tdata == held_data);
      last_held: assert (m_axis_tlast == held_last);
    end
  end

  // Strengthening assertions for the induction. A tile's records in flight lie, oldest first, in
  // the output register, the skid register, its waiting slot and its relay from the read entry on.
  logic [TILES-1:0][1:0]       entry_valid;
  logic [TILES-1:0]            read_entry;
  logic [TILES-1:0]            write_entry;
  logic [TILES-1:0][1:0][41:0] entry_record;
  logic [TILES-1:0]            wait_valid;
  logic [TILES-1:0][41:0]      wait_record;
  logic [TILES-1:0][3:0]       slot_passed;
  logic                        out_valid;
  logic                        skid_valid;
  logic [2:0]                  out_held_tile;
  logic [2:0]                  skid_tile;
  logic [41:0]                 out_record;
  logic [41:0]                 skid_record;
  logic [3:0]                  out_passed;
  logic [3:0]                  skid_passed;
  logic [7:0]                  priority_mask;

  for (genvar t = 0; t < TILES; t++) begin : g_state
    assign entry_valid[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].entry_valid;
    assign read_entry[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].read_entry;
    assign write_entry[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].write_entry;
    assign entry_record[t][0] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].g_entry[0].record;
    assign entry_record[t][1] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].g_entry[1].record;
    assign wait_valid[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].wait_valid;
    assign wait_record[t] = u_merge.g_column[t % 4].u_column.g_tile[t / 4].record_waiting;
  end

  assign slot_passed = u_merge.slot_passed;
  assign out_valid = u_merge.out_valid;
  assign skid_valid = u_merge.skid_valid;
  assign out_held_tile = ~u_merge.out_tile_n;
  assign skid_tile = u_merge.skid_tile;
  assign out_record = ~u_merge.out_record_n;
  assign skid_record = u_merge.skid_record;
  assign out_passed = u_merge.out_passed;
  assign skid_passed = u_merge.skid_passed;
  assign priority_mask = u_merge.priority_mask;

  // the tile the arbiter looks at first: the lowest bit of the mask, or tile 0
  logic [2:0] first;

  always_comb begin
    first = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (priority_mask[i]) begin
        first = 3'(i);
      end
    end
  end

  // A waiting record of tile t sees at most seven records of other tiles sent: those sent since
  // its slot filled, those in the output and skid registers, and one for each tile the arbiter
  // looks at before t.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_check
    logic [2:0] held;
    logic [2:0] order;
    logic [1:0] others_held;

    assign held = 3'(entry_valid[t][0]) + 3'(entry_valid[t][1]) + 3'(wait_valid[t])
      + 3'(out_valid && out_held_tile == 3'(t)) + 3'(skid_valid && skid_tile == 3'(t));
    assign order = 3'(t) - first;
    assign others_held = 2'(out_valid && out_held_tile != 3'(t)) + 2'(skid_valid && skid_tile != 3'(t));

    always_comb begin
      if (INVARIANTS && started) begin
        held_equal: assert (in_flight[t] == held);
        relay_order: assert (write_entry[t] == (read_entry[t] ^ (^entry_valid[t])));
        relay_head: assert (!(^entry_valid[t]) || entry_valid[t][read_entry[t]]);
        relay_filled: assert (accepted[t] - filled[t] == 3'(entry_valid[t][0]) + 3'(entry_valid[t][1]));
        passed_bound: assert (wait_valid[t] ? 5'(slot_passed[t]) + 5'(others_held) + 5'(order) <= 5'd7
          : slot_passed[t] == 4'd0);
      end
    end
  end

  // the watched record's place, and the cycles of m_axis_tready high it may still need
  typedef enum logic [2:0] {NOWHERE, OUTPUT, SKID, SLOT, RELAY} place_t;

  place_t      place;
  logic [2:0]  rest;
  logic [41:0] place_record;
  logic [3:0]  place_passed;
  logic [8:0]  remaining;
  logic [2:0]  lead;
  logic [4:0]  slot_wait;
  logic [4:0]  fill_wait;

  assign lead = watched_tile - first;
  assign slot_wait = 5'(lead) + 5'(skid_valid) + 5'd2;
  assign fill_wait = (skid_valid && (skid_tile == watched_tile
      || (skid_tile == watched_tile + 3'd1 && out_held_tile == skid_tile))) ? 5'd10
    : (skid_valid || first == watched_tile + 3'd1
      || (out_valid && out_held_tile != watched_tile && wait_valid[watched_tile + 3'd1])) ? 5'd9 : 5'd8;

  always_comb begin
    place = NOWHERE;
    place_record = '0;
    place_passed = '0;
    rest = ahead;
    if (out_valid && out_held_tile == watched_tile) begin
      if (rest == 3'd0) begin
        place = OUTPUT;
        place_record = out_record;
        place_passed = out_passed;
      end
      rest = rest - 3'd1;
    end
    if (place == NOWHERE && skid_valid && skid_tile == watched_tile) begin
      if (rest == 3'd0) begin
        place = SKID;
        place_record = skid_record;
        place_passed = skid_passed;
      end
      rest = rest - 3'd1;
    end
    if (place == NOWHERE && wait_valid[watched_tile]) begin
      if (rest == 3'd0) begin
        place = SLOT;
        place_record = wait_record[watched_tile];
        place_passed = slot_passed[watched_tile];
      end
      rest = rest - 3'd1;
    end
    if (place == NOWHERE && rest <= 3'd1) begin
      place = RELAY;
      place_record = entry_record[watched_tile][read_entry[watched_tile] ^ rest[0]];
    end
  end

  // A waiting record is granted before each slot from the first tile up to its own is granted
  // once more, and each cycle of m_axis_tready high then sends a record or fills the empty output
  // register once at most. A record in the relay needs 8 more for each record of its tile ahead
  // of it in the slot or relay. One behind an empty slot needs 8 to 10, the more while a full
  // skid register or a record of the next tile in the output register can still keep it out.
  always_comb begin
    case (place)
      OUTPUT: remaining = 9'd1;
      SKID: remaining = 9'd2;
      SLOT: remaining = 9'(slot_wait);
      RELAY: remaining = wait_valid[watched_tile] ? 9'(slot_wait) + 9'd8 * (9'(rest) + 9'd1)
        : 9'(fill_wait) + 9'd8 * 9'(rest);
      default: remaining = 9'd0;
    endcase
  end

  // the last grant is the record in the skid register, else the one in the output register
  always_comb begin
    if (INVARIANTS && started) begin
      skid_behind: assert (!skid_valid || out_valid);
      mask_closed: assert (((priority_mask << 1) & ~priority_mask) == 8'd0);
      out_last: assert (!out_valid || u_merge.out_last_n == (out_record[27:25] != 3'd7));
      skid_granted: assert (!skid_valid || first == skid_tile + 3'd1);
      out_granted: assert (skid_valid || !out_valid || first == out_held_tile + 3'd1);
      out_bound: assert (!out_valid || out_passed <= 4'd7);
      skid_bound: assert (!skid_valid || 5'(skid_passed) + 5'(out_held_tile != skid_tile) <= 5'd7);
      if (active) begin
        watched_in: assert (place != NOWHERE);
        watched_equal: assert (place_record == watched_data);
        watched_time: assert (9'(waited) + remaining <= 9'(BOUND));
        watched_waiting: assert (waiting == (place != RELAY));
        watched_number: assert (place != RELAY || number == filled[watched_tile] + rest);
        watched_passed: assert (others_sent == (place == RELAY ? 4'd0 : place_passed));
      end
    end
  end

  // reach: the watched record taken behind four of its tile, in the skid register, and leaving
  // in the last cycle that the bound allows, a stalled output, and the watched record leaving
  // after seven records of other tiles
  always_comb begin
    if (started && rst_n) begin
      order_reached: cover (active && ahead == 3'd4);
      skid_reached: cover (active && place == SKID);
      bound_reached: cover (leaves && ahead == 3'd0 && waited == 8'(BOUND - 1));
      stall_reached: cover (stalled && m_axis_tvalid);
      sends_reached: cover (leaves && ahead == 3'd0 && others_sent == 4'd7);
    end
  end

endmodule
