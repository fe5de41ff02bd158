{
  "top": "gharial_part",
  "files": [
    "build/r12/src/rtl/clock_gate.sv",
    "build/r12/src/rtl/sram_1p_128x64.sv",
    "build/r12/src/rtl/sram_regfile_128x64.sv",
    "build/r12/src/rtl/crc32_word.sv",
    "build/r12/src/rtl/gray_decode.sv",
    "build/r12/src/rtl/link_rx.sv",
    "build/r12/src/rtl/reorder.sv",
    "build/r12/src/rtl/line_buf.sv",
    "build/r12/src/rtl/window.sv",
    "build/r12/src/rtl/coef_regs.sv",
    "build/r12/src/rtl/corr_lanes.sv",
    "build/r12/src/rtl/seam_io.sv",
    "build/r12/src/rtl/part_ctrl.sv",
    "build/r12/src/rtl/gharial_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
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
      "build/r12/src/tb/gharial_tb_pkg.sv",
      "build/r12/src/tb/link_source.sv",
      "build/r12/src/tb/axis_rule_check.sv",
      "build/r12/src/tb/link_rate_check.sv",
      "build/r12/src/tb/part_freeze_check.sv",
      "build/r12/src/tb/gharial_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases"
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
      "+test=part_row_timeout",
      "+test=part_counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gharial.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "build/r12/src/tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/r12/src/tb/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/r12.mk",
    "sdc": [
      "constraints/gharial_part.g145_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
