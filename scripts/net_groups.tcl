# INPUTS
foreach name {NET_GROUPS_DB NET_GROUPS_PARASITICS NET_GROUPS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(NET_GROUPS_DB)
set parasitics $::env(NET_GROUPS_PARASITICS)
set report $::env(NET_GROUPS_REPORT)
set corner SS

source flow/settings/top.tcl
foreach file [list $database $sdc_func $tile_dir/$tile_master.lef $tile_dir/${tile_master}_ss.lib] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$parasitics ni {placement wire_rc rules} && ![file readable $parasitics]} {
  error "cannot read $parasitics"
}
source flow/read_kit.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_ss.lib
read_db $database

file mkdir [file dirname $report]
set out [open $report.new w]
puts $out "# written by scripts/net_groups.tcl"
puts $out "database $database"
puts $out "parasitics $parasitics"
puts $out "corner $corner"

# PARASITICS
# Placement estimates are set up as the placement stage sets them: the kit's
# wire values, the stage's routing layers, the long nets on the upper layers
# (picked again on this layout, where repair has cut some of them) and ideal
# clocks. "rules" reads the extraction rules first, as the clock tree stage
# does; "wire_rc" leaves the long nets out.
if {$parasitics in {placement wire_rc rules}} {
  read_sdc $sdc_func
  source $platform/setRC.tcl
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  if {$parasitics ne "wire_rc"} {
    source flow/long_nets.tcl
    puts $out "long_nets [llength $long_nets]"
  }
  if {$parasitics eq "rules"} {
    source $::env(PNR_HOOKS)/estimates.tcl
  }
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
  puts $out "estimate_ohm_per_um [expr {[est::wire_signal_resistance $scene] * 1e-6}]"
  puts $out "estimate_farad_per_um [expr {[est::wire_signal_capacitance $scene] * 1e-6}]"
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  read_spef $parasitics
}
report_units

# ENDPOINTS
# Setup slack in ps at every pin with a setup check: register data pins and
# the inputs of the SRAMs and tiles. The groups are sorted out afterwards.
set time_scale [expr {1e-12 / [sta::unit_scale time]}]
set pins [all_registers -data_pins]
set written 0
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts $out "endpoint [get_full_name $pin] none"
  } else {
    puts $out [format "endpoint %s %.2f" [get_full_name $pin] [expr {$slack / $time_scale}]]
  }
  incr written
}
puts $out "endpoints $written"
puts $out "worst [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "seconds [expr {[clock seconds] - $started}]"
close $out
file rename -force $report.new $report
