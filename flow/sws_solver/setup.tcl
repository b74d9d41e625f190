# sws_solver block settings

set design_top sws_solver
set clock_port clk
set reset_port rst_n

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set sram_suffix(typ) typ_1p20V_25C

# Take macro views from the kit's SRAM folder. The flow platform's copies of the
# 256x48 and 256x64 Liberty give A_DOUT a max_capacitance of "6.4e-14" pF, which
# stops the resizer (RSZ-0169); the kit's give 0.064 pF.
proc sram_view {master kind {corner ""}} {
  switch $kind {
    lef { set names [list lef/$master.lef] }
    gds { set names [list gds/$master.gds] }
    lib { set names [list lib/${master}_$::sram_suffix($corner).lib] }
  }
  foreach folder [list $::sram_dir $::platform_dir] {
    set path [file join $folder [lindex $names 0]]
    if {[file exists $path]} { return $path }
  }
  error "no $kind view of $master"
}

proc corner_libs {corner} {
  set libs [list $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix($corner).lib]
  foreach master $::sram_masters { lappend libs [sram_view $master lib $corner] }
  return $libs
}

# Synthesis
# Modules that keep Yosys's generic ABC pass ahead of cell mapping (a selection pattern
# each): the units with no failing path in r14, where the pass saves cells
set generic_abc_modules {sws_mac_lane* sws_writeback*}
# Modules mapped with ABC's speed script (a selection pattern each). The receiver's header
# decode runs from w_data, which arrives 3.4 ns into the cycle, through 28 cells to w_ready
# and the pending flags; it missed by 0.45 to 0.68 ns after the clock tree (trials r19,
# r20t). Without wires the speed script takes that decode from 2.47 to 2.00 ns, with 24
# cells fewer (scripts/unit_synth, slow corner).
set speed_abc_modules {sws_link_rx*}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Repair after placement leaves out buf_1 too: it drives a fanout of 8 over 100 um in
# 0.4 ns, and its strings made the reset tree 3.5 ns deep and the ECO's 40-buffer chain
# (runs r11, r12). Repair also buffers any wire longer than 300 um (run r12).
set repair_dont_use [concat $dont_use_cells sg13g2_buf_1]
set repair_max_wire_um 300
# Repair slew and capacitance with 20% to spare: routed wires came out longer than
# placement's estimate, and r14's sign-off found pins up to 10% over the slew limit and
# 14% over the capacitance limit that repair had passed.
set repair_slew_margin 20
set repair_cap_margin 20
# Inputs whose directly captured registers get a buffer of their own at placement
set port_register_inputs {w_valid w_data*}
# The reset net's tree: fanout and buffer of each level from the sinks up
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set target_utilization 0.54
# Outline fixed at 54% and 1.6:1 for the netlist of the frozen RTL (226bfe3) as mapped from
# commit 04308d5 on, without the generic ABC pass
set frozen_die {1861.68 1164.24}
set die_aspect 1.6
set core_margin 7.56
set macro_halo 20.0
set macro_channel 20.0
# The three matrix macros do not fit in one row, so they sit in the north and south rows with
# their pins facing inward, and the lanes of each macro are held in the band in front of its
# pins. u_vec is the one macro with rows on both sides.
set macro_rows {
  north {u_hst u_mtx0 u_mtx1}
  south {u_ts u_par u_mtx2}
  inner {u_vec}
}
set macro_orientation {u_hst R0 u_mtx0 R0 u_mtx1 R0 u_ts MX u_par MX u_mtx2 MX u_vec MX}
set macro_channels {{u_mtx0 u_mtx1} {u_ts u_par}}
set vector_gap 200.0
# Lane l reads field l mod 2 of macro l / 2.
set lane_macros {u_mtx0 u_mtx0 u_mtx1 u_mtx1 u_mtx2 u_mtx2}
set lane_band_depth 280.0
set pin_keepout 30.0
# Side of the square region that holds the receiver at the west link pins (um)
set receiver_region_size 240.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_equivalents {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Placement
# Register stages held together in the timing-driven global placement: name, end register
# patterns and the density of the held region. The history unit's multiplier stage
# (coefficient_2 and branch_voltage_2 to product_high_3 and product_low_3) lay over 500 um
# between the unit's memories and the voltage registers (trial r19), and missed by 0.33 ns
# routed (r18).
set held_stages {history_multiplier {u_hist.product_high_3* u_hist.product_low_3*} 0.6}
# Pack each unit to 70% locally. At 0.60 the injection unit spread over 1.2 mm and its
# read-add-write loop missed by 0.48 ns at the slow corner.
set place_density 0.70
# Repair margins by stage. Placement and the tree stage time with Steiner estimates, which
# are kinder than sign-off's extraction; the global-route estimate is harsher, and the
# routed ECO times against sign-off's own extraction rules.
set stage_setup_margin {place 0.4 cts 0.4 grt 0.1 eco 0.05}
set setup_margin 0.1
if {[info exists ::env(FLOW_STAGE)] && [dict exists $stage_setup_margin $::env(FLOW_STAGE)]} {
  set setup_margin [dict get $stage_setup_margin $::env(FLOW_STAGE)]
}
set hold_margin 0.05

# Clock tree
set tree_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_size 8
set tree_cluster_diameter 60
set tree_buffer_distance 100
set sram_clock_advance 0.5
set gate_max_sinks 64
# Longest way round an inner macro (u_vec) that a tree net may take to its loads on the far
# side before they get a buffer of their own at the macro's corner (um)
set inner_macro_max_detour 300

# Routing
set route_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
