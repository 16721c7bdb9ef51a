--- a/rtl/tile/skel_classify.sv
+++ b/rtl/tile/skel_classify.sv
@@ -7,6 +7,7 @@
   output logic [5:0][3:0]  tap_codes,
   input  logic [4:0]       min_width,
   input  logic [8:0]       col_base,
+  input  logic [3:0]       pass_count,
   input  logic             end_trunc,
   input  logic [7:0]       end_short_rows,
   input  logic [7:0]       end_long_rows,
@@ -338,7 +339,7 @@
     candidate_row = row_index;
     if (end_valid) begin
       candidate_valid[0] = 1'b1;
-      candidate_data[0] = {end_trunc, 4'd0, end_long_rows, 3'd7, 1'b0, end_short_rows};
+      candidate_data[0] = {end_trunc, pass_count, end_long_rows, 3'd7, 1'b0, end_short_rows};
       candidate_row = row_after;
     end
   end
--- a/rtl/tile/thin_tile.sv
+++ b/rtl/tile/thin_tile.sv
@@ -127,6 +127,7 @@
     .tap_codes       (taps[STAGES + 1]),
     .min_width       (min_width),
     .col_base        (col_base),
+    .pass_count      (pass_count),
     .end_trunc       (end_trunc),
     .end_short_rows  (end_short_rows),
     .end_long_rows   (end_long_rows),
