read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flop {index} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr count] > $index} {
      return $inst
    }
  }
  error "fewer than $index scan flops"
}

switch $::env(CASE) {
  pin_south {
    place_pin -pin_name desc_valid -layer Metal2 -location {200.0 0.5} -pin_size {0.28 1.0}
  }
  core_shrunk {
    # The core ends at 250 um, so the same cells fill a smaller core.
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {250 * $dbu}]]
  }
  supply_layer {
    set pin [lindex [[$block findBTerm VDD] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  chain_cut {
    [[scan_flop 200] findITerm SCD] disconnect
  }
  plain_flop {
    # The kit's flop without scan pins takes the place and nets of a scan flop.
    set old [scan_flop 300]
    set name [$old getName]
    lassign [$old getLocation] x y
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      dict set nets $pin [[$old findITerm $pin] getNet]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
  }
  sync_end {
    # The first stage of the credit synchronizer leaves its place in a chain and ends chain 0.
    set stage [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_credit/u_sync/stage1*}] 0]
    set stage [$block findInst $stage]
    set before [[$stage findITerm SCD] getNet]
    set after [[$stage findITerm Q] getNet]
    foreach iterm [$after getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $before
      }
    }
    set port [$block findBTerm "scan_out\[0\]"]
    set net [$port getNet]
    set end $port
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set end [[$iterm getInst] findITerm A]
        set net [$end getNet]
      }
    }
    [$stage findITerm SCD] disconnect
    [$stage findITerm SCD] connect $net
    $end disconnect
    $end connect $after
  }
  spare_moved {
    set inst [$block findInst spare_framer_0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 100 * $dbu}] $y
  }
  spare_open {
    set inst [$block findInst spare_crc_2]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
        # Spare tie nets are dont_touch in the flow.
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        break
      }
    }
  }
  supply_open {
    # The flow's own connection rules go on first, so that the one open pin stands alone.
    global_connect
    [[scan_flop 0] findITerm VDD] disconnect
  }
  sdc_log {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_sdc $::env(SDC)
  }
  macro_illegal {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    set sram [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] u_stray_sram]
    $sram setLocation [expr {200 * $dbu}] [expr {20 * $dbu}]
    $sram setPlacementStatus FIRM
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_db $::env(OUTPUT)
