set block [ord::get_db_block]
set db [ord::get_db]

proc tree_driver {net} {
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

proc tree_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc tree_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

# GATED BRANCHES
# The tree builder puts the slots' clock gates on leaves of the macro tree and builds a subtree below each, so
# the box and node buffer registers behind them are clocked 0.5 to 0.8 ns after the register tree, and the test
# stages that read them lose that much. Each slot gate is clocked instead from the highest macro tree net that
# still arrives no earlier than the register tree's median less its own subtree's delay and the new buffer's.
# One buffer beside that net's driver takes the gates of one lane and kind, so the tree above keeps its load.
set register_arrivals {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [tree_driver $clock_net]
  if {$driver ne "" && [string match *core_clk_regs* [$clock_net getName]]} {
    lappend register_arrivals [tree_arrival [$inst findITerm CLK]]
  }
}
set register_median [tree_median $register_arrivals]

# The gated subtree's delay: from the gate's clock pin to the median of its registers.
proc tree_subtree_delay {gate} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend arrivals [tree_arrival $iterm]
      } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  expr {[tree_median $arrivals] - [tree_arrival [$gate findITerm CLK]]}
}

set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]\.u_lane/g_slot.*u_(box|buffer)_gate/gate$} [$inst getName] -> lane kind]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set target [expr {$register_median - [tree_subtree_delay $inst] - $::env(TREE_GATE_BUFFER_DELAY)}]
  set net [$clock_pin getNet]
  set chosen ""
  set best [expr {abs([tree_arrival $clock_pin] - $target) - 0.1}]
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set error [expr {abs([tree_arrival $input] - $target)}]
    if {$error < $best} {
      set chosen $net
      set best $error
    }
  }
  if {$chosen ne ""} {
    dict lappend gate_groups [list $lane $kind [$chosen getName]] $clock_pin
  }
}

set gate_master [$db findMaster $::env(TREE_GATE_BUFFER)]
set moved_gates 0
set gate_buffers 0
dict for {group pins} $gate_groups {
  lassign $group lane kind net_name
  set source [$block findNet $net_name]
  lassign [[[tree_driver $source] getInst] getLocation] x y
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set name cts_gate_clock_$gate_buffers
    set buffer [odb::dbInst_create $block $gate_master $name]
    set gated_net [odb::dbNet_create $block ${name}_net]
    $gated_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $gated_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach clock_pin [lrange $pins $first [expr {$first + 7}]] {
      $clock_pin disconnect
      $clock_pin connect $gated_net
      incr moved_gates
    }
    puts "Clock tree: $name on $net_name clocks lane $lane's $kind gates"
    incr gate_buffers
  }
}
global_connect
puts "Clock tree: $moved_gates slot clock gates behind $gate_buffers buffers, register tree median\
  [format %.3f $register_median] ns"
estimate_parasitics -placement

# FAR SINKS
# The tree builder hangs some registers directly on a branch net of its upper levels, up to 1.3 mm from the
# branch buffer, mostly where the branch buffer had to leave a macro (the bank channels) and on the output link's
# leaves around the keep-out. Their clock pins then see 250 to 500 ps of slew. Register, latch and clock gate
# pins farther than TREE_LEAF_REACH from their driver are gathered, by nearness, into groups of at most 8 behind a
# new buffer at the group's centre. Macros and the clock muxes stay where the tree builder put them.
set reach [expr {round($::env(TREE_LEAF_REACH) * [$block getDbUnitsPerMicron])}]
set leaf_master [$db findMaster $::env(TREE_LEAF_BUFFER)]
set leaf_count 0
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq [[$driver getInst] getName]} {
      continue
    }
    if {![regexp {^sg13g2_(sdf|dl|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed_x seed_y
    set ranked {}
    foreach sink $far {
      lassign $sink x y
      lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $sink]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set group {}
    set rest {}
    foreach entry $ranked {
      lassign $entry distance sink
      if {[llength $group] < 8 && $distance <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y
      incr sum_x $x
      incr sum_y $y
    }
    set name cts_leaf_$leaf_count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf_net
      incr far_count
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
global_connect
puts "Clock tree: $far_count far sinks behind $leaf_count new leaf buffers"
estimate_parasitics -placement

