# CAPTURE BRANCH
# The tree builder hangs the capture branch buffer on a leaf of the link tree, three buffers after the clock
# mux, and puts one more buffer between it and the leaf buffers of its registers. in_ready then misses its board
# budget by 0.2 ns at the slow corner. The branch buffer is moved to the mux output, and the single buffer below
# it is taken out, so that its leaf buffers hang on it directly (fanout 8 at most).
set block [ord::get_db_block]
set mux [$block findInst u_core/u_clock_reset/link_mux/mux]
set branch [$block findInst u_core/u_clock_reset/capture_buffer/buffer]
set branch_input [$branch findITerm A]
$branch_input disconnect
$branch_input connect [[$mux findITerm X] getNet]
set capture_net [[$branch findITerm X] getNet]
set loads {}
foreach iterm [$capture_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getInst]]} {
  set middle [[lindex $loads 0] getInst]
  set middle_net [[$middle findITerm X] getNet]
  set leaves {}
  foreach iterm [$middle_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves $iterm
    }
  }
  if {[llength $leaves] <= 8} {
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $capture_net
    }
    puts "Removed [$middle getName] between the capture branch buffer and [llength $leaves] leaf buffers"
    odb::dbInst_destroy $middle
    odb::dbNet_destroy $middle_net
  }
}
puts "Capture branch buffer driven from [[[$mux findITerm X] getNet] getName]"

# CONSTRAINTS ON THE BUILT TREE
# The output link's budgets count from the forwarded clock, whose latency now comes from the tree, so the
# constraints are read again with propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE ADJUSTMENTS
source $::env(TREE_TCL)

# TEST MODE NET
# The flow's constraints hold test_mode by case analysis, so repair_design leaves its net alone, and the pad's
# core output drove about 2 mm of wire to the link clock mux and the reset bypass (1.41 ns of slew at the slow
# corner against the pad's 1.2 ns). A buffer beside the pad takes the net.
set test_mode_pin [get_pins u_pad_test_mode/p2c]
set test_mode_net [get_nets -of_objects $test_mode_pin]
set test_mode_loads [sta::net_load_pins $test_mode_net]
lassign [[sta::sta_to_db_pin $test_mode_pin] getAvgXY] found pin_x pin_y
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
insert_buffer -buffer_cell $::env(TREE_TEST_MODE_BUFFER) -net $test_mode_net -load_pins $test_mode_loads -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$core_bottom + 2000}]]] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
puts "Test mode net: [llength $test_mode_loads] loads behind one buffer"

# WIRE MODEL AT THE SLOW CORNER
# The platform's signal wire model reads 0.173 fF/um. This design's routed nets extract at about 0.20 fF/um at
# maximum RC, and at up to 0.27 fF/um in the lanes' crowded Metal3, so paths with a weak driver on a long net
# were judged up to 1 ns fast. The slow corner's repair takes a figure from the routed extraction instead.
set_wire_rc -signal -corner slow -resistance $::env(TREE_WIRE_RESISTANCE) -capacitance $::env(TREE_WIRE_CAPACITANCE)
estimate_parasitics -placement

# ELECTRICAL
# Sign-off reads the slow corner at maximum RC, about 12% over the nominal extraction, on routed wires that run
# longer than the placement estimates. The repair on the routed database can only resize, so long nets are
# buffered here with margin on the slew and capacitance limits.
repair_design -slew_margin $::env(TREE_SLEW_MARGIN) -cap_margin $::env(TREE_CAP_MARGIN)
estimate_parasitics -placement

# OUTPUT LINK
# With the slow and fast corners in one session the forwarded clock's latency mixes them, so the output link's
# paths read about 5 ns wrong in both directions, and repair would pad or size them for nothing. They are left
# out of the flow's repair, which saves this in the stage's constraints, and are judged one corner at a time
# (make port-report) and by sign-off, which read the committed constraints.
set_false_path -to [get_ports {out_data[*] out_valid}]

# SCAN ENABLE
# scan_en is static in each mode, and sign-off holds it by case analysis. The flow leaves it free only so that
# the shift paths between flops get hold repair, so its own fan-out to every scan flop and clock gate is not
# timed here.
set_false_path -from [get_ports scan_en]

# REPAIR
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
