# Netlist writer

# Write the logical netlist without fill, tap and spacer cells
proc write_logic_netlist {path} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_only] $path
}
