# Final stage: metal fill, extraction, reports and views
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_eco_end

# Fill every metal the block owns by the block's own rules. TopMetal2 belongs to the
# chip's supply grid, so it gets none.
source $::env(FLOW_BLOCK_DIR)/fill.tcl
set entries {}
dict for {layer rule} $fill_layers {
  lassign $rule shapes fill_space space
  set widths {}
  set heights {}
  foreach shape $shapes {
    lappend widths [lindex $shape 0]
    lappend heights [lindex $shape 1]
  }
  lappend entries [format {"%s": {"name": "%s", "space_to_outline": 0, "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $layer [join $widths ", "] [join $heights ", "] $fill_space $space]
}
set fill_rules $out_dir/fill_block.json
set file [open $fill_rules w]
puts $file "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $file
density_fill -rules $fill_rules

# Report the fill of each layer
set die [[ord::get_db_block] getDieArea]
set fill_count {}
set fill_area {}
foreach fill [[ord::get_db_block] getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  dict incr fill_count $layer
  dict incr fill_area $layer [expr {wide([$rect dx]) * [$rect dy]}]
}
dict for {layer count} $fill_count {
  puts [format "fill: %-9s %7d shapes, %5.2f%% of the die" $layer $count \
    [expr {100.0 * [dict get $fill_area $layer] / ([$die dx] * double([$die dy]))}]]
}

global_connect

# Rename nets named like an instance, which SPEF cannot tell apart
rename_instance_nets

# Save the routed views before extraction, which drops the router's patches
save_stage 9_final 1
write_verilog $out_dir/9_final.v

# Extract as sign-off does, and time each corner from its own parasitics
extract_corners 9_final
report_stage 9_final
report_groups 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final.electrical.txt
