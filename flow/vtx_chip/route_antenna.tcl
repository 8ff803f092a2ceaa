# LANE ANTENNA DIODES
# The lane's abstract carries no antenna areas, so the router cannot see the gates behind a lane
# input, nor count a lane output as a driver that discharges the net. Every net that crosses a
# lane edge therefore gets a diode beside the lane pin, and one beside each gate that the lane
# drives, before the first global route.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc place_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "vtx_lane"} {
    continue
  }
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      place_diode $block $diode $net [$box xMin] [$box yMin] "lane_diode_$count"
      incr count
      continue
    }

    # Gates driven by the lane
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {$gate eq $lane || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set box [$gate getBBox]
      place_diode $block $diode $net [$box xMin] [$box yMin] "lane_diode_$count"
      incr count
    }
  }
}
puts "lane antenna diodes: $count"

global_connect
# The diodes start on the lane pins, inside the lane outline, so they may travel that far.
detailed_placement -max_displacement {500 100}
check_placement -verbose
