{
  "top": "sxi_top",
  "files": [
    "rtl/sxi_pkg.sv",
    "rtl/sxi_clkgate.sv",
    "rtl/sxi_sync.sv",
    "rtl/sxi_fine_store.sv",
    "rtl/sxi_sum_store.sv",
    "rtl/sxi_job_queue.sv",
    "rtl/sxi_coarse.sv",
    "rtl/sxi_pair_queue.sv",
    "rtl/sxi_write_buffer.sv",
    "rtl/sxi_match_array.sv",
    "rtl/sxi_fine_align.sv",
    "rtl/sxi_fine_records.sv",
    "rtl/sxi_record_fifo.sv",
    "rtl/sxi_compactor.sv",
    "rtl/sxi_fine.sv",
    "rtl/sxi_lane.sv",
    "rtl/sxi_skid.sv",
    "rtl/sxi_reset_pipe.sv",
    "rtl/sxi_fill_dist.sv",
    "rtl/sxi_dispatch.sv",
    "rtl/sxi_top_beat_buffer.sv",
    "rtl/sxi_column_merge.sv",
    "rtl/sxi_result_switch.sv",
    "rtl/sxi_top_column.sv",
    "rtl/sxi_reg_bridge.sv",
    "rtl/sxi_regs.sv",
    "rtl/sxi_top.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sxi_tb",
    "files": [
      "tb/sxi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rowskew",
      "+test=fillorder",
      "+test=backpressure",
      "+test=portstall",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=errors",
      "+test=fillrate"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/sxi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "sxi_lane"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "ExTensor: An Accelerator for Sparse Tensor Algebra (Hegde et al.), sections Hierarchical Intersection and Skip-Based Intersection"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sxi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coords_per_cycle",
    "claimed": null
  }
}
