source flow/settings/tile.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/5_3_eco.odb

# HAND-OFF FILES
set cell_layouts {}
foreach vt $cell_flavours {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set gds_tech $platform/KLayout/asap7.lyt
set gds_file $build_dir/final.gds
source $::env(PNR_HOOKS)/write_gds.tcl
