s/^\(    - u_history_timing_ram\.g_512\.u_macro .* + HALO [0-9]* [0-9]* \)[0-9]*/\120000/
