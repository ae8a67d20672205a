# Nets of the router checker's shorts
source [file join [file dirname [info script]] markers.tcl]

# List every net that a short names, clock nets too
lassign [marker_nets $::env(MARKER_REPORT)] markers rules nets groups
set shorts {}
foreach marker $groups {
  lassign $marker rule names
  if {$rule ne "Short"} {
    continue
  }
  foreach name $names {
    if {$name ni $shorts} {
      lappend shorts $name
    }
  }
}
set handle [open $::env(MARKER_NETS) w]
puts -nonewline $handle [join $shorts \n]
close $handle
puts "short_nets: [llength $shorts] nets in shorts of $markers markers"
