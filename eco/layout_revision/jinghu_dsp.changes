# ID BIT 0
# The read term of addr_q[3:0] == 0 is tied off, and the PORT_STATUS term now also needs addr_q[0] high.
move _32519_/A3 _25789_/Y
move _32519_/B2 spare_02_tielo_1/L

# ID BIT 1
# The spare XOR2 adds the ID select to the PORT_STATUS and SCRATCH terms, so bit 1 reads 1 at address 0.
# The select never meets those terms, so the XOR serves as an OR.
connect spare_02_xor2_1/A _17695_
connect spare_02_xor2_1/B _17771_
move _32539_/A2 spare_02_xor2_1/Y
move _32539_/A3 spare_02_xor2_1/Y
