{
  "top": "crepe_ilf",
  "files": [
    "rtl/ilf_pkg.sv",
    "rtl/crepe_ilf.sv",
    "rtl/ilf_alf.sv",
    "rtl/ilf_alf_booth.sv",
    "rtl/ilf_alf_csa.sv",
    "rtl/ilf_alf_lane.sv",
    "rtl/ilf_alf_offset.sv",
    "rtl/ilf_alf_window.sv",
    "rtl/ilf_clock_gate.sv",
    "rtl/ilf_dbk.sv",
    "rtl/ilf_dbk_filter.sv",
    "rtl/ilf_dbk_output.sv",
    "rtl/ilf_dbk_rowload.sv",
    "rtl/ilf_dbk_rowstore.sv",
    "rtl/ilf_dbk_threshold.sv",
    "rtl/ilf_dbk_vertical.sv",
    "rtl/ilf_dbk_window.sv",
    "rtl/ilf_lbc.sv",
    "rtl/ilf_pack.sv",
    "rtl/ilf_param.sv",
    "rtl/ilf_ring.sv",
    "rtl/ilf_sao.sv",
    "rtl/ilf_sao_lane.sv",
    "rtl/ilf_sao_output.sv",
    "rtl/ilf_sao_sequencer.sv",
    "rtl/ilf_sram.sv",
    "rtl/ilf_sync.sv",
    "rtl/ilf_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crepe_ilf_tb",
    "files": [
      "tb/crepe_ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=pace",
      "+test=rows",
      "+test=edges",
      "+test=corner",
      "+test=pictures",
      "+test=bit8",
      "+test=random",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilf_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
