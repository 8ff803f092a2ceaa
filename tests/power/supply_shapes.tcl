read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES_OUT) w]

proc microns {args} {
  lmap value $args { expr {double($value) / $::dbu} }
}

proc shape {net kind layer box args} {
  puts $::out [join [list $net $kind $layer {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$args] \t]
}

foreach name $::env(SHAPES_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the database" }

  # SPECIAL WIRES AND VIAS
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        shape $name wire [[$box getTechLayer] getName] $box
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] via_x via_y
      set cuts 0
      set cut_area 0.0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} continue
        set corners [microns [expr {[$part xMin] + $via_x}] [expr {[$part yMin] + $via_y}] \
          [expr {[$part xMax] + $via_x}] [expr {[$part yMax] + $via_y}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_area [expr {$cut_area + double([$part getDX]) * [$part getDY] / $dbu / $dbu}]
          set cut_layer [$layer getName]
        } else {
          # The enclosures are metal of their layers to the solver.
          puts $out [join [list $name wire [$layer getName] {*}$corners] \t]
        }
      }
      shape $name via $cut_layer $box [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        $cuts [format %.6f $cut_area]
    }
  }

  # PINS OF THE BLOCK
  # The ir run turns them into wires.
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { shape $name pin [[$box getTechLayer] getName] $box [$port getName] }
    }
  }

  # PINS OF CELLS, MACROS AND PADS
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer eq "NULL"} continue
      shape $name pin [$layer getName] $box [$inst getName]
    }
  }
}
close $out
puts "wrote $::env(SHAPES_OUT)"
