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

# Keep port registers on their own leaves unless their pins are over the limit itself
# A leaf buffer delays its registers by about 20 ps, and pr-7 moved the reset synchronizer's
# u_core_reset.stage2_reg 9 ps past the port-skew window so.
set port_clock_slew_limit 60.0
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

# Change buffers ahead of the clock repair
# A buffer inserted or removed after replace_cell in the same session stopped the estimator with
# EST-0104 (inconsistent parasitics state) in run-4's fifth round, so the splits and removals
# come before the clock drivers are resized. Hold repair still follows the clock repair.
set clock_group_size [expr {16 * $dbu}]

# Split the far loads of long nets on failing paths
# In pr-10m one BUFx10 from u_queue.job_read drove 74 loads of the data-bank address logic
# over 44 um, and its far loads saw 96 ps of wire and a slow edge (setup -64.0 ps). Threshold
# swaps cannot mend that. Where a failing path meets more than POST_ROUTE_SPLIT_DELAY ps of
# wire on a net of eight loads or more, the loads that see over half of the net's worst wire
# delay get a buffer for each 16 um square that they stand in, sized by its loads.
set split_delay $::env(POST_ROUTE_SPLIT_DELAY)
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Split a net once over all rounds
# Run-4's rounds split net14065 in each of four rounds and net12637 and net14076 in three,
# and left chains of split buffers of one load each ahead of the far loads.
proc split_before {net} {
  foreach iterm [$net getITerms] {
    if {[string match split_buffer* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Repeat once, since a split can leave the next path to the same endpoint the worst
set split_buffers 0
set split_done [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  # Name the stages of the paths first, since a timing query frees the path ends
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 4] {
    set previous ""
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[string first / $name] < 0} {
        set previous ""
        continue
      }
      if {$previous ne "" && $direction eq "input"} {
        dict set stages $previous,$name [list $previous $name]
      }
      set previous [expr {$direction eq "output" ? $name : ""}]
    }
  }
  set split_nets [dict create]
  foreach stage [dict values $stages] {
    lassign $stage driver load
    set net [get_nets -of_objects [get_pins $load]]
    set db_net [sta::sta_to_db_net $net]
    set wire_delay [expr {[pin_arrival [get_pins $load]] - [pin_arrival [get_pins $driver]]}]
    if {[$db_net getSigType] ne "CLOCK" && $wire_delay > $split_delay && [llength [$db_net getITerms]] > 8
        && ![dict exists $split_done [get_full_name $net]] && ![split_before $db_net]} {
      dict set split_nets [get_full_name $net] [list $net [get_pins $driver]]
      dict set split_done [get_full_name $net] 1
    }
  }

  # Buffer the far loads, one buffer for each 16 um square
  dict for {name entry} $split_nets {
    lassign $entry net driver
    set start [pin_arrival $driver]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [pin_arrival $pin] - $start)}]
    }
    set squares [dict create]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[pin_arrival $pin] - $start <= $worst / 2.0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      dict lappend squares [expr {[$box xMin] / $clock_group_size}],[expr {[$box yMin] / $clock_group_size}] $pin
    }
    dict for {key group} $squares {
      set x 0.0
      set y 0.0
      foreach pin $group {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $group]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $group]}]
      }
      set loads [llength $group]
      set cell [expr {$loads <= 12 ? "BUFx4f_ASAP7_75t_L" : $loads <= 24 ? "BUFx6f_ASAP7_75t_L" : "BUFx10_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $x $y] \
        -buffer_name split_buffer -net_name split_net
      incr split_buffers
    }
    puts [format "post-route repair: %s, %.1f ps of wire, far loads split into %d squares" $name $worst [dict size $squares]]
  }
}
puts "post-route repair: $split_buffers buffers on [dict size $split_done] long nets"

# Take out hold buffers and split chains that failing setup paths no longer need
# The clock-tree stage placed its hold buffers against that stage's clock arrivals, and the
# levelling on the fresh global route then moved whole leaves. In run-4's first round the worst
# setup path (qry_valid to u_issue.entry[1][20]_reg, -110.7 ps) ran through three HB4xp67 of
# 224 ps at SS whose outputs kept 89 to 111 ps of hold slack. A hold cell on a failing setup
# path goes when the hold slack at its output exceeds its own delay at SS plus the hold margin,
# which bounds its delay at every corner. Slack is read again after each removal. A split
# buffer that drives one pin of another buffer, left by a split of an earlier round, goes by
# the same rule: on run-4's third round the worst path (-69.5 ps routed) ran through three
# split buffers in a row.
proc chained_split {cell} {
  if {![string match split_buffer* [get_full_name $cell]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
  return [expr {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]}]
}
set hold_candidates [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match HB* [get_property $cell ref_name]] || [chained_split $cell]} {
      dict set hold_candidates [get_full_name $cell] $cell
    }
  }
}
set hold_removed 0
foreach cell [dict values $hold_candidates] {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set delay [expr {[pin_arrival $output] - [pin_arrival $input]}]
  if {[get_property $output slack_max] < 0.0 && [get_property $output slack_min] > $delay + $::env(HOLD_MARGIN)} {
    set db_name [[sta::sta_to_db_inst $cell] getName]
    remove_buffers $cell
    if {[$block findInst $db_name] eq "NULL"} {
      incr hold_removed
      # A split buffer added earlier in this round has no entry of its own
      unset -nocomplain before($db_name)
    }
  }
}
puts "post-route repair: [dict size $hold_candidates] hold cells and chained split buffers on failing setup paths, $hold_removed taken out"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Drive the clock nets whose register pins are slow
# Run-2 had 344 register clock pins over the 60 ps limit at TT, on BUFx8 leaves of up to 32
# registers and on lone registers left on branch nets. A leaf net gets a stronger driver, and
# the slow pins of a branch net get leaf buffers of their own, one for each 16 um square.
# The limit is judged at TT, where it applies, with 5 ps kept for the nets that route again.
# Judged at SS against 60 ps, run-3's route had 1,007 pins over it and the repair cost 122 ps
# of setup; at TT it had 345.
set clock_slew_limit 55.0
set typical_scene [get_scenes typical]
proc typical_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $::typical_scene max 0 3])}]
    }
  }
  return $slew
}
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
      if {[typical_slew [sta_iterm $iterm]] > $limit} {
        dict lappend slow [$net getName] $iterm
      }
    }
  }
  return $slow
}

# Leave BUFx16f leaves as they are and buffer their slow pins
# A buffer inserted on a net whose driver was resized in the same session stops the estimator
# with EST-0104 (inconsistent parasitics state). Run-4's second round upsized a BUFx16f leaf
# that the first had upsized, found its far pin still slow, and stopped there. Such a net
# keeps its slow pins, which the summary counts.
set clock_upsize [dict remove $upsize BUFx16f_ASAP7_75t_L]
set upsized [dict create]
set leaf_buffers 0
set unbuffered [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow [slow_clock_pins]
  puts "post-route repair: pass $pass, [llength [concat {*}[dict values $slow]]] clock pins on [dict size $slow] nets over $clock_slew_limit ps at TT"

  # Upsize each leaf driver once, and give slow pins leaf buffers where that is not enough
  set leaf_drivers {}
  dict for {name iterms} $slow {
    set net [$block findNet $name]
    lassign [clock_sinks $net] sinks branches
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$branches == 0 && $driver ne "" && ![dict exists $upsized [$driver getName]] && [dict exists $clock_upsize [[$driver getMaster] getName]]} {
      lappend leaf_drivers $driver
      continue
    }
    if {$driver ne "" && [dict exists $upsized [$driver getName]]} {
      dict set unbuffered $name 1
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
puts "post-route repair: [dict size $upsized] clock drivers upsized, $leaf_buffers leaf buffers added, [llength [concat {*}[dict values $slow]]] clock pins still over $clock_slew_limit ps at TT ([dict size $unbuffered] nets not buffered after their driver was upsized)"

# Give late port registers a stronger leaf driver
# Port registers must stay within 5% of the period (44.4 ps) of the mean clock arrival at SS.
# In pr-10m one BUFx8 leaf held 28 ingest registers at +44.6 to +48.4 ps and another 30 at
# +41.9 to +43.9 ps. A leaf with a port register later than 35 ps is upsized once.
source $flow_dir/clock_arrival.tcl
collect_arrivals
foreach clock [array names arrivals] {
  set mean_arrival($clock) [expr {[tcl::mathop::+ {*}$arrivals($clock)] / [llength $arrivals($clock)]}]
}
set late_leaves [dict create]
foreach name [dict keys $port_clock_pins] {
  if {![info exists arrival($name)] || $arrival($name) - $mean_arrival($arrival_clock($name)) <= 35.0} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set late_leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set late_upsized 0
dict for {name inst} $late_leaves {
  if {![dict exists $upsized $name] && [dict exists $upsize [[$inst getMaster] getName]]} {
    replace_cell [string map {\\ ""} $name] [dict get $upsize [[$inst getMaster] getName]]
    dict set upsized $name 1
    incr late_upsized
  }
}
puts "post-route repair: [dict size $late_leaves] leaves with a port register over 35 ps late, $late_upsized upsized"

# Repair setup with the moves of POST_ROUTE_SETUP_SEQUENCE, then hold
# Threshold swaps (vt_swap) keep every pin and wire, so nothing routes again and the router's
# markers on held wires do not grow. pr-8's rounds, which also sized and buffered, left 1,597
# markers. The margin covers the nets that route again for slew.
#
# Both repairs follow the clock-pin repair, whose leaf buffers and stronger drivers move the
# clock arrivals. In pr-10 the clock repair came after hold repair and undid part of it (hold
# +10.0 ps on estimates after repair, -43.5 ps at sign-off, at data-bank write-data pins whose
# clock had moved). The slew repair below asks for no arrival time.
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -skip_buffer_removal \
  -sequence $::env(POST_ROUTE_SETUP_SEQUENCE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$::env(POST_ROUTE_HOLD)} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# List the nets over a slew or capacitance limit on their extracted wires
set check_file $build_dir/reports/post_route_limits_$round.txt
report_check_types -max_slew -max_capacitance -violators > $check_file
set handle [open $check_file]
set over_lines 0
set over_nets [dict create]
foreach line [split [read $handle] \n] {
  if {![string match {*(VIOLATED)*} $line]} {
    continue
  }
  incr over_lines
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "post-route repair: no pin or port $name in $check_file"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set over_nets [get_full_name $net] $net
  }
}
close $handle
puts "post-route repair: $over_lines pins over a slew or capacitance limit, on [dict size $over_nets] nets"

# Repair slew and capacitance on those nets only
# The other nets keep their routes. On run-3's route the repair of every net put a BUFx2 ahead
# of 64 loads of a net that met its limits (the data-bank address logic) and took setup to
# -1,761 ps. New nets are estimated from their placement, and the rest keep their extracted
# wires. Nets routed again in pr-7's rounds came back up to 148 ps over the slew limit, so the
# repair keeps a margin.
set held_nets [get_nets -quiet -hierarchical *]
set_dont_touch $held_nets
if {[dict size $over_nets] > 0} {
  unset_dont_touch [dict values $over_nets]
}
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_SLEW_MARGIN)
unset_dont_touch $held_nets
report_parasitic_annotation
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
# routed net moves with a neighbour. A new cell can take the name of a hold cell taken out
# above, so its place is compared too.
proc same_place {name inst} {
  return [expr {[lrange $::before($name) 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [same_footprint $name $inst] && [same_place $name $inst]} {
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
  if {[same_footprint $name $inst] && [same_place $name $inst]} {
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
  } elseif {![same_place $name $inst]} {
    incr moved
  }
}
set handle [open $build_dir/reports/post_route_repair_$round.txt w]
puts $handle "cells added    $added"
puts $handle "cells resized  $resized"
puts $handle "cells swapped  $swapped (threshold only)"
puts $handle "cells moved    $moved"
puts $handle "cells removed  $hold_removed (hold cells and chained split buffers)"
puts $handle "nets rerouted  [dict size $touched]"
close $handle

# Route the touched nets again
# A fresh global route gives every net a guide in a few minutes, where the incremental one ran
# for over 85 minutes on the 39,157 nets that hold repair touched. The detailed router uses
# only the guides of the nets without wires.
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/routing.tcl
# The route is not timing driven, since no arrival time is asked for after the repairs.
global_route -congestion_iterations 100 -critical_nets_percentage 0 \
  -congestion_report_file $build_dir/reports/post_route_congestion_$round.rpt
write_db $build_dir/post_route_repaired.odb
source $flow_dir/route_changes.tcl

# Stop the router before its stubborn-tile iterations
# pr-7's third round spent 60 of its 64 iterations on 2 to 9 markers, and run-4's first round,
# at 66 violations after its guide-tile iterations, was killed by the memory limit at 44 GB in
# the first stubborn-tile iteration (iteration 7; the router runs iterations 0 to the end
# iteration given). What is left goes to the marker passes after the rounds.
route_changes $build_dir/reports/post_route_drc_$round.rpt $build_dir/post_route_failed.odb $changed_cells 6
check_antennas -report_file $build_dir/reports/post_route_antennas_$round.txt
source $flow_dir/check_wires.tcl
global_connect
write_db $build_dir/post_route.odb
