{
  "top": "gharial_mas",
  "files": [
    "build/r12/src/rtl/clock_gate.sv",
    "build/r12/src/rtl/sync_2ff.sv",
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
    "build/r12/src/rtl/gharial_part.sv",
    "build/r12/src/rtl/clk_rst.sv",
    "build/r12/src/rtl/link_pipe.sv",
    "build/r12/src/rtl/seam_route.sv",
    "build/r12/src/rtl/lockstep.sv",
    "build/r12/src/rtl/gap_split.sv",
    "build/r12/src/rtl/stream_pack.sv",
    "build/r12/src/rtl/axil_slave.sv",
    "build/r12/src/rtl/gharial_mas.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gharial_mas_tb",
    "files": [
      "build/r12/src/tb/gharial_tb_pkg.sv",
      "build/r12/src/tb/link_source.sv",
      "build/r12/src/tb/axis_rule_check.sv",
      "build/r12/src/tb/link_rate_check.sv",
      "build/r12/src/tb/stream_sink.sv",
      "build/r12/src/tb/stream_frame_check.sv",
      "build/r12/src/tb/axil_rule_check.sv",
      "build/r12/src/tb/gharial_mas_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=link_errors",
      "+test=gap",
      "+test=identity",
      "+test=saturate",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min",
      "+test=row_timeout",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gharial.py",
  "macros": [
    {
      "name": "gharial_part",
      "model": "build/r12/src/rtl/gharial_part.sv"
    },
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
      "constraints/gharial_mas.g145_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
