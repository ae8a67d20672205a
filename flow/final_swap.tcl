# Threshold swaps on the final route
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]

# Time the final wires from the final stage's parasitics
# Extraction writes the wires back without the router's patch rectangles, so this session
# never extracts. The L and SL cells share their footprint and pins, so a swap between them
# leaves every wire and its parasitics as they are.
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Record hold slack before any swap
proc hold_misses {} {
  set misses [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    dict set misses [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $misses
}
proc worst_slack {delay} {
  set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}
}
set hold_before [hold_misses]
puts [format "final_swap: before, setup %.1f ps, hold %.1f ps on %d endpoints" [worst_slack max] [worst_slack min] [dict size $hold_before]]

# Name the cells of each path
# A timing query frees the path ends of an earlier one, so every path is named first. The names
# are the database's, whose brackets are escaped, so that findInst finds registers too.
proc path_cells {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set cells {}
    foreach pin [[$path_end path] pins] {
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    lappend paths $cells
  }
  return $paths
}

# Pick the L cells of a path that may be swapped
# Clock-tree cells stay as they are, so the tree keeps its arrivals. A cell whose output has
# less than FINAL_SWAP_HOLD_GUARD of hold slack stays too, since the SL flavour is faster at
# every corner and a swap takes a few ps from each hold path through the cell.
set hold_guard $::env(FINAL_SWAP_HOLD_GUARD)
proc swap_candidates {cells} {
  global block hold_guard
  set names {}
  foreach name $cells {
    if {$name in $names} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      continue
    }
    set keep 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set keep 0
      }
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
      if {[string is double -strict $slack] && $slack < $hold_guard} {
        set keep 0
      }
    }
    if {$keep} {
      lappend names $name
    }
  }
  return $names
}

# Sum the setup and hold misses
proc timing_misses {} {
  set result {}
  foreach delay {max min} {
    set worst 0.0
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    lappend result $worst $total
  }
  return $result
}

# Swap one cell and keep the swap only if it lowers the sum of misses
# Neither worst slack may get worse.
proc try_swap {name master} {
  global block setup_worst setup_total hold_worst hold_total
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lassign [timing_misses] new_setup_worst new_setup_total new_hold_worst new_hold_total
  if {$new_setup_total + $new_hold_total > $setup_total + $hold_total + 0.05 \
      && $new_setup_worst >= $setup_worst - 0.05 && $new_hold_worst >= $hold_worst - 0.05} {
    lassign [list $new_setup_worst $new_setup_total $new_hold_worst $new_hold_total] setup_worst setup_total hold_worst hold_total
    puts [format "final_swap: %s to %s, setup %.1f ps (%.1f in all), hold %.1f ps (%.1f in all)" \
      $name $master $setup_worst $setup_total $hold_worst $hold_total]
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $old]
  return 0
}

# Name the clock pins of the registers that face a port
set port_clock_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_clock_pins [string map {\\ ""} [regsub {/[^/]+$} [get_full_name [[$path_end vertex] pin]] /CLK]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set port_clock_pins [string map {\\ ""} [get_full_name $pin]] 1
    }
  }
}

# List the L buffers that drive a register's clock pin alone
# These are its leaf buffer and the chain of single-load buffers above it, up to the first clock
# gate or branch. A leaf that also clocks a port register is left out, so that every port
# register stays inside its window around the mean arrival.
proc leaf_buffers {clock_pin} {
  global block port_clock_pins
  set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
  foreach iterm [$net getITerms] {
    set load [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [dict exists $port_clock_pins $load]} {
      return {}
    }
  }
  set buffers {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match *_ASAP7_75t_L [[$driver getMaster] getName]]} {
      lappend buffers [$driver getName]
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL" || [llength [$input getITerms]] != 2} {
      break
    }
    set net $input
  }
  return $buffers
}

# Move clock edges with leaf buffer swaps
# An SL leaf buffer clocks its registers a few ps earlier, with no wire moved. A launching leaf of a
# setup miss or a capturing leaf of a hold miss is swapped when that lowers the sum of misses
# and makes neither worst slack worse, and swapped back otherwise.
lassign [timing_misses] setup_worst setup_total hold_worst hold_total
set leaf_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # Take the first clock pin from the endpoint back, the launching register's
  # A path's pins come endpoint first and run on through the clock tree to the clock port.
  set clock_pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string match */CLK $name]} {
        lappend clock_pins $name
        break
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [[$path_end path] pin]]
    if {[string match */D $end] || [string match */SI $end]} {
      lappend clock_pins [regsub {/[^/]+$} $end /CLK]
    }
  }
  set tried {}
  set kept 0
  foreach clock_pin [lsort -unique $clock_pins] {
    foreach name [leaf_buffers $clock_pin] {
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      incr kept [try_swap $name [regsub {_L$} [[[$block findInst $name] getMaster] getName] _SL]]
    }
  }
  incr leaf_swaps $kept
  if {!$kept} {
    break
  }
}
puts "final_swap: $leaf_swaps leaf buffers swapped to SL"

# Swap the cells of the failing setup paths to SL, a pass at a time
set swapped [dict create]
for {set pass 1} {$pass <= $::env(FINAL_SWAP_PASSES)} {incr pass} {
  set failing [path_cells [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set swaps {}
  foreach cells $failing {
    foreach name [swap_candidates $cells] {
      if {$name ni $swaps} {
        lappend swaps $name
      }
    }
  }
  if {![llength $swaps]} {
    break
  }
  foreach name $swaps {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    dict set swapped $name $master
  }
  puts [format "final_swap: pass %d, %d failing endpoints, %d cells swapped to SL, setup now %.1f ps" \
    $pass [llength $failing] [llength $swaps] [worst_slack max]]
}

# Swap back the cells on paths that now miss hold, or miss it by more
for {set pass 1} {$pass <= 4} {incr pass} {
  set undo {}
  dict for {endpoint slack} [hold_misses] {
    if {[dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint] - 0.1} {
      continue
    }
    foreach name [lindex [path_cells [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1]] 0] {
      if {[dict exists $swapped $name] && $name ni $undo} {
        lappend undo $name
      }
    }
  }
  if {![llength $undo]} {
    break
  }
  foreach name $undo {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
    dict unset swapped $name
  }
  puts "final_swap: [llength $undo] cells swapped back for hold"
}
# Slow down hold misses by swapping their SL cells to L where setup allows
set slowed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set slows {}
  foreach cells [path_cells [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] {
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $slows || ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
      }
      set keep 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {($net ne "NULL" && [$net getSigType] eq "CLOCK") || ([string is double -strict $slack] && $slack < $::env(FINAL_SWAP_SETUP_GUARD))} {
          set keep 0
        }
      }
      if {$keep} {
        lappend slows $name
      }
    }
  }
  if {![llength $slows]} {
    break
  }
  foreach name $slows {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    dict unset swapped $name
  }
  incr slowed [llength $slows]
  puts [format "final_swap: pass %d, %d SL cells on hold misses swapped to L, hold now %.1f ps, setup %.1f ps" \
    $pass [llength $slows] [worst_slack min] [worst_slack max]]
}
# Try the cells that the hold guard kept, one at a time
# A launching flop whose output also feeds a scan input often has less than the guard of hold
# slack, yet enough for the few ps that the SL flavour takes.
lassign [timing_misses] setup_worst setup_total hold_worst hold_total
set tried {}
set guarded 0
foreach cells [path_cells [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] {
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $tried || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      continue
    }
    lappend tried $name
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock && [try_swap $name [regsub {_L$} [[$inst getMaster] getName] _SL]]} {
      dict set swapped $name [regsub {_SL$} [[$inst getMaster] getName] _L]
      incr guarded
    }
  }
}
puts "final_swap: $guarded cells swapped to SL one at a time"
set hold_after [hold_misses]
puts [format "final_swap: after, %d cells swapped, setup %.1f ps, hold %.1f ps on %d endpoints" \
  [dict size $swapped] [worst_slack max] [worst_slack min] [dict size $hold_after]]

# Write the database, DEF and netlist again
write_db $build_dir/final.odb
write_def $build_dir/final.def
source $flow_dir/netlist.tcl
write_logic_netlist $build_dir/final.v

# Report the timing after the swaps
set stage final
set parasitics extracted
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
