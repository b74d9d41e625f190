# Global routing stage
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $repair_dont_use

# Route on Metal2 to Metal5, with Metal2 and Metal3 kept freer for pin access
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_grt.congestion.rpt -verbose

# Repair antennas, then timing on the routed estimate
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt.congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 7_grt
report_groups 7_grt
save_stage 7_grt
