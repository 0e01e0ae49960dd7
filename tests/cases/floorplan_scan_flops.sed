s/^\(    - u_softbit_passthrough\.north_stage\\\[3\\\]\$_DFF_P_ \)sg13g2_sdfrbpq_1 /\1sg13g2_dfrbpq_1 /
