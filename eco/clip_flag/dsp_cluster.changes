# The netlist keeps no net for an ALU's clamp select, so each is rebuilt from its adder's sum[32] and sum[31] and
# its saturating select (function ADDS or SUBS). Every net tapped here was found by random simulation of the
# routed netlist against the RTL's functions of its registers and proved equal to its function by SAT, and the
# edited netlist's new D inputs were proved equal to the patched RTL's (scripts/clip_flag_nets.sh).
# A spare flop takes its RTL register's value at D and gives the complement at QN. Its RESETN leaves the low tie
# for its group's high tie, and the synchronous reset is built into D.
# Each flop's CLK joins the nearest leaf of clk that clocks registers. The leaves that feed the ALUs' clock gates
# arrive about 35 ps earlier, which would stretch the tile's clock skew beyond its 100 ps.

# CLIP REGISTER OF ALU 0
# !overflow = !sum[32] ^ sum[31]
connect spare_01_xor2_1/A _06554_
connect spare_01_xor2_1/B _07125_
# !(saturating & clock-gate enable)
connect spare_01_nand2_1/A _06457_
connect spare_01_nand2_1/B _03983_
# clip_q[0] at D
move spare_01_nor2_1/A spare_01_xor2_1/Y
move spare_01_nor2_1/B spare_01_nand2_1/Y
move spare_01_dffasrhqn_2/D spare_01_nor2_1/Y
# nearest leaf of clk that clocks registers, reset released
connect spare_01_dffasrhqn_2/CLK clknet_leaf_14_clk
connect spare_01_dffasrhqn_2/RESETN spare_01_tie_high

# CLIP REGISTER OF ALU 1
# !overflow
connect spare_04_xor2_1/A _05408_
connect spare_04_xor2_1/B _05435_
# !(saturating & clock-gate enable)
connect spare_04_nand2_1/A _05124_
connect spare_04_nand2_1/B _03982_
# clip_q[1] at D
move spare_04_nor2_1/A spare_04_xor2_1/Y
move spare_04_nor2_1/B spare_04_nand2_1/Y
move spare_04_dffasrhqn_1/D spare_04_nor2_1/Y
# nearest leaf of clk that clocks registers, reset released
connect spare_04_dffasrhqn_1/CLK clknet_leaf_16_clk
connect spare_04_dffasrhqn_1/RESETN spare_04_tie_high

# CLIP REGISTER OF ALU 2
# !overflow
connect spare_05_xor2_1/A _07533_
connect spare_05_xor2_1/B _07537_
# !(saturating & clock-gate enable)
connect spare_05_nand2_1/A _07538_
connect spare_05_nand2_1/B _03984_
# clip_q[2] at D
move spare_05_nor2_1/A spare_05_xor2_1/Y
move spare_05_nor2_1/B spare_05_nand2_1/Y
move spare_05_dffasrhqn_1/D spare_05_nor2_1/Y
# nearest leaf of clk that clocks registers, reset released
connect spare_05_dffasrhqn_1/CLK clknet_leaf_16_clk
connect spare_05_dffasrhqn_1/RESETN spare_05_tie_high

# READ OF 0x270
# !(addr_q[4] & !addr_q[3])
connect spare_11_nand2_1/A net233
connect spare_11_nand2_1/B net231
# addr_q[5] & addr_q[4] & !addr_q[3]
connect spare_11_nor2_1/A _01803_
move spare_11_nor2_1/B spare_11_nand2_1/Y
# !(addr_q[6:3] == 4'b1110)
connect spare_11_nand2_2/A net239
move spare_11_nand2_2/B spare_11_nor2_1/Y
# !(addr_q[2:0] == 0 & finish_q & !we_q & !reset)
connect spare_08_nand2_2/A _04401_
connect spare_08_nand2_2/B _03912_
# addr_q[6:0] == 7'h70 & finish_q & !we_q & !reset
move spare_11_nor2_2/A spare_11_nand2_2/Y
move spare_11_nor2_2/B spare_08_nand2_2/Y

# FLAG HELD
# clip_flag_q & !clip_read, where the AND of the AOI adds addr_q[11:7] == 5'b00100 to the read
move spare_11_aoi21_1/A1 spare_11_nor2_2/Y
connect spare_11_aoi21_1/A2 _03909_
move spare_11_aoi21_1/B spare_08_dffasrhqn_1/QN

# CLIP FLAG
# clip_q[0] | clip_q[1]
move spare_08_nand2_1/A spare_01_dffasrhqn_2/QN
move spare_08_nand2_1/B spare_04_dffasrhqn_1/QN
# !(clip_q[0] | clip_q[1] | held)
move spare_08_nor2_1/A spare_08_nand2_1/Y
move spare_08_nor2_1/B spare_11_aoi21_1/Y
# clip_flag_q at D: !reset & (clip_q[0] | clip_q[1] | clip_q[2] | held)
move spare_08_aoi21_1/A1 spare_08_nor2_1/Y
move spare_08_aoi21_1/A2 spare_05_dffasrhqn_1/QN
connect spare_08_aoi21_1/B net823
move spare_08_dffasrhqn_1/D spare_08_aoi21_1/Y
# nearest leaf of clk that clocks registers, reset released
connect spare_08_dffasrhqn_1/CLK clknet_leaf_15_clk
connect spare_08_dffasrhqn_1/RESETN spare_08_tie_high

# READ TERM OF cfg_rdata[0]
# The base's D is 0 on a read of 0x270 and under reset, so the flag is ORed in where the read returns it.
connect spare_11_inv_1/A _11800_
move spare_11_oai21_1/A1 spare_08_dffasrhqn_1/QN
move spare_11_oai21_1/A2 spare_11_aoi21_1/Y
move spare_11_oai21_1/B spare_11_inv_1/Y
move u_cfg.cfg_rdata\[0\]$_SDFFE_PP0P_/D spare_11_oai21_1/Y
