# Timing ECO on the routed database

source [file join $::env(FLOW_LIB_DIR) common.tcl]
set ::clock_tree_built 1
load_stage 8_route
set_dont_use $dont_use_cells

# Time each corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_route.spef
}
report_groups 8_eco_before

# Hold every placed cell; only new and resized cells may move
set held {}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair against the routed parasitics, to a smaller margin than before routing
set eco_setup_margin 0.05
remove_fillers

# Resize and swap pins only, on the extracted parasitics, so that no net changes its
# shape. Under global_route -start_incremental the resizer stopped with RSZ-0074, since it
# could not rebuild a net's tree from the routed database's global routes.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_pin_swap
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Unroute every net on a new, resized or moved cell, and route them again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again along their global routes"
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/8_eco.drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antenna faults that the detailed routes show, and route again
foreach round {1 2} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  global_connect
  detailed_route -output_drc $report_dir/8_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/8_eco.antenna.rpt
save_stage 8_eco

# Report from fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_eco.spef
}
report_groups 8_eco_after
