kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 3

[routing]
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2
# Signals on Metal1 to Metal5: the signal ports stand on the bond pads' TopMetal2,
# so the bound is held on the routed signal wires (goals below), not on the ports.

[decks]
density = true                     # sealed and filled die

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs, under one core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474                  # 118 MHz from the clk pad
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 10.0                   # 100 MHz forwarded on in_clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 20.0                   # link clock divided by two, forwarded on out_clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0                   # 20 MHz shift through the clk pad
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# INPUT LINK
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [1.5, 7.0]              # stable 3.0 ns before to 1.5 ns after the forwarded edge
against = "pin"

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 4.0]             # 4 ns of board delay
against = "pin"

# OUTPUT LINK
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [1.2, -1.2]            # every edge within 1.2 ns of the forwarded edge
both_edges = true
against = "pin"

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 4.0]              # 4 ns of board delay
against = "pin"

# SCAN SHIFT
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 20.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 8000                     # 8 pF on every output pad

# THROUGHPUT AND LATENCY, from the workload run's FIGURE lines
[[goal]]
figure = "bench_tests_per_lane_cycle"
min = 0.67

[[goal]]
figure = "bench_walk_cycles"
min = 40000

[[goal]]
figure = "bench_tree_nodes"
min = 2048

[[goal]]
figure = "bench_bank_latency_cycles"
max = 4

[[goal]]
figure = "bench_skip_loop_cycles"
max = 7

# SIGNAL LAYERS: no routed signal or clock wire on TopMetal1 or TopMetal2
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# OUTLINE, fixed at RTL freeze: 2,950 um square die
[[goal]]
figure = "die_area_um2"
max = 8702500
