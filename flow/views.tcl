# Hand-off views at one corner
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb

# Read the extracted parasitics, then the constraints
# The port delays count from the register nearest the mean clock arrival, which the SDC
# measures as it is read, so the wires must be in by then.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Count port arcs from the pin itself
# A driving cell on the clock port would be folded into every arc of the model.
set_drive 0 [all_inputs]

# Write the timing model
set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name ssu_$corner -cell_name ssu $build_dir/views/ssu_$corner.lib

# Give each corner its parasitics under its own name
# The kit has one set of extraction rules, so the three files hold the same extraction.
exec cp $build_dir/final.spef $build_dir/views/ssu_$corner.spef

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/ssu.lef
  write_verilog $build_dir/views/ssu.v
  exec cp $build_dir/final.gds $build_dir/views/ssu.gds
  foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
    exec cp $sdc $build_dir/views/
  }
}
