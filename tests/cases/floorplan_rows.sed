s/^\(    - u_state_ram\.\(g_256\.\)\?u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( [0-9]* \)[0-9]*/\1668320/
