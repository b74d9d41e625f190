# sws_solver functional mode

# Clock
create_clock -name clk -period 7.5 [get_ports clk]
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
# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports {rst_n w_valid w_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West link
set_input_delay {*}$outside -max 3.4 [get_ports {w_valid w_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {w_valid w_data[*]}]
set_output_delay {*}$outside -max 3.4 [get_ports w_ready]
set_output_delay {*}$outside -min 0.0 [get_ports w_ready]

# East link
set_output_delay {*}$outside -max 3.0 [get_ports {e_valid e_last e_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {e_valid e_last e_data[*]}]

# Reset, status and scan ports
set_input_delay {*}$outside -max 3.4 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {sts_err sts_code[*] scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_err sts_code[*] scan_out[*]}]

# Segment loop
set loop_registers {}
foreach register [all_registers -edge_triggered -cells] {
  if {[string match u_seg.u_core.* [get_full_name $register]]} {
    lappend loop_registers $register
  }
}
group_path -name segment_loop -to $loop_registers
