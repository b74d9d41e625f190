# Constraint, macro and supply checks on the placed database
source [file join [file dirname [info script]] common.tcl]
read_views
read_db $out_dir/$::env(FLOW_CHECK_STAGE).odb
set failures {}

# Read the constraints, keeping what the reader says about names that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
source $platform_dir/setRC.tcl
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
puts "check: $unmatched names in $::env(FLOW_SDC) match nothing"
if {$unmatched} {
  lappend failures "$unmatched unmatched names in $::env(FLOW_SDC)"
}

# Every endpoint must be constrained
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> count]} {
  lappend failures "$count unconstrained endpoints"
}
foreach warning [regexp -all -inline -line {^Warning: .*$} $messages] {
  if {![string match *unconstrained* $warning]} {
    lappend failures "check_setup: $warning"
  }
}
puts "check: check_setup done"

# Macros must sit inside the core on the manufacturing grid, fixed, apart and off the rows
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
      lappend failures "macro $name lies on row [$row getName]"
      break
    }
  }
}
puts "check: [llength $macros] macros checked"

# Every supply pin must be on its net, and each supply net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not on a supply net"
}
# Cells are not on their rows before legalization, so the grid is checked as at the
# floorplan: its own shapes and the macro supply pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
puts "check: supplies checked"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "check: constraints, macros and supplies pass on $::env(FLOW_CHECK_STAGE) with $::env(FLOW_SDC)"
