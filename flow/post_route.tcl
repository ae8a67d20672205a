# Repair on the routed database
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/detail_route.odb
source $flow_dir/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# Time the routed wires as extracted, and estimate the nets that repair makes
# Placement estimates are made first and the extracted wires then read over them, so the
# resizer re-estimates only the nets that it changes. Without an estimate it timed those with
# no wire at all (EST-0027) and could not rebuffer (RSZ-0075, about 1,000 times in the first
# minutes of setup repair).
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/post_route_before.spef
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/post_route_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's master and place, and every net's pins, to find what repair touches
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Give each data input port a buffer of its own
# An input port that meets more than one pin fails the port-buffer rule. Clock ports have
# their root buffers from the tree step.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 2} {
    continue
  }
  set loads [llength [$net getITerms]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $dbu, min([$core xMax] - $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name [string map {[ _ ] _} [$bterm getName]]_port_buffer \
    -net_name [string map {[ _ ] _} [$bterm getName]]_buffered
  puts "post-route repair: [$bterm getName] gets a port buffer ahead of $loads pins"
}

# Repair slew, capacitance, setup and hold
# New and changed nets are estimated from their placement, and the rest keep their extracted wires.
# Buffers are kept, so no load moves to another net without a new cell beside it.
repair_design
report_parasitic_annotation
repair_timing -setup -setup_margin 0 -skip_buffer_removal
report_worst_slack -max -digits 1
if {$::env(POST_ROUTE_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
report_parasitic_annotation

# Legalise the new and resized cells only
# Every other cell is LOCKED for the placer and set back to PLACED afterwards, so that no
# routed net moves with a neighbour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a new, moved or resized cell, or whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "post-route repair: [dict size $touched] nets to route again"

# Count what repair added, resized and moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange $before($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set handle [open $build_dir/reports/post_route_repair.txt w]
puts $handle "cells added    $added"
puts $handle "cells resized  $resized"
puts $handle "cells moved    $moved"
puts $handle "nets rerouted  [dict size $touched]"
close $handle
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the touched nets again
# A fresh global route gives every net a guide in a few minutes, where the incremental one ran
# for over 85 minutes on the 39,157 nets that hold repair touched. The detailed router uses
# only the guides of the nets without wires.
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/routing.tcl
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/post_route_congestion.rpt
write_db $build_dir/post_route_repaired.odb
source $flow_dir/route_changes.tcl
route_changes $build_dir/reports/post_route_drc.rpt
check_antennas -report_file $build_dir/reports/post_route_antennas.txt
source $flow_dir/check_wires.tcl
global_connect
write_db $build_dir/post_route.odb
