// Four-state run of vrf: no control output may be unknown after reset
module x_after_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 480;
  localparam int AXI_TIMEOUT = 64;
  localparam int WB_LATENCY = 2;

  // ports of the block
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic axi_phase;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [LANE_CHAINS+TOP_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS+TOP_CHAINS-1:0] scan_out;
  logic disp_valid;
  logic disp_ready;
  logic [1:0] disp_pipe;
  logic [AREG_W-1:0] disp_vd;
  logic [AREG_W-1:0] disp_vs1;
  logic [AREG_W-1:0] disp_vs2;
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

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Every input is driven and sampled at the falling edge, half a cycle
  // away from the block's edges.
  logic checking;
  int cycle;
  int unknown_cycles;
  int unknowns;
  int a_bundles;
  int b_bundles;
  int ls_bundles;
  int axi_responses;

  // cycles in which each output was unknown, and the first of them
  int unknown_count[string];
  int first_unknown[string];

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_count[name]++;
      unknowns++;
    end
  endtask

  function automatic logic [TAG_W-1:0] lane_tag(logic [LANES*TAG_W-1:0] tags, int lane);
    return tags[lane*TAG_W +: TAG_W];
  endfunction

  // control outputs
  always @(negedge clk) begin
    if (checking) begin
      int earlier;
      earlier = unknowns;
      expect_known("disp_ready", disp_ready);
      expect_known("opnd_valid", opnd_valid);
      expect_known("opnd_a_valid", opnd_a_valid);
      expect_known("opnd_b_valid", opnd_b_valid);
      expect_known("opnd_ls_valid", opnd_ls_valid);
      expect_known("axi_phase", axi_phase);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_rresp", s_axi_rresp);
      for (int lane = 0; lane < LANES; lane++) begin
        if (opnd_a_valid[lane] === 1'b1) begin
          expect_known($sformatf("opnd_a_tag of lane %0d", lane), lane_tag(opnd_a_tag, lane));
        end
        if (opnd_b_valid[lane] === 1'b1) begin
          expect_known($sformatf("opnd_b_tag of lane %0d", lane), lane_tag(opnd_b_tag, lane));
        end
        if (opnd_ls_valid[lane] === 1'b1) begin
          expect_known($sformatf("opnd_ls_tag of lane %0d", lane), lane_tag(opnd_ls_tag, lane));
          expect_known($sformatf("opnd_ls_kind of lane %0d", lane), opnd_ls_kind[lane*3 +: 3]);
        end
      end
      if (unknowns != earlier) begin
        unknown_cycles++;
      end
      a_bundles += opnd_a_valid[0] === 1'b1;
      b_bundles += opnd_b_valid[0] === 1'b1;
      ls_bundles += opnd_ls_valid[0] === 1'b1;
      cycle++;
    end
  end

  // functional units: credits every cycle, writebacks a fixed time after each bundle
  typedef struct {
    int due;
    int port;
    logic [TAG_W-1:0] tag;
  } writeback_t;

  writeback_t pending[$];

  always @(negedge clk) begin
    wb_valid = '0;
    if (checking) begin
      fu_credit = 3'b111;
      if (opnd_a_valid[0] === 1'b1) begin
        pending.push_back('{cycle + WB_LATENCY, 0, lane_tag(opnd_a_tag, 0)});
      end
      if (opnd_b_valid[0] === 1'b1) begin
        pending.push_back('{cycle + WB_LATENCY, 1, lane_tag(opnd_b_tag, 0)});
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].due <= cycle && wb_valid[pending[i].port] == 1'b0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            wb_valid[lane*WR_PORTS + pending[i].port] = 1'b1;
            wb_tag[(lane*WR_PORTS + pending[i].port)*TAG_W +: TAG_W] = pending[i].tag;
          end
          pending.delete(i);
        end
      end
    end
  end

  // dispatch
  task automatic dispatch(logic [1:0] pipe, int vd, int vs1, int vs2, logic [2:0] src_en, logic masked);
    disp_pipe = pipe;
    disp_vd = AREG_W'(vd);
    disp_vs1 = AREG_W'(vs1);
    disp_vs2 = AREG_W'(vs2);
    disp_src_en = src_en;
    disp_masked = masked;
    disp_valid = 1'b1;
    while (disp_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    disp_valid = 1'b0;
  endtask

  // AXI4-Lite, on the clk edges that end a cycle with axi_phase high
  typedef enum int {
    AW_READY,
    B_VALID,
    AR_READY,
    R_VALID
  } axi_event_t;

  function automatic logic axi_seen(axi_event_t what);
    case (what)
      AW_READY: return s_axi_awready;
      B_VALID: return s_axi_bvalid;
      AR_READY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(axi_event_t what);
    int waited;
    waited = 0;
    while (!(axi_phase === 1'b1 && axi_seen(what) === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        $error("X-CHECK FAIL: AXI %s timed out", what.name());
        $finish;
      end
    end
    @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_wait(AW_READY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_wait(B_VALID);
    axi_responses++;
  endtask

  task automatic axi_read(logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_wait(AR_READY);
    if (axi_responses == 0) begin
      $display("X-CHECK first read taken in cycle %0d after both resets", cycle - 1);
    end
    s_axi_arvalid = 1'b0;
    axi_wait(R_VALID);
    axi_responses++;
  endtask

  // inputs at rest
  initial begin
    checking = 1'b0;
    cycle = 0;
    unknown_cycles = 0;
    unknowns = 0;
    a_bundles = 0;
    b_bundles = 0;
    ls_bundles = 0;
    axi_responses = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    disp_valid = 1'b0;
    disp_pipe = '0;
    disp_vd = '0;
    disp_vs1 = '0;
    disp_vs2 = '0;
    disp_src_en = '0;
    disp_masked = 1'b0;
    commit_valid = 1'b0;
    fu_credit = '0;
    wb_valid = '0;
    wb_tag = '0;
    wb_data = {LANES*WR_PORTS{64'h0123_4567_89ab_cdef}};
    wb_strb = '1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
  end

  // both resets for the specified time, a read offered in the first cycle after them, then idle
  // and light traffic
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    axi_read(12'h000);

    repeat (40) @(negedge clk);
    axi_read(12'h000);
    axi_write(12'h008, 32'h1);

    // two independent operations, a chained one, a masked one and a store
    dispatch(PIPE_A, 1, 2, 3, 3'b011, 1'b0);
    dispatch(PIPE_B, 4, 5, 6, 3'b011, 1'b0);
    dispatch(PIPE_A, 7, 1, 4, 3'b111, 1'b0);
    dispatch(PIPE_B, 8, 7, 7, 3'b001, 1'b1);
    dispatch(PIPE_STORE, 8, 0, 0, 3'b000, 1'b0);
    axi_read(12'h00C);

    repeat (60) @(negedge clk);
    repeat (5) begin
      commit_valid = 1'b1;
      @(negedge clk);
      commit_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    axi_read(12'h044);

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    checking = 1'b0;

    $display("X-CHECK cycles %0d, bundles A %0d B %0d R6 %0d, AXI responses %0d", cycle, a_bundles, b_bundles,
             ls_bundles, axi_responses);
    foreach (unknown_count[name]) begin
      $display("X-CHECK unknown %s in %0d cycles, first in cycle %0d after reset", name, unknown_count[name],
               first_unknown[name]);
    end
    if (unknown_cycles > 0) begin
      $error("X-CHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, cycle);
    end else if (a_bundles == 0 || b_bundles == 0 || ls_bundles == 0 || axi_responses < 5) begin
      $error("X-CHECK FAIL: the traffic did not reach every pipe and the AXI slave");
    end else begin
      $display("X-CHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (RESET_CYCLES + RUN_CYCLES + 200));
    $error("X-CHECK FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
