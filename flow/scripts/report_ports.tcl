# Port timing of a saved stage with one corner loaded, since with two corners in one session the forwarded
# clock's latency mixes them.
foreach lib $::env(PORTS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PORTS_ODB)
read_sdc [file join [file dirname [file normalize [info script]]] .. sdc func.sdc]
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
if {[info exists ::env(PORTS_SPEF)] && $::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# OUTPUT LINK
set output_link [get_ports {out_data[*] out_valid}]
report_checks -path_delay max -to $output_link -format end -group_path_count 40 -digits 3
report_checks -path_delay min -to $output_link -format end -group_path_count 40 -digits 3
report_checks -path_delay max -to [get_ports out_data[0]] -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -to [get_ports out_data[0]] -digits 3

# LINK PORTS
report_checks -path_delay max -to [get_ports {in_ready out_clk}] -format end -digits 3
report_checks -path_delay min -to [get_ports {in_ready out_clk}] -format end -digits 3
report_checks -path_delay max -to [get_ports in_ready] -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from [get_ports {in_data[*] in_valid out_ready}] -format end -group_path_count 20 -digits 3
report_checks -path_delay min -from [get_ports {in_data[*] in_valid out_ready}] -format end -group_path_count 20 -digits 3
report_checks -path_delay max -from [get_ports in_data[0]] -digits 3
report_checks -path_delay min -from [get_ports in_data[0]] -digits 3

# CLOCKS
report_clock_latency -digits 3
