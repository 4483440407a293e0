{
  "top": "ipred",
  "files": [
    "releases/3.0/rtl/ipred_pkg.sv",
    "releases/3.0/rtl/ipred.sv",
    "releases/3.0/rtl/ipred_ahb.sv",
    "releases/3.0/rtl/ipred_cdc_handshake.sv",
    "releases/3.0/rtl/ipred_cfl.sv",
    "releases/3.0/rtl/ipred_clock_gate.sv",
    "releases/3.0/rtl/ipred_corner_store.sv",
    "releases/3.0/rtl/ipred_datapath.sv",
    "releases/3.0/rtl/ipred_dc.sv",
    "releases/3.0/rtl/ipred_edge_filter.sv",
    "releases/3.0/rtl/ipred_edge_gather.sv",
    "releases/3.0/rtl/ipred_edge_pad.sv",
    "releases/3.0/rtl/ipred_edge_reader.sv",
    "releases/3.0/rtl/ipred_lane.sv",
    "releases/3.0/rtl/ipred_line0_staging.sv",
    "releases/3.0/rtl/ipred_output.sv",
    "releases/3.0/rtl/ipred_ref_assembly.sv",
    "releases/3.0/rtl/ipred_ref_regfile.sv",
    "releases/3.0/rtl/ipred_reset_sync.sv",
    "releases/3.0/rtl/ipred_scoreboard.sv",
    "releases/3.0/rtl/ipred_sequencer.sv",
    "releases/3.0/rtl/ipred_sram_256x160.sv",
    "releases/3.0/rtl/ipred_sram_64x160.sv",
    "releases/3.0/rtl/ipred_store_ctrl.sv",
    "releases/3.0/rtl/ipred_sync.sv",
    "releases/3.0/rtl/ipred_wb_intake.sv",
    "releases/3.0/rtl/ipred_window_select.sv",
    "releases/3.0/rtl/ipred_revision.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ipred_tb",
    "files": [
      "tb/ipred_tb.sv"
    ],
    "inc": [],
    "defines": {
      "IPRED_REVISION": "32'h0000_0300"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=mixed",
      "+test=mixed10",
      "+test=edges",
      "+test=narrow",
      "+test=cfl",
      "+test=ahb",
      "+test=errors",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipred_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "releases/3.0/flow/config.mk",
    "sdc": [
      "releases/3.0/constraints/ipred_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
