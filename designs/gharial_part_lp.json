{
  "top": "gharial_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/crc32_word.sv",
    "rtl/gray_decode.sv",
    "rtl/link_rx.sv",
    "rtl/reorder.sv",
    "rtl/line_buf.sv",
    "rtl/window.sv",
    "rtl/coef_regs.sv",
    "rtl/corr_lanes.sv",
    "rtl/seam_io.sv",
    "rtl/part_ctrl.sv",
    "rtl/gharial_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gharial_part_tb",
    "files": [
      "tb/gharial_tb_pkg.sv",
      "tb/link_source.sv",
      "tb/axis_rule_check.sv",
      "tb/link_rate_check.sv",
      "tb/part_freeze_check.sv",
      "tb/gharial_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=part_workload",
      "+test=part_seams",
      "+test=part_errors",
      "+test=part_identity",
      "+test=part_saturate",
      "+test=part_seam_parity",
      "+test=part_reset",
      "+test=part_row_timeout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gharial.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/gharial_part.b0_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
