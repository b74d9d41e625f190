# Block figures of one corner

source [file join $::env(OWN_ROOT) scripts/own_views.tcl]
set corner $::env(FIG_CORNER)

# Load the layout, its parasitics and the constraints
puts "block_figures: reading the $corner corner's Liberty"
own_read_libraries $corner
puts "block_figures: reading $::env(FIG_ODB)"
own_read_database $::env(FIG_ODB)
if {$::env(FIG_MODE) eq "develop"} {
  own_estimate_parasitics
} else {
  puts "block_figures: reading $::env(FIG_SPEF)"
  own_read_spef $::env(FIG_SPEF)
}
own_read_sdc $::env(FIG_SDC) [expr {$::env(FIG_MODE) eq "develop" && $::env(FIG_IDEAL)}]
if {$::env(FIG_MODE) ne "develop"} {
  own_read_spef $::env(FIG_SPEF)
  own_check_annotation
}

# Sum the areas by kind of cell
set block [ord::get_db_block]
set standard_area 0.0
set macro_area 0.0
set physical_area 0.0
set standard_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set standard_area [expr {$standard_area + $area}]
    incr standard_count
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $standard_count == 0} { own_fail "the layout has no core area or no standard cells" }
puts [format "FIGURE standard_cells %d" $standard_count]
puts [format "FIGURE macros %d" $macro_count]
puts [format "FIGURE standard_area_um2 %.1f" $standard_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE fill_decap_area_um2 %.1f" $physical_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_standard_pct %.2f" [expr {100.0 * $standard_area / $core_area}]]
puts [format "FIGURE utilization_with_macros_pct %.2f" [expr {100.0 * ($standard_area + $macro_area) / $core_area}]]
puts [format "FIGURE die_width_um %.2f" $die_width]
puts [format "FIGURE die_height_um %.2f" $die_height]
puts [format "FIGURE die_area_mm2 %.4f" [expr {$die_width * $die_height / 1e6}]]
puts [format "FIGURE die_aspect %.3f" [expr {$die_width / $die_height}]]

# Collect the late rising clock arrival at every register and SRAM clock pin
set flop_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { own_fail "no instance for [get_full_name $pin]" }
  set inst [$iterm getInst]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    own_fail "no clock arrival at [get_full_name $pin]"
  }
  if {[[$inst getMaster] isBlock]} {
    lappend sram_arrivals [list [$inst getName] $arrival]
  } else {
    lappend flop_arrivals $arrival
  }
}
if {![llength $flop_arrivals]} { own_fail "no register clock pins" }
if {[llength $sram_arrivals] != $macro_count} {
  own_fail "[llength $sram_arrivals] SRAM clock pins for $macro_count macros"
}

set count [llength $flop_arrivals]
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
set latest [tcl::mathfunc::max {*}$flop_arrivals]
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / $count}]
puts [format "FIGURE %s_register_pins %d" $corner $count]
puts [format "FIGURE %s_insertion_min_ns %.3f" $corner $earliest]
puts [format "FIGURE %s_insertion_mean_ns %.3f" $corner $mean]
puts [format "FIGURE %s_insertion_max_ns %.3f" $corner $latest]
puts [format "FIGURE %s_register_skew_ns %.3f" $corner [expr {$latest - $earliest}]]

set sram_values [lmap item $sram_arrivals { lindex $item 1 }]
set all_values [concat $flop_arrivals $sram_values]
puts [format "FIGURE %s_skew_with_srams_ns %.3f" $corner \
  [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]]
foreach item [lsort -index 0 $sram_arrivals] {
  lassign $item name arrival
  puts [format "FIGURE %s_sram_%s_arrival_ns %.3f" $corner $name $arrival]
  puts [format "FIGURE %s_sram_%s_lead_ns %.3f" $corner $name [expr {$mean - $arrival}]]
}
puts "block_figures: $corner corner done"
