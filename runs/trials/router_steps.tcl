# Router passes on a stored route
# Run from the checkout with BUILD_DIR, THREADS and FLOW_VT set as for a stage, TRIAL_DB naming
# a routed database and TRIAL_NETS a list of nets to free (the clean_route step's list).
source flow/setup.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set_thread_count 12
source $flow_dir/routing.tcl

# Free the listed nets and the scan-enable net whose pin has no access point
set handle [open $::env(TRIAL_NETS) r]
set names [split [string trim [read $handle]] \n]
close $handle
lappend names net19792
set freed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "router steps: $freed nets freed"

# Prepare the router without a pass
detailed_route -single_step_dr -output_drc $::env(BUILD_DIR)/router_steps.rpt -verbose 1

# Route the freed nets in the incremental mode, then work on markers
# The arguments are the worker size, its offset, maze iterations, the DRC, marker and fixed-shape
# costs, the marker decay, the rip-up mode (0 works on markers only, 3 is the incremental one) and
# whether to follow guides.
drt::step_dr 7 0 3 8 32 8 0.95 3 1
puts "router steps: incremental pass done"
foreach {offset cost} {-2 8 -5 16 0 32 -3 64 -1 128 -4 256} {
  drt::step_dr 7 $offset 8 $cost [expr {4 * $cost}] $cost 0.95 0 1
  puts "router steps: marker pass at offset $offset done"
}
drt::step_end
write_db $::env(BUILD_DIR)/router_steps.odb
