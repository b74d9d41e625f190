# Placement stage: repair, legalize and repair timing at both corners
source [file join [file dirname [info script]] common.tcl]
load_stage 4_gpl
global_connect
set_dont_use $repair_dont_use
source $::env(FLOW_BLOCK_DIR)/clock.tcl
model_sram_clock_advance
isolate_macro_inputs sg13g2_buf_2
build_reset_tree $reset_port $reset_tree_fanout $reset_tree_buffers
isolate_port_registers sg13g2_buf_2 $port_register_inputs
estimate_parasitics -placement

# Repair slew, capacitance, fanout and tie cells
with_scan_enable_free {
  repair_design -max_wire_length $repair_max_wire_um -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup and hold with the slow and fast corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_hold

# Repair what timing repair left over the slew and capacitance limits
estimate_parasitics -placement
with_scan_enable_free {
  repair_design -max_wire_length $repair_max_wire_um -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_place
report_groups 5_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place.electrical.txt
save_stage 5_place 1
write_verilog $out_dir/5_place.v
