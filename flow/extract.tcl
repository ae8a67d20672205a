# Parasitics of a routed database
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(EXTRACT_DB)
source $flow_dir/parasitics.tcl

# Extract in a run of its own, and never write the database afterwards
# Extraction rewrites every wire in path order and drops the router's patch rectangles.
# The post-route stage of 5cb15ee extracted before it routed, and its database lost 127,000
# of them, which the sign-off DRC found as 21,882 V1 enclosure markers.
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
