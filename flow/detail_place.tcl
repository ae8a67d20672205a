# Detailed placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place_global.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl

# Make the ECO region's blockage soft
# The legaliser takes a partial blockage as a hard one, so after global placement it is kept
# only as a record of the region.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# Legalise and improve
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/placed.odb

# Report timing, ports and band densities
set stage placed
source $flow_dir/reports.tcl
