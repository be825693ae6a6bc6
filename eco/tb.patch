--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -2256,7 +2256,8 @@
 
   // Shift mode with scan_clk held low, which stops every clock of the block, then a number of
   // captures, then functional mode again. The mode pins change just after a falling edge of clk,
-  // when every clock of the block is low.
+  // when every clock of the block is low. Three pulses leave axi_phase inverted after each
+  // capture, and the AXI master, which follows axi_phase, stays in step with the divider.
   task automatic capture_burst(int captures, string what);
     int pulses;
     int first_edge;
@@ -2276,11 +2277,11 @@
 
       scan_en = 0;
       held_cycles(CAPTURE_LOW, pulses, first_edge, last_edge);
-      if (pulses != 2 || last_edge != first_edge + 1)
-        fail("capture", $sformatf("%s, capture %0d: %0d top clock edges after scan_en fell, expected two in a row",
+      if (pulses != 3 || last_edge != first_edge + 2)
+        fail("capture", $sformatf("%s, capture %0d: %0d top clock edges after scan_en fell, expected three in a row",
                                   what, k, pulses));
       else
-        $display("- %s, capture %0d: top clock edges %0d and %0d cycles after scan_en fell", what, k, first_edge, last_edge);
+        $display("- %s, capture %0d: top clock edges %0d to %0d cycles after scan_en fell", what, k, first_edge, last_edge);
     end
     test_mode = 0;
     clock_held = 0;
