# ECO ON THE ROUTED DATABASE (flow/scripts/eco.tcl)
# After the tree the output link's window read -0.099 ns setup and +0.245 ns hold at the slow corner, and
# +0.241 ns and +0.501 ns at the fast one (make port-report, one corner each). sg13g2_buf_1 into one clock pin
# takes 0.158 ns at slow and 0.080 ns at fast, which leaves about +0.06 and +0.09 ns at slow.
export ECO_OUT_CLK_DELAY_CELL = sg13g2_buf_1
# Rounds of diodes and rerouting after the ECO's detailed routing, as at the routing stage.
export ECO_ANTENNA_ROUNDS = 5
