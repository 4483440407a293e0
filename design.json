{
  "top": "ipred",
  "files": [
    "rtl/ipred_pkg.sv",
    "rtl/ipred.sv",
    "rtl/ipred_ahb.sv",
    "rtl/ipred_cdc_handshake.sv",
    "rtl/ipred_cfl.sv",
    "rtl/ipred_clock_gate.sv",
    "rtl/ipred_corner_store.sv",
    "rtl/ipred_datapath.sv",
    "rtl/ipred_dc.sv",
    "rtl/ipred_edge_filter.sv",
    "rtl/ipred_edge_gather.sv",
    "rtl/ipred_edge_pad.sv",
    "rtl/ipred_edge_reader.sv",
    "rtl/ipred_lane.sv",
    "rtl/ipred_line0_staging.sv",
    "rtl/ipred_output.sv",
    "rtl/ipred_ref_assembly.sv",
    "rtl/ipred_ref_regfile.sv",
    "rtl/ipred_reset_sync.sv",
    "rtl/ipred_scoreboard.sv",
    "rtl/ipred_sequencer.sv",
    "rtl/ipred_sram_256x160.sv",
    "rtl/ipred_sram_64x160.sv",
    "rtl/ipred_store_ctrl.sv",
    "rtl/ipred_sync.sv",
    "rtl/ipred_wb_intake.sv",
    "rtl/ipred_window_select.sv",
    "rtl/ipred_revision.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "IPRED_REVISION": "32'h0000_0400"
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipred_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
