# Power grid stage
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

source $::env(FLOW_BLOCK_DIR)/pdn.tcl

# Fail on a supply pin or a grid piece that is not connected
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
