s/^\(    - u_history_port\.history_address\\\[0\\\]\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]* [0-9]*/\11400000 298620/
