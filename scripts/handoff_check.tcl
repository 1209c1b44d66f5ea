# INPUTS
foreach name {HANDOFF_SESSION HANDOFF_VIEW HANDOFF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set kind $::env(HANDOFF_SESSION)
set view $::env(HANDOFF_VIEW)
set report $::env(HANDOFF_REPORT)
if {![file readable $view]} {
  error "cannot read $view"
}
set_thread_count $::env(THREADS)

file mkdir [file dirname $report]
set out [open $report.new w]
puts $out "# written by scripts/handoff_check.tcl"
proc section {name} {
  puts $::out "=== $name"
  flush $::out
}
proc line {text} {
  puts $::out $text
}
proc microns {value} {
  format %.4f [expr {$value / double($::dbu)}]
}
section session
line "kind $kind"
line "view $view"

# LIBERTY
# The file alone, as a library of one macro.
proc liberty_session {view} {
  read_liberty $view
  set libraries [get_libs *]
  section library
  line "libraries [llength $libraries]"
  foreach library $libraries {
    line "library [get_name $library]"
  }
  set cells [get_lib_cells */*]
  line "cells [llength $cells]"
  foreach cell $cells {
    line "cell [get_name $cell]"
  }
  if {[llength $cells] != 1} {
    error "[llength $cells] cells in $view"
  }
  set cell [lindex $cells 0]

  section pins
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set use [expr {[get_property $pin is_clock] ? "clock" : "data"}]
    line "pin [get_name $pin] [get_property $pin direction] $use"
  }

  # Roles may hold spaces, so each arc puts its role last.
  section arcs
  foreach arc_set [$cell timing_arc_sets] {
    set condition [expr {[$arc_set sdf_cond] eq "" ? "-" : "cond"}]
    line "arc [[$arc_set from] name] [[$arc_set to] name] $condition [$arc_set role]"
  }
}

# LEF
# The technology and the hand-off LEF, without the cells.
proc lef_session {view} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $view
  set database [ord::get_db]
  set ::dbu [[$database getTech] getDbUnitsPerMicron]
  set masters {}
  foreach library [$database getLibs] {
    foreach master [$library getMasters] {
      lappend masters $master
    }
  }
  if {[llength $masters] != 1} {
    error "[llength $masters] macros in $view"
  }
  set master [lindex $masters 0]

  section macro
  line "name [$master getName]"
  line "class [$master getType]"
  line "size [microns [$master getWidth]] [microns [$master getHeight]]"

  section pins
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    line "pin $name [$terminal getIoType] [$terminal getSigType]"
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        line "shape $name [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
          [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
  }

  section obstructions
  foreach box [$master getObstructions] {
    line "obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
      [microns [$box xMax]] [microns [$box yMax]]"
  }
}

# NETLIST
# Linked against the kit at SS, the SRAM views and the tile's own views. A
# failed link is reported, not raised, so that the judge can name it.
proc netlist_session {view} {
  source flow/settings/top.tcl
  set corner SS
  source flow/read_kit.tcl
  foreach file [list $tile_dir/$tile_master.lef $tile_dir/${tile_master}_ss.lib] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_lef $tile_dir/$tile_master.lef
  read_liberty $tile_dir/${tile_master}_ss.lib
  read_verilog $view

  section link
  if {[catch {link_design $design} message]} {
    line "status 1"
    line "message [string map {\n { }} $message]"
    return
  }
  line "status 0"

  section ports
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    line "port [$port getName] [$port getIoType]"
  }

  # Physical cells (fill, decap, taps) have no Liberty and no signal pin.
  section masters
  set counts {}
  foreach instance [$block getInsts] {
    dict incr counts [[$instance getMaster] getName]
  }
  set timed {}
  foreach cell [get_lib_cells */*] {
    dict set timed [get_name $cell] 1
  }
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    set liberty [expr {[dict exists $timed $name] ? "liberty" : "none"}]
    line "master $name [$master getType] $count $liberty $signals"
  }
  line "instances [llength [$block getInsts]]"
}

switch -- $kind {
  liberty { liberty_session $view }
  lef { lef_session $view }
  netlist { netlist_session $view }
  default { error "unknown session $kind" }
}

section end
close $out
file rename -force $report.new $report
