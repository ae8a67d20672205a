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

proc write_endpoint_report {path} {
  global eco_endpoints base_slack
  set handle [open $path w]
  puts $handle [format "%-52s %10s %10s %10s %10s" pin "setup base" "setup eco" "hold base" "hold eco"]
  foreach endpoint $eco_endpoints {
    set pin [endpoint_pin {*}$endpoint]
    lassign $base_slack($endpoint) setup hold
    puts $handle [format "%-52s %10s %10s %10s %10s" [join $endpoint /] $setup [endpoint_slack $pin max] $hold [endpoint_slack $pin min]]
  }
  close $handle
}
