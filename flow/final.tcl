# Fill and final views
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final_repair.odb
source $flow_dir/parasitics.tcl

# Fill every gap in the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
source $flow_dir/netlist.tcl
write_logic_netlist $build_dir/final.v

# Extract parasitics and read them back at each corner
# extract_parasitics leaves the timer without wires, so the SPEF is read back. Read once,
# it left the fast corner's setup 24 ps off on run-1's database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build_dir/final.spef
}

# Read the constraints on the extracted layout
# The port delays count from the register nearest the mean clock arrival, which the SDC
# measures as it is read, so it must come after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc $build_dir/final.sdc

# Report timing, ports and bands
set stage final
set parasitics extracted
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
