# Clock arrival at register pins

# Return the clock and its latest propagated arrival (ps) at a clock pin, for each corner
# Only the rising edge is read, so the figure is the insertion delay from the clock's own edge.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock]} {
      continue
    }
    if {[llength $::corners] == 1} {
      set corner [lindex $::corners 0]
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# Collect arrivals at every register and memory clock pin, by pin and by clock
# arrival holds the first corner's figure, and arrival_fast the fast corner's where it is loaded.
proc collect_arrivals {} {
  global arrival arrival_fast arrivals arrival_clock
  # Update arrivals only, since required times take minutes with this SDC's exceptions
  sta::find_timing_cmd 0
  array unset arrival
  array unset arrival_fast
  array unset arrivals
  array unset arrival_clock
  set first [lindex $::corners 0]
  foreach pin [sta::all_registers -clock_pins] {
    set found [clock_arrival $pin]
    if {[dict size $found] != 1} {
      continue
    }
    set clock [lindex [dict keys $found] 0]
    if {![dict exists $found $clock $first]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival($name) [dict get $found $clock $first]
    set arrival_clock($name) $clock
    lappend arrivals($clock) $arrival($name)
    if {[dict exists $found $clock fast]} {
      set arrival_fast($name) [dict get $found $clock fast]
    }
  }
}
