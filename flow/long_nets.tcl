set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set long_nets {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin_box [$bterm getBBox]
    lappend xs [$pin_box xMin]
    lappend ys [$pin_box yMin]
  }
  set pins [llength $xs]
  if {$pins < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $long_net_length * $dbu} {
    lappend long_nets [$net getName]
  }
}
source $::env(PNR_HOOKS)/net_layers.tcl

# Routed wire on M6 and M7 has about half the resistance per um of the kit's
# average for signals, and the kit's table gives these two layers less than
# was extracted, so they are estimated at the routed figures. M5 keeps the
# kit's value, which is near its own extraction.
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -resistance [lindex $upper_layer_rc 0] -capacitance [lindex $upper_layer_rc 1]
}
