# Floorplan stage
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $out_dir/1_synth.v
link_design $design_top
read_constraints

# Drop the buffers that the mapper left, then swap in scan flip-flops
remove_buffers
scan_replace_flops

# Size the core from the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [core_site]
set site_size [list [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]]
set size [exec $::env(PYTHON) $flow_lib_dir/../die_size.py --cell-area $cell_area --macro-area $macro_area \
  --utilization $target_utilization --aspect $die_aspect --margin $core_margin --site {*}$site_size \
  --report $report_dir/die_size.txt]
lassign $size die_width die_height core_llx core_lly core_urx core_ury

# From RTL freeze on, the outline is the frozen one, and the derived size is only reported
if {[info exists ::frozen_die]} {
  lassign $::frozen_die die_width die_height
  set core_llx $core_margin
  set core_lly $core_margin
  set core_urx [expr {$die_width - $core_margin}]
  set core_ury [expr {$die_height - $core_margin}]
  puts [format "floorplan: frozen outline %.2f x %.2f um, derived %s" $die_width $die_height [lrange $size 0 1]]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site CoreSite

# Routing tracks on the cell grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, keep-outs and pins
source $::env(FLOW_BLOCK_DIR)/floorplan.tcl
source $::env(FLOW_BLOCK_DIR)/pins.tcl

report_design_area
save_stage 2_floorplan 1
