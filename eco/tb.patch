--- a/tb/merlot_tb.sv
+++ b/tb/merlot_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [3:0] ITEM_RESET = 4'd1;
   localparam logic [3:0] ITEM_GAP = 4'd2;
   localparam logic [3:0] ITEM_DRAIN = 4'd3;
+  localparam logic [3:0] ITEM_READY_LOW = 4'd4;
   localparam logic [3:0] ITEM_END = 4'd15;
 
   typedef enum int {READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_STALL} ready_mode_t;
@@ -96,6 +97,8 @@
   int frame_rows [$];
 
   string test;
+  string cases;
+  string then_test;
   int seed;
   longint watchdog_limit;
   ready_mode_t ready_mode;
@@ -265,10 +268,17 @@
       fail($sformatf("cycle %0d: record %016h has bits 63:51 set", cycle, data));
     if (last != (kind == 3'd7))
       fail($sformatf("cycle %0d: m_axis_tlast %0d with record type %0d", cycle, last, kind));
+    if (kind == 3'd7 && (data[39:36] == 4'd0 || data[39:36] > 4'(STAGES)))
+      fail($sformatf("cycle %0d: tile %0d end-of-frame record %016h with pass count %0d", cycle, tile, data,
+                     data[39:36]));
 
     if (position[tile] < segment_end[tile]) begin
       want = expected[tile_list[tile][position[tile]]][63:0];
-      if (data != want)
+      if (data != want && want[27:25] == 3'd7 && data[39:36] != want[39:36])
+        fail($sformatf("cycle %0d: tile %0d end-of-frame record of frame %0d in segment %0d: pass count %0d, expected %0d (%s)",
+                       cycle, tile, tile_frame[tile][position[tile]], segment, data[39:36], want[39:36],
+                       record_text(data)));
+      else if (data != want)
         fail($sformatf("cycle %0d: tile %0d record %0d of segment %0d: expected %s, got %s",
                        cycle, tile, position[tile] - segment_first(tile, segment), segment,
                        record_text(want), record_text(data)));
@@ -455,6 +465,33 @@
     return 1'b1;
   endfunction
 
+  // A second case runs after the first has drained and the block has been reset, so that no record
+  // of the first is dropped at the reset.
+  task automatic append_case(string name);
+    string stimulus_path;
+    string expected_path;
+    int stimulus_end;
+    int expected_end;
+
+    stimulus_path = {cases, "/", name, ".stim.hex"};
+    expected_path = {cases, "/", name, ".exp.hex"};
+    if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
+      fail($sformatf("missing case files %s or %s", stimulus_path, expected_path));
+      conclude();
+    end
+    stimulus_end = 0;
+    while (stimulus[stimulus_end][79:76] != ITEM_END && stimulus_end < STIMULUS_DEPTH - 2)
+      stimulus_end++;
+    expected_end = 0;
+    while (expected[expected_end][67:64] != ITEM_END && expected_end < EXPECTED_DEPTH - 1)
+      expected_end++;
+    stimulus[stimulus_end] = {ITEM_DRAIN, 76'd0};
+    stimulus[stimulus_end + 1] = {ITEM_RESET, 60'd0, 16'd8};
+    expected[expected_end] = {4'd1, 64'd0};
+    $readmemh(stimulus_path, stimulus, stimulus_end + 2);
+    $readmemh(expected_path, expected, expected_end + 1);
+  endtask
+
   task automatic load_cases();
     string stimulus_path;
     string expected_path;
@@ -467,8 +504,8 @@
     int owner;
     int frames [TILES];
 
-    stimulus_path = {"tests/cases/", test, ".stim.hex"};
-    expected_path = {"tests/cases/", test, ".exp.hex"};
+    stimulus_path = {cases, "/", test, ".stim.hex"};
+    expected_path = {cases, "/", test, ".exp.hex"};
     if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
       fail($sformatf("missing case files %s or %s", stimulus_path, expected_path));
       conclude();
@@ -479,6 +516,8 @@
       expected[i] = '1;
     $readmemh(stimulus_path, stimulus);
     $readmemh(expected_path, expected);
+    if (then_test != "")
+      append_case(then_test);
 
     // expected records per tile, reset boundaries
     for (int tile = 0; tile < TILES; tile++)
@@ -542,7 +581,7 @@
           resets++;
           budget += longint'(stimulus[index][15:0]) + STALL_STRETCH + STALL_RELEASE;
         end
-        ITEM_GAP: budget += longint'(stimulus[index][31:0]);
+        ITEM_GAP, ITEM_READY_LOW: budget += longint'(stimulus[index][31:0]);
         ITEM_DRAIN: budget += STUCK_CYCLES;
         default: begin
           fail($sformatf("%s line %0d: unknown kind %0d", stimulus_path, index, stimulus[index][79:76]));
@@ -707,6 +746,33 @@
                  record_text(expected[tile_list[tile][position[tile]]][63:0]));
   endfunction
 
+  function automatic void report_pass_changes();
+    if (frame_order::margin >= 0)
+      $display("frame order: smallest margin %0d advances from the record's write to the next first row",
+               frame_order::margin);
+    $display("frame order: pass count changes %0d up, %0d down, of which %0d truncated, %0d with the strip stalled, %0d with rec_valid held",
+             frame_order::rising, frame_order::falling, frame_order::truncated, frame_order::stalled, frame_order::held);
+  endfunction
+
+  function automatic void report_frame_order();
+    int ended;
+
+    ended = 0;
+    for (int tile = 0; tile < TILES; tile++)
+      ended += end_records[tile];
+    if (frame_order::tiles == 0) begin
+      $display("frame order: not checked, no checker is bound to the tile's queue in this build");
+      return;
+    end
+    $display("frame order: %0d of %0d tiles checked, %0d end-of-frame records written before the next first row",
+             frame_order::tiles, TILES, frame_order::frames);
+    report_pass_changes();
+    if (frame_order::failures > 0)
+      fail($sformatf("frame order: %0d failure(s)", frame_order::failures));
+    else if (frame_order::frames == 0 && ended > 0)
+      fail("frame order: no end-of-frame record was seen by the tiles' checkers");
+  endfunction
+
   task automatic finish_run();
     int idle;
     bit pending;
@@ -764,6 +830,7 @@
       $display("FIGURE idle_from_ns %0.3f", domain_reset_end_ns);
       $display("FIGURE idle_to_ns %0.3f", $realtime);
     end
+    report_frame_order();
     conclude();
   endtask
 
@@ -834,6 +901,10 @@
     end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    if (!$value$plusargs("then=%s", then_test))
+      then_test = "";
     random_state = {32'h9e37_79b9, seed[31:0]};
     foreach (test[i])
       random_state = (random_state ^ 64'(test[i])) * 64'h0000_0100_0000_01b3;
@@ -872,6 +943,7 @@
             step();
         end
         ITEM_DRAIN: drain();
+        ITEM_READY_LOW: ready_burst = int'(item[31:0]);
         default: break;
       endcase
       first = (item[79:76] == ITEM_RESET);
--- a/tb/thin_tile_tb.sv
+++ b/tb/thin_tile_tb.sv
@@ -10,11 +10,13 @@
   localparam int STALL_CYCLES = 64;
   localparam int TAIL_CYCLES = 200;
   localparam int QUEUE_ROOM = 8;
+  localparam int STAGES = 7;
 
   localparam logic [3:0] ITEM_ROW = 4'd0;
   localparam logic [3:0] ITEM_RESET = 4'd1;
   localparam logic [3:0] ITEM_GAP = 4'd2;
   localparam logic [3:0] ITEM_HOLD = 4'd3;
+  localparam logic [3:0] ITEM_PAUSE = 4'd4;
   localparam logic [3:0] ITEM_END = 4'd15;
 
   typedef enum int {FLOW, HOLD, RELEASE} ready_state_t;
@@ -92,6 +94,7 @@
   int expected_count;
 
   string test;
+  string cases;
   int seed;
   bit ready_always;
   bit idle_beats;
@@ -153,6 +156,7 @@
   int release_target;
   int stall_run;
   int stalls_checked;
+  int pause_left;
 
   function automatic string record_text(logic [47:0] data);
     return $sformatf("%012h (row %0d column %0d type %0d)", data, data[15:0], data[24:16], data[27:25]);
@@ -175,7 +179,12 @@
       return;
     end
     want = expected[position][47:0];
-    if (data !== want)
+    if (data[27:25] == 3'd7 && (data[39:36] == 4'd0 || data[39:36] > 4'(STAGES)))
+      fail($sformatf("cycle %0d: end-of-frame record %012h with pass count %0d", cycle, data, data[39:36]));
+    if (data !== want && want[27:25] == 3'd7 && data[39:36] !== want[39:36])
+      fail($sformatf("cycle %0d: end-of-frame record %0d of segment %0d: pass count %0d, expected %0d (%s)", cycle,
+                     end_records, segment, data[39:36], want[39:36], record_text(data)));
+    else if (data !== want)
       fail($sformatf("cycle %0d: record %0d of segment %0d: expected %s, got %s", cycle,
                      position - ((segment == 0) ? 0 : boundary[segment - 1]), segment, record_text(want),
                      record_text(data)));
@@ -218,6 +227,10 @@
       RELEASE: return 1'b1;
       default: ;
     endcase
+    if (pause_left > 0) begin
+      pause_left--;
+      return 1'b0;
+    end
     if (ready_always)
       return 1'b1;
     return random_below(4) != 0;
@@ -253,8 +266,8 @@
     int resets;
     longint budget;
 
-    stimulus_path = {"tests/cases/", test, ".stim.hex"};
-    expected_path = {"tests/cases/", test, ".exp.hex"};
+    stimulus_path = {cases, "/", test, ".stim.hex"};
+    expected_path = {cases, "/", test, ".exp.hex"};
     if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
       fail($sformatf("missing case files %s or %s", stimulus_path, expected_path));
       conclude();
@@ -299,7 +312,7 @@
           resets++;
           budget += longint'(stimulus[index][15:0]);
         end
-        ITEM_GAP: budget += longint'(stimulus[index][31:0]);
+        ITEM_GAP, ITEM_PAUSE: budget += longint'(stimulus[index][31:0]);
         ITEM_HOLD: budget += STUCK_CYCLES;
         default: begin
           fail($sformatf("%s line %0d: unknown kind %0d", stimulus_path, index, stimulus[index][127:124]));
@@ -410,6 +423,27 @@
     start_segment(segment + 1);
   endtask
 
+  function automatic void report_pass_changes();
+    if (frame_order::margin >= 0)
+      $display("frame order: smallest margin %0d advances from the record's write to the next first row",
+               frame_order::margin);
+    $display("frame order: pass count changes %0d up, %0d down, of which %0d truncated, %0d with the strip stalled, %0d with rec_valid held",
+             frame_order::rising, frame_order::falling, frame_order::truncated, frame_order::stalled, frame_order::held);
+  endfunction
+
+  function automatic void report_frame_order();
+    if (frame_order::tiles == 0) begin
+      $display("frame order: not checked, no checker is bound to the tile's queue in this build");
+      return;
+    end
+    $display("frame order: %0d end-of-frame records written before the next first row", frame_order::frames);
+    report_pass_changes();
+    if (frame_order::failures > 0)
+      fail($sformatf("frame order: %0d failure(s)", frame_order::failures));
+    else if (frame_order::frames == 0 && end_records > 0)
+      fail("frame order: no end-of-frame record was seen by the checker");
+  endfunction
+
   task automatic finish_run();
     int idle;
 
@@ -429,6 +463,7 @@
       step();
     $display("records: %0d received, %0d dropped at resets, %0d stalls checked", received, dropped, stalls_checked);
     $display("FIGURE cycles %0d", cycle);
+    report_frame_order();
     conclude();
   endtask
 
@@ -468,6 +503,7 @@
     released = 0;
     release_target = 0;
     stalls_checked = 0;
+    pause_left = 0;
 
     if (!$value$plusargs("test=%s", test)) begin
       test = "";
@@ -476,6 +512,8 @@
     end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     if (!$value$plusargs("ready=%s", ready))
       ready = "random";
     ready_always = (ready == "always");
@@ -535,6 +573,7 @@
           release_target = item[8] ? -1 : int'(item[7:0]);
           rec_ready = 1'b0;
         end
+        ITEM_PAUSE: pause_left = int'(item[31:0]);
         default: break;
       endcase
       first = (item[127:124] == ITEM_RESET);
--- a/tb/frame_order.sv
+++ b/tb/frame_order.sv
@@ -0,0 +1,112 @@
+package frame_order;
+  int tiles = 0;
+  int frames = 0;
+  int failures = 0;
+  int margin = -1;
+  int rising = 0;
+  int falling = 0;
+  int truncated = 0;
+  int stalled = 0;
+  int held = 0;
+endpackage
+
+// The end-of-frame record takes its pass count from the tile's frame copy, which the next frame's
+// first row loads. Between the end-of-frame row entering the tile and the advance that writes its
+// record into the queue, no first row may be taken in.
+module frame_order_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       row_start,
+  input logic       row_sof,
+  input logic       row_eof,
+  input logic       row_trunc,
+  input logic [3:0] frame_pass_count,
+  input logic [3:0] next_pass_count,
+  input logic       advance,
+  input logic       stall,
+  input logic       output_held,
+  input logic       end_written,
+  input logic [3:0] end_pass_count
+);
+
+  bit         open;
+  logic [3:0] pass_count;
+  bit         counting;
+  int         since_end;
+  bit         window_trunc;
+  bit         window_stall;
+  bit         window_held;
+
+  string path;
+
+  initial begin
+    frame_order::tiles++;
+    path = $sformatf("%m");
+  end
+
+  function automatic void fail(string message);
+    frame_order::failures++;
+    $error("frame order: %s: %s", path, message);
+  endfunction
+
+  // sampled at the edge, before the tile's registers change
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      open = 1'b0;
+      counting = 1'b0;
+    end else begin
+      if (open) begin
+        window_stall |= stall;
+        window_held |= output_held;
+      end
+
+      if (end_written) begin
+        if (!open)
+          fail("end-of-frame record written with no end-of-frame row taken");
+        else if (end_pass_count != pass_count)
+          fail($sformatf("end-of-frame record written with pass count %0d, its frame's is %0d", end_pass_count,
+                         pass_count));
+        else
+          frame_order::frames++;
+        counting = 1'b1;
+        since_end = 0;
+      end else if (advance && counting) begin
+        since_end++;
+      end
+
+      if (row_start && row_sof) begin
+        if (open && !end_written)
+          fail("first row of a frame taken before the end-of-frame record of the frame before it was written");
+        if (counting) begin
+          if (frame_order::margin < 0 || since_end < frame_order::margin)
+            frame_order::margin = since_end;
+
+          // orders seen between frames of different pass counts
+          if (pass_count != next_pass_count) begin
+            if (pass_count < next_pass_count)
+              frame_order::rising++;
+            else
+              frame_order::falling++;
+            frame_order::truncated += int'(window_trunc);
+            frame_order::stalled += int'(window_stall);
+            frame_order::held += int'(window_held);
+          end
+        end
+        counting = 1'b0;
+      end
+
+      if (row_start && row_eof) begin
+        if (open && !end_written)
+          fail("end-of-frame row taken before the record of the one before it was written");
+        open = 1'b1;
+        pass_count = frame_pass_count;
+        window_trunc = row_trunc;
+        window_stall = 1'b0;
+        window_held = 1'b0;
+      end else if (end_written) begin
+        open = 1'b0;
+      end
+    end
+  end
+
+endmodule
--- a/tb/frame_order_bind.sv
+++ b/tb/frame_order_bind.sv
@@ -0,0 +1,17 @@
+// Sign-off's benches keep to the ports, so this binding is compiled only into the RTL runs of
+// eco/frame_order.sh. A netlist has no defect_queue, and the bind then matches nothing.
+bind defect_queue frame_order_check u_frame_order (
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .row_start        (u_ctrl.row_start),
+  .row_sof          (u_ctrl.strip_sof),
+  .row_eof          (u_ctrl.strip_eof),
+  .row_trunc        (u_ctrl.strip_trunc),
+  .frame_pass_count (u_ctrl.pass_count),
+  .next_pass_count  (u_ctrl.cfg_pass_count),
+  .advance          (advance),
+  .stall            (u_ctrl.full && !queue_room),
+  .output_held      (rec_valid && !rec_ready),
+  .end_written      (advance && candidate_valid[0] && candidate_data[0][11:9] == 3'd7),
+  .end_pass_count   (candidate_data[0][23:20])
+);
