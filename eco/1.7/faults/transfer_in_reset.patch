deliberate test bug: takes out the single taken register, so the AHB slave again takes a transfer while hresetn is low and its state registers decide from the raw level at the release
--- a/build/rel17/src/rtl/crg_config.v
+++ b/build/rel17/src/rtl/crg_config.v
@@ -95,8 +95,6 @@
     // Decode the transfer
     reg [2:0]  state;
     reg [11:0] address;
-    reg [2:0]  transfer_kind;
-    reg        taken;
     reg        ready_out;
     reg        response_error;
     reg [31:0] read_data;
@@ -105,31 +103,6 @@
     wire       unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:23], ahb_hwdata[15:12]};
     wire       size_ok = (ahb_hsize == 3'd2);
 
-    // Capture the address phase
-    // Load it on every transfer, without the raw reset, so that it always agrees with taken.
-    // It has no effect unless taken is set.
-    always @(posedge hclk) begin
-        if (transfer) begin
-            address <= {ahb_haddr[11:2], 2'b00};
-            if (~size_ok)
-                transfer_kind <= STATE_ERROR1;
-            else if (ahb_hwrite)
-                transfer_kind <= STATE_WRITE;
-            else
-                transfer_kind <= STATE_READ;
-        end
-    end
-
-    // Take the transfer in one register
-    // Only taken decides from the raw hresetn whether a transfer is taken, so a release close
-    // to an edge can go either way but never leaves the slave half in a transfer. The state
-    // registers act on taken one edge later, when the raw level has settled.
-    always @(posedge hclk) begin
-        taken <= transfer & ~reset_h_async;
-    end
-
-    wire [2:0] phase = taken ? transfer_kind : state;
-
     // Decode the data phase address
     wire       select_id = (address == 12'h000);
     wire       select_ctrl = (address == 12'h004);
@@ -149,31 +122,37 @@
     // Check a write against the protection rules
     wire protected_change = (ahb_hwdata[8:0] != slot_cell_id) | (ahb_hwdata[10:9] != slot_ng) | (ahb_hwdata[11] != slot_duration);
     wire write_refused = (select_carrier & slot_enabled & protected_change) | (select_timer & (ahb_hwdata[3:0] > 4'd9));
-    wire write_commit = (phase == STATE_WRITE) & ~reset_h & ~write_refused;
+    wire write_commit = (state == STATE_WRITE) & ~reset_h & ~write_refused;
 
-    // Run the data phase
-    // A transfer may start in the first cycle after hresetn rises, while the registers are
-    // still in reset, so it is held in a wait state until the reset ends. While hresetn is low
-    // the slave stays idle with the bus ready, which is also the state that the other branch
-    // gives at the release.
+    // Run the transfer
+    // A transfer may start in the first cycle after hresetn rises, while the
+    // registers are still in reset, so it is captured and then held in a wait
+    // state until the reset ends.
     always @(posedge hclk) begin
-        if (reset_h_async) begin
+        if (transfer) begin
+            address <= {ahb_haddr[11:2], 2'b00};
+            ready_out <= 1'b0;
+            response_error <= ~size_ok;
+            if (~size_ok)
+                state <= STATE_ERROR1;
+            else if (ahb_hwrite)
+                state <= STATE_WRITE;
+            else
+                state <= STATE_READ;
+        end else if (reset_h_async) begin
             state <= STATE_IDLE;
             ready_out <= 1'b1;
             response_error <= 1'b0;
         end else begin
-            case (phase)
+            case (state)
                 STATE_READ: begin
-                    state <= reset_h ? STATE_READ : STATE_DONE;
-                    ready_out <= ~reset_h;
-                    response_error <= 1'b0;
+                    if (~reset_h) begin
+                        state <= STATE_DONE;
+                        ready_out <= 1'b1;
+                    end
                 end
                 STATE_WRITE: begin
-                    if (reset_h) begin
-                        state <= STATE_WRITE;
-                        ready_out <= 1'b0;
-                        response_error <= 1'b0;
-                    end else begin
+                    if (~reset_h) begin
                         state <= write_refused ? STATE_ERROR1 : STATE_DONE;
                         ready_out <= ~write_refused;
                         response_error <= write_refused;
@@ -182,7 +161,6 @@
                 STATE_ERROR1: begin
                     state <= STATE_ERROR2;
                     ready_out <= 1'b1;
-                    response_error <= 1'b1;
                 end
                 default: begin
                     state <= STATE_IDLE;
@@ -194,17 +172,15 @@
     end
 
     // Hold the bus ready while hresetn is low
-    // The first cycle of a data phase comes from taken, because the state registers follow it
-    // one edge later.
-    assign ahb_hreadyout = (ready_out & ~taken) | reset_h_async;
-    assign ahb_hresp = (taken ? (transfer_kind == STATE_ERROR1) : response_error) & ~reset_h_async;
+    assign ahb_hreadyout = ready_out | reset_h_async;
+    assign ahb_hresp = response_error & ~reset_h_async;
     assign ahb_hrdata = read_data;
 
     // Form the read data
     always @(posedge hclk) begin
         if (reset_h) begin
             read_data <= 32'd0;
-        end else if (phase == STATE_READ) begin
+        end else if (state == STATE_READ) begin
             read_data <= 32'd0;
             if (select_id)
                 read_data <= ID_VALUE;
