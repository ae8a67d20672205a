# Clock tree report

source $flow_dir/clock_arrival.tcl
collect_arrivals

# Report insertion delay and skew per clock
set handle [open $report_dir/${stage}_clocks.txt w]
puts $handle "clock     sinks  min (ps)  mean (ps)  max (ps)  spread (ps)"
foreach clock {clk fab_clk pclk} {
  set times [lsort -real $arrivals($clock)]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean_arrival($clock) $mean
  puts $handle [format "%-9s %5d  %8.1f  %9.1f  %8.1f  %11.1f" $clock [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Report the same at FF where that corner is loaded
array unset fast_times
foreach pin [array names arrival_fast] {
  lappend fast_times($arrival_clock($pin)) $arrival_fast($pin)
}
foreach clock {clk fab_clk pclk} {
  if {![info exists fast_times($clock)]} {
    continue
  }
  set times [lsort -real $fast_times($clock)]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-9s %5d  %8.1f  %9.1f  %8.1f  %11.1f  (FF)" $clock [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Report memory clock arrivals against the registers' mean
# The memories' clock pin is the only lower-case clk pin among the sinks.
set memory_times {}
foreach name [array names arrival */clk] {
  lappend memory_times [expr {$arrival($name) - $mean_arrival(clk)}]
}
set memory_times [lsort -real $memory_times]
puts $handle [format "memories: %d clock pins from %+.1f to %+.1f ps of the clk mean" [llength $memory_times] [lindex $memory_times 0] [lindex $memory_times end]]

# Report port registers per interface against 5% of the period around the mean
puts $handle ""
puts $handle "interface   clock     registers  window (ps)  earliest (ps)  latest (ps)  outside"
foreach {interface clock period direction ports} {
  ingest      clk     888.9 in  {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}
  ingest      clk     888.9 out {s_axis_tready}
  output      clk     888.9 out {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}
  output      clk     888.9 in  {m_axis_tready}
  host        clk     888.9 in  {qry_data[*] qry_valid res_ready dsc_ready}
  host        clk     888.9 out {qry_ready res_data[*] res_valid dsc_data[*] dsc_valid}
  passthru    fab_clk 1000  in  {pt_in[*]}
  passthru    fab_clk 1000  out {pt_out[*]}
  apb         pclk    10000 in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb         pclk    10000 out {apb_prdata[*] apb_pready apb_pslverr}
} {
  # Take the register at the far end of every port path
  set ends {}
  if {$direction eq "in"} {
    foreach path_end [find_timing_paths -from [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ends [[$path_end vertex] pin]
    }
  } else {
    foreach path_end [find_timing_paths -to [get_ports $ports] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]]} {
          lappend ends $pin
        }
      }
    }
  }
  set window [expr {max(0.05 * $period, 30.0)}]
  set offsets {}
  foreach pin $ends {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set clock_pin [get_full_name $pin]
    if {![info exists arrival($clock_pin)]} {
      set clock_pin "[get_full_name [$pin instance]]/CLK"
    }
    if {[info exists arrival($clock_pin)]} {
      lappend offsets [expr {$arrival($clock_pin) - $mean_arrival($clock)}]
    }
  }
  set offsets [lsort -real $offsets]
  set outside 0
  foreach offset $offsets {
    if {abs($offset) > $window} {
      incr outside
    }
  }
  if {[llength $offsets] == 0} {
    puts $handle [format "%-11s %-9s %-3s %5d  %+11.1f  no register found" $interface $clock $direction 0 $window]
    continue
  }
  puts $handle [format "%-11s %-9s %-3s %5d  %+11.1f  %+13.1f  %+11.1f  %d" $interface $clock $direction [llength $offsets] $window [lindex $offsets 0] [lindex $offsets end] $outside]
}

# Report the SLVT share of the placed cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $handle ""
puts $handle [format "SLVT cells %d of %d (%.1f%%, limit 35%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $handle
puts [exec cat $report_dir/${stage}_clocks.txt]
