# Repair on the routed database
source [file join [file dirname [info script]] setup.tcl]

# Start from the detailed route, or from the last round's result
set round $::env(POST_ROUTE_ROUND)
read_db $::env(POST_ROUTE_INPUT)
source $flow_dir/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# Time the routed wires as extracted, and estimate the nets that repair makes
# The wires are extracted before this stage in a run of their own (flow/extract.tcl).
# Placement estimates are made first and the extracted wires then read over them, so the
# resizer re-estimates only the nets that it changes. Without an estimate it timed those with
# no wire at all (EST-0027) and could not rebuffer (RSZ-0075, about 1,000 times in the first
# minutes of setup repair).
#
# The estimate is raised by POST_ROUTE_WIRE_SCALE over the kit's signal wire values. In pr-8's
# first round, nets of over 20 um came back from the router with 9 to 13% more length and 14 to
# 20% more capacitance than estimated, and each round lost about 90 ps of setup on long nets of
# many loads (one of 67 loads at the data-bank address logic).
set wire_scale $::env(POST_ROUTE_WIRE_SCALE)
set_wire_rc -signal -resistance [expr {$wire_scale * 3.23151e-02}] -capacitance [expr {$wire_scale * 1.73323e-01}]
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/post_route_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stop when a later round finds the routed timing met
# Repair times the nets that it changes on placement estimates, so each round after the first
# checks the result on its own extracted wires.
set setup_met [expr {[sta::worst_slack_cmd max] >= 0.0}]
set hold_met [expr {!$::env(POST_ROUTE_HOLD) || [sta::worst_slack_cmd min] >= 0.0}]
puts "post-route repair: round $round, setup [expr {$setup_met ? "met" : "not met"}], hold [expr {$hold_met ? "met or not repaired" : "not met"}]"
if {$round > 1 && $setup_met && $hold_met} {
  puts "post-route repair: timing met on the routed wires"
  exit
}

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

# Drive the clock nets whose register pins are slow
# Run-2 had 344 register clock pins over the 60 ps limit at TT, on BUFx8 leaves of up to 32
# registers and on lone registers left on branch nets. The slew at SS is the larger, so it is
# held to 60 ps here. A leaf net gets a stronger driver, and the slow pins of a branch net
# get leaf buffers of their own, one for each 16 um square.
set clock_slew_limit 60.0
set upsize {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc clock_sinks {net} {
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      incr branches
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $branches]
}
proc sta_iterm {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc slow_clock_pins {} {
  set slow [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [clock_sinks $net] sinks branches
    foreach iterm $sinks {
      set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set limit [expr {[dict exists $::port_clock_pins $name] ? $::port_clock_slew_limit : $::clock_slew_limit}]
      if {[get_property [sta_iterm $iterm] slew_max] > $limit} {
        dict lappend slow [$net getName] $iterm
      }
    }
  }
  return $slow
}
set clock_group_size [expr {16 * $dbu}]

# Keep port registers on their own leaves unless their pins are far over the limit
# A leaf buffer delays its registers by about 20 ps, and pr-7 moved the reset synchronizer's
# u_core_reset.stage2_reg 9 ps past the port-skew window so. Their pins stay on the leaf up to
# 80 ps at SS, which is under the 60 ps limit at TT.
set port_clock_slew_limit 80.0
set port_clock_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [[$path_end vertex] pin]]
  dict set port_clock_pins [string map {\\ ""} [regsub {/[^/]+$} $pin /CLK]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set port_clock_pins [string map {\\ ""} [get_full_name $pin]] 1
    }
  }
}
puts "post-route repair: [dict size $port_clock_pins] port register clock pins"
set upsized [dict create]
set leaf_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow [slow_clock_pins]
  puts "post-route repair: pass $pass, [llength [concat {*}[dict values $slow]]] clock pins on [dict size $slow] nets over $clock_slew_limit ps"

  # Upsize each leaf driver once, and give slow pins leaf buffers where that is not enough
  set leaf_drivers {}
  dict for {name iterms} $slow {
    set net [$block findNet $name]
    lassign [clock_sinks $net] sinks branches
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$branches == 0 && $driver ne "" && ![dict exists $upsized [$driver getName]] && [dict exists $upsize [[$driver getMaster] getName]]} {
      lappend leaf_drivers $driver
      continue
    }
    set groups [dict create]
    foreach iterm $iterms {
      set box [$iterm getBBox]
      dict lappend groups [expr {[$box xMin] / $clock_group_size}],[expr {[$box yMin] / $clock_group_size}] $iterm
    }
    dict for {key group} $groups {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $group]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $group]}]
      }
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects [sta_iterm [lindex $group 0]]] \
        -load_pins [lmap iterm $group {sta_iterm $iterm}] -location [list $x $y] \
        -buffer_name clock_slew_buffer -net_name clock_slew_net
      incr leaf_buffers
    }
  }
  foreach inst $leaf_drivers {
    replace_cell [string map {\\ ""} [$inst getName]] [dict get $upsize [[$inst getMaster] getName]]
    dict set upsized [$inst getName] 1
  }
}
set slow [slow_clock_pins]
puts "post-route repair: [dict size $upsized] clock drivers upsized, $leaf_buffers leaf buffers added, [llength [concat {*}[dict values $slow]]] clock pins still over $clock_slew_limit ps"

# Repair slew, capacitance, setup and hold
# New and changed nets are estimated from their placement, and the rest keep their extracted wires.
# Buffers are kept, so no load moves to another net without a new cell beside it.
# Rounds of pr-7 met setup on estimates and lost 52 to 71 ps once the change was routed, and
# nets routed again came back up to 148 ps over the slew limit, so both repairs keep a margin.
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_SLEW_MARGIN)
report_parasitic_annotation
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -skip_buffer_removal
report_worst_slack -max -digits 1
if {$::env(POST_ROUTE_HOLD)} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}
report_parasitic_annotation

# Compare cells by footprint
# The L and SL flavours of a cell differ only in their threshold implant, so a swap between
# them keeps every pin and obstruction and needs no new route. pr-8's first start counted
# 1,553 such swaps as resized cells and freed 11,334 nets for the router.
proc footprint {master} {
  return [regsub {_ASAP7_75t_S?L$} $master ""]
}
proc same_footprint {name inst} {
  return [expr {[info exists ::before($name)] && [footprint [lindex $::before($name) 0]] eq [footprint [[$inst getMaster] getName]]}]
}

# Legalise the new and resized cells only
# Every other cell is LOCKED for the placer and set back to PLACED afterwards, so that no
# routed net moves with a neighbour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [same_footprint $name $inst]} {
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
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[same_footprint $name $inst] && [lrange $before($name) 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend changed_cells $inst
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
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {![same_footprint $name $inst]} {
    incr resized
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr swapped
  } elseif {[lrange $before($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set handle [open $build_dir/reports/post_route_repair_$round.txt w]
puts $handle "cells added    $added"
puts $handle "cells resized  $resized"
puts $handle "cells swapped  $swapped (threshold only)"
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
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/post_route_congestion_$round.rpt
write_db $build_dir/post_route_repaired.odb
source $flow_dir/route_changes.tcl

# Stop the router after 30 iterations
# pr-7's third round spent 60 of its 64 iterations on 2 to 9 markers; what is left goes to the
# marker passes that follow the rounds.
route_changes $build_dir/reports/post_route_drc_$round.rpt $build_dir/post_route_failed.odb $changed_cells 30
check_antennas -report_file $build_dir/reports/post_route_antennas_$round.txt
source $flow_dir/check_wires.tcl
global_connect
write_db $build_dir/post_route.odb
