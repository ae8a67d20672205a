# Libraries and tool settings shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

# Pin threads for repeatable results
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}

# Mute the kit's known Liberty warnings
source $platform_dir/liberty_suppressions.tcl

# Read the slow corner, which sets the clock, and the fast one for hold from the clock tree on
# The memories have one view, which serves every corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_args [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty {*}$corner_args $platform_dir/lib/NLDM/$macro.lib
  }
}
