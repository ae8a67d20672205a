# Clock-gate branch balance

# The tree builder balances the clock-gate branches only coarsely, so a gate's registers can
# arrive up to 100 ps before the ungated ones, which hold the port registers. Delay buffers in
# front of an early gate's clock pin bring its registers' mean up to that of the ungated registers.
# A later gate clock also leaves more time for its enable.
source $flow_dir/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Return the STA names of the register clock pins below a net, through clock buffers
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      # Skip the tree builder's dummy loads, whose outputs are open
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[sinks_below $output]
      }
    } elseif {[string match SDFH* $master]} {
      lappend sinks [string map {\\ ""} [$inst getName]]/CLK
    }
  }
  return $sinks
}

# Find every clock gate on clk and the registers it clocks
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set gate_sinks([$inst getName]) [sinks_below [[$inst findITerm GCLK] getNet]]
  }
}

proc mean_of {pins} {
  global arrival
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[info exists arrival($pin)]} {
      set total [expr {$total + $arrival($pin)}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Add one delay buffer a round to each gate more than half a buffer early
set step 12.0
set added 0
for {set round 1} {$round <= 8} {incr round} {
  collect_arrivals
  array unset is_gated
  foreach gate $gates {
    foreach pin $gate_sinks([$gate getName]) {
      set is_gated($pin) 1
    }
  }
  set ungated {}
  foreach pin [array names arrival */CLK] {
    if {$arrival_clock($pin) eq "clk" && ![info exists is_gated($pin)]} {
      lappend ungated $pin
    }
  }
  set target [mean_of $ungated]
  set inserted 0
  foreach gate $gates {
    set mean [mean_of $gate_sinks([$gate getName])]
    if {$mean eq "" || $target - $mean < $step} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [string map {\\ ""} [$net getName]]] \
      -load_pins [get_pins [string map {\\ ""} [$gate getName]]/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$added -net_name clock_delay_net_$added
    incr inserted
  }
  puts [format "clock balance round %d: ungated mean %.1f ps, %d delay buffers added" $round $target $inserted]
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
