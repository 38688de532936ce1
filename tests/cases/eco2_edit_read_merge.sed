# the NAND2 that merges read data bit 7's new term written as an AND2
s/^\( *\)NAND2x1_ASAP7_75t_R spare_r07_nand0 (/\1AND2x2_ASAP7_75t_R spare_r07_nand0 (/
