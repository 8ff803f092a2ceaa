# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is fed by the four VDD/VSS pad pairs and carries their current round the core.
# Its two 15 um loops keep 5 um apart: TopMetal2 lines wider than 5 um that run side by side
# for over 50 um need that space (the kit's recommended rule TM2.bR). The inner loop stands
# 2 um off the core, which keeps it 5 um from the last TopMetal2 strap at the top.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 \
  -core_offsets 2.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 (VDD! near the pins, VDDARRAY! over the array,
# VSS! full height), out of reach of the core grid. Metal5 stripes cross them at a pitch that
# hits both VDD regions in either orientation, and the TopMetal1 straps above pick them up.
define_pdn_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -name sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANE GRID
# A lane brings its own grid up to TopMetal1 pins, and the top straps join them from above.
define_pdn_grid -macro -cells vtx_lane -name lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
