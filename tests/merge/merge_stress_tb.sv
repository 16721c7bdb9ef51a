// Random records into the merge alone, with per-tile offer rates and m_axis_tready patterns chosen
// by the seed: every record must leave in order within BOUND cycles of m_axis_tready high after it
// was taken, and the merge's own assertions count the records of other tiles sent while one waits.
module merge_stress_tb;
  localparam int TILES = 8;
  localparam int CYCLES = 200000;
  localparam int BOUND = 40;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [TILES-1:0]       rec_valid = '0;
  logic [TILES-1:0]       rec_ready;
  logic [TILES-1:0][47:0] rec_data = '0;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready = 1'b0;

  record_merge dut (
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

  always #5 clk = ~clk;

  int unsigned seed;
  int          pattern;
  int          ready_rate;
  int          offer_rate [TILES];
  int          cycle = 0;
  int          ready_cycles = 0;
  int          sent = 0;
  int          worst = 0;
  int          taken_at [TILES][$];
  logic [41:0] taken_data [TILES][$];

  // Seeds 0 and 1 mod 5 draw every rate, 2 streams one tile beside light ones, 3 streams all,
  // and 4 streams one tile with only the tile before it offering now and then.
  initial begin
    int unsigned draw;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    draw = $urandom(seed);
    pattern = seed % 4;
    ready_rate = $urandom_range(100, 20);
    for (int i = 0; i < TILES; i++) begin
      case (seed % 5)
        2: offer_rate[i] = (i == seed / 5 % TILES) ? 100 : 3;
        3: offer_rate[i] = 100;
        4: offer_rate[i] = (i == seed / 5 % TILES) ? 100 : (i == (seed / 5 + TILES - 1) % TILES) ? 2 : 0;
        default: offer_rate[i] = $urandom_range(100, 0);
      endcase
    end
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    rst_n <= cycle >= 3;
    for (int i = 0; i < TILES; i++) begin
      if (!rec_valid[i] || rec_ready[i]) begin
        rec_valid[i] <= $urandom_range(99, 0) < offer_rate[i];
        rec_data[i] <= {6'd0, 42'({$urandom, $urandom})};
      end
    end
    case (pattern)
      0: m_axis_tready <= $urandom_range(99, 0) < ready_rate;
      1: m_axis_tready <= cycle % 2 == 1;
      2: m_axis_tready <= cycle % 25 >= 10;
      default: m_axis_tready <= cycle / 3 % 2 == 0 || $urandom_range(9, 0) == 0;
    endcase
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int i = 0; i < TILES; i++) begin
        if (rec_valid[i] && rec_ready[i]) begin
          taken_at[i].push_back(ready_cycles);
          taken_data[i].push_back(rec_data[i][41:0]);
        end
      end

      if (m_axis_tvalid && m_axis_tready) begin
        int tile;
        int waited;
        tile = int'(m_axis_tdata[50:48]);
        if (taken_at[tile].size() == 0) begin
          $display("MERGE STRESS FAIL seed %0d: a record of tile %0d leaves that was not taken", seed, tile);
          $finish;
        end
        if (m_axis_tdata != {13'd0, 3'(tile), 6'd0, taken_data[tile][0]}) begin
          $display("MERGE STRESS FAIL seed %0d: tile %0d's record leaves out of order or changed", seed, tile);
          $finish;
        end
        waited = ready_cycles - taken_at[tile][0];
        void'(taken_at[tile].pop_front());
        void'(taken_data[tile].pop_front());
        worst = waited > worst ? waited : worst;
        sent++;
      end

      for (int i = 0; i < TILES; i++) begin
        if (taken_at[i].size() > 0 && ready_cycles - taken_at[i][0] > BOUND) begin
          $display("MERGE STRESS FAIL seed %0d: a record of tile %0d waits %0d cycles of m_axis_tready high",
            seed, i, ready_cycles - taken_at[i][0]);
          $finish;
        end
      end

      if (m_axis_tready) begin
        ready_cycles <= ready_cycles + 1;
      end
    end

    if (cycle == CYCLES) begin
      $display("MERGE STRESS PASS seed %0d: %0d records, longest wait %0d cycles of m_axis_tready high", seed, sent, worst);
      $finish;
    end
  end
endmodule
