# ECO ON THE ROUTED DATABASE (flow/scripts/eco.tcl)
# After the tree the output link's window read -0.099 ns setup and +0.245 ns hold at the slow corner, and
# +0.241 ns and +0.501 ns at the fast one (make port-report, one corner each). One sg13g2_buf_1 into the out_clk
# register's clock pin takes 0.158 ns at slow and 0.080 ns at fast, and with one signoff-3 read -0.028 ns setup
# (out_data[27]) and +0.255 ns hold at slow, +0.248 ns and +0.501 ns at fast. A second one leaves about +0.13 ns
# setup and +0.10 ns hold at slow.
export ECO_OUT_CLK_DELAY_CELLS = sg13g2_buf_1 sg13g2_buf_1
# Rounds of diodes and rerouting after the ECO's detailed routing, as at the routing stage.
export ECO_ANTENNA_ROUNDS = 5
# A gate within this share (percent) of its antenna limit gets a diode (eco.tcl, ANTENNA MARGIN). The kit's
# deck reads up to 1.2% above the router on the same wires, and a later metal-only change can lengthen a
# rerouted net, so the repair aims at a cumulative ratio of 180 against the limit of 200.
export ECO_ANTENNA_MARGIN = 10
export ECO_ANTENNA_DIODE = sg13g2_antennanp
# Setup repair passes, each on parasitics read afresh (eco.tcl, SETUP), and the slack that they aim for. The
# margin covers the nets that the stage routes again: in signoff-8 a list buffer input read -0.020 ns after
# the stage.
export ECO_SETUP_PASSES = 4
export ECO_SETUP_MARGIN = 0.1
# A gate of one size that drives more than this load (pF) from an output with less setup slack than this (ns)
# gets a buffer beside it (eco.tcl, DRIVER BUFFERS). The select's last gate into the first test stage drove
# 0.07 to 0.17 pF in signoff-6, and the worst path of signoff-14 started with a nand3_1 that drove 47.7 fF. The
# rounds of search stop when one finds no new gate.
export ECO_DRIVER_BUFFER = sg13g2_buf_4
export ECO_DRIVER_BUFFER_LOAD = 0.04
export ECO_DRIVER_BUFFER_SLACK = 0.3
export ECO_DRIVER_BUFFER_ROUNDS = 12
