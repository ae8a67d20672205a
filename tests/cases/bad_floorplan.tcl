# Placed database with a flipped bank, abutted macros and a moved pin
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Turn lane 0's half 0 bank so that its pins face away from its channel
# The database keeps the brackets of instance names escaped, as in g_half\[0\].
foreach inst [$block getInsts] {
  if {[regexp {half\\?\[0\\?\]\.g_lane\\?\[0\\?\]} [$inst getName]]} {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setPlacementStatus FIRM
      puts "turned [$inst getName] to R0"
    }
  }
}

# Close the gap between the two lowest index macros of the east column
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "R0"} {
    lappend column [list $inst [[$inst getBBox] yMin]]
  }
}
set column [lsort -integer -index 1 $column]
set lower [lindex $column 0 0]
set upper [lindex $column 1 0]
$upper setPlacementStatus PLACED
$upper setLocation [lindex [$upper getLocation] 0] [[$lower getBBox] yMax]
$upper setPlacementStatus FIRM
puts "moved [$upper getName] down onto [$lower getName]"

# Move the first ingest data pin to the south edge
set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [[$pin getBBox] xMin]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x 0 [expr {$x + 24}] 200
puts "moved s_axis_tdata\[0\] to the south edge"

write_db $::env(BAD_DB)
