set project [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc report {ok item text} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Last value given to NAME in the level's config.mk, or "" when it sets none
proc setting {name} {
  set value ""
  foreach {line found} [regexp -all -inline -line "^\\s*(?:export\\s+)?$name\\s*\[:?+\]?=\\s*(.*?)\\s*$" $::config] {
    set value $found
  }
  return $value
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# LEVEL AND INPUTS
set level [limit LEVEL ""]
if {$level ni {vtx_lane vtx_chip}} {
  report 0 level "LEVEL must be vtx_lane or vtx_chip, not '$level'"
  finish
}
set stage [dict get {vtx_lane 3_place vtx_chip 2_floorplan} $level]
set database [limit DATABASE $project/build/$level/results/ihp-sg13g2/$level/base/$stage.odb]
set config_file [limit CONFIG $project/flow/$level/config.mk]

if {![file readable $config_file]} {
  report 0 settings "cannot read $config_file"
  finish
}
set handle [open $config_file]
set config [read $handle]
close $handle

if {![file readable $database]} {
  report 0 database "$database does not exist"
  finish
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  report 0 database "cannot read $database: $message"
  finish
}
report 1 database "$database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Side of the die nearest to a box: north, east, south or west
proc side_of {box} {
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] \
    && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# SPARE GROUPS
# Each group: cells without its ties, flops, clock port and the registers it stands beside. The
# groups are placed after global placement, so a floorplan database has none to check.
set spare_targets [dict create \
  vtx_lane {
    framer {18 2 clk_core {u_framer/*}}
    crc    {18 2 clk_core {u_framer/crc*}}
    fifo   {18 2 clk_link {u_fifo/rd_* u_gearbox/*}}
  } \
  vtx_chip {
    scheduler     {32 3 clk_core {u_core.u_sched.g_link*}}
    status        {31 4 clk_core {u_core.u_status.*}}
    configuration {17 3 clk_core {u_core.u_cfg.*}}
    writer        {24 2 clk_core {u_core.u_writer.*}}
    pixel         {24 2 clk_pix  {u_core.u_pix_capture.*}}
    link          {24 2 clk_link {u_core.u_link_out.*}}
    crossbar      {12 1 clk_core {u_core.u_xbar.*}}
    bank01        {12 1 clk_core {u_core.u_bank0.dout* u_core.u_bank1.dout*}}
    bank23        {12 1 clk_core {u_core.u_bank2.dout* u_core.u_bank3.dout*}}
    bank45        {12 1 clk_core {u_core.u_bank4.dout* u_core.u_bank5.dout*}}
    bank67        {12 1 clk_core {u_core.u_bank6.dout* u_core.u_bank7.dout*}}
  }]
set spare_reach [limit SPARE_REACH 45]
set spare_distance [limit SPARE_DISTANCE 120]

proc spare_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Clock port behind a net, through buffers, pads, the functional input of the test clock
# multiplexers and clock gates, and whether a gate was passed
proc spare_clock_root {net} {
  set gated 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
          set gated 1
        }
        foreach pin {A0 CLK pad A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} break
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc check_spares {} {
  set targets [dict get $::spare_targets $::level]
  set groups {}
  set ties {}
  set placed 0
  set others 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^spare_(\w+?)_tie(lo|hi)_\d+$} [$inst getName] -> group]} {
      dict lappend ties $group $inst
    } elseif {[regexp {^spare_(\w+?)_\d+$} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    } else {
      incr others
    }
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      incr placed
    }
  }
  if {!$placed} {
    puts "NOTE spare groups: the database holds no placed cell, so they are checked on a placed one"
    return
  }
  set unknown {}
  foreach group [dict keys $groups] {
    if {![dict exists $targets $group]} {
      lappend unknown $group
    }
  }
  report [expr {![llength $unknown]}] "spare groups" \
    "[dict size $groups] groups (target [dict size $targets]), unexpected [lrange $unknown 0 9]"
  set total 0
  dict for {group target} $targets {
    lassign $target cell_target flop_target clock_target patterns
    if {![dict exists $groups $group]} {
      report 0 "spare group $group" "missing"
      continue
    }
    set cells [dict get $groups $group]
    set tie_cells [expr {[dict exists $ties $group] ? [dict get $ties $group] : {}}]
    incr total [llength $cells]
    set problems {}

    # TIES
    set tie_nets {}
    foreach tie $tie_cells {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set kind [expr {[string match *tiehi* [[$tie getMaster] getName]] ? "hi" : "lo"}]
          dict set tie_nets [$net getName] $kind
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$loads > 8} {
            lappend problems "[$tie getName] drives $loads inputs"
          }
        }
      }
    }

    # PINS
    set flops 0
    foreach inst $cells {
      set is_flop [string match sg13g2_*df* [[$inst getMaster] getName]]
      incr flops $is_flop
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend problems "[$inst getName]/$pin is loaded"
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            lappend problems "[$inst getName]/$pin is open"
          } elseif {$is_flop && $pin eq "CLK"} {
            lassign [spare_clock_root $net] root gated
            if {$root ne $clock_target || $gated} {
              lappend problems "[$inst getName]/CLK is on [$net getName] (root '$root', gated $gated)"
            }
          } else {
            set want [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
            if {![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $want} {
              lappend problems "[$inst getName]/$pin is on [$net getName], not a tie$want of its group"
            }
          }
        }
      }
    }

    # PLACE
    lassign [spare_centre $cells] x y
    set spread 0.0
    foreach inst [concat $cells $tie_cells] {
      lassign [spare_centre [list $inst]] px py
      set spread [expr {max($spread, hypot($px - $x, $py - $y))}]
    }
    if {$spread > $::spare_reach} {
      lappend problems "a cell stands [format %.0f $spread] um from the group's middle (at most $::spare_reach)"
    }
    set nearest ""
    foreach inst [$::block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [spare_centre [list $inst]] px py
          set span [expr {hypot($px - $x, $py - $y)}]
          if {$nearest eq "" || $span < $nearest} {
            set nearest $span
          }
          break
        }
      }
    }
    if {$nearest eq "" || $nearest > $::spare_distance} {
      lappend problems "nearest register of $patterns at '$nearest' um (at most $::spare_distance)"
    }
    if {$::level eq "vtx_chip"} {
      set box_problem [spare_chip_place $group $x $y]
      if {$box_problem ne ""} {
        lappend problems $box_problem
      }
    }
    report [expr {[llength $cells] == $cell_target && $flops == $flop_target && ![llength $problems]}] \
      "spare group $group" \
      "[llength $cells] cells (target $cell_target), $flops flops (target $flop_target), [llength $tie_cells] ties, on $clock_target, middle at ([format %.1f $x], [format %.1f $y]) um[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"
  }
  set share [expr {100.0 * $total / max($others, 1)}]
  report [expr {$share >= 0.8 && $share <= 1.5}] "spare share" \
    "$total spare cells, [format %.2f $share]% of the level's $others other cells (target about 1%, 0.8 to 1.5)"
}

# Bank channel groups stand in their channel, and the others outside every channel, gap, the
# spine and the corridors between the lanes. The scheduler's group keeps clear of the
# descriptor header registers, beside which the late change adds its flops.
proc spare_chip_place {group x y} {
  set box {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [$::block findInst u_core.u_bank$index.u_sram.u_macro]
    if {$inst eq "NULL"} {
      return "no SRAM u_core.u_bank$index"
    }
    set b [$inst getBBox]
    dict set box bank$index [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
  }
  foreach index {0 1 2 3} {
    set inst [$::block findInst u_core.u_lane$index]
    if {$inst eq "NULL"} {
      return "no lane u_core.u_lane$index"
    }
    set b [$inst getBBox]
    dict set box lane$index [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
  }
  set zones {}
  foreach {lower upper} {0 1 2 3 4 5 6 7 1 2 5 6} {
    set name [expr {$upper - $lower == 1 ? "bank$lower$upper" : "gap$lower$upper"}]
    dict set zones $name [list [lindex [dict get $box bank$lower] 0] [lindex [dict get $box bank$lower] 3] \
      [lindex [dict get $box bank$upper] 2] [lindex [dict get $box bank$upper] 1]]
  }
  dict set zones spine [list [lindex [dict get $box bank0] 2] [microns [$::core yMin]] \
    [lindex [dict get $box bank4] 0] [microns [$::core yMax]]]
  dict set zones lane_column [list [lindex [dict get $box lane0] 2] [lindex [dict get $box lane0] 1] \
    [lindex [dict get $box lane1] 0] [lindex [dict get $box lane3] 3]]
  dict set zones lane_row [list [lindex [dict get $box lane0] 0] [lindex [dict get $box lane0] 3] \
    [lindex [dict get $box lane1] 2] [lindex [dict get $box lane3] 1]]
  set inside {}
  dict for {name zone} $zones {
    lassign $zone x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $name
    }
  }
  if {[string match bank* $group]} {
    if {$inside ne [list $group]} {
      return "middle in '$inside', not in its own channel"
    }
  } elseif {[llength $inside]} {
    return "middle in $inside"
  }
  if {$group eq "scheduler"} {
    foreach inst [$::block getInsts] {
      if {[string match u_core.u_sched.u_desc.desc_header* [$inst getName]]} {
        lassign [spare_centre [list $inst]] px py
        if {hypot($px - $x, $py - $y) < 140.0} {
          return "within 140 um of [$inst getName]"
        }
      }
    }
  }
  return ""
}

# DIE
set die_setting [setting DIE_AREA]
set aspect [expr {$die_width / $die_height}]
if {$level eq "vtx_lane"} {
  set tolerance [limit ASPECT_TOLERANCE 0.02]
  set ok [expr {abs($aspect - 1.0) <= $tolerance}]
  set target "aspect [format %.4f $aspect], within [expr {$tolerance * 100}]% of square"
} else {
  set side [limit DIE_SIZE 3200]
  set ok [expr {abs($die_width - $side) < 0.001 && abs($die_height - $side) < 0.001}]
  set target "target $side um square"
}
if {$die_setting eq ""} {
  report 0 die "DIE_AREA is not set in $config_file"
} else {
  lassign $die_setting x0 y0 x1 y1
  set matches [expr {abs($x1 - $x0 - $die_width) < 0.001 && abs($y1 - $y0 - $die_height) < 0.001}]
  report [expr {$ok && $matches}] die \
    "[format %.2f $die_width] x [format %.2f $die_height] um ($target), DIE_AREA $die_setting"
}

# ROUTING LAYERS
set top_layer [limit TOP_LAYER Metal5]
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer eq ""} {
  report 0 "routing layers" "MAX_ROUTING_LAYER is not set in $config_file (target $top_layer)"
} else {
  report [expr {$max_layer eq $top_layer}] "routing layers" "MAX_ROUTING_LAYER $max_layer, target $top_layer"
}

if {$level eq "vtx_lane"} {
  # UTILIZATION
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lassign [limit UTILIZATION "45 65"] low high
  report [expr {$utilization >= $low && $utilization <= $high}] utilization \
    "[format %.1f $utilization]% of the core ([format %.0f $cell_area] um2 of cells), target $low-$high%"

  # PIN SIDES
  # A pin matches the first group that names it.
  set groups {
    west {desc_* rd_* sent abort_* link_lr}
    east {link_data* link_k credit_*}
    north {clk_* rst_* test_mode scan_*}
    south {}
  }
  set wrong {}
  set count {}
  set unnamed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $groups {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set placed [expr {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}}]
    set actual [expr {$placed ? [side_of [$bterm getBBox]] : "unplaced"}]
    dict incr count $actual
    if {$wanted eq ""} {
      lappend unnamed "$name ($actual)"
    } elseif {$actual ne $wanted} {
      dict lappend wrong $wanted "$name ($actual)"
    }
  }
  dict for {side patterns} $groups {
    set here [expr {[dict exists $count $side] ? [dict get $count $side] : 0}]
    if {[dict exists $wrong $side]} {
      report 0 "pins $side" "[llength [dict get $wrong $side]] misplaced: [lrange [dict get $wrong $side] 0 9]"
    } elseif {$side eq "south"} {
      report [expr {$here == 0}] "pins south" "$here pins, none allowed"
    } else {
      report 1 "pins $side" "$here pins, every one of [join $patterns {, }]"
    }
  }
  report [expr {![llength $unnamed]}] "pins named" \
    "[llength $unnamed] signal pins belong to no side group [lrange $unnamed 0 9]"

  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_pins "[$bterm getName] ([[$box getTechLayer] getName])"
        }
      }
    }
  }
  report [expr {![llength $high_pins]}] "signal pin layers" \
    "[llength $high_pins] pin shapes above $top_layer [lrange $high_pins 0 9]"

  # SUPPLY PINS
  set supply_layer [limit SUPPLY_LAYER TopMetal1]
  foreach {name type} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      report 0 "supply pin $name" "missing"
      continue
    }
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    set ok [expr {[$bterm getSigType] eq $type && [dict keys $layers] eq [list $supply_layer]}]
    report $ok "supply pin $name" "[$bterm getSigType], shapes per layer: $layers, target $supply_layer"
  }

  # SCAN FLOPS
  set liberty [limit LIBERTY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  if {[catch {read_liberty $liberty} message]} {
    report 0 liberty "cannot read $liberty: $message"
    finish
  }
  set buffers {}
  set inverters {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
      lappend buffers [get_name $cell]
    }
    if {[get_property $cell is_inverter]} {
      lappend inverters [get_name $cell]
    }
  }
  set flops {}
  # Spare flops are on no chain; the spare groups' own check holds them.
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match spare_* [$inst getName]]} {
      dict set flops $inst 1
    }
  }

  proc is_buffer {inst} {
    return [expr {[[$inst getMaster] getName] in $::buffers}]
  }

  proc input_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Driver of a net behind any buffers (and inverters too when asked): {port NAME}, {pin ITERM} or {none}
  proc source_of {net {inverters 0}} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![is_buffer $cell] && !($inverters && [[$cell getMaster] getName] in $::inverters)} {
        return [list pin $driver]
      }
      set net [[input_of $cell] getNet]
    }
    return none
  }

  # Loads of a net beyond any buffers, each {port NAME} or {pin ITERM}
  proc sinks_of {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[is_buffer [$iterm getInst]]} {
          lappend pending [[output_of [$iterm getInst]] getNet]
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
    return $found
  }

  # Clock port behind clock gates, buffers and inverters, or "" when it ends elsewhere
  proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[is_buffer $cell] || [[$cell getMaster] getName] in $::inverters} {
          set next [input_of $cell]
        } elseif {![dict exists $::flops $cell]} {
          foreach input [$cell getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "CLOCK"} {
              set next $input
            }
          }
        }
      }
      if {$next eq "NULL"} {
        return ""
      }
      set net [$next getNet]
    }
    return ""
  }

  set scan_en [$block findBTerm scan_en]
  set plain {}
  set loose {}
  dict for {flop unused} $flops {
    set enable [$flop findITerm SCE]
    if {$enable eq "NULL" || [$flop findITerm SCD] eq "NULL"} {
      lappend plain "[$flop getName] ([[$flop getMaster] getName])"
    } elseif {[source_of [$enable getNet]] ne [list port scan_en]} {
      lappend loose [$flop getName]
    }
  }
  report [expr {[dict size $flops] > 0 && ![llength $plain]}] "scan flops" \
    "[llength $plain] of [dict size $flops] flops have no scan input [lrange $plain 0 9]"
  report [expr {$scan_en ne "NULL" && ![llength $loose]}] "scan enable" \
    "[llength $loose] scan flops have SCE off scan_en [lrange $loose 0 9]"

  # SYNCHRONIZER FIRST STAGES
  # A first stage takes D from a port, a constant or another clock's flop, through buffers and
  # inverters alone, and feeds only the D pins of its own clock's flops (scan paths aside).
  dict for {flop unused} $flops {
    dict set roots $flop [clock_root $flop]
  }
  set first_stages {}
  dict for {flop root} $roots {
    set source [source_of [[$flop findITerm D] getNet] 1]
    if {[lindex $source 0] eq "pin"} {
      set driver [[lindex $source 1] getInst]
      set foreign [expr {[dict exists $roots $driver] && [dict get $roots $driver] ne $root}]
      set constant [expr {[input_of $driver] eq "NULL"}]
      if {!$foreign && !$constant} {
        continue
      }
    }
    set capture 0
    foreach sink [sinks_of [[$flop findITerm Q] getNet]] {
      lassign $sink kind object
      if {$kind eq "port" && [string match scan_out* $object]} {
        continue
      } elseif {$kind eq "port"} {
        set capture -1
        break
      }
      set cell [$object getInst]
      set pin [[$object getMTerm] getName]
      if {$pin eq "SCD"} {
        continue
      }
      if {$pin ne "D" || ![dict exists $roots $cell] || [dict get $roots $cell] ne $root} {
        set capture -1
        break
      }
      incr capture
    }
    if {$capture > 0} {
      dict set first_stages $flop 1
    }
  }

  # SCAN SETTINGS
  set chain_count [limit CHAIN_COUNT 4]
  set chain_length [limit CHAIN_LENGTH 400]
  set chain_clocks [setting SCAN_CHAIN_CLOCKS]
  set length_setting [setting SCAN_MAX_LENGTH]
  if {$chain_clocks eq "" || $length_setting eq ""} {
    report 0 "scan settings" "SCAN_CHAIN_CLOCKS or SCAN_MAX_LENGTH is not set in $config_file"
  } else {
    report [expr {[llength $chain_clocks] == $chain_count && $length_setting <= $chain_length}] "scan settings" \
      "SCAN_CHAIN_CLOCKS $chain_clocks, SCAN_MAX_LENGTH $length_setting, target $chain_count chains of at most $chain_length"
  }

  # SCAN CHAINS
  set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  set scan_outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
  report [expr {$scan_inputs == $chain_count && $scan_outputs == $chain_count}] "scan ports" \
    "$scan_inputs scan_in and $scan_outputs scan_out bits, target $chain_count"

  set chained {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set item "scan chain $chain"
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      report 0 $item "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$start getNet]
    set members {}
    set problem ""
    while {$problem eq ""} {
      set next {}
      set ends 0
      foreach sink [sinks_of $net] {
        lassign $sink kind object
        if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
          set ends 1
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
          lappend next [$object getInst]
        }
      }
      set after [expr {[llength $members] ? "after [[lindex $members end] getName]" : "at scan_in\[$chain\]"}]
      if {$ends && ![llength $next]} {
        break
      } elseif {[llength $next] + $ends == 0} {
        set problem "stops $after"
      } elseif {[llength $next] + $ends != 1} {
        set problem "forks $after into [expr {[llength $next] + $ends}] scan loads"
      } elseif {[dict exists $chained [lindex $next 0]]} {
        set problem "reaches [[lindex $next 0] getName] again $after"
      } else {
        set flop [lindex $next 0]
        dict set chained $flop $chain
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
          set problem "stops $after"
        }
      }
    }
    if {$problem eq "" && ![llength $members]} {
      set problem "holds no flop"
    }
    if {$problem ne ""} {
      report 0 $item "chain $problem"
      continue
    }

    set clocks [lsort -unique [lmap flop $members {dict get $roots $flop}]]
    set wanted [lindex $chain_clocks $chain]
    set last [lindex $members end]
    set notes {}
    if {[llength $members] > $chain_length} {
      lappend notes "longer than $chain_length"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_core clk_link}} {
      lappend notes "clocked from [list $clocks], not one of clk_core and clk_link"
    } elseif {$wanted ne "" && $clocks ne $wanted} {
      lappend notes "SCAN_CHAIN_CLOCKS gives it $wanted"
    }
    if {[dict exists $first_stages $last]} {
      lappend notes "ends on the synchronizer first stage [$last getName]"
    }
    report [expr {![llength $notes]}] $item \
      "[llength $members] flops on $clocks, [[lindex $members 0] getName] to [$last getName][expr {[llength $notes] ? ", [join $notes {, }]" : ""}]"
  }
  set outside [expr {[dict size $flops] - [dict size $chained]}]
  report [expr {$outside == 0}] "scan coverage" \
    "$outside of [dict size $flops] flops on no chain, [dict size $first_stages] synchronizer first stages found"
  check_spares
  finish
}

# PADS
set pads {}
set corners {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *Corner* [$master getName]]} {
    lappend corners $inst
  } elseif {$type eq "PAD_SPACER"} {
    lappend fillers $inst
  } elseif {[string match PAD* $type]} {
    lappend pads $inst
  }
}
set pad_count [limit PAD_COUNT 91]
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set corner_places {}
foreach corner $corners {
  set box [$corner getBBox]
  set place [expr {[$box yMin] < $half_y ? "south" : "north"}][expr {[$box xMin] < $half_x ? "west" : "east"}]
  dict set corner_places $place $corner
}
report [expr {[llength $pads] == $pad_count && [llength $corners] == 4 && [dict size $corner_places] == 4}] pads \
  "[llength $pads] pads, [llength $corners] corners at [lsort [dict keys $corner_places]], target $pad_count and one corner each"

# Supply pads need an I/O filler against each end along their side.
set bare {}
foreach pad $pads {
  if {[[$pad getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set box [$pad getBBox]
  set along [expr {[side_of $box] in {north south} ? "x" : "y"}]
  set ends {}
  foreach filler $fillers {
    set other [$filler getBBox]
    if {$along eq "x" && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      if {[$other xMax] == [$box xMin]} { dict set ends low 1 }
      if {[$other xMin] == [$box xMax]} { dict set ends high 1 }
    } elseif {$along eq "y" && [$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]} {
      if {[$other yMax] == [$box yMin]} { dict set ends low 1 }
      if {[$other yMin] == [$box yMax]} { dict set ends high 1 }
    }
  }
  if {[dict size $ends] != 2} {
    lappend bare [$pad getName]
  }
}
report [expr {![llength $bare]}] "supply pad fillers" "[llength $bare] supply pads lack a filler at an end [lrange $bare 0 9]"

# PAD SIDES
set west_pads {}
set south_pads {}
foreach pad $pads {
  set side [side_of [$pad getBBox]]
  dict set pad_side $pad $side
  if {$side eq "west"} {
    lappend west_pads $pad
  } elseif {$side eq "south"} {
    lappend south_pads $pad
  }
}
set west_top [lsort -integer -decreasing [lmap pad $west_pads {[$pad getBBox] yMin}]]
set south_first [lindex [lsort -integer [lmap pad $south_pads {[$pad getBBox] xMin}]] 0]
set slot [expr {round(80.0 * $dbu)}]
set corner_edge [expr {[dict exists $corner_places southwest] ? [[[dict get $corner_places southwest] getBBox] xMax] : [$die xMin]}]
set rules {
  "pads north" {pix_rgb*}
  "pads west north end" {clk_pix pix_de pix_hsync pix_vsync}
  "pads west south half" {rst_n test_mode scan_en irq}
  "pads south first slot" {clk_core}
  "pads link" {link_* clk_link}
}
set placed {}
foreach pad $pads {
  if {[[$pad getMaster] getType] eq "PAD_POWER"} {
    continue
  }
  set iterm [$pad findITerm pad]
  set port [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [$pad getName]}]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [dict get $pad_side $pad]
  set rule ""
  dict for {name patterns} $rules {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $port]} {
        set rule $name
      }
    }
  }
  switch $rule {
    "pads north" {
      set ok [expr {$side eq "north"}]
    }
    "pads west north end" {
      set ok [expr {$side eq "west" && [lsearch $west_top [$box yMin]] < 4 && $y > $half_y}]
    }
    "pads west south half" {
      set ok [expr {$side eq "west" && $y < $half_y}]
    }
    "pads south first slot" {
      set ok [expr {$side eq "south" && [$box xMin] == $south_first && [$box xMin] - $corner_edge < $slot}]
    }
    "pads link" {
      set ok [expr {$side eq "east" || ($side eq "south" && $x > $half_x)}]
    }
    default {
      set rule "pads named"
      set ok 0
    }
  }
  dict lappend placed $rule [list $ok "$port ($side)"]
}
foreach rule [concat [dict keys $rules] [list "pads named"]] {
  set entries [expr {[dict exists $placed $rule] ? [dict get $placed $rule] : {}}]
  set misplaced {}
  foreach entry $entries {
    lassign $entry ok text
    if {!$ok} {
      lappend misplaced $text
    }
  }
  if {$rule eq "pads named"} {
    report [expr {![llength $misplaced]}] $rule "[llength $misplaced] signal pads match no side rule [lrange $misplaced 0 9]"
  } else {
    report [expr {[llength $entries] && ![llength $misplaced]}] $rule \
      "[llength $entries] pads, [llength $misplaced] misplaced [lrange $misplaced 0 9]"
  }
}

# MACROS
set sram_master [limit SRAM_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist]
set macros {}
set srams {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[[$inst getMaster] getName] eq "vtx_lane"} {
    lappend lanes $inst
  }
}
set problems {}
foreach macro $macros {
  if {[$macro getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "[$macro getName] unplaced"
  } elseif {![inside [$macro getBBox] $core]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other [lrange $macros [expr {[lsearch $macros $macro] + 1}] end] {
    if {[overlap [$macro getBBox] [$other getBBox]]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
set sram_count [limit SRAM_COUNT 8]
report [expr {[llength $srams] == $sram_count && ![llength $problems]}] "macros placed" \
  "[llength $srams] SRAMs (target $sram_count) and [llength $lanes] lanes, [llength $problems] problems [lrange $problems 0 9]"

# SRAM PAIRS
# The lower row is mirrored (MX) so that its pins face up, and the upper row (R0) faces down
# into the same channel.
set facing {}
foreach sram $srams {
  set box [$sram getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  dict set facing $sram [expr {$count && $sum / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "up" : "down"}]
}
set pairs {}
set problems {}
foreach lower $srams {
  if {[dict get $facing $lower] ne "up"} {
    continue
  }
  set box [$lower getBBox]
  set upper ""
  foreach other $macros {
    set above [$other getBBox]
    if {[$above yMin] >= [$box yMax] && [$above xMin] < [$box xMax] && [$box xMin] < [$above xMax]
        && ($upper eq "" || [$above yMin] < [[$upper getBBox] yMin])} {
      set upper $other
    }
  }
  if {$upper eq "" || $upper ni $srams || [dict get $facing $upper] ne "down"} {
    lappend problems "[$lower getName] faces no SRAM across a channel"
    continue
  }
  set channel [microns [expr {[[$upper getBBox] yMin] - [$box yMax]}]]
  lappend pairs [format %.1f $channel]
  dict set paired $lower 1
  dict set paired $upper 1
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
    lappend problems "[$lower getName] [$lower getOrient] under [$upper getName] [$upper getOrient]"
  }
}
foreach sram $srams {
  if {![dict exists $paired $sram]} {
    lappend problems "[$sram getName] is in no pair"
  }
}
report [expr {[llength $srams] && ![llength $problems]}] "sram pairs" \
  "[llength $pairs] pairs, channels [lsort -unique $pairs] um, [llength $problems] problems [lrange $problems 0 9]"

# KEEP-OUTS
set halo [setting MACRO_PLACE_HALO]
if {[llength $halo] != 2} {
  report 0 "macro halos" "MACRO_PLACE_HALO is not set in $config_file"
} else {
  lassign $halo halo_x halo_y
  set crowded {}
  foreach macro $macros {
    set box [$macro getBBox]
    set keep [odb::new_Rect [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    foreach row [$block getRows] {
      if {[overlap [$row getBBox] $keep]} {
        lappend crowded [$macro getName]
        break
      }
    }
  }
  report [expr {![llength $crowded]}] "macro halos" \
    "MACRO_PLACE_HALO $halo, [llength $crowded] macros with rows inside the halo [lrange $crowded 0 9]"
}

# LANES
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set astray {}
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getPlacementStatus] in {NONE UNPLACED} || [$box xMin] < $centre_x || [$box yMax] > $centre_y} {
    lappend astray [$lane getName]
  }
}
report [expr {[llength $lanes] == 4 && ![llength $astray]}] "lanes south-east" \
  "[llength $lanes] lanes (target 4), [llength $astray] outside the south-east quadrant of the core [lrange $astray 0 9]"

check_spares
finish
