# Stand-in base for trials of the metal flow: a few spare gates with tied inputs in the free sites
# nearest to one table flop of the scheduler, in a copy of the late-change chip's final database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db [ord::get_db]

# SITES
# Three abutting fill_8 cells give the 24 sites of the spares.
set near [$block findInst {u_core.u_sched.container_table\[141\]$_DFFE_PN0P_}]
lassign [$near getLocation] near_x near_y
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_8"} {
    lassign [$inst getLocation] x y
    dict set rows $y $x $inst
  }
}
set best {}
dict for {y cells} $rows {
  foreach x [dict keys $cells] {
    if {[dict exists $cells [expr {$x + 3840}]] && [dict exists $cells [expr {$x + 7680}]]} {
      set gap [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $x $y [lmap step {0 3840 7680} {dict get $cells [expr {$x + $step}]}]]
      }
    }
  }
}
lassign $best gap x y fillers
set orient [[lindex $fillers 0] getOrient]
foreach filler $fillers {
  odb::dbInst_destroy $filler
}
puts "spares: row at y [expr {$y / 1000.0}] um from x [expr {$x / 1000.0}] um, [expr {$gap / 1000.0}] um from [$near getName]"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SPARES
set spares {
  spare_tiehi sg13g2_tiehi
  spare_tielo sg13g2_tielo
  spare_nand2 sg13g2_nand2_1
  spare_nor2 sg13g2_nor2_1
  spare_inv sg13g2_inv_1
  spare_buf sg13g2_buf_2
}
foreach {name master} $spares {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
set high [odb::dbNet_create $block spare_high]
set low [odb::dbNet_create $block spare_low]
[[$block findInst spare_tiehi] findITerm L_HI] connect $high
[[$block findInst spare_tielo] findITerm L_LO] connect $low
foreach pin {A B} {
  [[$block findInst spare_nand2] findITerm $pin] connect $high
  [[$block findInst spare_nor2] findITerm $pin] connect $low
}
[[$block findInst spare_inv] findITerm A] connect $low
[[$block findInst spare_buf] findITerm A] connect $low
global_connect
check_placement -verbose

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas
if {![design_is_routed]} {
  error "spares: nets left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SPARES_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(SPARES_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
