# ECO ON THE ROUTED DATABASE
# Reads the routed and filled database with the parasitics that eco_extract.tcl wrote from it, makes the
# changes below, places only the new and changed cells, reroutes only their nets, fills again and writes
# 5_5_eco.odb. The settings are in flow/settings/eco.mk. Extraction runs in a session of its own because it drops
# the router's patches from the database it runs on.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Every net is timed with its extracted parasitics, at maximum RC for the slow corner and minimum RC for the fast
# one (eco_extract.tcl).
read_spef -corner slow $::env(RESULTS_DIR)/5_route_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_route_fast.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
}

remove_fillers
global_route -start_incremental

puts "ECO: before the changes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# OUTPUT LINK CLOCK
# The out_clk register launches the forwarded clock. Delay cells in front of its clock pin move out_clk later
# against the 33 data and valid registers on the same leaf nets, which turns hold margin into setup margin across
# the window (doc/plan.rst, clk_out). The cells of ECO_OUT_CLK_DELAY_CELLS are chained in that order; none is
# added when it is empty.
proc eco_pad_driver {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 70 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set driver_net [[$inst findITerm c2p] getNet]
      foreach driver_iterm [$driver_net getITerms] {
        if {[$driver_iterm isOutputSignal]} {
          return [$driver_iterm getInst]
        }
      }
    }
  }
  utl::error FLW 71 "No register drives the pad of $port."
}
if {[env_var_exists_and_non_empty ECO_OUT_CLK_DELAY_CELLS]} {
  set register [eco_pad_driver out_clk]
  if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
    utl::error FLW 72 "The out_clk pad is driven by [[$register getMaster] getName], not by its register."
  }
  set clock_pin [$register findITerm CLK]
  set clock_net [$clock_pin getNet]
  lassign [$register getLocation] x y
  set stage 0
  foreach cell $::env(ECO_OUT_CLK_DELAY_CELLS) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 73 "No cell $cell."
    }
    set suffix [expr {$stage ? "_$stage" : ""}]
    set delay [odb::dbInst_create $block $master eco_out_clk_delay$suffix]
    set delayed_net [odb::dbNet_create $block eco_out_clk_clock$suffix]
    $delayed_net setSigType CLOCK
    [$delay findITerm A] connect $clock_net
    [$delay findITerm X] connect $delayed_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set clock_net $delayed_net
    incr stage
  }
  $clock_pin disconnect
  $clock_pin connect $clock_net
  puts "ECO: $::env(ECO_OUT_CLK_DELAY_CELLS) in front of [$register getName]/CLK"
}

# CAPTURE BRANCH
# The link clock mux drives the capture branch's buffer beside it and two roots of the link tree, each about
# 1 mm away. Routed, that net reads 0.24 pF, and its 0.76 ns slew makes the capture branch, and with it in_ready,
# about 0.5 ns later than after the tree. The far loads move behind a buffer beside the mux, so the mux itself
# drives two short pins.
set mux [$block findInst u_core/u_clock_reset/link_mux/mux]
if {$mux eq "NULL"} {
  utl::error FLW 77 "No link clock mux."
}
set link_net [[$mux findITerm X] getNet]
set far_loads {}
foreach iterm [$link_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_core/u_clock_reset/capture_buffer/buffer"} {
    lappend far_loads $iterm
  }
}
if {[llength $far_loads] != 2} {
  utl::error FLW 78 "The link clock mux drives [llength $far_loads] loads besides the capture branch, expected 2."
}
set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] eco_link_root]
set root_net [odb::dbNet_create $block eco_link_root_clock]
$root_net setSigType CLOCK
foreach iterm $far_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $link_net
[$root_buffer findITerm X] connect $root_net
lassign [$mux getLocation] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
puts "ECO: sg13g2_buf_16 in front of the link tree roots"

# NAMES
# The buffers beside the output registers were named after their port, brackets and all, and a SPEF reader then
# takes the bracket for a bus index and leaves 56 nets around them without parasitics. They are renamed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*\[*} $name] && [string match *_fanout $name]} {
    $inst rename [string map {\\ {} [ _ ] _} $name]
  }
}

# SCAN CHAIN ENDS
# In shift mode the link tree takes the scan clock through the test clock mux, about 1.7 ns after the core tree,
# so a chain that ends on a link flop puts its scan_out register outside the port skew of the other scan port
# registers. In such a chain the core flop nearest to the scan output's first buffer is taken out of the chain's
# core part and put at its end, behind a second lockup latch on the last link flop's clock. The chain keeps its
# length, and the latch holds the link flop's bit through the high phase of the link clock.
set link_registers [dict create]
foreach cell [all_registers -clock clk_link] {
  dict set link_registers [sta::sta_to_db_inst $cell] 1
}

proc eco_driver {net} {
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

proc eco_is_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
    || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# The pin on the chain's scan path that the previous flop or latch drives, through any buffers, from pin.
proc eco_chain_source {pin} {
  while {1} {
    set driver [eco_driver [$pin getNet]]
    if {$driver eq ""} {
      utl::error FLW 80 "Scan path into [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver."
    }
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} {
      return [list $pin $inst]
    }
    set pin [$inst findITerm A]
  }
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set head ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set head [[$iterm getInst] findITerm c2p]
    }
  }
  if {$head eq ""} {
    utl::error FLW 81 "No pad on [$bterm getName]."
  }

  # The scan output's own branch: buffers that drive nothing else.
  while {1} {
    set driver [eco_driver [$head getNet]]
    if {$driver eq "" || ![eco_is_buffer [$driver getInst]] || [llength [[$head getNet] getITerms]] != 2} {
      break
    }
    set head [[$driver getInst] findITerm A]
  }
  set end_net [$head getNet]
  lassign [eco_chain_source $head] - last
  if {![string match sg13g2_sdf* [[$last getMaster] getName]]} {
    utl::error FLW 82 "[$bterm getName] is driven by [$last getName], not by a scan flop."
  }
  if {![dict exists $link_registers $last]} {
    continue
  }

  # Core flops of the same chain, each with the pin through which the chain leaves it.
  set candidates {}
  set inst $last
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set pin [$inst findITerm SCD]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set pin [$inst findITerm D]
    } else {
      break
    }
    lassign [eco_chain_source $pin] successor inst
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $link_registers $inst]
        && ![string match */first* [$inst getName]]} {
      lappend candidates [list $inst $successor]
    }
  }
  if {$candidates eq ""} {
    utl::error FLW 83 "The chain of [$bterm getName] has no core flop."
  }
  lassign [[$head getInst] getLocation] head_x head_y
  set best ""
  foreach candidate $candidates {
    lassign [[lindex $candidate 0] getLocation] x y
    set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign $best flop successor

  # Out of the core part.
  set flop_scan [$flop findITerm SCD]
  set upstream [$flop_scan getNet]
  $successor disconnect
  $successor connect $upstream

  # Behind the last link flop, through the latch.
  set name scan_lockup_end_[regsub -all {[^0-9]} [$bterm getName] {}]
  set lockup [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  lassign [$last getLocation] x y
  foreach cell [list $lockup $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  [$lockup findITerm D] connect $end_net
  [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$lockup findITerm RESET_B] connect $high
  set latched [odb::dbNet_create $block ${name}_q]
  [$lockup findITerm Q] connect $latched
  $flop_scan disconnect
  $flop_scan connect $latched
  $head disconnect
  $head connect [[$flop findITerm Q] getNet]
  puts "ECO: [$bterm getName] ended on [$last getName], now on [$flop getName]\
    ([expr {$best_distance / 1000}] um from [[$head getInst] getName]) behind $name"
}

# ELECTRICAL
# Slew and capacitance misses are repaired by sizing only. The timer has extracted parasitics for the nets as
# routed, and a net that a repair creates has none until it is routed, so buffering looks free. In the first run
# of this stage repair_design put 324 buffers on 238 nets, the session then read +0.004 ns after setup repair,
# and the extracted result read -2.963 ns, on a buffer of the smallest size that the repair had put beside the
# driver of a 2 mm net. Placement estimates for the new nets cannot stand in here: with both estimates and
# extracted parasitics loaded, repair_design stops (EST-0104) and insert_buffer crashes. A larger cell of the same
# function keeps each net's extracted parasitics valid. The pads, the macros and clock nets are left alone: the
# pads' board load is Liberty-exempt in sign-off ([[timing.macro_pin]]), and the tree's cells were sized by its
# builder.
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

proc eco_violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # A macro's bus pin (A_ADDR[5]) is found by its name as reported, and a register's pin by the escaped form.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      utl::warn FLW 81 "ECO: no pin found for the violator $name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [sta::net_driver_pins $net] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

# The nets around every changed cell are routed again and can come back longer: in signoff-6 two drivers that
# this stage had passed were 2% and 4% over their capacitance limit. Slew and capacitance are therefore judged
# on the margin copy of the slow corner's parasitics (eco_extract.tcl). A driver that has no larger size is
# kept for a buffer (DRIVER BUFFERS below).
read_spef -corner slow $::env(RESULTS_DIR)/5_route_margin.spef
set weak_drivers [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  foreach inst [eco_violating_drivers] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad]} {
      continue
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {$clock_net} {
      continue
    }
    set larger [eco_larger_master $master]
    if {$larger eq ""} {
      if {![string match sg13g2_buf_* [$master getName]]} {
        dict set weak_drivers [$inst getName] $inst
      }
      continue
    }
    $inst swapMaster $larger
    incr resized
  }
  puts "ECO: electrical round $round resized $resized drivers"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/5_5_eco_electrical.rpt
puts "ECO: [dict size $weak_drivers] electrical misses on drivers of one size"
read_spef -corner slow $::env(RESULTS_DIR)/5_route_slow.spef

# SETUP
# With both corners in one session in_ready reads about 0.5 ns worse than at either corner alone, so its path
# is left out of this repair, as the output link's are in the stage's constraints. Both are judged one corner
# at a time (make port-report) and by sign-off.
set_false_path -to [get_ports in_ready]

# RESET TREES
# In shift mode rst_n reaches every flop's reset pin through the test bypass, with 8.0 ns from the pad
# (flow/sdc/shift.sdc). The functional constraints time the same trees from the reset registers over a whole
# core period plus the capture clock's latency, so the flow left them about 8.4 ns long, built of the smallest
# buffer. Here they are held to the shift bound, counted from the registers' clock pins, less the pad and the
# bypass gate (about 0.5 ns more than the registers' clock-to-output at slow), less 0.2 ns of margin.
set reset_registers [get_cells {u_core/u_clock_reset/core_reset_sync/q* u_core/u_clock_reset/link_reset_sync/q*
  u_core/u_clock_reset/walk_release*}]
if {[llength $reset_registers] != 3} {
  utl::error FLW 76 "Found [llength $reset_registers] reset registers, expected 3."
}
set_max_delay -ignore_clock_latency 7.3 -from $reset_registers

# Only cell sizes change, so every net keeps its extracted wires. Pin swapping stays off: it moves nets to other
# input pins than the extracted networks name, and a trial of this stage with swapping, reading the parasitics
# again, found over 1,000 pins off their nets (STA-1651). In wire-eco, with swapping, the session read 0.000 ns
# after this repair and the extracted layout -0.388 ns. The parasitics are read again after each pass, and the
# repair runs again while the total negative slack improves.

set setup_tns [eco_slack_ns total_negative_slack_cmd max]
set setup_pass 0
while {$setup_tns < 0 && $setup_pass < $::env(ECO_SETUP_PASSES)} {
  incr setup_pass
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  read_spef -corner slow $::env(RESULTS_DIR)/5_route_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_route_fast.spef
  set tns [eco_slack_ns total_negative_slack_cmd max]
  puts "ECO: setup pass $setup_pass read [format %.3f [eco_slack_ns worst_slack_cmd max]] ns, total\
    [format %.3f $tns] ns, on the extracted parasitics"
  if {$tns < $setup_tns + 0.01} {
    break
  }
  set setup_tns $tns
}

# DRIVER BUFFERS
# A gate that comes in one size only (nand3_1, o21ai_1, a21oi_1, the hold delay cells) cannot be sized up where
# it drives a long net. In signoff-6 such gates made every slew miss at the slow corner, and the first stage of
# every setup miss: the node select's last nand3_1 drove 174 fF in 1.92 ns, to a buffer that the repair after
# the tree had put at the far end. Each such driver now gets a buffer beside it, which takes the whole net: where
# it misses slew or capacitance (ELECTRICAL above), and where it drives more than ECO_DRIVER_BUFFER_LOAD and its
# output has less setup slack than ECO_DRIVER_BUFFER_SLACK. The slack margin covers the nets that this stage
# routes again.
set slow_scene [sta::find_scene slow]
if {$slow_scene eq "NULL" || $slow_scene eq ""} {
  utl::error FLW 85 "No slow corner in the session."
}
set load_limit [expr {$::env(ECO_DRIVER_BUFFER_LOAD) * 1e-12}]
set slack_limit $::env(ECO_DRIVER_BUFFER_SLACK)

# The search reads the slack at each gate's output, not the worst paths to each endpoint. In drive-eco-2 the
# path search found 130 gates in four rounds, and signoff-9 read -0.007 ns through a nand3_1 of 86 fF that it
# had not reached, while the same gate's output read -0.413 ns on wire-route's parasitics. In drive-eco-4 the
# output slack found 208 gates in one round, that one among them.
set buffer_master [$db findMaster $::env(ECO_DRIVER_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 86 "No cell $::env(ECO_DRIVER_BUFFER)."
}

# Each buffer changes the slack at the gates around it, so the search runs again until it finds no new gate. A
# buffered gate drives only its buffer and is not found again.
set buffered 0
set buffered_gates [dict create]
for {set round 1} {$round <= $::env(ECO_DRIVER_BUFFER_ROUNDS)} {incr round} {
  if {$round > 1} {
    set weak_drivers [eco_weak_drivers $slack_limit $load_limit $slow_scene]
  } else {
    set weak_drivers [dict merge $weak_drivers [eco_weak_drivers $slack_limit $load_limit $slow_scene]]
  }
  set new 0
  foreach inst [dict values $weak_drivers] {
    if {[dict exists $buffered_gates [$inst getName]]} {
      continue
    }
    dict set buffered_gates [$inst getName] 1
    incr new [eco_buffer_driver $inst $buffer_master eco_drive_$buffered]
    set buffered [dict size $buffered_gates]
  }
  puts "ECO: driver buffer round $round buffered $new gates, [format %.3f [eco_slack_ns worst_slack_cmd max]] ns"
  if {$new == 0} {
    break
  }
}
puts "ECO: $buffered drivers of one size buffered beside the gate"

# SCAN INPUTS
# In shift mode the tester holds scan_in for 1.0 ns after the clk edge (flow/sdc/shift.sdc), and the first flop
# of each chain sits up to 3.5 ns of clock tree away. The functional constraints give these paths no hold
# relation, so here they get the shift mode's, against the core clock, whose tree the shift clock takes to them.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 1.0 [get_ports {scan_in[*]}]

# HOLD
# Repaired only where the extracted parasitics at the fast corner leave a miss, with the flow's hold margin.
if {[eco_slack_ns worst_slack_cmd min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
}
puts "ECO: after repair, on the extracted parasitics, with none yet for the new nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# OVERLAPS
# Output link and in_ready registers were fixed at their pads and then given the larger scan flop at the tree,
# where the legaliser could not move them. Every fixed cell that overlaps its neighbour in a row is freed here.
set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $before [$inst getName]] || [$master isBlock] || [$master isPad] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells [list [$box yMin] [$box xMin] [$box xMax] $inst]
}
set row_cells [lsort -integer -index 1 $row_cells]
set row_cells [lsort -integer -index 0 $row_cells]
set freed {}
set previous {}
foreach cell $row_cells {
  lassign $cell y x1 x2 inst
  if {$previous ne "" && [lindex $previous 0] == $y && [lindex $previous 2] > $x1} {
    foreach overlapping [list [lindex $previous 3] $inst] {
      if {[$overlapping getPlacementStatus] eq "FIRM"} {
        $overlapping setPlacementStatus PLACED
        lappend freed [$overlapping getName]
      }
    }
  }
  if {$previous eq "" || [lindex $previous 0] != $y || $x2 > [lindex $previous 2]} {
    set previous $cell
  }
}
puts "ECO: [llength $freed] fixed cells freed from overlaps: $freed"

# MACRO PIN DIODES
# A buffer put in front of a macro pin, or behind a macro output, above leaves that pin without its diode
# (macro_diodes.tcl), so it gets a new one here.
source [file join [file dirname [info script]] macro_diodes.tcl]
puts "ECO: [llength [macro_diodes $::env(MACRO_DIODE)]] macro pin diodes added"

# PLACEMENT OF WHAT CHANGED
# Cells that were not touched are locked, so that legalisation moves only new and resized cells and those freed
# above.
set changed [eco_place_changed $before $freed]
puts "ECO: [llength $changed] new or changed cells"

# ROUTING OF WHAT CHANGED
# The nets of new, resized or moved cells lose their wires and are routed again, globally and then in detail.
set nets [dict create]
foreach net [eco_changed_nets $before] {
  dict set nets [$net getName] $net
}

# ROUTER MARKERS
# The detailed router stops after its guide passes (flow/settings/detail_route.mk). The signal nets that its
# last report names are routed again here with the rest.
set marker_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $marker_file]} {
  utl::error FLW 75 "No router report $marker_file."
}
set markers 0
set stream [open $marker_file]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr markers
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 74 "Router report names net $name, which the database does not hold."
    }
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
close $stream
puts "ECO: $markers router markers"

set route_args [eco_route_nets [dict values $nets] 5_5_eco_drc.rpt]

# ANTENNA MARGIN
# The router's check passes a gate up to a cumulative ratio of 200 on each metal, and its repair applies a ratio
# margin to partial ratios only, which this kit's metals do not carry. The kit's deck read five nets of
# drive-eco-4 at 200.00 to 200.54, 0.3% to 1.2% above the router's figures for the same gates. The check's
# verbose report is therefore read here, and every gate pin whose ratio on some layer lies within
# ECO_ANTENNA_MARGIN percent of its limit gets a diode beside it. Each round routes the nets of its new diodes
# again, and the rounds end when the report finds no pin within the margin.
set ratio_report $::env(REPORTS_DIR)/5_5_eco_antenna_ratios.rpt
set margin_diodes [eco_antenna_margin_rounds eco_antenna $ratio_report $::env(ECO_ANTENNA_MARGIN) \
  $::env(ECO_ANTENNA_ROUNDS) $route_args]
puts "ECO: $margin_diodes diodes for the antenna margin"

# ANTENNAS
# The rerouted nets come back with new antenna misses (68 nets in the first run of this stage), so diodes are
# added and routed in the same rounds as at detailed routing, before the fill cells take the room.
eco_repair_and_fill 5_5_eco $ratio_report $route_args

puts "ECO: after the changes, estimated on the rerouted nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
