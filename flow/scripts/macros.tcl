# MACROS BY QUERY
# Node banks are the single-port macros under g_bank[N], list buffer halves the two-port macros. The half
# (low or high) comes from the wrapper's instance name.
set block [ord::get_db_block]
set banks [dict create]
set list_buffer [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master ni {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}} {
    continue
  }
  if {![regexp {\m(low|high)} $name -> half]} {
    utl::error FLW 10 "Macro $name names no low or high half."
  }
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    dict set list_buffer $half $inst
  } elseif {[regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
    dict set banks $bank $half $inst
  } else {
    utl::error FLW 11 "Macro $name is in no bank."
  }
}
foreach bank {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $banks $bank $half]} {
      utl::error FLW 12 "Bank $bank has no $half macro."
    }
  }
}
if {[dict size $list_buffer] != 2} {
  utl::error FLW 13 "The list buffer needs a low and a high macro."
}

# GEOMETRY
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(BANK_CHANNEL)
set halo $::env(MACRO_HALO)
set pin_halo $::env(PIN_SIDE_HALO)

set bank_master [[dict get $banks 0 low] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set buffer_master [[dict get $list_buffer low] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Lower left corners go on the site grid (0.48 um) and the Metal5 track grid (0.42 um), rounded into the core.
proc snap {value size low high pitch} {
  if {$value + $size / 2 > ($low + $high) / 2} {
    return [expr {floor($value / $pitch) * $pitch}]
  }
  return [expr {ceil($value / $pitch) * $pitch}]
}

proc place_pair_macro {inst x y orientation pins {strip_side ""}} {
  global core_left core_right core_bottom core_top halo pin_halo
  set master [$inst getMaster]
  set x [snap $x [ord::dbu_to_microns [$master getWidth]] $core_left $core_right 0.48]
  set y [snap $y [ord::dbu_to_microns [$master getHeight]] $core_bottom $core_top 0.42]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # place_macro moves the macro to put its pins on tracks, which can push it past the core edge by a fraction of
  # a track. It is then moved back by whole track pitches.
  $inst setPlacementStatus PLACED
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step_x [ord::microns_to_dbu 0.48]
  set step_y [ord::microns_to_dbu 0.42]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  while {[$box xMax] > [$core xMax]} {
    $inst setLocation [incr x -$step_x] $y
  }
  while {[$box xMin] < [$core xMin]} {
    $inst setLocation [incr x $step_x] $y
  }
  while {[$box yMax] > [$core yMax]} {
    $inst setLocation $x [incr y -$step_y]
  }
  while {[$box yMin] < [$core yMin]} {
    $inst setLocation $x [incr y $step_y]
  }
  $inst setPlacementStatus FIRM

  # Halo as a hard placement blockage: short on the pin side, where the channel registers sit, and on the side
  # of the output register strip.
  set below [expr {$pins eq "down" ? $pin_halo : $halo}]
  set above [expr {$pins eq "up" || $strip_side eq "north" ? $pin_halo : $halo}]
  set right [expr {$strip_side eq "east" ? $pin_halo : $halo}]
  set x1 [expr {max([$box xMin] - [ord::microns_to_dbu $halo], [$core xMin])}]
  set y1 [expr {max([$box yMin] - [ord::microns_to_dbu $below], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [ord::microns_to_dbu $right], [$core xMax])}]
  set y2 [expr {min([$box yMax] + [ord::microns_to_dbu $above], [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# NODE BANKS
# Four pairs fill the south half, two each side of the crossbar column. In each pair the low macro faces up and
# the high macro faces down across the register channel, which opens onto the column. Pairs 0 and 2 sit on pairs
# 1 and 3, back to back with one halo between them. East macros are mirrored.
# The east pairs stand back from the core edge by the output register strip. Flush with the edge, they left the
# registers of the nine output pads beside them only the channel ends, and the link clock reached those through
# the channels: one routed branch net was 4.25 mm long and put out_data[3] 1.24 ns late.
set pair_height [expr {2 * $bank_height + $channel}]
set rows [dict create 1 $core_bottom 3 $core_bottom]
dict set rows 0 [expr {$core_bottom + $pair_height + $halo}]
dict set rows 2 [dict get $rows 0]
foreach bank {0 1 2 3} {
  set bottom [dict get $rows $bank]
  set top [expr {$bottom + $bank_height + $channel}]
  if {$bank < 2} {
    set x $core_left
    place_pair_macro [dict get $banks $bank low] $x $bottom MX up
    place_pair_macro [dict get $banks $bank high] $x $top R0 down
  } else {
    set x [expr {$core_right - $::env(OUTPUT_STRIP) - $bank_width}]
    place_pair_macro [dict get $banks $bank low] $x $bottom R180 up east
    place_pair_macro [dict get $banks $bank high] $x $top MY down east
  }
}

# LIST BUFFER
# The pair sits below the north edge's output register strip, over the middle of the core, with its channel
# opening east toward the output link and west toward the decoder.
set x [expr {($core_left + $core_right - $buffer_width) / 2}]
set top [expr {$core_top - $::env(OUTPUT_STRIP) - $buffer_height}]
set bottom [expr {$top - $channel - $buffer_height}]
place_pair_macro [dict get $list_buffer low] $x $bottom MX up
place_pair_macro [dict get $list_buffer high] $x $top R0 down north
