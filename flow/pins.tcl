# Pin placement from the order files in flow/pins

# Read one order file, skipping comments
proc read_pin_order {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $handle
  return $names
}

# Snap a coordinate to a track of the given offset and pitch
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread pins evenly over a span of one edge, in order
proc spread_pins {names edge low high} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer M5 -location [list [on_track $along 0.012 0.048] $die_height] \
          -pin_size {0.024 0.2} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list [on_track $along 0.012 0.048] 0] \
          -pin_size {0.024 0.2} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 [on_track $along 0.012 0.048]] \
          -pin_size {0.2 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_width [on_track $along 0.012 0.048]] \
          -pin_size {0.2 0.024} -force_to_die_boundary
      }
    }
    incr index
  }
}

set pin_dir $flow_dir/pins
set listed {}

# Stream pins stand over their lanes, sixteen bytes to a lane pair
# Handshake pins go between the index columns and the data row.
foreach edge {north south} {
  set names [read_pin_order $pin_dir/$edge.txt]
  lappend listed {*}$names
  set others {}
  foreach lane {0 1 2 3} {
    set lane_pins($lane) {}
  }
  foreach name $names {
    if {[regexp {_tdata\[([0-9]+)\]} $name -> bit]} {
      lappend lane_pins([expr {$bit / 128}]) $name
    } elseif {[regexp {_tkeep\[([0-9]+)\]} $name -> byte]} {
      lappend lane_pins([expr {$byte / 16}]) $name
    } else {
      lappend others $name
    }
  }
  foreach lane {0 1 2 3} {
    spread_pins $lane_pins($lane) $edge {*}$lane_span($lane)
  }
  spread_pins $others $edge $index_x $data_row_x
}

# West pins by band: APB in the ingest band, descriptors in the gather band, the rest in the macro row
set names [read_pin_order $pin_dir/west.txt]
lappend listed {*}$names
set north_pins {}
set row_pins {}
set south_pins {}
foreach name $names {
  if {[string match apb_* $name] || $name in {pclk presetn scan_in[15] scan_out[15]}} {
    lappend north_pins $name
  } elseif {[string match dsc_* $name]} {
    lappend south_pins $name
  } else {
    lappend row_pins $name
  }
}
set core_top [expr {$die_height - $margin}]
set row_top [expr {$macro_row_y + $macro_row_height}]
spread_pins [lreverse $north_pins] west $row_top $core_top
spread_pins [lreverse $row_pins] west $macro_row_y $row_top
spread_pins [lreverse $south_pins] west $margin $macro_row_y

# Pass-through exit bits level with their entry bits
set names [read_pin_order $pin_dir/east.txt]
lappend listed {*}$names
foreach name $names {
  regexp {\[([0-9]+)\]} $name -> bit
  set entry [$block findBTerm "pt_in\[$bit\]"]
  set box [[lindex [$entry getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.2 0.024} -force_to_die_boundary
}

# Every port must be in exactly one order file
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $listed $name] < 0} {
    error "port $name is in no pin order file"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "a port is listed twice in the pin order files"
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "the pin order files name ports that the netlist lacks"
}
