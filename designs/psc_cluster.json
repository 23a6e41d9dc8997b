{
  "top": "psc_cluster",
  "files": [
    "rtl/psc_step_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/barrier_flags.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_sum.sv",
    "rtl/correlator.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_exp.sv",
    "rtl/fp32_exp_rom.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_sqrt.sv",
    "rtl/fp32_to_fixed.sv",
    "rtl/gauss_icdf.sv",
    "rtl/gauss_icdf_rom.sv",
    "rtl/heston_step.sv",
    "rtl/job_counters.sv",
    "rtl/job_dispatch.sv",
    "rtl/job_setup.sv",
    "rtl/level_sums.sv",
    "rtl/mt19937.sv",
    "rtl/parameter_bank.sv",
    "rtl/path_fifo.sv",
    "rtl/path_state.sv",
    "rtl/payoff.sv",
    "rtl/pipe_stage.sv",
    "rtl/psc_cluster.sv",
    "rtl/psc_tile.sv",
    "rtl/random_source.sv",
    "rtl/res_out.sv",
    "rtl/reset_sync.sv",
    "rtl/round_scheduler.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/step_lane.sv",
    "rtl/word_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psc_cluster_tb",
    "files": [
      "tb/psc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=level0",
      "+test=level1_burst",
      "+test=refused",
      "+test=seed_orders",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=sums",
      "+test=corners",
      "+test=held_write"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cluster.py",
  "macros": [
    "psc_tile",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_cluster/config.mk",
    "sdc": [
      "constraints/psc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fine_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Multi-Level Monte Carlo FPGA Accelerator for Option Pricing in the Heston Model, sections III and IV"
    ]
  }
}