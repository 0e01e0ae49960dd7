s/^\( *- u_segment_ram\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS/\1 N/
