# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}

# LIBERTY
# One corner unless the stage asks for several (clock tree and later, where
# hold is repaired at the fast corner too).
proc read_corner_libraries {lib_dir cell_flavours sram_macros corner args} {
  foreach vt $cell_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
      if {[llength $matches] == 0} {
        error "no $group library for ${vt}VT at $corner"
      }
      read_liberty {*}$args [lindex $matches 0]
    }
  }
  # The SRAM views exist at the typical corner only, so every corner reads the same file.
  foreach macro $sram_macros {
    read_liberty {*}$args $lib_dir/$macro.lib
  }
}

if {[info exists corners]} {
  define_corners {*}$corners
  foreach each $corners {
    read_corner_libraries $lib_dir $cell_flavours $sram_macros $each -corner $each
  }
} else {
  read_corner_libraries $lib_dir $cell_flavours $sram_macros $corner
}
