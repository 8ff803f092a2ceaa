# CLK_CORE TREE
# The builder splits a gated net in halves until eight registers remain, so a link FIFO entry of
# 67 registers got four buffer levels below its gate, and the lane's clk_core tree reached
# 1.15 ns against its 1.0 ns share. The tree is placed here instead: a leaf buffer per eight
# registers, a middle stage per eight leaves, a buffer beside each gate, and the gates fed from
# the clock pin through one stage. The ungated registers get the same levels under two root
# stages, which stand for the gate. The builder grows only the clk_link tree.
# The flow sources hooks inside a procedure, so the state that the procedures share is global.
set ::gates_block [ord::get_db_block]
set ::gates_dbu [$::gates_block getDbUnitsPerMicron]
set ::gates_count 0
set block $::gates_block
set port_net [$block findNet clk_core]

proc place_buffer {master_name x y input} {
  set master [[ord::get_db] findMaster $master_name]
  set name clkgate_$::gates_count
  incr ::gates_count
  set inst [odb::dbInst_create $::gates_block $master $name]
  $inst setLocation [expr {round($x * $::gates_dbu)}] [expr {round($y * $::gates_dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::gates_block ${name}_clock]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  return $output
}

proc position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::gates_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::gates_dbu}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [position $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits a set into groups along its longer side, with sizes in proportion to the groups that
# each half must hold, so no group exceeds the size that set the count.
proc split_groups {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [position $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted {}
  foreach item [lsort -real -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set low_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($low_count) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                 [split_groups [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc move_sinks {net sinks} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# Leaf buffers over groups of eight sinks, then stages over groups of eight leaves, up to at most
# the given number of inputs, which are returned.
proc fan_out {sinks top_count} {
  set level 0
  while {$level == 0 || [llength $sinks] > $top_count} {
    set master [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set inputs {}
    foreach group [split_groups $sinks [expr {([llength $sinks] + 7) / 8}]] {
      set net [place_buffer $master {*}[centroid $group] {}]
      move_sinks $net $group
      lappend inputs [[[$net getFirstOutput] getInst] findITerm A]
    }
    set sinks $inputs
    incr level
  }
  return $sinks
}

# SINKS
set gates {}
set ungated {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend ungated $iterm
  } else {
    error "clk_core drives [[$iterm getInst] getName] ($master), which is neither a clock gate nor a register"
  }
}

# GATED REGISTERS
# The gate sits at its registers' middle. It is weak, so it drives only a buffer beside it.
set gate_clocks {}
set direct_clocks {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers $iterm
    }
  }
  lassign [centroid $registers] x y
  $gate setLocation [expr {round($x * $::gates_dbu)}] [expr {round($y * $::gates_dbu)}]
  set inputs [fan_out $registers 8]
  set master [expr {[llength $inputs] > 2 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set net [place_buffer $master $x $y {}]
  move_sinks $net $inputs
  move_sinks $gated_net [list [[[$net getFirstOutput] getInst] findITerm A]]
  if {[llength $inputs] > 2} {
    lappend direct_clocks [$gate findITerm CLK]
  } else {
    lappend gate_clocks [$gate findITerm CLK]
  }
}

# GATE CLOCKS
# A gate with a deeper tree takes its clock straight from the pin, the rest through a stage.
set roots [concat $direct_clocks [fan_out $gate_clocks 8]]

# UNGATED REGISTERS
# Two stages at the root stand for the gate and its driver.
set inputs [fan_out $ungated 1]
foreach stage {0 1} {
  set net [place_buffer sg13g2_buf_16 {*}[centroid $inputs] {}]
  move_sinks $net $inputs
  set inputs [list [[[$net getFirstOutput] getInst] findITerm A]]
}
lappend roots {*}$inputs

move_sinks $port_net $roots
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets clk_link]
puts "clk_core tree: [llength $gates] gates, [llength $ungated] ungated registers, $::gates_count buffers"
