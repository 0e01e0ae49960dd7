source flow/settings.tcl
set results $::env(RESULTS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_kit/lef/$master.lef
}
read_def $results/placed.def

# VIEW
# cells, macros, pins on Metal3 and Metal4, and the TopMetal1 straps; at 2.4 um
# a pixel the cells are still drawn
save_image -resolution 2.4 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE)
