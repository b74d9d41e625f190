# Run r24 probe, run from a checkout with FLOW_BLOCK_DIR=flow/sws_solver FLOW_SDC=constraints/func.sdc
# NUM_CORES=1 PROBE_ODB=<7_grt.odb> openroad -exit -no_init typ_clock.tcl
# Probe: clock slew at the typical corner at every register and SRAM clock pin of a global-routed
# database, parasitics estimated from a fresh global route (nominal capacitance at typ)
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $::env(NUM_CORES)
read_lef $::tech_lef
read_lef $::cell_lef
foreach master $::sram_masters { read_lef [sram_view $master lef] }
foreach lib [corner_libs typ] { read_liberty $lib }
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set file [open $::platform_dir/setRC.tcl]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[regexp {^(set_layer_rc|set_wire_rc)\s} $line] && ![string match *-via* $line]} { {*}$line }
}
close $file
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set worst {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set s [get_property $pin slew_max_rise]
  lappend worst [list [get_full_name $pin] $s]
}
set worst [lsort -real -decreasing -index 1 $worst]
puts "typ clock pins: [llength $worst]"
foreach item [lrange $worst 0 9] { puts [format "typ clock slew %s %.1f ps" [lindex $item 0] [expr {1000*[lindex $item 1]}]] }
set over 0
foreach item $worst { if {[lindex $item 1] > 0.150} { incr over } }
puts "typ clock pins over 150 ps: $over"
