{
  "top": "rqt_lane",
  "files": [
    "rtl/rqt_xform_pkg.sv",
    "rtl/rqt_icg.sv",
    "rtl/rqt_in.sv",
    "rtl/rqt_merge.sv",
    "rtl/rqt_merge_cost.sv",
    "rtl/rqt_out.sv",
    "rtl/rqt_quant.sv",
    "rtl/rqt_quant_pipe.sv",
    "rtl/rqt_rate.sv",
    "rtl/rqt_reset_sync.sv",
    "rtl/rqt_seq.sv",
    "rtl/rqt_seq_cfg.sv",
    "rtl/rqt_revision.sv",
    "rtl/rqt_seq_regs.sv",
    "rtl/rqt_sram_128x64.sv",
    "rtl/rqt_sram_256x64.sv",
    "rtl/rqt_sync.sv",
    "rtl/rqt_xform.sv",
    "rtl/rqt_xform_group.sv",
    "rtl/rqt_xform_jobs.sv",
    "rtl/rqt_xform_lane.sv",
    "rtl/rqt_xform_loada.sv",
    "rtl/rqt_xform_loadb.sv",
    "rtl/rqt_xform_row4.sv",
    "rtl/rqt_xform_rowload.sv",
    "rtl/rqt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqt_lane_tb",
    "files": [
      "tb/rqt_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=holds",
      "+test=late_start",
      "+test=extremes",
      "+test=registers",
      "+test=core_reset +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=both_resets +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rqt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rqt_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
