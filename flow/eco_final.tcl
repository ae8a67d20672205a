# ECO final database, netlist, parasitics and reports
source [file join [file dirname [info script]] setup.tcl]

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_db $eco_dir/eco_clean.odb
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]
source $flow_dir/eco_endpoints.tcl
source $eco_dir/change/endpoints.tcl
source $report_dir/eco_base_slack.tcl

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database, DEF and netlist
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
source $flow_dir/netlist.tcl
write_logic_netlist $eco_dir/final.v

# Extract parasitics and read them back at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $eco_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc $eco_dir/final.sdc

# Report the slack at each pin of the change, before and after
write_endpoint_report $report_dir/eco_endpoints.txt
report_checks -through [get_cells eco_cell_*] -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.txt
report_checks -through [get_cells eco_cell_*] -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.txt

# Report timing, ports and bands as the base does
file copy -force $build_dir/bands.tcl $eco_dir/bands.tcl
set build_dir $eco_dir
set stage eco
set parasitics extracted
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
puts "eco: final database, netlist and reports written"
