# one register of another size than the netlist's
/^u_pilot_tracker\.early_x\[5\]\$_DFF_PP0_\t/{
  s/\tsg13g2_sdfrbpq_1\t/\tsg13g2_sdfrbpq_2\t/
  t
  s/\tsg13g2_sdfrbpq_2\t/\tsg13g2_sdfrbpq_1\t/
}
