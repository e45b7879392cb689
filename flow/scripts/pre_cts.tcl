# CLOCK CELLS
# The capture branch buffer was kept through buffer removal at the floorplan. The tree builder must be free to
# drive its input, so the mark is lifted here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match */buffer [$inst getName]]} {
    $inst setDoNotTouch 0
    puts "Released clock buffer [$inst getName]"
  }
}

# OUTPUT REGISTERS
# The pad's rise and fall delays into 8 pF follow the slew at its input, so every output link register gets the
# same cell and drives its pad alone. The register's other loads (out_clk and out_valid feed the sequencer) move
# behind a buffer beside it.
set register_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set count 0
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {out_data*} [$bterm getName]] && [$bterm getName] ni {out_valid out_clk}} {
    continue
  }
  set pad_input ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_input [[$iterm getInst] findITerm c2p]
    }
  }
  if {$pad_input eq ""} {
    utl::error FLW 60 "No pad on port [$bterm getName]."
  }
  # Buffers that repair put between the register and the pad are stepped over: the pad moves to the
  # register's own net, and a buffer left without loads goes.
  while 1 {
    set net [$pad_input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    $pad_input disconnect
    $pad_input connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  set register $driver
  if {$register eq "" || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
    utl::error FLW 61 "The pad of [$bterm getName] is not driven by a scan flop."
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $pad_input} {
      lappend others $iterm
    }
  }
  if {[[$register getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
    $register swapMaster $register_master
  }
  incr count
  if {![llength $others] ||
      ([llength $others] == 1 && [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]])} {
    continue
  }
  # No brackets in the new names: the SPEF reader takes them for a bus index.
  set name [string map {\\ "" [ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_fanout]
  set fanout [odb::dbNet_create $block ${name}_fanout_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $fanout
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $fanout
  }
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
if {$count != 34} {
  utl::error FLW 62 "Found $count output link registers, expected 34."
}
global_connect
puts "Output link registers: $count as sg13g2_sdfrbpq_2, $buffered with their other loads behind a buffer"
