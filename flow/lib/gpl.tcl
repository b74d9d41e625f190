# Global placement stage
source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
set_dont_use $dont_use_cells

# Buffer every port that switches
buffer_ports -buffer_cell sg13g2_buf_4

# Place without pins, set the pins against that placement, then place for timing
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $::env(FLOW_BLOCK_DIR)/pins.tcl

# Hold each listed register stage together for the timing-driven pass: its end registers,
# their fan-in cone back to the registers that start the stage, and those start registers,
# in a square region at the cone's centre in the first pass, sized for the cone's cell
# area at the stage's density
proc hold_register_stages {stages} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {name patterns density} $stages {
    set members [dict create]
    set queue {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          dict set members [$inst getName] $inst
          lappend queue [$inst findITerm D]
          break
        }
      }
    }
    set ends [dict size $members]
    if {!$ends} {
      error "gpl: stage $name has no register named $patterns"
    }
    while {[llength $queue]} {
      set iterm [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} continue
      dict set members [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    dict for {member inst} $members {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [dict size $members]
    set half [expr {round(sqrt($area / $density) / 2)}]
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set x [expr {min(max($x, [$core xMin] + $half), [$core xMax] - $half)}]
    set y [expr {min(max($y, [$core yMin] + $half), [$core yMax] - $half)}]
    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    dict for {member inst} $members {
      $group addInst $inst
    }
    puts [format "gpl: stage %s held in %.2f %.2f %.2f %.2f (%d end registers, %d cells, %.0f um2)" $name \
      {*}[lmap value $box {ord::dbu_to_microns $value}] $ends $count [expr {$area / 1e6}]]
  }
}
hold_register_stages $held_stages

# Keep the resizer off the reset net while it places for timing. Rebuffering that net,
# which reaches every flip-flop, stopped global placement with RSZ-2008 (wire step options
# empty). The placement stage buffers it.
set block [ord::get_db_block]
set reset_net [[$block findBTerm $reset_port] getNet]
set port_loads [$reset_net getITerms]
if {[llength $port_loads] == 1} {
  set reset_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set reset_net [get_nets [$reset_net getName]]
set_dont_touch $reset_net

# Undo the resizer's buffers after each timing iteration. Buffers join no region, so those
# it put on the lanes' nets were pushed out of the lane bands, 400 um from their drivers.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
unset_dont_touch $reset_net

# Release the floorplan's regions. The detailed placer keeps every cell outside a group out
# of a region, so the SRAM pin buffers and repair buffers of the next stage could not be
# legalized (DPL-0036).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "gpl: released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
scan_stitch_chains $scan_chains
puts "scan: chain lengths [scan_chain_lengths]"

# Connect the supplies of the cells that placement added or rebuilt
global_connect

estimate_parasitics -placement
report_stage 4_gpl
report_groups 4_gpl
save_stage 4_gpl 1
