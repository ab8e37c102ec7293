{
  "top": "senna_lane",
  "files": [
    "rtl/senna_tables_pkg.sv",
    "rtl/senna_lane.sv",
    "rtl/senna_lane_load.sv",
    "rtl/senna_walker.sv",
    "rtl/senna_walker_context.sv",
    "rtl/senna_issue.sv",
    "rtl/senna_ctx_store.sv",
    "rtl/senna_update.sv",
    "rtl/senna_accum.sv",
    "rtl/senna_lane_results.sv",
    "rtl/senna_clock_gate.sv",
    "rtl/senna_level_ram.sv",
    "rtl/senna_snap_ram.sv",
    "rtl/senna_ctx_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "senna_re_tb",
    "files": [
      "rtl/senna_apb.sv",
      "rtl/senna_collect.sv",
      "rtl/senna_command.sv",
      "rtl/senna_core_regs.sv",
      "rtl/senna_dispatch.sv",
      "rtl/senna_passthrough.sv",
      "rtl/senna_re.sv",
      "rtl/senna_stack.sv",
      "rtl/senna_stack_ram.sv",
      "rtl/senna_sync.sv",
      "tb/senna_bench_pkg.sv",
      "tb/senna_re_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=commands",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config_in_reset",
      "+test=apb",
      "+test=counter_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/senna_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/senna_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
