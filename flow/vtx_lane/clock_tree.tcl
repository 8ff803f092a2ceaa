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
source [file join [file dirname [info script]] .. clock_groups.tcl]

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

# Leaf buffers over groups of eight sinks, then stages over groups of eight leaves, up to at most
# the given number of inputs, which are returned.
proc fan_out {sinks top_count} {
  set level 0
  while {$level == 0 || [llength $sinks] > $top_count} {
    set master [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set inputs {}
    foreach group [clock_split_groups $sinks [expr {([llength $sinks] + 7) / 8}]] {
      set net [place_buffer $master {*}[clock_centroid $group] {}]
      clock_move_sinks $net $group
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
  lassign [clock_centroid $registers] x y
  $gate setLocation [expr {round($x * $::gates_dbu)}] [expr {round($y * $::gates_dbu)}]
  set inputs [fan_out $registers 8]
  set master [expr {[llength $inputs] > 2 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set net [place_buffer $master $x $y {}]
  clock_move_sinks $net $inputs
  clock_move_sinks $gated_net [list [[[$net getFirstOutput] getInst] findITerm A]]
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
  set net [place_buffer sg13g2_buf_16 {*}[clock_centroid $inputs] {}]
  clock_move_sinks $net $inputs
  set inputs [list [[[$net getFirstOutput] getInst] findITerm A]]
}
lappend roots {*}$inputs

clock_move_sinks $port_net $roots
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets clk_link]
puts "clk_core tree: [llength $gates] gates, [llength $ungated] ungated registers, $::gates_count buffers"
