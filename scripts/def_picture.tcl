# Picture of a placed or routed DEF, cells and macros without wires, for the
# run records: openroad -no_init -exit scripts/def_picture.tcl with DEF,
# PICTURE and SCALE (um a pixel) in the environment, under
# QT_QPA_PLATFORM=offscreen; scripts/shrink_png.py then makes it small.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
}
read_def $::env(DEF)
save_image -resolution $::env(SCALE) $::env(PICTURE)
