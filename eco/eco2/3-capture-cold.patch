diff --git a/rtl/top/vrf_clock_unit.sv b/rtl/top/vrf_clock_unit.sv
index e5b038f..6d099a7 100644
--- a/rtl/top/vrf_clock_unit.sv
+++ b/rtl/top/vrf_clock_unit.sv
@@ -28,7 +28,7 @@ module vrf_clock_unit (
   logic [3:0] axi_hold_count;
   logic       phase_clear_n;
   logic [1:0] phase_count;
-  logic       scan_clk_inverted;
+  logic       top_gate_clk;
   logic [4:0] phase_clk;
   logic       scan_en_sync;
   logic       capture_arm;
@@ -155,13 +155,17 @@ module vrf_clock_unit (
 
   // The top shifts on the falling scan_clk edge after pair 0 has shifted,
   // so no scan_clk edge clocks more than two lanes' worth of flops. The gate
-  // opens in slot 1, not slot 0, so that after a whole round of four edges
-  // its latch holds a low enable and the top's clock rests low while the
-  // tester holds scan_clk low.
-  assign scan_clk_inverted = ~scan_clk;
+  // opens in slot 1, not slot 0. Its clock is held low while the counter is
+  // at 0, which is always the case before the first scan_clk edge of a shift
+  // and after a whole round of four, so the latch then takes a low enable
+  // and the top's clock rests low while the tester holds scan_clk low. With
+  // the inverted scan_clk alone the latch would keep its power-up value until
+  // scan_clk first rose, and a high one would park the top's clock high as
+  // the test mux switched to it.
+  assign top_gate_clk = ~scan_clk & (phase_count != 2'd0);
 
   vrf_clock_gate u_top_phase_gate (
-    .clk        (scan_clk_inverted),
+    .clk        (top_gate_clk),
     .enable     (phase_count == 2'd1),
     .scan_en    (1'b0),
     .gated_clk  (phase_clk[4])
