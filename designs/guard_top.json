{
  "top": "guard_top",
  "files": [
    "rtl/guard_pkg.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram7_64x28.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sink.sv",
    "rtl/error_queue.sv",
    "rtl/fabric_egress.sv",
    "rtl/guard_slice.sv",
    "rtl/line_tracker.sv",
    "rtl/mac_adder.sv",
    "rtl/mac_engine.sv",
    "rtl/mac_key_schedule.sv",
    "rtl/owner_table.sv",
    "rtl/regfile_64x64.sv",
    "rtl/request_check.sv",
    "rtl/reset_sync.sv",
    "rtl/response_merge.sv",
    "rtl/response_output.sv",
    "rtl/retry_list.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sync_bit.sv",
    "rtl/threefish_round.sv",
    "rtl/write_buffer.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_fabric_side.sv",
    "rtl/bridge_guard_side.sv",
    "rtl/config_broadcast.sv",
    "rtl/error_channel_stage.sv",
    "rtl/error_log.sv",
    "rtl/guard_registers.sv",
    "rtl/guard_top.sv",
    "rtl/register_bridge.sv",
    "rtl/scan_lockup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "guard_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "guard_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "guard_tb",
    "files": [
      "tb/threefish_pkg.sv",
      "tb/scan_timing_check.sv",
      "tb/guard_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ownership",
      "+test=mac_failure",
      "+test=tracker",
      "+test=config",
      "+test=ahb",
      "+test=reset_guard",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "guard_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/guard_top/config.mk",
    "sdc": [
      "constraints/guard_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_check_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
