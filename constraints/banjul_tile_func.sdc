# CLOCK
# The grade's period in ps comes from the sign-off mode's variables, or
# from the flow.
set period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: the scan muxes and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
# Every port faces a spine or memory-interface register of the top in the
# channel beside the tile, behind about 10 um of wire and a buffer or two.
# Views for the top are written without the driving cells, so the clock
# port's driver is not counted into every arc.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE AND MEMORY INTERFACE
set functional_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
set functional_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max 160 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 100 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# SCAN
# The scan ports keep the tester's 30% of the period in every mode.
set scan_budget [expr {0.30 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
