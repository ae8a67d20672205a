# Placement reports

set report_dir $build_dir/reports
file mkdir $report_dir
source $build_dir/bands.tcl
# Estimate parasitics unless the stage has extracted them
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics $parasitics
}

# Report slack per clock
set handle [open $report_dir/${stage}_timing.txt w]
puts $handle "clock     check  WNS (ps)  TNS (ps)  failing endpoints"
foreach clock {clk fab_clk pclk} {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    set failing [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $failing {
      set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
    }
    puts $handle [format "%-9s %-5s  %8.1f  %8.1f  %d" $clock $check $wns $tns [llength $failing]]
  }
}
close $handle

# Report the worst slack at each corner
set handle [open $report_dir/${stage}_corners.txt w]
puts $handle "corner     setup WNS (ps)  hold WNS (ps)"
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? $corner : [get_scenes *]}]
  set line [format "%-5s %-3s" $corner [dict get {slow SS fast FF typical TT} $corner]]
  foreach delay {max min} {
    set worst [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1]
    append line [format "  %13.1f" [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]]
  }
  puts $handle $line
}
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> unannotated
  puts $handle "extracted parasitics, $unannotated drivers without them"
}
close $handle

# Report the worst paths of each clock
foreach clock {clk fab_clk pclk} {
  report_checks -path_group $clock -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths_$clock.txt
  report_checks -path_group $clock -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_$clock.txt
}

# Report port paths against their budgets
set handle [open $report_dir/${stage}_ports.txt w]
puts $handle "interface   direction  budget (ps)  worst slack (ps)"
foreach {interface direction budget ports} {
  ingest     in   445  {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}
  ingest     out  445  {s_axis_tready}
  output     out  355  {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}
  output     in   355  {m_axis_tready}
  host       in   400  {qry_data[*] qry_valid res_ready dsc_ready}
  host       out  400  {qry_ready res_data[*] res_valid dsc_data[*] dsc_valid}
  passthru   in   550  {pt_in[*]}
  passthru   out  500  {pt_out[*]}
  apb        in   4000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb        out  4000 {apb_prdata[*] apb_pready apb_pslverr}
} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $ports] -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -group_path_count 1]
  }
  set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  puts $handle [format "%-11s %-10s %-12s %s" $interface $direction $budget $slack]
}
close $handle

# Report density of each band, with cells counted by their centres
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $macro_row row_y0 row_y1
lassign $data_row data_x0 data_x1
set bands [list \
  eco_region $eco_box \
  west_strip [list $core_x0 $core_y0 $west_strip_x $core_y1] \
  east_strip [list $data_x1 $core_y0 $core_x1 $core_y1] \
  north_band [list $west_strip_x $row_y1 $data_x1 $core_y1] \
  macro_row [list $west_strip_x $row_y0 $data_x1 $row_y1] \
  south_band [list $west_strip_x $core_y0 $data_x1 $row_y0]]
foreach {name box} $bands {
  set band_area($name) 0.0
  set blocked_area($name) 0.0
}
proc band_of {x y} {
  global bands
  foreach {name box} $bands {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}
proc overlap {box a0 b0 a1 b1} {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1, $a1) - max($x0, $a0)}]
  set height [expr {min($y1, $b1) - max($y0, $b0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] isBlock]} {
    # Count the macro and its halo as blocked
    foreach {name band_box} $bands {
      set blocked_area($name) [expr {$blocked_area($name) + [overlap $band_box [expr {$x0 - 1.08}] [expr {$y0 - 1.08}] [expr {$x1 + 1.08}] [expr {$y1 + 1.08}]]}]
    }
    continue
  }
  set name [band_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {$name ne ""} {
    set band_area($name) [expr {$band_area($name) + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set handle [open $report_dir/${stage}_bands.txt w]
puts $handle "band         box (um)                              free area (um2)  cell area (um2)  density"
foreach {name box} $bands {
  lassign $box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked_area($name)}]
  puts $handle [format "%-12s %-37s %15.1f  %15.1f  %6.1f%%" $name [format "%.1f %.1f %.1f %.1f" {*}$box] $free $band_area($name) [expr {100.0 * $band_area($name) / $free}]]
}
close $handle

# Report cell count, area and utilization
set cells 0
array unset flavour_count
set placed_area 0.0
set placed_macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set placed_macro_area [expr {$placed_macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    incr flavour_count($flavour)
    set placed_area [expr {$placed_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set handle [open $report_dir/${stage}_area.txt w]
puts $handle "placed cells $cells, cell area [format %.1f $placed_area] um2, macros [format %.1f $placed_macro_area] um2"
foreach flavour [lsort [array names flavour_count]] {
  puts $handle "flavour $flavour: $flavour_count($flavour) cells ([format %.1f [expr {100.0 * $flavour_count($flavour) / $cells}]]%)"
}
puts $handle "utilization [format %.1f [expr {100 * $placed_area / ($core_area - $placed_macro_area)}]]% of the free core, [format %.1f [expr {100 * ($placed_area + $placed_macro_area) / $core_area}]]% with macros"
close $handle
foreach file {timing corners ports bands area} {
  puts [exec cat $report_dir/${stage}_$file.txt]
}
