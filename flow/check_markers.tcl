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
lassign [marker_nets $::env(MARKER_REPORT)] markers rules nets
set block [ord::get_db_block]
set free {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check_markers: no net $name in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend free $name
}
set handle [open $::env(MARKER_NETS) w]
puts $handle [join $free \n]
close $handle
dict for {rule count} $rules {
  puts [format "check_markers: %5d %s" $count $rule]
}
puts "check_markers: $markers markers on [llength $free] signal nets"
