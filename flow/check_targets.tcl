# Floorplan and scan target check
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline 2:1, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict [expr {abs($die_width / $die_height - 2.0) < 0.01}] "outline [format %.2f $die_width] x [format %.2f $die_height] um is 2:1, long side east-west"

# Utilization of the area that macros leave free
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization >= 0.40 && $utilization <= 0.70}] "utilization [format %.1f [expr {100 * $utilization}]]% of the free core lies within 40% to 70%"

# SLVT share of the cells, fill aside
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
verdict [expr {$slvt_share <= 35.0}] "SLVT cells $slvt_cells of $cells ([format %.1f $slvt_share]%), at most 35%"

# Macros inside the core, on the grid, apart, and fixed in place
set grid [[ord::get_db_tech] getManufacturingGrid]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    set legal 0
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  [$inst getName] is off the manufacturing grid"
    set legal 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  [$inst getName] is not fixed ([$inst getPlacementStatus])"
    set legal 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  [$inst getName] overlaps [$other getName]"
      set legal 0
    }
  }
}
verdict [expr {$legal && [llength $macros] == 18}] "[llength $macros] macros inside the core, on the grid, fixed and apart"

# Stacked macros at least 1.08 um apart, for M4 spacing at their lowest pins
set stack_gap [expr {round(1.08 * $dbu)}]
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$gap >= 0 && $gap < $stack_gap} {
        puts "  [$other getName] stands [format %.3f [microns $gap]] um above [$inst getName]"
        incr crowded
      }
    }
  }
}
verdict [expr {$crowded == 0}] "$crowded stacked macro pairs closer than 1.08 um"

# Macro orientation and order
proc index_of {name keys} {
  foreach key $keys {
    if {[regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> value]} {
      return $value
    }
  }
  return -1
}
set oriented 1
set lane_x {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set half [index_of $name half]
  set want R0
  if {$master eq "fakeram_256x128" || $master eq "fakeram7_128x64"} {
    set want [expr {$half == 0 ? "MY" : "R0"}]
  }
  if {[$inst getOrient] ne $want} {
    puts "  $name is [$inst getOrient], expected $want"
    set oriented 0
  }
  if {$master eq "fakeram_256x128"} {
    lappend lane_x [list [index_of $name lane] $half [[$inst getBBox] xMin]]
  }
}
verdict $oriented "data and index banks face their channels (half 0 MY, half 1 R0), directories R0"
set ordered 1
set previous -1
foreach entry [lsort -integer -index 2 $lane_x] {
  lassign $entry lane half x
  set rank [expr {2 * $lane + $half}]
  if {$rank <= $previous} {
    set ordered 0
  }
  set previous $rank
}
verdict $ordered "data banks run by lane from west to east"

# Halos: no standard cell within 1 um of a macro
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the 1 um macro halos"

# ECO region kept at lower density
set eco_regions 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60} {
    incr eco_regions
  }
}
verdict [expr {$eco_regions >= 1}] "$eco_regions partial placement blockage for the ECO region"

# Pin sides from the order files
proc read_pin_order {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names $line
    }
  }
  close $handle
  return $names
}
set pin_dir [file join $flow_dir pins]
set misplaced 0
foreach edge {north south west east} {
  foreach name [read_pin_order $pin_dir/$edge.txt] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "  port $name is missing"
      incr misplaced
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      north {set ok [expr {[$box yMax] == [$die yMax]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
    }
    if {!$ok} {
      puts "  port $name is not on the $edge edge"
      incr misplaced
    }
  }
}
verdict [expr {$misplaced == 0}] "$misplaced ports off their edge"

# Stream bytes above and below their lanes
set lane_spans {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict lappend lane_spans [index_of [$inst getName] lane] [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set off_lane 0
foreach bterm [$block getBTerms] {
  if {![regexp {^[sm]_axis_tdata\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set lane [expr {$bit / 128}]
  set xs [dict get $lane_spans $lane]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < [tcl::mathfunc::min {*}$xs] || $x > [tcl::mathfunc::max {*}$xs]} {
    incr off_lane
  }
}
verdict [expr {$off_lane == 0}] "$off_lane stream data pins outside their lane's span"

# Pass-through exit level with its entry
set unlevel 0
for {set bit 0} {$bit < 288} {incr bit} {
  set entry [[lindex [[$block findBTerm "pt_in\[$bit\]"] getBPins] 0] getBBox]
  set exit [[lindex [[$block findBTerm "pt_out\[$bit\]"] getBPins] 0] getBBox]
  if {abs(([$entry yMin] + [$entry yMax]) - ([$exit yMin] + [$exit yMax])) > 2 * 48} {
    incr unlevel
  }
}
verdict [expr {$unlevel == 0}] "$unlevel pass-through exits more than one track from their entry"

# Scan: no plain flop left, and 16 chains through every scan flop
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
verdict [expr {$plain == 0}] "$plain flops without scan"

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow one chain from its scan input to its scan output
proc buffered_load {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  return [expr {[info exists found] ? $found : {}}]
}
set chain_ok 1
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 14 ? "clk" : ($chain == 14 ? "fab_clk" : "pclk")}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set wrong_clock 0
  while {1} {
    # Search the buffer tree on the net for the next scan input, since timing repair
    # buffers a flop's output and the next flop may hang on any branch, and hold repair puts
    # hold buffers (HB) ahead of scan inputs
    set next ""
    set front [list $net]
    for {set depth 0} {$depth < 12 && $next eq "" && [llength $front] > 0} {incr depth} {
      set deeper {}
      foreach probe $front {
        foreach iterm [$probe getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend deeper [[$inst findITerm Y] getNet]
          }
        }
      }
      set front $deeper
    }
    if {$next eq ""} {
      break
    }
    set inst $next
    if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]]} {
      puts "  chain $chain visits [$inst getName] twice"
      set chain_ok 0
      break
    }
    dict set scan_flops [$inst getName] 1
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $want} {
      incr wrong_clock
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  # Search the last flop's buffer tree for the chain's scan output
  set reaches 0
  set front [list $net]
  for {set depth 0} {$depth < 12 && !$reaches && [llength $front] > 0} {incr depth} {
    set deeper {}
    foreach probe $front {
      if {[lsearch -exact [lmap b [$probe getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0} {
        set reaches 1
      }
      foreach iterm [buffered_load $probe A] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend deeper [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $deeper
  }
  if {!$reaches || $wrong_clock > 0 || $length == 0} {
    puts "  chain $chain: $length flops, reaches scan_out $reaches, $wrong_clock on a clock other than $want"
    set chain_ok 0
  }
  if {$last ne "" && [regexp {\.stage1(\[[0-9]+\])?_reg$} [$last getName]]} {
    puts "  chain $chain ends on synchroniser first stage [$last getName]"
    set chain_ok 0
  }
  incr stitched $length
}
set unstitched [expr {[dict size $scan_flops] - $stitched}]
verdict [expr {$chain_ok && $unstitched == 0}] "16 chains on their clocks stitch $stitched scan flops, $unstitched left out"

# Routing layers: signals on M2 to M7, power mesh on M8 and M9
set settings [exec cat [file join $flow_dir global_place.tcl]]
verdict [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $settings] "placement routes signals and clocks on M2 to M7"
set power_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set power_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set power_layers [lsort [dict keys $power_layers]]
verdict [expr {"M8" in $power_layers && "M9" in $power_layers}] "power mesh on M8 and M9 (grid layers: $power_layers)"
set high_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $layer 1
      } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "$high_pins signal port shapes outside M2 to M7"
verdict [expr {[dict keys $supply_pins] eq "M9"}] "supply pins on M9 ([dict keys $supply_pins])"

if {$failures > 0} {
  puts "check_targets: $failures targets missed"
  exit 1
}
puts "check_targets: every target met"
