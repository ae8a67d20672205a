# Last repairs on the clean route
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/clean_route.odb
source $flow_dir/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time the extracted wires, with estimates for the nets that repair makes
# The wires are extracted in a run of their own before this stage (flow/extract.tcl).
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/final_repair_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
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

# Find the port registers, whose clock pins sign-off holds to 5% of the period around their mean
set port_clock_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [[$path_end vertex] pin]]
  dict set port_clock_pins [regsub {/[^/]+$} $pin /CLK] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
}
source $flow_dir/clock_arrival.tcl
proc port_arrivals {} {
  global arrival arrival_clock port_clock_pins port_mean
  collect_arrivals
  array unset port_mean
  array set sum {}
  array set count {}
  foreach name [dict keys $port_clock_pins] {
    if {![info exists arrival($name)]} {
      continue
    }
    set clock $arrival_clock($name)
    set sum($clock) [expr {[info exists sum($clock)] ? $sum($clock) + $arrival($name) : $arrival($name)}]
    set count($clock) [expr {[info exists count($clock)] ? $count($clock) + 1 : 1}]
  }
  foreach clock [array names sum] {
    set port_mean($clock) [expr {$sum($clock) / $count($clock)}]
    puts [format "final repair: %d port registers on %s, mean clock arrival %.1f ps" $count($clock) $clock $port_mean($clock)]
  }
}
port_arrivals

# Delay the leaves of early port registers
# Run-4's route left 30 ingest input registers on one BUFx16f leaf 95 to 108 ps ahead of the
# mean, and 3 more on two other leaves, while the rounds only upsize late leaves. The early
# port registers of a leaf move behind a buffer of their own, and a buffer is added ahead of
# it until the group's earliest register lies within FINAL_REPAIR_SKEW_TARGET of the window
# half-width of the mean. The new nets are timed on placement estimates here, and the
# routed figure is read at sign-off.
set target $::env(FINAL_REPAIR_SKEW_TARGET)
set early_groups [dict create]
foreach name [dict keys $port_clock_pins] {
  if {![info exists arrival($name)]} {
    continue
  }
  set clock $arrival_clock($name)
  set window [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  if {$arrival($name) >= $port_mean($clock) - $target * $window} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  dict lappend early_groups [[$iterm getNet] getName] [list $name $iterm]
}
set delay_buffers 0
dict for {net_name group} $early_groups {
  set x 0.0
  set y 0.0
  foreach entry $group {
    set box [[lindex $entry 1] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $group]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $group]}]
  }
  set names [lmap entry $group {lindex $entry 0}]
  set pins [lmap name $names {get_pins $name}]
  set clock $arrival_clock([lindex $names 0])
  set window [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]

  # Drive the group from a leaf buffer, then put buffers ahead of it
  set cell BUFx12f_ASAP7_75t_L
  set load_pins $pins
  set net [get_nets $net_name]
  for {set stage 1} {$stage <= 6} {incr stage} {
    insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -location [list $x $y] \
      -buffer_name port_delay_buffer -net_name port_delay_net
    incr delay_buffers
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set net [get_nets -of_objects $input]
    set load_pins [list $input]
    set cell BUFx4f_ASAP7_75t_L
    port_arrivals
    set earliest [tcl::mathfunc::min {*}[lmap name $names {set arrival($name)}]]
    puts [format "final repair: leaf %s, %d early port registers, %d buffers, earliest %.1f ps, %.1f ps from the mean" \
      $net_name [llength $names] $stage $earliest [expr {$earliest - $port_mean($clock)}]]
    if {$earliest >= $port_mean($clock) - $target * $window} {
      break
    }
  }
}
puts "final repair: [dict size $early_groups] leaves with early port registers, $delay_buffers delay buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Split the slow loads of nets over the slew limit
# On run-4u, repair_design judged the nets that it changed on placement estimates and left
# net12493 (a BUFx6f, 19 loads, 43.2 fF of extracted wire) over the limit; a stronger driver
# alone took its worst pin only from 367.8 to 333.2 ps. Every load of such a net whose slew
# on the extracted wire exceeds FINAL_REPAIR_SLEW_SHARE of the limit moves behind a buffer,
# one for each 16 um square, so that the net loses the far wire. The slews are read before
# any buffer goes in, since a changed net is timed on estimates from then on.
set check_file $build_dir/reports/final_repair_limits.txt
report_check_types -max_slew -violators > $check_file
set handle [open $check_file]
set slew_nets [dict create]
foreach line [split [read $handle] \n] {
  if {![string match {*(VIOLATED)*} $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    dict set slew_nets [get_full_name $net] [list $net [lindex $line 1]]
  }
}
close $handle
set square [expr {16 * $dbu}]
set slew_groups {}
dict for {name entry} $slew_nets {
  lassign $entry net limit
  set squares [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $::env(FINAL_REPAIR_SLEW_SHARE) * $limit} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    dict lappend squares [expr {[$box xMin] / $square}],[expr {[$box yMin] / $square}] $pin
  }
  dict for {key group} $squares {
    lappend slew_groups [list $net $group]
  }
  puts "final repair: $name over the slew limit, slow loads in [dict size $squares] squares"
}
foreach entry $slew_groups {
  lassign $entry net group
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
    -buffer_name slew_buffer -net_name slew_net
}
puts "final repair: [dict size $slew_nets] nets over the slew limit, [llength $slew_groups] slew buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalise the new cells only
# Every other cell is LOCKED for the placer and set back to PLACED afterwards.
proc footprint {master} {
  return [regsub {_ASAP7_75t_S?L$} $master ""]
}
proc unchanged {name inst} {
  return [expr {[info exists ::before($name)]
    && [footprint [lindex $::before($name) 0]] eq [footprint [[$inst getMaster] getName]]
    && [lrange $::before($name) 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged [$inst getName] $inst]} {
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
set touched [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  if {[unchanged [$inst getName] $inst]} {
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
puts "final repair: [llength $changed_cells] cells new, resized or moved, [dict size $touched] nets to route again"

# Route the touched nets, holding every other wire
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/routing.tcl
global_route -congestion_iterations 100 -critical_nets_percentage 0 \
  -congestion_report_file $build_dir/reports/final_repair_congestion.rpt
source $flow_dir/route_changes.tcl
route_changes $build_dir/reports/final_repair_drc.rpt $build_dir/final_repair_failed.odb $changed_cells 6
check_antennas -report_file $build_dir/reports/final_repair_antennas.txt
source $flow_dir/check_wires.tcl
global_connect
write_db $build_dir/final_repair_routed.odb
