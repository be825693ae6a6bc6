# Top level: ports, memories, crossings, scan and power, shared by the release top and its ECOs; each
# configuration names its own modes and hardened lane

# Ports that the specification's table leaves out, budgeted as the dispatch side
[[timing.port]]
name = "fu_credit*"
modes = ["func", "capture"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "axi_phase"
modes = ["func", "capture"]
output_ns = [0.0, 0.590]

# Scan pins outside shift are static, and every port in shift is timed against scan_clk
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Resets
# The resets assert asynchronously, through the synchronizers' clear pins, into logic whose resets are
# synchronous, so the reset scheme's check, which wants the raw reset to reach the synchronizers alone,
# does not fit; the release runs through the two flops on clk.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin clears its two-flop synchronizer on clk at once and is released through it; registers behind it may take the assertion one clk edge apart, which the reset, held for at least four edges, covers"

# In both test modes test_mode takes the resets past their synchronizers, so the tester drives them
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "with test_mode high the reset pins reach the registers directly, as scan controls them; the tester changes a reset only while the clocks are stopped between patterns, so no register samples it near an edge"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored (interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave treats every access alike and ignores the protection attributes (interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
         "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
         "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable field lies in bits [2:0] of a register, so a write reads only wstrb[0] and wdata[2:0] (interface, AXI4-Lite slave)"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan and global placement"

# Bump feed points on each rail's own M9 straps under its 16 um pads, 30 bumps a rail on a 50 um
# checkerboard. Written by the top's power-grid stage (flow/top/02_power.tcl, reports/02_power/power_sources.toml).
[power]
# Power over the steady part of the workload, as for the lane: the chained full-length operations
# on both pipes over which the bench measures pair_cycles. Each lane counts at its own run's power,
# taken over the same window.
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 36.200, 26.722], ["M9", 36.200, 32.055], ["M9", 36.200, 37.388], ["M9", 29.800, 26.722], ["M9", 29.800, 32.055], ["M9", 29.800, 37.388], ["M9", 36.200, 126.722], ["M9", 36.200, 132.055], ["M9", 36.200, 137.388], ["M9", 29.800, 126.722], ["M9", 29.800, 132.055], ["M9", 29.800, 137.388], ["M9", 87.400, 76.722], ["M9", 87.400, 82.055], ["M9", 87.400, 87.388], ["M9", 81.000, 76.722], ["M9", 81.000, 82.055], ["M9", 81.000, 87.388], ["M9", 87.400, 176.722], ["M9", 87.400, 182.055], ["M9", 87.400, 187.388], ["M9", 81.000, 176.722], ["M9", 81.000, 182.055], ["M9", 81.000, 187.388], ["M9", 138.600, 26.722], ["M9", 138.600, 32.055], ["M9", 138.600, 37.388], ["M9", 132.200, 26.722], ["M9", 132.200, 32.055], ["M9", 132.200, 37.388], ["M9", 138.600, 126.722], ["M9", 138.600, 132.055], ["M9", 138.600, 137.388], ["M9", 132.200, 126.722], ["M9", 132.200, 132.055], ["M9", 132.200, 137.388], ["M9", 189.800, 76.722], ["M9", 189.800, 82.055], ["M9", 189.800, 87.388], ["M9", 183.400, 76.722], ["M9", 183.400, 82.055], ["M9", 183.400, 87.388], ["M9", 177.000, 76.722], ["M9", 177.000, 82.055], ["M9", 177.000, 87.388], ["M9", 189.800, 176.722], ["M9", 189.800, 182.055], ["M9", 189.800, 187.388], ["M9", 183.400, 176.722], ["M9", 183.400, 182.055], ["M9", 183.400, 187.388], ["M9", 177.000, 176.722], ["M9", 177.000, 182.055], ["M9", 177.000, 187.388], ["M9", 241.000, 26.722], ["M9", 241.000, 32.055], ["M9", 241.000, 37.388], ["M9", 234.600, 26.722], ["M9", 234.600, 32.055], ["M9", 234.600, 37.388], ["M9", 228.200, 26.722], ["M9", 228.200, 32.055], ["M9", 228.200, 37.388], ["M9", 241.000, 126.722], ["M9", 241.000, 132.055], ["M9", 241.000, 137.388], ["M9", 234.600, 126.722], ["M9", 234.600, 132.055], ["M9", 234.600, 137.388], ["M9", 228.200, 126.722], ["M9", 228.200, 132.055], ["M9", 228.200, 137.388], ["M9", 285.800, 76.722], ["M9", 285.800, 82.055], ["M9", 285.800, 87.388], ["M9", 279.400, 76.722], ["M9", 279.400, 82.055], ["M9", 279.400, 87.388], ["M9", 285.800, 176.722], ["M9", 285.800, 182.055], ["M9", 285.800, 187.388], ["M9", 279.400, 176.722], ["M9", 279.400, 182.055], ["M9", 279.400, 187.388], ["M9", 337.000, 26.722], ["M9", 337.000, 32.055], ["M9", 337.000, 37.388], ["M9", 330.600, 26.722], ["M9", 330.600, 32.055], ["M9", 330.600, 37.388], ["M9", 337.000, 126.722], ["M9", 337.000, 132.055], ["M9", 337.000, 137.388], ["M9", 330.600, 126.722], ["M9", 330.600, 132.055], ["M9", 330.600, 137.388], ["M9", 388.200, 76.722], ["M9", 388.200, 82.055], ["M9", 388.200, 87.388], ["M9", 381.800, 76.722], ["M9", 381.800, 82.055], ["M9", 381.800, 87.388], ["M9", 388.200, 176.722], ["M9", 388.200, 182.055], ["M9", 388.200, 187.388], ["M9", 381.800, 176.722], ["M9", 381.800, 182.055], ["M9", 381.800, 187.388], ["M9", 439.400, 26.722], ["M9", 439.400, 32.055], ["M9", 439.400, 37.388], ["M9", 433.000, 26.722], ["M9", 433.000, 32.055], ["M9", 433.000, 37.388], ["M9", 439.400, 126.722], ["M9", 439.400, 132.055], ["M9", 439.400, 137.388], ["M9", 433.000, 126.722], ["M9", 433.000, 132.055], ["M9", 433.000, 137.388], ["M9", 490.600, 76.722], ["M9", 490.600, 82.055], ["M9", 490.600, 87.388], ["M9", 484.200, 76.722], ["M9", 484.200, 82.055], ["M9", 484.200, 87.388], ["M9", 477.800, 76.722], ["M9", 477.800, 82.055], ["M9", 477.800, 87.388], ["M9", 490.600, 176.722], ["M9", 490.600, 182.055], ["M9", 490.600, 187.388], ["M9", 484.200, 176.722], ["M9", 484.200, 182.055], ["M9", 484.200, 187.388], ["M9", 477.800, 176.722], ["M9", 477.800, 182.055], ["M9", 477.800, 187.388], ["M9", 535.400, 26.722], ["M9", 535.400, 32.055], ["M9", 535.400, 37.388], ["M9", 529.000, 26.722], ["M9", 529.000, 32.055], ["M9", 529.000, 37.388], ["M9", 535.400, 126.722], ["M9", 535.400, 132.055], ["M9", 535.400, 137.388], ["M9", 529.000, 126.722], ["M9", 529.000, 132.055], ["M9", 529.000, 137.388], ["M9", 586.600, 76.722], ["M9", 586.600, 82.055], ["M9", 586.600, 87.388], ["M9", 580.200, 76.722], ["M9", 580.200, 82.055], ["M9", 580.200, 87.388], ["M9", 586.600, 176.722], ["M9", 586.600, 182.055], ["M9", 586.600, 187.388], ["M9", 580.200, 176.722], ["M9", 580.200, 182.055], ["M9", 580.200, 187.388], ["M9", 637.800, 26.722], ["M9", 637.800, 32.055], ["M9", 637.800, 37.388], ["M9", 631.400, 26.722], ["M9", 631.400, 32.055], ["M9", 631.400, 37.388], ["M9", 637.800, 126.722], ["M9", 637.800, 132.055], ["M9", 637.800, 137.388], ["M9", 631.400, 126.722], ["M9", 631.400, 132.055], ["M9", 631.400, 137.388], ["M9", 689.000, 76.722], ["M9", 689.000, 82.055], ["M9", 689.000, 87.388], ["M9", 682.600, 76.722], ["M9", 682.600, 82.055], ["M9", 682.600, 87.388], ["M9", 689.000, 176.722], ["M9", 689.000, 182.055], ["M9", 689.000, 187.388], ["M9", 682.600, 176.722], ["M9", 682.600, 182.055], ["M9", 682.600, 187.388], ["M9", 740.200, 26.722], ["M9", 740.200, 32.055], ["M9", 740.200, 37.388], ["M9", 733.800, 26.722], ["M9", 733.800, 32.055], ["M9", 733.800, 37.388], ["M9", 727.400, 26.722], ["M9", 727.400, 32.055], ["M9", 727.400, 37.388], ["M9", 740.200, 126.722], ["M9", 740.200, 132.055], ["M9", 740.200, 137.388], ["M9", 733.800, 126.722], ["M9", 733.800, 132.055], ["M9", 733.800, 137.388], ["M9", 727.400, 126.722], ["M9", 727.400, 132.055], ["M9", 727.400, 137.388]]
sources.VSS = [["M9", 39.400, 76.722], ["M9", 39.400, 82.055], ["M9", 39.400, 87.388], ["M9", 33.000, 76.722], ["M9", 33.000, 82.055], ["M9", 33.000, 87.388], ["M9", 39.400, 176.722], ["M9", 39.400, 182.055], ["M9", 39.400, 187.388], ["M9", 33.000, 176.722], ["M9", 33.000, 182.055], ["M9", 33.000, 187.388], ["M9", 90.600, 26.722], ["M9", 90.600, 32.055], ["M9", 90.600, 37.388], ["M9", 84.200, 26.722], ["M9", 84.200, 32.055], ["M9", 84.200, 37.388], ["M9", 77.800, 26.722], ["M9", 77.800, 32.055], ["M9", 77.800, 37.388], ["M9", 90.600, 126.722], ["M9", 90.600, 132.055], ["M9", 90.600, 137.388], ["M9", 84.200, 126.722], ["M9", 84.200, 132.055], ["M9", 84.200, 137.388], ["M9", 77.800, 126.722], ["M9", 77.800, 132.055], ["M9", 77.800, 137.388], ["M9", 135.400, 76.722], ["M9", 135.400, 82.055], ["M9", 135.400, 87.388], ["M9", 129.000, 76.722], ["M9", 129.000, 82.055], ["M9", 129.000, 87.388], ["M9", 135.400, 176.722], ["M9", 135.400, 182.055], ["M9", 135.400, 187.388], ["M9", 129.000, 176.722], ["M9", 129.000, 182.055], ["M9", 129.000, 187.388], ["M9", 186.600, 26.722], ["M9", 186.600, 32.055], ["M9", 186.600, 37.388], ["M9", 180.200, 26.722], ["M9", 180.200, 32.055], ["M9", 180.200, 37.388], ["M9", 186.600, 126.722], ["M9", 186.600, 132.055], ["M9", 186.600, 137.388], ["M9", 180.200, 126.722], ["M9", 180.200, 132.055], ["M9", 180.200, 137.388], ["M9", 237.800, 76.722], ["M9", 237.800, 82.055], ["M9", 237.800, 87.388], ["M9", 231.400, 76.722], ["M9", 231.400, 82.055], ["M9", 231.400, 87.388], ["M9", 237.800, 176.722], ["M9", 237.800, 182.055], ["M9", 237.800, 187.388], ["M9", 231.400, 176.722], ["M9", 231.400, 182.055], ["M9", 231.400, 187.388], ["M9", 289.000, 26.722], ["M9", 289.000, 32.055], ["M9", 289.000, 37.388], ["M9", 282.600, 26.722], ["M9", 282.600, 32.055], ["M9", 282.600, 37.388], ["M9", 289.000, 126.722], ["M9", 289.000, 132.055], ["M9", 289.000, 137.388], ["M9", 282.600, 126.722], ["M9", 282.600, 132.055], ["M9", 282.600, 137.388], ["M9", 340.200, 76.722], ["M9", 340.200, 82.055], ["M9", 340.200, 87.388], ["M9", 333.800, 76.722], ["M9", 333.800, 82.055], ["M9", 333.800, 87.388], ["M9", 327.400, 76.722], ["M9", 327.400, 82.055], ["M9", 327.400, 87.388], ["M9", 340.200, 176.722], ["M9", 340.200, 182.055], ["M9", 340.200, 187.388], ["M9", 333.800, 176.722], ["M9", 333.800, 182.055], ["M9", 333.800, 187.388], ["M9", 327.400, 176.722], ["M9", 327.400, 182.055], ["M9", 327.400, 187.388], ["M9", 385.000, 26.722], ["M9", 385.000, 32.055], ["M9", 385.000, 37.388], ["M9", 378.600, 26.722], ["M9", 378.600, 32.055], ["M9", 378.600, 37.388], ["M9", 385.000, 126.722], ["M9", 385.000, 132.055], ["M9", 385.000, 137.388], ["M9", 378.600, 126.722], ["M9", 378.600, 132.055], ["M9", 378.600, 137.388], ["M9", 436.200, 76.722], ["M9", 436.200, 82.055], ["M9", 436.200, 87.388], ["M9", 429.800, 76.722], ["M9", 429.800, 82.055], ["M9", 429.800, 87.388], ["M9", 436.200, 176.722], ["M9", 436.200, 182.055], ["M9", 436.200, 187.388], ["M9", 429.800, 176.722], ["M9", 429.800, 182.055], ["M9", 429.800, 187.388], ["M9", 487.400, 26.722], ["M9", 487.400, 32.055], ["M9", 487.400, 37.388], ["M9", 481.000, 26.722], ["M9", 481.000, 32.055], ["M9", 481.000, 37.388], ["M9", 487.400, 126.722], ["M9", 487.400, 132.055], ["M9", 487.400, 137.388], ["M9", 481.000, 126.722], ["M9", 481.000, 132.055], ["M9", 481.000, 137.388], ["M9", 538.600, 76.722], ["M9", 538.600, 82.055], ["M9", 538.600, 87.388], ["M9", 532.200, 76.722], ["M9", 532.200, 82.055], ["M9", 532.200, 87.388], ["M9", 538.600, 176.722], ["M9", 538.600, 182.055], ["M9", 538.600, 187.388], ["M9", 532.200, 176.722], ["M9", 532.200, 182.055], ["M9", 532.200, 187.388], ["M9", 589.800, 26.722], ["M9", 589.800, 32.055], ["M9", 589.800, 37.388], ["M9", 583.400, 26.722], ["M9", 583.400, 32.055], ["M9", 583.400, 37.388], ["M9", 577.000, 26.722], ["M9", 577.000, 32.055], ["M9", 577.000, 37.388], ["M9", 589.800, 126.722], ["M9", 589.800, 132.055], ["M9", 589.800, 137.388], ["M9", 583.400, 126.722], ["M9", 583.400, 132.055], ["M9", 583.400, 137.388], ["M9", 577.000, 126.722], ["M9", 577.000, 132.055], ["M9", 577.000, 137.388], ["M9", 641.000, 76.722], ["M9", 641.000, 82.055], ["M9", 641.000, 87.388], ["M9", 634.600, 76.722], ["M9", 634.600, 82.055], ["M9", 634.600, 87.388], ["M9", 628.200, 76.722], ["M9", 628.200, 82.055], ["M9", 628.200, 87.388], ["M9", 641.000, 176.722], ["M9", 641.000, 182.055], ["M9", 641.000, 187.388], ["M9", 634.600, 176.722], ["M9", 634.600, 182.055], ["M9", 634.600, 187.388], ["M9", 628.200, 176.722], ["M9", 628.200, 182.055], ["M9", 628.200, 187.388], ["M9", 685.800, 26.722], ["M9", 685.800, 32.055], ["M9", 685.800, 37.388], ["M9", 679.400, 26.722], ["M9", 679.400, 32.055], ["M9", 679.400, 37.388], ["M9", 685.800, 126.722], ["M9", 685.800, 132.055], ["M9", 685.800, 137.388], ["M9", 679.400, 126.722], ["M9", 679.400, 132.055], ["M9", 679.400, 137.388], ["M9", 737.000, 76.722], ["M9", 737.000, 82.055], ["M9", 737.000, 87.388], ["M9", 730.600, 76.722], ["M9", 730.600, 82.055], ["M9", 730.600, 87.388], ["M9", 737.000, 176.722], ["M9", 737.000, 182.055], ["M9", 737.000, 187.388], ["M9", 730.600, 176.722], ["M9", 730.600, 182.055], ["M9", 730.600, 187.388]]
