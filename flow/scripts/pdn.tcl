# GLOBAL CONNECTIONS
# Cells marked do-not-touch, such as the capture clock buffer, are skipped by global connections, so the mark is
# lifted while the supplies are connected.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is joined to the core supply pads. TopMetal2 lines wider than 5 um keep 5 um to their neighbours
# (TM2.bR), so the ring spacing is 5 um and the straps stay at 5 um wide.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps take 2 of every 53 um over the logic, leaving the rest of the layer to signals. Each one runs
# midway between two rails. On a rail, or at 2 um wide, they leave rows whose via stacks to TopMetal1 cannot be
# built (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 25.46 -pitch 52.92 -offset 20.29 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 32.8 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them, and TopMetal1 joins the straps to the mesh.
# Over the macros Metal5 carries no signal, so the straps are dense there.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo 1.0 \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
