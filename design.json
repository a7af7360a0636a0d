{
  "top": "yuv_sampler",
  "files": [
    "rtl/yuv_sampler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/staging_buffer.sv",
    "rtl/reg_block.sv",
    "rtl/probe_queue.sv",
    "rtl/assembly_sequencer.sv",
    "rtl/fill_writer.sv",
    "rtl/lane_rotator.sv",
    "rtl/row_filter.sv",
    "rtl/plane_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/output_queue.sv",
    "rtl/yuv_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "yuv_sampler_tb",
    "files": [
      "tb/sampler_scoreboard.sv",
      "tb/yuv_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=backpressure",
      "+test=layout",
      "+test=regreset",
      "+test=corereset",
      "+test=axireset",
      "+test=bothreset",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yuv_sampler_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_interval_cycles",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
