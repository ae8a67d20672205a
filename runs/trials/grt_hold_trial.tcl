# Hold repair on a levelled global route (trial grt-h)
# Run from the checkout with BUILD_DIR holding global_route_levelled.odb, written by
# runs/trials/grt_hold.patch, and TRIAL_LOG naming this run's log.
source flow/setup.tcl
read_db $build_dir/global_route_levelled.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Drop the guides, so that the resizer sees no global route
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "trial: guides cleared on $cleared nets"

# Repair hold on placement estimates with the kit's hold buffers
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
# Leave a net out and start again when the resizer cannot buffer it
# RSZ-3006 stops the whole repair, and its message names the net only in the log.
set skipped {}
for {set attempt 1} {$attempt <= 15} {incr attempt} {
  if {![catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
    break
  }
  puts "trial: repair attempt $attempt stopped: $message"
  set handle [open $::env(TRIAL_LOG) r]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline {insert buffer before loads for net (\S+)} $text]
  if {![llength $found]} {
    error $message
  }
  set bad_net [lindex $found end]
  lappend skipped $bad_net
  set_dont_touch [get_nets $bad_net]
}
puts "trial: nets left out of hold repair: $skipped"
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalise, then route every net afresh
detailed_placement
check_placement -verbose
write_db $build_dir/hold_repaired.odb
source $flow_dir/routing.tcl
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion_hold.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/global_route.odb
set stage global_route
set parasitics -global_routing
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
