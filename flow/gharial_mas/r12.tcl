# release 1.2 base: the 1.45 GHz grade with spare cells
source [file join [file dirname [info script]] g145.tcl]

# spare cells
# The partition's group, at the registers' mean place in every 18 um square that
# holds registers, and twice as dense over the AXI4-Lite slave, the lockstep
# unit and the reset synchronizers.
set spare_group {INVx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
  AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 18
set spare_dense_pitch 9
set spare_dense_registers {u_axil_slave.* u_lockstep.* u_clk_rst.*}
