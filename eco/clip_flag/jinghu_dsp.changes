# The nets were found by random simulation of the routed netlist against the RTL's decodes and proved by SAT, and
# the edited netlist was proved to act on 0x270 as revision 2 acts on 0x260 (scripts/clip_flag_nets.sh).
# _20113_ is the decode of the configuration registers. Its only loads are the decode that starts a cluster
# transfer and the write protection, so both gain 0x270 where the OR takes its place.

# 0x270 IN THE CONFIGURATION-REGISTER DECODE
# !(cluster & addr[11:10] == 0 & addr[5:0] == 6'b110000)
connect spare_19_nand2_1/A _20110_
connect spare_19_nand2_1/B _17937_
# !(addr[9] & !addr[8] & !addr[7] & addr[6])
connect spare_19_nand2_2/A _20107_
connect spare_19_nand2_2/B net13130
# !decode
connect spare_19_inv_1/A _20113_
# decode | 0x270
move spare_19_oai21_1/A1 spare_19_nand2_1/Y
move spare_19_oai21_1/A2 spare_19_nand2_2/Y
move spare_19_oai21_1/B spare_19_inv_1/Y
# its two loads
move _34905_/B spare_19_oai21_1/Y
move _35593_/A spare_19_oai21_1/Y

# ID BIT 0
# Both pins go back to their base drivers, so bit 0 reads 1 again.
move _32519_/A3 u_reg_port.u_ready_sync.q$_DFF_P_/QN
move _32519_/B2 rebuffer1191/Y
