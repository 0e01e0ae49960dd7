source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set_thread_count $layout_threads

read_db $results/fill.odb

# PARASITICS
# from the filled layout, so that every wire carries the fill beside it, with
# the LEF's via cut resistances; the platform's rules give one nominal set,
# which each corner scales
extract_with_lef_cuts $platform/lef/sg13g2_tech.lef $platform/rcx_patterns.rules
write_spef $results/final.spef

# OUTLINE
source scripts/outline.tcl
file delete $results/outline.txt
measure_outline $results/outline.txt
