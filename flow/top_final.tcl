source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_db $build_dir/5_4_sram_hold.odb

# HAND-OFF FILES
# The tile's own layout goes in whole. The SRAM macros have an abstract only,
# so they stay empty cells in the GDS.
set cell_layouts {}
foreach vt $cell_flavours {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cell_layouts $tile_dir/final.gds
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set gds_tech $platform/KLayout/asap7.lyt
set gds_file $build_dir/final.gds
set gds_allow_empty {^fakeram}
source $::env(PNR_HOOKS)/write_gds.tcl
