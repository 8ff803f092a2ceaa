# SUPPLY NETS OF THE RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# PAD ORDER
# North and south run west to east, east and west run south to north, as the rows do.
# Each name is an instance u_pad_NAME, and a dash leaves an empty slot. The pads after a bar are
# set flush with the end of the row, which keeps the south link pads in the east half although
# the supply gaps of the west half shift its slots.
set pad_order [dict create]
dict set pad_order IO_SOUTH {
  clk_core - - vdd_s0 vss_s0 - - - - - - vdd_s1 vss_s1 - - |
  link_data_0 link_data_1 link_data_2 link_data_3 link_data_4 link_data_5 link_data_6 link_data_7
  link_k_0 link_credit_0 link_data_8 link_data_9 link_data_10 link_data_11 link_data_12 link_data_13
}
dict set pad_order IO_EAST {
  link_data_14 link_data_15 link_k_1 link_credit_1 iovdd_e0 iovss_e0 clk_link link_clk_fwd
  link_data_16 link_data_17 link_data_18 link_data_19 link_data_20 link_data_21 link_data_22 link_data_23
  link_k_2 link_credit_2 iovdd_e1 iovss_e1
  link_data_24 link_data_25 link_data_26 link_data_27 link_data_28 link_data_29 link_data_30 link_data_31
  link_k_3 link_credit_3
}
dict set pad_order IO_NORTH {
  pix_rgb_0 pix_rgb_1 pix_rgb_2 pix_rgb_3 pix_rgb_4 pix_rgb_5 pix_rgb_6 pix_rgb_7
  pix_rgb_8 pix_rgb_9 pix_rgb_10 pix_rgb_11 vdd_n0 vss_n0 iovdd_n0 iovss_n0
  pix_rgb_12 pix_rgb_13 pix_rgb_14 pix_rgb_15 pix_rgb_16 pix_rgb_17 pix_rgb_18 pix_rgb_19
  pix_rgb_20 pix_rgb_21 pix_rgb_22 pix_rgb_23
}
dict set pad_order IO_WEST {
  - - rst_n test_mode scan_en irq vdd_w0 vss_w0 iovdd_w0 iovss_w0 - - - - - -
  - - - - - - - - - - - pix_vsync pix_hsync pix_de clk_pix
}

# PAD PLACEMENT
# A supply pad that abuts another pad breaks the contact spacing rule (Cnt.b), so every supply
# pad keeps a filler gap to each neighbour, the corner cells included.
set slot_width 80.0
set supply_gap 10.0
set side_start [expr {$ring_offset + $::env(IO_LENGTH)}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set side_end [expr {$die_width - $side_start}]

proc is_supply_pad {name} {
  if {$name in {- corner}} { return 0 }
  set inst [[ord::get_db_block] findInst u_pad_$name]
  if {$inst eq "NULL"} { error "pad u_pad_$name is not in the design" }
  return [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
}

dict for {row names} $pad_order {
  set position $side_start
  set previous corner
  set places {}
  set flush_from end
  foreach name [concat $names corner] {
    if {$name eq "|"} {
      set flush_from [llength $places]
      continue
    }
    if {$previous ne "-" && $name ne "-" && ([is_supply_pad $previous] || [is_supply_pad $name])} {
      set position [expr {$position + $supply_gap}]
    }
    set previous $name
    if {$name eq "corner"} break
    lappend places [list $name $position]
    set position [expr {$position + $slot_width}]
  }
  if {$position > $side_end} {
    error "$row needs [expr {$position - $side_start}] um, more than its [expr {$side_end - $side_start}] um"
  }
  if {$flush_from ne "end"} {
    set shift [expr {$side_end - $position}]
    for {set index $flush_from} {$index < [llength $places]} {incr index} {
      lassign [lindex $places $index] name at
      lset places $index [list $name [expr {$at + $shift}]]
    }
  }
  foreach place $places {
    lassign $place name at
    if {$name ne "-"} {
      place_pad -row $row -location $at u_pad_$name
    }
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row [dict keys $pad_order] {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]
remove_io_rows
