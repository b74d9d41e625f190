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

# Split the free height between the front-end band (south) and the lane band (north).
set height [macro_height u_mtx0]
set free [expr {$core_ury - $core_lly - 3 * $height}]
set south_y $core_lly
set north_y [expr {$core_ury - $height}]
set middle_y [expr {$core_lly + $height + round($front_end_share * $free / $row_height) * $row_height}]

# North row: u_ts at the west corner, matrix SRAMs at the east corner, pins facing south
set mtx1_x [expr {$core_urx - [macro_width u_mtx1]}]
set mtx0_x [expr {$mtx1_x - $macro_channel - [macro_width u_mtx0]}]
put_macro u_ts $core_llx $north_y
put_macro u_mtx0 $mtx0_x $north_y
put_macro u_mtx1 $mtx1_x $north_y

# Middle row: u_mtx2 faces the lane band, u_par the front-end band, with the operand channel between
set mtx2_x [expr {$core_urx - [macro_width u_mtx2]}]
set par_x [expr {$mtx2_x - $operand_channel - [macro_width u_par]}]
put_macro u_par $par_x $middle_y
put_macro u_mtx2 $mtx2_x $middle_y

# South row: history and vector SRAMs under u_par, pins facing north
set vec_x [expr {$par_x + [macro_width u_hst] + $macro_channel}]
put_macro u_hst $par_x $south_y
put_macro u_vec $vec_x $south_y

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
