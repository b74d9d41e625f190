# sws_solver pin sides

set block [ord::get_db_block]
proc ports_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc macro_box {wrapper} {
  set box [[[ord::get_db_block] findInst $wrapper.u_ram] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set north_bottom [lindex [macro_box u_mtx1] 1]
set middle_top [lindex [macro_box u_mtx2] 3]
set south_top [lindex [macro_box u_hst] 3]
set south_east [lindex [macro_box u_vec] 2]

# West link on the west edge, between the south and north rows
set west [ports_matching {w_*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$south_top + $pin_keepout}]-[expr {$north_bottom - $pin_keepout}]

# East link on the east edge, facing the lane band
set east [ports_matching {e_*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$middle_top + $pin_keepout}]-[expr {$north_bottom - $pin_keepout}]

# Clock, reset, status and scan on the south edge, east of the south row
set south {}
foreach name [ports_matching *] {
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:[expr {$south_east + $pin_keepout}]-[expr {$die_width - $pin_keepout}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
