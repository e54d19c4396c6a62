--- a/rtl/l2s_bank_table.sv
+++ b/rtl/l2s_bank_table.sv
@@ -85,11 +85,6 @@
   localparam logic [2:0] OP_WRITE_BACK  = 3'd3;
   localparam logic [2:0] OP_CLEAN_EVICT = 3'd4;
 
-  // The base design parks on any pending transaction of the line. The
-  // sector-granular ECO clears this constant, so that only entries whose
-  // pending sectors overlap the request conflict.
-  localparam logic LINE_CONFLICT = 1'b1;
-
   logic [TXN_DEPTH-1:0] entry_valid;
   logic [1:0]           entry_kind      [TXN_DEPTH];
   logic [40:0]          entry_line      [TXN_DEPTH];
@@ -153,15 +148,18 @@
 
   assign query_sector_onehot = 4'b0001 << query_sector;
 
-  // Match the line against the table and the B3 allocation
+  // Match the line and sector against the table and the B3 allocation. A
+  // fill that waits for the eviction of its way blocks every sector of its
+  // line, because the evicted sectors are read out of that way until the
+  // eviction ends.
   for (genvar i = 0; i < TXN_DEPTH; i++) begin : g_match
     assign line_match[i]     = entry_valid[i] && (entry_line[i] == query_line);
     assign sector_overlap[i] = |(entry_pending[i] & query_sector_onehot);
-    assign entry_conflict[i] = line_match[i] && (sector_overlap[i] || LINE_CONFLICT);
+    assign entry_conflict[i] = line_match[i] && (sector_overlap[i] || entry_wait[i]);
   end
 
-  assign alloc_conflict = alloc_valid && (alloc_line == query_line) && ((alloc_sector == query_sector) || LINE_CONFLICT);
-  assign evict_conflict = evict_valid && (evict_line == query_line) && (|((evict_dirty | evict_clean) & query_sector_onehot) || LINE_CONFLICT);
+  assign alloc_conflict = alloc_valid && (alloc_line == query_line) && ((alloc_sector == query_sector) || evict_valid);
+  assign evict_conflict = evict_valid && (evict_line == query_line) && (|((evict_dirty | evict_clean) & query_sector_onehot));
   assign query_conflict = (|entry_conflict) || alloc_conflict || evict_conflict;
 
   // Mark the ways that a transaction of the set holds
