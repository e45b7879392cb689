# REGISTERS AT PADS AND MACROS
# The input capture registers and in_ready run on the capture branch, whose budget holds only with them, the link
# clock mux and the branch buffer at the in_clk pad. The output link's word registers load straight from the list
# buffer macros and must sit at their pins. These cells are placed here, on legal sites, and fixed while the rest
# is placed around them. Global placement diverges when a region is declared (GPL-0304: it counts every macro
# and blockage of the core against the region's area), so the regions are declared after it, in region_groups.tcl.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

proc members {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc pad_of_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 41 "No pad on port $port."
}

# Sets a cell on the row that starts at y, at the site at or right of x, in the row's orientation. Rows are cut
# at macros and their halos, so the row must hold the whole cell.
proc fix_cell {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      return [expr {$x + $width}]
    }
  }
  utl::error FLW 43 "No row holds [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]."
}

# Sets a cell on the free row site nearest to the point x y, within a band along the core edge on the given
# side. Macros stand flush with the core edge in places, so the site can lie beside a macro rather than at the
# pad.
set ::taken {}
set ::blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc fix_cell_near {inst x y side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set band [ord::microns_to_dbu 100]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width - $site}]
    if {$side eq "north" && [$box yMin] < [$core yMax] - $band} {
      continue
    }
    if {$side eq "east" && $high + $width < [$core xMax] - $band} {
      continue
    }
    if {$side eq "east"} {
      set low [expr {max($low, [$core xMax] - $band)}]
    }
    if {$high < $low} {
      continue
    }
    set candidates [list [expr {min(max($x - $width / 2, $low), $high)}]]
    set row_top [expr {[$box yMin] + [ord::microns_to_dbu 3.78]}]
    set used_here {}
    foreach used $::taken {
      lassign $used used_y used_low used_high
      if {$used_y == [$box yMin]} {
        lappend used_here [list $used_low $used_high]
      }
    }
    foreach blocked $::blocked {
      lassign $blocked x1 y1 x2 y2
      if {$y1 < $row_top && $y2 > [$box yMin]} {
        lappend used_here [list $x1 $x2]
      }
    }
    foreach used $used_here {
      lassign $used used_low used_high
      set right [expr {[$box xMin] + ($used_high - [$box xMin] + 2 * $site - 1) / $site * $site}]
      lappend candidates [expr {$used_low - $width - $site}] $right
    }
    foreach candidate $candidates {
      if {$candidate < $low || $candidate > $high} {
        continue
      }
      set free 1
      foreach used $used_here {
        lassign $used used_low used_high
        if {$candidate < $used_high + $site && $candidate + $width + $site > $used_low} {
          set free 0
        }
      }
      set distance [expr {abs($candidate + $width / 2 - $x) + abs([$box yMin] - $y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $candidate [$box yMin]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "No free site near the pad of [$inst getName]."
  }
  set end [fix_cell $inst [lindex $best 1] [lindex $best 2]]
  lappend ::taken [list [lindex $best 2] [lindex [$inst getLocation] 0] $end]
}

# CAPTURE BRANCH
# The branch buffer and the mux go on the row at the middle of the in_clk pad, the registers on the rows above
# and below it, four to a row from the core edge, in the order of their pads along the edge.
set pad_box [[pad_of_port in_clk] getBBox]
set middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set middle_row [expr {[$core yMin] + ($middle - [$core yMin]) / $row_height * $row_height}]
set x [fix_cell [lindex [members u_core/u_clock_reset/link_mux/*] 0] [$core xMin] $middle_row]
fix_cell [lindex [members u_core/u_clock_reset/capture_buffer/*] 0] $x $middle_row

set registers {}
foreach inst [members {u_core/u_in_link/capture_* u_core/u_in_link/in_ready*}] {
  set pad_y $middle
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]} {
        set other_box [[$other getInst] getBBox]
        set pad_y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
      }
    }
  }
  lappend registers [list $pad_y $inst]
}
if {[llength $registers] != 18} {
  utl::error FLW 44 "Found [llength $registers] capture and in_ready registers, expected 18."
}
set registers [lsort -integer -index 0 $registers]
set per_row 4
set rows_below [expr {([llength $registers] / $per_row + 1) / 2}]
for {set index 0} {$index < [llength $registers]} {incr index} {
  set row [expr {$index / $per_row - $rows_below}]
  if {$row >= 0} {
    incr row
  }
  set inst [lindex $registers $index 1]
  if {$index % $per_row == 0} {
    set x [$core xMin]
  }
  set x [fix_cell $inst $x [expr {$middle_row + $row * $row_height}]]
}

# WORD REGISTERS
# Each register sits on the first free row beyond its macro's pin-side halo, under its own B_DOUT pin and within
# the macro's width. The low macro holds bits 31:0.
set halo [ord::microns_to_dbu $::env(PIN_SIDE_HALO)]
set words [members u_core/u_out_link/staged_word*]
if {[llength $words] != 64} {
  utl::error FLW 45 "Found [llength $words] word registers, expected 64."
}
foreach inst $words {
  regexp {staged_word\\?\[(\d+)\\?\]} [$inst getName] -> bit
  set half [expr {$bit < 32 ? "low_half" : "high_half"}]
  set macro [lindex [members u_core/u_list_buffer/$half/macro] 0]
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm "B_DOUT\[[expr {$bit % 32}]\]"] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$half eq "low_half"} {
    set rows [expr {([$macro_box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
  } else {
    set rows [expr {([$macro_box yMin] - $halo - [$core yMin]) / $row_height - 1}]
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($pin_x - $width / 2, [$macro_box xMin]), [$macro_box xMax] - $width - $site)}]
  fix_cell $inst $x [expr {[$core yMin] + $rows * $row_height}]
}
# BANK DATA REGISTERS
# The bank data register takes the SRAM's read data, and the slow corner leaves about 1.1 ns of the cycle for the
# wire from the macro pin (doc/plan.rst, Pipeline). Each bit sits under its own A_DOUT pin in the two rows beyond
# the macro's pin-side halo, alternating between them in pin order, since the pins are 12 um apart and a scan flop
# is 16.8 um wide.
set count 0
foreach macro [members {u_core/g_bank*/macro}] {
  set macro_box [$macro getBBox]
  if {[string match *low_half* [$macro getName]]} {
    set first [expr {([$macro_box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
    set step 1
  } else {
    set first [expr {([$macro_box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    set step -1
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match *return_data* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "D"} {
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$load getInst]]
      }
    }
  }
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$macro_box xMin]), [$macro_box xMax] - $width - $site)}]
    fix_cell $inst $x [expr {[$core yMin] + ($first + $step * ($index % 2)) * $row_height}]
    incr index
    incr count
  }
}
if {$count != 4 * 124} {
  utl::error FLW 53 "Found $count bank data registers on A_DOUT pins, expected [expr {4 * 124}]."
}

# OUTPUT REGISTERS
# The forwarded clock and every output bit leave straight from a register on the row nearest their pad, so that
# the clock and the data see the same register, wire and pad delays.
set outputs {}
foreach bterm [$block getBTerms] {
  if {![string match {out_data*} [$bterm getName]] && [$bterm getName] ni {out_valid out_clk}} {
    continue
  }
  set pad [pad_of_port [$bterm getName]]
  set register ""
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    utl::error FLW 47 "No register drives the pad of [$bterm getName]."
  }
  set pad_box [$pad getBBox]
  set pin_box [[$pad findITerm c2p] getBBox]
  if {[$pad_box yMin] > [$core yMax]} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [$core yMax]
    set side north
  } elseif {[$pad_box xMin] > [$core xMax]} {
    set x [$core xMax]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side east
  } else {
    utl::error FLW 48 "The pad of [$bterm getName] is on neither the north nor the east edge."
  }
  fix_cell_near $register $x $y $side
  lappend outputs $register
}
if {[llength $outputs] != 34} {
  utl::error FLW 49 "Found [llength $outputs] output registers, expected 34."
}
puts "Fixed [llength $registers] capture registers, [llength $words] word registers, $count bank data registers and [llength $outputs] output registers"

# LANE SEEDS
# Both lanes read every bank, so the placer's initial placement pulled both to the middle of the bank block and
# interleaved them, and each lane's test stages were spread over more than a millimetre. Each lane starts spread
# over the area above its own half of the bank block, and its list writer above it beside the list buffer, and
# global placement then runs from these positions without its initial placement. Regions cannot hold them here,
# since the placer counts every macro of the core against a region's area and diverges (GPL-0305).
set bank_top [$core yMin]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [members {u_core/g_bank*/macro}] {
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set middle_x [expr {($west_edge + $east_edge) / 2}]
set list_bottom [$core yMax]
set list_west [$core xMax]
set list_east [$core xMin]
foreach inst [members u_core/u_list_buffer/*_half/macro] {
  set box [$inst getBBox]
  set list_bottom [expr {min($list_bottom, [$box yMin])}]
  set list_west [expr {min($list_west, [$box xMin])}]
  set list_east [expr {max($list_east, [$box xMax])}]
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set lane_bottom [expr {$bank_top + $halo}]
set lane_top [expr {$list_bottom - $halo}]

# The seeds are drawn from a fixed sequence, so that placement repeats exactly, and none falls on a hard
# blockage: seeds in the keep-out left a writer cell there after global placement.
proc seed_cells {x1 y1 x2 y2 pattern} {
  set count 0
  foreach inst [members [list $pattern]] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    while 1 {
      set x [expr {$x1 + int(rand() * ($x2 - $x1 - $width))}]
      set y [expr {$y1 + int(rand() * ($y2 - $y1 - $height))}]
      set free 1
      foreach blocked $::blocked {
        lassign $blocked bx1 by1 bx2 by2
        if {$x < $bx2 && $x + $width > $bx1 && $y < $by2 && $y + $height > $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  if {!$count} {
    utl::error FLW 52 "No cells match $pattern."
  }
  puts "Seeded $count cells of $pattern"
}

expr {srand(1)}
seed_cells [$core xMin] $lane_bottom $middle_x $lane_top {u_core/g_lane\\\[0\\\].u_lane/*}
seed_cells $middle_x $lane_bottom [$core xMax] $lane_top {u_core/g_lane\\\[1\\\].u_lane/*}
seed_cells [$core xMin] $lane_top [expr {$list_west - $halo}] [$core yMax] {u_core/g_lane\\\[0\\\].u_writer/*}
seed_cells [expr {$list_east + $halo}] $lane_top [$core xMax] [$core yMax] {u_core/g_lane\\\[1\\\].u_writer/*}
