s/^\(    - u_predictor\.divisor\\\[0\\\]\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]* [0-9]*/\1400320 660000/
