# ECO threshold swaps on the change
source [file join [file dirname [info script]] setup.tcl]

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_db $eco_dir/final.odb
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]
source $flow_dir/eco_endpoints.tcl
source $eco_dir/change/endpoints.tcl
source $report_dir/eco_base_slack.tcl

# Time the final wires from the final stage's parasitics
# Extraction rewrites the wires without the router's patch rectangles, so this session never
# extracts. The L and SL cells share their footprint and pins, so a swap between them leaves
# every wire and its parasitics as they are.
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $eco_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Swap the cells on failing paths to the change's pins to the SL flavour
# The change's cells go first. A base cell on such a path is swapped too, which keeps its
# place and wires, so no frozen item moves. In eco-6 one pin of the change,
# u_issue.empty_1_reg/D, missed setup by 14.2 ps once routed, and on run-4 six directory
# address and enable pins missed by up to 26.6 ps after the change's own swaps, on paths from
# u_issue.read_pointer_reg through base cells. Clock cells stay, and a base cell keeps
# FINAL_SWAP_HOLD_GUARD of hold slack at its output.
proc swap_cells {pattern} {
  global block eco_endpoints
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set swaps [dict create]
    foreach endpoint $eco_endpoints {
      set pin [endpoint_pin {*}$endpoint]
      set slack [endpoint_slack $pin max]
      if {$slack eq "none" || $slack >= 0.0} {
        continue
      }
      set names {}
      foreach path_pin [[[lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] path] pins] {
        lappend names [[sta::sta_to_db_inst [get_cells -of_objects $path_pin]] getName]
      }
      foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match $pattern [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} {
          continue
        }
        set clock 0
        set guarded 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
          set hold [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
          if {![string match eco_cell_* [$inst getName]] && [string is double -strict $hold] && $hold < $::env(FINAL_SWAP_HOLD_GUARD)} {
            set guarded 1
          }
        }
        if {!$clock && !$guarded} {
          dict set swaps [$inst getName] [regsub {_L$} $master _SL]
        }
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name master} $swaps {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    incr swapped [dict size $swaps]
    puts "eco: pass $pass, [dict size $swaps] cells matching $pattern swapped to SL"
  }
  return $swapped
}
set swapped [swap_cells eco_cell_*]
puts "eco: $swapped cells of the change swapped to SL"
set base_swapped [swap_cells *]
puts "eco: $base_swapped base cells on the change's failing paths swapped to SL"

# Write the database, DEF and netlist again
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
source $flow_dir/netlist.tcl
write_logic_netlist $eco_dir/final.v

# Report the change's pins and the timing after the swaps
write_endpoint_report $report_dir/eco_endpoints.txt
report_checks -through [get_cells eco_cell_*] -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.txt
report_checks -through [get_cells eco_cell_*] -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.txt
set build_dir $eco_dir
set stage eco
set parasitics extracted
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
puts "eco: swaps written and reports renewed"
