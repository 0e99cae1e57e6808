{
  "top": "bfr_top",
  "files": [
    "rtl/common/bfr_pkg.sv",
    "rtl/common/bfr_clock_gate.sv",
    "rtl/common/bfr_collar.sv",
    "rtl/common/bfr_reset_sync.sv",
    "rtl/common/bfr_sram_256x256.sv",
    "rtl/common/bfr_sram_256x32.sv",
    "rtl/common/bfr_sram_64x256.sv",
    "rtl/common/bfr_sram_64x28.sv",
    "rtl/common/bfr_sync.sv",
    "rtl/part/bfr_bank.sv",
    "rtl/part/bfr_issue_select.sv",
    "rtl/part/bfr_lowest_bit.sv",
    "rtl/part/bfr_part.sv",
    "rtl/part/bfr_slots.sv",
    "rtl/part/bfr_table_port.sv",
    "rtl/top/bfr_ingress.sv",
    "rtl/top/bfr_lane.sv",
    "rtl/top/bfr_late_select.sv",
    "rtl/top/bfr_mbist.sv",
    "rtl/top/bfr_north_band.sv",
    "rtl/top/bfr_reg_core.sv",
    "rtl/top/bfr_reg_port.sv",
    "rtl/top/bfr_segmenter.sv",
    "rtl/top/bfr_store.sv",
    "rtl/top/bfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfr_tb",
    "files": [
      "tb/sram/sram_fault_pkg.sv",
      "tb/bfr_tb_ready.sv",
      "tb/bfr_tb_scoreboard.sv",
      "tb/bfr_tb_protocol.sv",
      "tb/bfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=fault +sram_fault=dut.u_part2.u_bank1.u_map.u_macro +sram_fault_bit=27",
      "+test=fault +sram_fault=dut.u_part1.u_bank3.u_mask.u_macro +sram_fault_kind=idempotent",
      "+test=fault +sram_fault=dut.u_store.u_mem1.u_macro +sram_fault_bit=255",
      "+test=fault +sram_fault=dut.u_lane3.u_adj.u_macro +sram_fault_bit=31",
      "+test=fault +sram_fault=dut.u_store.u_mem0.u_macro +sram_fault_kind=linked",
      "+test=fault +sram_fault=* +sram_fault_bit=0",
      "+test=errors",
      "+test=stalls",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "bfr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfr_top/setup.tcl",
    "sdc": [
      "flow/bfr_top/bfr_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}