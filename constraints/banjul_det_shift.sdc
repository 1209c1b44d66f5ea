# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
# Views of the top are written without the driving cells, so the clock port's
# driver is not counted into every arc.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# The LLR stream's load is on its outputs; out_ready is an input.
set_load 20 [get_ports -filter "direction == output" out_*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INPUT STREAM
# In shift mode the tester drives and strobes every port at 30% of the period.
set tester_budget [expr {0.30 * $period}]
set stream_inputs [get_ports -filter "direction == input" in_*]
set stream_outputs [get_ports -filter "direction == output" in_*]
set_input_delay {*}$outside -max $tester_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $tester_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# OUTPUT STREAM
set llr_inputs [get_ports -filter "direction == input" out_*]
set llr_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$outside -max $tester_budget $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max $tester_budget $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# SCAN
set_input_delay {*}$outside -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
set reset_pins [get_pins {*u_reset_sync.u_first/RESETN *u_reset_sync.u_second/SETN}]
# rst_n is asynchronous and only enters the synchronizer's clear and set pins,
# which take care of metastability. The bound keeps the route from the pin to
# both stages within one period, so that they see the release together.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
# The release has no clock to hold against, and the bound above keeps setup.
set_false_path -hold -from [get_ports rst_n] -to $reset_pins
