# release 1.2: STALL restarts at 1 when a count meets its clear, and ID reads 0x47A5_0002
# register bit               action  factors, separated by ";"
u_lockstep.stall_count[0]    set     reg("u_axil_slave.stall_clear") ; (MASK & ~reg("u_lockstep.top_advance[0]")) ; reg("u_clk_rst.rst_core_n[8]")
u_axil_slave.core_rdata[0]   clear   reg("u_axil_slave.read_step[6]") ; (MASK & ~(reg("u_axil_slave.core_resp[1]") & ~reg("u_axil_slave.core_resp[0]"))) ; reg("u_axil_slave.read_from_top") ; (word("u_axil_slave.read_top_word", 2) == 0)
u_axil_slave.core_rdata[1]   set     reg("u_axil_slave.read_step[6]") ; (MASK & ~(reg("u_axil_slave.core_resp[1]") & ~reg("u_axil_slave.core_resp[0]"))) ; reg("u_axil_slave.read_from_top") ; (word("u_axil_slave.read_top_word", 2) == 0)
