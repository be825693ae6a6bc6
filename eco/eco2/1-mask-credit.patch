diff --git a/rtl/top/vrf_sequencer.sv b/rtl/top/vrf_sequencer.sv
index 13197d6..865013b 100644
--- a/rtl/top/vrf_sequencer.sv
+++ b/rtl/top/vrf_sequencer.sv
@@ -4,7 +4,8 @@
 // issues one of its sources. The three streams share one group counter at
 // fixed offsets and send their groups in lockstep, one command per cycle.
 // R6 also carries the v0 groups of masked operations. When a cycle needs it
-// twice, one mask goes ahead alone and the streams send in a later cycle.
+// twice, one mask goes ahead alone and the streams send in a later cycle. A
+// mask goes ahead only while its stream holds a credit, as its group must.
 module vrf_sequencer
   import vrf_pkg::*;
 (
@@ -231,8 +232,8 @@ module vrf_sequencer
   assign finishing = stream_issue & stream_last;
 
   // mask ahead of its group, pipe masks first
-  assign ahead_ok[STREAM_A] = mask_need[STREAM_A] & mask_clear[STREAM_A];
-  assign ahead_ok[STREAM_B] = mask_need[STREAM_B] & mask_clear[STREAM_B];
+  assign ahead_ok[STREAM_A] = mask_need[STREAM_A] & mask_clear[STREAM_A] & fu_ok[STREAM_A];
+  assign ahead_ok[STREAM_B] = mask_need[STREAM_B] & mask_clear[STREAM_B] & fu_ok[STREAM_B];
   assign ahead_ok[STREAM_S] = mask_need[STREAM_S] & mask_clear[STREAM_S] & fu_ok[STREAM_S];
   assign ahead[STREAM_A] = ahead_ok[STREAM_A];
   assign ahead[STREAM_B] = ahead_ok[STREAM_B] & ~ahead_ok[STREAM_A];
