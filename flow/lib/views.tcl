# Hand-off views of the routed block, one corner a session
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# Load one corner only, so that its timing model gets that corner's delays
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $out_dir/9_final.odb

# Time the block without the port drivers, which the chip's own drivers replace
set ::clock_tree_built 1
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $view_dir/model_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file
read_spef $out_dir/9_final.spef

write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
puts "views: wrote $view_dir/${design_top}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  puts "views: wrote $view_dir/$design_top.lef"
}
