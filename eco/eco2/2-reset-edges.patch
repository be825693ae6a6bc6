diff --git a/rtl/top/vrf.sv b/rtl/top/vrf.sv
index 479b537..29a99fc 100644
--- a/rtl/top/vrf.sv
+++ b/rtl/top/vrf.sv
@@ -157,6 +157,10 @@ module vrf
   logic [LANES*RD_PORTS-1:0]          lane_sts_rd_last;
   logic [LANES*RD_PORTS*PREG_W-1:0]   lane_sts_rd_preg;
   logic [LANES-1:0]                   lane_sts_error;
+  logic [LANES*RD_PORTS-1:0]          lane_opnd_valid;
+  logic [LANES-1:0]                   lane_opnd_a_valid;
+  logic [LANES-1:0]                   lane_opnd_b_valid;
+  logic [LANES-1:0]                   lane_opnd_ls_valid;
   logic [LANES-1:0]                   sts_credit;
   logic [LANES*WR_PORTS-1:0]          sts_wb_valid;
   logic [LANES*WR_PORTS*PREG_W-1:0]   sts_wb_preg;
@@ -304,6 +308,7 @@ module vrf
     .core_rst_n       (core_rst_n),
     .axi_clk          (axi_clk),
     .axi_reset_n      (axi_reset_n),
+    .axi_reset_pin_n  (axi_rst_n),
     .axi_phase        (axi_phase),
     .s_axi_awvalid    (s_axi_awvalid),
     .s_axi_awready    (s_axi_awready),
@@ -613,6 +618,18 @@ module vrf
     .lockstep_mismatch  (lockstep_mismatch[2*3 +: 2])
   );
 
+  // operand valids
+  // The lanes' output registers clear only at a clock edge, so their valids
+  // are gated with the core reset pin itself, and a lane in reset delivers
+  // no bundle at the edge that ends the cycle of the fall. The pin stays low
+  // for four cycles at least, by which time the registers are clear.
+  for (genvar lane = 0; lane < LANES; lane++) begin : gen_opnd_gate
+    assign opnd_valid[lane*RD_PORTS +: RD_PORTS] = lane_opnd_valid[lane*RD_PORTS +: RD_PORTS] & {RD_PORTS{rst_n}};
+    assign opnd_a_valid[lane] = lane_opnd_a_valid[lane] & rst_n;
+    assign opnd_b_valid[lane] = lane_opnd_b_valid[lane] & rst_n;
+    assign opnd_ls_valid[lane] = lane_opnd_ls_valid[lane] & rst_n;
+  end
+
   // lanes
   vrf_lane u_lane0 (
     .clk           (pair_clk[0]),
@@ -648,12 +665,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[0*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[0]),
     .opnd_data     (opnd_data[0*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[0*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[0]),
+    .opnd_valid    (lane_opnd_valid[0*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[0]),
     .opnd_a_tag    (opnd_a_tag[0*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[0]),
+    .opnd_b_valid  (lane_opnd_b_valid[0]),
     .opnd_b_tag    (opnd_b_tag[0*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[0]),
+    .opnd_ls_valid (lane_opnd_ls_valid[0]),
     .opnd_ls_kind  (opnd_ls_kind[0*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[0*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[0*WR_PORTS +: WR_PORTS]),
@@ -696,12 +713,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[1*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[1]),
     .opnd_data     (opnd_data[1*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[1*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[1]),
+    .opnd_valid    (lane_opnd_valid[1*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[1]),
     .opnd_a_tag    (opnd_a_tag[1*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[1]),
+    .opnd_b_valid  (lane_opnd_b_valid[1]),
     .opnd_b_tag    (opnd_b_tag[1*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[1]),
+    .opnd_ls_valid (lane_opnd_ls_valid[1]),
     .opnd_ls_kind  (opnd_ls_kind[1*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[1*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[1*WR_PORTS +: WR_PORTS]),
@@ -744,12 +761,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[2*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[2]),
     .opnd_data     (opnd_data[2*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[2*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[2]),
+    .opnd_valid    (lane_opnd_valid[2*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[2]),
     .opnd_a_tag    (opnd_a_tag[2*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[2]),
+    .opnd_b_valid  (lane_opnd_b_valid[2]),
     .opnd_b_tag    (opnd_b_tag[2*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[2]),
+    .opnd_ls_valid (lane_opnd_ls_valid[2]),
     .opnd_ls_kind  (opnd_ls_kind[2*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[2*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[2*WR_PORTS +: WR_PORTS]),
@@ -792,12 +809,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[3*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[3]),
     .opnd_data     (opnd_data[3*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[3*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[3]),
+    .opnd_valid    (lane_opnd_valid[3*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[3]),
     .opnd_a_tag    (opnd_a_tag[3*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[3]),
+    .opnd_b_valid  (lane_opnd_b_valid[3]),
     .opnd_b_tag    (opnd_b_tag[3*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[3]),
+    .opnd_ls_valid (lane_opnd_ls_valid[3]),
     .opnd_ls_kind  (opnd_ls_kind[3*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[3*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[3*WR_PORTS +: WR_PORTS]),
@@ -840,12 +857,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[4*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[4]),
     .opnd_data     (opnd_data[4*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[4*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[4]),
+    .opnd_valid    (lane_opnd_valid[4*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[4]),
     .opnd_a_tag    (opnd_a_tag[4*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[4]),
+    .opnd_b_valid  (lane_opnd_b_valid[4]),
     .opnd_b_tag    (opnd_b_tag[4*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[4]),
+    .opnd_ls_valid (lane_opnd_ls_valid[4]),
     .opnd_ls_kind  (opnd_ls_kind[4*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[4*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[4*WR_PORTS +: WR_PORTS]),
@@ -888,12 +905,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[5*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[5]),
     .opnd_data     (opnd_data[5*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[5*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[5]),
+    .opnd_valid    (lane_opnd_valid[5*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[5]),
     .opnd_a_tag    (opnd_a_tag[5*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[5]),
+    .opnd_b_valid  (lane_opnd_b_valid[5]),
     .opnd_b_tag    (opnd_b_tag[5*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[5]),
+    .opnd_ls_valid (lane_opnd_ls_valid[5]),
     .opnd_ls_kind  (opnd_ls_kind[5*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[5*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[5*WR_PORTS +: WR_PORTS]),
@@ -936,12 +953,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[6*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[6]),
     .opnd_data     (opnd_data[6*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[6*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[6]),
+    .opnd_valid    (lane_opnd_valid[6*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[6]),
     .opnd_a_tag    (opnd_a_tag[6*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[6]),
+    .opnd_b_valid  (lane_opnd_b_valid[6]),
     .opnd_b_tag    (opnd_b_tag[6*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[6]),
+    .opnd_ls_valid (lane_opnd_ls_valid[6]),
     .opnd_ls_kind  (opnd_ls_kind[6*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[6*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[6*WR_PORTS +: WR_PORTS]),
@@ -984,12 +1001,12 @@ module vrf
     .sts_rd_preg   (lane_sts_rd_preg[7*RD_PORTS*PREG_W +: RD_PORTS*PREG_W]),
     .sts_error     (lane_sts_error[7]),
     .opnd_data     (opnd_data[7*RD_PORTS*DATA_W +: RD_PORTS*DATA_W]),
-    .opnd_valid    (opnd_valid[7*RD_PORTS +: RD_PORTS]),
-    .opnd_a_valid  (opnd_a_valid[7]),
+    .opnd_valid    (lane_opnd_valid[7*RD_PORTS +: RD_PORTS]),
+    .opnd_a_valid  (lane_opnd_a_valid[7]),
     .opnd_a_tag    (opnd_a_tag[7*TAG_W +: TAG_W]),
-    .opnd_b_valid  (opnd_b_valid[7]),
+    .opnd_b_valid  (lane_opnd_b_valid[7]),
     .opnd_b_tag    (opnd_b_tag[7*TAG_W +: TAG_W]),
-    .opnd_ls_valid (opnd_ls_valid[7]),
+    .opnd_ls_valid (lane_opnd_ls_valid[7]),
     .opnd_ls_kind  (opnd_ls_kind[7*3 +: 3]),
     .opnd_ls_tag   (opnd_ls_tag[7*TAG_W +: TAG_W]),
     .wb_valid      (wb_valid[7*WR_PORTS +: WR_PORTS]),
diff --git a/rtl/top/vrf_clock_unit.sv b/rtl/top/vrf_clock_unit.sv
index 067f1fc..e5b038f 100644
--- a/rtl/top/vrf_clock_unit.sv
+++ b/rtl/top/vrf_clock_unit.sv
@@ -115,7 +115,9 @@ module vrf_clock_unit (
 
   // AXI reset stretch
   // The AXI registers see at least four axi_clk edges of reset, even when
-  // both resets end together and the divider has only just started.
+  // both resets end together and the divider has only just started. The
+  // counter clears at a clk edge, so the synchronizer's output asserts the
+  // reset itself, from the fall of the pin.
   always_ff @(posedge top_clk) begin
     if (!axi_rst_in_n) begin
       axi_hold_count <= 4'd0;
@@ -124,7 +126,7 @@ module vrf_clock_unit (
     end
   end
 
-  assign axi_reset_n = test_mode ? axi_rst_n : axi_hold_count[3];
+  assign axi_reset_n = test_mode ? axi_rst_n : (axi_hold_count[3] & axi_rst_in_n);
 
   // scan phase counter
   // The counter is cleared asynchronously while scan_en is low, so the first
diff --git a/rtl/top/vrf_csr.sv b/rtl/top/vrf_csr.sv
index 4098c7a..1769101 100644
--- a/rtl/top/vrf_csr.sv
+++ b/rtl/top/vrf_csr.sv
@@ -10,6 +10,7 @@ module vrf_csr
   input  logic        core_rst_n,
   input  logic        axi_clk,
   input  logic        axi_reset_n,
+  input  logic        axi_reset_pin_n,
   input  logic        axi_phase,
 
   input  logic        s_axi_awvalid,
@@ -233,12 +234,15 @@ module vrf_csr
     end
   end
 
-  // outputs straight from axi_clk registers
-  assign s_axi_awready = awready_q;
-  assign s_axi_wready = wready_q;
-  assign s_axi_arready = arready_q;
-  assign s_axi_bvalid = bvalid_q;
-  assign s_axi_rvalid = rvalid_q;
+  // outputs from axi_clk registers
+  // The handshake outputs are gated with the AXI reset pin itself, because
+  // the registers clear only at the next axi_clk edge. The pin stays low for
+  // four clk cycles at least, by which time they are clear.
+  assign s_axi_awready = awready_q & axi_reset_pin_n;
+  assign s_axi_wready = wready_q & axi_reset_pin_n;
+  assign s_axi_arready = arready_q & axi_reset_pin_n;
+  assign s_axi_bvalid = bvalid_q & axi_reset_pin_n;
+  assign s_axi_rvalid = rvalid_q & axi_reset_pin_n;
   assign s_axi_bresp = bresp_q;
   assign s_axi_rresp = rresp_q;
   assign s_axi_rdata = rdata_q;
diff --git a/rtl/top/vrf_rename.sv b/rtl/top/vrf_rename.sv
index a52af45..af55c10 100644
--- a/rtl/top/vrf_rename.sv
+++ b/rtl/top/vrf_rename.sv
@@ -97,8 +97,11 @@ module vrf_rename
   logic [2:0]           first_group;
 
   // acceptance
-  assign accept = disp_valid & ready_q;
-  assign disp_ready = ready_q;
+  // Ready and acceptance are gated with the reset pin itself, so that the
+  // edge that ends the cycle of its fall takes no instruction. The pin stays
+  // low for four cycles at least, by which time ready_q is clear.
+  assign accept = disp_valid & ready_q & reset_pin_n;
+  assign disp_ready = ready_q & reset_pin_n;
 
   // dispatch ready for the next cycle
   // Releases, pickups and commits of this cycle are not counted back, so
