set block [ord::get_db_block]

# The clock port at the root of a clock net, through clock gates, buffers and inverters.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
          set input [$cell findITerm A]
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

# A flop may end a chain when the cone behind its D pin holds flops of its own domain alone, so that
# no synchronizer's first stage, and no flop loading a port or a constant, drives a scan output.
proc may_end_chain {flop domain} {
  set pending [list [[$flop findITerm D] getNet]]
  set seen {}
  set own 0
  while {[llength $pending] && [dict size $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_flop $cell]} {
        if {[clock_root [[$cell findITerm CLK] getNet]] ne $domain} {
          return 0
        }
        incr own
      } elseif {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
        return 0
      } else {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [expr {$own > 0 && ![llength $pending]}]
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $q connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
set flops {}
foreach cell [$block getInsts] {
  if {![is_flop $cell]} {
    continue
  }
  if {![string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    utl::error FLW 901 "[$cell getName] has no scan twin"
  }
  set location [$cell getLocation]
  dict lappend flops [clock_root [[$cell findITerm CLK] getNet]] \
    [list [lindex $location 0] [lindex $location 1] $cell]
}

# CHAINS PER DOMAIN
# Each scan_in bit is given a domain by SCAN_CHAIN_CLOCKS, and the domain's flops are cut
# evenly into its chains along a serpentine through bands of four rows.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_en [[$block findBTerm scan_en] getNet]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set max_length $::env(SCAN_MAX_LENGTH)
foreach domain [lsort -unique $chain_clocks] {
  if {![dict exists $flops $domain]} {
    utl::error FLW 902 "no flops on $domain"
  }
  set ordered {}
  foreach entry [dict get $flops $domain] {
    lassign $entry x y cell
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $cell]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set chains [lsearch -all $chain_clocks $domain]
  set count [llength $ordered]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$length > $max_length} {
    utl::error FLW 903 "$domain has $count flops, which needs chains of $length on [llength $chains] scan inputs"
  }

  set start 0
  foreach chain $chains {
    set stop [expr {min($start + $length, $count)}]
    set members {}
    foreach entry [lrange $ordered $start [expr {$stop - 1}]] {
      lappend members [lindex $entry 2]
    }
    set start $stop

    # The end flop moves to the last place that suits it.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {[may_end_chain [lindex $members $last] $domain]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 904 "chain $chain has no flop that may end it"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach cell $members {
      [$cell findITerm SCE] connect $scan_en
      [$cell findITerm SCD] connect $previous
      set previous [output_net $cell]
    }

    # The RTL ties each scan output low, so its tie cell goes once the port moves to the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 905 "scan chain $chain on $domain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
