# Timing ECO on the routed database

source [file join $::env(FLOW_LIB_DIR) common.tcl]
set ::clock_tree_built 1
load_stage 8_route
set_dont_use $repair_dont_use

proc report_electrical {name} {
  set file $::report_dir/$name.electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts {}
  foreach {kind command} {slew max_slew_violation_count capacitance max_capacitance_violation_count
                          fanout max_fanout_violation_count} {
    if {[catch {sta::$command} count]} {
      error "eco: $command failed: $count"
    }
    lappend counts "$kind $count"
  }
  puts "eco: $name violations: [join $counts {, }]"
}

# Time each corner from the extraction of the routed database, made in a session of its own
rename_instance_nets
read_corner_parasitics 8_route
report_groups 8_eco_before
report_electrical 8_eco_before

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

# Buffer the nets that the extraction finds over a limit: at the driver when the driver
# itself is over, or the net over the capacitance limit, otherwise next to each load pin over
# the slew limit. The resizer below estimates from Steiner trees and passes nets that the
# router took round a macro (r16: a u_vec data output at 0.137 pF against 0.064, its
# register 152 um away behind the macro; r18: 3.0 ns of slew across u_vec).
# The pin of a timing report in the database. The report prints instance names without the
# escapes that the database keeps before brackets (u_weight.blend\[19\]$_DFF_PN0_ is printed
# u_weight.blend[19]$_DFF_PN0_), while a macro's pin keeps its bus index (A_ADDR[2]).
proc find_reported_pin {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc buffer_electrical_violations {buffer} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set block [ord::get_db_block]
  set kind {}
  set at_driver {}
  set at_load {}
  foreach line [split $report \n] {
    if {[regexp {^max slew} $line]} { set kind slew }
    if {[regexp {^max capacitance} $line]} { set kind capacitance }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] || $kind eq ""} continue
    set iterm [find_reported_pin $block $name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $name"
    }
    set net [[$iterm getNet] getName]
    if {$kind eq "capacitance" || [$iterm isOutputSignal]} {
      dict set at_driver $net $name
    } else {
      dict lappend at_load $net $name
    }
  }
  set count 0
  dict for {net reported} $at_driver {
    set driver {}
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "eco: net $net has no driver"
    }
    lassign [$driver getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_pins $reported]] -location $location \
      -buffer_name eco_drive_$count -net_name eco_drive_${count}_net
    puts "eco: buffer at $location behind the driver [$driver getName] of $net"
    incr count
  }
  dict for {net names} $at_load {
    if {[dict exists $at_driver $net]} continue
    foreach name $names {
      lassign [[find_reported_pin $block $name] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] -location $location \
        -buffer_name eco_load_$count -net_name eco_load_${count}_net
      puts "eco: buffer at $location ahead of the load $name on $net"
      incr count
    }
  }
  puts "eco: inserted $count buffers for pins over a slew or capacitance limit"
}

# Estimate the nets that the resizer changes from Steiner trees, and keep the extracted
# parasitics of all others. On a routed database repair_timing takes the global router's
# trees instead, which exist here only as guides: the resizer then stopped with RSZ-0074
# (a tree that misses pins), and the router crashed under -start_incremental. It is
# therefore told for the repairs that the design is not routed.
est::set_parasitics_src placement
rename design_is_routed routed_design_check
proc design_is_routed {args} { return 0 }
buffer_electrical_violations sg13g2_buf_4
with_scan_enable_free {
  repair_design
}
# Setup repair inserts buffers only when the routed database misses by more than the error of
# the estimate on the nets that new buffers make. On r20's routed database (-0.081 ns) a
# rebuffer after u_hist.cell_1538 moved the worst path to another branch of the history
# multiplier, which rerouting then made 0.23 ns slower: -0.309 ns after the ECO. On r18's
# (-0.649 ns) the buffering pass took setup to -0.430 ns after rerouting.
# The threshold is set here, not in setup.tcl, which every stage reads.
set eco_buffering_wns 0.25
set routed_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
if {$routed_wns < -$eco_buffering_wns} {
  puts [format "eco: setup repair with buffering, worst slack %.3f ns" $routed_wns]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  remove_buffer_chains
} else {
  puts [format "eco: setup repair by sizing and pin swaps only, worst slack %.3f ns" $routed_wns]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_hold
remove_buffer_chains
rename design_is_routed {}
rename routed_design_check design_is_routed
report_groups 8_eco_repaired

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
puts "eco: [dict size $touched] nets changed, $unrouted routed ones unrouted"

# Route the unrouted nets globally; the router leaves the routed ones as they are
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_eco.congestion.rpt -verbose

# Fill the rows and route the changed nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/8_eco.drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the detailed routes, with room for the diodes, and route again
foreach round {1 2} {
  set violations [check_antennas]
  if {!$violations} break
  puts "eco: antenna round $round, $violations nets over the ratio"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/8_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose
check_antennas -report_file $report_dir/8_eco.antenna.rpt

# Stop on any routing violation, and keep the database aside for a look
set drc [open $report_dir/8_eco.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "eco: $drc_count routing violations"
if {$drc_count} {
  write_db $out_dir/8_eco_drc.odb
  error "eco: $drc_count routing violations, see $report_dir/8_eco.drc.rpt"
}
save_stage 8_eco

# Report from fresh parasitics
extract_corners 8_eco
report_groups 8_eco_after
report_electrical 8_eco_after

# Keep the ECO if the slow corner's total negative slack, from the same extraction before
# and after, did not get worse and its worst slack lost at most $eco_wns_tolerance ns. Run
# r11's ECO took WNS from -2.171 to -4.706 ns. In r16 the ECO halved TNS (-10.1 to -5.2 ns)
# and cleared every capacitance miss, while rerouting moved the one path it cannot repair by
# 12 ps (-1.430 to -1.442 ns). A rejected ECO leaves the routed database as 8_eco, and its
# own database aside as 8_eco_rejected.
set eco_wns_tolerance 0.025
proc slack_report_value {name key} {
  set file [open $::report_dir/$name.slack.txt]
  set text [read $file]
  close $file
  if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "eco: no $key line in $::report_dir/$name.slack.txt"
  }
  return $value
}
set wns_before [slack_report_value 8_eco_before wns_slow_ns]
set wns_after [slack_report_value 8_eco_after wns_slow_ns]
set tns_before [slack_report_value 8_eco_before tns_slow_ns]
set tns_after [slack_report_value 8_eco_after tns_slow_ns]
set verdict "WNS $wns_after ns after against $wns_before ns before, TNS $tns_after ns against $tns_before ns"
if {$wns_after < $wns_before - $eco_wns_tolerance || $tns_after < $tns_before} {
  file rename -force $out_dir/8_eco.odb $out_dir/8_eco_rejected.odb
  file copy -force $out_dir/8_route.odb $out_dir/8_eco.odb
  puts "eco: rejected, $verdict; 8_eco.odb is the routed database"
} else {
  puts "eco: kept, $verdict"
}
