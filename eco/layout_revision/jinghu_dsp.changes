# ID BIT 0
# The read term of addr_q[3:0] == 0 is tied off, and the PORT_STATUS term now also needs addr_q[0] high.
move _32451_/A3 _25840_/Y
move _32451_/B2 spare_02_tielo_1/L

# ID BIT 1
# The SCRATCH term of the read data gains the ID select, so bit 1 reads 1 at address 0.
connect spare_02_aoi21_1/A1 _17625_
connect spare_02_aoi21_1/A2 _17756_
connect spare_02_aoi21_1/B _17701_
move _32468_/A1 spare_02_aoi21_1/Y
move _32468_/A2 spare_02_aoi21_1/Y
