{
  "top": "sliven_wts",
  "files": [
    "rtl/sliven_pkg.sv",
    "rtl/sliven_block_former.sv",
    "rtl/sliven_clock_gate.sv",
    "rtl/sliven_divider.sv",
    "rtl/sliven_fdct.sv",
    "rtl/sliven_fdct_pass.sv",
    "rtl/sliven_frame_control.sv",
    "rtl/sliven_gain_lane.sv",
    "rtl/sliven_gain_lanes.sv",
    "rtl/sliven_idct.sv",
    "rtl/sliven_idct_pass.sv",
    "rtl/sliven_idct_transpose.sv",
    "rtl/sliven_line_buffer.sv",
    "rtl/sliven_line_tracker.sv",
    "rtl/sliven_output_timer.sv",
    "rtl/sliven_overlap_add.sv",
    "rtl/sliven_param_bank.sv",
    "rtl/sliven_param_copy.sv",
    "rtl/sliven_reorder.sv",
    "rtl/sliven_reset_sync.sv",
    "rtl/sliven_ring.sv",
    "rtl/sliven_ring_bank.sv",
    "rtl/sliven_sram.sv",
    "rtl/sliven_sync.sv",
    "rtl/sliven_wts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "sliven_tb",
    "files": [
      "tb/sliven_tb_ring.sv",
      "tb/sliven_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=edges",
      "+test=tables",
      "+test=blanking",
      "+test=registers",
      "+test=resets",
      "+test=copy_reset",
      "+test=ring_stop",
      "+test=ring_reset_bytes",
      "+test=input_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sliven_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sliven_wts_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}