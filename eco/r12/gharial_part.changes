# release 1.2: a count that meets a clear restarts the counter at 1
# register bit               action  factors, separated by ";"
u_coef.counter[0][0]         set     reg("u_coef.write[0]") ; (word("u_coef.write_addr", 7) == 96) ; reg("u_link.cnt_crc") ; port("rst_n")
u_coef.counter[1][0]         set     reg("u_coef.write[1]") ; (word("u_coef.write_addr", 7) == 96) ; reg("u_link.cnt_framing") ; port("rst_n")
u_coef.counter[2][0]         set     reg("u_coef.write[0]") ; (word("u_coef.write_addr", 7) == 97) ; reg("u_ctrl.cnt_missing") ; port("rst_n")
u_coef.counter[3][0]         set     reg("u_coef.write[1]") ; (word("u_coef.write_addr", 7) == 97) ; reg("u_ctrl.cnt_late") ; port("rst_n")
u_coef.counter[4][0]         set     reg("u_coef.write[0]") ; (word("u_coef.write_addr", 7) == 98) ; reg("u_ctrl.cnt_timeout") ; port("rst_n")
u_coef.counter[5][0]         set     reg("u_coef.write[1]") ; (word("u_coef.write_addr", 7) == 98) ; reg("cnt_saturated") ; port("rst_n")
u_coef.counter[6][0]         set     reg("u_coef.write[0]") ; (word("u_coef.write_addr", 7) == 99) ; reg("u_seam.cnt_seam") ; port("rst_n")
