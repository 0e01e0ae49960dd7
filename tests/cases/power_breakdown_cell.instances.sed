# one register of another size than the netlist's
s/^\(u_pilot_tracker\.early_x\[5\]\$_DFF_PP0_\t\)sg13g2_sdfrbpq_2\t/\1sg13g2_sdfrbpq_1\t/
