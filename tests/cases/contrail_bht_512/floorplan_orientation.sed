s/^\( *- u_gain_ram\.g_512\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N/\1 FS/
