{
  "top": "clutha_hle",
  "files": [
    "rtl/clutha_hle.v",
    "rtl/request_ingress.v",
    "rtl/hash_unit.v",
    "rtl/run_splitter.v",
    "rtl/bank_unit.v",
    "rtl/probe_window.v",
    "rtl/lookup_resolver.v",
    "rtl/reorder_buffer.v",
    "rtl/control_registers.v",
    "rtl/axi_lite_slave.v",
    "rtl/sensor_interface.v",
    "rtl/sram_tag.v",
    "rtl/sram_locator.v",
    "rtl/sram_two_port.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/alarm_capture.v",
    "rtl/thermal_droop_monitor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "clutha_hle_tb",
    "files": [
      "tb/sensor_stimulus.sv",
      "tb/clutha_scoreboard.sv",
      "tb/clutha_hle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alarm",
      "+test=repeat",
      "+test=clear",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=probe",
      "+test=malformed",
      "+test=backpressure +then=stress",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/clutha_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "thermal_droop_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clutha_hle_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}