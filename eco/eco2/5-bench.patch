diff --git a/tb/README.rst b/tb/README.rst
index cbeeb46..ee24bd6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,10 +12,12 @@ share the end-of-run checks, and only the first gets the start that its own
 run would have.
 
 ``make bench`` builds the bench once with Verilator (``--binary --timing``)
-and runs all fourteen runs with ``+period_ns=1.176``, after the lane bench
+and runs all eighteen runs with ``+period_ns=1.176``, after the lane bench
 (below). Sign-off's bench takes at most twelve, so ``design.json`` and
 ``designs/vrf_lane.json`` list ``load_miss`` and ``conflict_free`` as one
-run, and ``both_resets`` and ``capture`` as another. The build goes to
+run, and ``both_resets`` and ``capture`` as another. Release 1.3's design
+files join ``mask_credit`` to ``masked``, ``reset_edges`` to ``core_reset``
+and ``shift_round`` to ``both_resets`` and ``capture``. The build goes to
 ``build/bench/obj`` and each run's log to ``build/bench/NAME.log``.
 ``SIM_VERILATOR`` picks the simulator binary. On the RTL the twelve runs of
 sign-off's list take about 10 s of processor time together as sign-off
@@ -33,7 +35,9 @@ and the checks, and then drives every input for the next rising edge. The run
 tasks only queue instructions, set the models' behaviour and wait for that
 process. Two watchers flag ``disp_ready`` or an AXI output that changes
 while ``clk`` is low, because it would then follow the inputs driven at the
-falling edge. A run with work waiting in which nothing moves (no bundle,
+falling edge. A reset pin takes the handshake outputs of its domain low as
+soon as it falls, so the watchers allow a fall to low while that pin is low.
+A run with work waiting in which nothing moves (no bundle,
 writeback, acceptance, commit or AXI request) for 600 cycles ends as hung,
 and no run may pass 12,000 cycles. The AXI master changes its inputs only in the ``clk`` cycle after an
 ``axi_clk`` edge, which it finds from ``axi_phase``. While a valid is low, the
@@ -92,6 +96,14 @@ start of ``both_resets`` and ``capture`` therefore runs four whole rounds of
 counter's asynchronous clear acts only on its falling edge, so without the
 pulse a counter that powers up at another value keeps it through the burst.
 
+The ``capture_cold`` run has no burst, because it checks captures that no
+shift precedes. With ``scan_clk`` low since power-up the latch of the top's
+phase clock gate keeps its power-up value, which a chip can have high but
+the simulator starts low, and the bench reaches the block through its ports
+alone. So the run starts with one ``scan_clk`` edge of a shift that it then
+gives up, which leaves that latch high as such a power-up would, and a
+power-on reset after it. The run must come first, and fails otherwise.
+
 Every run starts with both resets and writes all 32 registers (loads, and
 operations with no source on both pipes). It ends with the same checks once
 the block is idle: ``STATUS`` shows 32 free registers, no history or queue
@@ -239,6 +251,14 @@ Run                What it does and checks                          Covers
                    one credit a bundle and withholds credits for
                    20 cycles in the middle of a store and of a
                    masked load. Every group must arrive once.
+``mask_credit``    A masked operation on each pipe in turn, with    Interface, operand outputs
+                   the pipe's counter emptied first and no credit   (credits), and masks that
+                   granted. After 150 cycles neither a group nor a  go ahead of their group
+                   mask of it may have left. Then one credit, and
+                   five more: exactly one group and one mask, then
+                   six of each, must have left, counted 24 cycles
+                   after the last group. The remaining credits
+                   then let it finish.
 ``load_miss``      A masked load and a short load, both reading     Second review, case 5
                    their old value, miss for 300 cycles: the
                    load/store unit grants no credit, beside
@@ -288,6 +308,29 @@ Run                What it does and checks                          Covers
                    bus, where no response may appear. The first
                    reset is held to the same 3 cycles of
                    ``disp_ready`` latency as ``core_reset``.
+``reset_edges``    Reset pins that fall while ``clk`` is low, at a  The rule that no port
+                   random point of the low phase up to 150 ps       accepts a transfer in reset
+                   before the rising edge. A second process looks   (specification, Resets)
+                   at the outputs 2 ps before every rising edge at
+                   which a pin is low, the edge that ends the
+                   cycle of the fall included. There
+                   ``disp_ready`` and every operand valid must be
+                   low while ``rst_n`` is low, and every
+                   ``s_axi_`` ready and valid output while
+                   ``axi_rst_n`` is low. First ``rst_n`` falls 100
+                   ps into the low phase of a cycle in which an
+                   idle block is offered a pipe A instruction with
+                   ready high, and then 20 times in mid-traffic,
+                   held for 1 to 8 cycles. Then ``axi_rst_n``
+                   falls beside core traffic with a write response
+                   held by ``bready`` low, a read response held by
+                   ``rready`` low, and a write or read address
+                   being taken, each before an ``axi_clk`` edge
+                   and before a ``clk``-only edge. Last, both pins
+                   fall together with a write response held. After
+                   every reset the first instruction or access
+                   waits from the first cycle and is checked as in
+                   ``core_reset`` and ``axi_reset``.
 ``capture``        Scan capture in mid-traffic, in six bursts of    Capture mode
                    one to three captures, after the same start as   (specification, Modes),
                    ``both_resets``. With ``scan_clk`` held low,     the pair clock
@@ -300,6 +343,33 @@ Run                What it does and checks                          Covers
                    every kind is in flight at each burst, with
                    writebacks 1 to 8 cycles late, and must finish
                    as the models have it.
+``capture_cold``   Captures with no shift before them, after the    Capture mode
+                   abandoned shift edge above. ``test_mode``        (specification, Modes) with
+                   rises, 16 cycles later ``scan_en`` rises for     the top's phase clock gate
+                   3 to 8 cycles, and 16                            holding a high enable
+                   cycles after its fall ``test_mode`` falls,
+                   every change in a low phase of ``clk``. The top
+                   must get no edge while ``scan_en`` is high and
+                   exactly three in a row after it falls, and
+                   ``CYCLES`` must grow by exactly the top edges
+                   that the bench counted, which also catches an
+                   edge that left ``axi_phase`` high. Two captures
+                   with nothing in flight, then four in
+                   mid-traffic, with ``axi_phase`` low and high in
+                   turn as ``scan_en`` rises.
+``shift_round``    One whole round of four ``scan_clk`` edges at     Scan shift
+                   idle, from a cleared phase counter, with         (specification, Modes):
+                   ``rst_n`` held low, which keeps a netlist's      each domain shifts once
+                   shifted state from the block's assertions, and   a round, the top after
+                   the AXI reset released. ``test_mode`` rises,     pair 0
+                   then a ``scan_en`` pulse with ``scan_clk`` low
+                   clears the counter, then ``scan_en`` rises with
+                   ``axi_phase`` low. The top's one shift edge of
+                   the round sets ``axi_phase``, so it must rise
+                   exactly once in the round and stay high. Not
+                   judged otherwise: the run ends with both
+                   resets, the registers written again and
+                   traffic.
 ``realloc``        With nine registers held and the free list       The reallocation
                    empty, five rounds in which one commit releases  requirement, and the
                    one register while an instruction waits at       protocol models' cases
@@ -346,13 +416,24 @@ knows its expected outcome.
   register.
 * For each W0 entry in turn, the entries below it are held with their
   writebacks kept back, a pipe A group takes the entry, and a pipe B group
-  names the same register and group. W1's writeback, one cycle after W0's,
-  meets the group still held in W0 and must give exactly one
-  ``sts_error`` pulse.
+  names the same register and group. W1's writeback comes in the same cycle
+  as W0's, so the two merges of the group cannot be ordered, and they must
+  give exactly one ``sts_error`` pulse.
 * For each W0 entry in turn, the same hold, then a new value written back
   into the entry while pipe B reads keep its bank busy, and an R0 read of
   that group one or two cycles after the writeback. R0 must return the new
   value, which it can only take from the buffer.
+* A late buffered write. From a reset, eight pipe A groups of bank 2 that
+  read nothing (p40 to p46 in groups 2 and 10 in turn, then p63 in group 10)
+  hold all of W0. Their writebacks return one a cycle, p63's last at edge
+  t, while every command also carries a pipe B group of bank 2 that reads
+  R3 to R5 and is written back at once, so p63's entry waits behind seven
+  bank writes. The next command
+  carries a load grant for p63 group 10, and its W2 writeback arrives at
+  edge t + gap, for every gap from 4 to 40. Four is the smallest that the
+  grant allows. The lane must give no ``sts_error`` pulse, and once the
+  buffers have drained, R0 reads of the eight groups must return the load's
+  data for p63 and the W0 data for the other seven.
 
 ``make bench`` runs it first, and the lane's sign-off runs it as an extra
 bench, which counts for coverage and mutants but not at a release.
diff --git a/tb/bench.mk b/tb/bench.mk
index d09b238..3ab99e1 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,8 +5,8 @@ BENCH_DIR ?= $(BUILD)/bench
 BENCH_PERIOD ?= 1.176
 BENCH_JOBS ?= 3
 
-BENCH_RUNS = workload conflict_free rename masked bypass limits lockstep store_stall \
-             load_miss core_reset axi_reset both_resets capture realloc
+BENCH_RUNS = workload conflict_free rename masked bypass limits lockstep store_stall mask_credit \
+             load_miss core_reset axi_reset both_resets reset_edges capture capture_cold shift_round realloc
 
 # the RTL as the simulator reads it, package first; kit cells from the platform at run time
 BENCH_RTL ?= rtl/common/vrf_pkg.sv \
diff --git a/tb/vrf_lane_tb.sv b/tb/vrf_lane_tb.sv
index 1049f36..1f673d2 100644
--- a/tb/vrf_lane_tb.sv
+++ b/tb/vrf_lane_tb.sv
@@ -5,10 +5,12 @@ module vrf_lane_tb;
 
   import vrf_pkg::*;
 
-  localparam int MAX_CYCLES = 4000;
+  localparam int MAX_CYCLES = 12000;
   localparam int CMD_CREDITS = CMDQ_DEPTH;
   localparam int BUNDLE_WAIT = 40;
   localparam int ERROR_WAIT = 6;
+  localparam int DRAIN_WAIT = 40;
+  localparam int PIPE_B_AHEAD = 4;
 
   // ports of the lane
   logic clk;
@@ -82,6 +84,8 @@ module vrf_lane_tb;
   logic [TAG_W-1:0] a_tags[$];
   logic [TAG_W-1:0] b_tags[$];
   logic [DATA_W-1:0] a_data[$];
+  logic [TAG_W-1:0] ls_tags[$];
+  logic [2:0] ls_kinds[$];
 
   // register of each port's last read still to be reported, one at a time
   int last_preg[RD_PORTS];
@@ -89,7 +93,7 @@ module vrf_lane_tb;
 
   function automatic void fail(string check, string detail);
     errors++;
-    if (errors <= 40)
+    if (errors <= 100)
       $display("CHECK FAIL %s (cycle %0d): %s", check, cycle, detail);
   endfunction
 
@@ -119,6 +123,10 @@ module vrf_lane_tb;
     end
     if (opnd_b_valid === 1'b1)
       b_tags.push_back(opnd_b_tag);
+    if (opnd_ls_valid === 1'b1) begin
+      ls_tags.push_back(opnd_ls_tag);
+      ls_kinds.push_back(opnd_ls_kind);
+    end
     if (sts_credit === 1'b1)
       credits++;
     cmd_valid = 1'b0;
@@ -160,6 +168,24 @@ module vrf_lane_tb;
       error_pulses++;
   endfunction
 
+  // The lane's reset is synchronous. Its banks keep their data.
+  task automatic reset_lane();
+    judged = 0;
+    rst_n = 1'b0;
+    wait_cycles(6);
+    rst_n = 1'b1;
+    credits = CMD_CREDITS;
+    for (int k = 0; k < RD_PORTS; k++)
+      last_due[k] = 0;
+    a_tags.delete();
+    a_data.delete();
+    b_tags.delete();
+    ls_tags.delete();
+    ls_kinds.delete();
+    step();
+    judged = 1;
+  endtask
+
   // commands, one a cycle against the queue's credits
   task automatic wait_credit();
     int n;
@@ -174,9 +200,8 @@ module vrf_lane_tb;
     end
   endtask
 
-  task automatic command_a(int eg, logic [2:0] rd, int src0, int src1, int src2, logic [2:0] last, int dst);
-    wait_credit();
-    credits--;
+  // A command is staged field by field and sent by the next step.
+  function automatic void put_a(int eg, logic [2:0] rd, int src0, int src1, int src2, logic [2:0] last, int dst);
     cmd_valid = 1'b1;
     cmd_a_valid = 1'b1;
     cmd_a_eg = EG_W'(eg);
@@ -189,12 +214,9 @@ module vrf_lane_tb;
         last_preg[k] = k == 0 ? src0 : k == 1 ? src1 : src2;
         last_due[k] = 1;
       end
-    step();
-  endtask
+  endfunction
 
-  task automatic command_b(int eg, int dst, logic [2:0] rd = 3'b000, int src0 = 0, int src1 = 0, int src2 = 0);
-    wait_credit();
-    credits--;
+  function automatic void put_b(int eg, int dst, logic [2:0] rd, int src0, int src1, int src2);
     cmd_valid = 1'b1;
     cmd_b_valid = 1'b1;
     cmd_b_eg = EG_W'(eg);
@@ -202,14 +224,43 @@ module vrf_lane_tb;
     cmd_b_src = {PREG_W'(src2), PREG_W'(src1), PREG_W'(src0)};
     cmd_b_last = 3'b000;
     cmd_b_dst = PREG_W'(dst);
-    step();
-  endtask
+  endfunction
 
-  task automatic writeback(int port, logic [TAG_W-1:0] tag, logic [DATA_W-1:0] data);
+  // load grant that reads no old value
+  function automatic void put_load(int eg, int dst);
+    cmd_valid = 1'b1;
+    cmd_ls_valid = 1'b1;
+    cmd_ls_kind = LS_LOAD;
+    cmd_ls_eg = EG_W'(eg);
+    cmd_ls_rd = 1'b0;
+    cmd_ls_src = '0;
+    cmd_ls_last = 1'b0;
+    cmd_ls_dst = PREG_W'(dst);
+  endfunction
+
+  function automatic void put_writeback(int port, logic [TAG_W-1:0] tag, logic [DATA_W-1:0] data);
     wb_valid[port] = 1'b1;
     wb_tag[port*TAG_W +: TAG_W] = tag;
     wb_data[port*DATA_W +: DATA_W] = data;
     wb_strb[port*STRB_W +: STRB_W] = '1;
+  endfunction
+
+  task automatic command_a(int eg, logic [2:0] rd, int src0, int src1, int src2, logic [2:0] last, int dst);
+    wait_credit();
+    credits--;
+    put_a(eg, rd, src0, src1, src2, last, dst);
+    step();
+  endtask
+
+  task automatic command_b(int eg, int dst, logic [2:0] rd = 3'b000, int src0 = 0, int src1 = 0, int src2 = 0);
+    wait_credit();
+    credits--;
+    put_b(eg, dst, rd, src0, src1, src2);
+    step();
+  endtask
+
+  task automatic writeback(int port, logic [TAG_W-1:0] tag, logic [DATA_W-1:0] data);
+    put_writeback(port, tag, data);
     step();
   endtask
 
@@ -241,8 +292,8 @@ module vrf_lane_tb;
   endtask
 
   // W0 holds 'held' groups whose writebacks wait, so the next group takes entry 'held'. Pipe B
-  // then writes the same register and group on W1, one cycle after W0's writeback, while W0's
-  // entry still holds it. The lane must report the second writeback on sts_error.
+  // then writes the same register and group on W1, in the same cycle as W0's writeback. The two
+  // merges cannot be ordered, so the lane must report them on sts_error.
   task automatic conflict_at(int held);
     logic [TAG_W-1:0] waiting[$];
     logic [TAG_W-1:0] first;
@@ -263,11 +314,12 @@ module vrf_lane_tb;
     if (first[EG_W +: SLOT_W] != SLOT_W'(held))
       fail("bench", $sformatf("group took W0 entry %0d, not %0d", first[EG_W +: SLOT_W], held));
     pulses = error_pulses;
-    writeback(0, first, 64'hA0A0_0000 + held);
+    put_writeback(0, first, 64'hA0A0_0000 + held);
     writeback(1, second, 64'hB0B0_0000 + held);
     wait_cycles(ERROR_WAIT);
     if (error_pulses == pulses)
-      fail("held conflict", $sformatf("W1 writeback of a group that W0 entry %0d holds not reported", held));
+      fail("held conflict", $sformatf("W1 writeback in the same cycle as W0 entry %0d's, of its group, not reported",
+                                      held));
     foreach (waiting[i])
       writeback(0, waiting[i], 64'hC0C0_0000 + i);
     wait_cycles(ERROR_WAIT);
@@ -320,6 +372,121 @@ module vrf_lane_tb;
     wait_cycles(8);
   endtask
 
+  // R0 read of one group, with the read's own result written back at once
+  task automatic read_back(int preg, int eg, int dst, output logic [DATA_W-1:0] data);
+    a_tags.delete();
+    a_data.delete();
+    command_a(eg, 3'b001, preg, 0, 0, 3'b000, dst);
+    wait_bundles(1, 0, "read back");
+    data = a_data[0];
+    writeback(0, a_tags[0], 64'h0);
+  endtask
+
+  // W0 takes eight groups of one bank, p63's last, and they merge one a cycle while pipe B reads
+  // keep the bank busy, so p63's entry waits behind seven bank writes. A load then writes the same
+  // group of p63, as it would once p63 had been released and reused, at edge t + gap, where edge t
+  // brought W0's writeback. Every step is lawful, so the lane must flag nothing, and p63 must end
+  // with the load's data.
+  task automatic late_write(int bank, int group, int gap);
+    int eg[8];
+    int dst[8];
+    logic [DATA_W-1:0] old_data[8];
+    logic [DATA_W-1:0] new_data;
+    logic [DATA_W-1:0] data;
+    int last_old;
+    int load_at;
+    int sent;
+    int returned;
+    int waited;
+    bit load_sent;
+    int pulses;
+
+    reset_lane();
+    pulses = error_pulses;
+    for (int i = 0; i < 8; i++) begin
+      eg[i] = i == 7 ? group : bank + 8 * (i % 2);
+      dst[i] = i == 7 ? 63 : 40 + i;
+      old_data[i] = {16'h0A0A, 16'(gap), 16'(i), 16'h0000};
+    end
+    new_data = {16'h2B2B, 16'(gap), 32'h0000_0063};
+
+    // eight pipe A groups that read nothing, writebacks held
+    for (int i = 0; i < 8; i++)
+      command_a(eg[i], 3'b000, 0, 0, 0, 3'b000, dst[i]);
+
+    // Cycles count from the eighth command. W0's writebacks start four cycles after it, and the
+    // last, p63's, goes in cycle last_old to arrive at edge t. The load's command reaches the lane
+    // at edge t + 1 and its grant leaves at edge t + 3, so the smallest gap is four.
+    last_old = 4 + 7;
+    load_at = last_old + gap;
+    sent = 0;
+    returned = 0;
+    load_sent = 0;
+    for (int n = 1; n <= load_at; n++) begin
+      // pipe B within PIPE_B_AHEAD groups of its bundles, so the load's command finds a short queue
+      if (credits > 0 && (sent - b_tags.size() < PIPE_B_AHEAD || (n > last_old && !load_sent))) begin
+        credits--;
+        put_b(bank + 8 * (sent % 2), sent % 24, 3'b111, 50, 51, 52);
+        sent++;
+        if (n > last_old && !load_sent) begin
+          put_load(group, 63);
+          load_sent = 1;
+        end
+      end
+
+      if (n >= last_old - 7 && n <= last_old) begin
+        if (a_tags.size() < 8)
+          fail("bench", $sformatf("gap %0d: %0d of 8 pipe A bundles out before W0's writebacks", gap, a_tags.size()));
+        else
+          put_writeback(0, a_tags[n - last_old + 7], old_data[n - last_old + 7]);
+      end
+
+      if (returned < b_tags.size()) begin
+        put_writeback(1, b_tags[returned], 64'h0B0B_0000 + 64'(returned));
+        returned++;
+      end
+
+      if (n == load_at) begin
+        if (ls_tags.size() != 1 || ls_kinds[0] != LS_LOAD)
+          fail("bench", $sformatf("gap %0d: load grant not out by edge t + %0d", gap, gap));
+        else
+          put_writeback(2, ls_tags[0], new_data);
+      end
+      step();
+    end
+
+    // the rest of pipe B, then every buffered write drains
+    waited = 0;
+    while (returned < sent) begin
+      if (returned < b_tags.size()) begin
+        put_writeback(1, b_tags[returned], 64'h0B0B_0000 + 64'(returned));
+        returned++;
+      end
+      step();
+      waited++;
+      if (waited > 4 * BUNDLE_WAIT) begin
+        fail("progress", $sformatf("gap %0d: %0d of %0d pipe B bundles", gap, b_tags.size(), sent));
+        finish_run();
+      end
+    end
+    wait_cycles(DRAIN_WAIT);
+    if (error_pulses != pulses)
+      fail("late write", $sformatf("gap %0d: %0d sts_error pulses for lawful writebacks", gap, error_pulses - pulses));
+
+    read_back(63, group, 31, data);
+    if (data === old_data[7])
+      fail("write order", $sformatf("gap %0d: p63 group %0d reads the older W0 data %h, not the load's %h", gap, group,
+                                    data, new_data));
+    else if (data !== new_data)
+      fail("write order", $sformatf("gap %0d: p63 group %0d reads %h, expected %h", gap, group, data, new_data));
+    for (int i = 0; i < 7; i++) begin
+      read_back(dst[i], eg[i], 24 + i, data);
+      if (data !== old_data[i])
+        fail("write order", $sformatf("gap %0d: p%0d group %0d reads %h, expected %h", gap, dst[i], eg[i], data,
+                                      old_data[i]));
+    end
+  endtask
+
   initial begin
     cycle = 0;
     errors = 0;
@@ -356,11 +523,7 @@ module vrf_lane_tb;
     wb_data = '0;
     wb_strb = '0;
 
-    // the lane's reset is synchronous
-    wait_cycles(6);
-    rst_n = 1'b1;
-    step();
-    judged = 1;
+    reset_lane();
 
     status_reads();
     for (int held = 0; held < WB_DEPTH; held++)
@@ -369,6 +532,8 @@ module vrf_lane_tb;
       for (int offset = 1; offset <= 2; offset++)
         for (int readers = 1; readers <= 2; readers++)
           read_held(held, offset, readers);
+    for (int gap = 4; gap <= 40; gap++)
+      late_write(2, 10, gap);
     wait_cycles(10);
     finish_run();
   end
diff --git a/tb/vrf_tb.sv b/tb/vrf_tb.sv
index 5351823..ee7ddc8 100644
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -474,7 +474,9 @@ module vrf_tb;
     end
     if (axi_phase === 1'b1) begin
       // the coming edge is an axi_clk edge
-      if (steady && axi_out_last_valid && axi_outputs() !== axi_out_last)
+      // judged like every other output: in a netlist a shift moves the chains' contents through
+      // the AXI registers too
+      if (judged && steady && axi_out_last_valid && axi_outputs() !== axi_out_last)
         fail("axi outputs", "s_axi outputs changed on a clk edge that is not an axi_clk edge");
       axi.awready = s_axi_awready;
       axi.wready = s_axi_wready;
@@ -594,10 +596,62 @@ module vrf_tb;
     if (judged && core_low == 0 && rst_n === 1'b1 && clk === 1'b0)
       fail("dispatch", "disp_ready changed with the dispatch inputs");
 
+  // The AXI reset takes the ready and valid outputs low as soon as axi_rst_n falls, so that change
+  // is allowed while clk is low. Every other output must then hold.
+  logic [40:0] axi_out_seen;
+
+  function automatic bit axi_reset_fall(logic [40:0] earlier, logic [40:0] later);
+    logic [40:0] handshakes;
+    handshakes = {3'b111, 2'b00, 2'b11, 2'b00, 32'h0};
+    return axi_rst_n === 1'b0 && (later & handshakes) === '0 && (later & ~handshakes) === (earlier & ~handshakes);
+  endfunction
+
   always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid or
-           s_axi_rresp or s_axi_rdata)
-    if (judged && axi_high > AXI_HOLD + 4 && both_high > AXI_HOLD + 4 && clk === 1'b0)
+           s_axi_rresp or s_axi_rdata) begin
+    if (judged && axi_high > AXI_HOLD + 4 && both_high > AXI_HOLD + 4 && clk === 1'b0 &&
+        !axi_reset_fall(axi_out_seen, axi_outputs()))
       fail("axi outputs", "s_axi outputs changed with the inputs");
+    axi_out_seen = axi_outputs();
+  end
+
+  // A reset pin that falls while clk is low reaches the engine only at the next falling edge,
+  // after the rising edge that must already find the domain's handshakes low. While edge_look is
+  // set, this process looks at the outputs just before every rising edge at which a pin is low.
+  localparam realtime EDGE_LOOK_EARLY = 0.002;
+  bit edge_look;
+  int core_edges;
+  int axi_edges;
+  int core_looks;
+  int axi_looks;
+
+  function automatic void look_before_edge();
+    if (rst_n === 1'b0) begin
+      core_edges++;
+      core_looks++;
+      if (disp_ready !== 1'b0)
+        fail("reset edge", $sformatf("disp_ready %b at clk edge %0d after rst_n fell", disp_ready, core_edges));
+      if (opnd_valid !== '0 || opnd_a_valid !== '0 || opnd_b_valid !== '0 || opnd_ls_valid !== '0)
+        fail("reset edge", $sformatf("operand valid at clk edge %0d after rst_n fell (a %h b %h ls %h ports %h)",
+                                     core_edges, opnd_a_valid, opnd_b_valid, opnd_ls_valid, opnd_valid));
+    end else
+      core_edges = 0;
+    if (axi_rst_n === 1'b0) begin
+      axi_edges++;
+      axi_looks++;
+      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
+          s_axi_rvalid !== 1'b0)
+        fail("reset edge", $sformatf("ready or valid at clk edge %0d after axi_rst_n fell, axi_phase %b (aw %b w %b ar %b b %b r %b)",
+                                     axi_edges, axi_phase, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
+                                     s_axi_rvalid));
+    end else
+      axi_edges = 0;
+  endfunction
+
+  always @(negedge clk)
+    if (edge_look && $realtime > 0.0) begin
+      #(period_ns / 2.0 - EDGE_LOOK_EARLY);
+      look_before_edge();
+    end
 
   task automatic step();
     @(stepped);
@@ -1815,6 +1869,54 @@ module vrf_tb;
     wait_idle(5000, "stalled load/store stream");
   endtask
 
+  // ------------------------------------------------------------------
+  // mask_credit: the masks of a masked operation wait for its pipe's credits
+
+  // A group and its mask leave only on a credit of their pipe, so after 'granted' credits
+  // exactly that many of each have left.
+  function automatic void expect_mask_credit(op_rec op, int granted);
+    if (op.main_count != granted || op.mask_count != granted)
+      fail("mask credit", $sformatf("%s with %0d %s credits granted: %0d groups and %0d masks left, expected %0d of each",
+                                    op.name(), granted, fu[op.in.pipe].label(), op.main_count, op.mask_count, granted));
+    else
+      $display("- %s: %0d groups and %0d masks for %0d credits", op.name(), op.main_count, op.mask_count, granted);
+  endfunction
+
+  // One masked operation on a pipe whose counter is empty, then one credit, five more and the rest.
+  task automatic mask_credit_pipe(int pipe);
+    int base;
+    int granted;
+    int grants[2];
+    longint spent;
+    op_rec op;
+    grants = '{1, 5};
+    empty_pipe(pipe);
+    fu[pipe].credit.set(CREDIT_NONE);
+    spent = fu[pipe].credit.spent;
+    base = accepted_count();
+    dispatch(arith(pipe, 5 + pipe, 8 + pipe, 10 + pipe, 3'b111, 1));
+    wait_accepted(base + 1, 100, "masked operation with no credit");
+    op = accepted_ops[base];
+    wait_cycles(150);
+    expect_mask_credit(op, 0);
+
+    granted = 0;
+    foreach (grants[i]) begin
+      granted += grants[i];
+      fu[pipe].credit.set(CREDIT_BUDGET, grants[i]);
+      wait_spent(fu[pipe].credit, spent, granted, 100);
+      expect_mask_credit(op, granted);
+    end
+
+    fu[pipe].credit.set(CREDIT_ALWAYS);
+    wait_idle(1000, "masked operation after its credits");
+  endtask
+
+  task automatic run_mask_credit();
+    mask_credit_pipe(PIPE_A);
+    mask_credit_pipe(PIPE_B);
+  endtask
+
   // ------------------------------------------------------------------
   // load_miss: a masked load and a short load whose data is late by hundreds of cycles
 
@@ -2230,6 +2332,227 @@ module vrf_tb;
     wait_idle(5000, "traffic after both resets");
   endtask
 
+  // ------------------------------------------------------------------
+  // reset_edges: reset pins that fall while clk is low
+
+  int pin_falls_core;
+  int pin_falls_axi;
+
+  // A point of the low phase, in ps. The last 150 ps before the rising edge are left to the path
+  // from the pin to the outputs, which a netlist needs.
+  function automatic int low_phase_offset();
+    return random.range(5, int'(period_ns * 500.0) - 150);
+  endfunction
+
+  // Lowers the pins 'offset' ps after the falling edge at which the engine last ran, so the
+  // inputs for the coming rising edge are already driven.
+  task automatic fall_in_low_phase(bit core, bit axi_domain, int offset);
+    #(real'(offset) / 1000.0);
+    if (core) begin
+      rst_n = 0;
+      pin_falls_core++;
+    end
+    if (axi_domain) begin
+      axi_rst_n = 0;
+      pin_falls_axi++;
+    end
+  endtask
+
+  // From idle, a pipe A instruction is offered with disp_ready high for the coming edge, and
+  // rst_n falls 100 ps into that cycle's low phase. The same instruction then waits from the
+  // first cycle after the reset, and must be the only one renamed.
+  task automatic ready_at_fall();
+    wait_idle(2000, "before rst_n fell with an instruction offered");
+    wait_ready(100, "before rst_n fell with an instruction offered");
+    dispatch(arith(PIPE_A, 1, 2, 3, 3'b011));
+    step();
+    if (disp_valid !== 1'b1 || ready_sampled !== 1'b1)
+      fail("bench", "the pipe A instruction was not offered with disp_ready high as rst_n fell");
+    fall_in_low_phase(1, 0, 100);
+    wait_cycles(RESET_ACTS + 2);
+
+    dispatch(arith(PIPE_A, 1, 2, 3, 3'b011));
+    rst_n = 1;
+    after_core_reset("rst_n fell with an instruction offered", READY_LATENCY);
+    wait_idle(2000, "after rst_n fell with an instruction offered");
+    csr_expect(CSR_RENAMED, 32'h1, "RENAMED after rst_n fell with an instruction offered");
+  endtask
+
+  function automatic bit bundle_out();
+    return sample.a_valid[0] === 1'b1 || sample.b_valid[0] === 1'b1 || sample.ls_valid[0] === 1'b1;
+  endfunction
+
+  function automatic bit offer_taken();
+    return disp_valid === 1'b1 && ready_sampled === 1'b1;
+  endfunction
+
+  // Random traffic, and rst_n falling at a random point of a low phase, held for one to eight
+  // edges, in a cycle with a bundle out and, every other time, an instruction offered with ready
+  // high. Every other reset ends with an instruction waiting from the first cycle.
+  task automatic core_falls(int count);
+    int with_bundle;
+    int with_accept;
+    int base;
+    int n;
+    with_bundle = 0;
+    with_accept = 0;
+    for (int t = 0; t < count; t++) begin
+      base = accepted_count();
+      for (int i = 0; i < 10; i++)
+        dispatch(random_instr(1));
+      wait_accepted(base + 1, 1000, "traffic before rst_n fell");
+      wait_cycles(random.range(0, 12));
+      n = 0;
+      while (n < 200 && !(bundle_out() && (t % 2 == 0 || offer_taken()))) begin
+        if (disp_q.size() == 0)
+          dispatch(random_instr(1));
+        step();
+        n++;
+      end
+      if (bundle_out())
+        with_bundle++;
+      if (offer_taken())
+        with_accept++;
+      fall_in_low_phase(1, 0, low_phase_offset());
+      wait_cycles(random.range(1, 8));
+
+      disp_q.delete();
+      if (t % 2)
+        dispatch(random_instr(1));
+      rst_n = 1;
+      after_core_reset($sformatf("rst_n fall %0d in a low phase", t), READY_LATENCY);
+    end
+    $display("- %0d falls of rst_n in a low phase: %0d with a bundle out, %0d with an instruction offered and ready",
+             count, with_bundle, with_accept);
+    if (with_bundle == 0 || with_accept == 0)
+      fail("bench", "no fall of rst_n met a bundle out or an instruction offered with ready high");
+  endtask
+
+  // An AXI handshake output high for the coming edge, which is an axi_clk edge or a clk-only
+  // edge, as axi_rst_n falls: a write response held by bready low (kind 0), a read response held
+  // by rready low (1), a write address and data (2) or a read address (3) being taken. The first
+  // access from the first cycle after the reset is a read of CONTROL, which must be back at its
+  // reset value, or a write to it.
+  task automatic axi_fall(int kind, bit axi_edge);
+    string names[4] = '{"write response", "read response", "write address", "read address"};
+    string what;
+    logic [31:0] data;
+    logic seen;
+    longint released;
+    int n;
+    what = $sformatf("%s, axi_rst_n fell before %s", names[kind], axi_edge ? "an axi_clk edge" : "a clk-only edge");
+    if (kind < 2)
+      axi.ready_percent = 0;
+    if (kind % 2)
+      axi.start_read(CSR_ID);
+    else
+      axi.start_write(CSR_CONTROL, 32'h0);
+    n = 0;
+    do begin
+      step();
+      n++;
+      if (n > 100) begin
+        fail("bench", $sformatf("%s: the handshake never came", what));
+        finish_run();
+      end
+      case (kind)
+        0: seen = s_axi_bvalid;
+        1: seen = s_axi_rvalid;
+        2: seen = s_axi_awready;
+        default: seen = s_axi_arready;
+      endcase
+    end while (seen !== 1'b1 || axi_phase !== axi_edge);
+    fall_in_low_phase(0, 1, low_phase_offset());
+    wait_cycles(random.range(2, 10));
+    axi.ready_percent = 70;
+
+    axi_rst_n = 1;
+    released = cycle;
+    if (axi_edge) begin
+      csr_read(CSR_CONTROL, data);
+      if (data !== 32'h1)
+        fail("axi reset", $sformatf("%s: CONTROL read 0x%08h after the reset", what, data));
+      if (axi.read_accept_cycle - released > AXI_ACCEPT_AFTER_RESET)
+        fail("axi reset", $sformatf("%s: read taken %0d cycles after the reset ended", what,
+                                    axi.read_accept_cycle - released));
+    end else begin
+      csr_write(CSR_CONTROL, 32'h0);
+      if (axi.write_accept_cycle - released > AXI_ACCEPT_AFTER_RESET)
+        fail("axi reset", $sformatf("%s: write taken %0d cycles after the reset ended", what,
+                                    axi.write_accept_cycle - released));
+      csr_expect(CSR_CONTROL, 32'h0, $sformatf("CONTROL after a write in the first cycle (%s)", what));
+      csr_write(CSR_CONTROL, 32'h1);
+    end
+  endtask
+
+  // Both pins at once in mid-traffic, with a write response held, then a read waiting from the
+  // first cycle after both resets.
+  task automatic both_fall();
+    longint released;
+    int n;
+    start_traffic(20, 4);
+    axi.ready_percent = 0;
+    axi.start_write(CSR_CONTROL, 32'h0);
+    n = 0;
+    while (s_axi_bvalid !== 1'b1) begin
+      step();
+      n++;
+      if (n > 100) begin
+        fail("bench", "no write response before both pins fell");
+        finish_run();
+      end
+    end
+    fall_in_low_phase(1, 1, low_phase_offset());
+    wait_cycles(RESET_ACTS + 4);
+    axi.ready_percent = 70;
+    disp_q.delete();
+    rst_n = 1;
+    axi_rst_n = 1;
+    released = cycle;
+    axi.start_read(CSR_CONTROL);
+    after_core_reset("both pins fell in a low phase", READY_LATENCY);
+    while (!axi.read_done)
+      step();
+    if (axi.read_data !== 32'h1)
+      fail("axi reset", $sformatf("CONTROL read 0x%08h after both pins fell in a low phase", axi.read_data));
+    if (axi.read_accept_cycle - released < AXI_HOLD)
+      fail("axi reset", "read taken within eight cycles of both resets ending");
+  endtask
+
+  task automatic run_reset_edges();
+    edge_look = 1;
+    pin_falls_core = 0;
+    pin_falls_axi = 0;
+    core_looks = 0;
+    axi_looks = 0;
+
+    ready_at_fall();
+    core_falls(20);
+    wait_idle(2000, "after the falls of rst_n");
+    init_regs();
+
+    // AXI falls beside core traffic
+    start_traffic(40, 4);
+    for (int kind = 0; kind < 4; kind++) begin
+      axi_fall(kind, 1);
+      axi_fall(kind, 0);
+    end
+    wait_idle(5000, "traffic through the AXI resets");
+
+    both_fall();
+    wait_idle(2000, "after both pins fell");
+    init_regs();
+    start_traffic(30, 1);
+    wait_idle(5000, "traffic after the resets in a low phase");
+
+    // every fall was looked at, at least at the edge that ended its cycle
+    edge_look = 0;
+    $display("- %0d falls of rst_n and %0d of axi_rst_n, %0d and %0d clk edges looked at while low",
+             pin_falls_core, pin_falls_axi, core_looks, axi_looks);
+    if (core_looks < pin_falls_core || axi_looks < pin_falls_axi)
+      fail("bench", "fewer clk edges looked at than reset pins fell");
+  endtask
+
   // ------------------------------------------------------------------
   // capture: scan capture in mid-traffic
 
@@ -2304,6 +2627,189 @@ module vrf_tb;
     wait_idle(6000, "traffic through the captures");
   endtask
 
+  // ------------------------------------------------------------------
+  // capture_cold: captures with no shift before them
+
+  // set by abandoned_shift, which only the run's own start gives
+  bit shift_abandoned;
+
+  // One scan_clk edge of a shift that is then given up. The top's phase clock gate takes its
+  // enable while scan_clk is high, so this leaves it holding a high one, as the gate may hold
+  // at power-up; the ports offer no other way to that state. The power-on reset that follows
+  // puts every register back.
+  task automatic abandoned_shift();
+    test_mode = 1;
+    step();
+
+    // the phase counter's clear, as in scan_burst
+    scan_en = 1;
+    step();
+    scan_en = 0;
+    wait_cycles(6);
+
+    scan_en = 1;
+    step();
+    #2.5;
+    scan_clk = 1;
+    #2.5;
+    scan_clk = 0;
+    wait_cycles(8);
+    scan_en = 0;
+    wait_cycles(6);
+    test_mode = 0;
+    wait_cycles(4);
+    shift_abandoned = 1;
+  endtask
+
+  // The mode pins of a capture with no shift, each change in a low phase of clk: test_mode,
+  // 16 cycles later scan_en for 'high_cycles' cycles, and 16 cycles after its fall test_mode low
+  // again. 'start_phase' is axi_phase as test_mode rises. While the clocks are held the bench
+  // counts a cycle only for a top edge that it sees on axi_phase, so CYCLES, read before and
+  // after, must have grown by exactly the bench's count.
+  task automatic cold_capture(logic start_phase, int high_cycles, bit in_traffic, string what);
+    int pulses;
+    int first_edge;
+    int last_edge;
+    int edges;
+    logic rise_phase;
+    logic [31:0] start_count;
+    logic [31:0] end_count;
+    longint start_read_at;
+    longint end_read_at;
+    csr_read(CSR_CYCLES, start_count);
+    start_read_at = axi.read_accept_cycle;
+    while (axi_phase !== start_phase)
+      step();
+    if (in_traffic && units_quiet())
+      fail("bench", $sformatf("%s: nothing in flight at the capture", what));
+    if (axi.read_busy || axi.write_busy)
+      fail("bench", $sformatf("%s: AXI transaction in progress at the capture", what));
+
+    // test_mode alone
+    clock_held = 1;
+    test_mode = 1;
+    held_cycles(CAPTURE_LOW, pulses, first_edge, last_edge);
+    edges = pulses;
+    $display("- %s: %0d top clock edges after test_mode rose", what, pulses);
+
+    // no domain gets an edge from scan_en while scan_clk is low
+    rise_phase = axi_phase;
+    scan_en = 1;
+    held_cycles(high_cycles, pulses, first_edge, last_edge);
+    edges += pulses;
+    if (pulses != 0)
+      fail("scan_en rise", $sformatf("%s: %0d top clock edges while scan_en was high with scan_clk low, the first in cycle %0d after the rise (axi_phase %b at the rise)",
+                                     what, pulses, first_edge, rise_phase));
+
+    // three pulses, as every lane pair gets
+    scan_en = 0;
+    held_cycles(CAPTURE_LOW, pulses, first_edge, last_edge);
+    edges += pulses;
+    if (pulses != 3 || last_edge != first_edge + 2)
+      fail("capture pulses", $sformatf("%s: %0d top clock edges after scan_en fell, expected three in a row", what, pulses));
+    else
+      $display("- %s: top clock edges %0d to %0d cycles after scan_en fell", what, first_edge, last_edge);
+    test_mode = 0;
+    clock_held = 0;
+
+    csr_read(CSR_CYCLES, end_count);
+    end_read_at = axi.read_accept_cycle;
+    if (longint'(end_count - start_count) != end_read_at - start_read_at)
+      fail("capture CYCLES", $sformatf("%s: CYCLES grew by %0d, expected %0d (%0d functional cycles and %0d top clock edges in test mode)",
+                                       what, end_count - start_count, end_read_at - start_read_at,
+                                       end_read_at - start_read_at - edges, edges));
+  endtask
+
+  // Two captures with nothing in flight, then four in mid-traffic. axi_phase is low as scan_en
+  // rises in the first of each pair and high in the second, where an edge at the rise would
+  // leave axi_phase as it was and show only in CYCLES.
+  task automatic run_capture_cold();
+    if (!shift_abandoned)
+      fail("bench", "capture_cold: the run must come first, after its abandoned shift");
+    cold_capture(1'b1, 3, 0, "idle capture 0");
+    cold_capture(1'b0, 8, 0, "idle capture 1");
+
+    for (int p = 0; p < 2; p++) begin
+      fu[p].lat_min = 1;
+      fu[p].lat_max = 4;
+    end
+    lsu.lat_min = 2;
+    lsu.lat_max = 8;
+    start_traffic(40, 6);
+    for (int k = 0; k < 4; k++) begin
+      wait_cycles(5 + 4 * k);
+      cold_capture(k % 2 ? 1'b0 : 1'b1, 3 + k, 1, $sformatf("capture %0d in traffic", k));
+    end
+    wait_idle(6000, "traffic through the cold captures");
+  endtask
+
+  // ------------------------------------------------------------------
+  // shift_round: the top's edge in a whole round of scan_clk
+
+  // Changes of axi_phase while a shift round is watched
+  int phase_changes;
+  bit count_phase_changes;
+
+  always @(axi_phase)
+    if (count_phase_changes)
+      phase_changes++;
+
+  // One round of four scan_clk edges at idle, from a cleared phase counter. Pair p shifts at
+  // rising edge p + 1 and the top at the falling edge after pair 0's, once a round. While
+  // test_mode and scan_en are high, the top's edge sets axi_phase, so axi_phase, low as the round
+  // starts, must rise exactly once in it and then stay high. In a netlist the shift moves the
+  // chains' contents through every register, so rst_n is held low from before test_mode rises
+  // until the run's closing resets, which keeps the block's assertions off and its outputs out of
+  // the checks. The AXI domain stays out of reset, since both resets together would hold the
+  // divider and axi_phase low. The run ends with both resets, the registers written again and
+  // traffic.
+  task automatic run_shift_round();
+    rst_n = 0;
+    wait_cycles(8);
+
+    // Three pulses as test_mode rises and three after a scan_en pulse, which clears the phase
+    // counter as in scan_burst, leave axi_phase as it was at the rise of test_mode.
+    while (axi_phase !== 1'b0)
+      step();
+    test_mode = 1;
+    wait_cycles(16);
+    scan_en = 1;
+    step();
+    scan_en = 0;
+    wait_cycles(16);
+    scan_en = 1;
+    wait_cycles(4);
+    if (axi_phase !== 1'b0)
+      fail("bench", "shift round: axi_phase not low before the round");
+
+    phase_changes = 0;
+    count_phase_changes = 1;
+    repeat (4) begin
+      #2.5;
+      scan_clk = 1;
+      #2.5;
+      scan_clk = 0;
+    end
+    wait_cycles(4);
+    count_phase_changes = 0;
+    if (phase_changes != 1 || axi_phase !== 1'b1)
+      fail("shift round", $sformatf("axi_phase changed %0d times in a round of four scan_clk edges and ended %b; the top's one shift edge should have set it",
+                                    phase_changes, axi_phase));
+    else
+      $display("- shift round: the top took one edge and set axi_phase");
+
+    scan_en = 0;
+    wait_cycles(16);
+    test_mode = 0;
+    wait_cycles(4);
+
+    both_reset(20);
+    after_core_reset("both resets after the shift round");
+    init_regs();
+    start_traffic(30, 4);
+    wait_idle(5000, "traffic after the shift round");
+  endtask
+
   // ------------------------------------------------------------------
   // realloc: a released register is allocated within four cycles
 
@@ -2578,6 +3084,11 @@ module vrf_tb;
     clock_held = 0;
     phase_seen = 0;
     top_pulses = 0;
+    edge_look = 0;
+    core_edges = 0;
+    axi_edges = 0;
+    core_looks = 0;
+    axi_looks = 0;
 
     rst_n = 0;
     axi_rst_n = 0;
@@ -2630,6 +3141,10 @@ module vrf_tb;
       wait_cycles(10);
       scan_burst();
     end
+    if (runs[0] == "capture_cold") begin
+      wait_cycles(10);
+      abandoned_shift();
+    end
     if (runs[0] == "store_stall") begin
       fu[0].credit.set(CREDIT_NONE);
       fu[1].credit.set(CREDIT_NONE);
@@ -2656,11 +3171,15 @@ module vrf_tb;
         "limits": run_limits();
         "lockstep": run_lockstep();
         "store_stall": run_store_stall();
+        "mask_credit": run_mask_credit();
         "load_miss": run_load_miss();
         "core_reset": run_core_reset();
         "axi_reset": run_axi_reset();
         "both_resets": run_both_resets();
+        "reset_edges": run_reset_edges();
         "capture": run_capture();
+        "capture_cold": run_capture_cold();
+        "shift_round": run_shift_round();
         "realloc": run_realloc();
         default: fail("bench", $sformatf("no run named %s", runs[i]));
       endcase
@@ -2677,3 +3196,4 @@ module vrf_tb;
   end
 
 endmodule
+
