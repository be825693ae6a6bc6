// Testbench of vrf_lane alone, through its command, writeback and status ports
module vrf_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_pkg::*;

  localparam int MAX_CYCLES = 4000;
  localparam int CMD_CREDITS = CMDQ_DEPTH;
  localparam int BUNDLE_WAIT = 40;
  localparam int ERROR_WAIT = 6;

  // ports of the lane
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;
  logic cmd_valid;
  logic cmd_a_valid;
  logic cmd_b_valid;
  logic [EG_W-1:0] cmd_a_eg;
  logic [EG_W-1:0] cmd_b_eg;
  logic [2:0] cmd_a_rd;
  logic [2:0] cmd_b_rd;
  logic [3*PREG_W-1:0] cmd_a_src;
  logic [3*PREG_W-1:0] cmd_b_src;
  logic [2:0] cmd_a_last;
  logic [2:0] cmd_b_last;
  logic [PREG_W-1:0] cmd_a_dst;
  logic [PREG_W-1:0] cmd_b_dst;
  logic cmd_ls_valid;
  logic [2:0] cmd_ls_kind;
  logic [EG_W-1:0] cmd_ls_eg;
  logic cmd_ls_rd;
  logic [PREG_W-1:0] cmd_ls_src;
  logic cmd_ls_last;
  logic [PREG_W-1:0] cmd_ls_dst;
  logic sts_credit;
  logic [WR_PORTS-1:0] sts_wb_valid;
  logic [WR_PORTS*PREG_W-1:0] sts_wb_preg;
  logic [WR_PORTS*EG_W-1:0] sts_wb_eg;
  logic [RD_PORTS-1:0] sts_rd_last;
  logic [RD_PORTS*PREG_W-1:0] sts_rd_preg;
  logic sts_error;
  logic [RD_PORTS*DATA_W-1:0] opnd_data;
  logic [RD_PORTS-1:0] opnd_valid;
  logic opnd_a_valid;
  logic [TAG_W-1:0] opnd_a_tag;
  logic opnd_b_valid;
  logic [TAG_W-1:0] opnd_b_tag;
  logic opnd_ls_valid;
  logic [2:0] opnd_ls_kind;
  logic [TAG_W-1:0] opnd_ls_tag;
  logic [WR_PORTS-1:0] wb_valid;
  logic [WR_PORTS*TAG_W-1:0] wb_tag;
  logic [WR_PORTS*DATA_W-1:0] wb_data;
  logic [WR_PORTS*STRB_W-1:0] wb_strb;

  vrf_lane dut (.*);

  // clock
  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int cycle;
  int errors;
  int credits;
  bit judged;
  int error_pulses;

  // bundles seen since the last clear, by pipe
  logic [TAG_W-1:0] a_tags[$];
  logic [TAG_W-1:0] b_tags[$];
  logic [DATA_W-1:0] a_data[$];

  // register of each port's last read still to be reported, one at a time
  int last_preg[RD_PORTS];
  bit last_due[RD_PORTS];

  function automatic void fail(string check, string detail);
    errors++;
    if (errors <= 40)
      $display("CHECK FAIL %s (cycle %0d): %s", check, cycle, detail);
  endfunction

  task automatic finish_run();
    $display("%0d cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  // Outputs are sampled and inputs driven at the falling edge, half a cycle from the lane's edges.
  event stepped;

  always @(negedge clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog", $sformatf("run still going after %0d cycles", MAX_CYCLES));
      finish_run();
    end
    if (judged)
      check_status();
    if (opnd_a_valid === 1'b1) begin
      a_tags.push_back(opnd_a_tag);
      a_data.push_back(opnd_data[0 +: DATA_W]);
    end
    if (opnd_b_valid === 1'b1)
      b_tags.push_back(opnd_b_tag);
    if (sts_credit === 1'b1)
      credits++;
    cmd_valid = 1'b0;
    cmd_a_valid = 1'b0;
    cmd_b_valid = 1'b0;
    cmd_ls_valid = 1'b0;
    wb_valid = '0;
    ->stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  // Every status field reads zero while its valid bit is low, and a last read names its operand.
  function automatic void check_status();
    logic [PREG_W-1:0] preg;
    for (int k = 0; k < RD_PORTS; k++) begin
      preg = sts_rd_preg[k*PREG_W +: PREG_W];
      if (sts_rd_last[k] !== 1'b1) begin
        if (preg !== '0)
          fail("status", $sformatf("sts_rd_preg of R%0d reads %0d with sts_rd_last low", k, preg));
      end else if (!last_due[k])
        fail("status", $sformatf("R%0d reports a last read that no command asked for", k));
      else begin
        if (preg !== PREG_W'(last_preg[k]))
          fail("status", $sformatf("R%0d reports the last read of p%0d, expected p%0d", k, preg, last_preg[k]));
        last_due[k] = 0;
      end
    end
    for (int w = 0; w < WR_PORTS; w++)
      if (sts_wb_valid[w] !== 1'b1 && (sts_wb_preg[w*PREG_W +: PREG_W] !== '0 || sts_wb_eg[w*EG_W +: EG_W] !== '0))
        fail("status", $sformatf("sts_wb_preg or sts_wb_eg of W%0d not zero with sts_wb_valid low", w));
    if (sts_error === 1'b1)
      error_pulses++;
  endfunction

  // commands, one a cycle against the queue's credits
  task automatic wait_credit();
    int n;
    n = 0;
    while (credits == 0) begin
      step();
      n++;
      if (n > BUNDLE_WAIT) begin
        fail("progress", "no command credit returned");
        finish_run();
      end
    end
  endtask

  task automatic command_a(int eg, logic [2:0] rd, int src0, int src1, int src2, logic [2:0] last, int dst);
    wait_credit();
    credits--;
    cmd_valid = 1'b1;
    cmd_a_valid = 1'b1;
    cmd_a_eg = EG_W'(eg);
    cmd_a_rd = rd;
    cmd_a_src = {PREG_W'(src2), PREG_W'(src1), PREG_W'(src0)};
    cmd_a_last = last;
    cmd_a_dst = PREG_W'(dst);
    for (int k = 0; k < 3; k++)
      if (rd[k] && last[k]) begin
        last_preg[k] = k == 0 ? src0 : k == 1 ? src1 : src2;
        last_due[k] = 1;
      end
    step();
  endtask

  task automatic command_b(int eg, int dst, logic [2:0] rd = 3'b000, int src0 = 0, int src1 = 0, int src2 = 0);
    wait_credit();
    credits--;
    cmd_valid = 1'b1;
    cmd_b_valid = 1'b1;
    cmd_b_eg = EG_W'(eg);
    cmd_b_rd = rd;
    cmd_b_src = {PREG_W'(src2), PREG_W'(src1), PREG_W'(src0)};
    cmd_b_last = 3'b000;
    cmd_b_dst = PREG_W'(dst);
    step();
  endtask

  task automatic writeback(int port, logic [TAG_W-1:0] tag, logic [DATA_W-1:0] data);
    wb_valid[port] = 1'b1;
    wb_tag[port*TAG_W +: TAG_W] = tag;
    wb_data[port*DATA_W +: DATA_W] = data;
    wb_strb[port*STRB_W +: STRB_W] = '1;
    step();
  endtask

  task automatic wait_bundles(int a_count, int b_count, string what);
    int n;
    n = 0;
    while (a_tags.size() < a_count || b_tags.size() < b_count) begin
      step();
      n++;
      if (n > BUNDLE_WAIT) begin
        fail("progress", $sformatf("%s: %0d of %0d pipe A and %0d of %0d pipe B bundles", what, a_tags.size(), a_count,
                                   b_tags.size(), b_count));
        finish_run();
      end
    end
  endtask

  // Reads on R0 and R1 of one operand over four groups, with only the fourth marked last.
  task automatic status_reads();
    for (int g = 0; g < 4; g++)
      command_a(g, 3'b011, 5, 6, 0, g == 3 ? 3'b011 : 3'b000, 10);
    wait_bundles(4, 0, "status reads");
    foreach (a_tags[i])
      writeback(0, a_tags[i], 64'h1111_0000 + i);
    wait_cycles(10);
    for (int k = 0; k < 2; k++)
      if (last_due[k])
        fail("status", $sformatf("R%0d reported no last read", k));
  endtask

  // W0 holds 'held' groups whose writebacks wait, so the next group takes entry 'held'. Pipe B
  // then writes the same register and group on W1, one cycle after W0's writeback, while W0's
  // entry still holds it. The lane must report the second writeback on sts_error.
  task automatic conflict_at(int held);
    logic [TAG_W-1:0] waiting[$];
    logic [TAG_W-1:0] first;
    logic [TAG_W-1:0] second;
    int pulses;
    a_tags.delete();
    b_tags.delete();
    for (int i = 0; i < held; i++)
      command_a(i, 3'b000, 0, 0, 0, 3'b000, 20 + i);
    command_a(held, 3'b000, 0, 0, 0, 3'b000, 40);
    command_b(held, 40);
    wait_bundles(held + 1, 1, $sformatf("conflict at W0 entry %0d", held));
    waiting = {};
    for (int i = 0; i < held; i++)
      waiting.push_back(a_tags[i]);
    first = a_tags[held];
    second = b_tags[0];
    if (first[EG_W +: SLOT_W] != SLOT_W'(held))
      fail("bench", $sformatf("group took W0 entry %0d, not %0d", first[EG_W +: SLOT_W], held));
    pulses = error_pulses;
    writeback(0, first, 64'hA0A0_0000 + held);
    writeback(1, second, 64'hB0B0_0000 + held);
    wait_cycles(ERROR_WAIT);
    if (error_pulses == pulses)
      fail("held conflict", $sformatf("W1 writeback of a group that W0 entry %0d holds not reported", held));
    foreach (waiting[i])
      writeback(0, waiting[i], 64'hC0C0_0000 + i);
    wait_cycles(ERROR_WAIT);
    if (error_pulses != pulses + 1)
      fail("held conflict", $sformatf("%0d error pulses for one conflict at W0 entry %0d", error_pulses - pulses, held));
  endtask

  // R0 reads a group of p44 while W0 entry 'held' still holds its new value, with the entry's
  // bank write held off by pipe B reads of the same bank. The read must get the buffered value.
  task automatic read_held(int held, int offset, int readers);
    int g;
    logic [TAG_W-1:0] tag;
    logic [TAG_W-1:0] waiting[$];
    logic [DATA_W-1:0] fresh;
    g = 8 + held;
    fresh = 64'hD0D0_0000_0000_0000 + 64'(held * 16 + offset);

    // the bank's old value
    a_tags.delete();
    command_a(g, 3'b000, 0, 0, 0, 3'b000, 44);
    wait_bundles(1, 0, "old value");
    writeback(0, a_tags[0], ~fresh);
    wait_cycles(8);

    a_tags.delete();
    a_data.delete();
    b_tags.delete();
    for (int i = 0; i < held; i++)
      command_a(i, 3'b000, 0, 0, 0, 3'b000, 20 + i);
    command_a(g, 3'b000, 0, 0, 0, 3'b000, 44);
    wait_bundles(held + 1, 0, "held entries");
    waiting = {};
    for (int i = 0; i < held; i++)
      waiting.push_back(a_tags[i]);
    tag = a_tags[held];
    for (int j = 0; j < readers; j++)
      command_b(g, 53 + j, 3'b111, 50, 51, 52);
    writeback(0, tag, fresh);
    wait_cycles(offset);
    command_a(g, 3'b001, 44, 0, 0, 3'b000, 45);
    wait_bundles(held + 2, readers, "read of a held group");
    if (a_data[held + 1] !== fresh)
      fail("buffered read", $sformatf("R0 read of a group in W0 entry %0d (offset %0d) got %h, expected %h", held, offset,
                                      a_data[held + 1], fresh));
    writeback(0, a_tags[held + 1], 64'h0);
    foreach (waiting[i])
      writeback(0, waiting[i], 64'h0);
    foreach (b_tags[i])
      writeback(1, b_tags[i], 64'h0);
    wait_cycles(8);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    credits = CMD_CREDITS;
    judged = 0;
    error_pulses = 0;
    for (int k = 0; k < RD_PORTS; k++)
      last_due[k] = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_a_valid = 1'b0;
    cmd_b_valid = 1'b0;
    cmd_a_eg = '0;
    cmd_b_eg = '0;
    cmd_a_rd = '0;
    cmd_b_rd = '0;
    cmd_a_src = '0;
    cmd_b_src = '0;
    cmd_a_last = '0;
    cmd_b_last = '0;
    cmd_a_dst = '0;
    cmd_b_dst = '0;
    cmd_ls_valid = 1'b0;
    cmd_ls_kind = '0;
    cmd_ls_eg = '0;
    cmd_ls_rd = 1'b0;
    cmd_ls_src = '0;
    cmd_ls_last = 1'b0;
    cmd_ls_dst = '0;
    wb_valid = '0;
    wb_tag = '0;
    wb_data = '0;
    wb_strb = '0;

    // the lane's reset is synchronous
    wait_cycles(6);
    rst_n = 1'b1;
    step();
    judged = 1;

    status_reads();
    for (int held = 0; held < WB_DEPTH; held++)
      conflict_at(held);
    for (int held = 0; held < WB_DEPTH; held++)
      for (int offset = 1; offset <= 2; offset++)
        for (int readers = 1; readers <= 2; readers++)
          read_held(held, offset, readers);
    wait_cycles(10);
    finish_run();
  end

endmodule
