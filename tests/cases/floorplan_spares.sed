s/ ( spare_c1_r1_nand2_0 B )//
