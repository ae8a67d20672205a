# Clock tree synthesis and repair
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl

# Estimate clock wires on M3
# The router keeps only the trunks on M4 to M7 and routes every leaf net like a signal,
# mostly on M2 and M3. An M5 estimate put run-1's leaves 100 to 250 ps early once routed.
set_wire_rc -clock -layer M3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# Take the memory clock pins off the tree
# The tree builder puts macros on a tree of their own, which then arrives well before the
# registers. The pins are joined to leaf nets of the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "memory clock pins held aside: [llength $memory_pins]"

# Build the trees of clk, fab_clk and pclk
# Leaves get BUFx8 or stronger, since a BUFx4 on a full 30 um cluster slews over 60 ps at TT
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Keep clusters within 30 um and buffer the trunks every 60 um, which halved the spread
# of fab_clk and cut that of clk by a tenth against the builder's defaults.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -distance_between_buffers 60 \
  -obstruction_aware

# Take out the builder's delay buffers
# The builder brings each clock gate's input level with the register pins but leaves out the
# gate's own tree, so its delay buffers (38 on this block) put the small gated trees 100 to 200 ps
# behind the rest. Its -delay_buffer_derate option has no effect in this OpenROAD build.
# remove_buffers gets one cell at a time, because with no cell found it removes every buffer.
set delay_buffers [get_cells -quiet delaybuf_*]
foreach buffer $delay_buffers {
  remove_buffers $buffer
}
puts "clock tree: [llength $delay_buffers] delay buffers removed"

# Return each clock net to the root of its tree
# Follow a leaf net up through buffers and inverters; stop at a clock gate.
proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each memory on the nearest leaf of the ungated register tree of its clock
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  set branches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[string match ICG* [[$inst getMaster] getName]] || ($output ne "NULL" && [$output getNet] ne "NULL")} {
      incr branches
    }
  }

  # Take only nets that drive registers alone, so the memory shares its leaf's arrival
  if {$driver eq "" || $flops == 0 || $branches > 0 || [tree_root $net] eq ""} {
    continue
  }
  lappend leaves [list $net [tree_root $net] {*}[$driver getLocation]]
}
foreach entry $memory_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "memory %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again with propagated clocks and latency-based port delays
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Drive each tree from a strong buffer at its port
# The port's own driver then sees one pin, and the tree starts with a sharp edge.
set core [$block getCoreArea]
foreach port {clk fab_clk pclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $port] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_root_$port -net_name ${port}_root
}
estimate_parasitics -placement

# Bring every leaf level with the late end of its clock's leaves
set level_parasitics -placement
source $flow_dir/clock_level.tcl
read_sdc $::env(SDC_FUNC)

# Repair the clock nets' slew and length, then setup
repair_clock_nets
set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
repair_design
unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
repair_timing -setup -setup_margin 5

# Repair hold with the kit's hold buffers, before any global route
# Hold repair on global routes stopped inside the resizer (runs/hold_repair.rst), so hold is
# repaired here on placement estimates, and the rounds after routing repair what the routes move.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalise the new buffers
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/cts.odb

# Report timing, ports, bands and clocks
set stage cts
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
