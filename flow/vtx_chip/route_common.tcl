# Procedures that the route repair and the route ECO share, sourced by both after load_design.

# EXTRACTED PARASITICS
# Sign-off extracts with the same rules and reads the result with 12% more capacitance at the
# slow corner and 12% less at the fast one. Nets that the resizer changes are estimated from
# their placement, and the rest keep the extraction.
# The extractor reorders every wire and drops the router's minimum-area patches (10,110 of the
# lane's patch rectangles were left at 334), so it runs in a session of its own on a copy.
set ::extract_script [file join [file dirname [file normalize [info script]]] route_extract.tcl]
proc read_extraction {name} {
  set copy $::env(OBJECTS_DIR)/$name.odb
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef openroad -no_init -exit $::extract_script \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  file delete $copy
  set file [open $spef]
  set text [read $file]
  close $file
  # After a full global route and a detailed route in one session, the resizer stopped on
  # parasitics that were read with no estimate before them (EST-0104, "inconsistent parasitics
  # state"). An estimate first leaves the estimator consistent, and the extraction read after it
  # replaces it on every net: on chip_r26's routed database the worst slack read the same with
  # and without it. After an incremental route the estimate itself stops with EST-0104, and the
  # resizer then takes the extraction alone, so the stop is reported and passed over.
  if {[catch {estimate_parasitics -placement} message]} {
    puts "route repair: no placement estimate before extraction $name ($message)"
  }
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file [open $spef.$corner w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $spef.$corner
  }
  est::set_parasitics_src placement
}

proc report_state {title} {
  puts "ROUTE REPAIR $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "pins over their slew limit [sta::max_slew_violation_count],\
    over their capacitance limit [sta::max_capacitance_violation_count] (pads included)"
}

# FROZEN NETS
# Nets across a lane edge keep the diodes that stand in for the lane's missing antenna data, so
# the resizer leaves them alone. It also leaves nets that are over eight loads only with the
# router's diodes, which sign-off does not count as fanout. The router's antenna repair must
# reach every net, so the nets are frozen only while the resizer works. The supplies also reach
# the lanes, but a frozen supply stops the resizer from removing any buffer (ODB-0372).
proc freeze_nets {} {
  set frozen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    set gates 0
    set lane 0
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$master getName] eq "vtx_lane"} {
        set lane 1
      }
      if {[$pin isInputSignal]} {
        incr loads
        if {![string match sg13g2_antenna* [$master getName]]} {
          incr gates
        }
      }
    }
    if {$lane || ($loads > 8 && $gates <= 8)} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  return $frozen
}

# PLACEMENT STEPS
# Only new, resized and moved cells may move: every other cell is locked around the legaliser.
proc record_placement {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

proc place_changes {placed} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] ||
        [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "route repair: [llength $changed] cells new, resized or moved"
  if {[llength $changed] > 0} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    check_placement -verbose
    global_connect
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# ROUTING STEPS
proc route {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$arguments
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr iteration
  }
  if {![design_is_routed]} {
    error "route repair: nets left unrouted"
  }
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] \
      [lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]]
  }
  return $pins
}

proc remove_changed_wires {changed pins} {
  set reroute {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      dict set reroute [$pin getNet] 1
    }
  }
  set pins_now [net_pins]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $pins_now $name]} {
      dict set reroute $net 1
    }
  }
  foreach net [dict keys $reroute] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}


# BUFFER STRINGS
# Setup repair runs here without buffer removal (GRT-0703), and across its passes it can put one
# isolating buffer after another in front of the same off-path load: chip_r15 had twenty
# sg13g2_buf_1 within 25 um on the path to wr_done_container[11]. Each run of single-load repair
# buffers is cut back to its first buffer, which keeps the isolation, by moving the last
# buffer's loads onto the first buffer's output. The cells are removed through the database, not
# with remove_buffers.
proc collapse_buffer_strings {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lmap inst [$block getInsts] {$inst getName}] {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![regexp {^rebuffer\d+$} $name] ||
        ![string match sg13g2_buf_* [[$first getMaster] getName]]} continue
    set output [[$first findITerm X] getNet]
    while 1 {
      set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![regexp {^rebuffer\d+$} [$next getName]] ||
          ![string match sg13g2_buf_* [[$next getMaster] getName]]} break
      set next_output [[$next findITerm X] getNet]
      foreach pin [$next_output getITerms] {
        if {[$pin isInputSignal]} {
          $pin disconnect
          $pin connect $output
        }
      }
      odb::dbInst_destroy $next
      odb::dbNet_destroy $next_output
      incr removed
    }
  }
  puts "route repair: $removed buffers removed from strings of single-load repair buffers"
  return $removed
}
