# Worst slack at each corner, limit violations and router DRC markers of the
# database as it stands, with the DRC report left in FILE.
proc measure_layout {corners drc_file} {
  set figures {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]

  # Markers as the router counts them. Fixed shapes against each other, such
  # as the top's mesh against an obstruction, are left to sign-off's DRC.
  drt::check_drc -output_file $drc_file -fixed_pairs off
  set handle [open $drc_file]
  dict set figures drc [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $figures
}
