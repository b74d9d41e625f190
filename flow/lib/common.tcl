# Shared stage setup

set flow_lib_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $flow_lib_dir/scan.tcl
source $flow_lib_dir/rc.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_view $master lef]
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_corner_rc
}

proc load_stage {name} {
  read_views
  read_db $::out_dir/$name.odb
  read_constraints
}

# Run a repair with scan_en free of its functional case analysis. The resizer leaves
# a constant net unbuffered, and the shift paths into SCD need hold repair too (hold
# does not depend on the period, so the functional clock serves for shift).
proc with_scan_enable_free {script} {
  set enable [get_ports $::scan_enable_port]
  unset_case_analysis $enable
  uplevel 1 $script
  set_case_analysis 0 $enable
}

proc repair_hold {} {
  with_scan_enable_free {
    repair_timing -hold -hold_margin $::hold_margin
  }
}

# Remove strings of rebuffer cells that setup repair leaves on a side path, where
# each one only drives the next. Name them: remove_buffers with no names strips every buffer.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "repair: removing [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

proc save_stage {name {def 0}} {
  write_db $::out_dir/$name.odb
  if {$def} {
    write_def $::out_dir/$name.def
  }
  puts "saved $::out_dir/$name.odb"
}

proc report_stage {name} {
  set file $::report_dir/$name.timing.txt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_design_area >> $file
  puts "wrote $file"
}

# Slack of every path group at each corner, as one line a group
proc report_groups {name} {
  set file [open $::report_dir/$name.slack.txt w]
  puts $file [format "%-6s %-14s %10s %10s" corner group setup_ns hold_ns]
  foreach corner {slow fast} {
    foreach group [sta::path_group_names] {
      if {$group in {unconstrained {path delay}}} continue
      set setup [path_group_slack $group max $corner]
      set hold [path_group_slack $group min $corner]
      puts $file [format "%-6s %-14s %10s %10s" $corner $group $setup $hold]
    }
  }
  set slow [sta::find_scene slow]
  puts $file [format "wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
  puts $file [format "tns_slow_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  puts $file [format "hold_worst_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
  close $file
  puts "wrote $::report_dir/$name.slack.txt"
}

proc path_group_slack {group side corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} { return "-" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} { return $site }
  }
  error "no CoreSite in the libraries"
}

# Split located items {x y object} into groups of at most $size, halving along the wider
# side at a multiple of $size, so that every group but the last is full
proc geometric_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items { lindex $item 0 }]]
  set ys [lsort -real [lmap item $items { lindex $item 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [geometric_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [geometric_groups [lrange $sorted $cut end] $size]]
}

# Build the reset net's buffer tree like a clock tree: group the sinks by location into
# groups of at most $fanout, drive each group from a buffer at its centre, and group those
# buffers again, level by level, until the port buffer drives at most $fanout. The
# resizer's own fanout repair made a 14-buffer chain, 3.4 ns deep at the slow corner, to
# the far corner (run r14). $masters names the buffer of each level from the sinks up;
# its last entry serves every higher level.
proc build_reset_tree {port fanout masters} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set port_loads [$net getITerms]
  if {[llength $port_loads] == 1} {
    set net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $x $y $iterm]
  }
  set sinks [llength $items]
  set level 0
  set counts {}
  while {[llength $items] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    if {$master eq "NULL"} {
      error "reset tree: no master [lindex $masters $level]"
    }
    incr level
    set next {}
    set index 0
    foreach group [geometric_groups $items $fanout] {
      set name "reset_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set driven [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $driven
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $driven
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$buffer findITerm A]]
      incr index
    }
    lappend counts $index
    set items $next
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  puts "reset tree: $sinks sinks of [$net getName], buffers by level from the sinks up: [join $counts {, }]"
}

# Give the registers that capture an input port directly a buffer of their own, at their
# centre. Hold repair for those registers, whose clocks come late behind the clock gates,
# then delays only their branch: in r18 it put 0.69 ns delay cells on the port nets ahead of
# the receiver's header decode, which had no hold need and failed setup by 1.3 ns.
proc isolate_port_registers {buffer patterns} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {![llength $registers] || !$others} continue
    regsub -all {[^A-Za-z0-9_]} $name _ label
    set driven [odb::dbNet_create $block "port_registers_$label"]
    set cell [odb::dbInst_create $block $master "port_registers_$label"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $driven
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $driven
    }
    $cell setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $cell setPlacementStatus PLACED
    incr count
  }
  puts "repair: isolated the registers of $count input ports"
}

# Give every SRAM input pin a buffer of its own next to the pin, so that hold repair at
# the SRAM pins delays only that pin and not the logic that shares its driver
proc isolate_macro_inputs {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set name "[$inst getName]_[[$iterm getMTerm] getName]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set driven [odb::dbNet_create $block "isolate_$name"]
      set cell [odb::dbInst_create $block $master "isolate_$name"]
      $iterm disconnect
      $iterm connect $driven
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $driven
      lassign [$iterm getAvgXY] found x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  puts "repair: isolated $count SRAM input pins"
}
