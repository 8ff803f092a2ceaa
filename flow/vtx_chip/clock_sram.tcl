# SRAM CLOCK PINS
# The builder balances macro clock pins on a tree of their own, which clocked the SRAMs 0.6 ns
# ahead of the bank registers. Each SRAM clock pin is therefore driven from the level above the
# leaf that clocks its bank's read register, through one buffer beside the pin.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set bank [string map {.u_sram.u_macro {}} [$sram getName]]
  set register [$block findInst "$bank.read_issued\$_DFF_PN0_"]
  if {$register eq "NULL"} {
    error "clock_sram: no read register for $bank"
  }
  set leaf [[$register findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set clock_pin [$sram findITerm A_CLK]
  set box [$clock_pin getBBox]
  set name [string map {u_core. {} . _} $bank]_sram_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  puts "clock_sram: [$sram getName] from [$parent getName], [llength [$parent getITerms]] pins"
}
global_connect
