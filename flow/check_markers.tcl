# Router checker on a routed database
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/markers.tcl

read_db $::env(MARKER_DB)
set_thread_count $::env(THREADS)

# Check the whole die and list the nets of every marker
# The router leaves corner spacing and end-of-line markers between the nets that it routes and
# the held ones, and does not report them itself, so the stage checks again once every wire is
# back on its net.
drt::check_drc -output_file $::env(MARKER_REPORT)
lassign [marker_nets $::env(MARKER_REPORT)] markers rules nets groups
set block [ord::get_db_block]
set free {}

# Keep clock wires where they are when the tree is frozen
# In the ECO's first marker pass, 151 clock nets were routed again and 56 output port registers
# moved 2 ps past the 44 ps window. A marker between a clock net and a signal net is then left to
# the signal net. A short between clock nets alone frees them, since holding both would keep it
# for good, as it kept one between two levelling nets of pr-12 through two passes. Their other
# markers stay, because a leaf net routed again as a signal net can break the clock slew limit.
set hold_clocks [expr {[info exists ::env(MARKER_HOLD_CLOCKS)] && $::env(MARKER_HOLD_CLOCKS) eq "1"}]
set clock_only [dict create]
foreach marker $groups {
  lassign $marker rule group
  if {$rule ne "Short"} {
    continue
  }
  set signal 0
  foreach name $group {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      set signal 1
    }
  }
  if {!$signal} {
    foreach name $group {
      dict set clock_only $name 1
    }
  }
}
set held_clocks 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check_markers: no net $name in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$hold_clocks && [$net getSigType] eq "CLOCK" && ![dict exists $clock_only $name]} {
    incr held_clocks
    continue
  }
  lappend free $name
}
if {$hold_clocks} {
  puts "check_markers: $held_clocks clock nets of markers kept as routed, [dict size $clock_only] freed by shorts between clock nets alone"
}
set handle [open $::env(MARKER_NETS) w]
puts $handle [join $free \n]
close $handle
dict for {rule count} $rules {
  puts [format "check_markers: %5d %s" $count $rule]
}
puts "check_markers: $markers markers on [llength $free] signal nets"
