# Floorplan
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design ssu
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell area with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core at 48% of the scan-size cell area, plus the macros
# CORE_AREA holds the figure from the first synthesis once it is fixed.
if {$::env(CORE_AREA) ne ""} {
  set core_area $::env(CORE_AREA)
} else {
  set core_area [expr {$cell_area / 0.48 + $macro_area}]
}
puts "cell area at scan size [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"

# Solve a 2:1 die whose core, inset by the margin, has that area
set row_height 0.27
set site_width 0.054
set margin 2.16
set die_height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]

# Widen the die when the macro row does not fit with its strips
set macro_row_width [expr {8.36 + 2 + 2 * 16.72 + 10 + 4 * (2 * 16.72 + 10) + 3 * 2}]
set minimum_width [expr {$macro_row_width + 24 + 2 * $margin}]
if {2 * $die_height < $minimum_width} {
  puts "warning: die widened to fit the macro row"
  set die_height [expr {ceil($minimum_width / 2 / (2 * $row_height)) * 2 * $row_height}]
}
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Split the spare width between the west strip, the gap before the data row and the east strip
set spare_width [expr {$core_width - $macro_row_width}]
set west_strip [expr {0.45 * $spare_width}]
set row_gap [expr {0.15 * $spare_width}]
set snap [expr {10 * $site_width}]
set west_strip [expr {round($west_strip / $snap) * $snap}]
set row_gap [expr {round($row_gap / $snap) * $snap}]

# Place the macro row north of centre, since the south band holds the gather
# Stacked macros stand at least 1.08 um apart, because an abutted macro leaves the lowest
# read-data pin of the one above it too close for M4 spacing. The gap is a whole number of M4
# tracks, the grid that place_macro keeps, and the row grows by the index column's three gaps.
set track_pitch 0.048
set macro_gap [expr {ceil(1.08 / $track_pitch) * $track_pitch}]
set macro_row_height [expr {ceil((4 * 21.6 + 3 * $macro_gap) / $row_height) * $row_height}]
set spare_height [expr {$core_height - $macro_row_height}]
set south_band [expr {round(0.6 * $spare_height / $row_height) * $row_height}]
set macro_row_y [expr {$margin + $south_band}]
set row_offset [expr {($macro_row_height - 84.0) / 2}]

set directory_x [expr {$margin + $west_strip}]
set index_x [expr {$directory_x + 8.36 + 2}]
set index_channel 10
set data_row_x [expr {$index_x + 2 * 16.72 + $index_channel + $row_gap}]
set lane_channel 10
set back_gap 2
source $flow_dir/macros.tcl

# Record the bands for the later stages
set band_file [open $build_dir/bands.tcl w]
puts $band_file "set core_box {$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]}"
puts $band_file "set macro_row {$macro_row_y [expr {$macro_row_y + $macro_row_height}]}"
puts $band_file "set west_strip_x [expr {$margin + $west_strip}]"
puts $band_file "set data_row {$data_row_x [expr {$x - $back_gap}]}"
foreach lane {0 1 2 3} {
  puts $band_file "set lane_span($lane) {$lane_span($lane)}"
}
close $band_file
source $build_dir/bands.tcl

# Place the ports
suppress_message PPL 70
source $flow_dir/pins.tcl

# Keep the issue stage beside the directory at lower density, to leave room for its change
set eco_box [list [expr {$margin + 70 * $site_width}] [expr {$macro_row_y + 21.6}] [expr {$directory_x - 1}] [expr {$macro_row_y + $macro_row_height - 21.6}]]
create_blockage -region $eco_box -max_density 50
set band_file [open $build_dir/bands.tcl a]
puts $band_file "set eco_box {$eco_box}"
close $band_file
puts "ECO region at $eco_box, density 50%"

# Insert taps and end caps, keeping rows clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Build the power grid
source $flow_dir/pdn.tcl

# Swap flops for scan flops
source $flow_dir/scan_swap.tcl

# Place the pass-through stages beside their ports
source $flow_dir/passthru.tcl

# Give every tie load its own tie cell
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie_pin
}

# Move each output buffer fed by a tie, and its tie, to the buffer's port
# repair_tie_fanout puts a tie that drives a port at the port, but a tie behind a port buffer is
# left at the core corner like every unplaced load.
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set port_ties 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set tie_net [[$buffer findITerm A] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    foreach tie_iterm [$tie_net getITerms] {
      set tie [$tie_iterm getInst]
      if {![$tie_iterm isOutputSignal] || ![string match TIE* [[$tie getMaster] getName]]} {
        continue
      }
      set pin_box [$bterm getBBox]
      set width [expr {[[$tie getMaster] getWidth] + [[$buffer getMaster] getWidth]}]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_pitch)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $buffer setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
      $buffer setPlacementStatus PLACED
      incr port_ties
    }
  }
}

# Report the largest tie fanout
set ties 0
set largest_fanout 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set largest_fanout [expr {max($largest_fanout, $fanout)}]
    }
  }
  incr ties
}
puts "tie cells $ties, largest fanout $largest_fanout, $port_ties with their port buffer at the port"

write_db $build_dir/floorplan.odb
