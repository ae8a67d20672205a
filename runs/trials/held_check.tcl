# Router checker with one net of each corner-spacing marker held as special wiring
# Run from the checkout with BUILD_DIR, THREADS, FLOW_VT and FLOW_HOME set, and TRIAL_DB, CHECK_BOX
# (dbu), TRIAL_OUT and HOLD_MODE (via, or cut for vias written as rectangles).
source flow/setup.tcl
source flow/route_changes.tcl
source flow/markers.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set box $::env(CHECK_BOX)
set report $::env(TRIAL_OUT)_a.rpt
drt::check_drc -box $box -output_file $report
# hold the first net of every corner-spacing marker
set handle [open $report]; set text [read $handle]; close $handle
set hold [dict create]
foreach {all srcs} [regexp -all -inline {violation type: Corner Spacing\n\s*srcs: ([^\n]*)} $text] {
  set names [regexp -all -inline {net:(\S+)} $srcs]
  set name [lindex $names 1]
  set name [string map {\\ {}} $name]
  dict set hold $name 1
}
set mode $::env(HOLD_MODE)
set shapes 0
foreach name [dict keys $hold] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "no net $name"; continue }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach item [wire_items $wire] {
    lassign $item kind object layer x0 y0 x1 y1
    if {$kind eq "via"} {
      if {$mode eq "via"} {
        odb::dbSBox_create $special $object $x0 $y0 NONE
      } else {
        foreach vbox [$object getBoxes] {
          set vlayer [$vbox getTechLayer]
          if {$vlayer eq "NULL"} { continue }
          if {$mode eq "metal" && [$vlayer getType] ne "ROUTING"} { continue }
          odb::dbSBox_create $special $vlayer [expr {$x0 + [$vbox xMin]}] [expr {$y0 + [$vbox yMin]}] [expr {$x0 + [$vbox xMax]}] [expr {$y0 + [$vbox yMax]}] NONE
        }
      }
    } else {
      odb::dbSBox_create $special $object $x0 $y0 $x1 $y1 NONE
    }
    incr shapes
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
  }
  foreach iterm [$net getITerms] { $iterm disconnect }
  $wire detach
  $net setSpecial
  $net clearGuides
}
puts "trial2: [dict size $hold] nets held ($mode)"
drt::check_drc -box $box -output_file $::env(TRIAL_OUT)_b.rpt
foreach r [list $report $::env(TRIAL_OUT)_b.rpt] {
  lassign [marker_nets $r] markers rules nets
  puts "trial2: $r $markers $rules"
}
