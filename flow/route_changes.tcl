# Detailed routing of changed nets on a routed database

# List a wire's shapes and vias in path order
proc wire_items {wire} {
  set items {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
        set x [$point getX]
        set y [$point getY]
        lappend items [list via $via [[$via getBottomLayer] getName] $x $y $x $y]
      } else {
        set layer [$shape getTechLayer]
        lappend items [list wire $layer [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $items
}

# List a wire's patch rectangles
# The path iterator leaves out the rectangles that the router adds for minimum area and
# end-of-line rules. Each one is written as a path of its own, a layer, a point and the
# rectangle's corners relative to it, and a held copy without them let the router put new
# wires within spacing of them (three quarters of the checker's markers in pr-10m).
proc wire_patches {wire} {
  if {![info exists ::wire_layers]} {
    set ::wire_layers [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
      dict set ::wire_layers [$layer getId] $layer
    }
  }
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    set head {}
    foreach offset {3 2 1} {
      lappend head [expr {$index < $offset ? -1 : [$wire getOpcode [expr {$index - $offset}]] & 31}]
    }
    if {$head ne {0 4 5}} {
      error "wire_patches: rectangle at entry $index of [[$wire getNet] getName] does not follow a path start and a point"
    }
    set layer [dict get $::wire_layers [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lappend patches [list $layer \
      [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
  }
  return $patches
}

# List a wire's encoding, patch rectangles included
# The shapes of a path leave out the router's patch rectangles, so the check after the run
# compares the encoding itself.
proc wire_encoding {wire} {
  set encoding {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend encoding [$wire getOpcode $index] [$wire getData $index]
  }
  return $encoding
}

# Route only the nets that have no wire, and keep every other wire as it is
# Started on a routed database read from disk, the detailed router routes again every net
# that has a guide, and drops the wire of every net without one. Each routed net is therefore
# held for the run: its wire is copied into special wiring, the net is marked special, its
# guides are removed and its instance pins are disconnected, so that the router reads the copy
# as fixed metal and the pins as blockages. The copies are removed and the pins reconnected
# afterwards. With the pins left on the special net, the router found them no access point
# and crashed while writing the database back (dbITerm::setAccessPoint). Port pins stay
# connected, since the router crashes on a port without a net. The router also writes an
# empty wire back for every special net, so each held wire is detached from its net for the
# run and attached again afterwards. Held nets get their guides back too, since a later
# global route gives guides only to nets without wires, and a held net that a later change
# frees needs its own.
#
# A held wire on M1 or M2 over a new, moved or resized cell can cover the only access to one
# of its pins, and the router then leaves a short on M2 that no pass removes (16 of them in
# the first ECO). Such nets are routed again with the change, on their own guides.
proc route_changes {drc_report failed_db changed_cells {end_iter 64}} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Bin the changed cells, widened by four M2 tracks for the access stubs
  set halo [expr {round(0.144 * $dbu)}]
  set bin [expr {10 * $dbu}]
  set areas [dict create]
  foreach inst $changed_cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend areas $bx,$by $area
      }
    }
  }
  set low_layers {M1 M2}

  # Hold each routed net, or free it where it crosses a changed cell
  set held {}
  set freed 0
  set unguided 0
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set items [wire_items $wire]
    set crossing 0
    foreach item $items {
      lassign $item kind object layer x0 y0 x1 y1
      if {$layer ni $low_layers} {
        continue
      }
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$crossing} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$crossing} {incr by} {
          if {![dict exists $areas $bx,$by]} {
            continue
          }
          foreach area [dict get $areas $bx,$by] {
            lassign $area ax0 ay0 ax1 ay1
            if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
              set crossing 1
              break
            }
          }
        }
      }
      if {$crossing} {
        break
      }
    }

    # Free a crossing net for the router
    if {$crossing} {
      odb::dbWire_destroy $wire
      incr freed
      if {![llength [$net getGuides]]} {
        incr unguided
      }
      continue
    }

    # Copy the wire and hold the net
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      lassign $item kind object layer x0 y0 x1 y1
      if {$kind eq "via"} {
        odb::dbSBox_create $special $object $x0 $y0 NONE
      } else {
        odb::dbSBox_create $special $object $x0 $y0 $x1 $y1 NONE
      }
    }
    set patches [wire_patches $wire]
    foreach patch $patches {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
    incr shapes [expr {[llength $items] + [llength $patches]}]
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set encoding [wire_encoding $wire]
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $encoding $pins $guides]
  }
  puts [format "route_changes: %d nets held with %d shapes, %d nets over %d changed cells routed again (%.1f min)" \
    [llength $held] $shapes $freed [llength $changed_cells] [expr {([clock seconds] - $start) / 60.0}]]
  if {$unguided} {
    error "route_changes: $unguided of the nets to route again have no guide"
  }

  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1

  # Give the held nets back and check that every shape is where it was
  set changed {}
  foreach entry $held {
    lassign $entry net wire encoding pins guides
    odb::dbNet_destroySWires $net
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
    set written [$net getWire]
    if {$written ne "NULL"} {
      if {[llength [wire_items $written]]} {
        lappend changed [$net getName]
      }
      odb::dbWire_destroy $written
    }
    $wire attach $net
    if {[wire_encoding $wire] ne $encoding} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    write_db $failed_db
    error "route_changes: [llength $changed] held nets lost or changed their wires, among them [lrange $changed 0 4]; the routed database is in $failed_db"
  }
  puts [format "route_changes: detailed routing took %.1f min, %d held nets unchanged" \
    [expr {([clock seconds] - $start) / 60.0}] [llength $held]]
}
