# Endpoint ECO on the database that the timing ECO kept
#
# The timing ECO repairs from the routed database's extraction and estimates the nets that it
# changes. What it leaves can be read exactly from its own extraction (8_eco.<corner>.spef).
# In run r21 it left two endpoints: u_hist.product_low_3[30] at -0.048 ns, whose last gate, an
# xnor2_1 (the kit's only size of it), drives 0.033 pF of wire to the register (0.470 ns of
# slew at D, 0.468 ns of setup time), and MAC lane 0's product[34] at -0.004 ns, a carry path
# of nand2_2 cells. This stage gives each failing endpoint whose D slew is over
# $end_slew_limit a buffer at the driver, so that the gate drives only the buffer and the
# buffer drives the wire; then it sizes cells and swaps pins with the extracted parasitics,
# repairs hold, reroutes the changed nets and keeps the result by the timing ECO's rule, and
# only if no pin is over a slew or capacitance limit that was not over before.

source [file join $::env(FLOW_LIB_DIR) common.tcl]
set ::clock_tree_built 1
load_stage 8_eco
set_dont_use $repair_dont_use
set setup_margin [dict get $stage_setup_margin eco]

# A slow edge at D costs twice: in the weak gate that drives the wire, and in the setup time
# of sg13g2_sdfrbpq_1, 0.468 ns at 0.470 ns of slew against 0.367 ns at 0.109 ns at the slow
# corner (the two endpoints above). The limit lies above the D slews of the other endpoints
# within 50 ps of failing in r21 (0.05 to 0.20 ns), whose paths are bound by logic.
set end_slew_limit 0.3
set end_buffer sg13g2_buf_4

proc electrical_count {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$name.electrical.txt
  set total 0
  set counts {}
  foreach {kind command} {slew max_slew_violation_count capacitance max_capacitance_violation_count
                          fanout max_fanout_violation_count} {
    if {[catch {sta::$command} count]} {
      error "eco_end: $command failed: $count"
    }
    lappend counts "$kind $count"
    incr total $count
  }
  puts "eco_end: $name violations: [join $counts {, }]"
  return $total
}

rename_instance_nets
read_corner_parasitics 8_eco
report_groups 8_eco_end_before
set electrical_before [electrical_count 8_eco_end_before]

# Record every cell and net, and hold the placed cells
remove_fillers
set before_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_nets {}
foreach net [[ord::get_db_block] getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# The failing endpoints and their D slew, from the extraction
set candidates {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco_end: no slew for $name"
  }
  set slack [expr {1e9 * [$end slack]}]
  puts [format "eco_end: endpoint %s slack %.3f ns, slew %.3f ns" $name $slack $slew]
  if {$slew > $end_slew_limit} {
    lappend candidates $pin
  }
}

# Buffer each at its driver
set count 0
foreach pin $candidates {
  set net [get_nets -of_objects $pin]
  set driver {}
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} { set driver $candidate }
  }
  if {$driver eq ""} {
    error "eco_end: net [get_full_name $net] has no driver"
  }
  set iterm [[ord::get_db_block] findITerm [get_full_name $driver]]
  if {$iterm eq "NULL"} {
    error "eco_end: no database pin [get_full_name $driver]"
  }
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $end_buffer -net $net -load_pins $pin -location $location \
    -buffer_name eco_end_$count -net_name eco_end_${count}_net
  puts "eco_end: buffer at $location after [get_full_name $driver] for [get_full_name $pin]"
  incr count
}
puts "eco_end: inserted $count endpoint buffers"

# Size cells and swap pins with the extracted parasitics; the resizer estimates the nets it
# changes from Steiner trees (see eco.tcl for why it is told that the design is not routed)
est::set_parasitics_src placement
rename design_is_routed routed_design_check
proc design_is_routed {args} { return 0 }
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_hold
rename design_is_routed {}
rename routed_design_check design_is_routed
report_groups 8_eco_end_repaired

# Legalize the new and resized cells around the held ones
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute every net that gained or lost a pin, or that reaches a new, resized or moved cell
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco_end: [dict size $touched] nets changed, $unrouted routed ones unrouted"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_eco_end.congestion.rpt -verbose
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/8_eco_end.drc.rpt -droute_end_iter 64 -verbose 1
foreach round {1 2} {
  set violations [check_antennas]
  if {!$violations} break
  puts "eco_end: antenna round $round, $violations nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/8_eco_end.drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/8_eco_end.antenna.rpt]

set drc [open $report_dir/8_eco_end.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "eco_end: $drc_count routing violations, $antenna_nets antenna nets"
save_stage 8_eco_end

extract_corners 8_eco_end
report_groups 8_eco_end_after
set electrical_after [electrical_count 8_eco_end_after]

# Keep by the timing ECO's rule (eco.tcl), and only with no new routing, antenna or
# electrical miss
set eco_wns_tolerance 0.025
proc slack_report_value {name key} {
  set file [open $::report_dir/$name.slack.txt]
  set text [read $file]
  close $file
  if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "eco_end: no $key line in $::report_dir/$name.slack.txt"
  }
  return $value
}
set wns_before [slack_report_value 8_eco_end_before wns_slow_ns]
set wns_after [slack_report_value 8_eco_end_after wns_slow_ns]
set tns_before [slack_report_value 8_eco_end_before tns_slow_ns]
set tns_after [slack_report_value 8_eco_end_after tns_slow_ns]
set hold_before [slack_report_value 8_eco_end_before hold_worst_ns]
set hold_after [slack_report_value 8_eco_end_after hold_worst_ns]
set verdict "WNS $wns_after ns after against $wns_before ns before, TNS $tns_after ns against $tns_before ns, hold $hold_after ns against $hold_before ns, electrical pins $electrical_after against $electrical_before"
if {$drc_count || $antenna_nets || $electrical_after > $electrical_before
    || ($hold_after < 0 && $hold_after < $hold_before)
    || $wns_after < $wns_before - $eco_wns_tolerance || $tns_after < $tns_before} {
  file rename -force $out_dir/8_eco_end.odb $out_dir/8_eco_end_rejected.odb
  file copy -force $out_dir/8_eco.odb $out_dir/8_eco_end.odb
  puts "eco_end: rejected, $verdict; 8_eco_end.odb is the timing ECO's database"
} else {
  puts "eco_end: kept, $verdict"
}
