# Functional mode of kaweah_rbn at 120 MHz

source /opt/signoff/sdc.tcl

# The flow sets clock_tree_built once the tree exists and then sources this file again, so that the
# port delays count from the mean register clock arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
}

# Clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in functional operation, so the scan muxes, the clock gates' test
# enable and the macro enable gating are timed in their functional state only.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports {rst_n vf_valid vf_tag vf_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.040 [get_ports {bp_valid bp_first bp_sample[*]}]
set_load 0.010 [get_ports {st_error[*] st_ring_count[*] scan_out[*]}]

set outside [at_mean_arrival clk]

# View-fetch unit, reset and scan inputs on the west edge
set_input_delay {*}$outside -max 3.3 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# Backprojector on the east edge
set_output_delay {*}$outside -max 3.8 [get_ports {bp_valid bp_first bp_sample[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bp_valid bp_first bp_sample[*]}]

# Status and scan outputs
set_output_delay {*}$outside -max 3.8 [get_ports {st_error[*] st_ring_count[*] scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {st_error[*] st_ring_count[*] scan_out[*]}]
