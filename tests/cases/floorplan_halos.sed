s/^\(    - u_state_ram\.\(g_256\.\)\?u_macro .* + HALO \)[0-9]* /\110000 /
