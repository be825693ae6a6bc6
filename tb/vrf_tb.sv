// Self-checking top-level testbench of vrf
module vrf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_pkg::*;
  import vrf_ref_model::*;
  import vrf_fu_model::*;
  import vrf_ls_model::*;
  import vrf_axi_master::*;

  // register offsets
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_CONFIG = 12'h004;
  localparam logic [11:0] CSR_CONTROL = 12'h008;
  localparam logic [11:0] CSR_STATUS = 12'h00C;
  localparam logic [11:0] CSR_ERROR = 12'h010;
  localparam logic [11:0] CSR_LOCKSTEP = 12'h014;
  localparam logic [11:0] CSR_CYCLES = 12'h020;
  localparam logic [11:0] CSR_RENAMED = 12'h024;
  localparam logic [11:0] CSR_COMMITTED = 12'h028;
  localparam logic [11:0] CSR_GROUPS = 12'h02C;
  localparam logic [11:0] CSR_STALLS = 12'h030;
  localparam logic [11:0] CSR_FREE_LO = 12'h040;
  localparam logic [11:0] CSR_FREE_HI = 12'h044;
  localparam logic [11:0] CSR_MAP = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5652_4601;

  // cycles from a reset pin edge until the block must show it
  localparam int RESET_ACTS = 6;
  localparam int READY_AFTER_RESET = 8;
  localparam int READY_LATENCY = 3;
  localparam int AXI_HOLD = 8;
  localparam int AXI_ACCEPT_AFTER_RESET = 16;
  localparam int REALLOC_LIMIT = 4;

  // Once the bench has seen the last release condition, the block reports it through the lane
  // status and frees the register within REALLOC_LIMIT cycles, so eight cycles always suffice
  // before STATUS is read, and its read adds at least six more.
  localparam int RELEASE_SETTLE = 8;

  // Credits given in every cycle fill any counter to 63 within this many cycles.
  localparam int CREDIT_FILL = 70;

  // Cycles in which no further bundle may leave once a counted number of credits is spent. The
  // next group always waits at the head of its queue, so it would leave within a few cycles.
  localparam int CREDIT_QUIET = 24;
  // The longest run of sign-off's list takes about 7,700 cycles. A run with work waiting in which
  // nothing moves for STALL_LIMIT cycles has hung. The longest planned standstill is a 300-cycle
  // load miss.
  localparam longint MAX_CYCLES = 12000;
  localparam int STALL_LIMIT = 600;

  // ports of the block
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic axi_phase;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic disp_valid;
  logic disp_ready;
  logic [1:0] disp_pipe;
  logic [4:0] disp_vd;
  logic [4:0] disp_vs1;
  logic [4:0] disp_vs2;
  logic [2:0] disp_src_en;
  logic disp_masked;
  logic commit_valid;
  logic [LANES*RD_PORTS*DATA_W-1:0] opnd_data;
  logic [LANES*RD_PORTS-1:0] opnd_valid;
  logic [LANES-1:0] opnd_a_valid;
  logic [LANES*TAG_W-1:0] opnd_a_tag;
  logic [LANES-1:0] opnd_b_valid;
  logic [LANES*TAG_W-1:0] opnd_b_tag;
  logic [LANES-1:0] opnd_ls_valid;
  logic [LANES*3-1:0] opnd_ls_kind;
  logic [LANES*TAG_W-1:0] opnd_ls_tag;
  logic [2:0] fu_credit;
  logic [LANES*WR_PORTS-1:0] wb_valid;
  logic [LANES*WR_PORTS*TAG_W-1:0] wb_tag;
  logic [LANES*WR_PORTS*DATA_W-1:0] wb_data;
  logic [LANES*WR_PORTS*STRB_W-1:0] wb_strb;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  vrf dut (.*);

  // clocks
  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // bench state
  string test;
  string runs[$];
  ref_model model;
  pipe_unit fu[2];
  ls_unit lsu;
  axi_master axi;
  port_sample sample;
  wb_drive wb;
  prng random;

  // reset pins and how long they have held their level
  int core_low;
  int core_high;
  int axi_low;
  int axi_high;
  int both_low;
  int both_high;
  bit judged;
  logic last_phase;
  bit phase_known;
  logic [40:0] axi_out_last;
  bit axi_out_last_valid;

  // dispatch driver
  instr_t disp_q[$];
  bit disp_hold;
  int disp_gap;
  int disp_wait;
  op_rec accepted_ops[$];
  op_rec commit_q[$];
  longint accept_cycles[$];
  longint last_accept;
  longint stalls;
  longint first_ready_cycle;
  logic ready_sampled;

  // commit driver
  typedef enum int {COMMIT_AUTO, COMMIT_HOLD, COMMIT_COUNT} commit_mode_t;
  commit_mode_t commit_mode;
  int commit_lag;
  int commit_percent;
  int commit_requests;
  bit commit_extra;
  longint last_commit;
  longint commits_total;

  // progress of the streams, the units and the AXI master
  longint bundles_total;
  longint writebacks_total;
  longint progress_mark;
  longint last_progress;

  // injected faults
  bit inject_bad_tag;

  // junk on core inputs while the core is in reset
  bit reset_junk;

  // simulation time of each cycle's falling edge
  realtime cycle_time[MAX_CYCLES + 1];

  // capture in mid-traffic
  bit clock_held;
  logic phase_seen;
  int top_pulses;
  event ticked;

  // ------------------------------------------------------------------
  // per-cycle engine

  function automatic void take_sample();
    for (int l = 0; l < lane_count; l++) begin
      for (int k = 0; k < RD_PORTS; k++)
        sample.data[l][k] = opnd_data[(l * RD_PORTS + k) * DATA_W +: DATA_W];
      sample.valid[l] = opnd_valid[l * RD_PORTS +: RD_PORTS];
      sample.a_valid[l] = opnd_a_valid[l];
      sample.b_valid[l] = opnd_b_valid[l];
      sample.ls_valid[l] = opnd_ls_valid[l];
      sample.a_tag[l] = opnd_a_tag[l * TAG_W +: TAG_W];
      sample.b_tag[l] = opnd_b_tag[l * TAG_W +: TAG_W];
      sample.ls_tag[l] = opnd_ls_tag[l * TAG_W +: TAG_W];
      sample.ls_kind[l] = opnd_ls_kind[l * 3 +: 3];
    end
  endfunction

  function automatic void track_resets();
    if (rst_n) begin
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end
    if (axi_rst_n) begin
      axi_high++;
      axi_low = 0;
    end else begin
      axi_low++;
      axi_high = 0;
    end
    if (!rst_n && !axi_rst_n) begin
      both_low++;
      both_high = 0;
    end else begin
      both_high++;
      both_low = 0;
    end
    // Nothing is judged in test mode, nor until both resets have acted after it. A capture in
    // mid-traffic is the exception, because the bench pauses with the block.
    if ((test_mode !== 1'b0 || scan_en !== 1'b0) && !clock_held) begin
      judged = 0;
      both_low = 0;
    end else if (both_low >= 8)
      judged = 1;
  endfunction

  // Output rules that hold in every cycle once the reset has acted.
  function automatic void check_outputs();
    bit core_in_reset;
    core_in_reset = core_low >= RESET_ACTS;

    // axi_phase toggles every cycle except while both resets hold the divider
    if (both_low >= RESET_ACTS) begin
      if (axi_phase !== 1'b0)
        fail("axi_phase", "axi_phase not low while both resets are asserted");
      phase_known = 0;
    end else if (both_high >= RESET_ACTS) begin
      if (axi_phase !== 1'b0 && axi_phase !== 1'b1)
        fail("axi_phase", "axi_phase unknown");
      else if (phase_known && axi_phase === last_phase)
        fail("axi_phase", $sformatf("axi_phase held at %b for two cycles", axi_phase));
      phase_known = 1;
    end else
      phase_known = 0;
    last_phase = axi_phase;

    // AXI ready and valid outputs in every cycle of an AXI reset
    if (axi_reset_window() &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
         s_axi_rvalid !== 1'b0))
      fail("axi reset", $sformatf("ready or valid high during the AXI reset (aw %b w %b ar %b b %b r %b)",
                                  s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

    // core outputs during a core reset
    if (core_in_reset) begin
      if (disp_ready !== 1'b0)
        fail("core reset", "disp_ready not low during the core reset");
      if (opnd_valid !== '0 || opnd_a_valid !== '0 || opnd_b_valid !== '0 || opnd_ls_valid !== '0)
        fail("core reset", "operand valid high during the core reset");
    end else if (core_low == 0) begin
      if (disp_ready !== 1'b0 && disp_ready !== 1'b1)
        fail("dispatch", "disp_ready unknown");
      if ($isunknown(opnd_valid) || $isunknown(opnd_a_valid) || $isunknown(opnd_b_valid) || $isunknown(opnd_ls_valid))
        fail("operand valid", "operand valid unknown");
    end

    // a port carries data only inside a bundle of its pipe, and every lane gives the same bundles
    for (int l = 0; l < lane_count; l++) begin
      if (sample.valid[l][2:0] !== 3'b0 && sample.a_valid[l] !== 1'b1)
        fail("operand valid", $sformatf("lane %0d R0 to R2 valid outside a pipe A bundle", l));
      if (sample.valid[l][5:3] !== 3'b0 && sample.b_valid[l] !== 1'b1)
        fail("operand valid", $sformatf("lane %0d R3 to R5 valid outside a pipe B bundle", l));
      if (sample.valid[l][6] !== 1'b0 && sample.ls_valid[l] !== 1'b1)
        fail("operand valid", $sformatf("lane %0d R6 valid outside an R6 bundle", l));
      if (l > 0) begin
        if (sample.a_valid[l] !== sample.a_valid[0] || sample.b_valid[l] !== sample.b_valid[0] ||
            sample.ls_valid[l] !== sample.ls_valid[0] || sample.valid[l] !== sample.valid[0])
          fail("lanes alike", $sformatf("lane %0d bundle valids differ from lane 0", l));
        else begin
          if (sample.a_valid[0] && sample.a_tag[l] !== sample.a_tag[0])
            fail("lanes alike", $sformatf("lane %0d pipe A tag differs from lane 0", l));
          if (sample.b_valid[0] && sample.b_tag[l] !== sample.b_tag[0])
            fail("lanes alike", $sformatf("lane %0d pipe B tag differs from lane 0", l));
          if (sample.ls_valid[0] && (sample.ls_tag[l][EG_W-1:0] !== sample.ls_tag[0][EG_W-1:0] ||
                                     sample.ls_kind[l] !== sample.ls_kind[0]))
            fail("lanes alike", $sformatf("lane %0d R6 bundle differs from lane 0", l));
          if (sample.ls_valid[0] && sample.ls_kind[0] == LS_LOAD && sample.ls_tag[l] !== sample.ls_tag[0])
            fail("lanes alike", $sformatf("lane %0d load grant slot differs from lane 0", l));
        end
      end
    end
  endfunction

  function automatic void observe_bundles();
    fu[0].observe(sample, cycle);
    fu[1].observe(sample, cycle);
    if (sample.ls_valid[0] === 1'b1) begin
      case (sample.ls_kind[0])
        LS_MASK_A: begin
          fu[0].observe_mask(sample, cycle);
        end
        LS_MASK_B: begin
          fu[1].observe_mask(sample, cycle);
        end
        default: lsu.observe(sample, cycle);
      endcase
    end
    model.retire_done();
  endfunction

  function automatic void drive_dispatch();
    bit offer;
    instr_t in;
    offer = rst_n && !disp_hold && disp_q.size() > 0 && disp_wait == 0;
    if (disp_wait > 0)
      disp_wait--;
    if (offer) begin
      in = disp_q[0];
      disp_valid = 1;
      disp_pipe = in.pipe;
      disp_vd = in.vd;
      disp_vs1 = in.vs1;
      disp_vs2 = in.vs2;
      disp_src_en = in.src_en;
      disp_masked = in.masked;
      if (ready_sampled === 1'b1) begin
        op_rec op;
        op = model.accept(in, cycle);
        accepted_ops.push_back(op);
        commit_q.push_back(op);
        accept_cycles.push_back(cycle);
        last_accept = cycle;
        void'(disp_q.pop_front());
        disp_wait = disp_gap;
        if (disp_q.size() > 0 && disp_q[0].delay > disp_wait)
          disp_wait = disp_q[0].delay;
      end else if (core_low == 0)
        stalls++;
    end else begin
      disp_valid = !rst_n && reset_junk && core_low >= RESET_ACTS ? random.chance(50) : 1'b0;
      disp_pipe = 2'(random.next());
      disp_vd = 5'(random.next());
      disp_vs1 = 5'(random.next());
      disp_vs2 = 5'(random.next());
      disp_src_en = 3'(random.next());
      disp_masked = random.chance(50);
    end
  endfunction

  function automatic void drive_commit();
    bit commit;
    commit = 0;
    if (!rst_n) begin
      commit_valid = reset_junk && core_low >= RESET_ACTS ? random.chance(50) : 1'b0;
      return;
    end
    case (commit_mode)
      COMMIT_AUTO: begin
        if (accept_cycles.size() > 0 && cycle - accept_cycles[0] >= commit_lag && random.chance(commit_percent))
          commit = 1;
      end
      COMMIT_COUNT: begin
        if (commit_requests > 0 && accept_cycles.size() > 0) begin
          commit = 1;
          commit_requests--;
        end
      end
      default: ;
    endcase
    if (commit_extra && accept_cycles.size() == 0) begin
      commit = 1;
      commit_extra = 0;
    end
    commit_valid = commit;
    if (commit) begin
      model.commit(cycle);
      if (accept_cycles.size() > 0) begin
        void'(accept_cycles.pop_front());
        commit_q[0].commit_cycle = cycle;
        void'(commit_q.pop_front());
      end
      last_commit = cycle;
      commits_total++;
    end
  endfunction

  function automatic void drive_credits();
    logic [2:0] bits;
    if (!rst_n) begin
      fu_credit = reset_junk && core_low >= RESET_ACTS ? 3'(random.next()) : 3'b0;
      return;
    end
    bits[0] = fu[0].credit.next();
    bits[1] = fu[1].credit.next();
    bits[2] = lsu.credit.next();
    fu_credit = bits;
    if (bits[0])
      fu[0].credit.given();
    if (bits[1])
      fu[1].credit.given();
    if (bits[2])
      lsu.credit.given();
  endfunction

  function automatic void drive_writebacks();
    wb.clear();
    if (!rst_n) begin
      if (reset_junk && core_low >= RESET_ACTS)
        for (int l = 0; l < lane_count; l++)
          for (int k = 0; k < WR_PORTS; k++) begin
            wb.valid[l][k] = random.chance(50);
            wb.tag[l][k] = 7'(random.next());
            wb.data[l][k] = {random.next(), random.next()};
            wb.strb[l][k] = 8'(random.next());
          end
    end else begin
      fu[0].drive(wb, cycle);
      fu[1].drive(wb, cycle);
      lsu.drive(wb, cycle);
      if (inject_bad_tag) begin
        // slot 7 of group 9 on W1, with nothing in flight: no entry is reserved
        for (int l = 0; l < lane_count; l++) begin
          wb.valid[l][1] = 1;
          wb.tag[l][1] = {3'd7, 4'd9};
          wb.data[l][1] = {random.next(), random.next()};
          wb.strb[l][1] = 8'hFF;
        end
        inject_bad_tag = 0;
      end
    end
    for (int l = 0; l < lane_count; l++)
      for (int k = 0; k < WR_PORTS; k++) begin
        int index;
        index = l * WR_PORTS + k;
        wb_valid[index] = wb.valid[l][k];
        wb_tag[index * TAG_W +: TAG_W] = wb.valid[l][k] ? wb.tag[l][k] : 7'(random.next());
        wb_data[index * DATA_W +: DATA_W] = wb.valid[l][k] ? wb.data[l][k] : {random.next(), random.next()};
        wb_strb[index * STRB_W +: STRB_W] = wb.valid[l][k] ? wb.strb[l][k] : 8'(random.next());
      end
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  // The AXI reset holds the slave's outputs low from its synchronizer until eight cycles after
  // the pin rises.
  function automatic bit axi_reset_window();
    return axi_low >= RESET_ACTS || (axi_high > 0 && axi_high <= AXI_HOLD);
  endfunction

  function automatic void step_axi();
    bit in_reset;
    bit steady;
    in_reset = axi_reset_window();
    steady = axi_high > AXI_HOLD + 4 && both_high > AXI_HOLD + 4;
    if (axi_phase === 1'b0) begin
      // s_axi outputs before a clk edge that is not an axi_clk edge, to compare after it
      axi_out_last = axi_outputs();
      axi_out_last_valid = 1;
    end
    if (axi_phase === 1'b1) begin
      // the coming edge is an axi_clk edge
      if (steady && axi_out_last_valid && axi_outputs() !== axi_out_last)
        fail("axi outputs", "s_axi outputs changed on a clk edge that is not an axi_clk edge");
      axi.awready = s_axi_awready;
      axi.wready = s_axi_wready;
      axi.bvalid = s_axi_bvalid;
      axi.bresp = s_axi_bresp;
      axi.arready = s_axi_arready;
      axi.rvalid = s_axi_rvalid;
      axi.rdata = s_axi_rdata;
      axi.rresp = s_axi_rresp;
      if (judged)
        axi.edge_(cycle, in_reset, axi_low > 0 && axi_low < RESET_ACTS);
      axi_out_last_valid = 0;
    end else begin
      // inputs change only just after an axi_clk edge
      s_axi_awvalid = axi.awvalid;
      s_axi_awaddr = axi.awaddr;
      s_axi_awprot = axi.awprot;
      s_axi_wvalid = axi.wvalid;
      s_axi_wdata = axi.wdata;
      s_axi_wstrb = axi.wstrb;
      s_axi_bready = axi.bready;
      s_axi_arvalid = axi.arvalid;
      s_axi_araddr = axi.araddr;
      s_axi_arprot = axi.arprot;
      s_axi_rready = axi.rready;
    end
  endfunction

  function automatic void engine();
    take_sample();
    ready_sampled = disp_ready;
    track_resets();
    if (judged)
      check_outputs();

    // a core reset ends everything in flight
    if (!rst_n && core_low == 1) begin
      model.core_reset();
      fu[0].core_reset();
      fu[1].core_reset();
      lsu.core_reset();
      accept_cycles.delete();
      commit_q.delete();
      first_ready_cycle = -1;
    end
    if (rst_n && judged)
      observe_bundles();
    if (rst_n && first_ready_cycle < 0 && ready_sampled === 1'b1)
      first_ready_cycle = cycle;

    drive_dispatch();
    drive_commit();
    drive_credits();
    drive_writebacks();

    // an AXI reset drops the transaction in progress
    if (!axi_rst_n && axi_low == 1)
      axi.reset();
    step_axi();
  endfunction

  // A run that has hung ends long before the cycle limit.
  function automatic bit hung();
    longint mark;
    if (sample.a_valid[0] === 1'b1 || sample.b_valid[0] === 1'b1 || sample.ls_valid[0] === 1'b1)
      bundles_total++;
    if (wb_valid !== '0)
      writebacks_total++;
    mark = bundles_total + writebacks_total + accepted_ops.size() + commits_total + axi.accepts + core_low;
    if (mark != progress_mark || (disp_q.size() == 0 && units_quiet())) begin
      progress_mark = mark;
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail("watchdog", $sformatf("nothing moved for %0d cycles with work waiting", STALL_LIMIT));
      return 1;
    end
    return 0;
  endfunction

  // The engine runs at every falling edge of clk: outputs are settled there, and inputs driven
  // there are sampled at the next rising edge. The run tasks wait on its event.
  // While the block's clocks are held for a capture, the engine runs only after a rising edge
  // that reached the top, which axi_phase shows by toggling. Every other cycle is skipped, so
  // the models, the cycle count and the inputs stand still with the block.
  event stepped;

  // A gate-level run may start clk at 1, which gives a falling edge at time 0. That edge is not a
  // cycle, so the cycle count keeps the same times as on the RTL.
  always @(negedge clk) begin
    if ($realtime > 0.0) begin
      if (clock_held && axi_phase === phase_seen) begin
        ->ticked;
      end else begin
        if (clock_held)
          top_pulses++;
        cycle++;
        if (cycle > MAX_CYCLES) begin
          fail("watchdog", $sformatf("run still going after %0d cycles", MAX_CYCLES));
          finish_run();
        end
        cycle_time[cycle] = $realtime;
        engine();
        if (hung())
          finish_run();
        phase_seen = axi_phase;
        ->stepped;
        if (clock_held)
          ->ticked;
      end
    end
  end

  // Outputs that change while clk is low follow the inputs driven at its falling edge. These
  // watchers take the place of a second look later in the cycle, which cost the simulator a
  // time step of its own in every cycle.
  always @(disp_ready)
    if (judged && core_low == 0 && rst_n === 1'b1 && clk === 1'b0)
      fail("dispatch", "disp_ready changed with the dispatch inputs");

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid or
           s_axi_rresp or s_axi_rdata)
    if (judged && axi_high > AXI_HOLD + 4 && both_high > AXI_HOLD + 4 && clk === 1'b0)
      fail("axi outputs", "s_axi outputs changed with the inputs");

  task automatic step();
    @(stepped);
  endtask

  // Waits until 'count' credits of a source are spent from 'from', then CREDIT_QUIET cycles more.
  task automatic wait_spent(credit_source source, longint from, int count, int limit);
    int n;
    n = 0;
    while (source.spent - from < count && n < limit) begin
      step();
      n++;
    end
    wait_cycles(CREDIT_QUIET);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  task automatic finish_run();
    $display("%0d cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", errors, test);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // instructions

  function automatic instr_t arith(int pipe, int vd, int vs1, int vs2, logic [2:0] en, bit masked = 0, int vl = FULL_VL);
    instr_t in;
    in.pipe = 2'(pipe);
    in.vd = 5'(vd);
    in.vs1 = 5'(vs1);
    in.vs2 = 5'(vs2);
    in.src_en = en;
    in.masked = masked;
    in.vl = vl;
    in.delay = 0;
    return in;
  endfunction

  // the fields that a load or store ignores carry noise
  function automatic instr_t load(int vd, bit masked = 0, int vl = FULL_VL, bit old = 0);
    instr_t in;
    in.pipe = PIPE_LOAD;
    in.vd = 5'(vd);
    in.vs1 = 5'(random.next());
    in.vs2 = 5'(random.next());
    in.src_en = {old, 2'(random.next())};
    in.masked = masked;
    in.vl = vl;
    in.delay = 0;
    return in;
  endfunction

  function automatic instr_t store(int vd, bit masked = 0);
    instr_t in;
    in.pipe = PIPE_STORE;
    in.vd = 5'(vd);
    in.vs1 = 5'(random.next());
    in.vs2 = 5'(random.next());
    in.src_en = 3'(random.next());
    in.masked = masked;
    in.vl = FULL_VL;
    in.delay = 0;
    return in;
  endfunction

  function automatic void dispatch(instr_t in);
    disp_q.push_back(in);
  endfunction

  // ------------------------------------------------------------------
  // waits

  function automatic bit units_quiet();
    return model.idle() && fu[0].pending() == 0 && fu[1].pending() == 0 && lsu.pending() == 0;
  endfunction

  task automatic wait_dispatched(int limit, string what);
    int n;
    n = 0;
    while (disp_q.size() > 0) begin
      step();
      n++;
      if (n > limit) begin
        fail("progress", $sformatf("%s: %0d instructions still waiting at dispatch", what, disp_q.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int limit, string what);
    int n;
    n = 0;
    while (disp_q.size() > 0 || !units_quiet() || (commit_mode == COMMIT_AUTO && model.uncommitted() > 0)) begin
      step();
      n++;
      if (n > limit) begin
        fail("progress", $sformatf("%s: not idle after %0d cycles (%0d waiting, %0d operations live, %0d uncommitted)",
                                   what, limit, disp_q.size(), model.live.size(), model.uncommitted()));
        foreach (model.live[i])
          if (i < 6)
            $display("  live %s: %0d groups, %0d masks, %0d writebacks", model.live[i].name(),
                     model.live[i].main_count, model.live[i].mask_count, model.live[i].wb_count);
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(int limit, string what);
    int n;
    n = 0;
    while (ready_sampled !== 1'b1) begin
      step();
      n++;
      if (n > limit) begin
        fail("dispatch", $sformatf("%s: disp_ready still low after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // register access

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] resp = RESP_OKAY);
    int n;
    axi.start_read(addr);
    n = 0;
    while (!axi.read_done) begin
      step();
      n++;
      if (n > 200) begin
        fail("axi read", $sformatf("no response to a read of 0x%03h", addr));
        finish_run();
      end
    end
    data = axi.read_data;
    if (axi.read_resp !== resp)
      fail("axi read", $sformatf("read of 0x%03h answered %b, expected %b", addr, axi.read_resp, resp));
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [1:0] resp = RESP_OKAY);
    int n;
    axi.start_write(addr, data);
    n = 0;
    while (!axi.write_done) begin
      step();
      n++;
      if (n > 200) begin
        fail("axi write", $sformatf("no response to a write of 0x%03h", addr));
        finish_run();
      end
    end
    if (axi.write_resp !== resp)
      fail("axi write", $sformatf("write of 0x%03h answered %b, expected %b", addr, axi.write_resp, resp));
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail("register", $sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
  endtask

  // Counts in STATUS when nothing is in flight.
  task automatic check_status_idle(string what);
    logic [31:0] status;
    csr_read(CSR_STATUS, status);
    if (status[6:0] != 7'd32)
      fail("free count", $sformatf("%s: STATUS shows %0d free registers, expected 32", what, status[6:0]));
    if (status[7] !== 1'b0)
      fail("register", $sformatf("%s: STATUS shows the core in reset", what));
    if (status[13:8] != 6'(model.uncommitted()))
      fail("register", $sformatf("%s: STATUS shows %0d history entries, expected %0d", what, status[13:8], model.uncommitted()));
    if (status[17:14] != 4'd0)
      fail("register", $sformatf("%s: STATUS shows %0d queue entries, expected 0", what, status[17:14]));
    if (status[18] !== 1'b1)
      fail("register", $sformatf("%s: STATUS not idle", what));
  endtask

  task automatic read_map(output int map_csr[AREGS], output logic [63:0] free_vec, input string what);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] data;
    logic [63:0] mapped;
    mapped = '0;
    csr_read(CSR_FREE_LO, lo);
    csr_read(CSR_FREE_HI, hi);
    free_vec = {hi, lo};
    for (int r = 0; r < areg_count; r++) begin
      csr_read(CSR_MAP + 12'(4 * r), data);
      if (data[31:6] !== '0)
        fail("rename", $sformatf("%s: MAP[%0d] reads 0x%08h", what, r, data));
      map_csr[r] = data[5:0];
      if (mapped[data[5:0]])
        fail("rename", $sformatf("%s: p%0d mapped twice (MAP[%0d])", what, data[5:0], r));
      mapped[data[5:0]] = 1;
    end
    if ((mapped & free_vec) !== '0)
      fail("rename", $sformatf("%s: mapped registers %h marked free", what, mapped & free_vec));
  endtask

  // The map and the free vector at an idle point: a permutation onto 32 registers whose
  // complement is free, and exactly the model's when its allocations were unambiguous.
  task automatic check_rename(string what);
    int map_csr[AREGS];
    logic [63:0] free_vec;
    logic [63:0] mapped;
    read_map(map_csr, free_vec, what);
    mapped = '0;
    for (int r = 0; r < areg_count; r++)
      mapped[map_csr[r]] = 1;
    if ((mapped | free_vec) !== '1)
      fail("rename", $sformatf("%s: registers %h neither mapped nor free", what, ~(mapped | free_vec)));
    if (model.rename_exact) begin
      for (int r = 0; r < areg_count; r++)
        if (map_csr[r] != model.map[r])
          fail("rename", $sformatf("%s: MAP[%0d] = p%0d, expected p%0d", what, r, map_csr[r], model.map[r]));
      if (free_vec !== model.free_vector())
        fail("rename", $sformatf("%s: free vector %h, expected %h", what, free_vec, model.free_vector()));
    end
    model.resync(map_csr, free_vec, cycle);
  endtask

  // ------------------------------------------------------------------
  // set-up and end of run

  task automatic defaults();
    disp_hold = 0;
    disp_gap = 0;
    commit_mode = COMMIT_AUTO;
    commit_lag = 3;
    commit_percent = 100;
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 2;
      fu[p].lat_max = 2;
      fu[p].credit.set(CREDIT_ALWAYS);
    end
    lsu.lat_min = 2;
    lsu.lat_max = 2;
    lsu.credit.set(CREDIT_ALWAYS);
  endtask

  // Both resets at the start, then the first instruction in the cycle that ready rises.
  task automatic power_on();
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(12);
    rst_n = 1;
    axi_rst_n = 1;
    after_core_reset("power-on reset");
  endtask

  task automatic after_core_reset(string what, int exact = -1);
    int n;
    n = 0;
    while (ready_sampled !== 1'b1) begin
      step();
      n++;
      if (n > READY_AFTER_RESET) begin
        fail("reset", $sformatf("%s: disp_ready low %0d cycles after rst_n rose", what, n));
        wait_ready(200, what);
      end
    end
    $display("- %s: disp_ready high %0d cycles after rst_n rose", what, n);
    if (exact >= 0 && n != exact)
      fail("reset", $sformatf("%s: disp_ready rose %0d cycles after rst_n, not %0d", what, n, exact));
  endtask

  // Every register gets a known value from a full-length load or an operation with no source,
  // spread over the three streams. Commits wait until all are accepted, so the allocations are
  // exactly p32 onwards from a reset.
  task automatic init_regs();
    commit_mode_t saved;
    saved = commit_mode;
    commit_mode = COMMIT_HOLD;
    for (int r = 0; r < areg_count; r++)
      case (r % 3)
        0: dispatch(load(r));
        1: dispatch(arith(PIPE_A, r, 0, 0, 3'b000));
        default: dispatch(arith(PIPE_B, r, 0, 0, 3'b000));
      endcase
    wait_dispatched(2000, "register set-up");
    commit_mode = COMMIT_AUTO;
    wait_idle(2000, "register set-up");
    commit_mode = saved;
  endtask

  // Every register read back through operand bundles: five operations on each pipe read three
  // registers each (the third as the old destination, which they then overwrite), and two
  // stores read the last two. The counters are checked over this stream.
  task automatic readback(logic [31:0] errors_expected);
    longint clear_cycle;
    longint stalls_before;
    logic [31:0] data;
    commit_mode = COMMIT_AUTO;
    lsu.credit.set(CREDIT_ALWAYS);
    disp_gap = 0;
    csr_write(CSR_CONTROL, 32'h3);
    clear_cycle = axi.write_accept_cycle;
    stalls_before = stalls;
    for (int k = 0; k < 5; k++) begin
      dispatch(arith(PIPE_A, 6 * k + 2, 6 * k, 6 * k + 1, 3'b111));
      dispatch(arith(PIPE_B, 6 * k + 5, 6 * k + 3, 6 * k + 4, 3'b111));
    end
    dispatch(store(30));
    dispatch(store(31));

    // flags that hold until cleared, read while the stream runs
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after a counter clear");
    csr_expect(CSR_ERROR, errors_expected, "ERROR at the end of the run");
    if (errors_expected[0] == 0)
      csr_expect(CSR_LOCKSTEP, 32'h0, "LOCKSTEP_LANES at the end of the run");
    wait_idle(3000, "read-back");
    csr_expect(CSR_RENAMED, 32'd12, "RENAMED over the read-back");
    csr_expect(CSR_COMMITTED, 32'd12, "COMMITTED over the read-back");
    csr_expect(CSR_GROUPS, 32'd192, "GROUPS over the read-back");
    csr_expect(CSR_STALLS, 32'(stalls - stalls_before), "DISPATCH_STALLS over the read-back");
    csr_read(CSR_CYCLES, data);
    if (longint'(data) < axi.read_accept_cycle - clear_cycle - 4 || longint'(data) > cycle - clear_cycle + 4)
      fail("register", $sformatf("CYCLES reads %0d, expected %0d to %0d", data,
                                 axi.read_accept_cycle - clear_cycle - 4, cycle - clear_cycle + 4));
  endtask

  task automatic final_checks(logic [31:0] errors_expected = 0);
    commit_mode = COMMIT_AUTO;
    for (int p = 0; p < 2; p++) begin
      fu[p].credit.set(CREDIT_ALWAYS);
      fu[p].hold_wb = 0;
    end
    lsu.credit.set(CREDIT_ALWAYS);
    lsu.hold_wb = 0;
    disp_hold = 0;
    wait_idle(5000, "end of run");
    wait_cycles(RELEASE_SETTLE);
    check_status_idle("end of run");
    check_rename("end of run");
    readback(errors_expected);
    wait_cycles(RELEASE_SETTLE);
    check_status_idle("after the read-back");
  endtask

  // ------------------------------------------------------------------
  // runs

  function automatic int accepted_count();
    return accepted_ops.size();
  endfunction

  task automatic wait_accepted(int count, int limit, string what);
    int n;
    n = 0;
    while (accepted_ops.size() < count) begin
      step();
      n++;
      if (n > limit) begin
        fail("progress", $sformatf("%s: %0d of %0d instructions accepted after %0d cycles", what, accepted_ops.size(), count, limit));
        finish_run();
      end
    end
  endtask

  // A mix of every operation kind, with masks and vector lengths, reading and writing all registers.
  function automatic instr_t random_instr(bit allow_v0);
    instr_t in;
    int kind;
    int vd;
    bit masked;
    int vl;
    kind = random.range(0, 9);
    vd = random.range(allow_v0 ? 0 : 1, 31);
    masked = random.chance(30);
    vl = random.chance(60) ? FULL_VL : random.range(1, FULL_VL - 1);
    if (kind < 3)
      in = arith(PIPE_A, vd, random.range(0, 31), random.range(0, 31), 3'(random.next()), masked, vl);
    else if (kind < 6)
      in = arith(PIPE_B, vd, random.range(0, 31), random.range(0, 31), 3'(random.next()), masked, vl);
    else if (kind < 8)
      in = load(vd, masked, vl, random.chance(50));
    else
      in = store(vd, masked);
    // strobes can be low only where the old destination is read
    if ((masked || vl != FULL_VL) && in.pipe != PIPE_STORE)
      in.src_en[2] = 1;
    return in;
  endfunction

  // ------------------------------------------------------------------
  // workload and conflict_free: chained (or independent) three-source operations on both pipes

  task automatic run_sustained(bit chained, int latency);
    op_rec ops_a[$];
    op_rec ops_b[$];
    int base;
    int n;
    int first;
    real period[2];
    real pair;
    longint window_start;
    longint window_end;
    n = 40;
    first = 8;
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = latency;
      fu[p].lat_max = latency;
    end
    commit_lag = 6;
    base = accepted_count();
    for (int k = 0; k < n; k++) begin
      dispatch(arith(PIPE_A, 1 + k % 4, chained ? 1 + (k + 3) % 4 : 16 + k % 4, 20 + k % 4, 3'b111));
      dispatch(arith(PIPE_B, 9 + k % 4, chained ? 9 + (k + 3) % 4 : 24 + k % 4, 28 + k % 4, 3'b111));
    end
    wait_idle(4000, "sustained operations");
    for (int i = base; i < accepted_ops.size(); i++)
      if (accepted_ops[i].in.pipe == PIPE_A)
        ops_a.push_back(accepted_ops[i]);
      else
        ops_b.push_back(accepted_ops[i]);
    period[0] = real'(ops_a[n - 1].last_cycle - ops_a[first - 1].last_cycle) / real'(n - first);
    period[1] = real'(ops_b[n - 1].last_cycle - ops_b[first - 1].last_cycle) / real'(n - first);
    pair = period[0] > period[1] ? period[0] : period[1];
    $display("pipe A %0.2f and pipe B %0.2f cycles per operation over operations %0d to %0d (FU latency %0d, %s)",
             period[0], period[1], first, n - 1, latency, chained ? "chained" : "independent");
    $display("FIGURE pair_cycles %0.2f", pair);

    // Power is taken over the same operations on both pipes, from the cycle in which the earlier
    // of the two operations first - 1 completed to that in which the later of the two n - 1 did.
    window_start = ops_a[first - 1].last_cycle < ops_b[first - 1].last_cycle ? ops_a[first - 1].last_cycle
                                                                             : ops_b[first - 1].last_cycle;
    window_end = ops_a[n - 1].last_cycle > ops_b[n - 1].last_cycle ? ops_a[n - 1].last_cycle : ops_b[n - 1].last_cycle;
    $display("FIGURE power_from_ns %0.3f", cycle_time[window_start]);
    $display("FIGURE power_to_ns %0.3f", cycle_time[window_end]);
    if (pair > 16.0)
      fail("sustained rate", $sformatf("%0.2f cycles per two full-length operations, the interface allows 16", pair));
  endtask

  // ------------------------------------------------------------------
  // rename: back-to-back dependent and overwriting instructions, map checked after each group

  task automatic rename_group(instr_t list[$], string what);
    int base;
    int consecutive;
    commit_mode = COMMIT_HOLD;
    base = accepted_count();
    foreach (list[i])
      dispatch(list[i]);
    wait_dispatched(2000, what);

    // from an idle block the first eight go back to back
    consecutive = list.size() < 8 ? list.size() : 8;
    for (int i = 1; i < consecutive; i++)
      if (accepted_ops[base + i].accept_cycle != accepted_ops[base + i - 1].accept_cycle + 1)
        fail("dispatch", $sformatf("%s: instruction %0d accepted %0d cycles after the one before it", what, i,
                                   accepted_ops[base + i].accept_cycle - accepted_ops[base + i - 1].accept_cycle));
    commit_mode = COMMIT_AUTO;
    wait_idle(3000, what);
    wait_cycles(RELEASE_SETTLE);
    check_status_idle(what);
    check_map_entries(list, what);
  endtask

  // The free vector and the map entries of the group's destinations, against the model.
  task automatic check_map_entries(instr_t list[$], string what);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] data;
    if (!model.rename_exact) begin
      fail("bench", $sformatf("%s: the model's allocations became ambiguous", what));
      return;
    end
    csr_read(CSR_FREE_LO, lo);
    csr_read(CSR_FREE_HI, hi);
    if ({hi, lo} !== model.free_vector())
      fail("rename", $sformatf("%s: free vector %h, expected %h", what, {hi, lo}, model.free_vector()));
    foreach (list[i])
      if (list[i].pipe != PIPE_STORE && !read_before(list, i)) begin
        csr_read(CSR_MAP + 12'(4 * list[i].vd), data);
        if (data !== 32'(model.map[list[i].vd]))
          fail("rename", $sformatf("%s: MAP[%0d] = 0x%08h, expected p%0d", what, list[i].vd, data, model.map[list[i].vd]));
      end
  endtask

  // An earlier instruction of the group names the same destination, so its map entry is read once.
  function automatic bit read_before(instr_t list[$], int index);
    for (int i = 0; i < index; i++)
      if (list[i].pipe != PIPE_STORE && list[i].vd == list[index].vd)
        return 1;
    return 0;
  endfunction

  // identification and reset values, before anything is dispatched
  task automatic check_reset_values();
    logic [31:0] config_value;
    csr_expect(CSR_ID, ID_VALUE, "ID");
    config_value = {11'b0, 3'(OPC_DEPTH_DEFAULT), 6'(AREGS), 8'(PREGS), 4'(LANES)};
    csr_expect(CSR_CONFIG, config_value, "CONFIG", 32'h001F_FFFF);
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after reset");
    csr_expect(CSR_ERROR, 32'h0, "ERROR after reset");
    csr_expect(CSR_LOCKSTEP, 32'h0, "LOCKSTEP_LANES after reset");
    csr_expect(CSR_RENAMED, 32'h0, "RENAMED after reset");
    csr_expect(CSR_COMMITTED, 32'h0, "COMMITTED after reset");
    csr_expect(CSR_GROUPS, 32'h0, "GROUPS after reset");
    csr_expect(CSR_STALLS, 32'h0, "DISPATCH_STALLS after reset");
    check_status_idle("after reset");
    check_rename("after reset");
  endtask

  task automatic run_rename();
    instr_t list[$];
    int ends[$];
    string names[$];
    int first;
    instr_t group[$];
    check_rename("after the set-up loads");

    // dependent back to back, across pipes
    list = {list, arith(PIPE_A, 1, 2, 3, 3'b011), arith(PIPE_A, 4, 1, 5, 3'b011), arith(PIPE_B, 6, 4, 1, 3'b111)};
    ends.push_back(list.size());
    names.push_back("dependent back to back");

    // overwriting back to back, reading and not reading the register
    list = {list, arith(PIPE_A, 7, 8, 9, 3'b011), arith(PIPE_B, 7, 7, 10, 3'b111), arith(PIPE_A, 7, 11, 12, 3'b011),
            store(7)};
    ends.push_back(list.size());
    names.push_back("overwriting back to back");

    // one register as every source and the destination
    list = {list, arith(PIPE_A, 13, 13, 13, 3'b111), arith(PIPE_B, 13, 13, 14, 3'b111), store(13)};
    ends.push_back(list.size());
    names.push_back("source and destination alike");

    // loads and stores between dependent operations, vs1 equal to vs2
    list = {list, load(15), arith(PIPE_A, 16, 15, 15, 3'b011), store(16), arith(PIPE_B, 15, 16, 0, 3'b001),
            load(16, 0, 200, 1), store(16)};
    ends.push_back(list.size());
    names.push_back("loads and stores back to back");

    // a new v0 read as the mask of the next instruction
    list = {list, load(0), arith(PIPE_A, 17, 18, 0, 3'b101, 1), store(17, 1), arith(PIPE_B, 0, 0, 17, 3'b011),
            arith(PIPE_A, 19, 19, 19, 3'b111, 1)};
    ends.push_back(list.size());
    names.push_back("mask written back to back");

    // a long chain of overwrites of one register
    for (int i = 0; i < 20; i++)
      list.push_back(arith(i % 2 ? PIPE_B : PIPE_A, 20, 20, 21, 3'b111));
    ends.push_back(list.size());
    names.push_back("twenty overwrites of one register");

    list = {list, arith(PIPE_A, 22, 23, 0, 3'b001), arith(PIPE_A, 22, 24, 0, 3'b001), arith(PIPE_B, 22, 22, 0, 3'b001),
            load(22), store(22)};
    ends.push_back(list.size());
    names.push_back("overwrites without reads");

    first = 0;
    foreach (ends[g]) begin
      group = list[first:ends[g] - 1];
      rename_group(group, names[g]);
      first = ends[g];
    end
  endtask

  // ------------------------------------------------------------------
  // masked: short and masked operations and loads, then full-length readers

  task automatic run_masked();
    instr_t list[$];
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 4;
    end
    lsu.lat_min = 1;
    lsu.lat_max = 3;
    commit_lag = 5;
    commit_percent = 60;

    list = {arith(PIPE_A, 1, 2, 3, 3'b111, 0, 512),
            arith(PIPE_B, 4, 1, 5, 3'b011),
            arith(PIPE_B, 6, 7, 8, 3'b111, 1),
            arith(PIPE_A, 9, 10, 0, 3'b101, 1, 300),
            load(10, 1, FULL_VL, 1),
            load(11, 0, 700, 1),
            load(12, 1, 333, 1),
            load(13, 0, FULL_VL, 1),
            arith(PIPE_A, 14, 0, 0, 3'b000),
            arith(PIPE_A, 15, 0, 0, 3'b100, 1),
            store(1, 1),
            store(9),
            arith(PIPE_A, 16, 10, 11, 3'b111),
            arith(PIPE_B, 17, 12, 13, 3'b111),
            arith(PIPE_A, 18, 1, 9, 3'b111, 1),
            arith(PIPE_B, 19, 4, 6, 3'b111, 1),
            load(0, 1, 555, 1),
            arith(PIPE_A, 20, 14, 15, 3'b111, 1),
            store(0, 1),
            arith(PIPE_B, 21, 0, 0, 3'b100, 0, 100),
            store(21)};
    foreach (list[i])
      dispatch(list[i]);
    wait_idle(4000, "directed masked and short operations");

    for (int i = 0; i < 90; i++)
      dispatch(random_instr(1));
    wait_idle(8000, "random masked and short operations");
  endtask

  // ------------------------------------------------------------------
  // bypass: chained pipes with a busy R6, so writes wait in the buffers for their banks

  // A producer and its consumer on different streams, accepted back to back, while the
  // producer's pipe has no credit for its first groups. Both must finish.
  task automatic stream_pair(int producer_pipe, instr_t producer, instr_t consumer, string what);
    empty_pipe(producer_pipe);
    fu[producer_pipe].credit.set(CREDIT_NONE);
    dispatch(producer);
    dispatch(consumer);
    wait_cycles(12);
    fu[producer_pipe].credit.set(CREDIT_ALWAYS);
    wait_idle(1500, what);
  endtask

  // One producer and a consumer that reads its result on one port, with an unrelated operation
  // on the third stream before and after them. Port 6 is a store, a load that keeps its old
  // value or a masked operation whose v0 the producer wrote.
  task automatic chain_pair(int producer, int port, int reg_index);
    int value;
    int other;
    int consumer;
    value = port == 6 && reg_index % 3 == 2 ? 0 : 1 + reg_index % 4;
    consumer = port < 3 ? 0 : port < 6 ? 1 : 2;
    other = 3 - producer - consumer;
    if (other < 0 || other > 2 || other == producer || other == consumer)
      other = producer == 0 ? 1 : 0;
    case (other)
      0: dispatch(arith(PIPE_A, 20, 14, 15, 3'b111));
      1: dispatch(arith(PIPE_B, 24, 16, 17, 3'b111));
      default: dispatch(store(14));
    endcase
    case (producer)
      0: dispatch(arith(PIPE_A, value, 10, 11, 3'b111));
      1: dispatch(arith(PIPE_B, value, 12, 13, 3'b111));
      default: dispatch(load(value));
    endcase
    case (port)
      0: dispatch(arith(PIPE_A, 5, value, 18, 3'b111));
      1: dispatch(arith(PIPE_A, 5, 18, value, 3'b111));
      2: dispatch(arith(PIPE_A, value, 18, 19, 3'b111));
      3: dispatch(arith(PIPE_B, 6, value, 18, 3'b111));
      4: dispatch(arith(PIPE_B, 6, 18, value, 3'b111));
      5: dispatch(arith(PIPE_B, value, 18, 19, 3'b111));
      default: begin
        if (value == 0)
          dispatch(arith(reg_index % 2 ? PIPE_A : PIPE_B, 7, 18, 19, 3'b111, 1));
        else if (reg_index % 3 == 0)
          dispatch(store(value));
        else
          dispatch(load(value, 0, 300, 1));
      end
    endcase
    dispatch(arith(PIPE_B, 26, 16, 17, 3'b111));
  endtask

  // A pipe A result in physical register p, whose second group comes back late, while the
  // operations behind it on pipe A read p + 8 on R1. The two registers differ only in bit 3, so
  // a bypass that compared too few bits would hand R1 the buffered group. The delay moves the
  // late group's stay in the buffer across all 16 cycles of the readers' pass.
  task automatic near_register_pair(int delay);
    int map_csr[AREGS];
    logic [63:0] free_vec;
    int lowest;
    int partner;
    int victim;
    int n;
    n = 0;
    forever begin
      wait_idle(1000, "register pair set-up");
      wait_cycles(RELEASE_SETTLE);
      if (!model.rename_exact) begin
        read_map(map_csr, free_vec, "register pair set-up");
        model.resync(map_csr, free_vec, cycle);
      end
      map_csr = model.map;
      free_vec = model.free_vector();
      lowest = lowest_set(free_vec);
      partner = -1;
      victim = -1;
      for (int r = 0; r < areg_count; r++) begin
        if (map_csr[r] == (lowest | 8))
          partner = r;
        if (lowest % 16 >= 9 && map_csr[r] == lowest - 9)
          victim = r;
      end
      if (lowest % 16 < 8 && partner >= 0 && partner != 29)
        break;
      n++;
      if (n > 40) begin
        fail("bench", "no register pair found");
        return;
      end

      // one load moves one register: the victim frees a low one, otherwise the highest moves down
      if (victim < 0) begin
        victim = 0;
        for (int r = 1; r < areg_count; r++)
          if (map_csr[r] > map_csr[victim] && r != 29)
            victim = r;
      end
      dispatch(load(victim));
    end
    fu[0].late_op = model.next_id;
    fu[0].late_group = 1;
    fu[0].late_cycles = delay;
    dispatch(arith(PIPE_A, 29, 10, 11, 3'b011));
    for (int k = 0; k < 3; k++)
      dispatch(arith(PIPE_A, 5 + k % 2, 18, partner, 3'b011));
    wait_idle(1000, "register pair");
    fu[0].late_op = -1;
  endtask

  task automatic run_bypass();
    int closest;
    int at_closest;
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 1;
    end
    lsu.lat_min = 1;
    lsu.lat_max = 1;
    model.raw_reads = 0;
    for (int i = 0; i < 64; i++)
      model.raw_hist[i] = 0;

    // chained pipes with a busy R6, so writes wait in the buffers for their banks
    for (int k = 0; k < 24; k++) begin
      dispatch(arith(PIPE_A, 1 + k % 4, 1 + (k + 3) % 4, 20 + k % 4, 3'b111));
      dispatch(arith(PIPE_B, 9 + k % 4, 9 + (k + 3) % 4, 1 + k % 4, 3'b111));
      if (k % 2 == 0)
        dispatch(load(28 + k % 4, 1, FULL_VL, 1));
      else
        dispatch(store(1 + k % 4));
    end
    wait_idle(6000, "chained operations with a busy R6");

    closest = -1;
    at_closest = 0;
    for (int i = 0; i < 64; i++)
      if (closest < 0 && model.raw_hist[i] > 0) begin
        closest = i;
        at_closest = model.raw_hist[i];
      end
    $display("chained reads: %0d within 60 cycles of their writeback, the closest %0d cycles after it (%0d reads)",
             model.raw_reads, closest, at_closest);
    for (int i = 0; i < 20; i++)
      if (model.raw_hist[i] > 0)
        $display("  %0d cycles: %0d reads", i, model.raw_hist[i]);

    // every stream's result read on every port, with the unit latencies varied
    for (int k = 0; k < 42; k++) begin
      fu[0].lat_min = 1 + k % 6;
      fu[0].lat_max = 1 + k % 6;
      fu[1].lat_min = 1 + k % 5;
      fu[1].lat_max = 1 + k % 5;
      lsu.lat_min = 1 + k % 4;
      lsu.lat_max = 1 + k % 4;
      chain_pair(k % 3, (k / 3) % 7, k);
    end

    // v0 written on pipe B and read at once as a mask or as store data, pipe A busy around it
    for (int k = 0; k < 16; k++) begin
      fu[0].lat_min = 1 + (k * 3) % 6;
      fu[0].lat_max = 1 + (k * 3) % 6;
      fu[1].lat_min = 1 + k % 6;
      fu[1].lat_max = 1 + k % 6;
      lsu.lat_min = 1 + (k * 5) % 12;
      lsu.lat_max = 1 + (k * 5) % 12;
      dispatch(arith(PIPE_A, 20, 14, 15, 3'b111));
      dispatch(arith(PIPE_A, 21, 14, 15, 3'b111));
      dispatch(arith(PIPE_B, k % 4 == 3 ? 1 : 0, 12, 13, 3'b111));
      if (k % 4 == 3)
        dispatch(store(1));
      else
        dispatch(arith(k % 2 ? PIPE_A : PIPE_B, 7, 18, 19, 3'b111, 1));
      dispatch(arith(PIPE_B, 26, 16, 17, 3'b111));
      dispatch(arith(PIPE_A, 27, 16, 17, 3'b111));
    end
    wait_idle(6000, "results read on every port");
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 1;
    end
    lsu.lat_min = 1;
    lsu.lat_max = 1;

    for (int delay = 24; delay < 40; delay++)
      near_register_pair(delay);
    defaults();

    // chaining between streams, the producer short of credit at first
    stream_pair(PIPE_A, arith(PIPE_A, 1, 2, 3, 3'b011), arith(PIPE_B, 4, 1, 5, 3'b011), "pipe A to pipe B");
    stream_pair(PIPE_B, arith(PIPE_B, 6, 7, 8, 3'b011), arith(PIPE_A, 9, 6, 10, 3'b011), "pipe B to pipe A");
    stream_pair(PIPE_A, arith(PIPE_A, 11, 12, 13, 3'b011), store(11), "pipe A to a store");
    stream_pair(PIPE_A, arith(PIPE_A, 0, 0, 0, 3'b001), arith(PIPE_B, 0, 0, 0, 3'b001), "v0 from pipe A to pipe B");

    // A register reused as fast as it can be: each operation reads and overwrites v0 and
    // commits in the cycle after its acceptance, while every bank is contended.
    commit_lag = 1;
    for (int k = 0; k < 16; k++) begin
      dispatch(arith(PIPE_A, 0, 0, 20 + k % 4, 3'b011));
      dispatch(arith(PIPE_B, 9 + k % 4, 9 + (k + 3) % 4, 24 + k % 4, 3'b111));
      if (k % 2 == 0)
        dispatch(load(28 + k % 4, 0, 700, 1));
      else
        dispatch(store(9 + k % 4));
    end
    wait_idle(6000, "fast reuse of one register");
  endtask

  // ------------------------------------------------------------------
  // limits: the cycle in which disp_ready falls at each resource

  // After the acceptance at cycle 'at', ready must be low in the next cycle and stay low.
  task automatic expect_ready_falls(longint at, int hold, string what);
    while (cycle < at + 1)
      step();
    for (int i = 0; i < hold; i++) begin
      if (ready_sampled !== 1'b0)
        fail("dispatch ready", $sformatf("%s: disp_ready high %0d cycles after the acceptance that used the last one",
                                         what, cycle - at));
      step();
    end
  endtask

  // Paced instructions that each find ready high, so the n-th acceptance is the one that reaches
  // the limit and ready must fall right after it.
  task automatic paced_to_limit(instr_t list[$], int limit_count, int gap, string what);
    int base;
    disp_gap = gap;
    base = accepted_count();
    foreach (list[i])
      dispatch(list[i]);
    wait_accepted(base + limit_count, limit_count * (gap + 40) + 200, what);
    for (int i = 1; i < limit_count; i++)
      if (accepted_ops[base + i].accept_cycle != accepted_ops[base + i - 1].accept_cycle + gap + 1)
        fail("dispatch ready", $sformatf("%s: instruction %0d waited %0d cycles with the limit not reached", what, i,
                                         accepted_ops[base + i].accept_cycle - accepted_ops[base + i - 1].accept_cycle - gap - 1));
    expect_ready_falls(accepted_ops[base + limit_count - 1].accept_cycle, 30, what);
    if (accepted_count() != base + limit_count)
      fail("dispatch ready", $sformatf("%s: %0d accepted, the limit is %0d", what, accepted_count() - base, limit_count));
  endtask

  // Nine producers (three on each write port) keep their last writeback, and their registers are
  // overwritten and committed, so each waits only for that writeback to be released.
  task automatic block_registers(output int blocked[$]);
    int n;
    int map_csr[AREGS];
    logic [63:0] free_vec;
    logic [63:0] mapped;
    op_rec producers[$];
    commit_mode = COMMIT_HOLD;
    for (int i = 0; i < 3; i++) begin
      fu[0].hold_ids.push_back(model.next_id + 3 * i);
      fu[1].hold_ids.push_back(model.next_id + 3 * i + 1);
      lsu.hold_ids.push_back(model.next_id + 3 * i + 2);
      dispatch(arith(PIPE_A, 1 + i, 20, 21, 3'b011));
      dispatch(arith(PIPE_B, 4 + i, 22, 23, 3'b011));
      dispatch(load(7 + i));
    end
    for (int r = 1; r <= 9; r++)
      dispatch(arith(r % 2 ? PIPE_A : PIPE_B, r, 24, 0, 3'b001));
    wait_dispatched(1000, "held producers");
    for (int i = accepted_count() - 18; i < accepted_count() - 9; i++)
      producers.push_back(accepted_ops[i]);
    commit_mode = COMMIT_AUTO;
    n = 0;
    while (model.uncommitted() > 0 || model.live.size() > 9 || fu[0].held() + fu[1].held() + lsu.held() < 9) begin
      step();
      n++;
      if (n > 3000) begin
        fail("progress", "held producers did not settle");
        finish_run();
      end
    end
    wait_cycles(RELEASE_SETTLE);

    // the nine are neither mapped nor free
    read_map(map_csr, free_vec, "nine registers held");
    mapped = '0;
    for (int r = 0; r < areg_count; r++)
      mapped[map_csr[r]] = 1;
    blocked = {};
    for (int p = 0; p < preg_count; p++)
      if (!mapped[p] && !free_vec[p])
        blocked.push_back(p);
    if (blocked.size() != 9)
      fail("rename", $sformatf("%0d registers neither mapped nor free with nine held", blocked.size()));
    if (model.rename_exact)
      foreach (producers[i])
        if (free_vec[producers[i].dst_preg] || mapped[producers[i].dst_preg])
          fail("rename", $sformatf("held register p%0d released before its writeback", producers[i].dst_preg));
    csr_expect(CSR_STATUS, 32'd23, "STATUS free registers with nine held", 32'h7F);
  endtask

  task automatic release_blocked();
    fu[0].release_held(cycle);
    fu[1].release_held(cycle);
    lsu.release_held(cycle);
  endtask

  // Spends a pipe's counter with no new credit: four operations of 16 groups take its 63
  // credits, and the fourth keeps the pipe with one group left.
  task automatic drain_pipe(int pipe);
    longint spent;
    fu[pipe].credit.set(CREDIT_ALWAYS);
    wait_cycles(CREDIT_FILL);
    fu[pipe].credit.set(CREDIT_NONE);
    spent = fu[pipe].credit.spent;
    for (int i = 0; i < 4; i++)
      dispatch(arith(pipe, 1 + i, 20, 21, 3'b011));
    wait_spent(fu[pipe].credit, spent, 63, 150);
    if (fu[pipe].credit.spent - spent != 63)
      fail("credits", $sformatf("%0d %s bundles from a full counter, expected 63", fu[pipe].credit.spent - spent,
                                fu[pipe].label()));
  endtask

  // The same, then one credit to finish: the pipe is free and its counter empty.
  task automatic empty_pipe(int pipe);
    drain_pipe(pipe);
    fu[pipe].credit.set(CREDIT_BUDGET, 1);
    wait_idle(500, "pipe emptied of credits");
  endtask

  task automatic run_limits();
    instr_t list[$];
    int base;
    int blocked[$];
    longint stalls_before;
    csr_write(CSR_CONTROL, 32'h3);
    stalls_before = stalls;

    // sequencer queue: pipe A holds one operation with its counter empty, the queue the next eight
    drain_pipe(0);
    list = {};
    for (int i = 0; i < 11; i++)
      list.push_back(arith(PIPE_A, 1 + i % 8, 20, 21, 3'b011));
    paced_to_limit(list, SEQ_DEPTH, 12, "sequencer queue");
    csr_expect(CSR_STATUS, 32'(SEQ_DEPTH) << 14, "STATUS queue entries at the limit", 32'h3C000);
    fu[0].credit.set(CREDIT_ALWAYS);
    wait_idle(3000, "sequencer queue drain");

    // back to back from empty: at least eight before ready falls, eight in all behind the held one
    drain_pipe(0);
    disp_gap = 0;
    base = accepted_count();
    for (int i = 0; i < 12; i++)
      dispatch(arith(PIPE_A, 1 + i % 8, 20, 21, 3'b011));
    wait_cycles(60);
    for (int i = 1; i < SEQ_DEPTH && base + i < accepted_count(); i++)
      if (accepted_ops[base + i].accept_cycle != accepted_ops[base + i - 1].accept_cycle + 1)
        fail("dispatch ready", $sformatf("back to back: ready fell after %0d instructions", i));
    if (accepted_count() - base != SEQ_DEPTH)
      fail("dispatch ready", $sformatf("back to back: %0d accepted with pipe A stopped, expected %0d",
                                       accepted_count() - base, SEQ_DEPTH));
    fu[0].credit.set(CREDIT_ALWAYS);
    wait_idle(3000, "back-to-back drain");

    // history queue: no commits, mostly stores, paced so that the queue never fills
    commit_mode = COMMIT_HOLD;
    list = {};
    for (int i = 0; i < HIST_DEPTH + 2; i++)
      case (i % 3)
        0: list.push_back(arith(PIPE_A, 1 + i % 6, 20, 21, 3'b011));
        1: list.push_back(arith(PIPE_B, 7 + i % 6, 22, 23, 3'b011));
        default: list.push_back(store(24 + i % 6));
      endcase
    paced_to_limit(list, HIST_DEPTH, 9, "history queue");
    csr_expect(CSR_STATUS, 32'(HIST_DEPTH) << 8, "STATUS history entries at the limit", 32'h3F00);

    // one commit frees one entry, and ready falls again after the next acceptance
    commit_mode = COMMIT_COUNT;
    commit_requests = 1;
    base = accepted_count();
    wait_accepted(base + 1, 100, "history entry after a commit");
    expect_ready_falls(accepted_ops[base].accept_cycle, 20, "history queue after one commit");
    commit_mode = COMMIT_AUTO;
    wait_idle(3000, "history queue drain");

    // free registers: nine held, so 23 allocations without commits empty the free list
    block_registers(blocked);
    commit_mode = COMMIT_HOLD;
    list = {};
    for (int i = 0; i < 25; i++)
      case (i % 3)
        0: list.push_back(load(10 + i % 22));
        1: list.push_back(arith(PIPE_A, 10 + i % 22, 25, 0, 3'b001));
        default: list.push_back(arith(PIPE_B, 10 + i % 22, 26, 0, 3'b001));
      endcase
    paced_to_limit(list, 23, 6, "free registers");
    csr_expect(CSR_STATUS, 32'd0, "STATUS free registers at the limit", 32'h7F);
    release_blocked();
    commit_mode = COMMIT_AUTO;
    wait_idle(3000, "free register drain");

    csr_expect(CSR_STALLS, 32'(stalls - stalls_before), "DISPATCH_STALLS over the limits");
    disp_gap = 0;
  endtask

  // ------------------------------------------------------------------
  // lockstep: one lane's writeback a cycle late, and the other error flags

  task automatic run_lockstep();
    logic [31:0] first;
    logic [31:0] second;
    csr_expect(CSR_ERROR, 32'h0, "ERROR before the fault");

    // lane 5 takes the last group of one operation a cycle after the others
    fu[0].skew_lane = 5;
    fu[0].skew_op = model.next_id;
    dispatch(arith(PIPE_A, 1, 2, 3, 3'b011));
    wait_idle(1000, "skewed writeback");
    wait_cycles(10);
    fu[0].skew_lane = -1;
    csr_expect(CSR_ERROR, 32'h1, "ERROR after lane 5 reported late");
    csr_expect(CSR_LOCKSTEP, 32'h20, "LOCKSTEP_LANES after lane 5 reported late");

    // write one to clear, zero leaves it
    csr_write(CSR_ERROR, 32'h0);
    csr_expect(CSR_ERROR, 32'h1, "ERROR after writing zero");
    csr_write(CSR_ERROR, 32'h1);
    csr_expect(CSR_ERROR, 32'h0, "ERROR after clearing the lockstep flag");
    csr_expect(CSR_LOCKSTEP, 32'h0, "LOCKSTEP_LANES after clearing the lockstep flag");

    // Lane 3 takes the last two groups of an operation in the opposite order, which its status
    // shows as another register group in the same cycles. A core reset then restores lockstep.
    fu[1].swap_lane = 3;
    fu[1].swap_op = model.next_id;
    dispatch(arith(PIPE_B, 4, 5, 6, 3'b011));
    wait_idle(1000, "swapped writebacks");
    wait_cycles(10);
    fu[1].swap_lane = -1;
    csr_expect(CSR_ERROR, 32'h1, "ERROR after lane 3 reported groups swapped");
    csr_expect(CSR_LOCKSTEP, 32'h08, "LOCKSTEP_LANES after lane 3 reported groups swapped");

    // Strobes not all high for an operation that read no old value are a lane error. The
    // register's data is then undefined, which the core reset below makes harmless.
    fu[0].partial_op = model.next_id;
    dispatch(arith(PIPE_A, 7, 0, 0, 3'b000));
    wait_idle(1000, "writebacks with strobes low");
    wait_cycles(10);
    fu[0].partial_op = -1;
    csr_expect(CSR_ERROR, 32'h3, "ERROR after strobes low with no old value");
    rst_n = 0;
    wait_cycles(RESET_ACTS + 4);
    rst_n = 1;
    after_core_reset("core reset after the lanes parted");
    csr_write(CSR_ERROR, 32'h7);
    csr_expect(CSR_ERROR, 32'h0, "ERROR cleared after the core reset");
    init_regs();

    // a writeback whose tag names no reserved entry is ignored and flagged
    inject_bad_tag = 1;
    wait_cycles(10);
    csr_expect(CSR_ERROR, 32'h2, "ERROR after a writeback to no reserved entry");
    csr_expect(CSR_LOCKSTEP, 32'h0, "LOCKSTEP_LANES after a writeback to no reserved entry");
    csr_write(CSR_ERROR, 32'h2);
    csr_expect(CSR_ERROR, 32'h0, "ERROR after clearing the lane flag");

    // a commit with nothing to commit
    commit_extra = 1;
    wait_cycles(10);
    csr_expect(CSR_ERROR, 32'h4, "ERROR after a commit with nothing accepted");
    csr_write(CSR_ERROR, 32'h4);
    csr_expect(CSR_ERROR, 32'h0, "ERROR after clearing the commit flag");

    // registers: read-only writes are ignored, undecoded addresses answer SLVERR
    csr_write(CSR_ID, 32'h0);
    csr_expect(CSR_ID, ID_VALUE, "ID after a write");
    csr_write(CSR_STATUS, 32'h0);
    check_status_idle("after a write to STATUS");
    csr_read(12'h018, first, RESP_SLVERR);
    if (first !== 32'h0)
      fail("register", $sformatf("undecoded 0x018 read 0x%08h", first));
    csr_read(12'h200, first, RESP_SLVERR);
    if (first !== 32'h0)
      fail("register", $sformatf("undecoded 0x200 read 0x%08h", first));
    csr_write(12'h034, 32'h1, RESP_SLVERR);

    // counters stop while CONTROL[0] is low
    csr_write(CSR_CONTROL, 32'h0);
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after writing zero");
    csr_read(CSR_CYCLES, first);
    wait_cycles(20);
    csr_read(CSR_CYCLES, second);
    if (second !== first)
      fail("register", $sformatf("CYCLES moved from %0d to %0d with counting off", first, second));
    csr_write(CSR_CONTROL, 32'h1);
    csr_read(CSR_CYCLES, second);
    if (second == first)
      fail("register", "CYCLES did not move with counting on");

    // a write and a read offered together: the write goes first
    axi.start_write(CSR_CONTROL, 32'h1);
    axi.start_read(CSR_MAP + 12'd8);
    while (!axi.write_done || !axi.read_done)
      step();
    if (axi.write_accept_order > axi.read_accept_order)
      fail("axi order", "read taken before a write offered with it");
    if (axi.read_data !== 32'(model.map[2]))
      fail("register", $sformatf("MAP[2] read %0d, expected %0d", axi.read_data, model.map[2]));

    for (int i = 0; i < 40; i++)
      dispatch(random_instr(1));
    wait_idle(5000, "traffic after the faults");
  endtask

  // ------------------------------------------------------------------
  // store_stall: credit counting, and a load/store unit that stops granting for 20 cycles

  task automatic stall_ls_when(longint stores, int cycles_stalled);
    int n;
    n = 0;
    while (lsu.stores_seen < stores) begin
      step();
      n++;
      if (n > 3000) begin
        fail("progress", "store stream did not reach the stall point");
        finish_run();
      end
    end
    lsu.credit.set(CREDIT_NONE);
    wait_cycles(cycles_stalled);
    lsu.credit.set(CREDIT_RETURN, 4);
  endtask

  // Credit counters start at zero, and a block given n credits issues exactly n bundles. Pipe A
  // and the load/store stream are tried one after the other, so that neither waits on the other.
  task automatic check_credits_from_reset();
    dispatch(arith(PIPE_A, 1, 2, 3, 3'b011));
    wait_cycles(CREDIT_QUIET);
    if (fu[0].credit.spent != 0)
      fail("credits", "pipe A bundle issued before any credit was given");
    fu[0].credit.set(CREDIT_BUDGET, 3);
    wait_spent(fu[0].credit, 0, 3, 60);
    if (fu[0].credit.spent != 3)
      fail("credits", $sformatf("%0d pipe A bundles for 3 credits", fu[0].credit.spent));
    fu[0].credit.set(CREDIT_ALWAYS);
    wait_idle(1000, "pipe A credit start");

    dispatch(store(4));
    wait_cycles(CREDIT_QUIET);
    if (lsu.credit.spent != 0)
      fail("credits", "store bundle issued before any credit was given");
    lsu.credit.set(CREDIT_BUDGET, 5);
    wait_spent(lsu.credit, 0, 5, 60);
    if (lsu.credit.spent != 5)
      fail("credits", $sformatf("%0d store bundles for 5 credits", lsu.credit.spent));
    defaults();
    wait_idle(1000, "load/store credit start");
  endtask

  task automatic run_store_stall();
    longint spent;
    longint base_stores;


    // a counter stops at 63: credits given every cycle while idle, then none
    wait_cycles(CREDIT_FILL);
    fu[0].credit.set(CREDIT_NONE);
    spent = fu[0].credit.spent;
    for (int i = 0; i < 5; i++)
      dispatch(arith(PIPE_A, 1 + i, 20, 21, 3'b011));
    wait_spent(fu[0].credit, spent, 63, 200);
    if (fu[0].credit.spent - spent != 63)
      fail("credits", $sformatf("%0d pipe A bundles from a full counter, expected 63", fu[0].credit.spent - spent));
    fu[0].credit.set(CREDIT_ALWAYS);
    wait_idle(2000, "pipe A counter drain");
    wait_cycles(CREDIT_FILL);
    lsu.credit.set(CREDIT_NONE);
    spent = lsu.credit.spent;
    for (int i = 0; i < 5; i++)
      dispatch(store(10 + i));
    wait_spent(lsu.credit, spent, 63, 200);
    if (lsu.credit.spent - spent != 63)
      fail("credits", $sformatf("%0d store bundles from a full counter, expected 63", lsu.credit.spent - spent));
    lsu.credit.set(CREDIT_ALWAYS);
    wait_idle(2000, "load/store counter drain");

    // The unit returns one credit a bundle from a pool of four, then withholds them for 20 cycles
    // in the middle of a store and of a masked load. Every group must still arrive once.
    wait_cycles(CREDIT_FILL);
    lsu.credit.set(CREDIT_NONE);
    spent = lsu.credit.spent;
    for (int i = 0; i < 4; i++)
      dispatch(store(20 + i));
    wait_spent(lsu.credit, spent, 63, 120);
    if (lsu.credit.spent - spent != 63)
      fail("credits", $sformatf("%0d store bundles from a full counter, expected 63", lsu.credit.spent - spent));
    lsu.credit.set(CREDIT_RETURN, 4);
    base_stores = lsu.stores_seen;
    for (int i = 0; i < 3; i++) begin
      dispatch(arith(PIPE_A, 1 + i, 2 + i, 3 + i, 3'b111));
      dispatch(store(5 + i));
      dispatch(arith(PIPE_B, 10 + i, 11 + i, 12 + i, 3'b111));
      dispatch(store(1 + i, 1));
      dispatch(load(15 + i, 1, 600, 1));
      dispatch(load(18 + i));
    end
    stall_ls_when(base_stores + 16 + 5, 20);
    stall_ls_when(base_stores + 16 * 4 + 11, 20);
    wait_idle(5000, "stalled load/store stream");
  endtask

  // ------------------------------------------------------------------
  // load_miss: a masked load and a short load whose data is late by hundreds of cycles

  localparam int MISS_CYCLES = 300;

  // Waits until an operation has sent the given number of groups.
  task automatic wait_sent(int id, int groups, string what);
    int n;
    n = 0;
    forever begin
      foreach (accepted_ops[i])
        if (accepted_ops[i].id == id && accepted_ops[i].main_count >= groups)
          return;
      step();
      n++;
      if (n > 2000) begin
        fail("progress", $sformatf("%s: operation %0d did not send %0d groups", what, id, groups));
        finish_run();
      end
    end
  endtask

  // Empties the load/store credit counter, so that every later credit stands for one group's data.
  task automatic empty_ls_credits();
    longint spent;
    lsu.credit.set(CREDIT_ALWAYS);
    wait_cycles(CREDIT_FILL);
    lsu.credit.set(CREDIT_NONE);
    spent = lsu.credit.spent;
    for (int i = 0; i < 4; i++)
      dispatch(store(28 + i));
    wait_spent(lsu.credit, spent, 63, 150);
    if (lsu.credit.spent - spent != 63)
      fail("credits", $sformatf("%0d store bundles from a full counter, expected 63", lsu.credit.spent - spent));
    lsu.credit.set(CREDIT_BUDGET, 1);
    wait_idle(500, "load/store counter emptied");
  endtask

  // The load unit grants no credit while it waits for the data. The pipes' groups go out in the
  // same commands as the load's, so they wait too, and the gap in pipe bundles is measured.
  // Everything else must go on: dispatch up to the queue limit, commits, the release of
  // registers whose last condition clears, writebacks of groups already sent and the registers.
  task automatic miss_window(int id, int groups, string what, output int gap);
    longint pipe_spent;
    longint start;
    longint last_pipe;
    longint first_after;
    logic [31:0] status;
    logic [31:0] lo;
    logic [31:0] hi;
    wait_sent(id, groups, what);
    lsu.credit.set(CREDIT_NONE);
    start = cycle;
    last_pipe = start;
    pipe_spent = fu[0].credit.spent + fu[1].credit.spent;
    while (cycle < start + MISS_CYCLES) begin
      step();
      if (fu[0].credit.spent + fu[1].credit.spent != pipe_spent) begin
        pipe_spent = fu[0].credit.spent + fu[1].credit.spent;
        last_pipe = cycle;
      end

      // state in the middle of the miss, once every writeback already due has been taken
      if (cycle == start + MISS_CYCLES / 2) begin
        csr_read(CSR_STATUS, status);
        if (disp_q.size() == 0)
          fail("bench", $sformatf("%s: no instruction left waiting at dispatch during the miss", what));
        if (status[17:14] != 4'(SEQ_DEPTH))
          fail("load miss", $sformatf("%s: %0d queue entries during the miss, expected %0d", what, status[17:14], SEQ_DEPTH));
        if (status[13:8] != 6'(model.uncommitted()))
          fail("load miss", $sformatf("%s: %0d history entries during the miss, expected %0d", what, status[13:8],
                                      model.uncommitted()));
        if (status[6:0] != 7'(model.free_count()))
          fail("load miss", $sformatf("%s: %0d free registers during the miss, expected %0d", what, status[6:0],
                                      model.free_count()));
        csr_read(CSR_FREE_LO, lo);
        csr_read(CSR_FREE_HI, hi);
        if (model.rename_exact && {hi, lo} !== model.free_vector())
          fail("load miss", $sformatf("%s: free vector %h during the miss, expected %h", what, {hi, lo}, model.free_vector()));
        if (ready_sampled !== 1'b0)
          fail("load miss", $sformatf("%s: disp_ready high with the sequencer queue full", what));
      end
    end
    lsu.credit.set(CREDIT_RETURN, 4);
    first_after = -1;
    while (first_after < 0 && cycle < start + MISS_CYCLES + 200) begin
      step();
      if (fu[0].credit.spent + fu[1].credit.spent != pipe_spent)
        first_after = cycle;
    end
    gap = first_after - last_pipe - 1;
    $display("%s: pipe bundles stopped %0d cycles after the %0d-cycle miss began and resumed %0d cycles after it ended",
             what, last_pipe - start, MISS_CYCLES, first_after - start - MISS_CYCLES);
  endtask

  // Mostly loads on seven registers, their data returning 4 to 20 cycles after the grant, so W2
  // frees its entries out of order while chained readers wait for them. The bench's generator
  // is reseeded first, so that each mix stays the same when other runs change.
  task automatic late_load_mix(int seed, int count);
    random = new(64'(seed) * 64'h9E37_79B9);
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 4;
    end
    lsu.lat_min = 4;
    lsu.lat_max = 20;
    for (int i = 0; i < count; i++) begin
      int kind;
      int vd;
      bit masked;
      kind = random.range(0, 99);
      vd = random.range(0, 6);
      masked = random.chance(20);
      if (kind < 60)
        dispatch(load(vd, masked, FULL_VL, masked));
      else
        dispatch(arith(kind % 2 ? PIPE_A : PIPE_B, vd, random.range(0, 6), random.range(0, 6), 3'b111, masked));
    end
    wait_idle(5000, "late load data");
    defaults();
  endtask

  // Loads on five registers, each overwritten at once by a pipe A operation that reads it as its
  // old destination on R2, beside independent pipe B work. Load data returns 1 to 16 cycles after
  // the grant, so W2 backs up and some R2 reads arrive while their group is still buffered, in
  // entry 0 among others.
  task automatic loads_overwritten();
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 4;
    end
    lsu.lat_min = 1;
    lsu.lat_max = 16;
    for (int k = 0; k < 8; k++) begin
      dispatch(load(1 + k % 5));
      dispatch(arith(PIPE_B, 10 + k % 4, 14 + k % 3, 18 + k % 3, 3'b111));
      dispatch(arith(PIPE_A, 1 + k % 5, 20 + k % 3, 24 + k % 3, 3'b111));
    end
    wait_idle(3000, "loads overwritten at once");
    defaults();
  endtask

  // W2 has eight entries. With the load data held back, exactly eight groups of a load are
  // granted, and the ninth waits until a writeback has freed an entry.
  task automatic fill_w2();
    int most;
    lsu.hold_wb = 1;
    dispatch(load(3));
    most = 0;
    for (int i = 0; i < 40; i++) begin
      step();
      if (lsu.pending() > most)
        most = lsu.pending();
    end
    if (most != WB_DEPTH)
      fail("W2 depth", $sformatf("%0d load groups granted with their data held back, W2 has %0d entries", most, WB_DEPTH));
    lsu.hold_wb = 0;
    wait_idle(1000, "W2 filled");
  endtask

  // As loads_overwritten, with pipe B overwriting each load at once and reading it on R5. In this
  // mix one pipe B operation reads every group of its load while W2 still holds it. The timing
  // hangs on the load latencies, so the load unit's generator is reseeded to keep the mix the
  // same when other runs change.
  task automatic loads_overwritten_b();
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 4;
    end
    lsu.lat_min = 4;
    lsu.lat_max = 12;
    lsu.random = new(64'd4 * 64'h9E37_79B9);
    for (int k = 0; k < 4; k++) begin
      dispatch(load(1 + k % 5));
      dispatch(arith(PIPE_B, 1 + k % 5, 20 + k % 3, 24 + k % 3, 3'b111));
      dispatch(arith(PIPE_A, 10 + k % 4, 14 + k % 3, 18 + k % 3, 3'b111));
    end
    wait_idle(3000, "loads overwritten at once on pipe B");
    defaults();
  endtask

  task automatic run_load_miss();
    longint clear_cycle;
    int base;
    int load_id;
    int gap[2];
    logic [31:0] data;

    loads_overwritten();
    loads_overwritten_b();
    fill_w2();
    late_load_mix(2, 40);
    late_load_mix(8, 40);

    // counters over the whole miss, which is long enough for every counter's low byte to carry
    empty_ls_credits();
    lsu.credit.set(CREDIT_RETURN, 4);
    csr_write(CSR_CONTROL, 32'h3);
    clear_cycle = axi.write_accept_cycle;
    base = accepted_count();

    // independent arithmetic on both pipes beside a masked load that reads its old value
    for (int k = 0; k < 3; k++) begin
      dispatch(arith(PIPE_A, 1 + k, 20 + k, 21 + k, 3'b111));
      dispatch(arith(PIPE_B, 9 + k, 24 + k, 25 + k, 3'b111));
    end
    load_id = model.next_id + 6;
    dispatch(load(16, 1, FULL_VL, 1));
    for (int k = 0; k < 12; k++)
      dispatch(arith(k % 2 ? PIPE_B : PIPE_A, 4 + k % 4, 20 + k % 8, 16, 3'b011));
    miss_window(load_id, 3, "masked load", gap[0]);
    wait_idle(3000, "after the masked load's miss");

    // a short load, the miss late in its groups
    load_id = model.next_id + 2;
    dispatch(arith(PIPE_A, 1, 2, 3, 3'b111));
    dispatch(arith(PIPE_B, 9, 10, 11, 3'b111));
    dispatch(load(17, 0, 300, 1));
    for (int k = 0; k < 14; k++)
      dispatch(k % 3 == 2 ? store(17) : arith(k % 3 ? PIPE_B : PIPE_A, 5 + k % 3, 17, 1 + k % 8, 3'b011));
    miss_window(load_id, 8, "short load", gap[1]);
    $display("FIGURE miss_pipe_gap %0d", gap[0] > gap[1] ? gap[0] : gap[1]);
    wait_idle(3000, "after the short load's miss");

    csr_read(CSR_CYCLES, data);
    if (longint'(data) < axi.read_accept_cycle - clear_cycle - 4 || longint'(data) > cycle - clear_cycle + 4)
      fail("register", $sformatf("CYCLES reads %0d after the misses, expected %0d to %0d", data,
                                 axi.read_accept_cycle - clear_cycle - 4, cycle - clear_cycle + 4));
    csr_expect(CSR_RENAMED, 32'(accepted_count() - base), "RENAMED over the misses");
    csr_expect(CSR_GROUPS, 32'(16 * (accepted_count() - base)), "GROUPS over the misses");

    // Results that take 20 cycles fill the pipes' writeback buffers, so the lanes stop forming
    // bundles and the collectors keep their operands.
    lsu.credit.set(CREDIT_ALWAYS);
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 20;
      fu[p].lat_max = 20;
    end
    for (int k = 0; k < 4; k++) begin
      dispatch(arith(PIPE_A, 1 + k, 20 + k, 24 + k, 3'b111));
      dispatch(arith(PIPE_B, 9 + k, 21 + k, 25 + k, 3'b111));
    end
    wait_idle(3000, "results 20 cycles late");
    defaults();
  endtask

  // ------------------------------------------------------------------
  // resets

  // Traffic of every kind, with the reset arriving after some of it is accepted.
  task automatic start_traffic(int count, int first_accepts);
    int base;
    base = accepted_count();
    for (int i = 0; i < count; i++)
      dispatch(random_instr(1));
    wait_accepted(base + first_accepts, 2000, "traffic before the reset");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    start_traffic(40, 12);

    // core reset alone, with noise on every core input
    reset_junk = 1;
    rst_n = 0;
    wait_cycles(RESET_ACTS + 2);
    disp_q.delete();
    csr_expect(CSR_ID, ID_VALUE, "ID during a core reset");
    csr_read(CSR_STATUS, data);
    if (data[7] !== 1'b1 || data[6:0] != 7'd32 || data[17:8] != '0)
      fail("register", $sformatf("STATUS during a core reset reads 0x%08h", data));
    csr_expect(CSR_RENAMED, 32'h0, "RENAMED during a core reset");
    csr_expect(CSR_COMMITTED, 32'h0, "COMMITTED during a core reset");
    csr_expect(CSR_MAP + 12'd12, 32'd3, "MAP[3] during a core reset");
    csr_expect(CSR_FREE_HI, 32'hFFFF_FFFF, "FREE_HI during a core reset");
    csr_expect(CSR_FREE_LO, 32'h0, "FREE_LO during a core reset");
    csr_expect(CSR_ERROR, 32'h0, "ERROR during a core reset");
    csr_write(CSR_CONTROL, 32'h1);

    // an instruction and a read waiting from the first cycle after the reset
    reset_junk = 0;
    fu[0].credit.set(CREDIT_NONE);
    dispatch(arith(PIPE_A, 1, 2, 3, 3'b011));
    rst_n = 1;
    axi.start_read(CSR_ID);
    after_core_reset("core reset alone", READY_LATENCY);
    while (!axi.read_done)
      step();
    if (axi.read_data !== ID_VALUE)
      fail("register", $sformatf("ID read 0x%08h after the core reset", axi.read_data));

    // credits given during the reset were ignored
    wait_cycles(CREDIT_QUIET);
    if (fu[0].credit.spent != 0)
      fail("credits", "pipe A bundle after a core reset with no credit given");
    fu[0].credit.set(CREDIT_ALWAYS);
    wait_idle(2000, "after the core reset");
    csr_expect(CSR_ERROR, 32'h0, "ERROR after writebacks during the core reset");
    csr_expect(CSR_RENAMED, 32'h1, "RENAMED after the core reset");

    init_regs();
    start_traffic(30, 1);
    wait_idle(5000, "traffic after the core reset");
  endtask

  task automatic run_axi_reset();
    longint released;
    csr_write(CSR_CONTROL, 32'h0);
    start_traffic(60, 8);

    // a read in progress when the AXI reset comes is dropped
    axi.start_read(CSR_ID);
    while (!axi.read_accepted)
      step();
    axi_rst_n = 0;
    wait_cycles(30);

    // a read waits from the first cycle after the reset
    axi_rst_n = 1;
    released = cycle;
    axi.start_read(CSR_CONTROL);
    while (!axi.read_done)
      step();
    if (axi.read_data !== 32'h1)
      fail("axi reset", $sformatf("CONTROL read 0x%08h after the AXI reset", axi.read_data));
    if (axi.read_accept_cycle - released > AXI_ACCEPT_AFTER_RESET)
      fail("axi reset", $sformatf("read taken %0d cycles after the AXI reset ended", axi.read_accept_cycle - released));

    // and a write from the first cycle after a second reset
    axi_rst_n = 0;
    wait_cycles(12);
    axi_rst_n = 1;
    released = cycle;
    axi.start_write(CSR_CONTROL, 32'h0);
    while (!axi.write_done)
      step();
    if (axi.write_accept_cycle - released > AXI_ACCEPT_AFTER_RESET)
      fail("axi reset", $sformatf("write taken %0d cycles after the AXI reset ended", axi.write_accept_cycle - released));
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after a write in the first cycle");
    csr_write(CSR_CONTROL, 32'h1);

    wait_idle(6000, "traffic through the AXI resets");
  endtask

  // A short shift burst in test mode: mode pins change only while clk and scan_clk are low.
  // scan_clk runs whole rounds of four periods at 200 MHz. Only then does the top's phase clock
  // rest low, and a later capture with scan_clk held low gives the top no extra edge.
  task automatic scan_burst();
    test_mode = 1;
    step();

    // In simulation the phase counter's clear acts only on its falling edge, so a counter that
    // powers up at another value keeps it until scan_en first falls. One scan_en pulse before the
    // shift clears it, as the level of the clear does in silicon.
    scan_en = 1;
    step();
    scan_en = 0;
    wait_cycles(6);

    scan_en = 1;
    step();
    repeat (16) begin
      #2.5;
      scan_clk = 1;
      #2.5;
      scan_clk = 0;
    end
    wait_cycles(8);
    scan_en = 0;
    wait_cycles(6);
    test_mode = 0;
    wait_cycles(4);
  endtask

  always @(negedge scan_clk)
    scan_in <= {scan_in[14:0], ~scan_in[15]};

  task automatic both_reset(int low_cycles);
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(low_cycles);
    disp_q.delete();
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  task automatic run_both_resets();
    longint released;
    start_traffic(40, 10);

    // both together in mid-traffic, then a read waiting from the first cycle
    both_reset(20);
    released = cycle;
    axi.start_read(CSR_ID);
    after_core_reset("both resets", READY_LATENCY);
    while (!axi.read_done)
      step();
    if (axi.read_data !== ID_VALUE)
      fail("register", $sformatf("ID read 0x%08h after both resets", axi.read_data));
    if (axi.read_accept_cycle - released < AXI_HOLD)
      fail("axi reset", "read taken within eight cycles of both resets ending");

    // both together again, then no request for a while: the slave must not answer
    init_regs();
    start_traffic(20, 4);
    both_reset(16);
    wait_cycles(40);
    csr_expect(CSR_ID, ID_VALUE, "ID after both resets and an idle bus");
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after both resets");

    init_regs();
    start_traffic(30, 1);
    wait_idle(5000, "traffic after both resets");
  endtask

  // ------------------------------------------------------------------
  // capture: scan capture in mid-traffic

  localparam int CAPTURE_LOW = 16;
  localparam int SHIFT_HELD = 4;

  // Free clk cycles at the present scan_en, and the top's clock edges among them
  task automatic held_cycles(int count, output int pulses, output int first_edge, output int last_edge);
    int counted;
    pulses = 0;
    first_edge = -1;
    last_edge = -1;
    for (int t = 1; t <= count; t++) begin
      counted = top_pulses;
      @(ticked);
      if (top_pulses != counted) begin
        pulses++;
        if (first_edge < 0)
          first_edge = t;
        last_edge = t;
      end
    end
  endtask

  // Shift mode with scan_clk held low, which stops every clock of the block, then a number of
  // captures, then functional mode again. The mode pins change just after a falling edge of clk,
  // when every clock of the block is low.
  task automatic capture_burst(int captures, string what);
    int pulses;
    int first_edge;
    int last_edge;
    if (units_quiet())
      fail("bench", $sformatf("%s: nothing in flight at the capture", what));
    if (axi.read_busy || axi.write_busy)
      fail("bench", $sformatf("%s: AXI transaction in progress at the capture", what));
    test_mode = 1;
    scan_en = 1;
    clock_held = 1;
    for (int k = 0; k < captures; k++) begin
      scan_en = 1;
      held_cycles(SHIFT_HELD, pulses, first_edge, last_edge);
      if (pulses != 0)
        fail("capture", $sformatf("%s: %0d top clock edges in shift with scan_clk held low", what, pulses));

      scan_en = 0;
      held_cycles(CAPTURE_LOW, pulses, first_edge, last_edge);
      if (pulses != 2 || last_edge != first_edge + 1)
        fail("capture", $sformatf("%s, capture %0d: %0d top clock edges after scan_en fell, expected two in a row",
                                  what, k, pulses));
      else
        $display("- %s, capture %0d: top clock edges %0d and %0d cycles after scan_en fell", what, k, first_edge, last_edge);
    end
    test_mode = 0;
    clock_held = 0;
  endtask

  // Traffic of every kind with out-of-order writebacks, entering capture six times. The block
  // must come back exactly as if time had stopped outside the capture pulses.
  task automatic run_capture();
    for (int p = 0; p < 2; p++) begin
      fu[p].lat_min = 1;
      fu[p].lat_max = 4;
    end
    lsu.lat_min = 2;
    lsu.lat_max = 8;
    start_traffic(36, 6);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(5 + 6 * k);
      capture_burst(1 + k % 3, $sformatf("burst %0d", k));
    end
    wait_idle(6000, "traffic through the captures");
  endtask

  // ------------------------------------------------------------------
  // realloc: a released register is allocated within four cycles

  // The map and free vector between reallocation trials, kept from each trial's outcome so that
  // the map need not be read back each time.
  int trial_map[AREGS];
  logic [63:0] trial_free;
  bit trial_known;

  function automatic int lowest_set(logic [63:0] vector);
    for (int p = 0; p < preg_count; p++)
      if (vector[p])
        return p;
    return -1;
  endfunction

  // The architectural register mapped to the highest physical register, other than those given.
  function automatic int highest_mapped(int skip0, int skip1, int skip2 = -1);
    int best;
    best = -1;
    for (int r = 0; r < areg_count; r++)
      if (r != skip0 && r != skip1 && r != skip2 && (best < 0 || trial_map[r] > trial_map[best]))
        best = r;
    return best;
  endfunction

  // X overwrites the architectural register whose physical register is the lowest mapped one
  // below every free register, and commits 'lag' cycles after its acceptance. Z is accepted so
  // that rename's first stage holds it 'offset' cycles after that commit. Z takes X's old
  // register if it is allocatable by then, and otherwise a higher free one. With count 2, two
  // such pairs go one cycle apart.
  task automatic realloc_trial(int lag, int offset, int count, output bit took);
    int below;
    int vd[2];
    int z_vd[2];
    int old[2];
    int previous[2];
    int taken[2];
    int base;
    instr_t x[2];
    instr_t z[2];
    logic [31:0] data;
    logic [63:0] free_after;
    wait_idle(2000, "before a reallocation trial");
    wait_cycles(RELEASE_SETTLE);
    if (!trial_known) begin
      read_map(trial_map, trial_free, "before a reallocation trial");
      trial_known = 1;
    end

    // A load to the register mapped highest takes the lowest free register into the map and
    // frees a high one. Repeated until 'count' mapped registers lie below every free one.
    model.resync(trial_map, trial_free, cycle);
    below = 0;
    for (int r = 0; r < areg_count; r++)
      below += trial_map[r] < lowest_set(trial_free);
    while (below < count) begin
      int high;
      int previous_high;
      high = highest_mapped(-1, -1);
      previous_high = trial_map[high];
      dispatch(load(high));
      wait_idle(1000, "low register taken into the map");
      wait_cycles(RELEASE_SETTLE);
      trial_map[high] = lowest_set(trial_free);
      trial_free[trial_map[high]] = 0;
      trial_free[previous_high] = 1;
      below = 0;
      for (int r = 0; r < areg_count; r++)
        below += trial_map[r] < lowest_set(trial_free);
    end
    model.resync(trial_map, trial_free, cycle);

    // X overwrites the lowest mapped registers, Z the highest, so that Z's old register is high
    for (int i = 0; i < count; i++) begin
      vd[i] = -1;
      for (int r = 0; r < areg_count; r++)
        if (trial_map[r] < lowest_set(trial_free) && (i == 0 || r != vd[0]) &&
            (vd[i] < 0 || trial_map[r] < trial_map[vd[i]]))
          vd[i] = r;
      old[i] = trial_map[vd[i]];
    end
    z_vd[0] = highest_mapped(vd[0], count > 1 ? vd[1] : -1);
    z_vd[1] = highest_mapped(vd[0], count > 1 ? vd[1] : -1, z_vd[0]);
    for (int i = 0; i < count; i++)
      previous[i] = trial_map[z_vd[i]];

    commit_mode = COMMIT_AUTO;
    commit_lag = lag;
    commit_percent = 100;
    disp_gap = 0;
    base = accepted_count();
    for (int i = 0; i < count; i++)
      x[i] = load(vd[i]);
    for (int i = 0; i < count; i++) begin
      z[i] = load(z_vd[i]);
      z[i].delay = i == 0 ? lag + offset - 2 - (count - 1) : 0;
    end
    for (int i = 0; i < count; i++)
      dispatch(x[i]);
    for (int i = 0; i < count; i++)
      dispatch(z[i]);
    wait_idle(2000, "reallocation trial");

    // X takes the lowest free registers, Z what the map shows
    took = 1;
    free_after = trial_free;
    for (int i = 0; i < count; i++) begin
      trial_map[vd[i]] = lowest_set(free_after);
      free_after[trial_map[vd[i]]] = 0;
    end
    for (int i = 0; i < count; i++) begin
      if (accepted_ops[base + count + i].accept_cycle + 1 - accepted_ops[base + i].commit_cycle != offset)
        fail("bench", $sformatf("reallocation trial: rename held the instruction %0d cycles after the commit, not %0d",
                                accepted_ops[base + count + i].accept_cycle + 1 - accepted_ops[base + i].commit_cycle, offset));
      csr_read(CSR_MAP + 12'(4 * z_vd[i]), data);
      taken[i] = data[5:0];
      if (taken[i] != old[i])
        took = 0;
    end
    for (int i = 0; i < count; i++) begin
      free_after[old[i]] = 1;
      free_after[previous[i]] = 1;
    end
    for (int i = 0; i < count; i++) begin
      free_after[taken[i]] = 0;
      trial_map[z_vd[i]] = taken[i];
    end
    trial_free = free_after;
    commit_lag = 3;
  endtask

  task automatic run_realloc();
    int blocked[$];
    bit took_pair;
    instr_t list[$];
    int base;
    int worst;
    logic [31:0] data;
    int got[$];
    block_registers(blocked);

    // empty the free list with allocations that are not committed
    commit_mode = COMMIT_HOLD;
    list = {};
    for (int i = 0; i < 23; i++)
      case (i % 3)
        0: list.push_back(load(10 + i % 22));
        1: list.push_back(arith(PIPE_A, 10 + i % 22, 25, 0, 3'b001));
        default: list.push_back(arith(PIPE_B, 10 + i % 22, 26, 0, 3'b001));
      endcase
    paced_to_limit(list, 23, 6, "free registers");
    disp_gap = 0;

    // one commit releases one register while an instruction waits for it at dispatch
    for (int round = 0; round < 5; round++) begin
      dispatch(load(10 + round));
      wait_cycles(10 + round);
      base = accepted_count();
      commit_mode = COMMIT_COUNT;
      commit_requests = 1;
      step();
      wait_accepted(base + 1, 40, "dispatch after a release");
      $display("release round %0d: commit at cycle %0d, waiting instruction accepted %0d cycles later", round,
               last_commit, accepted_ops[base].accept_cycle - last_commit);
      expect_ready_falls(accepted_ops[base].accept_cycle, 10, "free list after one release");
    end

    // nine releases, three in each cycle, and nine instructions waiting: all go back to back
    $display("cycle %0d: nine releases", cycle);
    for (int i = 0; i < 9; i++)
      dispatch(load(1 + i));
    wait_cycles(10);
    base = accepted_count();
    release_blocked();
    wait_accepted(base + 9, 100, "nine released registers");
    for (int i = 1; i < 9; i++)
      if (accepted_ops[base + i].accept_cycle != accepted_ops[base + i - 1].accept_cycle + 1)
        fail("reallocation", $sformatf("released register %0d allocated %0d cycles after the one before", i,
                                       accepted_ops[base + i].accept_cycle - accepted_ops[base + i - 1].accept_cycle));
    expect_ready_falls(accepted_ops[base + 8].accept_cycle, 10, "free list after nine releases");
    for (int i = 0; i < 9; i++) begin
      csr_read(CSR_MAP + 12'(4 * (1 + i)), data);
      got.push_back(int'(data[5:0]));
    end
    got.sort();
    blocked.sort();
    foreach (got[i])
      if (got[i] != blocked[i])
        fail("reallocation", $sformatf("released registers %p, allocated %p", blocked, got));

    // commit everything while new instructions keep arriving
    $display("cycle %0d: commits with allocations", cycle);
    commit_mode = COMMIT_AUTO;
    for (int i = 0; i < 20; i++)
      dispatch(random_instr(1));
    wait_idle(6000, "commits with allocations");

    // how soon rename's first stage can take a register released by a commit
    $display("cycle %0d: reallocation trials", cycle);
    trial_known = 0;
    worst = 0;
    for (int lag = 1; lag <= 4; lag += 3) begin
      int offset;
      bit took;
      took = 0;
      offset = 0;
      while (!took && offset < REALLOC_LIMIT) begin
        offset++;
        realloc_trial(lag, offset, 1, took);
      end
      $display("commit %0d after acceptance: register taken by rename %0d after the commit (cycles)", lag, offset);
      if (!took)
        fail("reallocation", $sformatf("register not taken %0d cycles after a commit %0d cycles after acceptance",
                                       REALLOC_LIMIT, lag));
      if (offset > worst)
        worst = offset;
    end
    $display("FIGURE realloc_cycles %0d", worst);

    // two acceptances back to back, each committed in the next cycle
    realloc_trial(1, REALLOC_LIMIT, 2, took_pair);
    if (!took_pair)
      fail("reallocation", "two registers released by consecutive commits not taken within four cycles");
    wait_idle(2000, "after the reallocation trials");
    model.resync(trial_map, trial_free, cycle);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < test.len(); i++)
      vrf_ref_model::data_key = mix(vrf_ref_model::data_key ^ 64'(test[i]));
    model = new();
    fu[0] = new(model, 0, 64'h0A0A_1111);
    fu[1] = new(model, 1, 64'h0B0B_2222);
    lsu = new(model, 64'h0C0C_3333);
    axi = new(64'h0D0D_4444);
    sample = new();
    wb = new();
    random = new(64'h0E0E_5555);
    wb.clear();

    core_low = 0;
    core_high = 0;
    axi_low = 0;
    axi_high = 0;
    both_low = 0;
    both_high = 0;
    judged = 0;
    phase_known = 0;
    last_phase = 0;
    axi_out_last = '0;
    axi_out_last_valid = 0;
    disp_wait = 0;
    last_accept = -1;
    stalls = 0;
    first_ready_cycle = -1;
    ready_sampled = 0;
    commit_requests = 0;
    commit_extra = 0;
    last_commit = -1;
    commits_total = 0;
    bundles_total = 0;
    writebacks_total = 0;
    progress_mark = 0;
    last_progress = 0;
    inject_bad_tag = 0;
    reset_junk = 0;
    clock_held = 0;
    phase_seen = 0;
    top_pulses = 0;

    rst_n = 0;
    axi_rst_n = 0;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    disp_valid = 0;
    disp_pipe = '0;
    disp_vd = '0;
    disp_vs1 = '0;
    disp_vs2 = '0;
    disp_src_en = '0;
    disp_masked = 0;
    commit_valid = 0;
    fu_credit = '0;
    wb_valid = '0;
    wb_tag = '0;
    wb_data = '0;
    wb_strb = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 0;
    defaults();

    $display("run %s, clk period %0.3f ns", test, period_ns);

    // Several runs may follow one another after one start, named with commas between them. Only
    // the first gets its own start.
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          runs.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
    end

    // scan shift and capture under both resets, every clock at its own period
    if (runs[0] == "both_resets" || runs[0] == "capture") begin
      wait_cycles(10);
      scan_burst();
    end
    if (runs[0] == "store_stall") begin
      fu[0].credit.set(CREDIT_NONE);
      fu[1].credit.set(CREDIT_NONE);
      lsu.credit.set(CREDIT_NONE);
    end
    power_on();
    if (runs[0] == "rename")
      check_reset_values();
    if (runs[0] == "store_stall")
      check_credits_from_reset();
    init_regs();

    foreach (runs[i]) begin
      if (i > 0) begin
        defaults();
        $display("- run %s", runs[i]);
      end
      case (runs[i])
        "workload": run_sustained(1, 2);
        "conflict_free": run_sustained(0, 4);
        "rename": run_rename();
        "masked": run_masked();
        "bypass": run_bypass();
        "limits": run_limits();
        "lockstep": run_lockstep();
        "store_stall": run_store_stall();
        "load_miss": run_load_miss();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "both_resets": run_both_resets();
        "capture": run_capture();
        "realloc": run_realloc();
        default: fail("bench", $sformatf("no run named %s", runs[i]));
      endcase
    end
    final_checks();
    finish_run();
  end

  // a run that stops advancing still ends
  initial begin
    #(period_ns * (MAX_CYCLES + 2000));
    fail("watchdog", "simulation time limit reached");
    finish_run();
  end

endmodule
