source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] route_common.tcl]

# EXTRACTIONS
# read_extraction puts a placement estimate before the SPEF, which the repair rounds need after a
# full route in their session. In this stage the estimate made the first incremental global route
# stop (EST-0104 on chip_r27), and the stage ran without it on chip_r26, so its extractions are
# read alone, scaled per corner as read_extraction does.
proc read_extraction_alone {name} {
  set copy $::env(OBJECTS_DIR)/$name.odb
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef openroad -no_init -exit $::extract_script \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  file delete $copy
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file [open $spef.$corner w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $spef.$corner
  }
  est::set_parasitics_src placement
}

# ROUTE ECO
# The repair rounds judge the nets that they change by placement, and a net that must go round
# an SRAM is routed up to three times as long. This stage mends the paths whose slack on the
# extracted routed database is below ::eco_margin:
#   - A gate on such a path whose output slew is over ::weak_slew gets an sg13g2_buf_8 beside it
#     that takes all its loads; a buffer below sg13g2_buf_16 is made twice as large instead.
#     On chip_r13 sign-off found four setup misses (-0.44 ns), all behind one NOR3 whose single
#     load sat on the far side of bank 4 (1.06 mm of wire, 2.5 ns of slew).
#   - A run of single-load buffers whose cells lie more than ::detour um off the straight line
#     from the run's driver to its load is spread along that line. The clock stage puts bank read
#     registers back into their row, but the repeaters that placement gave their data nets stay:
#     on chip_r13 bank 7's dout[28] ran 1.1 mm from its SRAM pin to a register 20 um away.
#   - A delay cell on such a path is made faster (sg13g2_buf_1 first, then the shorter delay
#     gates) where the worst hold path through it keeps ::trim_hold ns of slack, one cell at a
#     time along the endpoint's worst path until it reaches the margin. Hold repair in earlier
#     stages judged other extractions: on chip_r27 the path from link 3's units[6] to units[12]
#     missed setup by 0.064 ns through eight sg13g2_dlygate4sd3_1 of about 0.62 ns each, while
#     hold through each of them had 0.58 to 1.02 ns of slack in both modes.
#   - In the first round, a clock leaf whose register clock pins exceed ::clock_slew gets a
#     second leaf for its far registers (see CLOCK LEAVES).
# Hold repair follows, then only the changed nets are routed again, and the round repeats on a
# new extraction while such paths or hold misses remain and something was changed.
set ::eco_margin 0.1
set ::weak_slew 1.0
set ::detour 200
set ::rounds 3
# Rerouting a changed cell's two nets moves hold by a few ps, well inside this.
set ::trim_hold 0.2
set ::faster {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::clock_slew 0.150
set ::leaf_cell sg13g2_buf_8

# The forwarded clock's outputs are kept out, as in the repair rounds.
set_false_path -to [get_clocks clk_link_fwd]

proc position {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A run of single-load buffers, driven by the pin before it and ending at one load, is spread
# along the straight line between them when its cells add more than ::detour um to it.
proc straighten {run moves} {
  set block [ord::get_db_block]
  set first [$block findInst [lindex $run 0]]
  set last [$block findInst [lindex $run end]]
  set driver [[[$first findITerm A] getNet] getFirstOutput]
  set load {}
  foreach pin [[[$last findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set load $pin
    }
  }
  if {$driver eq "NULL" || $load eq ""} {
    return $moves
  }
  set start [position $driver]
  set end [position $load]
  set length 0
  set previous $start
  foreach name $run {
    set here [[$block findInst $name] getLocation]
    incr length [distance $previous $here]
    set previous $here
  }
  incr length [distance $previous $end]
  if {$length - [distance $start $end] <= $::detour * [$block getDbUnitsPerMicron]} {
    return $moves
  }
  set count [llength $run]
  set step 0
  foreach name $run {
    incr step
    set f [expr {double($step) / ($count + 1)}]
    dict set moves $name [list \
      [expr {round([lindex $start 0] + $f * ([lindex $end 0] - [lindex $start 0]))}] \
      [expr {round([lindex $start 1] + $f * ([lindex $end 1] - [lindex $start 1]))}]]
  }
  return $moves
}

# The weak driving pins and detoured buffer runs of every path below the margin.
proc eco_edits {} {
  set drivers {}
  set moves {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::eco_margin] {
    set run {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set net [$iterm getNet]
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]] && $loads == 1} {
        lappend run [$inst getName]
        continue
      }
      if {[llength $run] > 0} {
        set moves [straighten $run $moves]
        set run {}
      }
      if {![$master isBlock] && ![$master isPad] && [$master getType] eq "CORE"
          && [get_property $pin slew_max] > $::weak_slew} {
        dict set drivers [$inst getName] [$net getName]
      }
    }
    if {[llength $run] > 0} {
      set moves [straighten $run $moves]
    }
  }
  return [list $drivers $moves]
}

# DELAY CELLS
# Worst slacks in ns over the loaded corners, as the path reports give them. A pin with no hold
# path reads as a miss, so that its cell is kept.
proc hold_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $pin]] 0]
  if {$path_end eq ""} {
    return -1e30
  }
  return [get_property $path_end slack]
}
proc worst_setup_path {pin} {
  return [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
}

proc delay_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  return $cells
}

proc trim_hold_cells {} {
  set block [ord::get_db_block]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::eco_margin] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  set tried {}
  set edits 0
  foreach endpoint $endpoints {
    while 1 {
      set path_end [worst_setup_path $endpoint]
      if {[get_property $path_end slack] >= $::eco_margin} break
      set name ""
      foreach cell [delay_cells $path_end] {
        if {![dict exists $tried $cell]} {
          set name $cell
          break
        }
      }
      if {$name eq ""} break
      dict set tried $name 1
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      foreach candidate $::faster {
        if {$candidate eq $old} break
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set hold [hold_slack $name/X]
        if {$hold >= $::trim_hold} {
          puts "route eco: $name made $candidate, hold slack [format %.3f $hold] ns,\
            setup at $endpoint [format %.3f [get_property [worst_setup_path $endpoint] slack]] ns"
          incr edits
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
    }
  }
  return $edits
}

# CLOCK LEAVES
# The route repair moves a leaf buffer to the middle of its registers, unless that middle lies on
# an SRAM. CTS gave some leaves of the pixel FIFO's entry clocks and of the writer's registers
# loads on both sides of bank 7, so on chip_r27 27 pixel FIFO clock pins had up to 215 ps of slew
# at the typical corner (limit 150 ps). Such a leaf's loads are split in two groups around the
# leaf and its farthest load, and the far group, with its diodes, gets a leaf of its own beside
# it, driven from the same parent net. Leaves into macros and leaves of other cells are kept.
proc find_db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "route eco: no net $name in the database"
  }
  return $net
}

proc slow_clock_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $leaves]
}

proc split_clock_leaves {} {
  set block [ord::get_db_block]
  set edits 0
  foreach name [slow_clock_leaves] {
    set net [find_db_net $name]
    set driver [[$net getFirstOutput] getInst]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [lsearch -exact [lmap pin $loads {[[$pin getInst] getMaster] isBlock}] 1] >= 0} {
      puts "clock leaf $name: driven by [[$driver getMaster] getName] or into a macro, kept"
      continue
    }
    set here [$driver getLocation]
    set far_seed $here
    foreach pin $loads {
      set there [[$pin getInst] getLocation]
      if {[distance $here $there] > [distance $here $far_seed]} {
        set far_seed $there
      }
    }
    # Two passes of nearest-seed assignment: the far seed is first the farthest load, then the
    # middle of the loads that went to it.
    for {set pass 0} {$pass < 2} {incr pass} {
      set near {}
      set far {}
      set sum_x 0
      set sum_y 0
      foreach pin $loads {
        set there [[$pin getInst] getLocation]
        if {[distance $there $far_seed] < [distance $there $here]} {
          lappend far $pin
          incr sum_x [lindex $there 0]
          incr sum_y [lindex $there 1]
        } else {
          lappend near $pin
        }
      }
      set size [expr {max(1, [llength $far])}]
      set far_seed [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
    set registers {}
    foreach pin $far {
      if {[[[$pin getInst] getMaster] isSequential]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0 || [llength $near] == 0} {
      puts "clock leaf $name: no separate far group, kept"
      continue
    }
    # The new leaf stands at the far register nearest the middle of the group, which is never on
    # a macro.
    set spot [[[lindex $registers 0] getInst] getLocation]
    foreach pin $registers {
      set there [[$pin getInst] getLocation]
      if {[distance $there $far_seed] < [distance $spot $far_seed]} {
        set spot $there
      }
    }
    set count 0
    while {[$block findInst clkleaf_split_$count] ne "NULL"} {
      incr count
    }
    set master [[ord::get_db] findMaster $::leaf_cell]
    set leaf [odb::dbInst_create $block $master clkleaf_split_$count]
    set leaf_net [odb::dbNet_create $block clknet_split_$count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$driver findITerm A] getNet]
    [$leaf findITerm X] connect $leaf_net
    foreach pin $far {
      $pin disconnect
      $pin connect $leaf_net
    }
    $leaf setLocation {*}$spot
    $leaf setPlacementStatus PLACED
    puts "clock leaf $name: [llength $far] of [llength $loads] loads moved to\
      clkleaf_split_$count at $spot"
    incr edits
  }
  return $edits
}

proc eco_round {round} {
  set block [ord::get_db_block]
  set edits 0
  # The split keeps every diode with its pin, so it runs before the resizer's nets are frozen.
  if {$round == 1} {
    incr edits [split_clock_leaves]
  }
  set frozen [freeze_nets]
  incr edits [trim_hold_cells]
  lassign [eco_edits] drivers moves
  dict for {name location} $moves {
    set inst [$block findInst $name]
    puts "route eco: $name moved from [$inst getLocation] to $location"
    $inst setLocation {*}$location
    incr edits
  }
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$net isDoNotTouch]} {
      puts "route eco: $name left, its net is frozen"
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^sg13g2_buf_([0-9]+)$} [$master getName] match size] && $size < 16} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      puts "route eco: $name made sg13g2_buf_[expr {$size * 2}]"
    } else {
      set micron [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name route_eco -net_name route_eco_net
      puts "route eco: $name ([$master getName]) buffered on $net_name"
    }
    incr edits
  }
  set hold_status [catch {repair_timing_helper -hold} hold_message]
  foreach net $frozen {
    $net setDoNotTouch 0
  }
  if {$hold_status} {
    puts "route eco: hold repair stopped, $hold_message"
  }
  return $edits
}

read_extraction_alone 5_2_route_eco_0
report_state "eco, before"
for {set round 1} {$round <= $::rounds} {incr round} {
  if {[sta::worst_slack_cmd max] >= $::eco_margin * 1e-9 && [sta::worst_slack_cmd min] >= 0
      && ($round > 1 || [llength [slow_clock_leaves]] == 0)} {
    break
  }
  set placed [record_placement]
  set pins [net_pins]
  global_route -start_incremental
  set edits [eco_round $round]
  set changed [place_changes $placed]
  if {$edits == 0 && [llength $changed] == 0} {
    global_route -end_incremental
    puts "route eco: nothing left to change"
    break
  }
  remove_changed_wires $changed $pins
  global_route -end_incremental
  route
  read_extraction_alone 5_2_route_eco_$round
  report_state "eco, round $round"
}

# ANTENNA MARGIN
# A diode goes beside every input pin of a block on whose net the router's checker reads a
# cumulative ratio within ::antenna_margin percent of its limit. The margin covers the
# difference between the checker's sums and the kit's deck on long nets into the SRAMs.
# repair_antennas applies its -ratio_margin to partial ratios only, and the kit's rules for
# Metal2 to Metal4 are cumulative, so the pins are found and diodes placed here.
set ::antenna_margin 10

proc near_limit_pins {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          dict set nets [[$pin getNet] getName] 1
        }
      }
    }
  }
  set report $::env(OBJECTS_DIR)/5_2_route_eco_antenna_net.txt
  set found {}
  foreach name [dict keys $nets] {
    check_antennas -verbose -net $name -report_file $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {[regexp {^\s*Pin:\s+(\S+)} $line match pin]} {
        continue
      }
      if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line match ratio]} {
        continue
      }
      if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line match limit] && $limit > 0 &&
          $ratio >= (1.0 - $::antenna_margin / 100.0) * $limit} {
        dict set found $pin [list $name $ratio $limit]
      }
    }
  }
  return $found
}

set near [near_limit_pins]
if {[dict size $near] > 0} {
  set placed [record_placement]
  set pins [net_pins]
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  dict for {pin_name item} $near {
    lassign $item net_name ratio limit
    set split [string last / $pin_name]
    set pin [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
      findITerm [string range $pin_name [expr {$split + 1}] end]]
    lassign [$pin getAvgXY] found x y
    set diode [odb::dbInst_create $block $master route_eco_antenna_$count]
    [$diode findITerm A] connect [$block findNet $net_name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    puts "route eco: diode beside $pin_name on $net_name, cumulative ratio $ratio of $limit"
    incr count
  }
  set changed [place_changes $placed]
  remove_changed_wires $changed $pins
  global_route -end_incremental
  route
  read_extraction_alone 5_2_route_eco_antenna
  report_state "eco, antenna diodes"
}

# OPEN EXTRACTIONS
# Where the router joined four Metal2 segments on a Via1 over an antenna diode's pin, the
# extractor left the trunk's end unjoined, so that on chip_r21 bank 4's A_DIN[45] and seven other
# pins of net14189 had no path to their driver in any SPEF, although the router counted the net
# whole. The full route of the repair round rebuilt the same junction. Such a net is routed again
# alone, which gave it other junctions, and the stage fails if one is left.
proc open_nets {} {
  set block [ord::get_db_block]
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp -line {^Found \d+ partially unannotated drivers} $text]} {
    error "route eco: cannot read report_parasitic_annotation"
  }
  set nets {}
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {$partial && [regexp {^ (\S+)$} $line match name]} {
      set name [string map {\\ {}} $name]
      set split [string last / $name]
      if {$split < 0} {
        set net [[$block findBTerm $name] getNet]
      } else {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set open [open_nets]
if {[dict size $open] > 0} {
  set placed [record_placement]
  set pins [net_pins]
  global_route -start_incremental
  dict for {name net} $open {
    puts "route eco: $name has pins that its extraction does not reach, routed again"
    odb::dbWire_destroy [$net getWire]
  }
  set changed [place_changes $placed]
  remove_changed_wires $changed $pins
  global_route -end_incremental
  route
  read_extraction_alone 5_2_route_eco_open
  report_state "eco, open extractions routed again"
  set open [open_nets]
  if {[dict size $open] > 0} {
    error "route eco: extraction still misses pins of [dict keys $open]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
