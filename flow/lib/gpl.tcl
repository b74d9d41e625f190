# Global placement stage
source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
set_dont_use $dont_use_cells

# Buffer every port that switches
buffer_ports -buffer_cell sg13g2_buf_4

# Place without pins, set the pins against that placement, then place for timing
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $::env(FLOW_BLOCK_DIR)/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location
scan_stitch_chains $scan_chains
puts "scan: chain lengths [scan_chain_lengths]"

# Connect the supplies of the cells that placement added or rebuilt
global_connect

estimate_parasitics -placement
report_stage 4_gpl
report_groups 4_gpl
save_stage 4_gpl 1
