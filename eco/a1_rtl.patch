--- a/rtl/ctw_config.sv
+++ b/rtl/ctw_config.sv
@@ -36,10 +36,7 @@
 
   input  logic        axi_error,
   input  logic        read_error,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // Only the A1 stepping uses the parity error, for a sticky status bit
   input  logic        parity_error,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [14:0] free_segments,
   input  logic [15:0] tiles_installed,
   input  logic [15:0] tiles_lost
@@ -62,6 +59,7 @@
   logic [7:0]  drop_count;
   logic [6:0]  error_count;
   logic        report_pending;
+  logic        parity_sticky;
 
   logic [3:0]  opcode;
   logic        in_tile;
@@ -251,9 +249,21 @@
     end
   end
 
+  // Set wins over the clear, so an error in the capture cycle is kept for
+  // the next report.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      parity_sticky <= 1'b0;
+    end else if (parity_error) begin
+      parity_sticky <= 1'b1;
+    end else if (take_packet && opcode == OP_REPORT) begin
+      parity_sticky <= 1'b0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (take_packet && opcode == OP_REPORT) begin
-      report_word <= {1'b0, error_count, drop_count, tiles_lost, 1'b0, free_segments, tiles_installed};
+      report_word <= {parity_sticky, error_count, drop_count, tiles_lost, 1'b0, free_segments, tiles_installed};
     end
   end
 
--- a/rtl/ctw_hop.sv
+++ b/rtl/ctw_hop.sv
@@ -41,6 +41,7 @@
 
   logic         walking;
   logic         last_hop;
+  logic         hop_limit;
   logic [7:0]   bank_select;
   logic [2:0]   hop_count;
   logic [2:0]   target_segment;
@@ -71,7 +72,7 @@
   assign next_id       = entry[13:0];
   assign entry_end     = entry[14];
   assign parity_ok     = ~^entry;
-  assign continue_walk = parity_ok & ~entry_end & ~last_hop;
+  assign continue_walk = parity_ok & ~entry_end & ~last_hop & ~hop_limit;
 
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
@@ -119,9 +120,15 @@
       target_segment <= start_segment;
       hop_count      <= 3'd0;
       last_hop       <= (start_segment == 3'd1);
+      hop_limit      <= (start_count == 4'd1);
     end else if (walking) begin
       hop_count <= hop_count + 3'd1;
       last_hop  <= (hop_count + 3'd2 == target_segment);
+      // The walk never follows the link out of the header's last segment,
+      // even when that entry lost its end flag. The limit is set one hop
+      // ahead, as last_hop is, so that it gates the bank enables from a
+      // register. A walk ends by segment 7, so a count of 8 never stops it.
+      hop_limit <= ~segment_count[3] & (hop_count + 3'd2 == segment_count[2:0]);
     end
 
     if (start_walk) begin
@@ -160,7 +167,7 @@
       result_final   <= (segment_count == {1'b0, target_segment} + 4'd1);
       if (!parity_ok) begin
         result_status <= STATUS_PARITY;
-      end else if (entry_end) begin
+      end else if (entry_end || hop_limit) begin
         result_status <= STATUS_CHAIN_END;
       end else begin
         result_status <= STATUS_OK;
