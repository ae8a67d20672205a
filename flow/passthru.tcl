# Pass-through stage placement

# Return the flop that drives a net through at most two buffers or inverters
proc driving_flop {net depth} {
  if {$net eq "NULL" || $depth > 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set flop [driving_flop [$input getNet] [expr {$depth + 1}]]
        if {$flop ne ""} {
          return $flop
        }
      }
    }
  }
  return ""
}

# Find both stages of every bit from the exit port backwards
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set last [driving_flop [$bterm getNet] 0]
  set first [driving_flop [[$last findITerm D] getNet] 0]
  if {$last eq "" || $first eq ""} {
    error "pass-through bit $bit has no two flop stages"
  }
  lappend stage2 [list $bit $last]
  lappend stage1 [list $bit $first]
}
set named 0
foreach pair [concat $stage1 $stage2] {
  if {[string match *passthru* [[lindex $pair 1] getName]]} {
    incr named
  }
}
puts "pass-through: [llength $stage1] bits, $named of [expr {2 * [llength $stage1]}] flops named u_passthru*"

# Map the rows by height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mark what the taps already hold
array unset taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Put each flop in the nearest free slot of two columns beside its port
proc place_stage {pairs port_prefix columns} {
  global block dbu rows taken
  set placed 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair bit flop
    set port [$block findBTerm "$port_prefix\[$bit\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$flop getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 orient row_centre
      foreach column $columns {
        set x0 $column
        if {$x0 < 0} {
          set x0 [expr {-$column - $width}]
        }
        set x1 [expr {$x0 + $width}]
        if {$x0 < $row_x0 || $x1 > $row_x1} {
          continue
        }
        set free 1
        if {[info exists taken($row_y)]} {
          foreach span $taken($row_y) {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($row_centre - $port_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x0 $row_y $orient $x1]
        }
      }
    }
    if {$best eq ""} {
      error "no free slot for [$flop getName]"
    }
    lassign $best distance x0 row_y orient x1
    $flop setOrient $orient
    $flop setLocation $x0 $row_y
    $flop setPlacementStatus FIRM
    lappend taken($row_y) [list $x0 $x1]
    incr placed
  }
  return $placed
}

# Columns start on the site grid a few sites inside the strips; negative values count from the east
set site [expr {round(0.054 * $dbu)}]
set core_x0 [expr {round([lindex $core_box 0] * $dbu)}]
set core_x1 [expr {round([lindex $core_box 2] * $dbu)}]
set west_columns [list [expr {$core_x0 + 10 * $site}] [expr {$core_x0 + 40 * $site}]]
set east_columns [list [expr {-($core_x1 - 10 * $site)}] [expr {-($core_x1 - 40 * $site)}]]
puts "placed [place_stage $stage1 pt_in $west_columns] first-stage flops in the west strip"
puts "placed [place_stage $stage2 pt_out $east_columns] second-stage flops in the east strip"
