s/^\(    - u_predictor\.u_clock_gate\.u_cell sg13g2_slgcp_1 + PLACED ( \)[0-9]* [0-9]*/\1100800 298620/
