# sws_solver macro rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[core_site] getHeight]]

proc macro_inst {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_ram]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no macro $wrapper.u_ram"
  }
  return $inst
}

proc macro_width {wrapper} {
  return [ord::dbu_to_microns [[[macro_inst $wrapper] getMaster] getWidth]]
}

proc macro_height {wrapper} {
  return [ord::dbu_to_microns [[[macro_inst $wrapper] getMaster] getHeight]]
}

proc put_macro {wrapper x y} {
  set orientation [dict get $::macro_orientation $wrapper]
  place_macro -macro_name $wrapper.u_ram -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-7s %-32s %s at %.2f %.2f" $wrapper [[[macro_inst $wrapper] getMaster] getName] $orientation $x $y]
}

# Every macro must belong to a row.
set planned [concat {*}[dict values $macro_rows]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regsub {\.u_ram$} [$inst getName] {}] ni $planned} {
    error "floorplan: macro [$inst getName] has no place in the rows"
  }
}

set height [macro_height u_mtx0]
set north_y [expr {$core_ury - $height}]
set south_y $core_lly

# North row: u_hst at the west corner, u_mtx0 and u_mtx1 at the east corner, pins facing south
set mtx1_x [expr {$core_urx - [macro_width u_mtx1]}]
set mtx0_x [expr {$mtx1_x - $macro_channel - [macro_width u_mtx0]}]
put_macro u_hst $core_llx $north_y
put_macro u_mtx0 $mtx0_x $north_y
put_macro u_mtx1 $mtx1_x $north_y

# South row: u_ts and u_par at the west corner, u_mtx2 at the east corner, pins facing north
set par_x [expr {$core_llx + [macro_width u_ts] + $macro_channel}]
set mtx2_x [expr {$core_urx - [macro_width u_mtx2]}]
put_macro u_ts $core_llx $south_y
put_macro u_par $par_x $south_y
put_macro u_mtx2 $mtx2_x $south_y

# u_vec on the west edge below u_hst, pins facing north, so that the weighting and history
# rows lie between the two macros' pins
set vec_top [expr {$north_y - round($vector_gap / $row_height) * $row_height}]
put_macro u_vec $core_llx [expr {$vec_top - $height}]

# Keep cells out of the halos and the channels between macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach pair $macro_channels {
  lassign $pair west east
  set west_box [[macro_inst $west] getBBox]
  set east_box [[macro_inst $east] getBBox]
  set region [list [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
    [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$west_box yMax]]]
  create_blockage -region $region
  puts "floorplan: channel $west to $east blocked at $region"
}

# Hold the lanes of each matrix macro, and its wrapper, in the band in front of its pins
set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_mac\.g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    lappend lane_cells($lane) $inst
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
if {$lane_count != [llength $lane_macros]} {
  error "floorplan: the netlist has $lane_count lanes, lane_macros names [llength $lane_macros]"
}
set depth [ord::microns_to_dbu $lane_band_depth]
set inset [ord::microns_to_dbu $macro_halo]
foreach wrapper [lsort -unique $lane_macros] {
  set box [[macro_inst $wrapper] getBBox]
  if {[dict get $macro_orientation $wrapper] eq "R0"} {
    set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $wrapper.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  set lanes {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {[lindex $lane_macros $lane] eq $wrapper} {
      lappend lanes $lane
      lappend members {*}$lane_cells($lane)
    }
  }
  # Set the region inside the band by the macro halo, since legalization moved lane cells
  # up to 17 um across the region's edge
  lassign $band x1 y1 x2 y2
  set band_centre($wrapper) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set region [odb::dbRegion_create $block ${wrapper}_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x1 + $inset}] [expr {$y1 + $inset}] [expr {$x2 - $inset}] [expr {$y2 - $inset}]
  set group [odb::dbGroup_create $region ${wrapper}_band]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: lanes %s and %s held in %.2f %.2f %.2f %.2f (%d cells)" $lanes $wrapper \
    {*}[lmap value $band {ord::dbu_to_microns $value}] [llength $members]]
}

# Hold the lane-side operand register and the matrix address at the centre of the lanes, so
# that the operand's second register splits its way from the injection unit to every band
set hub_x 0
set hub_y 0
foreach wrapper $lane_macros {
  lassign $band_centre($wrapper) x y
  set hub_x [expr {$hub_x + $x / double($lane_count)}]
  set hub_y [expr {$hub_y + $y / double($lane_count)}]
}
set hub [list [expr {round($hub_x) - [ord::microns_to_dbu 120]}] [expr {round($hub_y) - [ord::microns_to_dbu 80]}] \
  [expr {round($hub_x) + [ord::microns_to_dbu 120]}] [expr {round($hub_y) + [ord::microns_to_dbu 80]}]]
set region [odb::dbRegion_create $block operand_hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$hub
set group [odb::dbGroup_create $region operand_hub]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_mac.* [$inst getName]] && ![string match u_mac.g_lane* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts [format "floorplan: operand hub %.2f %.2f %.2f %.2f (%d cells)" {*}[lmap value $hub {ord::dbu_to_microns $value}] $count]

# Hold the receiver next to the west link pins. Its header decode runs from w_data, which
# arrives 3.4 ns into the cycle, to w_ready and the pending flags; in r16 the unit spread
# over 1 mm and the last gates of that path sat 300 um from the pins (-1.569 ns at global route).
set receiver_low [expr {[ord::dbu_to_microns [[[macro_inst u_ts] getBBox] yMax]] + $pin_keepout}]
set receiver_high [expr {[ord::dbu_to_microns [[[macro_inst u_vec] getBBox] yMin]] - $pin_keepout}]
set receiver_mid [expr {($receiver_low + $receiver_high) / 2.0}]
set receiver_box [list $core_llx [expr {$receiver_mid - $receiver_region_size / 2.0}] \
  [expr {$core_llx + $receiver_region_size}] [expr {$receiver_mid + $receiver_region_size / 2.0}]]
set region [odb::dbRegion_create $block receiver]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $receiver_box {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region receiver]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_rx.* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts [format "floorplan: receiver held in %.2f %.2f %.2f %.2f (%d cells)" {*}$receiver_box $count]
