{
  "top": "gharial_mas",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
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
    "rtl/gharial_part.sv",
    "rtl/clk_rst.sv",
    "rtl/link_pipe.sv",
    "rtl/seam_route.sv",
    "rtl/lockstep.sv",
    "rtl/gap_split.sv",
    "rtl/stream_pack.sv",
    "rtl/axil_slave.sv",
    "rtl/gharial_mas.sv"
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
      "tb/gharial_tb_pkg.sv",
      "tb/link_source.sv",
      "tb/axis_rule_check.sv",
      "tb/link_rate_check.sv",
      "tb/stream_sink.sv",
      "tb/stream_frame_check.sv",
      "tb/axil_rule_check.sv",
      "tb/gharial_mas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=frame_alignment,frame_step"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gharial.py",
  "macros": [
    {
      "name": "gharial_part",
      "model": "rtl/gharial_part.sv"
    },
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
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gharial_mas.func.sdc"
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
