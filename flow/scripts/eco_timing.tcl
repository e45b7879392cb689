# SECOND ECO PASS
# The first pass (eco.tcl) times the nets that it creates without parasitics, since they are routed only at its
# end. In signoff-15 its layout missed setup by 0.106 ns at slow, through an a221oi_1 and a nand3_1 of the slot
# select that drove 47 fF and 42 fF, while the first pass had read +0.136 ns. This pass reads the database that
# the first pass routed, with parasitics extracted from it, and repeats the setup sizing, the buffers beside
# one-size gates and the hold repair, then judges slew and capacitance after the hold repair. It places and
# routes what changed, keeps the antenna margin, fills and writes 5_6_eco.odb. The settings are those of
# flow/settings/eco.mk.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
load_design 5_5_eco.odb 5_5_eco.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_fast.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

remove_fillers
global_route -start_incremental

puts "ECO: second pass, before the changes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SETUP
# Sizing only, without pin swaps, on parasitics read again after each pass (eco.tcl, SETUP).
set setup_tns [eco_slack_ns total_negative_slack_cmd max]
set setup_pass 0
while {$setup_tns < 0 && $setup_pass < $::env(ECO_SETUP_PASSES)} {
  incr setup_pass
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_fast.spef
  set tns [eco_slack_ns total_negative_slack_cmd max]
  puts "ECO: setup pass $setup_pass read [format %.3f [eco_slack_ns worst_slack_cmd max]] ns, total\
    [format %.3f $tns] ns"
  if {$tns < $setup_tns + 0.01} {
    break
  }
  set setup_tns $tns
}

# DRIVER BUFFERS
# The same bounds as the first pass, now on the nets as the first pass routed them.
set slow_scene [sta::find_scene slow]
if {$slow_scene eq "NULL" || $slow_scene eq ""} {
  utl::error FLW 85 "No slow corner in the session."
}
set buffer_master [$db findMaster $::env(ECO_DRIVER_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 86 "No cell $::env(ECO_DRIVER_BUFFER)."
}
set load_limit [expr {$::env(ECO_DRIVER_BUFFER_LOAD) * 1e-12}]
set buffered_gates [dict create]
for {set round 1} {$round <= $::env(ECO_DRIVER_BUFFER_ROUNDS)} {incr round} {
  set new 0
  foreach inst [dict values [eco_weak_drivers $::env(ECO_DRIVER_BUFFER_SLACK) $load_limit $slow_scene]] {
    if {[dict exists $buffered_gates [$inst getName]]} {
      continue
    }
    incr new [eco_buffer_driver $inst $buffer_master eco2_drive_[dict size $buffered_gates]]
    dict set buffered_gates [$inst getName] 1
  }
  puts "ECO: driver buffer round $round buffered $new gates, [format %.3f [eco_slack_ns worst_slack_cmd max]] ns"
  if {$new == 0} {
    break
  }
}

# HOLD
if {[eco_slack_ns worst_slack_cmd min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
}

# ELECTRICAL
# The first pass judges slew and capacitance before its hold repair, and that repair then puts delay cells of one
# size on routed nets. In signoff-17 the delay cell after the scan_in[1] pad drove 301.5 fF against its limit of
# 300 fF at slow, and no step had judged it on extracted wires. Here every net as the first pass routed it is
# judged on the margin copy of the slow corner's parasitics (eco_extract.tcl), as in the first pass. A driver with
# a larger size of the same cell is sized up; a driver of one size gets a buffer beside it, which takes the whole
# net, so that its own output drives only the buffer's input pin. A buffer of the largest size is reported and
# left. The pads, the macros and the clock nets are left alone, as in the first pass. Nets that the hold repair
# above creates have no parasitics in this session and are judged by sign-off. The violators are read from the
# timer's report, as in the first pass; that search is written in both scripts, since moving it into eco_procs.tcl
# would change the first pass's stage key.
proc eco2_electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      utl::error FLW 88 "ECO: no pin found for the violator $name."
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [sta::net_driver_pins $net] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad]
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_margin.spef
set electrical_resized 0
set electrical_buffered 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers [eco2_electrical_drivers]
  puts "ECO: electrical round $round, [llength $drivers] drivers over their slew or capacitance limit"
  foreach inst $drivers {
    set larger [eco_larger_master [$inst getMaster]]
    if {$larger ne ""} {
      puts "ECO: electrical, [$inst getName] from [[$inst getMaster] getName] to [$larger getName]"
      $inst swapMaster $larger
      incr electrical_resized
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      puts "ECO: electrical, [$inst getName] ([[$inst getMaster] getName]) has no larger size and is left"
    } elseif {![dict exists $buffered_gates [$inst getName]]} {
      puts "ECO: electrical, [$inst getName] ([[$inst getMaster] getName]) buffered beside the gate"
      incr electrical_buffered [eco_buffer_driver $inst $buffer_master eco2_electrical_$electrical_buffered]
      dict set buffered_gates [$inst getName] 1
    }
  }
  if {![llength $drivers]} {
    break
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > \
  $::env(REPORTS_DIR)/5_6_eco_electrical.rpt
puts "ECO: electrical, $electrical_resized drivers sized up and $electrical_buffered buffered"
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_slow.spef

# A larger driver is faster, so hold is repaired again where the sizing took the margin.
if {[eco_slack_ns worst_slack_cmd min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
}
puts "ECO: second pass after repair, with no parasitics yet for the new nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MACRO PIN DIODES
# As in the first pass, a pin that a new buffer took from its net gets a new diode (macro_diodes.tcl).
source [file join [file dirname [info script]] macro_diodes.tcl]
puts "ECO: [llength [macro_diodes $::env(MACRO_DIODE)]] macro pin diodes added"

# PLACEMENT AND ROUTING OF WHAT CHANGED
set changed [eco_place_changed $before]
puts "ECO: [llength $changed] new or changed cells"
set route_args [eco_route_nets [eco_changed_nets $before] 5_6_eco_drc.rpt]

# ANTENNAS
set ratio_report $::env(REPORTS_DIR)/5_6_eco_antenna_ratios.rpt
set diodes [eco_antenna_margin_rounds eco2_antenna $ratio_report $::env(ECO_ANTENNA_MARGIN) \
  $::env(ECO_ANTENNA_ROUNDS) $route_args]
puts "ECO: $diodes diodes for the antenna margin"
eco_repair_and_fill 5_6_eco $ratio_report $route_args

puts "ECO: second pass after the changes, estimated on the rerouted nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_6_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco.sdc
