# STAGE TIMING
set report_dir $build_dir/reports
file mkdir $report_dir
file delete -force $report_dir/${stage}_loops.rpt
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics ne "none"} {
  estimate_parasitics $parasitics
}
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} \
  -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/${stage}_hold.rpt

# Recursion loops: each array's metric registers back to themselves.
if {[info exists loop_arrays]} {
  foreach array $loop_arrays {
    set metrics [get_cells -quiet "$array.state_metrics*"]
    if {[llength $metrics] == 0} {
      error "no metric registers found for $array"
    }
    report_checks -path_delay max -from $metrics -to $metrics -fields {slew cap fanout input_pins} -digits 1 \
      >> $report_dir/${stage}_loops.rpt
  }
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

# VT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILL|DECAP)} $master]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match "*_SL" $master]} {
    incr slvt
  }
}
puts [format "vt share: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# FAILING PATHS AND CONGESTION
source $::env(PNR_HOOKS)/stage_reports.tcl
