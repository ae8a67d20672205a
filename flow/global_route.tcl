# Global routing and repair
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply mesh. Clocks left on M2 and M3 spread by 470 ps,
# against 290 ps on M4 to M7, since the trees were built for M5 wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Find pin access, then route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair with routed parasitics
# The trees are balanced on an M5 estimate and spread by about 290 ps once routed, so
# repair against them would add thousands of hold buffers. GRT_REPAIR stays 0 until the
# trees are balanced on routed parasitics.
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_timing.rpt
}

# Check antennas
# The kit's technology LEF holds no antenna rules and the kit has no diode cell, so there is
# nothing to repair. The check runs to show that.
check_antennas -report_file $build_dir/reports/global_route_antennas.txt

check_placement -verbose
global_connect
write_db $build_dir/global_route.odb

# Report timing, ports and bands
set stage global_route
set parasitics -global_routing
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
