s/^\(    - u_softbit_passthrough\.south_stage\\\[9\\\]\$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]*/\11300000/
