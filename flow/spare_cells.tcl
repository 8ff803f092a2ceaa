# SPARE CELLS
# Procedures that both levels' spare groups use. A group is placed at a register of its unit,
# found after global placement, and every spare input is tied. The flow sources hooks inside a
# procedure, so these are defined globally.

# A spare's name gives its group and its place in the group.
proc spare_name {group index} {
  return spare_${group}_$index
}

proc spare_position {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spare_is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc spare_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The unit's register nearest to the middle of its registers, outside the keep-out boxes and at
# least the given distance from every register of the avoided set.
proc spare_target {registers keepouts avoided distance} {
  set x 0
  set y 0
  foreach inst $registers {
    lassign [spare_position $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set best ""
  foreach inst $registers {
    lassign [spare_position $inst] px py
    if {[spare_inside $px $py $keepouts]} {
      continue
    }
    set near 0
    foreach other $avoided {
      lassign [spare_position $other] ox oy
      if {hypot($px - $ox, $py - $oy) < $distance} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set span [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $span < $best_span} {
      set best [list $px $py]
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "spare_target: no register of the unit lies outside the keep-outs"
  }
  return $best
}

# The clock net that most of the unit's registers share, leaving out gated nets, since a spare
# flop must be a sink of its domain's ungated tree.
proc spare_clock {registers} {
  set counts {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      dict incr counts [$net getName]
    }
  }
  if {![dict size $counts]} {
    error "spare_clock: the unit has no register on an ungated clock"
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return [[ord::get_db_block] findNet $best]
}

set ::spare_ties {}

# Ties at most eight inputs to each tie cell of the given kind.
proc spare_tie {group kind iterms x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [dict get {lo sg13g2_tielo hi sg13g2_tiehi} $kind]]
  set pin [dict get {lo L_LO hi L_HI} $kind]
  set count 0
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set name spare_${group}_tie${kind}_$count
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ::spare_ties $tie
    incr count
  }
  return $count
}

# Creates one group at (x, y) in um: cells in rows of about 30 um, which the legalizer then
# spreads to free sites. Flops take the clock net; the rest of their inputs and every input of
# the other cells are tied, the reset pins high and the others low.
proc spare_group {group mix x y clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 3.78
  set cells {}
  set index 0
  dict for {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_group: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block $master [spare_name $group $index]]
      incr index
    }
  }
  set row_x 0.0
  set row 0
  set low {}
  set high {}
  foreach inst $cells {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$row_x + $width > 30.0} {
      set row_x 0.0
      incr row
    }
    set px [expr {$x - 15.0 + $row_x}]
    set py [expr {$y + ($row - 1) * $row_height}]
    $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $width}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock }
        RESET_B { lappend high $iterm }
        default { lappend low $iterm }
      }
    }
  }
  set ties [expr {[spare_tie $group lo $low $x [expr {$y + ($row + 1) * $row_height}]] \
                + [spare_tie $group hi $high $x [expr {$y + ($row + 1) * $row_height}]]}]

  # Supplies first: global_connect skips a dont_touch cell. A spare flop stays free, since the
  # tree builder stops on a dont_touch sink (ODB-0370).
  global_connect
  foreach inst $cells {
    if {![spare_is_register $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $::spare_ties {
    $tie setDoNotTouch 1
  }
  set ::spare_ties {}
  puts "spare group $group: [llength $cells] cells and $ties ties at ([format %.1f $x], [format %.1f $y]) um on [$clock getName]"
}
