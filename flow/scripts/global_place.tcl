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

# KEEP-OUT MARGIN
# Global placement lets a cell overlap a blockage's edge by part of its width: after the lane tag change a lane 1
# writer flop lay 1.45 um inside the keep-out, which detailed placement would move but the landing checks read
# here. A hard blockage KEEP_OUT_PLACE_MARGIN wider on the keep-out's west and south sides holds the cells back
# during this step only.
set core [$block getCoreArea]
set keep_out ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] < [$core xMax] && [$box xMax] >= [$core xMax]
      && [$box yMin] < [$core yMax] && [$box yMax] >= [$core yMax]} {
    set keep_out $box
  }
}
if {$keep_out eq ""} {
  utl::error FLW 55 "No hard blockage covers the north-east corner of the core."
}
set margin [ord::microns_to_dbu $::env(KEEP_OUT_PLACE_MARGIN)]
set keep_out_margin [odb::dbBlockage_create $block [expr {[$keep_out xMin] - $margin}] \
  [expr {[$keep_out yMin] - $margin}] [$keep_out xMax] [$keep_out yMax]]

set_dont_use $::env(DONT_USE_CELLS)
log_cmd global_placement -density [place_density_with_lb_addon] -routability_driven -skip_initial_place \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
foreach channel [list {*}$channels $keep_out_margin] {
  odb::dbBlockage_destroy $channel
}
log_cmd estimate_parasitics -placement

source_step_tcl POST GLOBAL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
