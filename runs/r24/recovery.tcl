# Run r24 probe: the worst recovery and setup paths of 8_route with its extraction; run from a
# checkout with FLOW_BLOCK_DIR=flow/sws_solver FLOW_OUT=build/flow FLOW_SDC=constraints/func.sdc
# NUM_CORES=8 FLOW_LIB_DIR=flow/lib openroad -exit -no_init recovery.tcl
source [file join $::env(FLOW_LIB_DIR) common.tcl]
set ::clock_tree_built 1
load_stage 8_route
read_corner_parasitics 8_route
report_checks -path_delay max -corner slow -group_path_count 1 -path_group asynchronous -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -corner slow -path_group clk -fields {fanout cap slew} -digits 3
