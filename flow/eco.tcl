# ECO on the routed base database
source [file join [file dirname [info script]] setup.tcl]

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set start_time [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start_time) / 60.0}]]
}

read_db $build_dir/final.odb
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]

# Time the pins of the change on the base parasitics
# The port delays count from the clock arrivals as the SDC is read, so it follows the parasitics.
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $eco_dir/change/endpoints.tcl
source $flow_dir/eco_endpoints.tcl
foreach endpoint $eco_endpoints {
  set pin [endpoint_pin {*}$endpoint]
  set base_slack($endpoint) [list [endpoint_slack $pin max] [endpoint_slack $pin min]]
}
puts "eco: base timing read ([elapsed])"

# Remove the fill and record where every cell stands
remove_fillers
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

# Route as the base did
source $flow_dir/routing.tcl
global_route -start_incremental

# Apply the netlist change
source $eco_dir/change/change.tcl
foreach inst $eco_cells {
  set new_cell([$inst getName]) 1
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_nets] nets touched ([elapsed])"

# Put each new cell at the mean of the pins it connects
# Inputs count their driver and outputs their loads, so a cell that taps a long net sits
# by the net's source. Cells that only see other new cells follow them over a few passes.
# A cell that drives a moved pin counts only its anchor, the base net it now follows, among
# its inputs. It then sits on the old path, which is the late one.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $eco_cells {
    set points {}
    set anchor ""
    if {[dict exists $eco_anchor [$inst getName]]} {
      set anchor [$block findNet [dict get $eco_anchor [$inst getName]]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$anchor ne "" && [$iterm isInputSignal] && $net ne $anchor} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || ([info exists new_cell([$owner getName])] && $owner ni $placed)} {
          continue
        }
        if {[$iterm isOutputSignal] != [$other isInputSignal]} {
          continue
        }
        lappend points [pin_centre $other]
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$inst ni $placed} {
        lappend placed $inst
      }
    }
  }
}
if {[llength $placed] != [llength $eco_cells]} {
  error "eco: [expr {[llength $eco_cells] - [llength $placed]}] new cells found no connected pin"
}

# Size the new cells for setup
# Every base cell is dont_touch meanwhile, so only new cells change, and no buffer or clone
# is added.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set held {}
foreach inst [$block getInsts] {
  if {![info exists new_cell([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "eco: new cells sized ([elapsed])"

# Legalise the new cells only
# Every other cell is LOCKED for the placer and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_cell([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells added, moved and removed
set moved 0
set kept 0
set changed_cells $eco_cells
foreach name [array names start_place] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  incr kept
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
    incr moved
    lappend changed_cells $inst
  }
}
set removed [expr {[array size start_place] - $kept}]
set added [llength $eco_cells]
set handle [open $report_dir/eco_cells.txt w]
puts $handle "cells added    $added"
puts $handle "cells moved    $moved"
puts $handle "cells removed  $removed"
puts $handle "added + moved  [expr {$added + $moved}] (limit 300)"
close $handle
puts "eco: cells added $added, moved $moved, removed $removed"
if {$added + $moved > 300} {
  error "eco: [expr {$added + $moved}] cells added or moved, over the limit of 300"
}

# Reroute the nets whose pins changed
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: global routing done ([elapsed])"

# Route the change
source $flow_dir/route_changes.tcl
route_changes $report_dir/eco_drc.rpt $eco_dir/eco_failed.odb $changed_cells
check_antennas -report_file $report_dir/eco_antennas.txt
source $flow_dir/check_wires.tcl

# Keep the routed change and the base slack at its pins for the final step
# The router checker runs on this database in a run of its own before the fill
# (flow/check_markers.tcl).
global_connect
write_db $eco_dir/eco_routed.odb
set handle [open $report_dir/eco_base_slack.tcl w]
puts $handle [list array set base_slack [array get base_slack]]
close $handle
puts "eco: routed ([elapsed])"
