s/^\(    - u_state_ram\.u_macro .* + HALO \)[0-9]* /\110000 /
