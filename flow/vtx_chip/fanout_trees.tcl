# FANOUT TREES
# Repair meets the fanout limit by walking each net's Steiner tree and buffering every seven loads
# along a branch, so a net of a few hundred loads gets a ladder of buffers, each driving seven
# loads and the next one. Before repair, every such net gets a balanced tree instead: its loads in
# groups of nearby ones, a buffer at the middle of each group, and the buffers grouped in turn.
set fanout_limit 8
set block [ord::get_db_block]

proc is_buffer {cell} {
  return [expr {[string match sg13g2_buf_* [[$cell getMaster] getName]] && ![$cell isDoNotTouch]}]
}

proc output_of {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers, end loads, depth in buffers and the largest fanout of the tree under a net
proc tree_of {net} {
  set buffers {}
  set loads {}
  set depth 0
  set fanout 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set cell [$iterm getInst]
    set output [output_of $cell]
    if {[is_buffer $cell] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_of [$output getNet]] below_buffers below_loads below_depth below_widest
      lappend buffers $cell {*}$below_buffers
      lappend loads {*}$below_loads
      set depth [expr {max($depth, $below_depth + 1)}]
      set widest [expr {max($widest, $below_widest)}]
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads $depth [expr {max($widest, $fanout)}]]
}

proc centre {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y pin} into the given number of groups of nearly equal size, by halving along
# the wider side
proc split_points {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $first + $count - 1) / $count}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# NETS TO REBUILD
# A tree of more than twice the limit's loads is rebuilt when it is more than one level deeper
# than a balanced tree of them, and so is a net that carries more than the square of the limit on
# its own (the scan enable, stitched after global placement). Smaller trees are deep only by
# repeaters on long wires. Clock nets, nets driven by a port and nets with a load that may not be
# touched keep what they have.
set rebuild {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
    continue
  }
  lassign [tree_of $net] buffers loads depth widest
  set count [llength $loads]
  if {$count <= 2 * $fanout_limit} {
    continue
  }
  set balanced [expr {int(ceil(log($count) / log($fanout_limit) - 1e-9)) - 1}]
  if {$depth <= $balanced + 1 && $widest <= $fanout_limit * $fanout_limit} {
    continue
  }
  set touchable 1
  foreach iterm $loads {
    if {[[$iterm getInst] isDoNotTouch] || [sta::is_clock [sta::find_pin [$iterm getName]]]} {
      set touchable 0
      break
    }
  }
  if {$touchable} {
    lappend rebuild [list $driver $buffers $depth]
  }
}

# REBUILD
# Buffers of the lowest level drive their loads nearby, the ones above them drive longer wires. A
# last buffer beside the driver carries the whole tree, so that a weak driver sees one input and
# no long wire. A pad's buffer goes to the nearest point of the core.
# A leaf is sized by its group's load, estimated as 3 fF a pin and 0.2 fF/um on one and a half
# times the group's half perimeter: a sg13g2_buf_2 up to 80 fF (about 0.3 ns at the slow corner),
# a sg13g2_buf_4 up to 200 fF, else a sg13g2_buf_8. With every leaf a sg13g2_buf_2, one leaf of
# eight loads (209 fF, 0.58 ns) set the frozen chip's worst path (chip_r23) while repair, which
# acts on negative slack only, left it.
proc leaf_buffer {group dbu} {
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {3.0 * [llength $group] + 0.2 * 1.5 * $span}]
  if {$load <= 80.0} {
    return sg13g2_buf_2
  }
  return [expr {$load <= 200.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
}
set branch_buffer sg13g2_buf_4
set root_buffer sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added 0
set removed 0
set leaves {}
foreach entry $rebuild {
  lassign $entry driver buffers depth
  if {[llength $buffers]} {
    remove_buffers {*}[lmap cell $buffers {sta::find_instance [$cell getName]}]
    incr removed [llength $buffers]
  }
  set net [$driver getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[centre [$iterm getInst]] [sta::find_pin [$iterm getName]]]
    }
  }
  set count [llength $points]
  set levels 0
  while {[llength $points] > $fanout_limit} {
    set groups [split_points $points [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]]
    set points {}
    foreach group $groups {
      set cell_type [expr {$levels == 0 ? [leaf_buffer $group $dbu] : $branch_buffer}]
      if {$levels == 0} {
        dict incr leaves $cell_type
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell_type -load_pins [lmap point $group {lindex $point 2}] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name fanout_tree]
      lappend points [list $x $y [sta::find_pin "[get_full_name $buffer]/A"]]
      incr added
    }
    incr levels
  }
  lassign [centre [$driver getInst]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $root_buffer -load_pins [lmap point $points {lindex $point 2}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name fanout_tree
  incr added
  incr levels
  utl::info FLW 920 "[$net getName]: $count loads, $depth levels of buffers before, $levels after"
}
utl::info FLW 921 "[llength $rebuild] fanout trees rebuilt: $removed buffers removed, $added added, leaves [lsort -stride 2 $leaves]"
