set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "[$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist {u_bank(\d+)}]
set lanes [macros_of vtx_lane {u_lane(\d+)}]
if {[dict size $banks] != 8 || [dict size $lanes] != 4} {
  error "expected 8 SRAMs and 4 lanes, found [dict size $banks] and [dict size $lanes]"
}

# MARGINS
# The strips along the core edges carry the clk_core trunk, the north-south routes beside the
# field (the SRAM rows block Metal1 to Metal4) and the link output registers beside the pads.
set edge_strip 50.0
set channel 100.0           ;# shared pin channel of a row pair, holding the bank wrappers
set pair_gap 40.0           ;# between the pin-less edges of two pairs
set spine 100.0             ;# between the columns: clock branches and crossbar buses
set lane_channel 120.0      ;# between the lane columns, for the buses of the east lanes
set lane_gap 60.0           ;# between the lane rows
set cluster_clearance 120.0 ;# between the lane cluster and the centre column: the buses to the lanes turn east here

# LANE CLUSTER
# Lanes n = 0..3 take the south-west, south-east, north-east and north-west places of a 2x2
# cluster in the south-east corner, following their link pads round the corner. Every lane
# keeps its descriptor and read pins on its west edge, so the east lanes are fed through the
# channel between the columns.
lassign [size_of [dict get $lanes 0]] lane_width lane_height
set cluster_x0 [expr {$core_x1 - $edge_strip - 2 * $lane_width - $lane_channel}]
set cluster_y0 [expr {$core_y0 + $edge_strip}]
set cluster_y1 [expr {$cluster_y0 + 2 * $lane_height + $lane_gap}]
set lane_places {0 {0 0} 1 {1 0} 2 {1 1} 3 {0 1}}
dict for {index inst} $lanes {
  lassign [dict get $lane_places $index] column row
  set x [expr {$cluster_x0 + $column * ($lane_width + $lane_channel)}]
  set y [expr {$cluster_y0 + $row * ($lane_height + $lane_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# MACRO FIELD
# The SRAM pins lie on its bottom edge. In each pair the lower row is mirrored (MX), so its
# pins face up, and the upper row stays R0 with its pins facing down into the shared channel.
# Banks 0 to 3 fill the south-west column from the south, banks 4 to 7 the centre column,
# which starts above the lane cluster.
lassign [size_of [dict get $banks 0]] sram_width sram_height
set pair_height [expr {2 * $sram_height + $channel}]
set field_height [expr {2 * $pair_height + $pair_gap}]
set column_x [list [expr {$core_x0 + $edge_strip}] \
  [expr {$core_x0 + $edge_strip + $sram_width + $spine}]]
set column_y [list [expr {$core_y0 + $edge_strip}] [expr {$cluster_y1 + $cluster_clearance}]]
if {[lindex $column_y 1] + $field_height > $core_y1 - $edge_strip} {
  error "the centre column ends above the core"
}
dict for {index inst} $banks {
  set column [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set upper [expr {$index % 2}]
  set x [lindex $column_x $column]
  set y [expr {[lindex $column_y $column] + $pair * ($pair_height + $pair_gap) \
    + $upper * ($sram_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$upper ? "R0" : "MX"}]
}

# PLACEMENT BLOCKAGES
# Soft blockages keep global placement out of the spine and the corridors between the lanes,
# which are left to routing, while repair buffers can still be legalized there. The corridor
# between the lane rows has no TopMetal1 strap, since the lanes cut them, so cells there would
# hang on long Metal1 rails. Partial (density) blockages are not used,
# because the detailed placer treats them as hard and empties the SRAM channels that should hold
# the bank wrappers.
# The gap between the pairs of a column lies between two pin-less row edges, open only at its
# ends, so it is hard-blocked: placement buffers that the legalizer put there under soft blockages
# were reached only round a row (chip_r18: the read data of banks 6 and 7).
foreach column {0 1} {
  set x0 [lindex $column_x $column]
  set y0 [expr {[lindex $column_y $column] + $pair_height}]
  create_blockage -region [list $x0 $y0 [expr {$x0 + $sram_width}] [expr {$y0 + $pair_gap}]]
}
set spine_x0 [expr {[lindex $column_x 0] + $sram_width}]
create_blockage -region [list $spine_x0 $core_y0 [expr {$spine_x0 + $spine}] $core_y1] -soft
set cluster_x1 [expr {$cluster_x0 + 2 * $lane_width + $lane_channel}]
set gap_y0 [expr {$cluster_y0 + $lane_height}]
create_blockage -region [list $cluster_x0 $gap_y0 $cluster_x1 [expr {$gap_y0 + $lane_gap}]] -soft
set channel_x0 [expr {$cluster_x0 + $lane_width}]
create_blockage -region [list $channel_x0 $cluster_y0 [expr {$channel_x0 + $lane_channel}] $cluster_y1] -soft

# ROWS
# Rows stop about one row height short of every macro, so that cells leave room at the SRAM pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
