source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [file normalize [info script]]]

# START DATABASE
# The frozen chip's final database is read where it lies and never written.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join $here .. vtx_chip route_common.tcl]
source [file join $here eco_procs.tcl]

# The forwarded clock's outputs are kept out, as in the route repair.
set_false_path -to [get_clocks clk_link_fwd]

# The special wiring is counted at the start and compared at the end.
set start_special [special_wiring]

# START TIMING
read_extraction 6_eco_start
report_state "eco, start"
set start_below [violating_endpoints $::env(HOLD_SLACK_MARGIN)]
set start_violations [violating_endpoints 0]
set start_electrical [electrical_nets]
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]

# NETLIST PATCH
exec python3 [file join $here netlist_patch.py] $::env(ECO_FROZEN_SYNTH) $::env(ECO_SYNTH) \
  $::env(ECO_PATCH) {*}$::env(LIB_FILES) >@ stdout 2>@ stderr
source $::env(ECO_PATCH)

remove_fillers
set placed [record_placement]
set pins [net_pins]
set start_instances [$block getInsts]
set start_nets [$block getNets]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
set ::new_cells {}
set ::new_nets {}
set ::net_count 0
set ::control_pins {}
set ::tap_pins {}
set ::tap_nets {}
set ::clock_leaves {}
set gate_nets {}
foreach gate $::patch_gates {
  lassign $gate index master output inputs net_name
  set inst [new_instance $master eco_gate_$index]
  dict set gate_nets $index [new_net $net_name]
  [$inst findITerm $output] connect [dict get $gate_nets $index]
}

# The new flops are the scan twins that scan replacement gives their neighbours.
set register_nets {}
set registers {}
foreach register $::patch_registers {
  lassign $register name master connections
  set twin [regsub {^sg13g2_} $master sg13g2_s]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    puts "eco: $master has no scan twin and stays as it is"
    set twin $master
  }
  set inst [new_instance $twin $name]
  lappend registers $inst
  foreach connection $connections {
    lassign $connection pin reference net_name
    if {$reference eq "output"} {
      set net [new_net $net_name]
      [$inst findITerm $pin] connect $net
      dict set register_nets "$name $pin" $net
    }
  }
}

# CONNECTIONS
foreach gate $::patch_gates {
  lassign $gate index master output inputs
  foreach input $inputs {
    connect_reference [$block findInst eco_gate_$index] {*}$input
  }
}
foreach register $::patch_registers {
  lassign $register name master connections
  foreach connection $connections {
    lassign $connection pin reference
    if {$reference ne "output"} {
      connect_reference [$block findInst $name] $pin $reference
    }
  }
}

# FROZEN PINS
set moved_pins {}
foreach sink $::patch_sinks {
  lassign $sink name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name, which the patch reconnects, is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  connect_reference $inst $pin $reference
  if {$old ne "NULL"} {
    lappend moved_pins [list $old $iterm]
  }
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [[$iterm getNet] getName]"
}

# SWEEP
# New gates left without a load go, repeatedly. Start cells stay, tie cells among them.
set swept 0
while 1 {
  set dead {}
  foreach inst $::new_cells {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {!$used && [string match eco_gate_* [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set ::new_cells [lsearch -all -inline -not -exact $::new_cells $inst]
    set ::tap_pins [lmap entry $::tap_pins {
      if {[lindex $entry 0] eq $inst} continue
      set entry
    }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && $net in $::new_nets} {
        set ::new_nets [lsearch -all -inline -not -exact $::new_nets $net]
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "eco: $swept new gates without a load swept"

# PLACEMENT ESTIMATE
# Each new cell goes to the mean of the nets that it joins, each net taken at the centre of its
# other pins. A start net counts only at its driver, and clock, reset, scan and tie pins are left
# out.
set links {}
set fixed {}
set sum_x 0
set sum_y 0
set count 0
foreach inst $::new_cells {
  set name [$inst getName]
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || "$name [[$iterm getMTerm] getName]" in $::control_pins} {
      continue
    }
    dict lappend links $name $net
    if {[dict exists $fixed $net]} {
      continue
    }
    set points {}
    set movers {}
    foreach pin [$net getITerms] {
      if {[lsearch $::new_cells [$pin getInst]] >= 0} {
        lappend movers [[$pin getInst] getName]
      } elseif {$net in $::new_nets || [$pin isOutputSignal]} {
        lassign [pin_position $pin] x y
        lappend points [list $x $y]
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    dict set fixed $net [list $points $movers]
  }
}
set positions {}
foreach inst $::new_cells {
  dict set positions [$inst getName] [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $::new_cells {
    set name [$inst getName]
    set centres {}
    foreach net [dict get $links $name] {
      lassign [dict get $fixed $net] points movers
      set others $points
      foreach mover $movers {
        if {$mover ne $name} {
          lappend others [dict get $positions $mover]
        }
      }
      if {[llength $others]} {
        lappend centres [centroid $others]
      }
    }
    if {[llength $centres]} {
      dict set positions $name [centroid $centres]
    }
  }
}
foreach inst $::new_cells {
  lassign [dict get $positions [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# An estimate may lie inside a macro, so the cells are legalised before the taps are chosen.
place_new $placed

# TAPS
# A clock pin takes the nearest leaf net of its clock with fewer than eight loads, the kit's
# fanout limit, which holds on clock nets too. With no such leaf within 100 um it gets a new leaf
# buffer of its neighbours' cell, under a parent with a free slot and beside that parent's pins.
foreach entry $::tap_pins {
  lassign $entry inst pin
  [$inst findITerm $pin] disconnect
}
set loads {}
set groups {}
set clock_pins {}
foreach entry $::tap_pins {
  lassign $entry inst pin index
  set iterm [$inst findITerm $pin]
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    dict lappend groups $index $iterm
  } else {
    lappend clock_pins $entry
  }
}

# Clock pins are taken along a path of nearest neighbours, from the one farthest from their middle,
# so that the flops of one new leaf lie together. Taken in patch order, three leaves of eco_r6
# each spread their eight flops over the same 130 um, on leaf nets of up to 1,224 um.
set order {}
if {[llength $clock_pins]} {
  set middle [centroid [lmap entry $clock_pins {centre [lindex $entry 0]}]]
  set next [lindex $clock_pins 0]
  foreach entry $clock_pins {
    if {[distance [centre [lindex $entry 0]] $middle] > [distance [centre [lindex $next 0]] $middle]} {
      set next $entry
    }
  }
  while {[llength $clock_pins]} {
    lappend order $next
    set clock_pins [lsearch -all -inline -not -exact $clock_pins $next]
    set position [centre [lindex $next 0]]
    foreach entry $clock_pins {
      if {$next in $order || [distance [centre [lindex $entry 0]] $position] < [distance [centre [lindex $next 0]] $position]} {
        set next $entry
      }
    }
  }
}
foreach entry $order {
  lassign $entry inst pin index
  set iterm [$inst findITerm $pin]
  set position [centre $inst]
  set best [nearest_free $index $position loads]
  if {![llength $best] || [lindex $best 0] > 100 * $micron} {
    set best [list 0 [new_leaf [tap_candidates $index] $position]]
    dict lappend ::tap_nets $index [lindex $best 1]
    # The new leaf is a load of its parent, whose count may already be held from an earlier pin:
    # on eco_r12 a later flop joined such a parent as its ninth load.
    set parent [[[[[lindex $best 1] getFirstOutput] getInst] findITerm A] getNet]
    if {[dict exists $loads $parent]} {
      dict incr loads $parent
    }
  }
  $iterm connect [lindex $best 1]
  dict incr loads [lindex $best 1]
}
dict for {index iterms} $groups {
  tap_group $index $iterms loads [expr {[llength [lindex $::patch_taps $index 0]] ? 0 : 1e9}]
}

# SCAN CHAIN
# The new flops form a chain of their own from the scan input of a spare top chain, one whose tap
# is still on a tie cell, to that tap. Chain i enters on pix_rgb[i] below 24, then on pix_de,
# pix_hsync and pix_vsync, as in the stitch.
set flops [lmap flop $registers {
  if {[$flop findITerm SCD] eq "NULL"} continue
  set flop
}]
set middle [centroid [lmap flop $flops {centre $flop}]]
set inputs {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend inputs "pix_rgb\[$bit\]"
}
lappend inputs pix_de pix_hsync pix_vsync
set spare {}
foreach tap [$block getInsts] {
  if {![regexp {^u_core\.u_scan_tap(\d+)\.u_tap$} [$tap getName] match chain]} {
    continue
  }
  set tie [[[$tap findITerm A] getNet] getFirstOutput]
  if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$block findBTerm [lindex $inputs $chain]] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
      set gap [expr {[distance [centre $pad] $middle] + [distance $middle [centre $tap]]}]
      if {![llength $spare] || $gap < [lindex $spare 0]} {
        set spare [list $gap $chain $tap $pad]
      }
    }
  }
}

if {![llength $flops]} {
  puts "eco: no new scan flops"
} elseif {![llength $spare]} {
  puts "eco: no spare scan chain, so the new flops keep SCE and SCD tied low"
  foreach flop $flops {
    connect_reference $flop SCE {constant 0}
    connect_reference $flop SCD {constant 0}
  }
} else {
  lassign $spare gap chain tap pad

  # Flops on one clock leaf follow each other, which keeps skew off the shift paths. Leaves and
  # flops are taken nearest first from the pad.
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set position [centre $pad]
  set order {}
  while {[dict size $groups]} {
    set next {}
    dict for {leaf members} $groups {
      foreach flop $members {
        set gap [distance [centre $flop] $position]
        if {![llength $next] || $gap < [lindex $next 0]} {
          set next [list $gap $leaf]
        }
      }
    }
    set left [dict get $groups [lindex $next 1]]
    dict unset groups [lindex $next 1]
    while {[llength $left]} {
      set nearest [lindex $left 0]
      foreach flop $left {
        if {[distance [centre $flop] $position] < [distance [centre $nearest] $position]} {
          set nearest $flop
        }
      }
      lappend order $nearest
      set left [lsearch -all -inline -not -exact $left $nearest]
      set position [centre $nearest]
    }
  }

  # A flop that feeds flops alone may be a synchronizer stage and never ends the chain.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set ends 0
    foreach iterm [[[[lindex $order $last] findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] &&
          !([string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {D SCD})} {
        set ends 1
      }
    }
    if {$ends} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # The pad's buffer and its output net are named as in the stitch.
  set buffer [new_instance sg13g2_buf_1 "[$pad getName]_scan_buffer"]
  lassign [centre $pad] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  set p2c [$pad findITerm p2c]
  if {[$p2c getNet] eq "NULL"} {
    $p2c connect [new_net "[$pad getName]_p2c"]
  }
  [$buffer findITerm A] connect [$p2c getNet]
  set previous [new_net "[$pad getName]_scan"]
  [$buffer findITerm X] connect $previous

  # Scan enable is tapped like the other signals, from the start flops' enable nets.
  set enables {}
  foreach inst $start_instances {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
      dict set enables [$sce getNet] 1
    }
  }
  set ::tap_nets [dict replace $::tap_nets scan_en [dict keys $enables]]
  tap_group scan_en [lmap flop $order {$flop findITerm SCE}] loads 100
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  [$tap findITerm A] connect $previous

  # clock port behind the first flop, through buffers, clock gates, test multiplexers and pads
  set net [[[lindex $order 0] findITerm CLK] getNet]
  set domain unknown
  while {$net ne "NULL" && $domain eq "unknown"} {
    foreach bterm [$net getBTerms] {
      set domain [$bterm getName]
    }
    set driver [$net getFirstOutput]
    set net NULL
    if {$driver ne "NULL"} {
      foreach pin {A0 CLK pad A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set net [$input getNet]
          break
        }
      }
    }
  }
  set new_chain "scan chain $chain on $domain: [llength $order] flops,\
    from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  utl::info FLW 917 $new_chain
}

foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# DESIGN REPAIR
set frozen [freeze_start $start_instances $start_nets]
estimate_parasitics -placement
repair_design_helper
thaw $frozen
restore_sizes $placed

# LANE DIODES
# A lane pin that left its tie net takes the tie net's diode with it, and the tie cell stays.
# Diodes on the old net that lie nearer the pin than any load left there go.
foreach entry $moved_pins {
  lassign $entry old iterm
  set position [pin_position $iterm]
  set kept {}
  set diodes {}
  foreach pin [$old getITerms] {
    if {[is_diode [$pin getInst]]} {
      lappend diodes $pin
    } elseif {[$pin isInputSignal]} {
      lappend kept [pin_position $pin]
    }
  }
  foreach diode $diodes {
    set gap [distance [pin_position $diode] $position]
    if {![llength [lmap other $kept {expr {[distance [pin_position $diode] $other] < $gap ? 1 : [continue]}}]]} {
      $diode connect [$iterm getNet]
    }
  }
}

# As at the first global route, every lane input on a touched net and every new gate that a lane
# drives has a diode within 20 um.
set count 0
foreach net [touched_nets $pins] {
  set places {}
  set diodes {}
  set driven 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "vtx_lane"} {
      if {[$pin isInputSignal]} {
        lappend places [pin_position $pin]
      } else {
        set driven 1
      }
    } elseif {[is_diode $inst]} {
      lappend diodes [pin_position $pin]
    }
  }
  foreach pin [$net getITerms] {
    if {$driven && [$pin isInputSignal] && [lsearch $::new_cells [$pin getInst]] >= 0 && ![is_diode [$pin getInst]]} {
      lappend places [pin_position $pin]
    }
  }
  foreach place $places {
    if {[llength [lmap diode $diodes {expr {[distance $diode $place] <= 20 * $micron ? 1 : [continue]}}]]} {
      continue
    }
    set diode [new_instance sg13g2_antennanp eco_lane_diode_$count]
    [$diode findITerm A] connect $net
    $diode setLocation {*}$place
    $diode setPlacementStatus PLACED
    lappend diodes $place
    incr count
  }
}
puts "eco: $count lane diodes added"

# LEGALISATION
set changed [place_new $placed]

# ROUTING
set rerouted [reroute $changed $pins]

# TIMING REPAIR
# Each round works on extracted wires. Setup and hold are repaired where an endpoint on a new net
# misses a bound that it met at the start (setup at zero, hold at the flow's margin), and so are
# new nets over a slew or capacitance limit, with every start cell and net dont_touch. A start
# net that the router pushed over a limit by moving its wires gets a buffer, since its driver
# keeps its size. A new net that a round's repair left over its limit (repair judges it by its
# global route, the round by its extracted wires) gets a buffer in the next round (eco_r3's
# u_core.desc_header[89], 609 fF at sign-off against 600). A start net on the path of an endpoint
# that newly misses setup gets a buffer beside its driver where that driver is the path's weakest
# (weak_start_nets).
# Each round routes its changes again.
set left_over {}
set buffered {}
for {set round 1} {1} {incr round} {
  read_extraction 6_eco_$round
  report_state "eco, round $round"
  set missing [new_violations $start_below $::env(HOLD_SLACK_MARGIN)]
  set repairable [dict filter $missing script {endpoint net} {expr {![dict exists $pins $net]}}]
  set electrical [dict filter [electrical_nets] script {name net} {expr {![dict exists $start_electrical $name]}}]
  puts "eco: [dict size $missing] endpoints newly below their bound, [dict size $repairable] on new nets:\
    [lrange [dict keys $missing] 0 9]"
  puts "eco: [dict size $electrical] nets newly over a limit: [lrange [dict keys $electrical] 0 9]"
  set weak [weak_start_nets $missing $pins $buffered]
  puts "eco: [dict size $weak] start nets with a weak driver on those paths: [lrange [dict keys $weak] 0 9]"
  if {(![dict size $repairable] && ![dict size $electrical] && ![dict size $weak]) || $round > 3} {
    break
  }
  set round_placed [record_placement]
  set round_pins [net_pins]
  global_route -start_incremental
  set frozen [freeze_start $start_instances $start_nets 1]
  catch {repair_design_helper}
  catch {repair_timing_helper -setup -skip_buffer_removal}
  catch {repair_timing_helper -hold}
  thaw $frozen
  restore_sizes $placed
  dict for {name net} $electrical {
    if {[dict exists $pins $name] || [dict exists $left_over $name]} {
      buffer_start_net $net
    }
  }
  dict for {name inst} $weak {
    buffer_beside_driver $name $inst
    dict set buffered $name 1
  }
  set left_over $electrical
  set round_changed [place_new $round_placed]
  if {![llength $round_changed]} {
    global_route -end_incremental
    break
  }
  lappend rerouted {*}[reroute $round_changed $round_pins]
}

# ANTENNA MARGIN
# The route ECO's rule on the touched nets: a diode beside each block input pin whose cumulative
# ratio is within 10% of its limit.
set near {}
set report $::env(OBJECTS_DIR)/6_eco_antenna_net.txt
foreach net [touched_nets $pins] {
  if {![llength [lmap pin [$net getITerms] {
    expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock] ? 1 : [continue]}
  }]]} {
    continue
  }
  check_antennas -verbose -net [$net getName] -report_file $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    regexp {^\s*Pin:\s+(\S+)} $line match pin
    regexp {Cumulative area ratio:\s+([0-9.]+)} $line match ratio
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line match limit] && $limit > 0 &&
        $ratio >= 0.9 * $limit} {
      dict set near $pin [list $net $ratio $limit]
    }
  }
  close $file
}
if {[dict size $near]} {
  set round_placed [record_placement]
  set round_pins [net_pins]
  global_route -start_incremental
  dict for {pin_name item} $near {
    lassign $item net ratio limit
    set split [string last / $pin_name]
    set pin [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
      findITerm [string range $pin_name [expr {$split + 1}] end]]
    set diode [new_instance sg13g2_antennanp eco_antenna_[llength $::new_cells]]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[lrange [$pin getAvgXY] 1 2]
    $diode setPlacementStatus PLACED
    puts "eco: diode beside $pin_name on [$net getName], cumulative ratio $ratio of $limit"
  }
  lappend rerouted {*}[reroute [place_new $round_placed] $round_pins]
  read_extraction 6_eco_antenna
  report_state "eco, antenna diodes"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
set figures {added 0 moved 0 resized 0 removed 0}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $placed $name]} {
    if {$master ni $::env(FILL_CELLS)} {
      dict incr figures added
    }
  } elseif {[lindex [dict get $placed $name] 0] ne $master} {
    dict incr figures resized
  } elseif {[lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
    dict incr figures moved
  }
}
foreach name [dict keys $placed] {
  if {![dict exists $seen $name]} {
    dict incr figures removed
  }
}
set missing [new_violations $start_violations 0]
puts "ECO FIGURES"
puts "  cells added [dict get $figures added], [llength $::patch_gates] gates and\
  [llength $::patch_registers] flops of them from the patch"
puts "  start cells moved [dict get $figures moved], resized [dict get $figures resized],\
  removed [dict get $figures removed], filler cells aside"
puts "  nets rerouted [llength [lsort -unique $rerouted]]"
puts [format "  worst setup slack %.3f ns at the start, %.3f ns now" [expr {$start_setup * 1e9}] \
  [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "  worst hold slack %.3f ns at the start, %.3f ns now" [expr {$start_hold * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "  endpoints newly below zero slack [dict size $missing] [lrange [dict keys $missing] 0 9]"
foreach leaf $::clock_leaves {
  set parent [[$leaf findITerm A] getNet]
  set siblings {}
  foreach iterm [$parent getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::clock_leaves && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend siblings {*}[leaf_arrivals [$output getNet]]
    }
  }
  set spans [lmap arrivals [list [leaf_arrivals [[$leaf findITerm X] getNet]] [lsort -real $siblings]] {
    expr {[llength $arrivals] ? [format "%.3f to %.3f ns" [lindex $arrivals 0] [lindex $arrivals end]] : "none"}
  }]
  puts "  clock leaf [$leaf getName] under [$parent getName]: its flops at [lindex $spans 0],\
    the frozen leaves' flops at [lindex $spans 1]"
}
foreach line $::patch_report {
  puts "  patch: $line"
}
set special [special_wiring]
set special_changed [special_changes $start_special $special]
set special_total 0
foreach count [dict values $special] {
  incr special_total $count
}
puts "  special wires and vias $special_total in [dict size $special] net, layer and via kinds,\
  [llength $special_changed] kinds changed"
if {[llength $special_changed]} {
  error "eco: special wiring changed: [lrange $special_changed 0 9]"
}
if {[dict get $figures moved] || [dict get $figures resized] || [dict get $figures removed]} {
  error "eco: start cells were moved, resized or removed"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# RESULTS
# The scan flush reads the chains from the stitch report, so the new chain goes into a copy.
file mkdir $::env(LOG_DIR)
file copy -force $::env(ECO_START_LOGS)/3_3_place_gp.log $::env(LOG_DIR)/3_3_place_gp.log
if {[info exists new_chain]} {
  set file [open $::env(LOG_DIR)/3_3_place_gp.log a]
  puts $file "\[INFO FLW-0917\] $new_chain"
  close $file
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
