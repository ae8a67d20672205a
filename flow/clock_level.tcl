# Clock leaf levelling

# Every leaf net of a tree (one that reaches register or memory clock pins) is brought level
# with its clock's leaves at SS and at FF together. A leaf whose pins arrive early gets delay
# buffers ahead of its driver. Late leaves are left as they are: a stronger leaf driver loads
# the branch above it, which then delays every other leaf of that branch. The caller sets level_parasitics to -placement or -global_routing; with routes,
# each round is routed incrementally, so the figures are those of the wires as routed.
source $flow_dir/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Delay of one BUFx2 ahead of a leaf driver at SS and FF, and the window kept around the target
# A delay buffer keeps only 55% of its SS delay at FF, where wires keep all of theirs, so the
# count is chosen to leave the smaller of the two corners' errors.
set level_step_slow 18.4
set level_step_fast 10.1
set level_window 12.0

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

# Find each leaf: its driver, the driver's clock input and the clock pins it reaches
proc find_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set pins {}
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
        lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      } elseif {[string match ICG* $master]} {
        incr branches
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        incr branches
      }
    }

    # A net that also drives buffers or gates is no leaf: delay on it would reach the leaves below
    if {$driver eq "" || [llength $pins] == 0 || $branches > 0} {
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
    lappend leaves [list $driver $input $pins]
  }
  return $leaves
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

for {set round 1} {$round <= 4} {incr round} {
  collect_arrivals
  set leaves [find_leaves]

  # Measure each leaf at both corners
  array unset leaf_means
  array unset leaf_means_fast
  set measured {}
  foreach leaf $leaves {
    lassign $leaf driver input pins
    set mean [mean_of arrival $pins]
    if {$mean eq ""} {
      continue
    }
    set mean_fast [mean_of arrival_fast $pins]
    set clock $arrival_clock([lindex $pins 0])
    lappend leaf_means($clock) $mean
    if {$mean_fast ne ""} {
      lappend leaf_means_fast($clock) $mean_fast
    }
    lappend measured [list $driver $input $clock $mean $mean_fast]
  }

  # Take the 90th percentile of each clock's leaf means as its target, fixed in the first round
  # The late tenth of the leaves holds the largest gated branches; padding every leaf up to
  # them would add insertion delay, which on-chip variation charges to every path.
  foreach clock [array names leaf_means] {
    if {![info exists target($clock)]} {
      set target($clock) [percentile $leaf_means($clock) 0.9]
      if {[info exists leaf_means_fast($clock)]} {
        set target_fast($clock) [percentile $leaf_means_fast($clock) 0.9]
      }
    }
  }

  # Delay early leaves
  if {$level_parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
  set delayed 0
  set buffers 0
  foreach entry $measured {
    lassign $entry driver input clock mean mean_fast
    set deficit [expr {$target($clock) - $mean}]
    set deficit_fast [expr {$mean_fast ne "" && [info exists target_fast($clock)] ? $target_fast($clock) - $mean_fast : ""}]

    # Choose the buffer count that leaves the smaller worst error over both corners
    set best_count 0
    set best_error 1e9
    for {set count 0} {$count <= 24} {incr count} {
      set error [expr {abs($deficit - $count * $level_step_slow)}]
      if {$deficit_fast ne ""} {
        set error [expr {max($error, abs($deficit_fast - $count * $level_step_fast))}]
      }
      if {$error < $best_error - 0.1} {
        set best_error $error
        set best_count $count
      }
    }

    if {$best_count > 0 && $best_error < abs($deficit) - 0.5 * $level_window} {
      lassign [$driver getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set i 0} {$i < $best_count} {incr i} {
        incr level_added
        set pin [$driver findITerm $input]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [string map {\\ ""} [[$pin getNet] getName]]] \
          -load_pins [sta_pin $driver $input] -location $location \
          -buffer_name clock_level_${level_name}_$level_added -net_name clock_level_net_${level_name}_$level_added
        incr buffers
      }
      incr delayed
    }
  }
  set summary {}
  foreach clock [lsort [array names target]] {
    set fast [expr {[info exists target_fast($clock)] ? [format " (FF %.1f ps)" $target_fast($clock)] : ""}]
    lappend summary [format "%s %.1f ps%s" $clock $target($clock) $fast]
  }
  puts [format "clock level round %d: targets %s; %d leaves delayed by %d buffers" \
    $round [join $summary ", "] $delayed $buffers]
  flush stdout

  # Legalise and route the new buffers, then estimate again
  # On placement parasitics the new nets are estimated as they are made, and the buffers are
  # legalised once at the end. A fresh estimate after legalising stopped one run with
  # EST-0104 (inconsistent parasitics state), so a failed estimate leaves the incremental one.
  if {$level_parasitics eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  if {$delayed == 0} {
    break
  }
}
if {$level_parasitics eq "-placement"} {
  detailed_placement
  if {[catch {estimate_parasitics -placement} message]} {
    puts "clock level: estimate after legalising failed ($message)"
  }
}
