# Clock leaf levelling
source $flow_dir/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Delay of one chained BUFx2 at SS and FF with the late derate, and the window kept around the target
# A delay buffer keeps only 55% of its SS delay at FF, where wires keep all of theirs, so the
# count is chosen to leave the smaller of the two corners' errors.
set level_step_slow 20.5
set level_step_fast 11.2
set level_window 12.0

# Name the new cells after the parasitics in use (-placement or -global_routing)
set level_name [string map {- ""} $level_parasitics]
array unset target
array unset target_fast
if {![info exists level_added]} {
  set level_added 0
}

# Return the STA name of an instance pin
proc sta_pin {inst pin_name} {
  return [get_pins [string map {\\ ""} [$inst getName]]/$pin_name]
}

# Sort the loads of a clock net into register and memory clock pins and branches
proc clock_loads {net} {
  set driver ""
  set pins {}
  set branches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[string match ICG* $master]} {
      incr branches
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      incr branches
    }
  }
  return [list $driver $pins $branches]
}

# Hold the drivers of the clock nets in place while levelling on routes
# Legalising the new buffers would otherwise shift tree cells, and the router would route their
# nets again. They are released once levelling ends.
set held {}
if {$level_parasitics eq "-global_routing"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
}

# Give register pins that hang on a branch net a leaf driver of their own
# The tree builder leaves a lone sink on the branch above it, and a long-wire repair can do the
# same. Such a pin arrives up to 200 ps early, and no delay can go on its net.
set split 0
if {$level_parasitics eq "-global_routing"} {
  global_route -start_incremental
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_loads $net] driver pins branches
  if {$driver eq "" || [llength $pins] == 0 || $branches == 0} {
    continue
  }
  set load_pins {}
  foreach iterm $pins {
    lappend load_pins [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  incr split
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [string map {\\ ""} [$net getName]]] \
    -load_pins $load_pins -buffer_name clock_leaf_${level_name}_$split -net_name clock_leaf_net_${level_name}_$split
}
if {$level_parasitics eq "-global_routing"} {
  detailed_placement
  global_route -end_incremental -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
}
puts "clock level: $split register groups moved off branch nets onto leaf drivers of their own"

# Find each leaf: its driver, the driver's clock input and the clock pins it reaches
proc find_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [clock_loads $net] driver iterms branches

    # A net that also drives buffers or gates is no leaf: delay on it would reach the leaves below
    if {$driver eq "" || [llength $iterms] == 0 || $branches > 0} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^BUF} $master]} {
      set input A
    } else {
      continue
    }
    set pins {}
    foreach iterm $iterms {
      lappend pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
    lappend leaves [list $driver $input $pins]
  }
  return $leaves
}

# Return the delay buffers ahead of a leaf driver, nearest first
# A delay buffer is one that levelling added and that drives this one input alone.
proc delay_buffers {driver input} {
  set buffers {}
  set iterm [$driver findITerm $input]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set above ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set above [$candidate getInst]
      }
    }
    if {$above eq "" || ![string match clock_level_* [$above getName]]} {
      break
    }
    lappend buffers $above
    set iterm [$above findITerm A]
  }
  return $buffers
}

# Return the latest arrival at a pin at SS and at FF
proc pin_arrival {pin} {
  set slow ""
  set fast ""
  dict for {clock times} [clock_arrival $pin] {
    if {[dict exists $times [lindex $::corners 0]]} {
      set slow [dict get $times [lindex $::corners 0]]
    }
    if {[dict exists $times fast]} {
      set fast [dict get $times fast]
    }
  }
  return [list $slow $fast]
}

proc mean_of {table pins} {
  upvar #0 $table times
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[info exists times($pin)]} {
      set total [expr {$total + $times($pin)}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

for {set round 1} {$round <= 5} {incr round} {
  collect_arrivals
  set leaves [find_leaves]

  # Measure each leaf at both corners, with and without its delay buffers
  # A leaf's own arrival is its mean less the delay from the input of its farthest delay buffer
  # to its driver's input.
  array unset own_means
  array unset own_means_fast
  set measured {}
  foreach leaf $leaves {
    lassign $leaf driver input pins
    set mean [mean_of arrival $pins]
    if {$mean eq ""} {
      continue
    }
    set mean_fast [mean_of arrival_fast $pins]
    set clock $arrival_clock([lindex $pins 0])
    set buffers [delay_buffers $driver $input]
    set own $mean
    set own_fast $mean_fast
    if {[llength $buffers] > 0} {
      lassign [pin_arrival [sta_pin $driver $input]] end end_fast
      lassign [pin_arrival [sta_pin [lindex $buffers end] A]] start start_fast
      set own [expr {$mean - ($end - $start)}]
      if {$mean_fast ne "" && $end_fast ne ""} {
        set own_fast [expr {$mean_fast - ($end_fast - $start_fast)}]
      }
    }
    lappend own_means($clock) $own
    if {$own_fast ne ""} {
      lappend own_means_fast($clock) $own_fast
    }
    lappend measured [list $driver $input $clock $mean $mean_fast $buffers]
  }

  # Fix each clock's target in the first round, one buffer past the 90th percentile of own arrivals
  # Own arrivals leave out the delay buffers of the levelling before, so the padding does not
  # raise the target at every stage. The late tenth of the leaves holds the largest gated
  # branches. Padding every leaf up to them would add insertion delay, which on-chip variation
  # charges to every path.
  foreach clock [array names own_means] {
    if {![info exists target($clock)]} {
      set target($clock) [expr {[percentile $own_means($clock) 0.9] + $level_step_slow}]
      if {[info exists own_means_fast($clock)]} {
        set target_fast($clock) [expr {[percentile $own_means_fast($clock) 0.9] + $level_step_fast}]
      }
    }
  }

  # Add delay buffers to early leaves and take them off late ones
  # A late leaf keeps its driver. A stronger leaf driver would load the branch above it and so
  # delay every other leaf of that branch.
  if {$level_parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
  set delayed 0
  set added 0
  set advanced 0
  set removed 0
  foreach entry $measured {
    lassign $entry driver input clock mean mean_fast buffers
    set deficit [expr {$target($clock) - $mean}]
    set deficit_fast [expr {$mean_fast ne "" && [info exists target_fast($clock)] ? $target_fast($clock) - $mean_fast : ""}]

    # Choose the change in buffer count that leaves the smaller worst error over both corners
    set best_count 0
    set best_error 1e9
    # Try the smaller changes first, so that a tie keeps the fewer
    # Every leaf keeps at least one delay buffer, so that the branch net above keeps its loads and
    # is not routed again. A leaf without buffers gets its first one here on placement
    # parasitics, and on routes only when it is early. Buffers are taken off nearest first.
    set lowest [expr {[llength $buffers] > 0 || $level_parasitics eq "-placement" ? 1 - [llength $buffers] : 0}]
    set counts {}
    for {set step 0} {$step <= 24} {incr step} {
      foreach count [lsort -integer -unique [list $step -$step]] {
        if {$count >= $lowest} {
          lappend counts $count
        }
      }
    }
    foreach count $counts {
      set error [expr {abs($deficit - $count * $level_step_slow)}]
      if {$deficit_fast ne ""} {
        set error [expr {max($error, abs($deficit_fast - $count * $level_step_fast))}]
      }
      if {$error < $best_error - 0.1} {
        set best_error $error
        set best_count $count
      }
    }
    if {$best_count == 0 || ($lowest <= 0 && $best_error >= abs($deficit) - 0.5 * $level_window)} {
      continue
    }

    if {$best_count > 0} {
      lassign [$driver getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set i 0} {$i < $best_count} {incr i} {
        incr level_added
        set pin [$driver findITerm $input]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [string map {\\ ""} [[$pin getNet] getName]]] \
          -load_pins [sta_pin $driver $input] -location $location \
          -buffer_name clock_level_${level_name}_$level_added -net_name clock_level_net_${level_name}_$level_added
        incr added
      }
      incr delayed
    } else {
      foreach buffer [lrange $buffers 0 [expr {-$best_count - 1}]] {
        remove_buffers [get_cells [string map {\\ ""} [$buffer getName]]]
        incr removed
      }
      incr advanced
    }
  }
  set summary {}
  foreach clock [lsort [array names target]] {
    set fast [expr {[info exists target_fast($clock)] ? [format " (FF %.1f ps)" $target_fast($clock)] : ""}]
    lappend summary [format "%s %.1f ps%s" $clock $target($clock) $fast]
  }
  puts [format "clock level round %d: targets %s; %d leaves delayed by %d buffers, %d advanced by %d" \
    $round [join $summary ", "] $delayed $added $advanced $removed]
  flush stdout

  # Legalise and route the new buffers, then estimate again
  # On placement parasitics the new nets are estimated as they are made, and the buffers are
  # legalised once at the end. A fresh estimate after legalising stopped one run with
  # EST-0104 (inconsistent parasitics state), so a failed estimate leaves the incremental one.
  # These routes serve only the estimates, and the stage ends with a fresh route that must
  # have no overflow, so congestion is allowed here. Run-4's first incremental route after
  # removing 731 buffers stopped with GRT-0116 after the default 50 iterations.
  if {$level_parasitics eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
  }
  if {$delayed == 0 && $advanced == 0} {
    break
  }
}
if {$level_parasitics eq "-placement"} {
  detailed_placement
  if {[catch {estimate_parasitics -placement} message]} {
    puts "clock level: estimate after legalising failed ($message)"
  }
}

# Release the held drivers
foreach inst $held {
  $inst setPlacementStatus PLACED
}
