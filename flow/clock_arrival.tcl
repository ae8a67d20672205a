# Clock arrival at register pins

# Return the clock and its latest propagated arrival (ps) at a clock pin, at the first corner
proc clock_arrival {pin} {
  set corner [lindex $::corners 0]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_corner clock]} {
        continue
      }
      if {[llength $::corners] > 1 && $path_corner ne $corner} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

# Collect arrivals at every register and memory clock pin, by pin and by clock
proc collect_arrivals {} {
  global arrival arrivals arrival_clock
  sta::worst_slack_cmd max
  array unset arrival
  array unset arrivals
  array unset arrival_clock
  foreach pin [sta::all_registers -clock_pins] {
    set found [clock_arrival $pin]
    if {[dict size $found] != 1} {
      continue
    }
    lassign $found clock time
    set arrival([get_full_name $pin]) $time
    set arrival_clock([get_full_name $pin]) $clock
    lappend arrivals($clock) $time
  }
}

