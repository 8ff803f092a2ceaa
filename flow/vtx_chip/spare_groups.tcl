# SPARE GROUPS
# The mixes and places are derived in the specification, section Spare cells.
source [file join [file dirname [info script]] .. spare_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set mixes {
  unit {
    sg13g2_sdfrbp_1 2 sg13g2_mux2_1 3 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 4
    sg13g2_a21o_1 2 sg13g2_o21ai_1 2 sg13g2_xor2_1 1 sg13g2_buf_2 2 sg13g2_dlygate4sd3_1 2
  }
  scheduler {
    sg13g2_sdfrbp_1 3 sg13g2_mux2_1 3 sg13g2_nand2_1 4 sg13g2_nor2_1 8 sg13g2_inv_1 6
    sg13g2_a21o_1 2 sg13g2_o21ai_1 2 sg13g2_xor2_1 1 sg13g2_buf_2 2 sg13g2_dlygate4sd3_1 1
  }
  status {
    sg13g2_sdfrbp_1 4 sg13g2_mux2_1 3 sg13g2_nand2_1 3 sg13g2_nor2_1 8 sg13g2_inv_1 5
    sg13g2_a21o_1 3 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 2
  }
  configuration {
    sg13g2_sdfrbp_1 3 sg13g2_mux2_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2
    sg13g2_a21o_1 2 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 2
  }
  small {
    sg13g2_sdfrbp_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2
    sg13g2_a21o_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
  }
}

# KEEP-OUTS
# The bank channels, the gaps between bank pairs, the spine and the corridors between the lanes
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_groups: no instance $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

foreach index {0 1 2 3 4 5 6 7} {
  set bank($index) [box_of u_core.u_bank$index.u_sram.u_macro]
}
foreach index {0 1 2 3} {
  set lane($index) [box_of u_core.u_lane$index]
}
set channels {}
set keepouts {}
foreach {lower upper} {0 1 2 3 4 5 6 7 1 2 5 6} {
  lassign $bank($lower) x0 unused unused y0
  lassign $bank($upper) unused y1 x1 unused
  set box [list $x0 $y0 $x1 $y1]
  lappend keepouts $box
  if {$lower % 2 == 0} {
    dict set channels $lower$upper $box
  }
}
set core [$block getCoreArea]
lappend keepouts [list [lindex $bank(0) 2] [expr {[$core yMin] / double($dbu)}] \
  [lindex $bank(4) 0] [expr {[$core yMax] / double($dbu)}]]
lappend keepouts [list [lindex $lane(0) 2] [lindex $lane(0) 1] [lindex $lane(1) 0] [lindex $lane(3) 3]]
lappend keepouts [list [lindex $lane(0) 0] [lindex $lane(0) 3] [lindex $lane(1) 2] [lindex $lane(3) 1]]

# UNIT GROUPS
# The scheduler's group stands beside its link units, whose state (bring-up, take-down and their
# events) a scheduler fix most likely touches: the middle of all the scheduler's registers lies
# about 800 um from them. It keeps 150 um from the descriptor header registers, since the late
# change adds its flops beside them and hangs them on the free slots of their clock leaves.
set avoided [spare_registers {u_core.u_sched.u_desc.desc_header*}]
foreach {group mix units} {
  scheduler     scheduler {u_core.u_sched.g_link*}
  status        status    {u_core.u_status.*}
  configuration configuration {u_core.u_cfg.*}
  writer        unit      {u_core.u_writer.*}
  pixel         unit      {u_core.u_pix_capture.*}
  link          unit      {u_core.u_link_out.*}
  crossbar      small     {u_core.u_xbar.*}
} {
  set registers [spare_registers $units]
  if {![llength $registers]} {
    error "spare_groups: no register matches $units"
  }
  set away [expr {$group eq "scheduler" ? $avoided : {}}]
  spare_group $group [dict get $mixes $mix] {*}[spare_target $registers $keepouts $away 150.0] \
    [spare_clock $registers]
}

# BANK CHANNEL GROUPS
# One small group stands among the read registers of the channel's two banks.
dict for {pair box} $channels {
  lassign [split $pair ""] lower upper
  set registers [spare_registers [list u_core.u_bank$lower.dout* u_core.u_bank$upper.dout*]]
  set clock [spare_clock [spare_registers [list u_core.u_bank$lower.* u_core.u_bank$upper.*]]]
  spare_group bank$pair [dict get $mixes small] {*}[spare_target $registers {} {} 0.0] $clock
}
