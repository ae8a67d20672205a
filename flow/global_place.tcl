# Global placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Bar the kit's weak cells, scan flops and clock gates from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Keep SLVT for the critical paths that timing repair swaps
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Stitch the scan chains on the placed flops
source $flow_dir/scan_stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Repair setup on the placed netlist
if {$::env(PLACE_REPAIR_TIMING)} {
  unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  repair_timing -setup -setup_margin 0
}

# Connect the supplies of new buffers
global_connect

write_db $build_dir/place_global.odb

# Report timing, ports and band densities
set stage place_global
source $flow_dir/reports.tcl
