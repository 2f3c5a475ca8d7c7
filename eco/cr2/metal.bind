# ports of the patch module and the pins of the routed top that they stand for
input fabric_clk    clock  clknet_leaf_*_fabric_clk_registers_out
input state_n0      pin    u_ahb_slave.state[0]$_DFF_P_/QN
input state_n1      pin    u_ahb_slave.state[1]$_DFF_P_/QN
input state_n2      pin    u_ahb_slave.state[2]$_DFF_P_/QN
input state_n3      pin    u_ahb_slave.state[3]$_DFF_P_/QN
input word_n0       pin    u_ahb_slave.word[0]$_DFFE_PP_/QN
input word_n1       pin    u_ahb_slave.word[1]$_DFFE_PP_/QN
input word_n2       pin    u_ahb_slave.word[2]$_DFFE_PP_/QN
input hwdata5       port   ahb_hwdata[5]
input fabric_reset  pin    u_fabric_reset_pipe.stage[3]$_DFF_P_/QN

# The read data registers' last gates join the tiles' read data (which have a port budget) and
# the global registers' terms. The change goes into the input that carries no tile data: the
# last OR input of bits 1 and 5, and the second product of bit 0's AO33.
input rdata0_before net-of _07314_/B3
input rdata1_before net-of _07343_/D
input rdata5_before net-of _07377_/D
output rdata0       _07314_/B3
output rdata1       _07343_/D
output rdata5       _07377_/D

# the new register and its name in the patched RTL's netlist
register bus_error  u_global_regs.bus_error
