# Timing of a saved stage: slack by corner, the worst paths, clock latency and the output link's edges.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3

# CLOCKS
report_clock_min_period
foreach clock {clk_core clk_link} {
  report_clock_skew -clock $clock -digits 3
  report_clock_latency -clock $clock -digits 3
}

# OUTPUT LINK
report_checks -corner slow -path_delay max -to [get_ports {out_data[*] out_valid}] -format end -group_path_count 40 -digits 3
report_checks -corner fast -path_delay min -to [get_ports {out_data[*] out_valid}] -format end -group_path_count 40 -digits 3
report_checks -corner slow -path_delay max -to [get_ports {out_data[0]}] -digits 3
report_checks -corner slow -path_delay max -to [get_ports {in_ready}] -digits 3
report_checks -corner slow -path_delay max -from [get_ports {in_data[0]}] -digits 3
report_checks -corner fast -path_delay min -from [get_ports {in_data[0]}] -digits 3

# DESIGN
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
