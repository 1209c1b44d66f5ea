set level $::env(CLOCK_TREE_LEVEL)
set corner $::env(CLOCK_TREE_CORNER)
set database $::env(CLOCK_TREE_DB)
set report_file $::env(CLOCK_TREE_REPORT)

source flow/settings/$level.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

if {![file exists $database]} {
  error "no database $database"
}
if {[info exists tile_master]} {
  set tile_view $tile_dir/${tile_master}_[string tolower $corner].lib
  read_lef $tile_dir/$tile_master.lef
  read_liberty $tile_view
}
read_db $database

# CONSTRAINTS
# Every set_max_transition of the SDC is noted, so that a limit on the clock
# network (a clock without -data_path, or the whole design) is seen.
set clock_slew_limits {}
proc note_slew_limit {command operation} {
  set words [lrange $command 1 end]
  set flags [lsearch -all -inline -glob $words -*]
  set values [lsearch -all -inline -not -glob $words -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set slew [lindex $values 0]
  foreach object [concat {*}[lrange $values 1 end]] {
    if {[lsearch -exact [all_clocks] $object] >= 0 || $object eq [current_design]} {
      lappend ::clock_slew_limits $slew
    }
  }
}
trace add execution set_max_transition enter note_slew_limit

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $report_file w]
puts $report "clock_tree 1"
puts $report "level $design"
puts $report "corner $corner"
puts $report "database $database"
puts $report "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $report "sdc $sdc_func"
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] [get_property $clock period]"
}
puts $report "parasitics extracted"
puts $report "setting cts_max_skew $cts_max_skew"
foreach name {cts_insertion_target_ss cts_insertion_target_ff sram_lead_min sram_lead_max tile_lead_min_ss
  tile_lead_max_ss tile_lead_min_ff tile_lead_max_ff register_clock_slew_max} {
  if {[info exists $name]} {
    puts $report "setting $name [set $name]"
  }
}
if {[llength $clock_slew_limits]} {
  puts $report "clock_slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]"
} else {
  puts $report "clock_slew_limit none"
}

# TILE TREE
# The earliest and latest tree paths of the tile's view against the slew at
# its clock pin, so that the judge can place the tile's registers.
if {[info exists tile_master]} {
  set file [open $tile_view]
  set text [read $file]
  close $file
  puts $report "tile_view $tile_view"
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "no ${kind}_clock_tree_path in $tile_view"
    }
    set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} {
      error "template $template of $tile_view has no transition index"
    }
    puts $report "tile_tree ${kind}_index [string map {{ } {}} $index]"
    puts $report "tile_tree $kind [string map {{ } {}} $values]"
  }
}

# Each section states its count, so that a cut report does not parse.
proc write_arrivals {report name pins} {
  puts $report "section $name [llength $pins]"
  foreach pin $pins {
    puts $report [format "arrival %s %.3f %.3f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  puts $report "end $name"
}

# SINKS
set registers {}
set srams {}
set tiles {}
set register_cells {}
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $sram_macros} {
    lappend srams $pin
  } elseif {[info exists tile_master] && $master eq $tile_master} {
    lappend tiles $pin
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    error "clock pin [get_full_name $pin] of macro $master is neither an SRAM nor a tile"
  } else {
    lappend registers $pin
    dict set register_cells [get_full_name $cell] $pin
  }
}
set falling 0
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
  incr falling
}
puts $report "falling_edge_sinks $falling"

set gates {}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1"] {
  lappend gates {*}[get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
}

write_arrivals $report registers $registers
write_arrivals $report clock_gates $gates
write_arrivals $report srams $srams
write_arrivals $report tiles $tiles

# PORT REGISTERS
# At the top the stream ports; in the tile every port that the spine or a
# memory interface drives or takes.
if {[info exists tile_master]} {
  set port_inputs [get_ports -filter "direction == input" {in_* out_*}]
  set port_outputs [get_ports -filter "direction == output" {in_* out_*}]
} else {
  set port_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
  set port_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
}
set members {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_cells $name]} {
    dict set members [get_full_name [dict get $register_cells $name]] 1
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_cells $name]} {
    dict set members [get_full_name [dict get $register_cells $name]] 1
  }
}
puts $report "section port_registers [dict size $members]"
foreach name [lsort [dict keys $members]] {
  puts $report "member $name"
}
puts $report "end port_registers"

# TILE NEIGHBOURS
# The top's registers in the fan-in of each tile's functional inputs and the
# fan-out of its functional outputs, scan and clock aside.
set facing {}
foreach tile_pin $tiles {
  set cell [get_cells -of_objects $tile_pin]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_name [get_property $pin liberty_port]]
    if {$port eq $tile_clock_pin || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]
  foreach pin $found {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_cells $name]} {
      dict set facing "[get_full_name $tile_pin] [get_full_name [dict get $register_cells $name]]" 1
    }
  }
}
puts $report "section facing [dict size $facing]"
foreach pair [lsort [dict keys $facing]] {
  puts $report "facing $pair"
}
puts $report "end facing"

# SRAM WRITERS
# The registers in the fan-in of each SRAM's inputs, its clock aside.
set writers {}
foreach clock_pin $srams {
  set cell [get_cells -of_objects $clock_pin]
  set inputs [delete_from_list [get_pins -of_objects $cell -filter "direction == input"] $clock_pin]
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_cells $name]} {
      dict set writers "[get_full_name $clock_pin] [get_full_name [dict get $register_cells $name]]" 1
    }
  }
}
puts $report "section writers [dict size $writers]"
foreach pair [lsort [dict keys $writers]] {
  puts $report "writer $pair"
}
puts $report "end writers"

# CLOCK NETWORK SLEW
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
set network {}
foreach pin [get_fanout -from $sources] {
  if {![get_property $pin is_port]} {
    lappend network $pin
  }
}
puts $report "section slew [llength $network]"
foreach pin $network {
  puts $report [format "slew %s %.3f %.3f" [get_full_name $pin] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
puts $report "end slew"

puts $report "done"
close $report
