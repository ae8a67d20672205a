# Rebuild a routed database from its own DEF

# The database of run-3's global-route stage, and every stage after it, keeps a broken
# instance table: of 200 instances created in it, 195 appear in the block's list and 199 are
# found by name (200 of 200 in the clock-tree stage's database). The post-route buffers then
# vanished, the repaired database could not be read back, and the timer crashed. A database
# read from the block's DEF has a fresh table. The cause inside the global-route stage is not
# traced (runs/third_full_run.rst). The routing guides go along in a file of their own, since
# the post-route stage routes the held nets that cross a changed cell on their own guides.
source [file join [file dirname [info script]] setup.tcl]
set def_file $::env(REBUILD_DEF)
set guide_file [file rootname $def_file].guide

if {$::env(REBUILD_STEP) eq "write"} {
  read_db $::env(REBUILD_INPUT)
  write_def $def_file
  write_guides $guide_file

  # Drop SOFT from partial blockages, which the DEF reader refuses beside PARTIAL
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set soft [regsub -all {(- PLACEMENT) \+ SOFT (\+ PARTIAL)} $text {\1 \2} text]
  set handle [open $def_file w]
  puts -nonewline $handle $text
  close $handle
  puts "rebuild: [llength [[ord::get_db_block] getInsts]] instances written, $soft soft partial blockages"
  exit
}

# Read the DEF into a new database, and make the partial blockages soft again
read_def $def_file
read_guides $guide_file
set block [ord::get_db_block]

# Set the supply connections again, which DEF does not carry, for the cells that repair adds
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    $blockage setSoft
  }
}
puts "rebuild: [llength [$block getInsts]] instances read, [llength [lsearch -all -inline -not [lmap net [$block getNets] {llength [$net getGuides]}] 0]] nets with guides"
write_db $::env(REBUILD_OUTPUT)
