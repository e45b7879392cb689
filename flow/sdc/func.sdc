# CORE CLOCK
create_clock -name clk_core -period 8.474 [get_ports clk]

# LINK CLOCKS
create_clock -name clk_link -period 10.0 [get_ports in_clk]
create_generated_clock -name clk_out -source [get_ports in_clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: the link domain runs on in_clk and every flop takes its functional data.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]
# The timer builds its clock network without case analysis, so the mux input that test_mode leaves unused is cut here. Otherwise clk_core would also reach every link register.
set_disable_timing -from A1 -to X [get_cells u_core/u_clock_reset/link_mux/mux]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# INPUT LINK
set input_link [get_ports {in_data[*] in_valid}]
set_input_delay -clock clk_link -max 7.0 $input_link
set_input_delay -clock clk_link -min 1.5 $input_link
set_output_delay -clock clk_link -max 4.0 [get_ports in_ready]
set_output_delay -clock clk_link -min 0.0 [get_ports in_ready]

# OUTPUT LINK
set output_link [get_ports {out_data[*] out_valid}]
set_output_delay -clock clk_out -max -1.2 $output_link
set_output_delay -clock clk_out -min 1.2 $output_link
set_output_delay -clock clk_out -clock_fall -max -1.2 -add_delay $output_link
set_output_delay -clock clk_out -clock_fall -min 1.2 -add_delay $output_link
# Data and out_clk leave on the same link clock edge, so setup compares them on that edge, counted in link periods.
set_multicycle_path 0 -setup -start -to $output_link
# Hold is compared on the same edge as setup.
set_multicycle_path -1 -hold -start -to $output_link
# out_clk must leave within the link period of its edge, as in_ready does.
set_output_delay -clock clk_link -max 4.0 [get_ports out_clk]
set_output_delay -clock clk_link -min 0.0 [get_ports out_clk]
set_input_delay -clock clk_link -max 4.0 [get_ports out_ready]
set_input_delay -clock clk_link -min 0.0 [get_ports out_ready]

# SCAN PORTS
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk_core 0.0 $scan_inputs
set_output_delay -clock clk_core 0.0 $scan_outputs
# The scan ports carry nothing in functional mode. Their paths keep a bound instead of a port budget, so that they stay constrained.
set_max_delay -ignore_clock_latency 8.0 -from $scan_inputs
# The same for the scan outputs.
set_max_delay -ignore_clock_latency 8.0 -to $scan_outputs
# No hold relation applies to a port that carries nothing.
set_false_path -hold -from $scan_inputs
# The same for the scan outputs.
set_false_path -hold -to $scan_outputs

# RESET
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# rst_n is asserted and released without a clock and reaches only the reset synchronizers here, so it keeps a bound instead of a clock relation.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# Its release is synchronized in each domain, so no hold relation applies.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_link are asynchronous. Only Gray pointers, reset levels and FIFO words read after their pointer has crossed pass between them, so each path keeps a bound under one core period.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_link]
# The same bound in the other direction.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_link] -to [get_clocks clk_core]
# Synchronizers and Gray pointers tolerate any skew between the domains, so no hold relation applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
