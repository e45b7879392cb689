# ECO ON THE ROUTED DATABASE
# Reads the routed and filled database with the parasitics that eco_extract.tcl wrote from it, makes the
# changes below, places only the new and changed cells, reroutes only their nets, fills again and writes
# 5_5_eco.odb. The settings are in flow/settings/eco.mk. Extraction runs in a session of its own because it drops
# the router's patches from the database it runs on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]

# The cells as routed: master, origin and placement status.
proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]
}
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
# The out_clk register launches the forwarded clock. A delay cell in front of its clock pin moves out_clk later
# against the 33 data and valid registers on the same leaf nets, which turns hold margin into setup margin across
# the window (doc/plan.rst, Output link). The cell is ECO_OUT_CLK_DELAY_CELL; none is added when it is empty.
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
if {[env_var_exists_and_non_empty ECO_OUT_CLK_DELAY_CELL]} {
  set register [eco_pad_driver out_clk]
  if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
    utl::error FLW 72 "The out_clk pad is driven by [[$register getMaster] getName], not by its register."
  }
  set clock_pin [$register findITerm CLK]
  set clock_net [$clock_pin getNet]
  set pin_name "[$register getName]/CLK"
  set master [$db findMaster $::env(ECO_OUT_CLK_DELAY_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 73 "No cell $::env(ECO_OUT_CLK_DELAY_CELL)."
  }
  set delay [odb::dbInst_create $block $master eco_out_clk_delay]
  set delayed_net [odb::dbNet_create $block eco_out_clk_clock]
  $delayed_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed_net
  [$delay findITerm A] connect $clock_net
  [$delay findITerm X] connect $delayed_net
  lassign [$register getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  puts "ECO: $::env(ECO_OUT_CLK_DELAY_CELL) in front of $pin_name"
}

# NAMES
# The buffers beside the output registers were named after their port, brackets and all, and a SPEF reader then
# takes the bracket for a bus index and leaves 56 nets around them without parasitics. They are renamed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*\[*} $name] && [string match *_fanout $name]} {
    $inst rename [string map {\\ {} [ _ ] _} $name]
  }
}

# ELECTRICAL
# Slew, capacitance and fanout with the routed parasitics. The pads' own board load is Liberty-exempt in sign-off
# ([[timing.macro_pin]]) and no cell can be put on a pad's output, so the pads are kept out.
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin 0 -cap_margin 0

# SETUP
# With both corners in one session in_ready reads about 0.5 ns worse than at either corner alone, so its path
# is left out of this repair, as the output link's are in the stage's constraints. Both are judged one corner
# at a time (make port-report) and by sign-off.
set_false_path -to [get_ports in_ready]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# SCAN INPUTS
# In shift mode the tester holds scan_in for 1.0 ns after the clk edge (flow/sdc/shift.sdc), and the first flop
# of each chain sits up to 3.5 ns of clock tree away. The functional constraints give these paths no hold
# relation, so here they get the shift mode's, against the core clock, whose tree the shift clock takes to them.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 1.0 [get_ports {scan_in[*]}]

# HOLD
# Repaired only where the routed parasitics leave a miss, with the flow's hold margin.
if {[sta::worst_slack_cmd min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
}
puts "ECO: after repair, on the routed parasitics and estimates for the new nets"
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

# PLACEMENT OF WHAT CHANGED
# Cells that were not touched are locked, so that legalisation moves only new and resized cells and those freed
# above.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $freed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or changed cells"

# ROUTING OF WHAT CHANGED
# The nets of new, resized or moved cells lose their wires and are routed again, globally and then in detail.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [eco_cell_state $inst]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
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

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

puts "ECO: after the changes, estimated on the rerouted nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
