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
# A timing query frees the path ends of an earlier one, so every path is named first.
proc path_cells {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set cells {}
    foreach pin [[$path_end path] pins] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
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
