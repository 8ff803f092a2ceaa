# CLOCK FANOUT
# The tree builder leaves some upper nodes driving 16 or 32 buffers, over the kit's fanout limit
# of 8. Each such driver is cloned in place, and its loads are shared out in strips of at most
# eight, so every load keeps the same depth.
set block [ord::get_db_block]
set limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set box [[$pin getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $pin]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set source [$driver getInst]
  set input [[$source findITerm A] getNet]
  if {$input eq "NULL"} {
    error "clock_fanout: [$source getName] drives [llength $loads] loads and has no input A"
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $limit}] [expr {$group * $limit + $limit - 1}]]
    set name "[$source getName]_split$group"
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    set location [$source getLocation]
    $clone setLocation [lindex $location 0] [lindex $location 1]
    $clone setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $branch
    foreach member $members {
      set pin [lindex $member 2]
      $pin disconnect
      $pin connect $branch
    }
  }
  set fanout 0
  foreach pin [$input getITerms] {
    if {[$pin isInputSignal]} {
      incr fanout
    }
  }
  if {$fanout > $limit} {
    puts "clock_fanout: warning: [$input getName] now drives $fanout loads"
  }
  incr split
}
puts "clock_fanout: $split clock drivers split"
global_connect
