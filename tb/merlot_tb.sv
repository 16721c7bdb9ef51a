`timescale 1ns / 1ps

module merlot_tb;

  localparam int TILES = 8;
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 1 << 20;
  localparam int ERROR_LIMIT = 8;
  localparam int STUCK_CYCLES = 50000;
  localparam int TAIL_CYCLES = 400;
  localparam int STAGES = 7;
  localparam int EVIDENCE_DELAY = 32;
  localparam int WAIT_BOUND = 7;
  localparam int STALL_STRETCH = 400;
  localparam int STALL_RELEASE = 2000;

  localparam logic [3:0] ITEM_BEAT = 4'd0;
  localparam logic [3:0] ITEM_RESET = 4'd1;
  localparam logic [3:0] ITEM_GAP = 4'd2;
  localparam logic [3:0] ITEM_DRAIN = 4'd3;
  localparam logic [3:0] ITEM_READY_LOW = 4'd4;
  localparam logic [3:0] ITEM_END = 4'd15;

  typedef enum int {READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_STALL} ready_mode_t;

  typedef struct {
    bit packet_start;
    bit frame_open;
    bit image;
    bit row_start;
    int row;
    int frames;
    int frames_ended;
  } parser_t;

  logic clk = 1'b0;
  logic rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [2:0] s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  merlot_aoi dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;
  int period_ps;
  real high_ns;
  real low_ns;

  function automatic void setup_clock();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
  endfunction

  initial begin
    setup_clock();
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // case files
  logic [79:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] expected [EXPECTED_DEPTH];
  int tile_list [TILES][$];
  int tile_frame [TILES][$];
  int boundary_position [$];
  logic [1:0] boundary_info [$];
  int frame_rows [$];

  string test;
  string cases;
  string then_test;
  int seed;
  longint watchdog_limit;
  ready_mode_t ready_mode;
  bit idle_between_beats;

  // random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // failures
  int errors;
  string first_failure;

  function automatic void conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s), first: %s", errors, first_failure);
      $error("%s", first_failure);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    $display("ERROR %s", message);
    if (errors >= ERROR_LIMIT)
      conclude();
  endfunction

  // monitor state
  longint cycle;
  bit judged;
  bit reset_sampled_low;
  longint reset_low_edge;
  longint reset_high_edge;
  bit in_window;
  int resets_applied;
  int segment;
  int position [TILES];
  int segment_end [TILES];
  int end_records [TILES];
  int received;
  int extra_records;
  int dropped_records;
  bit held;
  logic [63:0] held_data;
  logic held_last;
  bit s_transfer;
  bit m_transfer;
  int stall_run;
  int ready_low_run;
  real domain_reset_end_ns;

  // bounded wait
  int frame_first_row [$];
  int stored_rows;
  longint row_event_cycle [$];
  int row_event_number [$];
  int rows_settled;
  bit wait_open [TILES];
  int wait_count [TILES];
  int max_wait;
  int wait_intervals;

  // driver state
  parser_t parser;
  bit ready_hold;
  bit ready_release;
  int ready_burst;
  int measure_frame;
  int measure_first_row;
  int measure_last_row;
  longint measure_start;
  longint measure_stop;
  real measure_start_ns;
  real measure_stop_ns;
  int measure_beats;
  bit measuring;

  function automatic int segment_first(int tile, int index);
    if (index == 0)
      return 0;
    return boundary_position[(index - 1) * TILES + tile];
  endfunction

  function automatic int segment_last(int tile, int index);
    if (index < boundary_info.size())
      return boundary_position[index * TILES + tile];
    return tile_list[tile].size();
  endfunction

  function automatic void start_segment();
    for (int tile = 0; tile < TILES; tile++) begin
      dropped_records += segment_end[tile] - position[tile];
      position[tile] = segment_first(tile, resets_applied);
      segment_end[tile] = segment_last(tile, resets_applied);
      end_records[tile] = 0;
      wait_open[tile] = 1'b0;
    end
    segment = resets_applied;
    held = 1'b0;
    stall_run = 0;
  endfunction

  function automatic string record_text(logic [63:0] data);
    return $sformatf("%016h (row %0d column %0d type %0d)", data, data[15:0], data[24:16], data[27:25]);
  endfunction

  // beat that wrote the record (a run record at the last pixel of its run)
  function automatic logic [6:0] source_group(logic [63:0] data);
    logic [8:0] column;

    column = data[24:16];
    if (data[27:25] == 3'd4 || data[27:25] == 3'd5)
      column = column + 9'(data[39:33]) - 9'd1;
    return column[8:2];
  endfunction

  // a record counts as waiting at the merge once its tile must have written it. records of one
  // beat are written together, and a row slot is freed only when every feeder has sent it, so a
  // row taken on s_axis means that every tile has processed the rows four places before it, or
  // is stalled with records queued.
  function automatic bit produced(int tile, int index);
    logic [63:0] data;
    logic [63:0] previous;
    int frame;
    int need;

    data = expected[tile_list[tile][index]][63:0];
    frame = tile_frame[tile][index];
    if (index > 0) begin
      previous = expected[tile_list[tile][index - 1]][63:0];
      if (tile_frame[tile][index - 1] == frame && previous[27:25] != 3'd7 && data[27:25] != 3'd7 &&
          previous[15:0] == data[15:0] && source_group(previous) == source_group(data))
        return 1'b1;
    end
    if (frame >= frame_first_row.size())
      return 1'b0;
    if (data[27:25] == 3'd7)
      need = frame_first_row[frame] + int'(data[15:0]) + 4;
    else
      need = frame_first_row[frame] + int'(data[15:0]) + STAGES + 6;
    return rows_settled > need;
  endfunction

  // record check
  function automatic void take_record(logic [63:0] data, logic last);
    int tile;
    logic [2:0] kind;
    logic [63:0] want;

    tile = int'(data[50:48]);
    kind = data[27:25];
    received++;
    if (data[63:51] != 13'd0)
      fail($sformatf("cycle %0d: record %016h has bits 63:51 set", cycle, data));
    if (last != (kind == 3'd7))
      fail($sformatf("cycle %0d: m_axis_tlast %0d with record type %0d", cycle, last, kind));
    if (kind == 3'd7 && (data[39:36] == 4'd0 || data[39:36] > 4'(STAGES)))
      fail($sformatf("cycle %0d: tile %0d end-of-frame record %016h with pass count %0d", cycle, tile, data,
                     data[39:36]));

    if (position[tile] < segment_end[tile]) begin
      want = expected[tile_list[tile][position[tile]]][63:0];
      if (data != want && want[27:25] == 3'd7 && data[39:36] != want[39:36])
        fail($sformatf("cycle %0d: tile %0d end-of-frame record of frame %0d in segment %0d: pass count %0d, expected %0d (%s)",
                       cycle, tile, tile_frame[tile][position[tile]], segment, data[39:36], want[39:36],
                       record_text(data)));
      else if (data != want)
        fail($sformatf("cycle %0d: tile %0d record %0d of segment %0d: expected %s, got %s",
                       cycle, tile, position[tile] - segment_first(tile, segment), segment,
                       record_text(want), record_text(data)));
      position[tile]++;
      if (want[27:25] == 3'd7)
        end_records[tile]++;
    end else if (segment < boundary_info.size() && boundary_info[segment][1] &&
                 data[41] == boundary_info[segment][0] && kind != 3'd7) begin
      extra_records++;
    end else begin
      fail($sformatf("cycle %0d: tile %0d sent unexpected record %s", cycle, tile, record_text(data)));
    end

    // wait of other tiles between two records of one tile
    for (int other = 0; other < TILES; other++) begin
      if (other != tile) begin
        if (wait_open[other])
          wait_count[other]++;
      end
    end
    if (wait_open[tile]) begin
      wait_intervals++;
      if (wait_count[tile] > max_wait)
        max_wait = wait_count[tile];
      if (wait_count[tile] > WAIT_BOUND)
        fail($sformatf("cycle %0d: tile %0d waited for %0d records of other tiles", cycle, tile, wait_count[tile]));
    end
    wait_open[tile] = all_outstanding() && position[tile] < segment_end[tile] && produced(tile, position[tile]);
    wait_count[tile] = 0;
  endfunction

  function automatic bit all_outstanding();
    for (int tile = 0; tile < TILES; tile++)
      if (position[tile] >= segment_end[tile])
        return 1'b0;
    return 1'b1;
  endfunction

  // port checks at every rising edge
  function automatic void observe();
    s_transfer = s_axis_tvalid && s_axis_tready;
    m_transfer = m_axis_tvalid && m_axis_tready;
    ready_low_run = m_axis_tready ? 0 : ready_low_run + 1;

    if (!rst_n && !reset_sampled_low) begin
      reset_sampled_low = 1'b1;
      reset_low_edge = cycle;
    end else if (rst_n && reset_sampled_low) begin
      reset_sampled_low = 1'b0;
      reset_high_edge = cycle;
    end
    in_window = reset_sampled_low ? (cycle >= reset_low_edge + 2) : (cycle <= reset_high_edge + 1);
    if (reset_sampled_low && cycle == reset_low_edge + 2) begin
      judged = 1'b1;
      start_segment();
    end
    if (!judged)
      return;

    // domain reset
    if (in_window) begin
      if (s_axis_tready)
        fail($sformatf("cycle %0d: s_axis_tready high %0d edges after rst_n fell%s", cycle,
                       cycle - reset_low_edge, s_transfer ? string'(", beat taken") : string'("")));
      if (m_axis_tvalid)
        fail($sformatf("cycle %0d: m_axis_tvalid high %0d edges after rst_n fell%s", cycle,
                       cycle - reset_low_edge, m_transfer ? string'(", record sent") : string'("")));
      held = 1'b0;
      stall_run = 0;
      return;
    end
    if (cycle == reset_high_edge + 2 && !s_axis_tready)
      fail($sformatf("cycle %0d: s_axis_tready low in the first cycle after reset", cycle));

    // output handshake rules
    if (held) begin
      if (!m_axis_tvalid)
        fail($sformatf("cycle %0d: m_axis_tvalid fell without a transfer", cycle));
      else if (m_axis_tdata != held_data || m_axis_tlast != held_last)
        fail($sformatf("cycle %0d: m_axis data changed from %016h to %016h while stalled", cycle,
                       held_data, m_axis_tdata));
    end
    held = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    stall_run = (s_axis_tvalid && !s_axis_tready) ? stall_run + 1 : 0;
    while (row_event_cycle.size() > 0 && row_event_cycle[0] + EVIDENCE_DELAY <= cycle) begin
      rows_settled = row_event_number[0] + 1;
      void'(row_event_cycle.pop_front());
      void'(row_event_number.pop_front());
    end
    if (!all_outstanding())
      for (int tile = 0; tile < TILES; tile++)
        wait_open[tile] = 1'b0;

    if (m_transfer)
      take_record(m_axis_tdata, m_axis_tlast);
  endfunction

  function automatic logic next_ready();
    if (ready_burst > 0) begin
      ready_burst--;
      return 1'b0;
    end
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_TOGGLE: return random32() >= 32'h8000_0000;
      READY_STALL: begin
        if (ready_hold && stall_run > STALL_RELEASE)
          ready_release = 1'b1;
        if (ready_hold && !ready_release)
          return 1'b0;
      end
      default: ;
    endcase
    if (random_below(1024) == 0)
      ready_burst = 16 + random_below(200);
    return random_below(4) != 0;
  endfunction

  // inputs change in the middle of the high phase and ports are sampled at the falling edge, so
  // no bench process runs at a rising edge and the order of processes there cannot matter
  task automatic step();
    if (cycle == 0)
      #(low_ns / 2.0);
    else
      @(negedge clk);
    cycle++;
    observe();
    if (s_transfer)
      ready_release = 1'b0;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      conclude();
    end
    @(posedge clk);
    #(high_ns / 2.0);
    if (!reset_sampled_low && cycle == reset_high_edge + 1)
      domain_reset_end_ns = $realtime;
    m_axis_tready = next_ready();
  endtask

  // stimulus parsing
  function automatic void parse_reset(inout parser_t state);
    state.packet_start = 1'b1;
    state.frame_open = 1'b0;
    state.image = 1'b0;
    state.frames_ended = 0;
  endfunction

  function automatic void parse_beat(inout parser_t state, input logic [79:0] item);
    state.row_start = 1'b0;
    if (state.packet_start) begin
      state.image = 1'b0;
      if (!item[73]) begin
        if (item[74]) begin
          if (state.frame_open)
            state.frames_ended++;
          state.frame_open = 1'b1;
          state.row = 0;
          state.frames++;
          state.image = 1'b1;
        end else if (state.frame_open) begin
          state.row++;
          state.image = 1'b1;
        end
        state.row_start = state.image;
        if (state.image && item[75]) begin
          state.frame_open = 1'b0;
          state.frames_ended++;
        end
      end
    end
    state.packet_start = item[72];
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // A second case runs after the first has drained and the block has been reset, so that no record
  // of the first is dropped at the reset.
  task automatic append_case(string name);
    string stimulus_path;
    string expected_path;
    int stimulus_end;
    int expected_end;

    stimulus_path = {cases, "/", name, ".stim.hex"};
    expected_path = {cases, "/", name, ".exp.hex"};
    if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
      fail($sformatf("missing case files %s or %s", stimulus_path, expected_path));
      conclude();
    end
    stimulus_end = 0;
    while (stimulus[stimulus_end][79:76] != ITEM_END && stimulus_end < STIMULUS_DEPTH - 2)
      stimulus_end++;
    expected_end = 0;
    while (expected[expected_end][67:64] != ITEM_END && expected_end < EXPECTED_DEPTH - 1)
      expected_end++;
    stimulus[stimulus_end] = {ITEM_DRAIN, 76'd0};
    stimulus[stimulus_end + 1] = {ITEM_RESET, 60'd0, 16'd8};
    expected[expected_end] = {4'd1, 64'd0};
    $readmemh(stimulus_path, stimulus, stimulus_end + 2);
    $readmemh(expected_path, expected, expected_end + 1);
  endtask

  task automatic load_cases();
    string stimulus_path;
    string expected_path;
    parser_t scan;
    longint budget;
    int index;
    int resets;
    int beats;
    int rows;
    int owner;
    int frames [TILES];

    stimulus_path = {cases, "/", test, ".stim.hex"};
    expected_path = {cases, "/", test, ".exp.hex"};
    if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
      fail($sformatf("missing case files %s or %s", stimulus_path, expected_path));
      conclude();
    end
    foreach (stimulus[i])
      stimulus[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    if (then_test != "")
      append_case(then_test);

    // expected records per tile, reset boundaries
    for (int tile = 0; tile < TILES; tile++)
      frames[tile] = 0;
    index = 0;
    while (expected[index][67:64] != ITEM_END) begin
      case (expected[index][67:64])
        4'd0: begin
          owner = int'(expected[index][50:48]);
          tile_list[owner].push_back(index);
          tile_frame[owner].push_back(frames[owner]);
          if (expected[index][27:25] == 3'd7)
            frames[owner]++;
        end
        4'd1: begin
          boundary_info.push_back(expected[index][1:0]);
          for (int tile = 0; tile < TILES; tile++) begin
            boundary_position.push_back(tile_list[tile].size());
            frames[tile] = 0;
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown kind %0d", expected_path, index, expected[index][67:64]));
          conclude();
        end
      endcase
      index++;
      if (index == EXPECTED_DEPTH) begin
        fail($sformatf("%s has no end item", expected_path));
        conclude();
      end
    end

    // stimulus sizes and frame lengths
    budget = 20000 + 16 * longint'(index);
    resets = 0;
    beats = 0;
    rows = 0;
    index = 0;
    parse_reset(scan);
    scan.frames = 0;
    while (stimulus[index][79:76] != ITEM_END) begin
      case (stimulus[index][79:76])
        ITEM_BEAT: begin
          parse_beat(scan, stimulus[index]);
          beats++;
          if (scan.row_start)
            rows++;
          if (scan.row_start && scan.row == 0)
            frame_rows.push_back(1);
          else if (scan.row_start)
            frame_rows[scan.frames - 1] = scan.row + 1;
        end
        ITEM_RESET: begin
          if (stimulus[index][15:0] < 16'd8) begin
            fail($sformatf("%s line %0d: reset of %0d cycles, at least 8 are needed", stimulus_path, index,
                           stimulus[index][15:0]));
            conclude();
          end
          parse_reset(scan);
          resets++;
          budget += longint'(stimulus[index][15:0]) + STALL_STRETCH + STALL_RELEASE;
        end
        ITEM_GAP, ITEM_READY_LOW: budget += longint'(stimulus[index][31:0]);
        ITEM_DRAIN: budget += STUCK_CYCLES;
        default: begin
          fail($sformatf("%s line %0d: unknown kind %0d", stimulus_path, index, stimulus[index][79:76]));
          conclude();
        end
      endcase
      index++;
      if (index == STIMULUS_DEPTH) begin
        fail($sformatf("%s has no end item", stimulus_path));
        conclude();
      end
    end
    if (resets != boundary_info.size()) begin
      fail($sformatf("case files disagree: %0d resets in the stimulus, %0d reset boundaries expected", resets,
                     boundary_info.size()));
      conclude();
    end
    // a row takes 20 cycles in the tiles however few beats it has
    budget += 16 * longint'(beats) + 24 * longint'(rows) + 400 * longint'(scan.frames);
    if (!$value$plusargs("watchdog=%d", watchdog_limit))
      watchdog_limit = budget;

    // throughput window in the first frame of 8 rows or more
    measure_frame = -1;
    foreach (frame_rows[frame]) begin
      if (measure_frame < 0 && frame_rows[frame] >= 8) begin
        measure_frame = frame + 1;
        measure_first_row = frame_rows[frame] > 48 ? 16 : frame_rows[frame] / 4;
        measure_last_row = frame_rows[frame] > 48 ? 48 : frame_rows[frame] - 1;
      end
    end
    $display("case %s: %0d beats, %0d resets, %0d frames, %0d expected records", test, beats, resets,
             scan.frames, tile_list[0].size() + tile_list[1].size() + tile_list[2].size() + tile_list[3].size() +
             tile_list[4].size() + tile_list[5].size() + tile_list[6].size() + tile_list[7].size());
  endtask

  // stimulus driver
  task automatic present_junk();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {random32(), random32()};
    s_axis_tuser = 3'd0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_beat(logic [79:0] item, bit first);
    int waited;

    if (!first && idle_between_beats && random_below(4) == 0) begin
      s_axis_tvalid = 1'b0;
      repeat (1 + random_below(3))
        step();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = item[63:0];
    s_axis_tuser = item[75:73];
    s_axis_tlast = item[72];
    waited = 0;
    do begin
      step();
      waited++;
      if (!s_transfer && waited == 1 && first)
        fail($sformatf("cycle %0d: beat not accepted in the first cycle after reset", cycle));
      if (waited > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: beat waited %0d cycles on s_axis", cycle, waited));
        conclude();
      end
    end while (!s_transfer);
    s_axis_tvalid = 1'b0;

    // throughput window
    parse_beat(parser, item);
    if (parser.row_start && parser.frames == measure_frame) begin
      if (parser.row == measure_first_row) begin
        measuring = 1'b1;
        measure_start = cycle;
        measure_start_ns = $realtime;
        measure_beats = 0;
      end
      if (parser.row == measure_last_row && measuring) begin
        measuring = 1'b0;
        measure_stop = cycle;
        measure_stop_ns = $realtime;
      end
    end
    if (measuring && parser.image)
      measure_beats++;

    // input progress for the bounded wait
    if (parser.row_start) begin
      if (parser.row == 0)
        frame_first_row.push_back(stored_rows);
      row_event_cycle.push_back(cycle);
      row_event_number.push_back(stored_rows);
      stored_rows++;
    end
  endtask

  task automatic apply_reset(int length);
    if (ready_mode == READY_STALL) begin
      ready_hold = 1'b1;
      s_axis_tvalid = 1'b0;
      while (ready_low_run < STALL_STRETCH)
        step();
    end
    resets_applied++;
    frame_first_row.delete();
    row_event_cycle.delete();
    row_event_number.delete();
    stored_rows = 0;
    rows_settled = 0;
    rst_n = 1'b0;
    present_junk();
    repeat (length) begin
      step();
      if (s_transfer)
        present_junk();
    end
    rst_n = 1'b1;
    repeat (2)
      step();
    parse_reset(parser);
    measuring = 1'b0;
    ready_hold = 1'b0;
  endtask

  function automatic bit drained();
    for (int tile = 0; tile < TILES; tile++)
      if (end_records[tile] < parser.frames_ended)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    int idle;
    int available;

    s_axis_tvalid = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      available = 0;
      for (int index = segment_first(tile, segment); index < segment_end[tile]; index++)
        if (expected[tile_list[tile][index]][27:25] == 3'd7)
          available++;
      if (available < parser.frames_ended) begin
        fail($sformatf("case files disagree: drain after %0d frames, tile %0d has %0d end-of-frame records",
                       parser.frames_ended, tile, available));
        conclude();
      end
    end
    idle = 0;
    while (!drained()) begin
      step();
      idle = m_transfer ? 0 : idle + 1;
      if (idle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: drain timed out", cycle));
        conclude();
      end
    end
  endtask

  function automatic void report_outstanding();
    for (int tile = 0; tile < TILES; tile++)
      if (position[tile] < segment_end[tile])
        $display("  tile %0d: %0d records outstanding, next %s", tile, segment_end[tile] - position[tile],
                 record_text(expected[tile_list[tile][position[tile]]][63:0]));
  endfunction

  function automatic void report_pass_changes();
    if (frame_order::margin >= 0)
      $display("frame order: smallest margin %0d advances from the record's write to the next first row",
               frame_order::margin);
    $display("frame order: pass count changes %0d up, %0d down, of which %0d truncated, %0d with the strip stalled, %0d with rec_valid held",
             frame_order::rising, frame_order::falling, frame_order::truncated, frame_order::stalled, frame_order::held);
  endfunction

  function automatic void report_frame_order();
    int ended;

    ended = 0;
    for (int tile = 0; tile < TILES; tile++)
      ended += end_records[tile];
    if (frame_order::tiles == 0) begin
      $display("frame order: not checked, no checker is bound to the tile's queue in this build");
      return;
    end
    $display("frame order: %0d of %0d tiles checked, %0d end-of-frame records written before the next first row",
             frame_order::tiles, TILES, frame_order::frames);
    report_pass_changes();
    if (frame_order::failures > 0)
      fail($sformatf("frame order: %0d failure(s)", frame_order::failures));
    else if (frame_order::frames == 0 && ended > 0)
      fail("frame order: no end-of-frame record was seen by the tiles' checkers");
  endfunction

  task automatic finish_run();
    int idle;
    bit pending;
    real pixels_per_cycle;
    longint pixels;

    s_axis_tvalid = 1'b0;
    ready_hold = 1'b0;
    idle = 0;
    do begin
      pending = 1'b0;
      for (int tile = 0; tile < TILES; tile++)
        if (position[tile] < segment_end[tile])
          pending = 1'b1;
      if (pending) begin
        step();
        idle = m_transfer ? 0 : idle + 1;
        if (idle > STUCK_CYCLES) begin
          fail($sformatf("cycle %0d: no record for %0d cycles, still outstanding:", cycle, idle));
          report_outstanding();
          conclude();
        end
      end
    end while (pending);
    repeat (TAIL_CYCLES)
      step();

    $display("records: %0d received, %0d beyond the listed ones before a reset, %0d dropped at resets", received,
             extra_records, dropped_records);
    $display("FIGURE cycles %0d", cycle);

    $display("bounded wait: largest %0d over %0d backlogged intervals", max_wait, wait_intervals);
    if (test == "backlog") begin
      $display("FIGURE max_wait %0d", max_wait);
      if (max_wait != WAIT_BOUND)
        fail($sformatf("largest wait %0d over %0d backlogged intervals, expected exactly %0d", max_wait,
                       wait_intervals, WAIT_BOUND));
    end

    if (test == "workload") begin
      if (measure_stop == 0) begin
        fail("no throughput window: the workload has no frame of 8 rows or more");
      end else begin
        pixels = 64 * longint'(measure_beats);
        pixels_per_cycle = real'(pixels) / real'(measure_stop - measure_start);
        $display("throughput rows %0d to %0d: %0d pixels in %0d cycles", measure_first_row, measure_last_row, pixels,
                 measure_stop - measure_start);
        $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
        $display("FIGURE workload_from_ns %0.3f", measure_start_ns);
        $display("FIGURE workload_to_ns %0.3f", measure_stop_ns);
        if (pixels * 10 < 256 * (measure_stop - measure_start))
          fail($sformatf("throughput %0.4f pixels per cycle, below 25.6", pixels_per_cycle));
      end
    end

    if (test == "idle") begin
      $display("FIGURE idle_from_ns %0.3f", domain_reset_end_ns);
      $display("FIGURE idle_to_ns %0.3f", $realtime);
    end
    report_frame_order();
    conclude();
  endtask

  // run
  initial begin
    logic [79:0] item;
    int index;
    int initial_reset;
    bit first;

    setup_clock();
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 3'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    errors = 0;
    first_failure = "";
    cycle = 0;
    judged = 1'b0;
    reset_sampled_low = 1'b0;
    reset_low_edge = -8;
    reset_high_edge = -8;
    in_window = 1'b0;
    resets_applied = 0;
    segment = 0;
    received = 0;
    extra_records = 0;
    dropped_records = 0;
    held = 1'b0;
    held_data = 64'd0;
    held_last = 1'b0;
    s_transfer = 1'b0;
    m_transfer = 1'b0;
    stall_run = 0;
    ready_low_run = 0;
    domain_reset_end_ns = 0.0;
    stored_rows = 0;
    rows_settled = 0;
    max_wait = 0;
    wait_intervals = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      position[tile] = 0;
      segment_end[tile] = 0;
      end_records[tile] = 0;
      wait_open[tile] = 1'b0;
      wait_count[tile] = 0;
    end
    ready_hold = 1'b0;
    ready_release = 1'b0;
    ready_burst = 0;
    measuring = 1'b0;
    measure_start = 0;
    measure_stop = 0;
    measure_start_ns = 0.0;
    measure_stop_ns = 0.0;
    measure_beats = 0;
    parse_reset(parser);
    parser.frames = 0;
    parser.row = 0;
    parser.row_start = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "";
      fail("no +test=NAME given");
      conclude();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("then=%s", then_test))
      then_test = "";
    random_state = {32'h9e37_79b9, seed[31:0]};
    foreach (test[i])
      random_state = (random_state ^ 64'(test[i])) * 64'h0000_0100_0000_01b3;
    if (random_state == 64'd0)
      random_state = 64'd1;

    case (test)
      "workload", "idle": ready_mode = READY_ALWAYS;
      "backlog": ready_mode = READY_TOGGLE;
      "reset_stall": ready_mode = READY_STALL;
      default: ready_mode = READY_RANDOM;
    endcase
    idle_between_beats = !(test == "workload" || test == "idle");
    ready_hold = (ready_mode == READY_STALL);

    load_cases();

    // power-on reset
    initial_reset = 8 + random_below(8);
    repeat (initial_reset)
      step();
    rst_n = 1'b1;
    repeat (2)
      step();

    index = 0;
    first = 1'b1;
    forever begin
      item = stimulus[index];
      case (item[79:76])
        ITEM_BEAT: send_beat(item, first);
        ITEM_RESET: apply_reset(int'(item[15:0]));
        ITEM_GAP: begin
          s_axis_tvalid = 1'b0;
          repeat (item[31:0])
            step();
        end
        ITEM_DRAIN: drain();
        ITEM_READY_LOW: ready_burst = int'(item[31:0]);
        default: break;
      endcase
      first = (item[79:76] == ITEM_RESET);
      index++;
    end
    finish_run();
  end

endmodule
