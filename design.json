{
  "top": "vle",
  "files": [
    "rtl/vle_arith_pkg.sv",
    "rtl/vle_fabric_pkg.sv",
    "rtl/vle_sched_pkg.sv",
    "rtl/vle_sched_rom.sv",
    "rtl/vle_clock_gate.sv",
    "rtl/vle_sync.sv",
    "rtl/vle_reset_sync.sv",
    "rtl/vle_fifo_ram.sv",
    "rtl/vle_param_ram.sv",
    "rtl/vle_spec_ram.sv",
    "rtl/vle_fp32_to_fp24.sv",
    "rtl/vle_fma.sv",
    "rtl/vle_sfu_rom.sv",
    "rtl/vle_sfu.sv",
    "rtl/vle_spec.sv",
    "rtl/vle_in_conv.sv",
    "rtl/vle_out.sv",
    "rtl/vle_issue.sv",
    "rtl/vle_seq.sv",
    "rtl/vle_orf.sv",
    "rtl/vle_in_fifo.sv",
    "rtl/vle_out_fifo.sv",
    "rtl/vle_core_ctl.sv",
    "rtl/vle_ahb.sv",
    "rtl/vle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vle_tb",
    "files": [
      "tb/vle_tb_ahb_check.sv",
      "tb/vle_tb_link_check.sv",
      "tb/vle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lightmix +seed=1",
      "+test=swap +seed=2",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=8",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=ahb +seed=6",
      "+test=numeric +seed=7",
      "+test=starvation +seed=9",
      "+test=starvation +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vle_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vle_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_cycles_8l",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
