# INPUTS
foreach name {CLASS_LEVEL CLASS_CORNER CLASS_SDC CLASS_OUT TOP_NETLIST TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set level_sdc $::env(CLASS_SDC)
set out_file $::env(CLASS_OUT)
set level_netlist $::env(TOP_NETLIST)
set level_spef $::env(TOP_SPEF)
set slack_limit [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0.0}]
if {$level ni {tile top flat}} {
  error "CLASS_LEVEL must be tile, top or flat, not $level"
}
set files [list $level_sdc $level_netlist $level_spef]
if {$level eq "flat"} {
  lappend files $::env(TILE_NETLIST) $::env(TILE_SPEF)
}
if {$level eq "top"} {
  lappend files $::env(TILE_LIB)
}
foreach file $files {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set_thread_count $::env(THREADS)

source flow/settings/tile.tcl
set tile_flavours $cell_flavours
source flow/settings/top.tcl
set cell_flavours [lsort -unique [concat $cell_flavours $tile_flavours]]

# LIBERTY
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $cell_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      error "no $group library for ${vt}VT at $corner"
    }
    read_liberty [lindex $matches 0]
  }
}
if {$level ne "tile"} {
  foreach macro $sram_macros {
    read_liberty $lib_dir/$macro.lib
  }
}
if {$level eq "top"} {
  read_liberty $::env(TILE_LIB)
}

# NETLISTS AND PARASITICS
set tile_clock_loads {}
if {$level eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $level_netlist
  link_design banjul_det
  set tile_names [lmap tile [get_cells -filter "ref_name == $tile_master" *] { get_full_name $tile }]
  read_spef $level_spef
  foreach name $tile_names {
    read_spef -path $name $::env(TILE_SPEF)
  }
  # The port budgets count from the top's own registers, as in flat timing.
  foreach name $tile_names {
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk]] {
      set inner [string range [get_full_name $pin] [string length $name/] end]
      if {[string first $name/ [get_full_name $pin]] == 0 && [string first / $inner] > 0
          && [get_property $pin direction] eq "input"} {
        lappend tile_clock_loads $pin
      }
    }
  }
  set_disable_timing $tile_clock_loads
} else {
  read_verilog $level_netlist
  link_design [expr {$level eq "tile" ? "banjul_tile" : "banjul_det"}]
  read_spef $level_spef
}

set ::clock_tree_built 1
read_sdc $level_sdc
if {[llength $tile_clock_loads]} {
  unset_disable_timing $tile_clock_loads
}
set_propagated_clock [all_clocks]
read_spef $level_spef

# ENDPOINTS
# One line for each endpoint whose worst path has less slack than the limit:
# check, slack in ps, startpoint and endpoint.
set out [open $out_file.new w]
puts $out "# written by scripts/path_classes.tcl: level $level, corner $corner, sdc $level_sdc, slack below $slack_limit ps"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%s %.2f %s %s" $check $slack $start $end]
  }
}
close $out
file rename -force $out_file.new $out_file
