# sws_solver timing ECO round on the routed database

source [file join $::env(FLOW_LIB_DIR) common.tcl]
set ::clock_tree_built 1
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "9_final"}]
load_stage $start
set_dont_use $dont_use_cells

# Time each corner from the extracted parasitics of the start database
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$start.spef
}
report_groups eco_before

# Keep every placed cell where it is; only new and resized cells may move
set held {}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair on the routed wires, then route the touched nets again
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Unroute every net on a new, resized or moved cell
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
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/10_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/10_eco.spef
}
report_groups eco_after
save_stage 10_eco 1
write_verilog $out_dir/10_eco.v
