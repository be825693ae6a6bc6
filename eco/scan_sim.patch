--- a/tb/scan/vrf_scan_tb.sv
+++ b/tb/scan/vrf_scan_tb.sv
@@ -12,6 +12,7 @@
   localparam real SCAN_NS = 5.0;
   localparam real CAPTURE_NS = 1.176;
   localparam int CAPTURE_CYCLES = 8;
+  localparam int CAPTURE_PULSES = 3;
   localparam int TOP_GROUP = 4;
 
   logic clk = 1'b0;
@@ -246,8 +247,8 @@
   endtask
 
   // Launch-on-capture: scan_en falls with both clocks low and clk runs. The
-  // test clock controllers must pass exactly two of its pulses to every flop
-  // that is not behind a closed clock gate.
+  // test clock controllers must pass exactly three of its pulses to every
+  // flop that is not behind a closed clock gate.
   task automatic capture(string name);
     logic [FLOPS-1:0] loaded;
     int pulsed = 0;
@@ -278,8 +279,8 @@
     clock_cycles(4);
     $display("CAPTURE %-22s %0d clk pulses reached %0d flop pins, %0d flops changed", name, pulses, pulsed,
              changed);
-    if (pulses != 2) begin
-      report($sformatf("%s: %0d clk pulses reached the chains, not 2", name, pulses));
+    if (pulses != CAPTURE_PULSES) begin
+      report($sformatf("%s: %0d clk pulses reached the chains, not %0d", name, pulses, CAPTURE_PULSES));
     end
     if (changed == 0) begin
       report($sformatf("%s: no flop changed, so the capture checks nothing", name));
