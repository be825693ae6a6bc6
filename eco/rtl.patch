--- a/rtl/top/vrf_clock_unit.sv
+++ b/rtl/top/vrf_clock_unit.sv
@@ -1,7 +1,8 @@
 // Clocks, resets and test clocking of the block. The AXI clock is the top
 // clock gated on every other cycle, so both domains share one tree. In test
 // mode each lane pair and the top's own flops take their scan phase while
-// scan_en is high, and exactly two clk pulses after it falls.
+// scan_en is high, and exactly three clk pulses after it falls. The AXI flops
+// take the first and the third of them after a load, one AXI period apart.
 module vrf_clock_unit (
   input  logic       clk,
   input  logic       rst_n,
@@ -31,7 +32,7 @@
   logic [4:0] phase_clk;
   logic       scan_en_sync;
   logic       capture_arm;
-  logic [1:0] pulse_count;
+  logic [2:0] pulse_count;
   logic       capture_enable;
   logic [4:0] capture_clk;
   logic [4:0] test_clk;
@@ -90,9 +91,14 @@
   assign divider_reset = ~core_rst_n & ~axi_rst_in_n;
   assign axi_gate_enable = axi_phase_q | divider_reset;
 
+  // While test_mode and scan_en are high, every shift edge of the top sets
+  // the phase, so that after a load the AXI gate is open at the first capture
+  // pulse and, toggling, again at the third.
   always_ff @(posedge top_clk) begin
     if (divider_reset) begin
       axi_phase_q <= 1'b0;
+    end else if (test_mode && scan_en) begin
+      axi_phase_q <= 1'b1;
     end else begin
       axi_phase_q <= ~axi_phase_q;
     end
@@ -160,9 +166,9 @@
   );
 
   // capture pulse counter
-  // After scan_en falls the gates pass exactly two clk pulses. The counter
-  // runs on the free clk and holds at 3 until the next shift arms it, so the
-  // capture gates are closed whenever the test mux switches.
+  // After scan_en falls the gates pass exactly three clk pulses, counts 1 to
+  // 3. The counter runs on the free clk and holds at 4 until the next shift
+  // arms it, so the capture gates are closed whenever the test mux switches.
   vrf_sync2 u_scan_en_sync (
     .clk(clk),
     .d  (scan_en),
@@ -173,12 +179,12 @@
 
   always_ff @(posedge clk) begin
     if (capture_arm) begin
-      pulse_count <= 2'd0;
-    end else if (pulse_count != 2'd3) begin
-      pulse_count <= pulse_count + 2'd1;
+      pulse_count <= 3'd0;
+    end else if (pulse_count != 3'd4) begin
+      pulse_count <= pulse_count + 3'd1;
     end
   end
 
-  assign capture_enable = pulse_count[0] ^ pulse_count[1];
+  assign capture_enable = ~pulse_count[2] & (pulse_count[0] | pulse_count[1]);
 
 endmodule
