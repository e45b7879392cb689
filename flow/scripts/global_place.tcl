# GLOBAL PLACEMENT
# The flow's own step starts every cell at the core centre (-force_center_initial_place) and runs its initial
# placement, which undoes the lane seeds of regions.tcl. This step runs the same placement from the seeded
# positions instead.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc
source_step_tcl PRE GLOBAL_PLACE
set block [ord::get_db_block]

# BANK CHANNELS
# Below the placement density the channels look like free room, and the lane next to a channel filled it: 347
# lane cells went into bank 0's channel, whose wires then overflowed at global routing. A partial blockage holds
# each channel to BANK_CHANNEL_DENSITY during this step only, about what the bank's own cells need, so that the
# channel keeps its rows for them and for the repair and hold buffers that come later.
set channels {}
foreach low [$block getInsts] {
  if {![string match u_core/g_bank*/low_half/macro [$low getName]]} {
    continue
  }
  set high [$block findInst [string map {low_half high_half} [$low getName]]]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set channel [odb::dbBlockage_create $block [$low_box xMin] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
  $channel setMaxDensity $::env(BANK_CHANNEL_DENSITY)
  lappend channels $channel
}
if {[llength $channels] != 4} {
  utl::error FLW 54 "Found [llength $channels] bank channels, expected 4."
}

set_dont_use $::env(DONT_USE_CELLS)
log_cmd global_placement -density [place_density_with_lb_addon] -routability_driven -skip_initial_place \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
log_cmd estimate_parasitics -placement

source_step_tcl POST GLOBAL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
