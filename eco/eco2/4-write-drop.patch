diff --git a/rtl/lane/vrf_chain_bypass.sv b/rtl/lane/vrf_chain_bypass.sv
index 0944f96..c90fe99 100644
--- a/rtl/lane/vrf_chain_bypass.sv
+++ b/rtl/lane/vrf_chain_bypass.sv
@@ -2,8 +2,9 @@
 // writeback buffer may not take its bank grant, because the bank holds stale
 // data. It waits until the held entry is its buffer's choice and wins its
 // bank, and then counts as granted: the crossbar gives it the write data
-// in place of the bank's read data, so the read costs no bank access. The
-// unit also flags a writeback for a group that another entry still holds.
+// in place of the bank's read data, so the read costs no bank access. A
+// merging writeback drops every other entry that holds its group, so the
+// older write never reaches the bank after it.
 module vrf_chain_bypass
   import vrf_pkg::*;
 (
@@ -23,10 +24,12 @@ module vrf_chain_bypass
   input  logic [WR_PORTS*SLOT_W-1:0]          merge_slot,
   input  logic [WR_PORTS*PREG_W-1:0]          merge_preg,
   input  logic [WR_PORTS*EG_W-1:0]            merge_eg,
+  input  logic [WR_PORTS*WB_DEPTH-1:0]        written,
 
   // reads served this cycle, from the bank or from a buffer
   output logic [RD_PORTS-1:0]                 read_done,
   output logic [BANKS-1:0]                    forward,
+  output logic [WR_PORTS*WB_DEPTH-1:0]        drop,
   output logic                                held_conflict
 );
 
@@ -71,24 +74,37 @@ module vrf_chain_bypass
     end
   end
 
-  // a merge must not meet another entry that holds the same group
+  // merges against other entries of their group
+  // An entry that holds a merging group after its own writeback belongs to a
+  // register that has since been released and reused, so its data is dead.
+  // The merge drops it rather than let its bank write follow the new one's,
+  // whatever the entry waits for. A merge of the same group on another port
+  // in the same cycle cannot be ordered and is flagged instead.
+  logic [ENTRIES-1:0] same [WR_PORTS];
   logic [WR_PORTS-1:0] conflict;
 
   for (genvar w = 0; w < WR_PORTS; w++) begin : g_merge
     logic [SLOT_W-1:0] slot;
     logic [PREG_W-1:0] preg;
     logic [EG_W-1:0]   eg;
-    logic [ENTRIES-1:0] same;
 
     assign slot = merge_slot[w*SLOT_W +: SLOT_W];
     assign preg = merge_preg[w*PREG_W +: PREG_W];
     assign eg = merge_eg[w*EG_W +: EG_W];
 
     for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
-      assign same[e] = held[e] && (held_preg[e*PREG_W +: PREG_W] == preg) && (held_eg[e*EG_W +: EG_W] == eg) && (e != w*WB_DEPTH + 32'(slot));
+      assign same[w][e] = held[e] && (held_preg[e*PREG_W +: PREG_W] == preg) && (held_eg[e*EG_W +: EG_W] == eg) &&
+                          (e != w*WB_DEPTH + 32'(slot));
     end
 
-    assign conflict[w] = merge[w] && (|same);
+    assign conflict[w] = merge[w] && (|(same[w] & ~written));
+  end
+
+  always_comb begin
+    drop = '0;
+    for (int w = 0; w < WR_PORTS; w++) begin
+      drop = drop | ({ENTRIES{merge[w]}} & same[w] & written);
+    end
   end
 
   assign held_conflict = |conflict;
diff --git a/rtl/lane/vrf_lane.sv b/rtl/lane/vrf_lane.sv
index adcff25..c359eb3 100644
--- a/rtl/lane/vrf_lane.sv
+++ b/rtl/lane/vrf_lane.sv
@@ -108,6 +108,8 @@ module vrf_lane
   logic [WR_PORTS*SLOT_W-1:0]   merge_slot;
   logic [WR_PORTS*PREG_W-1:0]   merge_preg;
   logic [WR_PORTS*EG_W-1:0]     merge_eg;
+  logic [WR_PORTS*WB_DEPTH-1:0] written;
+  logic [WR_PORTS*WB_DEPTH-1:0] drop;
   logic                         held_conflict;
 
   // banks
@@ -211,8 +213,10 @@ module vrf_lane
     .merge_slot    (merge_slot),
     .merge_preg    (merge_preg),
     .merge_eg      (merge_eg),
+    .written       (written),
     .read_done     (read_done),
     .forward       (forward),
+    .drop          (drop),
     .held_conflict (held_conflict)
   );
 
@@ -307,7 +311,9 @@ module vrf_lane
       .merge         (merge[w]),
       .merge_slot    (merge_slot[w*SLOT_W +: SLOT_W]),
       .merge_preg    (merge_preg[w*PREG_W +: PREG_W]),
-      .merge_eg      (merge_eg[w*EG_W +: EG_W])
+      .merge_eg      (merge_eg[w*EG_W +: EG_W]),
+      .written       (written[w*WB_DEPTH +: WB_DEPTH]),
+      .drop          (drop[w*WB_DEPTH +: WB_DEPTH])
     );
   end
 
diff --git a/rtl/lane/vrf_writeback_buffer.sv b/rtl/lane/vrf_writeback_buffer.sv
index 1666ab3..78251c6 100644
--- a/rtl/lane/vrf_writeback_buffer.sv
+++ b/rtl/lane/vrf_writeback_buffer.sv
@@ -3,7 +3,8 @@
 // The writeback named by the tag is registered, then merged into the entry
 // under its byte strobes. Of the merged entries, the oldest asks for its bank,
 // so a writeback that comes late holds back no other group. An entry is free
-// again once its bank write is granted.
+// again once its bank write is granted, or when a later writeback of its
+// group merges elsewhere and drops it.
 module vrf_writeback_buffer
   import vrf_pkg::*;
 (
@@ -46,7 +47,11 @@ module vrf_writeback_buffer
   output logic                        merge,
   output logic [SLOT_W-1:0]           merge_slot,
   output logic [PREG_W-1:0]           merge_preg,
-  output logic [EG_W-1:0]             merge_eg
+  output logic [EG_W-1:0]             merge_eg,
+  output logic [WB_DEPTH-1:0]         written,
+
+  // entries whose group a later writeback has taken
+  input  logic [WB_DEPTH-1:0]         drop
 );
 
   logic [WB_DEPTH-1:0] busy;
@@ -126,6 +131,7 @@ module vrf_writeback_buffer
 
   assign merge = merge_q;
   assign merge_slot = merge_slot_q;
+  assign written = merged;
 
   // age order: older[i][j], for i < j, is set while entry i is the older
   logic [WB_DEPTH-1:0][WB_DEPTH-1:0] older;
@@ -176,7 +182,7 @@ module vrf_writeback_buffer
 
     assign alloc_here = alloc && (alloc_slot == SLOT_W'(e));
     assign merge_here = merge_q && (merge_slot_q == SLOT_W'(e));
-    assign free_here = wr_grant && write_select[e];
+    assign free_here = (wr_grant && write_select[e]) || drop[e];
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
