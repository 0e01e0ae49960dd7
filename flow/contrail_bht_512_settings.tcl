# LIBRARIES
set top_module contrail_bht_512
set func_sdc constraints/contrail_bht_512_func.sdc
set one_port_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters [list $two_port_master $one_port_master]
set threads 8

# FLOORPLAN
set die_area_limit 2320000 ;# um2, the specification's

# MACROS
# Two north rows of two single-port macros beside the corridor, as in release
# 2.0 (flow/arrangement_rows.tcl). The 512x64 macros stand 72.56 um taller
# than the 256x64, and a stack of four no longer fits the height.
set macro_arrangement rows
set macro_script macro_rows
set north_gap 80.16 ;# between the macros of a north row, 167 sites
set west_channel 20.16 ;# between the west core edge and the north rows, 42 sites, one halo

# PLACEMENT
set history_write_spread {600 75} ;# um wide about the inner row's gap, and deep below the inner row

# CLOCK TREE AND REPAIR
set layout_threads 8
set remove_buffer_chains 1
