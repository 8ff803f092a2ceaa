# NEW OBJECTS
proc new_instance {master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::new_cells $inst
  return $inst
}

# A new net keeps the patched netlist's name where that is free and not a synthesis number.
proc new_net {name} {
  set block [ord::get_db_block]
  if {$name ne "" && ![regexp {^_\d+_$} $name] && [$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  } else {
    while {[$block findNet eco_net_[incr ::net_count]] ne "NULL"} {}
    set net [odb::dbNet_create $block eco_net_$::net_count]
  }
  lappend ::new_nets $net
  return $net
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_position {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isPad]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [centre [$iterm getInst]]
}

proc centroid {points} {
  if {![llength $points]} {
    return {0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# REFERENCES
# A reference from the patch: a new gate or register output, a tap on a frozen signal, a
# constant or a port.
proc connect_reference {inst pin reference} {
  upvar #0 gate_nets gate_nets register_nets register_nets
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  lassign $reference kind first second
  switch $kind {
    new {
      set net [dict get $gate_nets $first]
    }
    register {
      set net [dict get $register_nets "$first $second"]
    }
    tap {
      set net [lindex [tap_candidates $first] 0]
      lappend ::tap_pins [list $inst $pin $first]
      if {![llength [lindex $::patch_taps $first 0]]} {
        lappend ::control_pins "[$inst getName] $pin"
      }
    }
    constant {
      set tie [new_instance [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}] eco_tie_[llength $::new_cells]]
      set net [new_net ""]
      [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      lappend ::control_pins "[$inst getName] $pin"
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
  }
  $iterm connect $net
}

proc driver_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: anchor $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net ""]
    $iterm connect $net
  }
  return $net
}

# The nets that carry a tap's signal: its driver's own net, then the nets of the frozen pins
# that the patched netlist joins to it directly.
proc tap_candidates {index} {
  if {[dict exists $::tap_nets $index]} {
    return [dict get $::tap_nets $index]
  }
  set block [ord::get_db_block]
  lassign [lindex $::patch_taps $index] driver pins
  set nets {}
  if {[llength $driver]} {
    set nets [buffer_tree [driver_net {*}$driver]]
  }
  foreach pin $pins {
    lassign $pin name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "eco: tap $index ([lindex $::patch_taps $index 0]) reaches no net"
  }
  set unique {}
  foreach net $nets {
    if {$net ni $unique} {
      lappend unique $net
    }
  }
  dict set ::tap_nets $index $unique
  return $unique
}

# A net and the nets behind its plain buffers carry the same signal.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# TAPS
# The nearest copy of a tap's signal with a free load, as {distance net}
proc nearest_free {index here loads_name} {
  upvar $loads_name loads
  set best {}
  foreach net [tap_candidates $index] {
    if {![dict exists $loads $net]} {
      dict set loads $net [load_count $net]
    }
    if {[dict get $loads $net] >= 8} {
      continue
    }
    set gap [net_distance $net $here]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return $best
}

# A reset pin joins the nearest copy of its signal with a free load, however far, which keeps its
# recovery path as short as the start flops' own. A scan enable pin does so within 100 um, and so
# does a data signal's only new load. The other pins hang on one new buffer beside the nearest
# copy's pin, so that a start net takes a single load and the long wire is a new net that repair
# may buffer.
proc tap_group {index iterms loads_name {reach 0}} {
  upvar $loads_name loads
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$reach == 0 && [llength $iterms] == 1} {
    set reach 100
  }
  set far {}
  foreach iterm $iterms {
    set best [nearest_free $index [centre [$iterm getInst]] loads]
    if {[llength $best] && [lindex $best 0] <= $reach * $micron} {
      $iterm connect [lindex $best 1]
      dict incr loads [lindex $best 1]
    } else {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    return
  }
  set position [centroid [lmap iterm $far {centre [$iterm getInst]}]]
  set best [nearest_free $index $position loads]
  if {![llength $best]} {
    set net [split_net $index $position]
  } else {
    set start [lindex $best 1]
    dict incr loads $start
    set buffer [new_instance sg13g2_buf_2 eco_tap_[llength $::new_cells]]
    [$buffer findITerm A] connect $start
    set net [new_net ""]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[nearest_pin $start $position]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $far {
    $iterm connect $net
  }
}

# Where every copy of a signal already drives eight loads, a new buffer beside the nearest copy's
# load with the most setup slack takes over that load, and the new loads join the buffer's net.
proc split_net {index here} {
  set nearest {}
  foreach net [tap_candidates $index] {
    set gap [net_distance $net $here]
    if {![llength $nearest] || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $net]
    }
  }
  set net [lindex $nearest 1]
  set best {}
  foreach sta_pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set pin [sta::sta_to_db_pin $sta_pin]
    if {$pin eq "NULL" || ![$pin isInputSignal] || [is_diode [$pin getInst]]} {
      continue
    }
    set slack [get_property $sta_pin slack_max]
    if {![llength $best] || $slack > [lindex $best 0]} {
      set best [list $slack $pin]
    }
  }
  if {![llength $best]} {
    error "eco: no load of [$net getName] can move to a new buffer"
  }
  lassign $best slack load
  set buffer [new_instance sg13g2_buf_2 eco_split_[llength $::new_cells]]
  set output [new_net ""]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $load connect $output
  $buffer setLocation {*}[pin_position $load]
  $buffer setPlacementStatus PLACED
  puts "eco: [$net getName] is full, [$buffer getName] takes [[$load getInst] getName]/[[$load getMTerm] getName]\
    and the new loads"
  dict lappend ::tap_nets $index $output
  return $output
}

proc net_distance {net here} {
  return [distance [nearest_pin $net $here] $here]
}

proc nearest_pin {net here} {
  set best {}
  foreach pin [$net getITerms] {
    set position [pin_position $pin]
    if {![llength $best] || [distance $position $here] < [distance $best $here]} {
      set best $position
    }
  }
  return $best
}

# The new leaf stands beside the parent's pin nearest its flops, so that the long wire to them is
# on the leaf's own net. Placed beside its flops (eco_r5), it put up to 840 um of wire on a parent
# shared with frozen leaves, whose flops then came up to 0.14 ns late, and its own flops later still.
proc new_leaf {leaves here} {
  set best {}
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [load_count $parent] >= 8} {
      continue
    }
    set gap [net_distance $parent $here]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $driver $parent]
    }
  }
  if {![llength $best]} {
    error "eco: no clock parent has a free slot for a new leaf"
  }
  lassign $best gap driver parent
  set tap [nearest_pin $parent $here]
  set buffer [new_instance [[[$driver getInst] getMaster] getName] eco_clock_leaf_[llength $::new_cells]]
  set net [new_net ""]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$tap
  $buffer setPlacementStatus PLACED
  lappend ::clock_leaves $buffer
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: new clock leaf %s under %s, %.0f um from its first flop" [$buffer getName] [$parent getName] \
    [expr {double([distance $tap $here]) / $micron}]]
  return $net
}

# Arrivals at the clock pins of a leaf net, in ns and in order
proc leaf_arrivals {net} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

# TOUCHED NETS
# New nets and nets whose pins differ from the start
proc touched_nets {start_pins} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
  }
  return $touched
}

# Every start net is dont_touch while the resizer works, and so is every start cell but the loads
# of new nets, which the resizer must be free to buffer, so that it sizes and buffers new logic
# alone. New nets into a lane are frozen too where asked, since their diodes stand for the lane's
# missing antenna data. Supply nets are left free, since a frozen supply stops buffer removal
# (ODB-0372).
proc freeze_start {instances nets {lanes 0}} {
  set start {}
  foreach net $nets {
    dict set start $net 1
  }
  set frozen {}
  foreach inst $instances {
    set free 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![dict exists $start [$pin getNet]]} {
        set free 1
      }
    }
    if {!$free && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[dict exists $start $net] || ($lanes && [on_lane $net])} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  return $frozen
}

# A start cell that the resizer sized all the same gets its own cell back.
proc restore_sizes {placed} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      puts "eco: $name sized to [[$inst getMaster] getName], restored"
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
    }
  }
}

proc on_lane {net} {
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "vtx_lane"} {
      return 1
    }
  }
  return 0
}

proc thaw {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

# LEGALISATION
# Every start cell is locked, so that only new cells are legalised, and gets its status back.
proc place_new {placed} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] ||
        [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved"
  if {[llength $changed]} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    check_placement -verbose
    global_connect
  }
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  return $changed
}

# ROUTING
# A detailed route that stops on a pin without an access point (DRT-1231), on a net that was not
# touched, is run again with that net's wires destroyed as well.
proc reroute {changed pins} {
  set block [ord::get_db_block]
  set rerouted [lmap net [touched_nets $pins] {$net getName}]
  remove_changed_wires $changed $pins
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: detailed route stopped, $message"
    foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set split [string last / $word]
        set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
          set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "eco: wires of [$net getName] destroyed"
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr iteration
  }
  return $rerouted
}

# TIMING
# Endpoints below zero setup slack or below the given hold slack, each with its net
proc violating_endpoints {hold} {
  set endpoints {}
  foreach delay {max min} bound [list 0 $hold] {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $bound] {
      set pin [get_property $path_end endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      dict set endpoints "$delay [get_full_name $pin]" $net
    }
  }
  return $endpoints
}

# Nets with a pin over its slew or capacitance limit, by name, the pads' board loads aside. Fanout
# is left out, since the timer counts the router's diodes, which sign-off does not, and the taps
# keep every start net within its limit.
proc electrical_nets {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {[string match u_pad_*/pad $name] || ![llength $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  return $nets
}

# A buffer halfway between the driver and the middle of the loads takes every load, as in the
# route repair. Clock nets and nets that a lane drives are left, the latter since the buffer's
# input would have no diode.
proc buffer_start_net {net} {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || [$db_net getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] getName] eq "vtx_lane"} {
    puts "eco: [$db_net getName] stays over its limit"
    return
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [$db_net getITerms] {
    if {[$pin isInputSignal] && ![is_diode [$pin getInst]]} {
      lappend loads [pin_position $pin]
    }
  }
  lassign [centroid [list [pin_position $driver] [centroid $loads]]] x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_repair -net_name eco_repair_net
  puts "eco: [$db_net getName] buffered"
}

# Start nets on the worst path of an endpoint that newly misses setup whose driving start gate is
# weak, as in the route ECO: every one with an output slew over 1.0 ns, or else the one with the
# largest slew if that is over 0.5 ns, so that each round takes the weakest stage left. Repair
# leaves start cells and nets alone. On chip_r25's late change two such endpoints stayed below
# zero (stage_select[0] and [8], -0.92 ns by the ECO's own extraction) behind a NOR2B with a
# single load 130 fF away, and with that one buffered, stage_select[8] still missed by 0.107 ns
# at sign-off (eco_r10) behind gates of 0.7 ns slew.
proc weak_start_nets {missing start_pins done} {
  set nets {}
  dict for {endpoint net} $missing {
    lassign $endpoint delay name
    set pin [sta::find_pin $name]
    if {$delay ne "max" || $pin eq "NULL" || $pin eq ""} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set weakest ""
      set weakest_slew 0.5
      foreach point [get_property $path_end points] {
        set out [get_property $point pin]
        if {[get_property $out direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $out]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set db_net [$iterm getNet]
        if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"
            || [$db_net getSigType] ne "SIGNAL" || ![dict exists $start_pins [$db_net getName]]
            || [dict exists $done [$db_net getName]]} {
          continue
        }
        set slew [get_property $out slew_max]
        if {$slew > 1.0} {
          dict set nets [$db_net getName] [$iterm getInst]
        }
        if {$slew > $weakest_slew} {
          set weakest [list [$db_net getName] [$iterm getInst]]
          set weakest_slew $slew
        }
      }
      if {$weakest ne "" && ![dict size $nets]} {
        dict set nets {*}$weakest
      }
    }
  }
  return $nets
}

# A sg13g2_buf_8 beside the driver takes every load of the net.
proc buffer_beside_driver {name inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_weak -net_name eco_weak_net
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) buffered on $name"
}

proc new_violations {start hold} {
  return [dict filter [violating_endpoints $hold] script {endpoint net} {
    expr {![dict exists $start $endpoint]}
  }]
}


# Special wiring by layer: wire and via counts of every special net, so that the script can show
# that the grid, the followpins and the rings are as they were.
proc special_wiring {} {
  set counts {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set key "[$net getName] via [$via getName]"
        } else {
          set key "[$net getName] wire [[$box getTechLayer] getName]"
        }
        dict incr counts $key
      }
    }
  }
  return $counts
}

# The kinds whose count differs between two special_wiring results, each with both counts.
proc special_changes {before after} {
  lmap key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
    expr {$old == $new ? [continue] : "$key $old to $new"}
  }
}
