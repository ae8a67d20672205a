# Constraint, macro and supply check on the placed database
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read one mode's constraints; a name that matches nothing shows as a warning in the log
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Endpoints without a constraint, unclocked registers and loops
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set report [file join $build_dir reports check_setup_$mode.txt]
file mkdir [file dirname $report]
check_setup -verbose > $report
set handle [open $report r]
set findings [string trim [read $handle]]
close $handle
verdict [expr {$findings eq ""}] "check_setup finds nothing (see $report)"
# Count only ends at data inputs and ports. Leave out register and macro clock pins, which
# paths through a clock gate's enable reach and the gate's own latch check times, and
# unloaded macro outputs, which end no path.
set unconstrained {}
set left_out 0
foreach path_end [find_timing_paths -unconstrained -path_group unconstrained -group_path_count 100000 -endpoint_path_count 1] {
  set end_pin [[$path_end path] pin]
  set end_name [get_full_name $end_pin]
  if {[regexp {/(CLK|clk)$} $end_name] || ([string first / $end_name] >= 0 && [get_property $end_pin direction] eq "output")} {
    incr left_out
    continue
  }
  lappend unconstrained $end_pin
  puts "  unconstrained: $end_name"
}
puts "  $left_out ends at clock pins or unloaded macro outputs left out"
verdict [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"

# Macros legal: inside the core, fixed, apart, on the grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  illegal macro [$inst getName]"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
verdict [expr {$illegal == 0 && [llength $macros] == 18}] "[llength $macros] macros legal, $illegal faults"

# Supplies: every supply pin on its net, and each grid connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "$floating supply pins off VDD or VSS"
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} message]}] "$net grid connects every instance $message"
}

if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: every check passed"
