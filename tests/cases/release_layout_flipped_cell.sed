# the first sg13g2_sdfrbpq_1 placed N, flipped about its vertical axis
0,/ sg13g2_sdfrbpq_1 + PLACED ( \([0-9]*\) \([0-9]*\) ) N ;$/s// sg13g2_sdfrbpq_1 + PLACED ( \1 \2 ) FN ;/
