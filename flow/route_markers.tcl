# Route the nets of the checker's markers again
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_changes.tcl

read_db $::env(MARKER_DB)
set block [ord::get_db_block]

# Drop the wires of the named nets
# Both nets of a marker go back to the router, which then sees each against the other.
set handle [open $::env(MARKER_NETS) r]
set names [split [string trim [read $handle]] \n]
close $handle
# Leave the supply nets, whose shorts the signal net's new route mends
set unguided {}
set supply {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply $name
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $unguided]} {
  error "route_markers: [llength $unguided] nets have no guide, among them [lrange $unguided 0 4]"
}
puts "route_markers: [expr {[llength $names] - [llength $supply]}] nets to route again"
if {[llength $supply]} {
  puts "route_markers: supply nets [lsort -unique $supply] left as they are"
}

# Route them with every other wire held
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/routing.tcl
# The router's last passes work on a few stubborn markers for a minute each, which the next
# check hands back with both nets free, so a pass stops after 20 iterations.
route_changes $::env(MARKER_DRC) $build_dir/clean_route_failed.odb {} 20
source $flow_dir/check_wires.tcl
global_connect
write_db $::env(MARKER_DB)
