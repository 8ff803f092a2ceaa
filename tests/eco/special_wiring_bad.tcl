# The ECO script's special wiring comparison, fed a grid with one via removed, must report it.
read_db $::env(DATABASE)
source flow/vtx_chip_eco/eco_procs.tcl
set before [special_wiring]
set unchanged [special_changes $before [special_wiring]]

set net [[ord::get_db_block] findNet VDD]
set box [lindex [[lindex [$net getSWires] 0] getWires] 0]
odb::dbSBox_destroy $box
set changed [special_changes $before [special_wiring]]

puts "unchanged grid: [llength $unchanged] kinds differ"
puts "one box removed: $changed"
if {[llength $unchanged] == 0 && [llength $changed] == 1} {
  puts "PASS special wiring comparison rejects the broken grid"
  exit 0
}
puts "FAIL special wiring comparison"
exit 1
