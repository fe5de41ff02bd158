rtl/clock_gate.sv
rtl/sram_1p_128x64.sv
rtl/sram_regfile_128x64.sv
rtl/crc32_word.sv
rtl/gray_decode.sv
rtl/link_rx.sv
rtl/reorder.sv
rtl/line_buf.sv
rtl/window.sv
rtl/coef_regs.sv
rtl/corr_lanes.sv
rtl/seam_io.sv
rtl/part_ctrl.sv
rtl/gharial_part.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeregfile_128x64.sv
tb/gharial_tb_pkg.sv
tb/link_source.sv
tb/axis_rule_check.sv
tb/link_rate_check.sv
tb/part_freeze_check.sv
tb/gharial_part_tb.sv
