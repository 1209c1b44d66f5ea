# PINS FROM THE RECORDED TABLE
# Both levels keep the pins of release 1.1 shape for shape, so that a later
# release drops in for an earlier one. The pin placer places them anew for
# each netlist (191 of the top's pins and 361 of the tile's moved in run
# make-signoff-16), so every signal pin is put back where the table of the
# hand-off check has it, after the placer has run.
proc place_pins_from_table {table} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  set placed {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "size"} {
      continue
    }
    if {[llength $line] != 8} {
      error "pin table $table: cannot read '$line'"
    }
    lassign $line name direction use layer_name x0 y0 x1 y1
    if {$use ne "SIGNAL"} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table $table names $name, which the design lacks"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin table $table: no layer $layer_name"
    }
    if {$name ni $placed} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      lappend placed $name
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pin table $table lacks [llength $missing] pins, such as [lindex $missing 0]"
  }
  puts "pins: [llength $placed] placed from $table"
}
