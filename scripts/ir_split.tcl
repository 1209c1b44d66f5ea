# INPUTS
foreach name {IR_SPLIT_DB IR_SPLIT_SETTINGS IR_SPLIT_NET IR_SPLIT_DECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set net_name $::env(IR_SPLIT_NET)
set settings $::env(IR_SPLIT_SETTINGS)
foreach file [list $settings $::env(IR_SPLIT_DB)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# SIGN-OFF SETTINGS
# The IR check's own session states the supply, the instance powers, the
# layer resistances and the feed points. Only those four lines are taken.
namespace eval ::so {}
set handle [open $settings]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(volts|watts|ohms|sources) } $line]} {
    eval $line
  }
}
close $handle
foreach name {volts watts ohms sources} {
  if {![info exists ::so::$name]} {
    error "$settings sets no $name"
  }
}

# LAYOUT
read_db $::env(IR_SPLIT_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $::env(IR_SPLIT_DB)"
}

foreach {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
set power [dict create {*}$::so::watts]
set applied 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr applied
  }
}
if {$applied != [dict size $power]} {
  error "[expr {[dict size $power] - $applied}] instances with power are not in the layout"
}

# FEED POINTS
# The solver feeds a net at all of its pins, so the M9 pins become plain
# wires and one new pin holds the sign-off's feed points.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# DECK
file mkdir [file dirname $::env(IR_SPLIT_DECK)]
analyze_power_grid -net $net_name
write_pg_spice -net $net_name $::env(IR_SPLIT_DECK)
