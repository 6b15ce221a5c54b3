{
  "top": "taipan_tex",
  "files": [
    "rtl/tex_types_pkg.sv",
    "rtl/taipan_tex.sv",
    "rtl/tex_address_unit.sv",
    "rtl/tex_admission.sv",
    "rtl/tex_axil_slave.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_crossbar.sv",
    "rtl/tex_filter.sv",
    "rtl/tex_fixed_to_fp32.sv",
    "rtl/tex_fp16_to_fixed.sv",
    "rtl/tex_lerp.sv",
    "rtl/tex_mem_port.sv",
    "rtl/tex_pool.sv",
    "rtl/tex_prefix_adder.sv",
    "rtl/tex_registers.sv",
    "rtl/tex_replay_queue.sv",
    "rtl/tex_reset_tree.sv",
    "rtl/tex_result_buffer.sv",
    "rtl/tex_sample_path.sv",
    "rtl/tex_sram_128x64.sv",
    "rtl/tex_sram_256x128.sv",
    "rtl/tex_sram_256x32.sv",
    "rtl/tex_translate.sv",
    "rtl/tex_walker.sv"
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
    "top": "taipan_tex_tb",
    "files": [
      "tb/tex_bench_memory.sv",
      "tb/tex_bench_hold_check.sv",
      "tb/taipan_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=cases",
      "+test=replay",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=invalidate",
      "+test=invalidate_repeat",
      "+test=fill_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/taipan_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
