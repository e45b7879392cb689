# Slow-corner timing after global placement, by pipeline stage and by bank.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

# The reset, scan enable and other wide nets are buffered in this session only, as the flow's resize step does
# next, so that the slack shows the logic and the wire rather than unbuffered fanout.
set_dont_use $::env(DONT_USE_CELLS)
repair_design
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_place_stages.rpt
set report [open $report_file w]

proc stage {name args} {
  global report
  set command [list report_checks -corner slow -path_delay max -fields {slew cap} -digits 3 {*}$args]
  sta::with_output_to_variable text $command
  puts $report "==== $name\n$text"
  set start [set end [set slack ""]]
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  regexp {(-?[0-9.]+) +slack} $text -> slack
  puts [format "%-16s %9s  %s -> %s" $name $slack $start $end]
}

# WHOLE DESIGN
puts "Slow corner, placement parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
puts [format "%-16s %9s  %s" stage slack "startpoint -> endpoint"]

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
