{
  "top": "sagaing_pre",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ahb_port.sv",
    "rtl/core_registers.sv",
    "rtl/sample_input.sv",
    "rtl/cal_table.sv",
    "rtl/element_lane.sv",
    "rtl/product_crossbar.sv",
    "rtl/window_bank.sv",
    "rtl/window_sequencer.sv",
    "rtl/line_buffer.sv",
    "rtl/pixel_output.sv",
    "rtl/sagaing_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sagaing_pre_tb",
    "files": [
      "tb/sagaing_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collision +seed=2",
      "+test=wide +seed=3",
      "+test=frames +seed=4",
      "+test=backpressure +seed=5",
      "+test=marks +seed=6",
      "+test=table_phases +seed=7",
      "+test=registers +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sagaing_pre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sagaing_pre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
