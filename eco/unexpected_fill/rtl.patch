--- a/rtl/l2s_counters.sv
+++ b/rtl/l2s_counters.sv
@@ -15,10 +15,12 @@
   input  logic                   fill_event,
   input  logic                   probe_event,
   input  logic [ERROR_FLAGS-1:0] error_event,
+  input  logic                   unexpected_fill_event,
 
   // Error flag clear
   input  logic                   clear,
   input  logic [ERROR_FLAGS-1:0] clear_mask,
+  input  logic                   clear_unexpected_fill,
 
   // Values
   output logic [31:0]            requests,
@@ -26,7 +28,8 @@
   output logic [31:0]            memreqs,
   output logic [31:0]            fills,
   output logic [31:0]            probes,
-  output logic [ERROR_FLAGS-1:0] errors
+  output logic [ERROR_FLAGS-1:0] errors,
+  output logic                   unexpected_fill
 );
 
   // Register the events
@@ -111,4 +114,14 @@
       errors <= (errors & ~(clear_mask & {ERROR_FLAGS{clear}})) | error_q;
   end
 
+  // Keep the unexpected-fill flag apart from the port errors. Its event
+  // comes registered from the merge buffer and sets the flag directly, so
+  // that the flag adds only its own flop here.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      unexpected_fill <= 1'b0;
+    else
+      unexpected_fill <= (unexpected_fill & ~(clear_unexpected_fill & clear)) | unexpected_fill_event;
+  end
+
 endmodule
--- a/rtl/l2s_merge_buf.sv
+++ b/rtl/l2s_merge_buf.sv
@@ -49,7 +49,10 @@
 
   // Credits to give back, one bit per message
   output logic [4:0]   fill_return,
-  output logic [3:0]   probe_return
+  output logic [3:0]   probe_return,
+
+  // A fill for an entry with no pending sector
+  output logic         fill_unexpected
 );
 
   // Merge entry records
@@ -69,6 +72,23 @@
   assign fill_keep    = fill_valid & fill_pending;
   assign fill_drop    = fill_valid & ~fill_pending;
 
+  // Flag a fill whose entry is not allocated. It is dropped like any fill
+  // that is not pending. Each record compares the fill's entry with its own
+  // number, as it does for its clear, and the flag's event is registered
+  // beside the records, so that it reaches the counters a cycle after the
+  // fill.
+  logic [31:0] fill_unallocated;
+  logic        fill_unexpected_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      fill_unexpected_q <= 1'b0;
+    else
+      fill_unexpected_q <= fill_valid & (|fill_unallocated);
+  end
+
+  assign fill_unexpected = fill_unexpected_q;
+
   // A fill with data owns the write port, so a bank's write data waits a cycle
   assign fill_busy  = fill_valid & fill_has_data;
   assign merge_done = merge_valid & ~fill_busy;
@@ -114,6 +134,7 @@
     end
 
     assign record_pending[e] = pending_q;
+    assign fill_unallocated[e] = (fill_entry == 5'(e)) & (pending_q == 4'b0000);
     assign record_txn[e]     = txn_q;
     assign record_mask[e]    = mask_q;
   end
--- a/rtl/l2s_regs.sv
+++ b/rtl/l2s_regs.sv
@@ -24,11 +24,13 @@
   input  logic [31:0]            fills,
   input  logic [31:0]            probes,
   input  logic [ERROR_FLAGS-1:0] errors,
+  input  logic                   unexpected_fill,
   input  logic [1:0]             status,
 
   // Toward the core
   output logic                   count_enable,
   output logic [ERROR_FLAGS-1:0] clear_pending,
+  output logic                   clear_unexpected_fill_pending,
   input  logic                   clear_taken
 );
 
@@ -52,9 +54,11 @@
   // Data phase writes
   logic                   write_now;
   logic [ERROR_FLAGS-1:0] clear_write;
+  logic                   clear_unexpected_fill_write;
 
   assign write_now   = selected & writing & ahb_hready;
   assign clear_write = ahb_hwdata[ERROR_FLAGS-1:0] & {ERROR_FLAGS{write_now && word == 10'h003}};
+  assign clear_unexpected_fill_write = ahb_hwdata[ERROR_FLAGS] && write_now && word == 10'h003;
 
   // Write CTRL
   always_ff @(posedge clk) begin
@@ -72,6 +76,13 @@
       clear_pending <= (clear_pending & ~{ERROR_FLAGS{clear_taken}}) | clear_write;
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      clear_unexpected_fill_pending <= 1'b0;
+    else
+      clear_unexpected_fill_pending <= (clear_unexpected_fill_pending & ~clear_taken) | clear_unexpected_fill_write;
+  end
+
   // Register the read data in the address phase, so a flop drives the pins.
   // A CTRL write in its data phase is passed on to a read that follows it.
   logic        read_now;
@@ -86,7 +97,7 @@
       10'h000: read_value = IDENTIFICATION;
       10'h001: read_value = {31'd0, ctrl_value};
       10'h002: read_value = {30'd0, status};
-      10'h003: read_value = 32'(errors);
+      10'h003: read_value = 32'({unexpected_fill, errors});
       10'h004: read_value = requests;
       10'h005: read_value = hits;
       10'h006: read_value = memreqs;
--- a/rtl/l2s_slice.sv
+++ b/rtl/l2s_slice.sv
@@ -112,7 +112,7 @@
 );
 
   localparam int ERROR_FLAGS = 1;
-  localparam int STATUS_WIDTH = 5 * 32 + ERROR_FLAGS + 2;
+  localparam int STATUS_WIDTH = 5 * 32 + ERROR_FLAGS + 3;
 
   // Reset synchronizers
   logic core_rst_n_sync;
@@ -712,6 +712,7 @@
   logic [3:0]   probe_sectors;
   logic [7:0]   probe_id;
   logic [4:0]   fill_return;
+  logic         fill_unexpected;
   logic [3:0]   probe_return;
   logic         wb_credit_ok;
   logic         wb_issue;
@@ -865,6 +866,7 @@
     .home_prb_sectors (home_prb_sectors),
     .home_prb_id      (home_prb_id),
     .fill_return      (fill_return),
+    .fill_unexpected  (fill_unexpected),
     .probe_return     (probe_return)
   );
 
@@ -893,12 +895,14 @@
   logic                    count_enable_core;
   logic                    clear_core;
   logic [ERROR_FLAGS-1:0]  clear_mask_core;
+  logic                    clear_unexpected_fill_core;
   logic [31:0]             requests;
   logic [31:0]             hits;
   logic [31:0]             memreqs;
   logic [31:0]             fills;
   logic [31:0]             probes;
   logic [ERROR_FLAGS-1:0]  errors;
+  logic                    unexpected_fill;
   logic [ERROR_FLAGS-1:0]  error_event;
 
   assign error_event[0] = |illegal_event;
@@ -914,14 +918,17 @@
     .fill_event     (fill_event),
     .probe_event    (probe_event),
     .error_event    (error_event),
+    .unexpected_fill_event (fill_unexpected),
     .clear          (clear_core),
     .clear_mask     (clear_mask_core),
+    .clear_unexpected_fill (clear_unexpected_fill_core),
     .requests       (requests),
     .hits           (hits),
     .memreqs        (memreqs),
     .fills          (fills),
     .probes         (probes),
-    .errors         (errors)
+    .errors         (errors),
+    .unexpected_fill (unexpected_fill)
   );
 
   // Status path between the clocks
@@ -929,9 +936,11 @@
   logic [STATUS_WIDTH-1:0] status_fabric;
   logic                    count_enable_fabric;
   logic [ERROR_FLAGS-1:0]  clear_fabric;
+  logic                    clear_unexpected_fill_fabric;
   logic                    clear_taken_fabric;
 
-  assign status_core = {&port_ready_state, active, errors, probes, fills, memreqs, hits, requests};
+  // The unexpected-fill flag takes the top bit, so that every other bit keeps its place
+  assign status_core = {unexpected_fill, &port_ready_state, active, errors, probes, fills, memreqs, hits, requests};
 
   l2s_status_sync #(
     .WIDTH       (STATUS_WIDTH),
@@ -945,11 +954,13 @@
     .core_count_enable   (count_enable_core),
     .core_clear          (clear_core),
     .core_clear_mask     (clear_mask_core),
+    .core_clear_unexpected_fill (clear_unexpected_fill_core),
     .fabric_clk          (fabric_clk),
     .fabric_rst_n        (fabric_rst_n_sync),
     .fabric_status       (status_fabric),
     .fabric_count_enable (count_enable_fabric),
     .fabric_clear        (clear_fabric),
+    .fabric_clear_unexpected_fill (clear_unexpected_fill_fabric),
     .fabric_clear_taken  (clear_taken_fabric)
   );
 
@@ -972,9 +983,11 @@
     .fills         (status_fabric[127:96]),
     .probes        (status_fabric[159:128]),
     .errors        (status_fabric[160 +: ERROR_FLAGS]),
-    .status        (status_fabric[STATUS_WIDTH-1 -: 2]),
+    .unexpected_fill (status_fabric[STATUS_WIDTH-1]),
+    .status        (status_fabric[STATUS_WIDTH-2 -: 2]),
     .count_enable  (count_enable_fabric),
     .clear_pending (clear_fabric),
+    .clear_unexpected_fill_pending (clear_unexpected_fill_fabric),
     .clear_taken   (clear_taken_fabric)
   );
 
--- a/rtl/l2s_status_sync.sv
+++ b/rtl/l2s_status_sync.sv
@@ -14,6 +14,7 @@
   output logic                   core_count_enable,
   output logic                   core_clear,
   output logic [ERROR_FLAGS-1:0] core_clear_mask,
+  output logic                   core_clear_unexpected_fill,
 
   // Fabric side
   input  logic                   fabric_clk,
@@ -21,6 +22,7 @@
   output logic [WIDTH-1:0]       fabric_status,
   input  logic                   fabric_count_enable,
   input  logic [ERROR_FLAGS-1:0] fabric_clear,
+  input  logic                   fabric_clear_unexpected_fill,
   output logic                   fabric_clear_taken
 );
 
@@ -33,6 +35,7 @@
   logic                   acknowledge_fabric;
   logic                   clearing;
   logic [ERROR_FLAGS-1:0] clear_mask;
+  logic                   clear_mask_fill;
   logic [WIDTH-1:0]       holding;
 
   // Synchronize the request into the core
@@ -58,6 +61,7 @@
   // Clear, then capture, then acknowledge
   assign core_clear      = request_core & ~acknowledge & ~clearing;
   assign core_clear_mask = clear_mask;
+  assign core_clear_unexpected_fill = clear_mask_fill;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -103,15 +107,18 @@
 
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n) begin
-      request    <= 1'b0;
-      clear_mask <= '0;
+      request         <= 1'b0;
+      clear_mask      <= '0;
+      clear_mask_fill <= 1'b0;
     end else begin
       if (raise)
         request <= 1'b1;
       else if (take)
         request <= 1'b0;
-      if (raise)
-        clear_mask <= fabric_clear;
+      if (raise) begin
+        clear_mask      <= fabric_clear;
+        clear_mask_fill <= fabric_clear_unexpected_fill;
+      end
     end
   end
 
