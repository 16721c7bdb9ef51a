`timescale 1ns / 1ps

module thin_tile_tb;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int EXPECTED_DEPTH = 1 << 16;
  localparam int ERROR_LIMIT = 8;
  localparam int BEATS = 20;
  localparam int STUCK_CYCLES = 20000;
  localparam int STALL_CYCLES = 64;
  localparam int TAIL_CYCLES = 200;
  localparam int QUEUE_ROOM = 8;
  localparam int STAGES = 7;

  localparam logic [3:0] ITEM_ROW = 4'd0;
  localparam logic [3:0] ITEM_RESET = 4'd1;
  localparam logic [3:0] ITEM_GAP = 4'd2;
  localparam logic [3:0] ITEM_HOLD = 4'd3;
  localparam logic [3:0] ITEM_PAUSE = 4'd4;
  localparam logic [3:0] ITEM_END = 4'd15;

  typedef enum int {FLOW, HOLD, RELEASE} ready_state_t;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        strip_valid;
  logic        strip_ready;
  logic [3:0]  strip_pixels;
  logic        strip_sof;
  logic        strip_eof;
  logic        strip_flush;
  logic        strip_trunc;
  logic [7:0]  strip_short_rows;
  logic [7:0]  strip_long_rows;
  logic [4:0]  cfg_min_width;
  logic [3:0]  cfg_pass_count;
  logic [8:0]  cfg_col_base;
  logic        rec_valid;
  logic        rec_ready;
  logic [47:0] rec_data;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  thin_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .strip_valid      (strip_valid),
    .strip_ready      (strip_ready),
    .strip_pixels     (strip_pixels),
    .strip_sof        (strip_sof),
    .strip_eof        (strip_eof),
    .strip_flush      (strip_flush),
    .strip_trunc      (strip_trunc),
    .strip_short_rows (strip_short_rows),
    .strip_long_rows  (strip_long_rows),
    .cfg_min_width    (cfg_min_width),
    .cfg_pass_count   (cfg_pass_count),
    .cfg_col_base     (cfg_col_base),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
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
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [51:0]  expected [EXPECTED_DEPTH];
  int boundary [$];
  int expected_count;

  string test;
  string cases;
  int seed;
  bit ready_always;
  bit idle_beats;
  longint watchdog_limit;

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
  int position;
  int segment_end;
  int segment;
  int received;
  int dropped;
  int frames_sent;
  int end_records;
  bit held;
  logic [47:0] held_data;
  bit in_reset;
  bit strip_transfer;
  bit rec_transfer;
  ready_state_t ready_state;
  int released;
  int release_target;
  int stall_run;
  int stalls_checked;
  int pause_left;

  function automatic string record_text(logic [47:0] data);
    return $sformatf("%012h (row %0d column %0d type %0d)", data, data[15:0], data[24:16], data[27:25]);
  endfunction

  function automatic void start_segment(int index);
    segment = index;
    position = (index == 0) ? 0 : boundary[index - 1];
    segment_end = (index < boundary.size()) ? boundary[index] : expected_count;
    end_records = 0;
    frames_sent = 0;
  endfunction

  function automatic void take_record(logic [47:0] data);
    logic [47:0] want;

    received++;
    if (position >= segment_end) begin
      fail($sformatf("cycle %0d: unexpected record %s", cycle, record_text(data)));
      return;
    end
    want = expected[position][47:0];
    if (data[27:25] == 3'd7 && (data[39:36] == 4'd0 || data[39:36] > 4'(STAGES)))
      fail($sformatf("cycle %0d: end-of-frame record %012h with pass count %0d", cycle, data, data[39:36]));
    if (data !== want && want[27:25] == 3'd7 && data[39:36] !== want[39:36])
      fail($sformatf("cycle %0d: end-of-frame record %0d of segment %0d: pass count %0d, expected %0d (%s)", cycle,
                     end_records, segment, data[39:36], want[39:36], record_text(data)));
    else if (data !== want)
      fail($sformatf("cycle %0d: record %0d of segment %0d: expected %s, got %s", cycle,
                     position - ((segment == 0) ? 0 : boundary[segment - 1]), segment, record_text(want),
                     record_text(data)));
    if (want[27:25] == 3'd7)
      end_records++;
    position++;
  endfunction

  // port checks at every falling edge
  function automatic void observe();
    strip_transfer = strip_valid && strip_ready;
    rec_transfer = rec_valid && rec_ready;

    if (in_reset) begin
      if (strip_ready)
        fail($sformatf("cycle %0d: strip_ready high with rst_n low", cycle));
      if (rec_valid)
        fail($sformatf("cycle %0d: rec_valid high with rst_n low", cycle));
      held = 1'b0;
      return;
    end

    if (held) begin
      if (!rec_valid)
        fail($sformatf("cycle %0d: rec_valid fell without a transfer", cycle));
      else if (rec_data !== held_data)
        fail($sformatf("cycle %0d: rec_data changed from %012h to %012h while stalled", cycle, held_data,
                       rec_data));
    end
    held = rec_valid && !rec_ready;
    held_data = rec_data;

    if (rec_transfer)
      take_record(rec_data);
  endfunction

  function automatic logic next_ready();
    case (ready_state)
      HOLD: return 1'b0;
      RELEASE: return 1'b1;
      default: ;
    endcase
    if (pause_left > 0) begin
      pause_left--;
      return 1'b0;
    end
    if (ready_always)
      return 1'b1;
    return random_below(4) != 0;
  endfunction

  // inputs change in the middle of the high phase, ports are sampled at the falling edge
  task automatic step();
    @(negedge clk);
    cycle++;
    observe();
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      conclude();
    end
    @(posedge clk);
    #(high_ns / 2.0);
    rec_ready = next_ready();
  endtask

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string stimulus_path;
    string expected_path;
    int index;
    int resets;
    longint budget;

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

    index = 0;
    while (expected[index][51:48] != 4'd15) begin
      if (expected[index][51:48] == 4'd1) begin
        boundary.push_back(index);
        for (int later = index; later < EXPECTED_DEPTH - 1; later++)
          expected[later] = expected[later + 1];
      end else if (expected[index][51:48] == 4'd0) begin
        index++;
      end else begin
        fail($sformatf("%s line %0d: unknown kind %0d", expected_path, index, expected[index][51:48]));
        conclude();
      end
      if (index == EXPECTED_DEPTH - 1) begin
        fail($sformatf("%s has no end item", expected_path));
        conclude();
      end
    end
    expected_count = index;

    budget = 20000 + 64 * longint'(expected_count);
    resets = 0;
    index = 0;
    while (stimulus[index][127:124] != ITEM_END) begin
      case (stimulus[index][127:124])
        ITEM_ROW: budget += 4 * BEATS;
        ITEM_RESET: begin
          if (stimulus[index][15:0] < 16'd1) begin
            fail($sformatf("%s line %0d: reset of no cycles", stimulus_path, index));
            conclude();
          end
          resets++;
          budget += longint'(stimulus[index][15:0]);
        end
        ITEM_GAP, ITEM_PAUSE: budget += longint'(stimulus[index][31:0]);
        ITEM_HOLD: budget += STUCK_CYCLES;
        default: begin
          fail($sformatf("%s line %0d: unknown kind %0d", stimulus_path, index, stimulus[index][127:124]));
          conclude();
        end
      endcase
      index++;
      if (index == STIMULUS_DEPTH) begin
        fail($sformatf("%s has no end item", stimulus_path));
        conclude();
      end
    end
    if (resets != boundary.size()) begin
      fail($sformatf("case files disagree: %0d resets in the stimulus, %0d reset boundaries expected", resets,
                     boundary.size()));
      conclude();
    end
    if (!$value$plusargs("watchdog=%d", watchdog_limit))
      watchdog_limit = budget;
    $display("case %s: %0d items, %0d resets, %0d expected records", test, index, resets, expected_count);
  endtask

  // wait until every end-of-frame record of the frames sent so far has arrived
  task automatic drain();
    int idle;

    strip_valid = 1'b0;
    idle = 0;
    while (end_records < frames_sent) begin
      step();
      idle = rec_transfer ? 0 : idle + 1;
      if (idle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: drain timed out, %0d of %0d frames ended", cycle, end_records, frames_sent));
        conclude();
      end
    end
  endtask

  // One beat. Under a hold the queue fills until the tile stops taking beats. A release then pops
  // records one at a time and counts them until the beat is taken, which must happen when exactly
  // QUEUE_ROOM records remain. Returns 0 when the stall ends the hold before a reset.
  task automatic send_beat(logic [127:0] item, int group, bit first, output bit taken);
    int waited;

    taken = 1'b0;
    if (!first && idle_beats && random_below(6) == 0) begin
      strip_valid = 1'b0;
      repeat (1 + random_below(3))
        step();
    end
    strip_valid = 1'b1;
    strip_pixels = item[4 * group +: 4];
    strip_sof = item[80];
    strip_eof = item[81];
    strip_flush = item[82];
    strip_trunc = item[83];
    strip_short_rows = item[91:84];
    strip_long_rows = item[99:92];
    cfg_min_width = item[104:100];
    cfg_pass_count = item[108:105];
    cfg_col_base = item[117:109];
    waited = 0;
    stall_run = 0;
    do begin
      step();
      waited++;
      if (first && waited == 1 && !strip_transfer)
        fail($sformatf("cycle %0d: beat not taken in the first cycle after reset", cycle));
      if (ready_state == RELEASE && !strip_transfer && rec_transfer)
        released++;
      stall_run = strip_transfer ? 0 : stall_run + 1;
      if (ready_state == HOLD && stall_run == STALL_CYCLES) begin
        if (!rec_valid)
          fail($sformatf("cycle %0d: the tile stalled with no record to send", cycle));
        if (release_target < 0)
          return;
        ready_state = RELEASE;
        released = 0;
      end
      if (waited > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: beat waited %0d cycles", cycle, waited));
        conclude();
      end
    end while (!strip_transfer);
    taken = 1'b1;
    if (ready_state == RELEASE) begin
      stalls_checked++;
      $display("cycle %0d: stall released after %0d records, %0d expected", cycle, released, release_target);
      if (released != release_target)
        fail($sformatf("cycle %0d: the tile resumed after %0d records were sent, expected %0d (%0d free entries)",
                       cycle, released, release_target, QUEUE_ROOM));
      ready_state = FLOW;
    end
    strip_valid = 1'b0;
  endtask

  task automatic apply_reset(int length);
    strip_valid = 1'b1;
    strip_pixels = random32();
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (length)
      step();
    rst_n = 1'b1;
    in_reset = 1'b0;
    ready_state = FLOW;
    dropped += segment_end - position;
    start_segment(segment + 1);
  endtask

  function automatic void report_pass_changes();
    if (frame_order::margin >= 0)
      $display("frame order: smallest margin %0d advances from the record's write to the next first row",
               frame_order::margin);
    $display("frame order: pass count changes %0d up, %0d down, of which %0d truncated, %0d with the strip stalled, %0d with rec_valid held",
             frame_order::rising, frame_order::falling, frame_order::truncated, frame_order::stalled, frame_order::held);
  endfunction

  function automatic void report_frame_order();
    if (frame_order::tiles == 0) begin
      $display("frame order: not checked, no checker is bound to the tile's queue in this build");
      return;
    end
    $display("frame order: %0d end-of-frame records written before the next first row", frame_order::frames);
    report_pass_changes();
    if (frame_order::failures > 0)
      fail($sformatf("frame order: %0d failure(s)", frame_order::failures));
    else if (frame_order::frames == 0 && end_records > 0)
      fail("frame order: no end-of-frame record was seen by the checker");
  endfunction

  task automatic finish_run();
    int idle;

    strip_valid = 1'b0;
    ready_state = FLOW;
    idle = 0;
    while (position < segment_end) begin
      step();
      idle = rec_transfer ? 0 : idle + 1;
      if (idle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: no record for %0d cycles, %0d outstanding, next %s", cycle, idle,
                       segment_end - position, record_text(expected[position][47:0])));
        conclude();
      end
    end
    repeat (TAIL_CYCLES)
      step();
    $display("records: %0d received, %0d dropped at resets, %0d stalls checked", received, dropped, stalls_checked);
    $display("FIGURE cycles %0d", cycle);
    report_frame_order();
    conclude();
  endtask

  // run
  initial begin
    logic [127:0] item;
    int index;
    bit first;
    bit taken;
    string ready;

    setup_clock();
    rst_n = 1'b0;
    strip_valid = 1'b0;
    strip_pixels = '0;
    strip_sof = 1'b0;
    strip_eof = 1'b0;
    strip_flush = 1'b1;
    strip_trunc = 1'b0;
    strip_short_rows = '0;
    strip_long_rows = '0;
    cfg_min_width = 5'd4;
    cfg_pass_count = 4'd7;
    cfg_col_base = '0;
    rec_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    first_failure = "";
    cycle = 0;
    received = 0;
    dropped = 0;
    held = 1'b0;
    held_data = '0;
    in_reset = 1'b1;
    ready_state = FLOW;
    released = 0;
    release_target = 0;
    stalls_checked = 0;
    pause_left = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "";
      fail("no +test=NAME given");
      conclude();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("ready=%s", ready))
      ready = "random";
    ready_always = (ready == "always");
    idle_beats = !$test$plusargs("no_idle");
    random_state = {32'h85eb_ca6b, seed[31:0]};
    foreach (test[i])
      random_state = (random_state ^ 64'(test[i])) * 64'h0000_0100_0000_01b3;
    if (random_state == 64'd0)
      random_state = 64'd1;

    load_cases();
    start_segment(0);

    // power-on reset
    repeat (4 + random_below(8))
      step();
    rst_n = 1'b1;
    in_reset = 1'b0;

    index = 0;
    first = 1'b1;
    forever begin
      item = stimulus[index];
      case (item[127:124])
        ITEM_ROW: begin
          for (int group = 0; group < BEATS; group++) begin
            send_beat(item, group, first && group == 0, taken);
            if (!taken)
              break;
          end
          if (!taken) begin
            // the stall came before the reset that ends this hold: skip to that reset
            while (stimulus[index + 1][127:124] != ITEM_RESET) begin
              if (stimulus[index + 1][127:124] == ITEM_END) begin
                fail("a hold without release has no reset after it");
                conclude();
              end
              index++;
            end
          end else if (item[81]) begin
            frames_sent++;
          end
        end
        ITEM_RESET: begin
          if (ready_state == HOLD && release_target < 0 && stall_run < STALL_CYCLES)
            fail($sformatf("cycle %0d: no stall before the reset that ends a hold", cycle));
          apply_reset(int'(item[15:0]));
        end
        ITEM_GAP: begin
          strip_valid = 1'b0;
          repeat (item[31:0])
            step();
        end
        ITEM_HOLD: begin
          drain();
          ready_state = HOLD;
          release_target = item[8] ? -1 : int'(item[7:0]);
          rec_ready = 1'b0;
        end
        ITEM_PAUSE: pause_left = int'(item[31:0]);
        default: break;
      endcase
      first = (item[127:124] == ITEM_RESET);
      index++;
    end
    if (ready_state != FLOW)
      fail("the stimulus ended inside a hold");
    finish_run();
  end

endmodule
