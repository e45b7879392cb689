read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NETLIST WITH SUPPLY PINS
# The masters left out are those that the flow's netlist leaves out (fill, bond pads, pad ring fillers), so that
# both netlists hold the same instances.
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(HANDOFF_KEEP_CELLS) $master] < 0 && [lsearch -exact $removed $master] < 0} {
    lappend removed $master
  }
}
write_verilog -include_pwr_gnd -remove_cells $removed $::env(HANDOFF_PG_NETLIST)

proc centre {inst} {
  global micron
  set box [$inst getBBox]
  format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# PADS
set out [open $::env(HANDOFF_PADS) w]
set die [$block getDieArea]
set corners {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend corners [expr {$value / double($micron)}]
}
puts $out "DIE\t[join $corners \t]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    utl::error FLW 120 "Pad [$inst getName] has no bond pad IO_BOND_[$inst getName]."
  }
  set net [[$bond findITerm pad] getNet]
  set signal [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "PAD\t[$inst getName]\t$master\t$signal\t[centre $inst]\t[centre $bond]"
}
close $out

# SCAN CHAINS
# Each chain is followed back from its scan_out pad to its scan_in pad, through the buffers and delay cells that
# the repair put on the scan path. Each flop and latch is given the clock tree that reaches its clock pin.
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 121 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 122 "No pad on port $port."
}

# The tree of a clock net: link below the test clock mux, core from the clk pad.
set trees [dict create]
proc tree_of {net} {
  global trees
  set passed {}
  while {1} {
    if {[dict exists $trees $net]} {
      set tree [dict get $trees $net]
      break
    }
    lappend passed $net
    set from [driver $net]
    if {$from eq ""} {
      utl::error FLW 123 "Clock net [$net getName] has no driver."
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master] && [string match */link_mux/* [$inst getName]]} {
      set tree link
      break
    } elseif {$master eq "sg13g2_IOPadIn" && [[[$inst findITerm pad] getNet] getName] eq "clk"} {
      set tree core
      break
    } else {
      utl::error FLW 124 "Clock net [$net getName] is driven by [$inst getName] ($master), which is no clock tree cell."
    }
  }
  foreach one $passed {
    dict set trees $one $tree
  }
  return $tree
}

set out [open $::env(HANDOFF_CHAINS) w]
set flops 0
set latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_dllrq* $master] && [string match scan_lockup_* [$inst getName]]} {
    incr latches
  }
}
puts $out "COUNT\t$flops\t$latches"

set limit [llength [$block getInsts]]
for {set chain 0} {$chain < $::env(HANDOFF_SCAN_CHAINS)} {incr chain} {
  set pin [[pad_of scan_out\[$chain\]] findITerm c2p]
  set buffers 0
  for {set step 0} {$step < $limit} {incr step} {
    set from [driver [$pin getNet]]
    if {$from eq ""} {
      utl::error FLW 125 "Chain $chain: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver."
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      incr buffers
      set pin [$inst findITerm A]
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      set clock [[$inst findITerm CLK] getNet]
      puts $out "FLOP\t$chain\t[$inst getName]\t$master\t[tree_of $clock]\t[centre $inst]\t$buffers\t[$clock getName]"
      set pin [$inst findITerm SCD]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set clock [[$inst findITerm GATE_N] getNet]
      puts $out "LATCH\t$chain\t[$inst getName]\t$master\t[tree_of $clock]\t[centre $inst]\t$buffers\t[$clock getName]"
      set pin [$inst findITerm D]
    } elseif {$inst eq [pad_of scan_in\[$chain\]]} {
      puts $out "IN\t$chain\t[$inst getName]\t$master\t-\t[centre $inst]\t$buffers\t-"
      break
    } else {
      utl::error FLW 126 "Chain $chain passes through [$inst getName] ($master), which is no scan cell or buffer."
    }
    set buffers 0
  }
  if {$step == $limit} {
    utl::error FLW 127 "Chain $chain does not reach scan_in\[$chain\]."
  }
}
close $out
