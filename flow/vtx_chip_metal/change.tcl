# METAL-ONLY CHANGE
# Writes the pin moves of the FLAGS bit 7 change (the Lingen-VTX late change ECO, section
# Metal-only change) for the late-change chip's database, in the form that edit.tcl reads. Each
# signal is named by a register pin of the logic, and each move takes the copy of that signal,
# behind the repair buffers, that is nearest to the pin and has a load to spare, or a local copy
# from a spare (join_signal), so the change keeps the fanout limit of 8.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START TIMING
# The start database's own extraction ranks the loads that a local copy may take.
read_sdc $::env(METAL_START_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(METAL_START_SPEF)
set ::moves {}
set ::added {}

# A register by its RTL name: the cell whose name, without escapes, is that name and a $ suffix
proc cell {name} {
  set found {}
  set length [string length $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string range $plain 0 $length] eq "$name\$"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "change: '$name' matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {pattern pin} {
  set net [[[cell $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: $pattern/$pin has no net"
  }
  return $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {[dict exists $::added [$net getName]]} {
    incr count [dict get $::added [$net getName]]
  }
  return $count
}

proc is_plain_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# The net, from the root of its buffer tree, and its copies behind plain buffers of the logic
proc copies {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [is_plain_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set next [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_plain_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $found} {
          lappend found $out
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# A copy loses its wire and is routed again whole among held wires, so a short copy near the pin
# is cheapest: the distance to its nearest pin and half the span of its pins.
proc net_cost {net x y} {
  set near ""
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [place_of [$iterm getInst]] px py
    set span [expr {abs($px - $x) + abs($py - $y)}]
    if {$near eq "" || $span < $near} {
      set near $span
    }
    if {$x0 eq ""} {
      lassign [list $px $py $px $py] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $px)}]
    set y0 [expr {min($y0, $py)}]
    set x1 [expr {max($x1, $px)}]
    set y1 [expr {max($y1, $py)}]
  }
  return [expr {$near + 0.5 * (($x1 - $x0) + ($y1 - $y0))}]
}

proc near_pin {net x y} {
  set near ""
  foreach iterm [$net getITerms] {
    lassign [place_of [$iterm getInst]] px py
    set span [expr {abs($px - $x) + abs($py - $y)}]
    if {$near eq "" || $span < $near} {
      set near $span
    }
  }
  return $near
}

# Moves INST/PIN to the nearest copy of NET with a free load and a pin within reach. Where there
# is none, a spare of the nearest group within ::copy_reach that passes one input makes a local
# copy (spare_copy), which later pins join too, and where there is no such spare either, the
# cheapest far copy serves. A far copy would lose its wire and be routed again whole among held
# wires, and such a net of 850 um met a held wire on Metal3.
set ::join_reach [expr {100 * $dbu}]
set ::local_copies {}
proc join_signal {inst pin net} {
  lassign [place_of $inst] x y
  set root [[lindex [copies $net] 0] getName]
  set best ""
  set far ""
  foreach copy [copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL" || [load_count $copy] >= 8} {
      continue
    }
    set span [net_cost $copy $x $y]
    if {[near_pin $copy $x $y] > $::join_reach} {
      if {$far eq "" || $span < $far_span} {
        set far $driver
        set far_span $span
      }
      continue
    }
    if {$best eq "" || $span < $best_span} {
      set best [list $driver [[$driver getNet] getName]]
      set best_span $span
    }
  }
  set index 0
  foreach local $::local_copies {
    lassign $local local_root buffer loads
    lassign [place_of $buffer] bx by
    set span [expr {abs($bx - $x) + abs($by - $y)}]
    if {$local_root eq $root && $loads < 8 && $span <= $::join_reach && ($best eq "" || $span < $best_span)} {
      set best [list [$buffer findITerm X] [list local $index]]
      set best_span $span
    }
    incr index
  }
  if {$best eq ""} {
    set made [spare_copy $net $root $pin $x $y]
    if {$made ne ""} {
      set best [list $made [list local [expr {[llength $::local_copies] - 1}]]]
    } elseif {$far ne ""} {
      puts "change: no copy of $root within reach of [$inst getName]/$pin and no spare buffer, [[$far getNet] getName] serves"
      set best [list $far [[$far getNet] getName]]
    } else {
      error "change: no copy of $root has a load to spare, and no spare buffer is left"
    }
  }
  lassign $best driver key
  if {[lindex $key 0] eq "local"} {
    set index [lindex $key 1]
    lset ::local_copies $index 2 [expr {[lindex $::local_copies $index 2] + 1}]
  } else {
    dict incr ::added $key
  }
  lappend ::moves [list [$inst getName] $pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
}

# A spare that passes one input, of the group nearest to X Y, fed from the copy of NET whose load
# lies nearest to it. It takes that load, so the copy keeps its count, and returns its output pin.
# Only groups within ::copy_reach of the pin serve, and in each a buffer goes first, then an
# AND-OR by its OR input, a multiplexer by the input that its low select passes, an XOR or a
# delay cell: a spare's other inputs stay tied low. On chip_r28's late change the scheduler group's two
# buffers were gone after two of the eight up-register nets, and the rest came from the bank
# groups 600 to 1,100 um away: a 382 fF net behind an sg13g2_buf_1 and setup missed by 6.98 ns.
set ::copy_reach [expr {250 * $dbu}]
set ::moved_loads {}
# A copy adds a gate and two nets to the group and back to the load's paths: on metal_r11 an
# AND-OR copy took a load with at least 0.8 ns of slack and left its path at -0.16 ns.
set ::copy_slack 1.5
proc spare_copy {net root pin x y} {
  set groups {}
  foreach group {scheduler status configuration writer crossbar bank01 bank23 bank45 bank67} {
    lassign [group_place $group] gx gy
    set span [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$span <= $::copy_reach} {
      lappend groups [list $span $group]
    }
  }
  set buffer ""
  foreach pair [lsort -integer -index 0 $groups] {
    foreach {master input} {sg13g2_buf_2 A sg13g2_a21o_1 B1 sg13g2_mux2_1 A0 sg13g2_xor2_1 A
                            sg13g2_dlygate4sd3_1 A} {
      set buffer [spare_in [lindex $pair 1] $master {}]
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer ne ""} {
      break
    }
  }
  if {$buffer eq ""} {
    return ""
  }
  # A load is taken once.
  set inputs [list $input]
  lassign [place_of $buffer] x y
  set best ""
  foreach copy [copies $net] {
    if {[driver_of $copy] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$copy getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$load getMaster] getName]]
          || [is_plain_buffer $load] || [[$iterm getMTerm] getName] in {CLK SCD}
          || "[$load getName] [[$iterm getMTerm] getName]" in $::moved_loads} {
        continue
      }
      lassign [place_of $load] lx ly
      set slack [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slack_max]
      # A load far from the copy would hang a long new net on it, which the route of the changed
      # nets, on Metal2 and Metal3 only, left over the antenna limit on metal_r13.
      if {$slack < $::copy_slack || abs($lx - $x) + abs($ly - $y) > $::copy_reach} {
        continue
      }
      lappend loads [list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm $slack]
    }
    if {[llength $loads] < [llength $inputs]} {
      continue
    }
    # Only loads with ::copy_slack go behind the copy, the nearest first: on metal_r10 the copy of
    # link 3's up register took the nearest load, the first cell of the scheduler's longest path,
    # and setup missed by 0.42 ns. The copy's new branch slows every path through the source's
    # driver, so the source is the copy whose driver has the most setup slack: on metal_r12 a
    # branch on link 3's up register itself, at 0 ns, missed by 0.8 ps.
    set loads [lsort -integer -index 0 $loads]
    set loads [lrange $loads 0 [expr {[llength $inputs] - 1}]]
    set span [lindex $loads end 0]
    set driver_slack [get_property [get_pins \
      "[[[driver_of $copy] getInst] getName]/[[[driver_of $copy] getMTerm] getName]"] slack_max]
    if {$best eq "" || $driver_slack > $best_slack || ($driver_slack == $best_slack && $span < $best_span)} {
      set best [list $copy [lmap pair $loads {lindex $pair 1}] [lmap pair $loads {lindex $pair 2}]]
      set best_span $span
      set best_slack $driver_slack
    }
  }
  if {$best eq ""} {
    set ::taken [lsearch -all -inline -not -exact $::taken [$buffer getName]]
    puts "change: no copy of $root has [llength $inputs] loads that [$buffer getName] could take"
    return ""
  }
  lassign $best source moved
  set driver [driver_of $source]
  foreach input $inputs {
    lappend ::moves [list [$buffer getName] $input [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
  foreach iterm $moved {
    lappend ::moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] X]
    lappend ::moved_loads "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  dict incr ::added [$source getName] 0
  lappend ::local_copies [list $root $buffer [llength $moved]]
  puts "change: [$buffer getName] copies [$source getName] for $pin and takes\
    [join [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]\
    (setup slack [lindex $best 2] ns at the load, $best_slack ns at the source)"
  return [$buffer findITerm X]
}

# Moves INST/PIN to the output of a spare or to an existing driver pin.
proc join_pin {inst pin driver driver_pin} {
  lappend ::moves [list [$inst getName] $pin [$driver getName] $driver_pin]
}

# Puts GATE, whose pin OLD_PIN takes the old signal, in front of INST/PIN: in front of the string
# of single-load plain buffers that ends at the pin, where there is one, so that the base's long
# net to the pin keeps its wire. On metal_r8 the IRQ register's new gate, in the status group,
# drove a new 730 um net to the register in place of such a buffer's net, and the route of the
# changed nets, on Metal2 and Metal3 only, left it over the cumulative antenna limit.
proc splice_before {inst pin gate old_pin gate_out} {
  set target [list $inst $pin]
  set old [driver_of [[$inst findITerm $pin] getNet]]
  while {[is_plain_buffer [$old getInst]] && [load_count [$old getNet]] == 1} {
    set target [list [$old getInst] A]
    set old [driver_of [[[$old getInst] findITerm A] getNet]]
  }
  if {[lindex $target 0] ne $inst} {
    puts "change: [$gate getName] goes in front of [[lindex $target 0] getName], which drives\
      [$inst getName]/$pin"
  }
  join_pin $gate $old_pin [$old getInst] [[$old getMTerm] getName]
  join_pin {*}$target $gate $gate_out
}

# SPARE ACCESS
# access.py counts the free Via1 places over each spare output of the start database. A spare is
# taken only where its output has at least the minimum that the table gives.
set ::access {}
set file [open $::env(METAL_ACCESS)]
foreach line [split [read $file] \n] {
  if {[regexp {^minimum (\d+)$} $line -> ::access_min]} {
    continue
  }
  if {[regexp {^(\S+) (\S+) (\d+)$} $line -> name pin places]} {
    dict set ::access "$name $pin" $places
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "change: unparsed line in $::env(METAL_ACCESS): $line"
  }
}
close $file
if {![info exists ::access_min] || ![dict size $::access]} {
  error "change: $::env(METAL_ACCESS) gives no minimum or no spare output"
}

proc reachable {inst pin} {
  set key "[$inst getName] $pin"
  if {![dict exists $::access $key]} {
    error "change: the access table has no $key"
  }
  expr {[dict get $::access $key] >= $::access_min}
}

# Spares are taken in name order from their group, each with a reachable output. A flop is taken
# where Q or Q_N is reachable, those with Q reachable first: an output that is covered is then
# given by a spare inverter on the other one (see flop_out).
set ::taken {}
proc spare_in {group master outputs} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${group}_(\\d+)\$" [$inst getName] -> index]
        && [[$inst getMaster] getName] eq $master && [$inst getName] ni $::taken} {
      lappend names [list $index $inst]
    }
  }
  # OUTPUTS lists the pins that may serve in order of preference: a spare whose first one is
  # reachable goes before one that needs a later one.
  set names [lsort -integer -index 0 $names]
  foreach count [expr {[llength $outputs] ? [lsearch -all $outputs *] : 0}] {
    foreach pair $names {
      set inst [lindex $pair 1]
      set pins [lrange $outputs 0 $count]
      if {![llength $pins]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
          }
        }
      }
      foreach pin $pins {
        if {[reachable $inst $pin]} {
          lappend ::taken [$inst getName]
          return $inst
        }
      }
    }
  }
  return ""
}

# The middle of a group's spare cells
proc group_place {group} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${group}_\\d+\$" [$inst getName]]} {
      lappend places [place_of $inst]
    }
  }
  if {![llength $places]} {
    error "change: no spare group $group"
  }
  set count [llength $places]
  return [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / $count}]]
}

# A group that has no such spare left lends from the nearest group that has, flops only from the
# groups on clk_core, since the pixel and link groups' flops hang on other clocks.
proc spare {group master {outputs {}}} {
  set inst [spare_in $group $master $outputs]
  if {$inst ne ""} {
    return $inst
  }
  lassign [group_place $group] x y
  set others {}
  foreach other {scheduler status configuration writer crossbar bank01 bank23 bank45 bank67 pixel link} {
    if {$other eq $group || ([string match *sdfrbp* $master] && $other in {pixel link})} {
      continue
    }
    lassign [group_place $other] ox oy
    lappend others [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  foreach pair [lsort -integer -index 0 $others] {
    lassign $pair span other
    set inst [spare_in $other $master $outputs]
    if {$inst ne ""} {
      puts "change: group $group has no $master left with a reachable output, [$inst getName] of group\
        $other ([expr {$span / [[ord::get_db_block] getDbUnitsPerMicron]}] um away) serves"
      return $inst
    }
  }
  error "change: no group has a $master left with a reachable output"
}

proc flop {group} {
  return [spare $group sg13g2_sdfrbp_1 {Q Q_N}]
}

# An inverting spare with a reachable output, its inputs joined: an inverter first, then a
# three-input or two-input gate with every input on the one signal.
proc inverter {group} {
  foreach master {sg13g2_inv_1 sg13g2_o21ai_1 sg13g2_nor2_1 sg13g2_nand2_1} {
    set inst [spare_in $group $master {}]
    if {$inst ne ""} {
      return $inst
    }
  }
  return [spare $group sg13g2_inv_1]
}

proc inverter_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# A flop output as INST PIN: the pin itself where it is reachable, else an inverter of its
# complement from the flop's group, made once.
set ::flop_outputs {}
proc flop_out {flop pin} {
  set key "[$flop getName] $pin"
  if {[dict exists $::flop_outputs $key]} {
    return [dict get $::flop_outputs $key]
  }
  if {[reachable $flop $pin]} {
    set out [list $flop $pin]
  } else {
    set other [expr {$pin eq "Q" ? "Q_N" : "Q"}]
    regexp {^spare_([a-z0-9]+)_\d+$} [$flop getName] -> group
    set inverter [inverter $group]
    foreach input [inverter_inputs $inverter] {
      join_pin $inverter $input $flop $other
    }
    set out [list $inverter [expr {[$inverter findITerm Y] ne "NULL" ? "Y" : "X"}]]
    puts "change: [$flop getName]/$pin is covered, [$inverter getName] inverts $other"
  }
  dict set ::flop_outputs $key $out
  return $out
}

# SIGNALS
set strobe_clear_n [pin_net {u_core.u_cfg.irq_clear[0]} D]
set strobe_clear_n [[[driver_of $strobe_clear_n] getInst] findITerm B]
set strobe_clear_n [$strobe_clear_n getNet]
set mask_logic [[driver_of [pin_net {u_core.u_cfg.cfg_irq_mask[0]} D]] getInst]
set strobe_mask_n [[$mask_logic findITerm A2] getNet]
set user_logic [[driver_of [pin_net {u_core.u_cfg.cfg_user[7]} D]] getInst]
set value_n [[$user_logic findITerm A1] getNet]
foreach {name net} [list "IRQ_CLEAR strobe" $strobe_clear_n "IRQ_MASK strobe" $strobe_mask_n "value bit 7" $value_n] {
  puts "change: $name (inverted) on [$net getName]"
}
set reset_cfg [pin_net {u_core.u_cfg.cfg_irq_mask[6]} RESET_B]
set reset_dp [pin_net {u_core.u_status.flags[6]} RESET_B]
set reset_sched [pin_net {u_core.u_sched.ev_link_down} RESET_B]
set scan_enable [pin_net {u_core.u_status.flags[6]} SCE]

# CONFIGURATION BITS
# irq_clear[7]: value AND strobe, both inverted in the netlist
set clear [flop configuration]
set clear_gate [spare configuration sg13g2_nor2_1]
join_signal $clear_gate A $value_n
join_signal $clear_gate B $strobe_clear_n
join_pin $clear D $clear_gate Y

# cfg_irq_mask[7]: the same hold and load as bits 0 to 6. Where the group's OR-AND-invert gate is
# covered, a multiplexer and an inverting spare of the group give the same function,
# D = NOT(strobe_n ? Q_N : value_n), rather than a gate of another group: on chip_r25 the one lent
# from bank45, 500 um away, put 2 mm of wire on the path and missed setup by 0.96 ns.
set mask [flop configuration]
set mask_load [spare_in configuration sg13g2_o21ai_1 {}]
if {$mask_load ne ""} {
  set mask_hold [spare configuration sg13g2_nand2_1]
  join_signal $mask_hold A $strobe_mask_n
  join_pin $mask_hold B {*}[flop_out $mask Q]
  join_signal $mask_load A1 $value_n
  join_signal $mask_load A2 $strobe_mask_n
  join_pin $mask_load B1 $mask_hold Y
  join_pin $mask D $mask_load Y
} else {
  set mask_mux [spare configuration sg13g2_mux2_1]
  set mask_not [inverter configuration]
  join_signal $mask_mux S $strobe_mask_n
  join_signal $mask_mux A0 $value_n
  join_pin $mask_mux A1 {*}[flop_out $mask Q_N]
  foreach input [inverter_inputs $mask_not] {
    join_pin $mask_not $input $mask_mux X
  }
  join_pin $mask D $mask_not Y
  puts "change: the configuration group's OR-AND-invert gate is covered, [$mask_mux getName] and\
    [$mask_not getName] load and hold cfg_irq_mask\[7\]"
}

# LINK-UP EVENT
# Each link goes up where the up register's D is 1 and its Q is 0. The events and ev_link_up are
# made in the scheduler's group beside the link units, so that the up registers' nets gain short
# branches, and a spare buffer carries ev_link_up to the status group.
# The up registers' Q nets feed the scheduler's longest paths, so they are joined first and take
# the group's local copies before the D nets: on metal_r9 a far join onto link 3's Q net missed
# setup by 0.058 ns at link 2's list_flat[7].
set events {}
set inverters {}
foreach link {0 1 2 3} {
  set up "u_core.u_sched.g_link\[$link\].u_link.up"
  set inverter [inverter scheduler]
  set event [spare scheduler sg13g2_nor2_1]
  join_signal $event A [pin_net $up Q]
  join_pin $event B $inverter Y
  lappend events $event
  lappend inverters $inverter
}
foreach link {0 1 2 3} inverter $inverters {
  set up "u_core.u_sched.g_link\[$link\].u_link.up"
  foreach input [inverter_inputs $inverter] {
    join_signal $inverter $input [pin_net $up D]
  }
}
set low [spare scheduler sg13g2_nor2_1]
set high [spare scheduler sg13g2_nor2_1]
set any [spare scheduler sg13g2_nand2_1]
join_pin $low A [lindex $events 0] Y
join_pin $low B [lindex $events 1] Y
join_pin $high A [lindex $events 2] Y
join_pin $high B [lindex $events 3] Y
join_pin $any A $low Y
join_pin $any B $high Y
set link_up [flop scheduler]
join_pin $link_up D $any Y
set link_up_carry [spare scheduler sg13g2_buf_2]
join_pin $link_up_carry A {*}[flop_out $link_up Q]

# FLAGS BIT 7 AND IRQ
set flag [flop status]
set flag_next [spare status sg13g2_a21o_1]
join_pin $flag_next A1 {*}[flop_out $flag Q]
join_pin $flag_next A2 {*}[flop_out $clear Q_N]
join_pin $flag_next B1 $link_up_carry X
join_pin $flag D $flag_next X

set irq [cell {u_core.u_status.irq}]
set irq_next [spare status sg13g2_a21o_1]
join_pin $irq_next A1 {*}[flop_out $flag Q]
join_pin $irq_next A2 {*}[flop_out $mask Q]
splice_before $irq D $irq_next B1 X

# SNAPSHOT
# The snapshot's gated clock can gain no sink, so a multiplexer holds the spare flop between
# snapshots.
set snap [flop status]
set snap_hold [spare status sg13g2_mux2_1]
join_pin $snap_hold A0 {*}[flop_out $snap Q]
join_pin $snap_hold A1 {*}[flop_out $flag Q]
join_signal $snap_hold S [pin_net {u_core.u_sched.snap_take} Q]
join_pin $snap D $snap_hold X

set dout [cell {u_core.u_status.snap_dout[7]}]
set word_nand [spare status sg13g2_nand2_1]
set word_three [spare status sg13g2_nor2_1]
set word_mux [spare status sg13g2_mux2_1]
join_signal $word_nand A [pin_net {u_core.u_status.read_word[0]} Q]
join_signal $word_nand B [pin_net {u_core.u_status.read_word[1]} Q]
join_pin $word_three A $word_nand Y
join_signal $word_three B [pin_net {u_core.u_status.read_zero} Q]
join_pin $word_mux A1 {*}[flop_out $snap Q]
join_pin $word_mux S $word_three Y
splice_before $dout D $word_mux A0 X

# RESETS
join_signal $clear RESET_B $reset_cfg
join_signal $mask RESET_B $reset_cfg
join_signal $link_up RESET_B $reset_sched
join_signal $flag RESET_B $reset_dp
join_signal $snap RESET_B $reset_dp

# SCAN
# The used flops go in series between two neighbours of a clk_core chain beside their group: the
# first one's scan input from the earlier flop's Q, the later flop's scan input from the last
# one's Q. The configuration pair, the scheduler's flop and the status pair take a link each, so
# no scan wire runs between the groups.
foreach flop [list $mask $clear $link_up $flag $snap] {
  join_signal $flop SCE $scan_enable
}

proc insert_chain {flops unit} {
  lassign [place_of [lindex $flops 0]] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || ![string match $unit [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set later [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SCD" || ![string match sg13g2_sdfrbp* [[$later getMaster] getName]]
          || [string match spare_* [$later getName]]} {
        continue
      }
      lassign [place_of $inst] ax ay
      lassign [place_of $later] bx by
      set span [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $span < $best_span} {
        set best [list $inst $later]
        set best_span $span
      }
    }
  }
  if {$best eq ""} {
    error "change: no chain link between two registers of $unit"
  }
  lassign $best earlier later
  puts "change: chain link [$earlier getName] to [$later getName]"
  join_pin [lindex $flops 0] SCD $earlier Q
  for {set index 1} {$index < [llength $flops]} {incr index} {
    join_pin [lindex $flops $index] SCD {*}[flop_out [lindex $flops [expr {$index - 1}]] Q]
  }
  join_pin $later SCD {*}[flop_out [lindex $flops end] Q]
  return $later
}

set grown {}
foreach {flops unit} [list [list $mask $clear] {u_core.u_cfg.*} [list $link_up] {u_core.u_sched.*} \
                           [list $flag $snap] {u_core.u_status.*}] {
  set later [insert_chain $flops $unit]
  dict lappend grown $later [llength $flops]
}

# STITCH REPORT
# The chain that takes the five flops is found from the later flop through scan inputs, buffers and
# delay cells to its scan tap, and its line in the stitch report grows by five.
proc output_net {inst} {
  foreach pin {Q X} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "change: [$inst getName] has no Q or X"
}

# Whether a buffer or delay cell leads, through at most DEPTH more of them, to a scan input or tap
proc reaches_scan {inst depth} {
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match u_core.u_scan_tap* [$load getName]]} {
      return 1
    }
    if {$depth > 0 && $pin eq "A" && [reaches_scan $load [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc chain_of {inst} {
  for {set step 0} {$step < 2000} {incr step} {
    set next ""
    foreach iterm [[output_net $inst] getITerms] {
      set load [$iterm getInst]
      if {[regexp {^u_core\.u_scan_tap(\d+)\.} [$load getName] -> chain]} {
        return $chain
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A" && [reaches_scan $load 4])} {
        set next $load
      }
    }
    if {$next eq ""} {
      error "change: the chain stops after [$inst getName]"
    }
    set inst $next
  }
  error "change: no scan tap within 2000 steps of the chain"
}

set lengths {}
dict for {later counts} $grown {
  dict incr lengths [chain_of $later] [tcl::mathop::+ {*}$counts]
}
set file [open $::env(METAL_START_LOGS)/3_3_place_gp.log]
set report [split [read $file] \n]
close $file
set amended {}
set file [open $::env(METAL_STITCH) w]
foreach line $report {
  if {[regexp {^(.*FLW-0917\] scan chain )(\d+)( on \S+: )(\d+)( flops.*)$} $line -> head number middle length tail]
      && [dict exists $lengths $number]} {
    set line "$head$number$middle[expr {$length + [dict get $lengths $number]}]$tail"
    lappend amended $number
  }
  puts $file $line
}
close $file
dict for {number count} $lengths {
  if {[llength [lsearch -all $amended $number]] != 1} {
    error "change: the stitch report gives chain $number [llength [lsearch -all $amended $number]] times"
  }
  puts "change: chain $number grows by $count flops"
}

# EDITS FILE
set file [open $::env(METAL_EDITS) w]
puts $file "# Written by flow/vtx_chip_metal/change.tcl from [file tail $::env(METAL_START_ODB)]"
foreach move $::moves {
  puts $file "connect [join $move { }]"
}
close $file
puts "change: [llength $::moves] pin moves, spares [lsort $::taken]"
