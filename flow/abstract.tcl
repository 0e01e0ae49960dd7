source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $threads

read_db $results/final.odb

# ABSTRACT
# pins, obstructions of the used layers and the supply pins, for the chip's router
write_abstract_lef $results/views/$top_module.lef
