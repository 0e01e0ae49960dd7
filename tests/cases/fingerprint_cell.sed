# The first sg13g2_nand2_1 of the netlist becomes an sg13g2_nor2_1 on the
# same nets: one cell changes, and no connection. The check must fail on both
# cell counts.
0,/^  sg13g2_nand2_1 /s/^  sg13g2_nand2_1 /  sg13g2_nor2_1 /
