# Slow-corner timing after global placement, by pipeline stage and by bank.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# CELLS AS PLACED
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Placed standard cells %d (%d buffers), cell area %.0f um2" $cells $buffers $cell_area]

# OUTPUT LINK
# clk_out is generated at the out_clk pad, and before the clock tree it has no latency, so the output link's
# paths read about 11 ns short. They are left out of this session's repair and figures and are judged once the
# tree is built.
set_false_path -to [get_ports {out_data[*] out_valid}]

# REPAIR
# Nothing is saved from this session. The wide nets are buffered here as the flow's resize step does next, so
# that the slack shows the logic and the wire rather than unbuffered fanout. With PLACE_REPORT_REPAIR = 1 setup
# is also repaired, with the arguments of the clock tree step, to show what repair at placement can reach.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
set repaired [expr {[info exists ::env(PLACE_REPORT_REPAIR)] && $::env(PLACE_REPORT_REPAIR)}]
if {$repaired} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  set report_file $::env(REPORTS_DIR)/3_place_stages_repaired.rpt
} else {
  set report_file $::env(REPORTS_DIR)/3_place_stages.rpt
}
estimate_parasitics -placement
set report [open $report_file w]

# A stage is one cycle of the pipeline. Its slack is that of its worst path, and its negative slack is summed
# over the stage's endpoints.
proc stage {name args} {
  global report
  set command [list report_checks -corner slow -path_delay max -fields {slew cap} -digits 3 {*}$args]
  sta::with_output_to_variable text $command
  puts $report "==== $name\n$text"

  # One path is reported for each path group, and the worst of them stands for the stage.
  set start [set end [set slack ""]]
  foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    if {[regexp {^ (\S+).*Endpoint: (\S+).*\s(-?[0-9]+\.[0-9]+) +slack} $path -> path_start path_end path_slack] &&
        ($slack eq "" || $path_slack < $slack)} {
      lassign [list $path_start $path_end $path_slack] start end slack
    }
  }

  set command [list report_checks -corner slow -path_delay max -format end -digits 3 -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}$args]
  sta::with_output_to_variable text $command
  set negative 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {\S+ +-?[0-9.]+ +-?[0-9.]+ +(-[0-9.]+)\s*(\(VIOLATED\))?$} $line -> value]} {
      set negative [expr {$negative + $value}]
      incr failing
    }
  }
  puts [format "%-16s %9s %10.3f %6d  %s -> %s" $name $slack $negative $failing $start $end]
}

# WHOLE DESIGN
puts "Slow corner, placement parasitics[expr {$repaired ? ", after setup repair" : ""}]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
puts [format "%-16s %9s %10s %6s  %s" stage slack tns failing "startpoint -> endpoint"]

# OPENING TEST
for {set index 0} {[llength [get_cells -quiet -hierarchical *g_lane?$index?.u_lane/u_test/t1_*]]} {incr index} {
  set test "*g_lane?$index?.u_lane/u_test"
  stage "lane $index T1" -to [get_pins -hierarchical $test/t1_*/D]
  stage "lane $index T2" -to [get_pins -hierarchical $test/t2_*/D]
  stage "lane $index T3" -from [get_cells -hierarchical $test/t2_*]
}

# BANK REQUEST AND RETURN
foreach bank {0 1 2 3} {
  set node_bank "*g_bank?$bank?.u_bank"
  stage "bank $bank request" -from [get_cells -hierarchical *u_lane/request_*] \
    -to [get_pins -hierarchical $node_bank/access_*/D]
  stage "bank $bank return" -from [get_cells -hierarchical $node_bank/return_*] \
    -to [get_pins -hierarchical *u_lane/e4_*/D]
}

close $report
puts "Paths in $report_file"
