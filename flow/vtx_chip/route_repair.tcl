source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ROUTE_REPAIR_MODE)
load_design 5_2_route_repair.odb [dict get {shift 4_shift.sdc func 5_1_grt.sdc pass 5_1_grt.sdc check 4_shift.sdc} $mode]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] route_common.tcl]

# FORWARDED CLOCK
# With both corners loaded, the latency of clk_link_fwd mixes them (slow data against a fast
# strobe) and the link outputs read about 2 ns short. Each corner alone leaves them over 1.5 ns,
# so they are kept out of this repair.
set_false_path -to [get_clocks clk_link_fwd]

# REPAIR STEPS
# The resizer judges a net by its Steiner tree, but some routed nets run three times as long,
# around the SRAMs, so a few extracted slew and capacitance misses survive repair_design, and
# the frozen nets are not repaired at all. A buffer that drives such a net is made one size
# larger. Any other net gets a buffer halfway between its driver and the middle of its loads,
# which keeps every load and diode on one net, except a net that a lane drives, since the
# buffer's input would have no diode.
proc repair_leftovers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $text] {
    if {![string match u_pad_*/pad $name]} {
      set net [get_nets -of_objects [get_pins $name]]
      dict set nets [get_full_name $net] $net
    }
  }
  set resized 0
  set buffered 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_buf_([0-9]+)$} [$master getName] match size] && $size < 16} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      incr resized
      continue
    }
    if {[$master getName] eq "vtx_lane"} {
      continue
    }
    set loads 0
    set load_x 0
    set load_y 0
    foreach pin [$db_net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        incr loads
        incr load_x $x
        incr load_y $y
      }
    }
    if {$loads == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set x [expr {($x + $load_x / $loads) / 2.0 / $micron}]
    set y [expr {($y + $load_y / $loads) / 2.0 / $micron}]
    set frozen [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name route_repair -net_name route_repair_net
    $db_net setDoNotTouch $frozen
    incr buffered
  }
  puts "route repair: $resized buffers made larger, $buffered nets buffered by hand"
}

# Setup repair stopped on chip_r13 with GRT-0703 (a pin that no global route reaches) at bank 7's
# read register dout[6] whenever buffer removal was among its moves, and chip_r12b's met ODB-0372
# in that move. Without buffering, -0.74 ns stayed on the writer's wr_done_container. Buffer
# removal alone is left out, the strings of repair buffers that this leaves are cut back after
# each setup repair, a stop keeps what was repaired, and hold repair runs in any case.
proc repair {mode} {
  set frozen [freeze_nets]
  set status 0
  set message ""
  if {$mode in {func pass}} {
    set status [catch {
      repair_design_helper
      repair_leftovers
      repair_timing_helper -setup -skip_buffer_removal
    } message]
    collapse_buffer_strings
  }
  set hold_status [catch {repair_timing_helper -hold} hold_message]
  foreach net $frozen {
    $net setDoNotTouch 0
  }
  if {$status} {
    return -code error $message
  }
  if {$hold_status} {
    return -code error $hold_message
  }
}

# FIRST REPAIR
set stem 5_2_route_repair_${mode}
if {$mode eq "pass"} {
  append stem _$::env(ROUTE_REPAIR_PASS)
}
read_extraction ${stem}_0
report_state "$mode, before"

# SHIFT CHECK
# The functional round ends with a full route, which moves hold slack by a few ps, so shift mode
# is judged once more and the stage fails on a miss.
if {$mode eq "check"} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  if {$setup < 0 || $hold < 0} {
    error "route repair: shift mode misses, setup $setup ns, hold $hold ns"
  }
  exit
}

set placed [record_placement]
set pins [net_pins]
# The functional round routes every net again from a full global route, so only the shift round
# keeps the global routes up to date while it repairs. An incremental global route that stops
# leaves the router's state behind: on chip_r26 the antenna repair after the detailed route then
# wrote 20,000 fewer guides, and the second detailed route started from 30,000 violations.
if {$mode in {shift pass}} {
  global_route -start_incremental
}

if {$mode eq "func"} {
  # CLOCK LEAVES
  # A few leaf buffers sit hundreds of microns from their registers (the link output registers
  # and some bank output registers), which gives over 150 ps of clock slew. Each is moved to the
  # middle of its registers. Leaves into macros, and those within 50 um of that point, stay.
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.150} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $leaves] {
    # STA gives bus brackets plain, and the database keeps them escaped.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "route repair: no net $name in the database"
    }
    set driver [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    set macros 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        incr macros [[[$pin getInst] getMaster] isBlock]
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    # A middle that falls on a macro is left alone: legalizing from there put leaves up to 130 um
    # away in the bank channels, whose ends then overflowed in global route.
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        puts "clock leaf $name: middle on [$inst getName], kept"
        set macros 1
        break
      }
    }
    if {$macros == 0 && abs($x - $driver_x) + abs($y - $driver_y) > 50 * [$block getDbUnitsPerMicron]} {
      puts "clock leaf $name: [$driver getName] from $driver_x $driver_y to $x $y"
      $driver setLocation $x $y
    }
  }
}

set stopped [catch {repair $mode} message]
if {$stopped} {
  puts "route repair: first repair stopped, $message"
}
set changed [place_changes $placed]

# SHIFT ROUND AND CLOSURE PASSES
# Shift hold is repaired first, and the functional round that follows routes its changes. A
# closure pass works on the database that the round before it routed and extracted afresh, and
# routes only the nets that it changed.
if {$mode eq "pass"} {
  set status [open $::env(RESULTS_DIR)/5_2_route_repair_pass.status w]
  puts $status [llength $changed]
  close $status
  if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "route repair: pass $::env(ROUTE_REPAIR_PASS) changed nothing"
    exit
  }
  remove_changed_wires $changed $pins
  global_route -end_incremental
  route
  check_antennas -report_file $::env(REPORTS_DIR)/route_repair_${stem}_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
  exit
}
if {$mode eq "shift"} {
  remove_changed_wires $changed $pins
  global_route -end_incremental
  if {[llength $changed] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
  }
  exit
}

if {[llength $changed] == 0 && [design_is_routed]} {
  puts "route repair: nothing to change, 5_2_route_repair.odb kept"
  exit
}

# FULL ROUTE
# Every signal net is routed again from its guides. Read back from the database, the router's
# own access wires at off-grid macro and pad pins stop it (DRT-1010), and with those nets
# rerouted as well, the kept wires gave 250,000 violations that did not fall.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental router counts the wires read back against its held-back capacity and runs no
# congestion iterations, so at the bank channels' ends it stopped on chip_r26 on overflow that the
# detailed router never met (GRT-0232). A full global route serves, with the antenna repair that
# the flow's own global route stage runs after it: without that, 170 nets broke the antenna rules
# after routing.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
route

# The closure passes run in sessions of their own (route_repair.sh): on chip_r27 the detailed
# router crashed in pin access (signal 11) when a second pass of one session routed its changes.
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_${mode}_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
