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
