{
  "top": "vrf_lane",
  "files": [
    "rtl/common/vrf_pkg.sv",
    "rtl/common/vrf_clock_gate.sv",
    "rtl/common/vrf_clock_mux.sv",
    "rtl/common/vrf_sram_128x64.sv",
    "rtl/common/vrf_sync2.sv",
    "rtl/lane/vrf_bank_arb.sv",
    "rtl/lane/vrf_chain_bypass.sv",
    "rtl/lane/vrf_lane.sv",
    "rtl/lane/vrf_lane_cmd.sv",
    "rtl/lane/vrf_lane_status.sv",
    "rtl/lane/vrf_operand_collector.sv",
    "rtl/lane/vrf_operand_xbar.sv",
    "rtl/lane/vrf_writeback_buffer.sv",
    "rtl/lane/vrf_writeback_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrf_tb",
    "files": [
      "rtl/common/vrf_reset_sync.sv",
      "rtl/top/vrf_clock_unit.sv",
      "rtl/top/vrf_csr.sv",
      "rtl/top/vrf_lane_feed.sv",
      "rtl/top/vrf_rename.sv",
      "rtl/top/vrf_regstate.sv",
      "rtl/top/vrf_commit.sv",
      "rtl/top/vrf_sequencer.sv",
      "rtl/top/vrf.sv",
      "tb/vrf_ref_model.sv",
      "tb/vrf_fu_model.sv",
      "tb/vrf_ls_model.sv",
      "tb/vrf_axi_master.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=load_miss,conflict_free",
      "+test=rename",
      "+test=masked",
      "+test=bypass",
      "+test=limits",
      "+test=lockstep",
      "+test=store_stall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets,capture",
      "+test=realloc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vrf_ref_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vrf_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}