# SPARE GROUPS
# The mix and places are derived in the specification, section Spare cells.
source [file join [file dirname [info script]] .. spare_cells.tcl]

set mix {
  sg13g2_sdfrbp_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 3
  sg13g2_a21o_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 2 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 2
}
foreach {group units} {
  framer {u_framer/*}
  crc    {u_framer/crc*}
  fifo   {u_fifo/rd_* u_gearbox/*}
} {
  set registers [spare_registers $units]
  if {![llength $registers]} {
    error "spare_groups: no register matches $units"
  }
  spare_group $group $mix {*}[spare_target $registers {} {} 0.0] [spare_clock $registers]
}
