# ROUTED SIGNAL LAYERS
# Every routed signal wire and via must lie on Metal1 to TOP_LAYER. Pins of library cells (the
# bond pads included) are not wires and are not counted.
set database $::env(DATABASE)
set top_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "Metal5"}]
if {[catch {read_db $database} message]} {
  puts "FAIL read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [$tech findLayer $top_layer]
if {$top eq "NULL"} {
  puts "FAIL limit: no layer $top_layer"
  exit 1
}
set top_level [$top getRoutingLevel]

set wired 0
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] via [$via getName]"
      }
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] via [$via getName]"
      }
    }
  }
}

if {$wired == 0} {
  puts "FAIL wires: no routed signal net in $database"
  exit 1
}
if {[llength $high]} {
  puts "FAIL layers: [llength $high] wire segments above $top_layer: [lrange $high 0 9]"
  exit 1
}
puts "PASS layers: $wired routed signal nets, every wire and via on $top_layer or below"
