diff --git a/constraints/vrf/resets.sdc b/constraints/vrf/resets.sdc
index 251b885..8c91e12 100644
--- a/constraints/vrf/resets.sdc
+++ b/constraints/vrf/resets.sdc
@@ -4,3 +4,15 @@
 # has no meaning for an input that no clock launches.
 set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
 set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
+
+# Each reset pin also reaches the ready and valid outputs of its domain, through the gates that
+# hold them low from the fall of the pin. Those paths are held within two clk periods. The AXI
+# slave's outputs are budgeted against axi_clk, whose period that is, and their budget alone
+# exceeds one clk period. rst_n enters at the west end of the south edge and the lanes' ports
+# span the north edge, and a buffered wire across the block took 650 ps at SS, against the 706 ps
+# that one period leaves after the operand ports' budget. A fall two clk periods before an edge
+# takes effect there with the output's budget left.
+set_max_delay 2352 -ignore_clock_latency -from [get_ports axi_rst_n] \
+  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
+set_max_delay 2352 -ignore_clock_latency -from [get_ports rst_n] \
+  -to [get_ports {disp_ready opnd_valid* opnd_a_valid* opnd_b_valid* opnd_ls_valid*}]
diff --git a/constraints/vrf/shift.sdc b/constraints/vrf/shift.sdc
index 9f7534e..04afb89 100644
--- a/constraints/vrf/shift.sdc
+++ b/constraints/vrf/shift.sdc
@@ -55,3 +55,8 @@ set_output_delay {*}$scan_reference -max 1000 $functional_outputs
 set_output_delay {*}$scan_reference -min 0 $functional_outputs
 
 source constraints/vrf/resets.sdc
+
+# The reset pins' paths to the functional outputs hold those outputs low in reset. While shifting
+# the tester reads none of them, and the pins drive the resets directly, so these paths are not
+# timed in shift; func and capture hold them to the resets' maximum delay.
+set_false_path -from [get_ports {rst_n axi_rst_n}] -to $functional_outputs
