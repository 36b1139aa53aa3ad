{
  "top": "hilltop_tc",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_front_pkg.sv",
    "rtl/tc_sync.sv",
    "rtl/tc_icg.sv",
    "rtl/tc_data_ram.sv",
    "rtl/tc_tag_ram.sv",
    "rtl/tc_regfile_ram.sv",
    "rtl/tc_req_in.sv",
    "rtl/tc_footprint.sv",
    "rtl/tc_tag.sv",
    "rtl/tc_miss.sv",
    "rtl/tc_data.sv",
    "rtl/tc_xbar.sv",
    "rtl/tc_slot.sv",
    "rtl/tc_l2.sv",
    "rtl/tc_feedback.sv",
    "rtl/tc_ctl_port.sv",
    "rtl/tc_ctl_sequencer.sv",
    "rtl/tc_ctl_counters.sv",
    "rtl/tc_ctl.sv",
    "rtl/hilltop_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hilltop_tc_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_l2_model.sv",
      "tb/tb_quad_port.sv",
      "tb/tb_ctl_master.sv",
      "tb/tb_reset_monitor.sv",
      "tb/hilltop_tc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=reset_clk",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=flush",
      "+test=backpressure",
      "+test=edges",
      "+test=feedback",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}