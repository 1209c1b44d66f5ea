# INPUTS
foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set report $::env(FLAT_REPORT)
foreach file [list $top_spef $tile_spef $top_netlist $tile_netlist $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set_thread_count $::env(THREADS)
set started [clock seconds]

source flow/settings/tile.tcl
set tile_flavours $cell_flavours
source flow/settings/top.tcl
set cell_flavours [lsort -unique [concat $cell_flavours $tile_flavours]]

file mkdir [file dirname $report]
set out [open $report.new w]
puts $out "# written by scripts/flat_timing.tcl"
proc section {name text} {
  puts $::out "=== $name"
  puts -nonewline $::out $text
  if {$text ne "" && [string index $text end] ne "\n"} {
    puts $::out ""
  }
  flush $::out
}
section session "corner $corner\nmode $mode\nsdc $sdc\ntop_netlist $top_netlist\ntop_spef $top_spef\ntile_netlist $tile_netlist\ntile_spef $tile_spef\n"

# LIBERTY
# Liberty alone, no LEF, so that the design links with its tile module kept
# as a level of hierarchy and each copy can take its own parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt $cell_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      error "no $group library for ${vt}VT at $corner"
    }
    lappend libraries [lindex $matches 0]
  }
}
# The SRAM views exist at the typical corner only, so every corner reads the
# same file and the SRAM arcs are estimates.
foreach macro $sram_macros {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
section liberty "[join $libraries \n]\nsram_view typical\n"

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $design

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] == 0} {
  error "no instance of $tile_master in $design"
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
section netlist "tile_instances [llength $tiles]\n[join $tile_names \n]\nleaf_cells $leaf_cells\n"

# PARASITICS
proc read_parasitics {top_spef tile_spef tile_names} {
  read_spef $top_spef
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }
}
read_parasitics $top_spef $tile_spef $tile_names

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where every tile is a macro. The clock
# into each tile is cut while the constraints are read, so that the tiles'
# registers stay out of that mean, and joined again afterwards.
set tile_clock_loads {}
foreach name $tile_names {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name/clk]] {
    set inner [string range [get_full_name $pin] [string length $name/] end]
    if {[string first $name/ [get_full_name $pin]] == 0 && [string first / $inner] > 0
        && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "no clock load inside $name"
  }
  lappend tile_clock_loads {*}$loads
}
set_disable_timing $tile_clock_loads

# The top's SPEF is read once more afterwards, because a load set after the
# parasitics is not timed until they are read again.
set ::clock_tree_built 1
read_sdc $sdc
unset_disable_timing $tile_clock_loads
set_propagated_clock [all_clocks]
read_spef $top_spef

# Output pins with no net, or whose net has no load, count as unannotated
# drivers. They are told apart from loaded nets that the files missed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set unloaded 0
set summary {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "Found *" $name]} {
    lappend summary $name
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    incr loaded
    lappend summary "unannotated $name"
  }
}
lappend summary "unannotated_loaded $loaded" "unannotated_unloaded $unloaded"
section parasitics "top $top_spef\n[join [lmap name $tile_names { list $name $tile_spef }] \n]\n[join $summary \n]\n"

with_output_to_variable units { report_units }
set_disable_timing $tile_clock_loads
lassign [at_mean_arrival clk] -> clock_name -> reference
set mean_arrival [mean_clock_arrival clk]
unset_disable_timing $tile_clock_loads
section reference "clock $clock_name\nreference_pin [get_full_name $reference]\nmean_arrival $mean_arrival\ntile_clock_loads [llength $tile_clock_loads]\n$units"

# SLACK
foreach side {max min} {
  with_output_to_variable worst($side) { report_worst_slack -$side -digits 2 }
  with_output_to_variable total($side) { report_tns -$side -digits 2 }
}
with_output_to_variable violators_setup { report_check_types -max_delay -violators -format end -digits 2 }
with_output_to_variable violators_hold { report_check_types -min_delay -violators -format end -digits 2 }
section slack "setup $worst(max)hold $worst(min)setup_tns $total(max)hold_tns $total(min)"
section setup_violators $violators_setup
section hold_violators $violators_hold

# CONSTRAINT GAPS
# The unconstrained endpoints are counted from check_setup, since the
# router's report_checks -unconstrained lists only the constrained groups.
with_output_to_variable gaps { check_setup -verbose }
section check_setup $gaps

# WORST PATHS
set path_fields {slew cap fanout input_pins}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields $path_fields -digits 2
}
section setup_paths $paths
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields $path_fields -digits 2
}
section hold_paths $paths

# TILE BOUNDARY
# Every tile port is registered inside the tile, so a path through an input
# pin of a copy ends in it and one through an output pin starts in it.
set boundary_in {}
set boundary_out {}
foreach tile $tiles name $tile_names {
  set data_pins($name) {}
  foreach pin [get_pins -of_objects $tile] {
    if {[get_full_name $pin] eq "$name/clk"} {
      continue
    }
    lappend data_pins($name) $pin
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}
foreach {label pins} [list into $boundary_in out_of $boundary_out] {
  foreach {side delay} {setup max hold min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack -fields $path_fields -digits 2
    }
    section crossing_${label}_$side $paths
  }
}

# ENDPOINTS OUTSIDE AND INSIDE THE TILES
# The clock gates' enables are checked too, though no register owns them.
set top_ends [all_outputs]
set tile_ends {}
set gate_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $gate_pins] {
  if {[get_property $pin is_clock]} {
    continue
  }
  if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}
foreach {label pins} [list top $top_ends tile $tile_ends] {
  foreach {side delay} {setup max hold min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack -digits 2
    }
    section ends_${label}_$side $paths
  }
}

with_output_to_variable latency { report_clock_latency -digits 2 }
section clock_latency $latency

# PER TILE
foreach name $tile_names {
  foreach {side delay} {setup max hold min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -through $data_pins($name) -group_path_count 1 -format end -digits 2
    }
    section "tile_$side $name" $paths
  }
}

section end "seconds [expr {[clock seconds] - $started}]\n"
close $out
file rename -force $report.new $report
