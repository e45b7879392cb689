# SCAN CHAINS
# The flops were made scan flops in the floorplan. Here they are stitched by location into equal chains from
# the scan_in pads to the scan_out pads. Core flops come first, link flops last, so that one chain crosses from
# the core clock tree to the link tree, through a lockup latch.
set block [ord::get_db_block]

proc pad_net {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [list [$pad findITerm $pin] [[$pad findITerm $pin] getNet]]
    }
  }
  utl::error FLW 30 "No pad on port $port."
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Flops of each domain, in columns 40 um wide, up one column and down the next.
set link_flops {}
foreach cell [all_registers -clock clk_link] {
  dict set link_flops [sta::sta_to_db_inst $cell] 1
}
set core {}
set link {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / [ord::microns_to_dbu 40]}]
  set key [expr {$column % 2 ? -$y : $y}]
  if {[dict exists $link_flops $inst]} {
    lappend link [list $column $key $inst]
  } else {
    lappend core [list $column $key $inst]
  }
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $core]] {
  lappend order [lindex $entry 2]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $link]] {
  lappend order [lindex $entry 2]
}

# The scan enable reaches every scan flop.
lassign [pad_net scan_en p2c] scan_en_iterm scan_en_net
foreach inst $order {
  set iterm [$inst findITerm SCE]
  $iterm disconnect
  $iterm connect $scan_en_net
}

# Each chain ends on its scan_out pad, never on the first stage of a synchronizer.
set chains $::env(SCAN_CHAINS)
set count [llength $order]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set lockups 0
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Chain lengths differ by one flop at most.
  set first [expr {($chain * $count) / $chains}]
  set last [expr {(($chain + 1) * $count) / $chains - 1}]
  set members [lrange $order $first $last]
  if {[string match */first* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  lassign [pad_net scan_in\[$chain\] p2c] scan_in_iterm previous
  if {$previous eq "NULL"} {
    set previous [new_net scan_in_$chain]
    $scan_in_iterm connect $previous
  }
  set launch ""
  foreach inst $members {
    # Lockup latch where the chain changes clock tree: it holds the last bit of the launching tree through the
    # high phase of its clock.
    if {$launch ne "" && [dict exists $link_flops $launch] != [dict exists $link_flops $inst]} {
      lassign [$inst getLocation] x y
      set name scan_lockup_[incr lockups]
      set lockup [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set high [new_net ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      set previous [new_net ${name}_q]
      [$lockup findITerm Q] connect $previous
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net [$inst getName]_scan]
      [$inst findITerm Q] connect $previous
    }
    set launch $inst
  }

  lassign [pad_net scan_out\[$chain\] c2p] scan_out_iterm tied
  $scan_out_iterm disconnect
  $scan_out_iterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $chain: [llength $members] flops"
}

global_connect
