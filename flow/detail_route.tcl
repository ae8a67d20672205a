# Detailed routing
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl

# Route with the routing thread count, also pinned
# Detailed routing takes most of a rebuild and little else runs beside it.
set_thread_count $::env(ROUTE_THREADS)

# Route on M2 to M7 along the global guides
# The passes stop after ROUTE_END_ITER. In grt0, passes 0 to 4 took 2 h 53 min to 86
# violations, and passes 5 to 8 then ran on one or two threads for 1 h 37 min to 10. The
# marker passes after the repair rounds route the nets of what is left.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/detail_route_antennas.txt

write_db $build_dir/detail_route.odb
