# Writes a copy of DATABASE with one signal wire drawn on TopMetal1.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1010000 1000000
$encoder end
puts "drew [$net getName] on TopMetal1"
write_db $::env(OUTPUT)
