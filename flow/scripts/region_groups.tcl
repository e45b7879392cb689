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

# BANK DATA REGISTERS
# The two rows along each bank macro's pin-side halo, across the macro's width.
set boxes {}
foreach inst [$block getInsts] {
  if {![string match u_core/g_bank*/macro [$inst getName]]} {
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
hold_in_region bank_data $boxes {u_core/g_bank*/return_data*}

# OUTPUT REGISTERS
# A box on the register's own row, 20 um either side of where regions.tcl set it beside its pad, cut back at any
# placement blockage (the legalizer keeps region cells off a halo that covers only part of a row).
set region [odb::dbRegion_create $block outputs]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region outputs]
set half [ord::microns_to_dbu 20]
set count 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![string match u_core/u_out_link/* [$inst getName]] ||
      [string match *staged_word* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set low [expr {max([$core xMin], [$cell xMin] - $half)}]
  set high [expr {min([$core xMax], [$cell xMax] + $half)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= [$cell yMax] || [$box yMax] <= [$cell yMin]} {
      continue
    }
    if {[$box xMax] <= [$cell xMin]} {
      set low [expr {max($low, [$box xMax])}]
    } elseif {[$box xMin] >= [$cell xMax]} {
      set high [expr {min($high, [$box xMin])}]
    }
  }
  odb::dbBox_create $region $low [$cell yMin] $high [$cell yMax]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  incr count
}
if {$count != 34} {
  utl::error FLW 51 "Region outputs holds $count registers, expected 34."
}
puts "Region outputs: $count cells in $count boxes"
