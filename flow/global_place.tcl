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

# Buffer scan_en by hand
# buffer_ports skips an input under case analysis, and repair_design then left seven SE
# pins on the port net itself.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$scan_enable getName]] \
  -location [list [expr {([$core xMin] + $dbu) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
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
