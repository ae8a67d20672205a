# Fill and final views
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Fill every gap in the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database, DEF, netlist and constraints
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract parasitics and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set stage final
set parasitics extracted
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl
