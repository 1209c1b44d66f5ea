# Ends within 5% of the period, with their time split into logic, buffers
# and wire.
report_failing_paths -format tsv -slack_max [expr {0.05 * [get_property [get_clocks clk] period]}] \
  -file $report_dir/${stage}_failing.tsv

# Congestion by the router's own check, while the nets are not yet routed.
if {$parasitics ne "none"} {
  check_routability -report_file $report_dir/${stage}_congestion.rpt
}
