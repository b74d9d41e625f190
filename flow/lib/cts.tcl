# Clock tree stage
source [file join [file dirname [info script]] common.tcl]
load_stage 5_place
set_dont_use $repair_dont_use
source $::env(FLOW_BLOCK_DIR)/clock.tcl

# Split large clock gates into local copies, and buffer their enables
clone_clock_gates sg13g2_slgcp_1 $gate_max_sinks
detailed_placement
estimate_parasitics -placement
with_scan_enable_free {
  repair_design -max_wire_length $repair_max_wire_um -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
detailed_placement

# Build the register tree without the SRAMs, then clock the SRAMs early
detach_sram_clocks
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_sram_clocks
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Judge the way round u_vec from legal positions: the tree builder puts some buffers over
# the macro, and legalization moves them to one side of it
if {[buffer_inner_macro_clock_nets [dict get $macro_rows inner] [lindex $tree_buffers 0] $inner_macro_max_detour]} {
  detailed_placement
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3 > $report_dir/6_cts.skew.txt
report_clock_latency -digits 3 >> $report_dir/6_cts.skew.txt

# Repair setup and hold against the propagated clock
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains
repair_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
report_groups 6_cts
save_stage 6_cts
