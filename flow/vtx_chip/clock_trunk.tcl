# CLK_CORE TRUNK
# The clk_core pad sits in the southwest corner, two to four millimetres from most of its loads,
# and the stock builder reaches them through a sparse tree of unbuffered millimetre wires. The
# trunk is placed here instead: sg13g2_buf_16 stages about 350 um apart along the south channel
# and up the spine, with taps for the register tree, the clock gates and the lanes. The tree
# builder then grows only the trees below the taps.
# The flow sources hooks inside a procedure, so the state that the procedures share is global.
set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set block $::trunk_block
set dbu $::trunk_dbu
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
source [file join [file dirname [info script]] .. clock_groups.tcl]

proc trunk_stage {name x y input} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_cell clktrunk_$name]
  $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  # A net may not share its driver's name, or the written netlist is not legal Verilog.
  set output [odb::dbNet_create $::trunk_block clktrunk_${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Runs of stages, each from the end of an earlier run (um).
proc trunk_run {name input points} {
  set net $input
  set index 0
  foreach point $points {
    set net [trunk_stage ${name}_$index {*}$point $net]
    incr index
  }
  return $net
}

# SINKS
# Registers are grouped by region of the field, since one tree over the whole field crosses
# the upper bank column with millimetre leaf wires. The SRAM clock pins are joined after the
# tree is built, beside their bank's registers.
set region_pins {}
set lane_pins {}
set ::gate_pins {}
set mux_pins {}
set sram_pins {}
foreach sink [$pad_net getITerms] {
  if {[$sink isOutputSignal]} {
    continue
  }
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "vtx_lane"} {
    lappend lane_pins $sink
  } elseif {$master eq "sg13g2_slgcp_1"} {
    dict lappend ::gate_pins [$inst getName] $sink
  } elseif {$master eq "sg13g2_mux2_2"} {
    dict lappend mux_pins [$inst getName] $sink
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $sink
  } elseif {[$box yMin] < 1470 * $dbu} {
    dict lappend region_pins south $sink
  } elseif {[$box xMin] < 1294 * $dbu} {
    dict lappend region_pins northwest $sink
  } elseif {[$box yMin] < 2030 * $dbu} {
    dict lappend region_pins northeast $sink
  } else {
    dict lappend region_pins north $sink
  }
}
foreach sink $sram_pins {
  $sink disconnect
}

# SOUTH CHANNEL AND SPINE
set foot [trunk_run south $pad_net {{420 380} {800 385} {1180 385}}]
set spine_low [trunk_run spine_low $foot {{1244 700}}]
set spine_mid [trunk_run spine_mid $spine_low {{1244 1000} {1244 1300}}]
set spine_high [trunk_run spine_high $spine_mid {{1244 1466}}]
set spine_top [trunk_run spine_top $spine_high {{1244 1761}}]

# TAPS
# Each tap stands at the middle of its loads, reached from a trunk stage through the listed
# points. Taps near the pad repeat their last stage on the spot (about 0.1 ns each) to come level
# with the far ones. The counts were set from the register arrivals after the tree.
proc tap {name input points delay sinks} {
  set middle [clock_centroid $sinks]
  lappend points $middle
  for {set stage 0} {$stage < $delay} {incr stage} {
    lappend points $middle
  }
  set net [trunk_run $name $input $points]
  clock_move_sinks $net $sinks
  return $net
}

proc gate_sinks {instances} {
  set sinks {}
  foreach instance $instances {
    lappend sinks {*}[dict get $::gate_pins $instance]
  }
  return $sinks
}

# BANK READ REGISTERS
# The builder splits a gated net in halves until eight registers remain, which put some banks'
# 64 read registers three levels below their gate and others two, 0.3 ns apart. Each bank's
# gate is placed at its registers' middle and drives a leaf buffer per eight registers through
# a buffer beside it. The taps below then reach the gates where they stand.

# A bank's row of read registers is about 40 um tall (chip_r10 to chip_r12).
set ::bank_row_reach 50
set leaf_cell [[ord::get_db] findMaster sg13g2_buf_8]
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_bank*.u_dout_gate.* [$inst getName]]} {
    lappend bank_gates $inst
  }
}
foreach gate $bank_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 64} {
    error "clock_trunk: [$gate getName] drives [llength $registers] registers, more than eight leaves hold"
  }
  # A register that the placer drew toward its loads, away from its bank's row, goes back into
  # the row before the leaves are grouped: the SRAM's read path into it binds, and a leaf over it
  # would span hundreds of microns (chip_r12: eight of bank 6's registers up to 1 mm away, 385 ps
  # of clock slew). The legaliser after the tree finds it a site.
  set rows {}
  foreach iterm $registers {
    lappend rows [lindex [clock_position $iterm] 1]
  }
  set row_y [lindex [lsort -real $rows] [expr {[llength $rows] / 2}]]
  set row_x {}
  foreach iterm $registers {
    lassign [clock_position $iterm] px py
    if {abs($py - $row_y) <= $::bank_row_reach} {
      lappend row_x $px
    }
  }
  set row_x [lsort -real $row_x]
  set moved 0
  foreach iterm $registers {
    lassign [clock_position $iterm] px py
    if {abs($py - $row_y) > $::bank_row_reach} {
      set px [expr {min(max($px, [lindex $row_x 0]), [lindex $row_x end])}]
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {round($px * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}]
      set y [expr {round($row_y * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved} {
    puts "clock_trunk: [$gate getName]: $moved registers moved back into the row at y $row_y"
  }
  lassign [clock_centroid $registers] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set bank [string map {u_core. {} .u_dout_gate.u_icg {}} [$gate getName]]
  set driver [trunk_stage ${bank}_read $x $y $gated_net]
  set index 0
  foreach group [clock_split_groups $registers [expr {([llength $registers] + 7) / 8}]] {
    lassign [clock_centroid $group] leaf_x leaf_y
    set leaf [odb::dbInst_create $block $leaf_cell clkleaf_${bank}_$index]
    $leaf setLocation [expr {round($leaf_x * $dbu)}] [expr {round($leaf_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkleaf_${bank}_${index}_clock]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $driver
    [$leaf findITerm X] connect $net
    clock_move_sinks $net $group
    incr index
  }
  # The gate now drives only the buffer beside it.
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clktrunk_${bank}_read"} {
      error "clock_trunk: [$gate getName] still drives [[$iterm getInst] getName]"
    }
  }
}

# REGISTER TREES
set tree_nets {}
foreach {region input points delay} [list \
    south     $spine_mid  {}            2 \
    northwest $spine_high {}            4 \
    northeast $spine_top  {}            0 \
    north     $spine_top  {{1244 2150}} 0] {
  set net [tap registers_$region $input $points $delay [dict get $region_pins $region]]
  lappend tree_nets [$net getName]
}

# CLOCK GATES
# A gate's registers sit one gate delay and a short tree below its input, so the gates take
# their clock from the trunk ahead of the register trees.
foreach {name input points delay instances} [list \
    bank01 $spine_low  {} 9 {u_core.u_bank0.u_dout_gate.u_icg u_core.u_bank1.u_dout_gate.u_icg} \
    bank23 $spine_mid  {} 6 {u_core.u_bank2.u_dout_gate.u_icg u_core.u_bank3.u_dout_gate.u_icg} \
    status $spine_mid  {} 3 {u_core.u_status.u_dout_gate.u_icg u_core.u_status.u_snap_gate.u_icg} \
    bank45 $spine_top  {} 0 {u_core.u_bank4.u_dout_gate.u_icg u_core.u_bank5.u_dout_gate.u_icg} \
    bank67 $spine_high {} 0 {u_core.u_bank6.u_dout_gate.u_icg u_core.u_bank7.u_dout_gate.u_icg}] {
  tap gates_$name $input $points $delay [gate_sinks $instances]
}

# LANES
# The lanes' clock pins face north into the gap between the lane rows and above the upper row.
set lane_node [trunk_run lanes $foot {{1620 385} {1990 385} {2268 620} {2268 904}}]
set lanes_low [trunk_run lanes_low $lane_node {{2350 904} {2447 904}}]
set lanes_high [trunk_run lanes_high $lane_node {{2268 1180} {2447 1420}}]
# Each pin has a stage of its own just north of it, since a pin now loads the lane's three root
# branches.
foreach pin $lane_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 4}]
  set lane [string map {. _ / _} [[$pin getInst] getName]]
  if {$y < 1000} {
    set net [trunk_stage pin_$lane $x $y $lanes_low]
  } else {
    set net [trunk_stage pin_$lane $x $y $lanes_high]
  }
  clock_move_sinks $net [list $pin]
}

# TEST CLOCK INPUTS
# The test multiplexers take clk_core from the nearest trunk stage.
clock_move_sinks $lane_node [dict get $mux_pins u_core.u_clock_ctl.u_link_mux.u_mux]
clock_move_sinks $spine_top [dict get $mux_pins u_core.u_clock_ctl.u_pix_mux.u_mux]

# TREES BELOW THE TAPS
# With a list of nets the builder leaves the trunk alone. The list holds the register taps, the
# outputs of the clock gates other than the banks' and the two multiplexed domains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && $inst ni $bank_gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {$master eq "sg13g2_mux2_2" && [string match *u_clock_ctl* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets " "]]
puts "clk_core trunk: [dict size $region_pins] register regions, [llength $sram_pins] SRAMs, [dict size $::gate_pins] gates, [llength $lane_pins] lanes, [llength $tree_nets] tree nets"
