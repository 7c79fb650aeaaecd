{
  "top": "vlu",
  "files": [
    "rtl/vlu_agen.sv",
    "rtl/vlu_apb.sv",
    "rtl/vlu_clock_gate.sv",
    "rtl/vlu_coalesce.sv",
    "rtl/vlu_dispatch.sv",
    "rtl/vlu_extract.sv",
    "rtl/vlu_merge.sv",
    "rtl/vlu_probe.sv",
    "rtl/vlu_replay.sv",
    "rtl/vlu_retire.sv",
    "rtl/vlu_sram_64x64.sv",
    "rtl/vlu_sync.sv",
    "rtl/vlu_xbar.sv",
    "rtl/vlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlu_tb",
    "files": [
      "tb/vlu_tb_apb.sv",
      "tb/vlu_tb_dispatch.sv",
      "tb/vlu_tb_l1.sv",
      "tb/vlu_tb_vrf.sv",
      "tb/vlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=gather",
      "+test=miss_ooo",
      "+test=fill_same_cycle",
      "+test=backpressure",
      "+test=long_latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_regs",
      "+test=random",
      "+test=replay_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vlu_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/vlu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}