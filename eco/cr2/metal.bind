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
input rdata0_before net-of u_ahb_slave.ahb_hrdata[0]$_DFF_P_/D
input rdata1_before net-of u_ahb_slave.ahb_hrdata[1]$_DFF_P_/D
input rdata5_before net-of u_ahb_slave.ahb_hrdata[5]$_DFF_P_/D
output rdata0       u_ahb_slave.ahb_hrdata[0]$_DFF_P_/D
output rdata1       u_ahb_slave.ahb_hrdata[1]$_DFF_P_/D
output rdata5       u_ahb_slave.ahb_hrdata[5]$_DFF_P_/D

# the new register and its name in the patched RTL's netlist
register bus_error  u_global_regs.bus_error
