# PLACEMENT REGIONS
# The cells that regions.tcl fixed before global placement are freed for sizing and legalization, and held in
# regions found from their pad and their macros. Other cells may share a region.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]

proc hold_in_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 46 "Region $name has no cells."
  }
  puts "Region $name: $count cells in [llength $boxes] boxes"
}

# CAPTURE BRANCH
# A square at the west edge of the core, centred on the in_clk pad.
foreach iterm [[[$block findBTerm in_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad_box [[$iterm getInst] getBBox]
  }
}
set side [ord::microns_to_dbu $::env(CAPTURE_REGION_SIZE)]
set middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set bottom [expr {[$core yMin] + ($middle - $side / 2 - [$core yMin]) / $row_height * $row_height}]
hold_in_region capture [list [list [$core xMin] $bottom [expr {[$core xMin] + $side}] [expr {$bottom + $side}]]] \
  {u_core/u_in_link/capture_* u_core/u_in_link/in_ready* u_core/u_clock_reset/link_mux/*
    u_core/u_clock_reset/capture_buffer/*}

# WORD REGISTERS
# Two rows along each macro's pin-side halo, across the width of the list buffer.
set halo [ord::microns_to_dbu $::env(PIN_SIDE_HALO)]
set boxes {}
foreach inst [$block getInsts] {
  if {![string match u_core/u_list_buffer/*_half/macro [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *low_half* [$inst getName]]} {
    set y [expr {[$core yMin] + ([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  } else {
    set y [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 2) * $row_height}]
  }
  lappend boxes [list [$box xMin] $y [$box xMax] [expr {$y + 2 * $row_height}]]
}
hold_in_region words $boxes u_core/u_out_link/staged_word*
