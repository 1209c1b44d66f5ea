# INPUTS
foreach name {LOOP_NOTE_DB LOOP_NOTE_SPEF LOOP_NOTE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(LOOP_NOTE_DB)
set spef $::env(LOOP_NOTE_SPEF)
set report $::env(LOOP_NOTE_REPORT)
set corner SS

source flow/settings/tile.tcl
foreach file [list $spef $database $sdc_func] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {![info exists loop_arrays] || [llength $loop_arrays] == 0} {
  error "no loop arrays in the tile's settings"
}
source flow/read_kit.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

file mkdir [file dirname $report]
set out [open $report.new w]
puts $out "# written by scripts/loop_note.tcl"
proc section {name text} {
  puts $::out "=== $name"
  puts -nonewline $::out $text
  if {$text ne "" && [string index $text end] ne "\n"} {
    puts $::out ""
  }
  flush $::out
}
# The report's text, in the caller's scope. An error in the command stops the
# session instead of leaving an empty text.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}
proc stamp {file} {
  clock format [file mtime $file] -format {%Y-%m-%dT%H:%M:%S}
}

# LAYOUT
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef

set libraries [lmap library [get_libs *] { get_property $library filename }]
set session [list \
  "run_time [clock format $started -format {%Y-%m-%dT%H:%M:%S}]" \
  "design [$block getName]" \
  "database $database" \
  "database_time [stamp $database]" \
  "spef $spef" \
  "spef_time [stamp $spef]" \
  "sdc $sdc_func" \
  "corner $corner" \
  "arrays [join $loop_arrays]"]
foreach library $libraries {
  lappend session "liberty $library"
}
section session "[join $session \n]\n"

section units [capture { report_units }]

# Drivers that the SPEF leaves out, each listed by its pin.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}
section annotation $annotation

# LOOPS
# Each array's metric registers back to their own D pins. The nets are
# listed in the order of the path, one for every driving pin on it.
set path_fields {cap fanout input_pins net}
foreach array $loop_arrays {
  set clock_pins [get_pins -quiet $array.state_metrics*/CLK]
  set data_pins [get_pins -quiet $array.state_metrics*/D]
  if {[llength $clock_pins] == 0 || [llength $data_pins] == 0} {
    error "no metric registers found for $array"
  }
  section "registers $array" "clock_pins [llength $clock_pins]\ndata_pins [llength $data_pins]\n"

  set ends [find_timing_paths -path_delay max -from $clock_pins -to $data_pins -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from the metric registers of $array back to them"
  }
  set drivers {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  set names [lmap pin $drivers { get_full_name [get_nets -of_objects $pin] }]

  # A later search frees the paths found above, so they are read first.
  set path [capture {
    report_checks -path_delay max -from $clock_pins -to $data_pins -group_path_count 1 -fields $path_fields -digits 3
  }]
  section "path $array" $path

  # Routed lengths, every branch of each net counted.
  set lengths_file $report.lengths
  file delete $lengths_file
  report_wire_length -net $names -detailed_route -file $lengths_file
  set lengths {}
  set handle [open $lengths_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^drt: (\S+) (\S+) } $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $handle
  file delete $lengths_file

  set scene [sta::cmd_scene]
  set nets {}
  foreach pin $drivers name $names {
    if {![dict exists $lengths $name]} {
      error "no routed length for net $name"
    }
    set net [get_nets -of_objects $pin]
    set annotated [expr {[dict exists $unannotated [get_full_name $pin]] ? "no" : "yes"}]
    set wire_cap [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    set pin_cap [sta::capacitance_sta_ui [$net pin_capacitance $scene max]]
    lappend nets [format "net %s %s %.4f %.4f %.3f %s" $name [get_full_name $pin] $wire_cap $pin_cap \
      [dict get $lengths $name] $annotated]
  }
  section "nets $array" "[join $nets \n]\n"
}

section end "seconds [expr {[clock seconds] - $started}]\n"
close $out
file rename -force $report.new $report
