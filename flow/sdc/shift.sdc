# SHIFT CLOCK
# Both domains shift on the clk pad, the link domain through the test clock mux.
create_clock -name clk_scan -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: the test clock mux selects clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# SCAN PORTS
set_input_delay -clock clk_scan -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_scan -min 1.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_scan -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -min 0.0 [get_ports {scan_out[*]}]

# LINK PORTS
set link_inputs [get_ports {in_data[*] in_valid out_ready}]
set link_outputs [get_ports {in_ready out_clk out_data[*] out_valid}]
set_input_delay -clock clk_scan 0.0 $link_inputs
set_output_delay -clock clk_scan 0.0 $link_outputs
# The tester holds the link ports during shift. Their paths keep a bound instead of a port budget, so that they stay constrained.
set_max_delay -ignore_clock_latency 8.0 -from $link_inputs
# The same for the link outputs.
set_max_delay -ignore_clock_latency 8.0 -to $link_outputs
# No hold relation applies to a port that the tester holds.
set_false_path -hold -from $link_inputs
# The same for the link outputs.
set_false_path -hold -to $link_outputs

# RESET
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
# In test mode rst_n drives every flop reset directly, without a clock, so it keeps a bound instead of a clock relation.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# Reset is released well before shifting starts, so no hold relation applies.
set_false_path -hold -from [get_ports rst_n]

# SYNCHRONIZERS
# In shift mode both domains run on clk_scan, and each synchronizer's first stage is timed from the other domain's
# tree, which reaches it up to 2.7 ns apart through the test clock mux. These D inputs capture nothing here: scan_en
# is 1 by the case analysis above, and a scan flop's next state with SCE high is SCD (its Liberty function). The scan
# shift simulation (scripts/scan_shift.py) shifts a pattern through every chain, these flops included, and checks
# it at scan_out. No hold relation applies.
set_false_path -hold -to [get_pins {u_core/*_sync/first*/D}]
