# state RAM clock onto a clock gate
s/ ( u_state_ram\.g_512\.u_macro A_CLK )//
s/^\(    - [^ ]* ( u_predictor\.u_clock_gate\.u_cell GCLK )\)/\1 ( u_state_ram.g_512.u_macro A_CLK )/
