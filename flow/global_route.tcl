# Global routing and repair
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Route signals and clocks on M2 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Find pin access, then route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair slew and capacitance with routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_design.rpt

# Repair setup and hold with routed parasitics
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_timing.rpt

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
