--- a/rtl/top/record_column.sv
+++ b/rtl/top/record_column.sv
@@ -51,8 +51,9 @@
     logic                   wait_clk;
     logic [STORED-1:0]      record_waiting;
 
-    // relay beside the tile, two entries
-    assign rec_ready[t] = ~&entry_valid;
+    // Relay beside the tile, two entries. Ready is held low in domain reset: the tile's own reset
+    // comes a cycle later, and a record handed over in the first reset cycle would be dropped.
+    assign rec_ready[t] = ~&entry_valid & rst_n;
     assign accept = rec_valid[t] & rec_ready[t];
     assign relay_valid = |entry_valid;
     assign relay_data = entry_data[read_entry];
