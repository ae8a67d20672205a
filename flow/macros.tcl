# Macro placement

# Return a bank's index from its instance name, such as lane 2 in "g_lane[2]"
# Each key may be given with its alternatives, such as {parity bank}.
proc name_index {name keys} {
  foreach key $keys {
    if {[regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> value]} {
      return $value
    }
  }
  error "no [lindex $keys 0] index in macro name $name"
}

# Return the macros of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a height up to the M4 track grid
proc on_track_grid {y} {
  global track_pitch
  return [expr {ceil($y / $track_pitch - 1e-6) * $track_pitch}]
}

# Place one macro at a lower-left corner in microns
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set data_banks [macros_of fakeram_256x128]
set index_macros [macros_of fakeram7_128x64]
set directory_macros [macros_of fakeram7_256x32]
if {[llength $data_banks] != 8 || [llength $index_macros] != 8 || [llength $directory_macros] != 2} {
  error "expected 8, 8 and 2 macros, found [llength $data_banks], [llength $index_macros] and [llength $directory_macros]"
}

# Macro sizes from their masters
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[[[lindex $data_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $data_banks 0] getMaster] getHeight] / double($dbu)}]
set index_width [expr {[[[lindex $index_macros 0] getMaster] getWidth] / double($dbu)}]
set index_height [expr {[[[lindex $index_macros 0] getMaster] getHeight] / double($dbu)}]
set directory_width [expr {[[[lindex $directory_macros 0] getMaster] getWidth] / double($dbu)}]
set directory_height [expr {[[[lindex $directory_macros 0] getMaster] getHeight] / double($dbu)}]

# Row of data banks, lane by lane from the west
# Each lane's half 0 is mirrored so that its pins face half 1 across the channel.
set x $data_row_x
foreach lane {0 1 2 3} {
  foreach bank $data_banks {
    if {[name_index [$bank getName] lane] != $lane} {
      continue
    }
    set half [name_index [$bank getName] half]
    if {$half == 0} {
      put_macro $bank $x [expr {$macro_row_y + $row_offset}] MY
    } else {
      put_macro $bank [expr {$x + $bank_width + $lane_channel}] [expr {$macro_row_y + $row_offset}] R0
    }
  }
  set lane_span($lane) [list $x [expr {$x + 2 * $bank_width + $lane_channel}]]
  set x [expr {$x + 2 * $bank_width + $lane_channel + $back_gap}]
}

# Index banks in two columns of four facing their channel
# Half 0 stands in the west column, mirrored, and half 1 in the east column as drawn.
# From the north: even low, even high, odd low, odd high.
foreach inst $index_macros {
  set name [$inst getName]
  set half [name_index $name half]
  set parity [name_index $name {parity bank}]
  set word [name_index $name {word part}]
  set slot [expr {3 - (2 * $parity + $word)}]
  set y [expr {[on_track_grid $macro_row_y] + $slot * ($index_height + $macro_gap)}]
  if {$half == 0} {
    put_macro $inst $index_x $y MY
  } else {
    put_macro $inst [expr {$index_x + $index_width + $index_channel}] $y R0
  }
}

# Directory macros west of the index columns, pins facing the west strip, half 0 to the north
set directory_y [on_track_grid [expr {$macro_row_y + ($macro_row_height - 2 * $directory_height - $macro_gap) / 2}]]
foreach inst $directory_macros {
  set half [name_index [$inst getName] half]
  set y [expr {$directory_y + (1 - $half) * ($directory_height + $macro_gap)}]
  put_macro $inst $directory_x $y R0
}
