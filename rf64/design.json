{
  "top": "yuv_sampler",
  "files": [
    "build/rf64_4_0/src/rtl/yuv_sampler_pkg.sv",
    "build/rf64_4_0/src/rtl/clock_gate.sv",
    "build/rf64_4_0/src/rtl/revision_tie.sv",
    "build/rf64_4_0/src/rtl/bank_sram.sv",
    "build/rf64_4_0/src/rtl/staging_buffer.sv",
    "build/rf64_4_0/src/rtl/reg_block.sv",
    "build/rf64_4_0/src/rtl/probe_queue.sv",
    "build/rf64_4_0/src/rtl/assembly_sequencer.sv",
    "build/rf64_4_0/src/rtl/fill_writer.sv",
    "build/rf64_4_0/src/rtl/lane_rotator.sv",
    "build/rf64_4_0/src/rtl/row_filter.sv",
    "build/rf64_4_0/src/rtl/plane_accumulator.sv",
    "build/rf64_4_0/src/rtl/normalizer.sv",
    "build/rf64_4_0/src/rtl/output_queue.sv",
    "build/rf64_4_0/src/rtl/yuv_sampler.sv"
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
      "build/rf64_4_0/src/tb/sampler_scoreboard.sv",
      "build/rf64_4_0/src/tb/yuv_sampler_tb.sv"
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
  "model": "build/rf64_4_0/src/model/yuv_sampler_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/rf64.mk",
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
