set block [ord::get_db_block]

# The clock port behind a clock net, through pads, buffers, inverters, clock gates and the
# functional input (A0) of the test clock multiplexers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {A0 CLK pad A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} break
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_flop {cell} {
  return [string match sg13g2_*df* [[$cell getMaster] getName]]
}

# A flop whose output feeds nothing but flops may be a synchronizer stage, so it never ends a
# chain, where the scan output would load it.
proc may_end_chain {flop} {
  set pending [list [[$flop findITerm Q] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[$cell findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend pending [[$cell findITerm Y] getNet]
      } elseif {![is_flop $cell] || [[$iterm getMTerm] getName] ni {D SCD}} {
        return 1
      }
    }
  }
  return 0
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Position along a Hilbert curve over a 1024 x 1024 grid, which keeps neighbours in the order
# close together in the core
proc hilbert_index {x y} {
  set index 0
  for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# SCAN ENABLE
# Timing-driven placement has buffered the enable already, so the clock gates are traced back
# through buffers to its pad.
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$cell findITerm SCE] getNet]
  while {$net ne "NULL" && [$net getName] ne [$scan_en getName]} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set source [[$iterm getInst] findITerm A]
      }
    }
    set net [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
  }
  if {$net eq "NULL"} {
    utl::error FLW 911 "clock gate [$cell getName] has its test enable off scan_en"
  }
}

# FLOPS BY DOMAIN
set core [$block getCoreArea]
set flops {}
foreach cell [$block getInsts] {
  if {![is_flop $cell]} {
    continue
  }
  if {![string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    utl::error FLW 912 "[$cell getName] has no scan twin"
  }
  set domain [clock_root [[$cell findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 913 "[$cell getName] has a clock from no clock port"
  }
  lassign [centre $cell] x y
  set column [expr {min(1023, max(0, 1024 * ($x - [$core xMin]) / [$core dx]))}]
  set row [expr {min(1023, max(0, 1024 * ($y - [$core yMin]) / [$core dy]))}]
  dict lappend flops $domain [list [hilbert_index $column $row] $cell]
}

# SEGMENTS
# Each domain's flops, in curve order, are cut into as few even pieces as the length limit allows.
set max_length $::env(SCAN_MAX_LENGTH)
set segments {}
dict for {domain entries} $flops {
  set ordered [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set count [llength $ordered]
  set pieces [expr {($count + $max_length - 1) / $max_length}]
  set length [expr {($count + $pieces - 1) / $pieces}]
  utl::info FLW 914 "$domain has $count flops, in $pieces chains"
  for {set start 0} {$start < $count} {incr start $length} {
    lappend segments [list $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
  }
}

# SCAN INPUTS
# Chain i enters on pix_rgb[i] below 24, then on pix_de, pix_hsync and pix_vsync.
# Chains 0 to 6 and 8 to 14 run inside the lanes.
set scan_pads {}
foreach chain {7 11 15 16 17 18 19 20 21 22 23} {
  dict set scan_pads $chain u_pad_pix_rgb_$chain
}
dict set scan_pads 24 u_pad_pix_de
dict set scan_pads 25 u_pad_pix_hsync
dict set scan_pads 26 u_pad_pix_vsync
if {[llength $segments] > [dict size $scan_pads]} {
  utl::error FLW 915 "[llength $segments] chains are needed, and the top has [dict size $scan_pads]"
}

# CHAIN ASSIGNMENT
# The nearest pair of piece end and free scan input is taken first, and that end starts the chain.
set chains {}
set waiting [lsearch -all $segments *]
while {[llength $waiting]} {
  set best {}
  foreach index $waiting {
    set members [lindex $segments $index 1]
    foreach chain [dict keys $scan_pads] {
      if {[dict exists $chains $chain]} {
        continue
      }
      set pad [centre [$block findInst [dict get $scan_pads $chain]]]
      foreach reverse {0 1} end [list [lindex $members 0] [lindex $members end]] {
        set gap [distance $pad [centre $end]]
        if {![llength $best] || $gap < [lindex $best 0]} {
          set best [list $gap $index $chain $reverse]
        }
      }
    }
  }
  lassign $best gap index chain reverse
  lassign [lindex $segments $index] domain members
  if {$reverse} {
    set members [lreverse $members]
  }
  dict set chains $chain [list $domain $members]
  set waiting [lsearch -all -inline -not $waiting $index]
}

# STITCHING
# The taps' dont_touch, needed only through floorplan, would bar both the new connections and
# the repair of the nets at the taps.
foreach tap [$block getInsts] {
  if {[string match *u_scan_tap*.u_tap [$tap getName]]} {
    $tap setDoNotTouch 0
  }
}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] domain members

  # The end flop moves to the last place that suits it.
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {[may_end_chain [lindex $members $last]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 916 "chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  # A buffer at the pad keeps the chain's wire off the pixel input's own path.
  set pad [$block findInst [dict get $scan_pads $chain]]
  # The buffer and its output net need different names: a netlist reader takes them as one.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$pad getName]_scan_buffer"]
  lassign [centre [$pad findITerm p2c]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [net_of [$pad findITerm p2c] "[$pad getName]_p2c"]
  set previous [net_of [$buffer findITerm X] "[$pad getName]_scan"]
  foreach cell $members {
    [$cell findITerm SCE] connect $scan_en
    [$cell findITerm SCD] connect $previous
    set previous [net_of [$cell findITerm Q] "[$cell getName]_scan"]
  }

  set tap [$block findInst "u_core.u_scan_tap$chain.u_tap"]
  set input [$tap findITerm A]
  set tie_net [$input getNet]
  $input connect $previous

  # The RTL ties the tap low, and the tie cell goes once nothing else uses it.
  set users 0
  set ties {}
  foreach iterm [$tie_net getITerms] {
    incr users [$iterm isInputSignal]
    if {[string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$users == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 917 "scan chain $chain on $domain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# SUPPLIES
global_connect
