{
  "top": "tatting_fce",
  "files": [
    "rtl/lib/fce_clock_gate.v",
    "rtl/lib/fce_clock_mux.v",
    "rtl/lib/fce_lockup.v",
    "rtl/lib/fce_sync.v",
    "rtl/part/fce_bank.v",
    "rtl/part/fce_bank_ram.v",
    "rtl/part/fce_bist.v",
    "rtl/part/fce_config.v",
    "rtl/part/fce_crossbar.v",
    "rtl/part/fce_cutoff.v",
    "rtl/part/fce_egress.v",
    "rtl/part/fce_ingress.v",
    "rtl/part/fce_issue.v",
    "rtl/part/fce_match.v",
    "rtl/part/fce_partition.v",
    "rtl/part/fce_prefix.v",
    "rtl/part/fce_record_queue.v",
    "rtl/part/fce_stats.v",
    "build/eco/src/rtl/top/fce_axi_slave.v",
    "build/eco/src/rtl/top/fce_clock_reset.v",
    "build/eco/src/rtl/top/fce_column.v",
    "build/eco/src/rtl/top/fce_export.v",
    "build/eco/src/rtl/top/fce_tap.v",
    "build/eco/src/rtl/top/fce_test_control.v",
    "build/eco/src/rtl/top/fce_timestamp.v",
    "build/eco/src/rtl/top/tatting_fce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tatting_fce",
    "files": [
      "rtl/models/asap7_cells.v",
      "rtl/models/fakeregfile_128x64.v",
      "build/eco/src/model/fce_ref_model.sv",
      "build/eco/src/tb/tb_tatting_fce.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=domains",
      "+test=hazards",
      "+test=aging",
      "+test=records",
      "+test=axi",
      "+test=tap",
      "+test=scan",
      "+test=clear",
      "+test=clear_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fce_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fce_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tatting_fce/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
