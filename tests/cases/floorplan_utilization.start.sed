s/^\(    - [^ ]* \)sg13g2_dfrbpq_1 /\1sg13g2_sdfrbpq_1 /
