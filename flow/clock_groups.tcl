# CLOCK SINK GROUPS
# Procedures that the lane's clk_core tree and the top's bank read trees share: a sink's position
# and a set's middle in microns, the split of a set into groups of at most eight, and the move of
# sinks to a new net. The flow sources hooks inside a procedure, so these are defined globally.

proc clock_position {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [clock_position $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits a set into groups along its longer side, with sizes in proportion to the groups that
# each half must hold, so no group exceeds the size that set the count.
proc clock_split_groups {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_position $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted {}
  foreach item [lsort -real -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set low_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($low_count) / $count)}]
  return [concat [clock_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                 [clock_split_groups [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc clock_move_sinks {net sinks} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}
