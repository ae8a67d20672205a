# Layer and via parasitics

# Set the kit's wire and via estimates
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Set every cut's resistance (kohm a cut)
# Extraction takes via resistance from the database's cut layers, not from the rules file,
# so a database that never met these lines would extract its vias with none.
foreach {cut resistance} {
  V1 17.2e-3 V2 17.2e-3 V3 17.2e-3 V4 11.8e-3 V5 11.8e-3
  V6 8.2e-3 V7 8.2e-3 V8 6.3e-3 V9 6.3e-3
} {
  set_layer_rc -via $cut -resistance $resistance
}

# Extract with the kit's one set of rules
set extraction_rules $platform_dir/rcx_patterns.rules
