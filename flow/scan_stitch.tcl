# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Name the clock gate or port that drives a flop's clock pin
proc clock_driver {clock_pin} {
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Group scan flops by clock
foreach domain {clk fab_clk pclk} {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "scan flop [$inst getName] has no clock from clk, fab_clk or pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst $x $y [clock_driver [$inst findITerm CLK]]]
}
puts "scan flops: clk [llength $flops(clk)], fab_clk [llength $flops(fab_clk)], pclk [llength $flops(pclk)]"

# Order flops by clock gate, each gate's flops in a snake of horizontal bands
# Neighbours on a chain then share a clock branch, which keeps hold repair on the
# shift paths small.
proc snake {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y driver
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $driver $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Keep a synchroniser's first stage off the end of a chain
proc is_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

# Return the centre of a port's pin
proc port_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the distance in microns from a flop to a port
proc port_distance {inst name} {
  global dbu
  lassign [port_centre $name] port_x port_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
}

# Take the flop nearest a port out of a domain's list
proc take_nearest {domain port_name skip_first_stage} {
  upvar #0 flops($domain) entries
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {!($skip_first_stage && [is_first_stage $inst])} {
      set distance [port_distance $inst $port_name]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no $domain flop left for $port_name"
  }
  set inst [lindex $entries $best 0]
  set entries [lreplace $entries $best $best]
  return $inst
}

# Set aside a tail flop beside each scan_out port and a head flop beside each scan_in port
# The core ports are all on the west edge, so an eastern chain gains two long hops. These are
# timed at the shift clock, whereas a chain ending far from its port puts the long wire on a
# functional output path.
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk" : ($chain == 14 ? "fab_clk" : "pclk")}]
  set chain_tail($chain) [take_nearest $domain "scan_out\[$chain\]" 1]
  set chain_head($chain) [take_nearest $domain "scan_in\[$chain\]" 0]
}

# Split the other core flops into 14 vertical stripes by x, each stitched as a snake
set band [expr {round(10.0 * $dbu)}]
set core_flops [lsort -integer -index 1 $flops(clk)]
set core_count [llength $core_flops]
for {set chain 0} {$chain < 14} {incr chain} {
  set first [expr {$chain * $core_count / 14}]
  set last [expr {($chain + 1) * $core_count / 14 - 1}]
  set chains($chain) [snake [lrange $core_flops $first $last] $band]
}
set chains(14) [snake $flops(fab_clk) $band]
set chains(15) [snake $flops(pclk) $band]

# Return the net on an output port's driver input, replacing a tie by a buffer
proc output_net {bterm_name} {
  global block
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      $iterm disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bterm_name"]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      return [$buffer findITerm A]
    }
    return [$driver findITerm A]
  }
  error "output $bterm_name has no driver"
}

# Stitch each chain from its scan_in port to its scan_out port through SI and QN
for {set chain 0} {$chain < 16} {incr chain} {
  set members [list $chain_head($chain) {*}$chains($chain) $chain_tail($chain)]
  set chains($chain) $members

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set tail [output_net "scan_out\[$chain\]"]
  $tail disconnect
  $tail connect $net
  puts [format "chain %d: %d flops, from %s at %.1f um from scan_in to %s at %.1f um from scan_out" $chain [llength $members] \
    [$chain_head($chain) getName] [port_distance $chain_head($chain) "scan_in\[$chain\]"] \
    [$chain_tail($chain) getName] [port_distance $chain_tail($chain) "scan_out\[$chain\]"]]
}

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
