# sws_solver clock structure

# SRAM clock pins are clocked ahead of the registers around them: the read data
# (5.3 to 5.6 ns at the slow corner) gains the time, and most of the SRAM input hold
# (up to 1.0 ns) is covered without delay cells.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  return $pins
}

# Before the tree, stand in for the advance with an ideal latency on the SRAM clock pins.
proc model_sram_clock_advance {} {
  set_clock_latency [expr {-$::sram_clock_advance}] [sram_clock_pins]
}

# Take the SRAM clock pins off the clock net, so that the tree builder balances
# only the registers and clock gates.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/A_CLK is not connected"
    }
    lappend detached [$inst getName] [$net getName]
    $pin disconnect
  }
  set ::detached_sram_clocks $detached
  puts "clock: detached [expr {[llength $detached] / 2}] SRAM clock pins"
}

# Hang each SRAM clock pin on the tree net, below its own root net, whose arrival at the
# slow corner is nearest to the registers' mean less the advance. Distance counts at
# 0.2 ps/um, so that of two nets with equal arrivals the nearer one is taken.
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - $::sram_clock_advance}]
  puts [format "clock: mean register latency %.3f ns, SRAM target %.3f ns" $mean $target]
  foreach {name root} $::detached_sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_cost 1e9
    foreach net [sram_clock_candidates [$block findNet $root]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set arrival 0.0
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lassign [$driver getAvgXY] found dx dy
      }
      set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
      set cost [expr {abs($arrival - $target) + 0.0002 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $pin connect $best
    puts [format "clock: %s/A_CLK on %s (cost %.3f ns)" $name [$best getName] $best_cost]
  }
}

# The root net and the tree nets below it that still take a load under the fanout limit
proc sram_clock_candidates {root} {
  set candidates {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$loads < 8} {
      lappend candidates $net
    }
  }
  return $candidates
}

# Split each clock gate whose registers exceed max_sinks into copies, one for each group of
# nearby registers, placed at the group's centre. The tree builder clocks a gate early by
# the insertion delay of the tree below it, which the gate's enable path loses; small
# local groups keep that tree to one or two levels.
proc clone_clock_gates {master max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$iterm ne $output} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        }
      }
    }
    if {[llength $sinks] <= $max_sinks} continue
    set groups [split_by_location $sinks $max_sinks]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr clones
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $group]
      $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock: added $clones clock gate copies, at most $max_sinks registers a gate"
  return $clones
}

# Halve a list of {item x y} across its longer side until each part has at most limit items
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# A tree net with loads on both sides of an inner macro (rows north and south of it, the
# die edge on its west) is routed round the macro's open east end, which the tree builder,
# timing a straight wire, does not see. In r18 such a net (clknet_4_7_0_clk_regs, a buf_8)
# ran from the south edge of u_vec round its east end to loads north of it: 0.215 pF of
# wire, 202.67 ps of slew at the typical corner against 150 (a buf_16 there still gave 171).
# The loads on the far side from the driver get a buffer of their own at the macro's
# corner on their side, when the way round is longer than max_detour_um; the buffer halves
# the wire, whose delay it replaces.
proc buffer_inner_macro_clock_nets {wrappers master max_detour_um} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::macro_halo]
  set max_detour [ord::microns_to_dbu $max_detour_um]
  set cell [[ord::get_db] findMaster $master]
  set count 0
  foreach wrapper $wrappers {
    set inst [$block findInst $wrapper.u_ram]
    if {$inst eq "NULL"} {
      error "clock: no macro $wrapper.u_ram"
    }
    set box [$inst getBBox]
    set open_x [expr {[$box xMax] + $halo}]
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found dx dy
      set driver_side [inner_macro_side $box $open_x $dx $dy]
      if {$driver_side eq "open"} continue
      set far {}
      set longest 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set side [inner_macro_side $box $open_x $x $y]
        if {$side eq "open" || $side eq $driver_side} continue
        set corner_y [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
        set detour [expr {abs($open_x - $dx) + abs($corner_y - $dy) + abs($open_x - $x) + abs($corner_y - $y)}]
        set longest [expr {max($longest, $detour)}]
        lappend far [$iterm getInst] [$iterm getMTerm]
      }
      if {![llength $far] || $longest <= $max_detour} continue
      set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
      set corner_y [expr {$far_side eq "north" ? [$box yMax] + $halo : [$box yMin] - $halo}]
      set index $count
      while {[$block findInst clkbuf_${wrapper}_$index] ne "NULL"} {
        incr index
      }
      set name clkbuf_${wrapper}_$index
      set buffer [odb::dbInst_create $block $cell $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach {inst mterm} $far {
        set iterm [$inst findITerm [$mterm getName]]
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation $open_x $corner_y
      $buffer setPlacementStatus PLACED
      set location [list [ord::dbu_to_microns $open_x] [ord::dbu_to_microns $corner_y]]
      puts [format "clock: %s drives %d loads %s of %s from %s, %.0f um round it: buffer %s at %s" \
        [$net getName] [expr {[llength $far] / 2}] $far_side $wrapper $driver_side \
        [ord::dbu_to_microns $longest] $name $location]
      incr count
    }
  }
  puts "clock: $count tree nets buffered round inner macros"
  return $count
}

# Side of an inner macro on which a point lies: north or south within its width and
# halo, else open
proc inner_macro_side {box open_x x y} {
  if {$x >= $open_x} { return open }
  if {$y >= [$box yMax]} { return north }
  if {$y <= [$box yMin]} { return south }
  return open
}
