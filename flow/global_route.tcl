# Global routing and repair
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Route on M2 to M7 with the lower layers reserved
source $flow_dir/routing.tcl

# Find pin access, then route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Level the clock leaves again on routed parasitics
# The detailed placer must hold its site grid before buffers are inserted in incremental
# routing, or it crashes when it legalises the first one (pointOffMacro, signal 8). One
# pass over the legal placement builds the grid and moves nothing.
detailed_placement
estimate_parasitics -global_routing
set level_parasitics -global_routing
source $flow_dir/clock_level.tcl

# Route every net again from scratch
# The levelling's incremental rounds can leave a short tree net on a long detour (one
# levelling net of 204 fF and 1,280 ps slew in one trial), and the detailed router follows
# the guides that are saved. A fresh route laid that net short.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion_final.rpt
estimate_parasitics -global_routing

# Read the constraints again, so that port delays count from the levelled trees as routed
read_sdc $::env(SDC_FUNC)

# Repair with routed parasitics
if {$::env(GRT_REPAIR)} {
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
