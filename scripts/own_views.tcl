# Timing views for the block scripts

source [file join $::env(OWN_ROOT) flow/sws_solver/setup.tcl]

proc own_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the kit's Liberty for one corner, or for several as named corners
proc own_read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {![file readable $lib]} { own_fail "no Liberty $lib" }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc own_read_database {odb} {
  if {![file readable $odb] || [file size $odb] == 0} { own_fail "no database $odb" }
  read_db $odb
  if {[ord::get_db_block] eq "NULL"} { own_fail "$odb holds no block" }
}

# Read a SPEF under its own hierarchy divider. A flat layout whose names hold a slash
# is written with another divider, so the slash stays part of the name.
proc own_read_spef {spef {corner ""}} {
  if {![file readable $spef] || [file size $spef] == 0} { own_fail "no SPEF $spef" }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} { own_fail "$spef has no *DIVIDER line" }
  sta::set_path_divider $divider
  if {$corner eq ""} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -corner $corner $spef} message]
  }
  sta::set_path_divider /
  if {$failed} { own_fail "reading $spef: $message" }
}

# Fail unless every net with a load has parasitics from the SPEF. A driver whose net
# has no load (an unused SRAM output) has no wire to extract and is let pass.
proc own_check_annotation {} {
  set report [sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing] \
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    own_fail "cannot read the annotation report: $text"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [[[ord::get_db_block] findBTerm [get_full_name [get_ports $name]]] getNet]
    } else {
      own_fail "cannot find the unannotated driver $name"
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "parasitics: [llength $loaded] unannotated drivers with loads, $unloaded without, $partial partially annotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    own_fail "the SPEF does not cover the layout ([llength $loaded] loaded unannotated drivers such as [lindex $loaded 0], $partial partially annotated)"
  }
}

# Estimate parasitics from placement, for development before routing only
proc own_estimate_parasitics {} {
  puts "DEVELOPMENT MODE: parasitics estimated from placement, not extracted"
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints with the clock propagated. In development mode on a layout
# before its clock tree, the clock stays ideal as in the flow's own placement reports.
proc own_read_sdc {sdc {ideal 0}} {
  if {![file readable $sdc]} { own_fail "no SDC $sdc" }
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc
  if {$ideal} {
    puts "DEVELOPMENT MODE: ideal clocks"
  } else {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
