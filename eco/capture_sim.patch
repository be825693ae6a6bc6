--- a/tb/scan/vrf_capture_domains.py
+++ b/tb/scan/vrf_capture_domains.py
@@ -0,0 +1,144 @@
+#!/usr/bin/env python3
+"""Clock domain of every flop of the block, for the capture testbench.
+
+usage: vrf_capture_domains.py NETLIST CHAINS_SVH TAPS_SV OUT_SVH
+
+Each flop's clock pin is followed back through buffers and inverters to the
+cell that makes its clock in the clock unit. The flops are numbered as the
+scan simulation's taps number them, so the tables index flop_qn directly.
+"""
+
+import re
+import sys
+
+CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
+PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
+OUTPUT_PINS = {"Y", "QN", "GCLK"}
+
+# controller p clocks lane pair p, 4 the top, and the AXI gate sits on the top's clock
+CONTROLLER = re.compile(r"^u_clock_unit\.gen_controller\[(\d)\]\.")
+AXI_GATE = "u_clock_unit.u_axi_gate."
+
+# the AXI pair: a state bit launches at pulse 1, an address bit captures at pulse 3
+NAMED_FLOPS = {
+    "STATE_0": "u_csr.state_q[0]",
+    "STATE_1": "u_csr.state_q[1]",
+    "STATE_2": "u_csr.state_q[2]",
+    "ADDRESS_0": "u_csr.write_address_q[0]",
+}
+
+
+def fail(message):
+    print(f"CAPTURE DOMAINS FAIL: {message}")
+    sys.exit(1)
+
+
+def plain(name):
+    return name.replace("\\", "").strip()
+
+
+def read_netlist(path):
+    cells = {}
+    driver = {}
+    for master, name, body in CELL.findall(open(path).read()):
+        if master in ("module", "input", "output", "wire", "assign"):
+            continue
+        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
+        name = plain(name)
+        cells[name] = (master, pins)
+        for pin, net in pins.items():
+            if pin in OUTPUT_PINS:
+                driver[net] = name
+    return cells, driver
+
+
+def clock_source(net, cells, driver):
+    while net in driver:
+        master, pins = cells[driver[net]]
+        if not master.startswith(("BUF", "INV", "HB")):
+            return driver[net]
+        net = pins["A"]
+    return net
+
+
+def localparam(name, kind, values):
+    rows = [", ".join(str(value) for value in values[first:first + 16]) for first in range(0, len(values), 16)]
+    return f"localparam {kind} {name} [{len(values)}] = '{{\n    " + ",\n    ".join(rows) + "};"
+
+
+def tap_nets(text, instance, pin):
+    match = re.search(rf"\b{instance} \((.*?)\n\);", text, re.S)
+    if not match:
+        fail(f"no {instance} in the taps")
+    nets = re.search(rf"\.{pin}\(\{{(.*?)\}}\)", match.group(1), re.S)
+    return [plain(net) for net in reversed(nets.group(1).split(","))]
+
+
+def main():
+    if len(sys.argv) != 5:
+        fail("usage: vrf_capture_domains.py NETLIST CHAINS_SVH TAPS_SV OUT_SVH")
+    netlist, chains_svh, taps_sv, out_svh = sys.argv[1:]
+    cells, driver = read_netlist(netlist)
+    sizes = dict(re.findall(r"localparam int (\w+) = (\d+);", open(chains_svh).read()))
+    lane_flops = int(sizes["LANE_FLOPS"])
+    top_flops = int(sizes["TOP_FLOPS"])
+
+    # lanes
+    lane_pair = []
+    for lane in range(8):
+        if f"u_lane{lane}" not in cells:
+            fail(f"no u_lane{lane}")
+        source = clock_source(cells[f"u_lane{lane}"][1]["clk"], cells, driver)
+        match = CONTROLLER.match(source)
+        if not match or int(match.group(1)) > 3:
+            fail(f"u_lane{lane} is clocked from {source}, not a pair's controller")
+        lane_pair.append(int(match.group(1)))
+
+    # the top's own chains
+    owner = {}
+    for name, (master, pins) in cells.items():
+        if master.startswith(("DFF", "SDF")) and "QN" in pins:
+            owner[pins["QN"]] = name
+    taps = open(taps_sv).read()
+    qn = tap_nets(taps, "u_scan_taps", "qn")
+    clk = tap_nets(taps, "u_scan_taps", "clk")
+    if len(qn) != top_flops or len(clk) != top_flops:
+        fail(f"the taps hold {len(qn)} flops, the chain tables {top_flops}")
+    axi = []
+    named = {}
+    for index, (net, clock) in enumerate(zip(qn, clk)):
+        flop = owner.get(net)
+        if flop is None:
+            fail(f"no flop drives {net}, flop {index} of the taps")
+        source = clock_source(clock, cells, driver)
+        if source.startswith(AXI_GATE):
+            axi.append(1)
+        elif CONTROLLER.match(source) and CONTROLLER.match(source).group(1) == "4":
+            axi.append(0)
+        else:
+            fail(f"{flop} is clocked from {source}, neither the top's controller nor the AXI gate")
+        register = flop.split("$")[0]
+        for key, wanted in NAMED_FLOPS.items():
+            if register == wanted:
+                named[key] = (8 * lane_flops + index, register)
+    for key, wanted in NAMED_FLOPS.items():
+        if key not in named:
+            fail(f"no flop of {wanted} on the top's chains")
+        if not axi[named[key][0] - 8 * lane_flops]:
+            fail(f"{wanted} is not in the AXI domain")
+
+    with open(out_svh, "w") as out:
+        out.write(f"// written by vrf_capture_domains.py from {netlist}\n")
+        out.write(localparam("LANE_PAIR", "int", lane_pair) + "\n")
+        out.write(localparam("TOP_AXI", "bit", axi) + "\n")
+        for key, (index, register) in named.items():
+            out.write(f"localparam int {key}_FLOP = {index};\n")
+            out.write(f'localparam string {key}_NAME = "{register}";\n')
+    print(f"lanes 0 to 7 on pairs {' '.join(map(str, lane_pair))}")
+    print(f"top chain flops {top_flops}: {top_flops - sum(axi)} on the top's clock, {sum(axi)} behind the AXI gate")
+    for key, (index, register) in named.items():
+        print(f"{register} is flop {index}")
+    print("CAPTURE DOMAINS PASS")
+
+
+main()
--- a/tb/scan/vrf_capture_tb.sv
+++ b/tb/scan/vrf_capture_tb.sv
@@ -0,0 +1,380 @@
+// Launch-on-capture test of the routed block with its eight lanes as
+// netlists: one load, one capture and the unload. It checks the clk pulses
+// that reach each clock domain, one transition launched and captured inside
+// the AXI domain, and the captured state as it leaves the chains.
+module vrf_capture_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // chain tables and clock domains of the netlist under test
+  `include "chains.svh"
+  `include "domains.svh"
+
+  localparam real SCAN_NS = 5.0;
+  localparam real CAPTURE_NS = 1.176;
+  localparam int CAPTURE_CYCLES = 8;
+  localparam int TOP_GROUP = 4;
+
+  // domains 0 to 3 are the lane pairs; pulse 1 is bit 0
+  localparam int DOMAINS = 6;
+  localparam int TOP_DOMAIN = 4;
+  localparam int AXI_DOMAIN = 5;
+  localparam logic [CAPTURE_CYCLES-1:0] EXPECTED [DOMAINS] = '{8'b111, 8'b111, 8'b111, 8'b111, 8'b111, 8'b101};
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b1;
+  logic axi_rst_n = 1'b1;
+  logic scan_clk = 1'b0;
+  logic scan_en = 1'b1;
+  logic test_mode = 1'b1;
+  logic [15:0] scan_in = '0;
+  wire [15:0] scan_out;
+
+  // functional inputs: the AXI write request is held, the rest random during capture
+  logic s_axi_awvalid = 1'b0;
+  logic s_axi_wvalid = 1'b0;
+  logic [11:0] s_axi_awaddr = '0;
+  wire disp_valid;
+  wire [1:0] disp_pipe;
+  wire [4:0] disp_vd;
+  wire [4:0] disp_vs1;
+  wire [4:0] disp_vs2;
+  wire [2:0] disp_src_en;
+  wire disp_masked;
+  wire commit_valid;
+  wire [2:0] fu_credit;
+  wire [23:0] wb_valid;
+  wire [167:0] wb_tag;
+  wire [1535:0] wb_data;
+  wire [191:0] wb_strb;
+  wire [2:0] s_axi_awprot;
+  wire [31:0] s_axi_wdata;
+  wire [3:0] s_axi_wstrb;
+  wire s_axi_bready;
+  wire s_axi_arvalid;
+  wire [11:0] s_axi_araddr;
+  wire [2:0] s_axi_arprot;
+  wire s_axi_rready;
+  logic [2002:0] stimulus = '0;
+  assign {disp_valid, disp_pipe, disp_vd, disp_vs1, disp_vs2, disp_src_en, disp_masked, commit_valid, fu_credit,
+          wb_valid, wb_tag, wb_data, wb_strb, s_axi_awprot, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid,
+          s_axi_araddr, s_axi_arprot, s_axi_rready} = stimulus;
+
+  // outputs
+  wire axi_phase;
+  wire disp_ready;
+  wire [3583:0] opnd_data;
+  wire [55:0] opnd_valid;
+  wire [7:0] opnd_a_valid;
+  wire [55:0] opnd_a_tag;
+  wire [7:0] opnd_b_valid;
+  wire [55:0] opnd_b_tag;
+  wire [7:0] opnd_ls_valid;
+  wire [23:0] opnd_ls_kind;
+  wire [55:0] opnd_ls_tag;
+  wire s_axi_awready;
+  wire s_axi_wready;
+  wire s_axi_bvalid;
+  wire [1:0] s_axi_bresp;
+  wire s_axi_arready;
+  wire s_axi_rvalid;
+  wire [31:0] s_axi_rdata;
+  wire [1:0] s_axi_rresp;
+
+  vrf dut (.*);
+
+  // every flop of the block: lanes 0 to 7, the top's chains, the top's other flops
+  wire [FLOPS-1:0] flop_qn = {dut.u_other_taps.qn, dut.u_scan_taps.qn,
+                              dut.u_lane7.u_scan_taps.qn, dut.u_lane6.u_scan_taps.qn,
+                              dut.u_lane5.u_scan_taps.qn, dut.u_lane4.u_scan_taps.qn,
+                              dut.u_lane3.u_scan_taps.qn, dut.u_lane2.u_scan_taps.qn,
+                              dut.u_lane1.u_scan_taps.qn, dut.u_lane0.u_scan_taps.qn};
+  wire [FLOPS-1:0] flop_d = {dut.u_other_taps.d, dut.u_scan_taps.d,
+                             dut.u_lane7.u_scan_taps.d, dut.u_lane6.u_scan_taps.d,
+                             dut.u_lane5.u_scan_taps.d, dut.u_lane4.u_scan_taps.d,
+                             dut.u_lane3.u_scan_taps.d, dut.u_lane2.u_scan_taps.d,
+                             dut.u_lane1.u_scan_taps.d, dut.u_lane0.u_scan_taps.d};
+  wire [FLOPS-1:0] flop_clk = {dut.u_other_taps.clk, dut.u_scan_taps.clk,
+                               dut.u_lane7.u_scan_taps.clk, dut.u_lane6.u_scan_taps.clk,
+                               dut.u_lane5.u_scan_taps.clk, dut.u_lane4.u_scan_taps.clk,
+                               dut.u_lane3.u_scan_taps.clk, dut.u_lane2.u_scan_taps.clk,
+                               dut.u_lane1.u_scan_taps.clk, dut.u_lane0.u_scan_taps.clk};
+  wire [FLOPS-1:0] on_chains = {{OTHER_FLOPS{1'b0}}, {(FLOPS - OTHER_FLOPS){1'b1}}};
+
+  `include "vrf_scan_common.svh"
+
+  function automatic int domain_of(int flop);
+    if (flop < 8 * LANE_FLOPS) begin
+      return LANE_PAIR[flop / LANE_FLOPS];
+    end
+    return TOP_AXI[flop - 8 * LANE_FLOPS] ? AXI_DOMAIN : TOP_DOMAIN;
+  endfunction
+
+  function automatic string domain_name(int domain);
+    if (domain == AXI_DOMAIN) begin
+      return "AXI flops";
+    end else if (domain == TOP_DOMAIN) begin
+      return "top flops";
+    end
+    return $sformatf("pair %0d", domain);
+  endfunction
+
+  function automatic string pulse_list(logic [CAPTURE_CYCLES-1:0] pulses);
+    string text = "";
+    for (int pulse = 0; pulse < CAPTURE_CYCLES; pulse++) begin
+      if (pulses[pulse]) begin
+        text = {text, text == "" ? "" : " ", $sformatf("%0d", pulse + 1)};
+      end
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
+  // Same rounds as the shift simulation: pair p shifts on the rising edge of
+  // slot p and the top on a falling edge, each chain's pins changing on the
+  // edge before.
+  function automatic void drive(int group, int step);
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      if (CHAIN_GROUP[chain] == group) begin
+        scan_in[CHAIN_PIN[chain]] = stream_bit(chain, step);
+      end
+    end
+  endfunction
+
+  task automatic load(string pattern);
+    int wrong = 0;
+    drive(0, 0);
+    for (int step = 0; step < rounds; step++) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        #(SCAN_NS * 0.3);
+        for (int chain = 0; chain < CHAINS; chain++) begin
+          if (CHAIN_GROUP[chain] == slot || (slot == 0 && CHAIN_GROUP[chain] == TOP_GROUP)) begin
+            wrong += check_unload(chain, step, scan_out[CHAIN_PIN[chain]], pattern);
+          end
+        end
+        #(SCAN_NS * 0.1);
+        scan_clk = 1'b1;
+        if (slot == 0) begin
+          drive(TOP_GROUP, step);
+        end
+        #(SCAN_NS * 0.5);
+        scan_clk = 1'b0;
+        if (slot < 3) begin
+          drive(slot + 1, step);
+        end else if (step + 1 < rounds) begin
+          drive(0, step + 1);
+        end
+        #(SCAN_NS * 0.1);
+      end
+    end
+    if (state_known) begin
+      $display("SHIFT %-12s %0d rounds, %0d bits unloaded, %0d differ", pattern, rounds, POSITIONS, wrong);
+    end else begin
+      $display("SHIFT %-12s %0d rounds", pattern, rounds);
+    end
+    if (wrong > 0) begin
+      report($sformatf("%s: %0d unloaded bits differ from the captured state", pattern, wrong));
+    end
+    state = target;
+    state_known = 1'b1;
+    check_state(pattern);
+  endtask
+
+  task automatic clock_cycles(int cycles);
+    repeat (cycles) begin
+      #(CAPTURE_NS / 2);
+      clk = 1'b1;
+      #(CAPTURE_NS / 2);
+      clk = 1'b0;
+    end
+  endtask
+
+  task automatic set_scan_en(bit value, string name);
+    logic [FLOPS-1:0] last = flop_qn;
+    int moved;
+    scan_en = value;
+    #(CAPTURE_NS / 4);
+    moved = $countones((flop_qn ^ last) & on_chains);
+    if (moved > 0) begin
+      report($sformatf("%s: %0d flops moved when scan_en %s", name, moved, value ? "rose" : "fell"));
+    end
+  endtask
+
+  // AXI pair
+  // u_csr.state_q[0] rises at pulse 1 as the slave leaves IDLE for
+  // WRITE_ACCEPT, which opens the load of u_csr.write_address_q[0] from
+  // s_axi_awaddr[2], so the address bit can change only at pulse 3. The flops
+  // hold the register's value and show its complement on QN, so a loaded 1
+  // puts the slave in IDLE and 0 in the address bit.
+  int place [FLOPS];
+
+  function automatic void load_axi_pair();
+    foreach (POSITION_FLOP[index]) begin
+      place[POSITION_FLOP[index]] = index;
+    end
+    target[place[STATE_0_FLOP]] = 1'b1;
+    target[place[STATE_1_FLOP]] = 1'b1;
+    target[place[STATE_2_FLOP]] = 1'b1;
+    target[place[ADDRESS_0_FLOP]] = 1'b1;
+  endfunction
+
+  function automatic void expect_pin(logic value, logic expected, string what);
+    if (value !== expected) begin
+      report($sformatf("transition %s to %s: %s is %b, expected %b", STATE_0_NAME, ADDRESS_0_NAME, what, value,
+                       expected));
+    end
+  endfunction
+
+  // flop pins in each capture cycle: D before the edge, the clock pin while
+  // clk is high, QN after the edge
+  logic [FLOPS-1:0] loaded;
+  logic [FLOPS-1:0] data [CAPTURE_CYCLES];
+  logic [FLOPS-1:0] clocked [CAPTURE_CYCLES];
+  logic [FLOPS-1:0] after [CAPTURE_CYCLES];
+  logic [CAPTURE_CYCLES-1:0] domain_pulses [DOMAINS] = '{default: '0};
+  logic [CAPTURE_CYCLES-1:0] top_pulses [TOP_FLOPS] = '{default: '0};
+
+  // Launch-on-capture: scan_en falls with both clocks low and clk runs for
+  // eight cycles. The first cycle in which a chain flop takes an edge is
+  // pulse 1.
+  task automatic capture(string name);
+    int first = -1;
+    int changed;
+    set_scan_en(1'b0, name);
+    foreach (stimulus[bit_index]) begin
+      stimulus[bit_index] = 1'($urandom);
+    end
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_awaddr = 12'($urandom) | 12'h004;
+    #(CAPTURE_NS);
+    loaded = flop_qn;
+    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
+      data[cycle] = flop_d;
+      clk = 1'b1;
+      #(CAPTURE_NS / 4);
+      clocked[cycle] = flop_clk & on_chains;
+      #(CAPTURE_NS / 4);
+      clk = 1'b0;
+      #(CAPTURE_NS / 2);
+      after[cycle] = flop_qn;
+      if (first < 0 && |clocked[cycle]) begin
+        first = cycle;
+      end
+    end
+    changed = $countones((flop_qn ^ loaded) & on_chains);
+
+    // the netlist's own response, for the unload
+    foreach (state[index]) begin
+      state[index] = flop_qn[POSITION_FLOP[index]];
+    end
+    set_scan_en(1'b1, name);
+    clock_cycles(4);
+    $display("CAPTURE %s: %0d chain flops changed", name, changed);
+    if (first < 0) begin
+      report($sformatf("%s: no clk pulse reached the chains", name));
+      return;
+    end
+
+    // pulses per domain
+    for (int cycle = first; cycle < CAPTURE_CYCLES; cycle++) begin
+      for (int flop = 0; flop < FLOPS - OTHER_FLOPS; flop++) begin
+        if (clocked[cycle][flop]) begin
+          domain_pulses[domain_of(flop)][cycle - first] = 1'b1;
+          if (flop >= 8 * LANE_FLOPS) begin
+            top_pulses[flop - 8 * LANE_FLOPS][cycle - first] = 1'b1;
+          end
+        end
+      end
+    end
+    for (int domain = 0; domain < DOMAINS; domain++) begin
+      $display("CAPTURE %-9s took clk pulses %s (expected %s)", domain_name(domain),
+               pulse_list(domain_pulses[domain]), pulse_list(EXPECTED[domain]));
+      if (domain_pulses[domain] != EXPECTED[domain]) begin
+        report($sformatf("%s: %s took clk pulses %s, expected %s", name, domain_name(domain),
+                         pulse_list(domain_pulses[domain]), pulse_list(EXPECTED[domain])));
+      end
+    end
+
+    // transition inside the AXI domain
+    if (first + 2 < CAPTURE_CYCLES) begin
+      expect_pin(data[first][STATE_0_FLOP], 1'b1, "the launch flop's D before pulse 1");
+      expect_pin(data[first][ADDRESS_0_FLOP], 1'b0, "the capture flop's D before pulse 1");
+      expect_pin(after[first][STATE_0_FLOP], 1'b0, "the launch flop's QN after pulse 1");
+      expect_pin(after[first + 1][ADDRESS_0_FLOP], 1'b1, "the capture flop's QN after pulse 2");
+      expect_pin(data[first + 2][ADDRESS_0_FLOP], 1'b1, "the capture flop's D before pulse 3");
+      expect_pin(after[first + 2][ADDRESS_0_FLOP], 1'b0, "the capture flop's QN after pulse 3");
+      $display("CAPTURE transition %s to %s: launch QN %b, then %b after pulse 1; capture QN %b, then %b, %b, %b",
+               STATE_0_NAME, ADDRESS_0_NAME, loaded[STATE_0_FLOP], after[first][STATE_0_FLOP],
+               loaded[ADDRESS_0_FLOP], after[first][ADDRESS_0_FLOP], after[first + 1][ADDRESS_0_FLOP],
+               after[first + 2][ADDRESS_0_FLOP]);
+    end else begin
+      report($sformatf("%s: pulse 1 came too late for a third pulse in %0d cycles", name, CAPTURE_CYCLES));
+    end
+
+    // Every flop of the top takes its domain's pulses, since the top has no
+    // clock gates of its own.
+    for (int domain = TOP_DOMAIN; domain <= AXI_DOMAIN; domain++) begin
+      int wrong = 0;
+      int example = -1;
+      int flops = 0;
+      for (int index = 0; index < TOP_FLOPS; index++) begin
+        if ((TOP_AXI[index] ? AXI_DOMAIN : TOP_DOMAIN) == domain) begin
+          flops++;
+          if (top_pulses[index] != EXPECTED[domain]) begin
+            wrong++;
+            example = example < 0 ? index : example;
+          end
+        end
+      end
+      if (wrong > 0) begin
+        report($sformatf("%s: %0d of %0d %s took other pulses than %s, flop %0d took %s", name, wrong, flops,
+                         domain_name(domain), pulse_list(EXPECTED[domain]), 8 * LANE_FLOPS + example,
+                         pulse_list(top_pulses[example])));
+      end
+    end
+    if (changed == 0) begin
+      report($sformatf("%s: no flop changed, so the capture checks nothing", name));
+    end
+  endtask
+
+  initial begin
+    int seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    work_out_parities();
+    $display("SCAN block: %0d chains, %0d steps per load, %0d flops, seed %0d", CHAINS, rounds, FLOPS, seed);
+
+    // Settle the synchronizers with scan_en low, then arm the capture counter
+    // with scan_en high. scan_en starts high and falls here because the
+    // simulator clears the phase counter only on an edge of its clear.
+    #(SCAN_NS);
+    scan_en = 1'b0;
+    clock_cycles(6);
+    scan_en = 1'b1;
+    clock_cycles(4);
+
+    random_state();
+    load_axi_pair();
+    load("random");
+    if (errors == 0) begin
+      capture("capture");
+      random_state();
+      load("unload");
+    end
+
+    if (errors > 0) begin
+      $display("SCAN SIM FAIL: %0d errors", errors);
+      $fatal(1, "capture simulation failed");
+    end
+    $display("SCAN SIM PASS");
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(2_000_000);
+    $display("SCAN SIM FAIL: watchdog");
+    $fatal(1, "capture simulation did not finish");
+  end
+
+endmodule
