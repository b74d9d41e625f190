# Scan replacement and stitching

# Swap every flip-flop for its scan twin and tie its scan enable to the port.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_equivalents $master]} continue
    set twin [[ord::get_db] findMaster [dict get $::scan_equivalents $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr count
  }
  puts "scan: replaced $count flip-flops"
  return $count
}

proc scan_flops {} {
  set twins [dict values $::scan_equivalents]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order the scan flops along a serpentine of horizontal strips and cut the order into equal chains.
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flip-flops for $chains chains"
  }
  set die [$block getDieArea]
  set strip [expr {([$die yMax] - [$die yMin]) / (4 * $chains)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$die yMin]) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set in_net [scan_input_net [$block findBTerm "$::scan_in_port\[$chain\]"]]
    set out_term [$block findBTerm "$::scan_out_port\[$chain\]"]
    set previous $in_net
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_port $out_term $previous
    puts "scan: chain $chain has [expr {$last - $first + 1}] flip-flops"
  }
}

# The buffered net of a scan input port. The ports are unread until the chains exist, so
# buffer_ports leaves them without a buffer, and one is added here.
proc scan_input_net {term} {
  set block [ord::get_db_block]
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm X] getNet]
    }
  }
  set label [string map {[ _ ] {}} [$term getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${label}_buffer]
  set buffered [odb::dbNet_create $block ${label}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  scan_place_at_pin $buffer $term
  return $buffered
}

# Put a new buffer inside the core next to its pin; legalization finishes the job.
proc scan_place_at_pin {buffer term} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The net on Q, made when Q is open
proc scan_output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Drive a scan output port from the chain's last flip-flop through a buffer. The
# port buffer that buffer_ports placed is kept and its input moved off the tie-off.
proc scan_drive_port {term net} {
  set block [ord::get_db_block]
  set port_net [$term getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    scan_remove_dangling $old
    return
  }
  set label [string map {[ _ ] {}} [$term getName]]
  $term disconnect

  # The net keeps the port's name when the port leaves it, so that a netlist written from
  # the database would join the port to the tie-off again: rename it.
  $port_net rename ${label}_released
  scan_remove_dangling $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${label}_buffer]
  set port_net [odb::dbNet_create $block ${label}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $term connect $port_net
  scan_place_at_pin $buffer $term
}

# Remove a tie cell or buffer that is left driving nothing
proc scan_remove_dangling {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} return
  set driver [[lindex $iterms 0] getInst]
  set master [[$driver getMaster] getName]
  if {$master in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[string match sg13g2_buf_* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_remove_dangling $input
  }
}

# Count chains by tracing from each scan input port
proc scan_chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  set twins [dict values $::scan_equivalents]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [scan_input_net [$block findBTerm "$::scan_in_port\[$chain\]"]]
    set length 0
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $twins} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    lappend lengths $length
  }
  return $lengths
}
