s/^\(    - u_softbit_passthrough\.north_stage\\\[0\\\]\$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]*/\11560000/
