# Detailed routing of changed nets on a routed database

# Route only the nets that have no wire, and keep every other wire as it is
# Started on a routed database read from disk, the detailed router routes again every net
# that has a guide, and drops the wire of every net without one. Each routed net is therefore
# held for the run: its wire is copied into special wiring, the net is marked special, its
# guides are removed and its instance pins are disconnected, so that the router reads the copy
# as fixed metal and the pins as blockages. The copies are removed and the pins reconnected
# afterwards. With the pins left on the special net, the router found them no access point
# and crashed while writing the database back (dbITerm::setAccessPoint). Port pins stay
# connected, since the router crashes on a port without a net.
proc route_changes {drc_report} {
  set block [ord::get_db_block]
  set start [clock seconds]

  # Copy each routed net's wire into special wiring
  set held {}
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }

    # Hold the net
    set signature [list [$wire count] [$wire length]]
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net setSpecial
    $net clearGuides
    lappend held [list $net $signature $pins]
  }
  puts [format "route_changes: %d nets held with %d shapes (%.1f min)" [llength $held] $shapes \
    [expr {([clock seconds] - $start) / 60.0}]]

  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # Give the held nets back and check that their wires are unchanged
  set changed 0
  foreach entry $held {
    lassign $entry net signature pins
    odb::dbNet_destroySWires $net
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr changed
      continue
    }
    if {[list [$wire count] [$wire length]] ne $signature} {
      incr changed
    }
  }
  if {$changed} {
    error "route_changes: $changed held nets lost or changed their wires"
  }
  puts [format "route_changes: detailed routing took %.1f min, %d held nets unchanged" \
    [expr {([clock seconds] - $start) / 60.0}] [llength $held]]
}
