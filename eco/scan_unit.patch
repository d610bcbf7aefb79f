--- a/rtl/scan_unit.v
+++ b/rtl/scan_unit.v
@@ -595,7 +595,8 @@
 reg [15:0] drop_total;
 
 wire trailer_go = trailer_wait && trailer_reserved;
-wire [63:0] trailer = {1'b1, pass_number, drop_total, dead_count, 3'd0, active_n};
+reg result_stall;
+wire [63:0] trailer = {1'b1, pass_number, drop_total, dead_count, result_stall, 2'd0, active_n};
 
 // The dead-time counter restarts in the cycle in which the trailer samples it.
 assign dead_take = trailer_go;
@@ -616,6 +617,23 @@
     pass_number <= pass_number + 15'd1;
 end
 
+// Result stall: the readout held the scan back in this pass. A ready pixel that waits
+// only for FIFO credit, or a complete trailer that waits for its entry, sets it; the
+// early reservation of the trailer's entry does not. The trailer takes it when it is
+// loaded into fifo_wr_data, and that load clears it. It runs on the ungated clock.
+wire pixel_held = active && prepared && bins_free && !item[5] && !credit;
+wire trailer_held = trailer_wait && !trailer_reserved;
+wire trailer_load = !pixel_done && trailer_go;
+
+always @(posedge clk) begin
+  if (!rst_n)
+    result_stall <= 1'b0;
+  else if (pixel_held || trailer_held)
+    result_stall <= 1'b1;
+  else if (trailer_load)
+    result_stall <= 1'b0;
+end
+
 // Drop counters are summed one bank per cycle at the start of the scan
 reg [3:0] drop_index;
 reg drop_add;
