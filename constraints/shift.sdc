# sws_solver scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Reset stays released during shift, so no flip-flop is cleared mid-chain.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set data_inputs [get_ports {rst_n w_valid w_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival, half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * 40.0}]
set inputs [get_ports {rst_n w_valid w_data[*] scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
