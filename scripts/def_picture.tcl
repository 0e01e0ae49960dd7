# Picture of a placed or routed DEF, cells and macros without wires, for the
# run records: openroad -no_init -exit scripts/def_picture.tcl with DEF,
# PICTURE and SCALE (um a pixel) in the environment, and CONFIG for a
# derivative, under QT_QPA_PLATFORM=offscreen; scripts/shrink_png.py then
# makes it small.
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_kit/lef/$master.lef
}
read_def $::env(DEF)
save_image -resolution $::env(SCALE) $::env(PICTURE)
