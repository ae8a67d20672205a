# Slack at the pins of the ECO change

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc endpoint_pin {instance pin} {
  return [get_pins $instance/$pin]
}
