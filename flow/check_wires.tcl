# Routed wire check

# Stop when a signal net that joins two or more pins has no wire
# The detailed router writes back only the nets that it routed, so a net that it skipped on a
# database read from disk loses its wires with no violation reported.
set unwired {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "check_wires: [llength $unwired] nets have no wire, among them [lrange $unwired 0 4]"
}
puts "check_wires: every signal net is routed"
