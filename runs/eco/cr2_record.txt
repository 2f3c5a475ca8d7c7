# written by make eco-metal-record from the metal-only ECO's build folder
spares used 33 of 239
spare cluster cell function farthest_load_um inputs
spare_ahb_aoi21x1_0 ahb AOI21x1_ASAP7_75t_R _17_ 1.7 A1=_07_,A2=_16_,B=rdata1_before
spare_ahb_bufx2_0 ahb BUFx2_ASAP7_75t_R buffer of _01_ 78.6 A=_01__drive
spare_ahb_bufx2_1 ahb BUFx2_ASAP7_75t_R buffer of _05_ 80.1 A=_05__drive
spare_ahb_dffasrhqnx1_1 ahb DFFASRHQNx1_ASAP7_75t_R u_global_regs.bus_error 1.1 CLK=fabric_clk,D=_25_
spare_ahb_invx2_0 ahb INVx2_ASAP7_75t_R _13_ 160.2 A=rdata0_before
spare_ahb_invx2_1 ahb INVx2_ASAP7_75t_R rdata1 68.5 A=_17_
spare_ahb_invx2_2 ahb INVx2_ASAP7_75t_R rdata5 76.4 A=_23_
spare_ahb_invx2_3 ahb INVx2_ASAP7_75t_R _12_ 159.7 A=_11_
spare_ahb_nand2x1_0 ahb NAND2x1_ASAP7_75t_R _05__drive 0.5 A=state_n2,B=_04_
spare_ahb_nand2x1_1 ahb NAND2x1_ASAP7_75t_R _19_ 32.6 A=_08_,B=word_n1
spare_ahb_nor2x1_0 ahb NOR2x1_ASAP7_75t_R _16_ 0.8 A=fabric_reset,B=_11_
spare_ahb_nor2x1_1 ahb NOR2x1_ASAP7_75t_R _21_ 36.8 A=fabric_reset,B=_19_
spare_regs_ao22x1_1 regs AO22x1_ASAP7_75t_R _24_ 42.4 A1=_01_,A2=_10_,B1=_15_,B2=_20_
spare_regs_invx2_0 regs INVx2_ASAP7_75t_R _02_ 40.2 A=state_n0
spare_regs_invx2_1 regs INVx2_ASAP7_75t_R _09_ 42.7 A=state_n2
spare_regs_invx2_2 regs INVx2_ASAP7_75t_R _06_ 74.6 A=word_n1
spare_regs_invx2_3 regs INVx2_ASAP7_75t_R _14_ 39.6 A=hwdata5
spare_regs_nand2x1_0 regs NAND2x1_ASAP7_75t_R _18_ 43.1 A=state_n1,B=state_n2
spare_regs_nand2x1_1 regs NAND2x1_ASAP7_75t_R _11_ 38.9 A=word_n0,B=word_n2
spare_regs_nor2x1_0 regs NOR2x1_ASAP7_75t_R _08_ 39.1 A=word_n0,B=word_n2
spare_regs_nor2x1_1 regs NOR2x1_ASAP7_75t_R _04_ 43.7 A=state_n1,B=_03_
spare_station1_nand2x1_0 station1 NAND2x1_ASAP7_75t_R _10_ 43.1 A=_09_,B=_04_
spare_station1_nor2x1_0 station1 NOR2x1_ASAP7_75t_R _25_ 30.5 A=fabric_reset,B=_24_
spare_station1_nor2x1_1 station1 NOR2x1_ASAP7_75t_R _20_ 43.5 A=_18_,B=_19_
spare_station2_aoi21x1_0 station2 AOI21x1_ASAP7_75t_R rdata0_drive 0.5 A1=_07_,A2=_12_,B=_13_
spare_station2_bufx2_1 station2 BUFx2_ASAP7_75t_R buffer of rdata0 80.1 A=rdata0_drive
spare_station6_aoi21x1_0 station6 AOI21x1_ASAP7_75t_R _23_ 35.2 A1=_22_,A2=_21_,B=rdata5_before
spare_station6_bufx2_1 station6 BUFx2_ASAP7_75t_R buffer of _07_ 177.5 A=_07__drive
spare_station6_nor2x1_1 station6 NOR2x1_ASAP7_75t_R _07__drive 0.8 A=_05_,B=_06_
spare_timers_bufx2_0 timers BUFx2_ASAP7_75t_R buffer of _22_ 114.8 A=_22__drive
spare_timers_nand2x1_1 timers NAND2x1_ASAP7_75t_R _03_ 39.4 A=state_n3,B=_02_
spare_timers_nor2x1_0 timers NOR2x1_ASAP7_75t_R _15_ 39.1 A=_14_,B=_03_
spare_timers_nor2x1_1 timers NOR2x1_ASAP7_75t_R _22__drive 0.3 A=_01_,B=_05_
tap fabric_clk clknet_leaf_4_fabric_clk_registers_out
tap fabric_reset net739
tap hwdata5 net3438
tap rdata0_before net12943
tap rdata1_before net9249
tap rdata5_before net12955
tap state_n0 _02266_
tap state_n1 _02267_
tap state_n2 _02268_
tap state_n3 _02269_
tap word_n0 _00118_
tap word_n1 _00119_
tap word_n2 _00120_
left ahb AO22x1=2 AOI22x1=1 DFFASRHQNx1=1 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left egress AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left fifo AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left regs AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station1 AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=1 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station2 AO22x1=2 AOI22x1=1 BUFx2=1 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station3 AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station4 AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station5 AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station6 AO22x1=2 AOI22x1=1 BUFx2=1 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left station7 AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=2 DFFASRHQNx1=2 INVx2=4 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
left timers AO22x1=2 AOI21x1=1 AOI22x1=1 BUFx2=1 DFFASRHQNx1=2 INVx2=4 NAND2x1=1 OAI21x1=1 OAI22x1=1 XNOR2x1=1 XOR2x1=1
register spare_ahb_dffasrhqnx1_1 u_global_regs.bus_error
cut net12955 in the pin that it lost, its wires above kept
cut net9249 in the pin that it lost, its wires above kept
cut net12943 in the pin that it lost, its wires above kept
branch _00119_ to _07167_/A
branch _02269_ to _07153_/A
branch net12943 to _07298_/A
branch net12955 to rebuffer12957/Y
branch net3438 to _07576_/A1
branch net9249 to rebuffer9249/Y
nets routed whole 73
shut in by held wires, left out: spare_station6_nor2x1_0
placements of cells in dbf_top: same (114137 -> 114137)
layers that differ: M1 M2 M3 M4 V1 V2 V3
sinks 3822, proved alike 3822, differ 0, without a match 0
