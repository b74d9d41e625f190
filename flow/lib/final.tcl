# Final stage: metal fill, extraction, reports and views
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_route

# Metal fill by the kit's rules
density_fill -rules $platform_dir/fill.json
global_connect

# Give every net that shares its name with an instance a name of its own. SPEF lists nets
# and instances in one name map, so such a pair leaves the net's pins unannotated.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: renamed $renamed nets named like an instance"

# Save the routed views before extraction, which drops the router's patches
save_stage 9_final 1
write_verilog $out_dir/9_final.v

# Extract and time each corner from its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_final.spef
}
report_stage 9_final
report_groups 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final.electrical.txt
