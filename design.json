{
  "top": "lichen",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_regfile.sv",
    "rtl/bank_ram.sv",
    "rtl/link_ram.sv",
    "rtl/time_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_buffer.sv",
    "rtl/deskew.sv",
    "rtl/free_finder.sv",
    "rtl/allocator.sv",
    "rtl/record_store.sv",
    "rtl/readout.sv",
    "rtl/command.sv",
    "rtl/feedthrough.sv",
    "rtl/lichen.sv",
    "macros/fakeregfile_64x64.sv",
    "macros/fakeram_256x128.sv",
    "macros/fakeram7_256x32.sv",
    "macros/fakeram7_256x34.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx2_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx3_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lichen_tb",
    "files": [
      "tb/lichen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=skew",
      "+test=crc_lock",
      "+test=rules",
      "+test=readout_evict",
      "+test=command",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_fabric",
      "+test=retrain",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lichen_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
