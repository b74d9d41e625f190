# Detailed routing stage
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 7_grt
if {![grt::have_routes]} {
  error "route: 7_grt.odb holds no global routes"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the rows ahead of routing, without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/8_route.drc.rpt -output_maze $report_dir/8_route.maze.log \
  -droute_end_iter 64 -verbose 1

# Repair the antenna faults that the detailed routes show, with room for the diodes, and
# route again. Repair at global route alone left 20 nets over the ratio in run r08. A round
# with nothing to repair still reroutes for about ten minutes, so it is skipped.
foreach round {1 2} {
  set violations [check_antennas]
  if {!$violations} break
  puts "route: antenna round $round, $violations nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/8_route.drc.rpt -droute_end_iter 64 -verbose 1
}
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/8_route.antenna.rpt
save_stage 8_route
